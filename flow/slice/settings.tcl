# Slice layout settings

set design isb_slice
set level slice
set build build/isb_slice
set reports $build/reports
file mkdir $reports

# threads
# Up to eight, and never more than the command line's -threads gives.
set threads [expr {min(8, [thread_count])}]
set_thread_count $threads

if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
set sdc constraints/isb_slice.sdc
set netlist $build/synth/isb_slice.v
if {[info exists ::env(SLICE_NETLIST)]} { set netlist $::env(SLICE_NETLIST) }

# floorplan
# The outline is the chip's slot and stays at release 1.1's (die 101.52 x
# 171.18 um), so the core is given, and the utilization that the netlist's
# area gives on it is printed.
set utilization 0.47
set core_size {99.36 169.02}
set core_margin 1.08
set macro_gap 4.0
set macro_halo 1.08
set hold_buffers_per_pin 5
set halo_row_share 0.5

# taps and grid
set tap_distance 25
set strap_pitch 5.4

# routing
set signal_layers M2-M6
set clock_layers M5-M6

# placement
set place_density 0.60
set scan_band 5.4

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
