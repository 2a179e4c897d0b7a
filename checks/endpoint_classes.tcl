# Failing endpoints by class, at one level or flat, for one mode, corner and check
# A report, not a check: LEVEL is flat, top or slice, CHECK is setup or hold,
# and SLACK_MAX (ps, default 0) sets which endpoints are listed.

proc give_up {message} {
    puts "FAIL read: $message"
    exit 1
}

foreach name {LEVEL SIGNOFF_MODE CORNER CHECK CLASSES_REPORT} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corners [list $::env(CORNER)]
set check $::env(CHECK)
if {$corners ni {slow fast}} { give_up "CORNER is $corners, not slow or fast" }
if {$check ni {setup hold}} { give_up "CHECK is $check, not setup or hold" }
set side [expr {$check eq "setup" ? "max" : "min"}]
set slack_max 0.0
if {[info exists ::env(SLACK_MAX)]} { set slack_max $::env(SLACK_MAX) }

# design
if {$level eq "flat"} {
    source checks/flat_design.tcl
} elseif {$level eq "top"} {
    source checks/top_design.tcl
} elseif {$level eq "slice"} {
    source checks/slice_design.tcl
} else {
    give_up "LEVEL is $level, not flat, top or slice"
}
source checks/path_json.tcl

# failing endpoints
set ends [find_timing_paths -path_delay $side -scenes $corners -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
set classes [dict create]
foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set class "[unit_of $from] -> [unit_of $to]"
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst $slack total 0.0 from $from to $to]
    }
    dict with classes $class {
        incr count
        if {$slack < 0} { set total [expr {$total + $slack}] }
        if {$slack < $worst} {
            set worst $slack
            set from $from
            set to $to
        }
    }
}

# table, worst class first
# Logic and wire are the worst path's data time from the launch clock pin,
# and skew is what its clock paths add to the slack. From a port, the time
# counts from the mean arrival's reference pin and holds the port's delay.
set report [open $::env(CLASSES_REPORT) w]
puts $report "Endpoints with $check slack up to $slack_max ps, level $level, mode $mode, corner $corners"
puts [format "%-5s %-5s %-4s %-5s %6s %8s %9s %6s %6s %7s %5s  %s" \
    check mode corn level ends worst total logic wire skew cells class]
set rows [lsort -real -index 1 [lmap class [dict keys $classes] {list $class [dict get $classes $class worst]}]]
foreach row $rows {
    set class [lindex $row 0]
    dict with classes $class {}
    if {[catch {
        set start [list -through [get_pins -quiet $from]]
        if {[lindex $start 1] eq ""} { set start [list -from [get_ports $from]] }
        set finish [get_pins -quiet $to]
        if {$finish eq ""} { set finish [get_ports $to] }
        with_output_to_variable json {
            report_checks -path_delay $side -scenes $corners {*}$start -to $finish -format json
        }
        set paths [read_checks $json]
        if {[llength $paths] == 0} { error "no path from $from to $to" }
        lassign [summary [lindex $paths 0] $side] - skew cells - - - - - span wire
    } message]} { give_up "$class: $message" }
    puts [format "%-5s %-5s %-4s %-5s %6d %+8.1f %9.1f %6.1f %6.1f %7s %5d  %s" \
        $check $mode $corners $level $count $worst $total [expr {$span - $wire}] $wire $skew $cells $class]
    puts $report [format "%s: %d endpoints, worst %+.1f ps, total %.1f ps, from %s to %s" $class $count $worst $total $from $to]
}
close $report
puts "endpoint classes: [dict size $classes] classes, [llength $ends] endpoints, level $level, mode $mode, corner $corners, $check"
