# Ten worst setup and hold paths of one mode, flat or at the top alone

proc give_up {message} {
    puts "FAIL read: $message"
    exit 1
}

foreach name {LEVEL SIGNOFF_MODE PATHS_REPORT} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set details $::env(PATHS_REPORT)

# design
# Flat, the top is linked with its four slices and both corners are loaded
# in one session. At the top alone, each slice is its timing view, and only
# one corner is loaded, because the views' arcs are then those that sign-off
# times.
if {$level eq "flat"} {
    set corners {slow fast}
    source checks/flat_design.tcl
} elseif {$level eq "top"} {
    if {![info exists ::env(CORNER)]} { give_up "CORNER is not set" }
    set corners [list $::env(CORNER)]
    if {$corners ni {slow fast}} { give_up "CORNER is $corners, not slow or fast" }
    source checks/top_design.tcl
} else {
    give_up "LEVEL is $level, not flat or top"
}

source checks/path_json.tcl

# ten worst of each check
# One path an endpoint, so that a wide bus does not fill the list.
set report [open $details w]
puts $report "Ten worst paths of each group, level $level, mode $mode"
close $report
puts [format "%-5s %-5s %-4s %-4s %8s %7s %5s %4s %5s  %-10s %s" \
    check mode corn level slack skew cells bufs wire group "startpoint -> endpoint"]
set lists 0
foreach corner $corners {
    foreach side {max min} check {setup hold} {
        if {[catch {
            with_output_to_variable json {
                report_checks -path_delay $side -scene $corner -group_path_count 10 \
                    -endpoint_path_count 1 -sort_by_slack -format json
            }
            set checks [read_checks $json]
        } message]} { give_up "$check/$corner: $message" }
        if {[llength $checks] == 0} { give_up "$check/$corner: no paths" }
        if {[catch {set lines [lmap path $checks {summary $path $side}]} message]} {
            give_up "$check/$corner: $message"
        }
        foreach line [lrange [lsort -real -index 0 $lines] 0 9] {
            lassign $line slack skew cells buffers share group from to
            puts [format "%-5s %-5s %-4s %-4s %+8.1f %7s %5d %4d %4d%%  %-10s %s -> %s" \
                $check $mode $corner $level $slack $skew $cells $buffers $share [string map {{ } _} $group] $from $to]
        }
        report_checks -path_delay $side -scene $corner -group_path_count 10 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $details
        incr lists
    }
}
puts "worst paths: $lists lists, level $level, mode $mode, corners [join $corners {, }]"
