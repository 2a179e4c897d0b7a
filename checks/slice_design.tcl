# The slice alone against its own constraints, at the corners in $corners
# SLICE_NETLIST and SLICE_SPEF give the design.

foreach name {SLICE_NETLIST SLICE_SPEF SIGNOFF_MODE} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
    if {$name ne "SIGNOFF_MODE" && ![file readable $::env($name)]} { give_up "cannot read $::env($name)" }
}
set mode $::env(SIGNOFF_MODE)
set_thread_count 4
if {[catch {
    source flow/slice/corners.tcl
    read_verilog $::env(SLICE_NETLIST)
    link_design isb_slice
    read_spef $::env(SLICE_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/isb_slice.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SLICE_SPEF)
} message]} { give_up "slice design: $message" }
puts "slice design: mode $mode, corners [join $corners {, }]"
