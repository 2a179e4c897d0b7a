# Clock insertion and skew at SS over every register and memory clock pin of both levels, and the memory clock slew at TT
# The inputs are those of flat_design.tcl. With a placed top (TOP_CLOCKS
# ideal), only the slice's own tree is measured, from its clock pin.

set check_name {clock tree}
source checks/verdict.tcl

set insertion_limit 595.0
set skew_limit 100.0
set macro_slew_limit 60.0
set macro_pin_count 32
set corners {slow typical}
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

# readings by corner
# Both corners are loaded, and a pin's arrival and slew properties are taken
# over both, so each figure is read from the timer's report for one corner.
proc rising_arrival {corner pin} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene $corner -digits 3 $pin} message]
    set report [sta::redirect_string_end]
    if {$failed} { error $message }
    set early {}
    set late {}
    foreach line [split [string trim $report] "\n"] {
        if {![regexp {^\(\S+ [\^v]\) r (\S+):(\S+) f \S+:\S+$} $line -> min max]} {
            error "unread arrival line \"$line\""
        }
        if {$min eq "---" && $max eq "---"} continue
        if {![string is double -strict $min] || ![string is double -strict $max]} {
            error "unread arrival line \"$line\""
        }
        if {$early eq "" || $min < $early} { set early $min }
        if {$late eq "" || $max > $late} { set late $max }
    }
    if {$early eq "" || abs($early) > 1e6 || abs($late) > 1e6} { return {} }
    return [list $early $late]
}

proc worst_slew {corner pin} {
    sta::redirect_string_begin
    set failed [catch {report_slews -scenes $corner -digits 3 $pin} message]
    set report [sta::redirect_string_end]
    if {$failed} { error $message }
    set report [string trim $report]
    if {![regexp {^\S+ \^ \S+:(\S+) v \S+:(\S+)$} $report -> rise fall]
        || ![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "unread slew line \"$report\""
    }
    return [expr {max($rise, $fall)}]
}

# register sinks
# Registers and memories, by clock. Clock gates drive clocks of their own and
# are part of the tree, not sinks.
set sinks [dict create]
set sink_pins [dict create]
set unread {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unread "$name has [llength $clocks] clocks"
        continue
    }
    if {[catch {rising_arrival slow $pin} arrival]} { give_up "$name: $arrival" }
    if {[llength $arrival] != 2} {
        lappend unread "$name has no rising arrival"
        continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] [list {*}$arrival $name]
    dict set sink_pins $name 1
}
if {[llength $unread] > 0} {
    verdict sinks 0 "[llength $unread] clock pins not read: [join [lrange $unread 0 4] {; }]"
}
if {[dict size $sinks] == 0} { give_up "no register clock pins" }

# memory clock pins
# A memory is a leaf instance of a LEF block, and its clock pins are those
# that its Liberty cell marks as clocks. The slices are hierarchical in the
# flat link, so only the SRAMs are found. The chunk buffers' wclk has setup
# and hold arcs only and is not a register clock pin, so it is added to the
# sinks here.
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend blocks [$master getName] }
    }
}
set macros {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell ref_name] in $blocks} { lappend macros $cell }
}

set macro_pins {}
set unclocked {}
foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin liberty_port]
        if {$port eq "" || ![get_property $port is_clock]} continue
        set name [get_full_name $pin]
        set clocks [get_property $pin clocks]
        if {[catch {
            set arrival [rising_arrival slow $pin]
            set slew [worst_slew typical $pin]
        } message]} { give_up "$name: $message" }
        if {[llength $clocks] != 1 || [llength $arrival] != 2} {
            lappend unclocked "$name has [llength $clocks] clocks and [expr {[llength $arrival] == 2 ? {an} : {no}}] arrival"
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        lappend macro_pins [list $name $clock {*}$arrival $slew [get_property $cell ref_name]]
        if {![dict exists $sink_pins $name]} {
            dict lappend sinks $clock [list {*}$arrival $name]
            dict set sink_pins $name 1
        }
    }
}
set macro_pins [lsort -dictionary -index 0 $macro_pins]
foreach entry $macro_pins {
    lassign $entry name clock early late slew master
    puts [format "macro pin %-8s %6.1f ps at SS, slew %5.1f ps at TT  %s (%s)" $clock $late $slew $name $master]
}

set found [expr {[llength $macro_pins] + [llength $unclocked]}]
set detail [format "%d clock pins on %d memories, %d clocked, %d expected" \
    $found [llength $macros] [llength $macro_pins] $macro_pin_count]
if {[llength $unclocked] > 0} { append detail ": [join [lrange $unclocked 0 4] {; }]" }
verdict macro_clock_pins [expr {$found == $macro_pin_count && [llength $unclocked] == 0}] $detail

if {[llength $macro_pins] > 0} {
    set slowest [lindex [lsort -real -decreasing -index 4 $macro_pins] 0]
    set over {}
    foreach entry $macro_pins {
        if {[lindex $entry 4] > $macro_slew_limit} { lappend over [lindex $entry 0] }
    }
    set detail [format "worst %.1f ps at TT at %s, limit %.0f ps" [lindex $slowest 4] [lindex $slowest 0] $macro_slew_limit]
    if {[llength $over] > 0} { append detail ", [llength $over] pins over: [join [lrange $over 0 4] {; }]" }
    verdict macro_slew [expr {[llength $over] == 0}] $detail
}

# insertion and skew
dict for {clock entries} $sinks {
    set earliest [lindex [lsort -real -index 0 $entries] 0]
    set latest [lindex [lsort -real -decreasing -index 1 $entries] 0]
    set insertion [lindex $latest 1]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set memories [llength [lsearch -all -index 1 $macro_pins $clock]]
    verdict insertion/$clock [expr {$insertion <= $insertion_limit}] [format "%.1f ps at %s over %d pins (%d of memories), limit %.0f ps" \
        $insertion [lindex $latest 2] [llength $entries] $memories $insertion_limit]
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
                set name [get_full_name $pin]
                if {[catch {
                    set arrival [rising_arrival slow $pin]
                    set slew [worst_slew slow $pin]
                } message]} { give_up "$name: $message" }
                if {[llength $arrival] != 2} { give_up "$name has no rising arrival" }
                lappend pins [list $name [lindex $arrival 1] $slew [get_name [lindex [get_property $pin clocks] 0]]]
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
