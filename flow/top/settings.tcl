# Top layout settings

set design isb_top
set level top
set build build/isb_top
set reports $build/reports
file mkdir $reports

# threads
# Up to eight, and never more than the command line's -threads gives.
set threads [expr {min(8, [thread_count])}]
set_thread_count $threads

if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
set sdc constraints/isb_top.sdc
set netlist $build/synth/isb_top.v
if {[info exists ::env(TOP_NETLIST)]} { set netlist $::env(TOP_NETLIST) }

# scan
# The slices' scan pin registers carry their chains as plain flops, and the
# reset synchronizers stay off the chains.
set scan_plain {u_scan_stage.* u_core_reset.* u_apb_reset.*}
set scan_band 5.4

# slice views
# The routed slice's abstract and timing views, one Liberty file a corner,
# whose clock pin carries the slice's own insertion delay.
set slice_views build/isb_slice/views
set slice_lef $slice_views/isb_slice.lef
set slice_lib $slice_views/isb_slice_slow.lib

# floorplan
# The outline is the chip's slot and stays at release 1.1's (die 511.002 x
# 196.29 um): the west region keeps its width, and the utilization that the
# netlist's area gives on it is printed.
set utilization 0.50
set west_region_width 78.408
set core_margin 1.08
set macro_halo 1.08
set slice_gap 8.0
set north_margin 5.0
set channel_wires 260
set channel_track_share 0.4

# taps and grid
set tap_distance 25
set short_row 14.0
set rail_strap_pitch 10.24
set top_strap_width 1.6
set m9_strap_width 2.4
set top_strap_pitch 10.24
set top_strap_gap 1.0
set stack_rows 2

# clock trunk
# Pads are the trunk's unit of delay, about 25 ps each at SS, and the last
# pad of a branch is trimmed by its cell.
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_R
set pad_step 25.0
set trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set trunk_port_gap 2.0
set riser_inset 4.0
set row_step 0.27
set trunk_layer_rc {M6 {0.0140 0.114} M7 {0.0134 0.092}}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set max_tree_skew 40

# routing
set signal_layers M2-M7
set clock_layers M6-M7

# placement
set place_density 0.60
set mouth_length 10.0

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
