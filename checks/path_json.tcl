# Path reports in the timer's JSON, read into dicts, a path's parts and its class

# JSON path report
# The report holds one key or bracket a line. Any other line stops the run
# rather than lose a path.
proc read_checks {text} {
    set checks {}
    set check {}
    set section {}
    set points {}
    set in_point 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line in {"" "\{\"checks\": \[" "\]\}" "\{\"checks\": \[\]\}"}} continue
        if {$line eq "\{"} {
            if {$section eq ""} {
                set check [dict create]
            } else {
                set point [dict create]
                set in_point 1
            }
        } elseif {$line in {"\}" "\}," "\}\]\}"}} {
            if {$in_point} {
                lappend points $point
                set in_point 0
            } else {
                lappend checks $check
            }
        } elseif {$line in {"\]" "\],"}} {
            dict set check $section $points
            set section {}
        } elseif {[regexp {^"(\w+)": \[(\]?),?$} $line -> key empty]} {
            if {$empty ne ""} {
                dict set check $key {}
            } else {
                set section $key
                set points {}
            }
        } elseif {[regexp {^"(\w+)": (.*?),?$} $line -> key value]} {
            if {[regexp {^"(.*)"$} $value -> text]} {
                set value [string map {\\\\ \\ \\\" \"} $text]
            } elseif {![string is double -strict $value]} {
                error "unread value: $line"
            }
            if {$in_point} { dict set point $key $value } else { dict set check $key $value }
        } else {
            error "unread line: $line"
        }
    }
    return $checks
}

# one-line summary
# The skew part is what the two clock paths add to the slack, the common
# path's credit included. Cells count the data path's stages after the
# startpoint, and the wire share is the part of the path from the launch
# clock pin that lies in nets. The span and the wire time in ps come last.
proc summary {check side} {
    foreach key {type path_group startpoint endpoint slack data_arrival_time source_path} {
        if {![dict exists $check $key]} { error "path without $key" }
    }
    set path [dict get $check source_path]
    if {[llength $path] == 0} { error "empty path to [dict get $check endpoint]" }
    set ps [lmap point $path {expr {[dict get $point arrival] * 1e12}}]
    set start [lindex $ps 0]
    set launch {}
    set capture {}
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
        set launch [expr {[dict get [lindex [dict get $check source_clock_path] end] arrival] * 1e12}]
        set start $launch
    }
    if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]] > 0} {
        set capture [expr {[dict get [lindex [dict get $check target_clock_path] end] arrival] * 1e12}]
    }
    set skew -
    if {[dict get $check type] eq "check" && $launch ne "" && $capture ne ""} {
        set crpr [expr {[dict get $check crpr] * 1e12}]
        set skew [format %+.1f [expr {$side eq "max" ? $capture - $launch + $crpr : $launch - $capture - $crpr}]]
    }
    set cells 0
    set buffers 0
    set wire 0.0
    for {set i 1} {$i < [llength $path]} {incr i} {
        set point [lindex $path $i]
        if {[dict exists $point capacitance]} {
            incr cells
            if {[regexp {^(BUF|HB|INV)} [dict get $point cell]]} { incr buffers }
        } else {
            set wire [expr {$wire + [lindex $ps $i] - [lindex $ps $i-1]}]
        }
    }
    set span [expr {[dict get $check data_arrival_time] * 1e12 - $start}]
    set share [expr {$span > 0 ? round(100.0 * $wire / $span) : 0}]
    return [list [expr {[dict get $check slack] * 1e12}] $skew $cells $buffers $share \
        [dict get $check path_group] [dict get $check startpoint] [dict get $check endpoint] $span $wire]
}

# class of a pin
# A port is named by its bus with the slice number starred (ras*_ready), a
# register or memory pin by its unit, the first part of its instance name
# with indices dropped. Pins inside a slice copy carry "slice " in front.
proc unit_of {name} {
    set inside ""
    if {[regexp {^u_slice[0-9]+/(.*)$} $name -> rest]} {
        set inside "slice "
        set name $rest
    }
    if {![regexp {[./]} $name]} {
        regsub {\[[0-9]+\]$} $name {} name
        regsub {^(ras)[0-9]+} $name {\1*} name
        return "${inside}port $name"
    }
    regexp {^([^./]+)} $name -> unit
    regsub -all {\[[0-9]+\]} $unit {} unit
    return "$inside$unit"
}
