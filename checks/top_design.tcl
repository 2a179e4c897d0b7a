# The top alone, each slice its timing view, at the one corner in $corners
# TOP_NETLIST, TOP_SPEF and SLICE_VIEWS give the design. Only one corner is
# loaded, because the views' arcs are then those that sign-off times.

foreach name {TOP_NETLIST TOP_SPEF SLICE_VIEWS SIGNOFF_MODE} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set mode $::env(SIGNOFF_MODE)
set slice_views $::env(SLICE_VIEWS)
set slice_lef $slice_views/isb_slice.lef
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $slice_lef $slice_views/isb_slice_$corners.lib] {
    if {![file readable $file]} { give_up "cannot read $file" }
}
set_thread_count 4

# The SPEF is read again after the constraints, because the SDC's loads
# are timed wrongly until then.
if {[catch {
    source flow/top/corners.tcl
    read_verilog $::env(TOP_NETLIST)
    link_design isb_top
    read_spef $::env(TOP_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/isb_top.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
} message]} { give_up "top design: $message" }
set views [llength [get_cells -filter {ref_name == isb_slice} *]]
if {$views != 4} { give_up "found $views slice views, not 4" }
puts "top design: $views slice views, mode $mode, corner $corners"
