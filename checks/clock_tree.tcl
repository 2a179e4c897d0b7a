# Clock insertion and skew at SS over every register and memory clock pin of both levels
# The inputs are those of flat_design.tcl. With a placed top (TOP_CLOCKS
# ideal), only the slice's own tree is measured, from its clock pin.

set check_name {clock tree}
source checks/verdict.tcl

set insertion_limit 595.0
set skew_limit 100.0
set corners {slow}
set ::env(SIGNOFF_MODE) func

if {[info exists ::env(TOP_CLOCKS)] && $::env(TOP_CLOCKS) eq "ideal"} {
    foreach name {SLICE_NETLIST SLICE_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} { give_up "cannot read $name" }
    }
    set_thread_count 4
    if {[catch {
        source flow/slice/corners.tcl
        read_verilog $::env(SLICE_NETLIST)
        link_design isb_slice
        read_spef $::env(SLICE_SPEF)
        set ::clock_tree_built 1
        read_sdc constraints/isb_slice.sdc
        set_propagated_clock [all_clocks]
    } message]} { give_up "slice: $message" }
    verdict top_clocks 0 "the top is placed only, so the figures below are the slice's own tree from its clock pin"
} else {
    source checks/flat_design.tcl
    verdict top_clocks 1 "the top's clock tree is built and propagated into the slices"
}

# Latencies are the tree's own, with the derates off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# sinks
# Registers and memories, by clock. Clock gates drive clocks of their own and
# are part of the tree, not sinks.
set sinks [dict create]
set unread {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unread "[get_full_name $pin] has [llength $clocks] clocks"
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend unread "[get_full_name $pin] has no rising arrival"
        continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] [list $early $late [get_full_name $pin]]
}
if {[llength $unread] > 0} {
    verdict sinks 0 "[llength $unread] clock pins not read: [join [lrange $unread 0 4] {; }]"
}
if {[dict size $sinks] == 0} { give_up "no register clock pins" }

dict for {clock entries} $sinks {
    set earliest [lindex [lsort -real -index 0 $entries] 0]
    set latest [lindex [lsort -real -decreasing -index 1 $entries] 0]
    set insertion [lindex $latest 1]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set macros 0
    foreach entry $entries {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects [get_pins [lindex $entry 2]]] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} { incr macros }
    }
    verdict insertion/$clock [expr {$insertion <= $insertion_limit}] [format "%.1f ps at %s over %d pins (%d of memories), limit %.0f ps" \
        $insertion [lindex $latest 2] [llength $entries] $macros $insertion_limit]
    verdict skew/$clock [expr {$skew <= $skew_limit}] [format "%.1f ps, from %.1f ps at %s to %.1f ps, limit %.0f ps" \
        $skew [lindex $earliest 0] [lindex $earliest 2] $insertion $skew_limit]
}

# clock pins of named cells
# CLOCK_PINS lists instance patterns, for example the cells that an ECO adds.
# Each clock pin that they match is listed with its arrival and slew at SS,
# and a pattern that matches none fails.
if {[info exists ::env(CLOCK_PINS)]} {
    foreach pattern $::env(CLOCK_PINS) {
        set pins {}
        foreach cell [get_cells -quiet $pattern] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![sta::is_clock $pin]} continue
                lappend pins [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max] \
                    [get_name [lindex [get_property $pin clocks] 0]]]
            }
        }
        if {[llength $pins] == 0} {
            verdict clock_pins/$pattern 0 "no clock pin matches"
            continue
        }
        foreach entry [lsort -dictionary -index 0 $pins] {
            lassign $entry name arrival slew clock
            puts [format "clock pin %-8s %6.1f ps, slew %5.1f ps  %s" $clock $arrival $slew $name]
        }
        set arrivals [lsort -real [lmap entry $pins {lindex $entry 1}]]
        set slews [lsort -real [lmap entry $pins {lindex $entry 2}]]
        verdict clock_pins/$pattern 1 [format "%d clock pins, arrival %.1f to %.1f ps, slew up to %.1f ps" \
            [llength $pins] [lindex $arrivals 0] [lindex $arrivals end] [lindex $slews end]]
    }
}

puts "clock tree: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
