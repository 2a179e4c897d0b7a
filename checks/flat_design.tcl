# Flat timing view of the whole hierarchy, for the mode in SIGNOFF_MODE and the corners in $corners
# TOP_NETLIST and TOP_SPEF give the top, SLICE_NETLIST and SLICE_SPEF the slice.
# TOP_CLOCKS is "tree" for a top with its clock tree built, or "ideal" for a
# placed top. FLAT_SDC names other constraints than constraints/isb_top.sdc.

foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF TOP_CLOCKS SIGNOFF_MODE} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
    if {![file readable $::env($name)]} { give_up "cannot read $::env($name)" }
}
set top_clocks $::env(TOP_CLOCKS)
if {$top_clocks ni {tree ideal}} { give_up "TOP_CLOCKS is $top_clocks, not tree or ideal" }
set mode $::env(SIGNOFF_MODE)
set flat_sdc constraints/isb_top.sdc
if {[info exists ::env(FLAT_SDC)]} { set flat_sdc $::env(FLAT_SDC) }
if {![file readable $flat_sdc]} { give_up "cannot read $flat_sdc" }
set_thread_count 4

if {[catch {
    source flow/slice/corners.tcl
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier isb_top
} message]} { give_up "netlists: $message" }

# The hierarchical link gives each copy of the slice a module of its own
# (isb_slice_u_slice1 and so on).
set slices {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match isb_slice* [get_property $cell ref_name]]} {
        lappend slices [get_name $cell]
    }
}
if {[llength $slices] != 4} { give_up "found [llength $slices] slices, not 4" }

# parasitics
# Each SPEF is read again after the constraints, because the SDC's loads are
# timed wrongly until then.
proc read_parasitics {} {
    global slices
    read_spef $::env(TOP_SPEF)
    foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }
}
if {[catch read_parasitics message]} { give_up "parasitics: $message" }

# constraints
# With the top's tree built, every clock is propagated and the port budgets
# count from the registers' mean arrival over the whole hierarchy. A placed
# top has no tree, and its clock nets would time as one unbuffered net into
# each slice, so every clock stays ideal there, the slices' trees included.
if {$top_clocks eq "tree"} { set ::clock_tree_built 1 }
if {[catch {read_sdc $flat_sdc} message]} { give_up "constraints: $message" }
if {$top_clocks eq "tree"} { set_propagated_clock [all_clocks] }
if {[catch read_parasitics message]} { give_up "parasitics: $message" }

puts "flat design: top and [llength $slices] slices ([join $slices {, }]), mode $mode, corners [join $corners {, }], top clocks $top_clocks"
