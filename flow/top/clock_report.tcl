# Top clock sinks by tap and clock gate, with their spread, at SS

source flow/top/settings.tcl
set_thread_count 4
set corners {slow}
source flow/top/corners.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef -corner slow $build/final.spef
} else {
    estimate_parasitics -placement
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# walk of the clk_core tree
# Every register or memory clock pin is listed with the tap and the clock
# gate that it hangs on.
set sinks {}
set pending [list [$block findNet clk_core] - -]
while {[llength $pending] > 0} {
    set pending [lassign $pending net tap gate]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clk_tap_* [$inst getName]]} {
            lappend pending [[$inst findITerm Y] getNet] [$inst getName] $gate
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend pending [[$inst findITerm Y] getNet] $tap $gate
        } elseif {[string match ICG* $master]} {
            lappend pending [[$inst findITerm GCLK] getNet] $tap [$inst getName]
        } else {
            set pin [sta::db_to_sta_pin $iterm]
            lappend sinks [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
                [$inst getName] $master $tap $gate {*}[$inst getLocation]]
        }
    }
}

set report [open $reports/${stage}_clock_sinks.rpt w]
puts $report "clk_core sinks of the top at SS, derates off, $stage stage"

# slices
# A slice pin counts with the shortest and longest path of the slice's own
# tree, which its view gives at the pin's slew.
source flow/top/arrivals.tcl
puts $report "\nSlice     Pin (ps)  Earliest register (ps)  Latest register (ps)"
foreach entry [lsearch -all -exact -inline -index 3 $sinks isb_slice] {
    lassign $entry late early name
    set slew [get_property [get_pins $name/clk_core] slew_max_rise]
    lassign [slice_tree_paths $slice_lib $slew] shortest longest
    puts $report [format "%-9s %8.1f  %22.1f  %20.1f" $name $late [expr {$early + $shortest}] [expr {$late + $longest}]]
}
set sinks [lsearch -all -exact -inline -not -index 3 $sinks isb_slice]

# taps
puts $report "\nTap               Pins  Mean (ps)  Earliest (ps)  Latest (ps)"
foreach tap [lsort -unique [lmap entry $sinks {lindex $entry 4}]] {
    set entries [lsearch -all -exact -inline -index 4 $sinks $tap]
    set lates [lmap entry $entries {lindex $entry 0}]
    puts $report [format "%-16s %5d  %9.1f  %13.1f  %11.1f" $tap [llength $entries] \
        [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
        [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]] [tcl::mathfunc::max {*}$lates]]
}

# clock gates, widest first
# The spread is the half perimeter of the box around a gate's registers.
set gates {}
foreach gate [lsort -unique [lmap entry $sinks {lindex $entry 5}]] {
    if {$gate eq "-"} continue
    set entries [lsearch -all -exact -inline -index 5 $sinks $gate]
    set xs [lmap entry $entries {lindex $entry 6}]
    set ys [lmap entry $entries {lindex $entry 7}]
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    lappend gates [list [um [expr {$x2 - $x1 + $y2 - $y1}]] $gate [lindex $entries 0 4] [llength $entries] \
        [um $x1] [um $x2] [um $y1] [um $y2] \
        [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]] [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]]
}
puts $report "\n[llength $gates] clock gates on clk_core, the 20 widest"
puts $report "Spread (um)  Registers  x (um)         y (um)         Latest (ps)    Tap               Gate"
foreach entry [lrange [lsort -real -decreasing -index 0 $gates] 0 19] {
    lassign $entry spread gate tap count x1 x2 y1 y2 early late
    puts $report [format "%11.0f  %9d  %5.0f to %-5.0f %5.0f to %-5.0f %5.1f to %-5.1f %-17s %s" \
        $spread $count $x1 $x2 $y1 $y2 $early $late $tap $gate]
}

# latest and earliest pins
foreach {title order index} {"Latest top pins" -decreasing 0 "Earliest top pins" -increasing 1} {
    puts $report "\n$title"
    foreach entry [lrange [lsort -real $order -index $index $sinks] 0 4] {
        lassign $entry late early name master tap gate x y
        puts $report [format "%7.1f ps  %s (%.1f, %.1f um), %s, gate %s" [lindex $entry $index] $name [um $x] [um $y] $tap $gate]
    }
}
close $report
puts "clock sinks: [llength $sinks] top pins, report $reports/${stage}_clock_sinks.rpt"
