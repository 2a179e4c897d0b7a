# Top layout settings

set design isb_top
set level top
set build build/isb_top
set reports $build/reports
file mkdir $reports

# eight threads in every stage
set threads 8
set_thread_count $threads

if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
set sdc constraints/isb_top.sdc
set netlist $build/synth/isb_top.v
if {[info exists ::env(TOP_NETLIST)]} { set netlist $::env(TOP_NETLIST) }

# scan
# The slices' scan pin registers carry their chains as plain flops.
set scan_plain {u_scan_stage.*}

# slice views
set slice_db build/isb_slice/place.odb
set slice_views $build/slice
set slice_lef $slice_views/isb_slice.lef
set slice_lib $slice_views/isb_slice_slow.lib

# floorplan
set utilization 0.50
set core_margin 1.08
set macro_halo 1.08
set slice_gap 8.0
set north_margin 5.0
set channel_wires 260
set channel_track_share 0.5

# taps and grid
set tap_distance 25
set short_row 14.0
set rail_strap_pitch 10.24
set top_strap_width 1.6
set top_strap_pitch 20.48
set top_strap_gap 1.0

# routing
set signal_layers M2-M7
set clock_layers M6-M7

# placement
set place_density 0.60

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
