# Setup and hold of the record and raster ready inputs, flat or at the top alone
# A report, not a check: LEVEL (flat or top) and CORNER (slow or fast). Each
# input's worst path at the corner, with its endpoint.

proc give_up {message} {
    puts "FAIL read: $message"
    exit 1
}

foreach name {LEVEL CORNER} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set level $::env(LEVEL)
set corners [list $::env(CORNER)]
if {$corners ni {slow fast}} { give_up "CORNER is $corners, not slow or fast" }
set ::env(SIGNOFF_MODE) func
if {$level eq "flat"} {
    source checks/flat_design.tcl
} elseif {$level eq "top"} {
    source checks/top_design.tcl
} else {
    give_up "LEVEL is $level, not flat or top"
}

# the worst path from or to an object (-from or -to) on one side
proc worst_path {direction object side check} {
    global corners
    set ends [find_timing_paths $direction $object -path_delay $side -scenes $corners -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { give_up "no $check path [string range $direction 1 end] [get_full_name $object]" }
    lindex $ends 0
}

set inputs [get_ports {rec_valid rec_last rec_data[*] ras*_ready}]
if {[llength $inputs] != 54} { give_up "found [llength $inputs] record and ready inputs, not 54" }
foreach side {max min} check {setup hold} {
    set worst {}
    foreach port $inputs {
        set end [worst_path -from $port $side $check]
        set slack [expr {[$end slack] * 1e12}]
        set name [get_name $port]
        if {![string match ras* $name]} { regsub {\[[0-9]+\]$} $name {[*]} name }
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    dict for {name entry} $worst {
        lassign $entry slack endpoint
        puts [format "%-5s %-4s %-4s %-12s %+8.1f  %s" $check $corners $level $name $slack $endpoint]
    }
}

# D pins of named registers
# INPUT_REGISTERS lists register patterns, for example an ECO's event flops.
# Each D pin's worst setup and hold path is listed, by slack.
if {[info exists ::env(INPUT_REGISTERS)]} {
    foreach pattern $::env(INPUT_REGISTERS) {
        set pins {}
        foreach cell [get_cells -quiet $pattern] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
            }
        }
        if {[llength $pins] == 0} {
            puts "FAIL registers: no register D pin matches $pattern"
            exit 1
        }
        foreach side {max min} check {setup hold} {
            set lines {}
            foreach pin $pins {
                set end [worst_path -to $pin $side $check]
                lappend lines [list [expr {[$end slack] * 1e12}] [get_full_name $pin] [get_full_name [get_property $end startpoint]]]
            }
            foreach entry [lsort -real -index 0 $lines] {
                lassign $entry slack pin start
                puts [format "%-5s %-4s %-4s %+8.1f  %s from %s" $check $corners $level $slack $pin $start]
            }
        }
        puts "registers: [llength $pins] D pins of $pattern"
    }
}

puts "input ports: [llength $inputs] inputs, level $level, corner $corners"
