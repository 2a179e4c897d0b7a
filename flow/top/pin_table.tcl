# Pin and supply tables of the final top, as RST for the integration notes
# ODB names the database, OUT the RST file and RUN the run that made the database.

foreach name {ODB OUT RUN} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set odb $::env(ODB)
set out $::env(OUT)
set run $::env(RUN)
set_thread_count 4

source flow/kit.tcl
read_lef build/isb_slice/views/isb_slice.lef
read_liberty build/isb_slice/views/isb_slice_slow.lib
read_db $odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# edge, layer and position of every signal pin
# The position is the pin's centre along its edge, from the die's south-west
# corner.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { error "$name has [llength $boxes] pin shapes" }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        error "$name does not touch the die edge"
    }
    regexp {^([^\[]+)} $name -> port
    dict lappend ports $port [list $name [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] $position]
}

# clock and external delay of each pin, per mode
# The constraints are read once per mode. A pin with no clocked path (a
# clock, a reset or a test control held by case analysis) gets none.
proc budget {pin direction} {
    if {$direction eq "input"} {
        with_output_to_variable text { report_checks -from [get_ports $pin] -path_delay max -format full }
        set pattern {input external delay}
    } else {
        with_output_to_variable text { report_checks -to [get_ports $pin] -path_delay max -format full }
        set pattern {output external delay}
    }
    set clock {}
    regexp {port clocked by (\S+)\)} $text -> clock
    if {$clock eq "" || ![regexp "\n\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\[v^\]?\\s*$pattern" $text -> delay]} {
        return {}
    }
    return [list $clock [format %.0f [expr {abs($delay)}]]]
}

set modes {func shift}
foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    set ::SIGNOFF_MODE $mode
    read_sdc constraints/isb_top.sdc
    dict for {port pins} $ports {
        foreach pin $pins {
            lassign $pin name direction
            dict set budgets $mode $name [budget $name $direction]
        }
    }
}

# one row per port
# The bits of a bus share a row while they share edge, clock and budgets, and
# the row gives the span of their positions.
proc cell {value} { expr {$value eq "" ? "none" : $value} }
proc bit_ranges {bits} {
    set ranges {}
    set bits [lsort -integer $bits]
    set first [lindex $bits 0]
    set last $first
    foreach bit [lrange $bits 1 end] {
        if {$bit == $last + 1} { set last $bit; continue }
        lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
        set first $bit
        set last $bit
    }
    lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
    return [join [lreverse $ranges] ","]
}
set rows {}
foreach port [lsort -dictionary [dict keys $ports]] {
    set groups [dict create]
    foreach pin [dict get $ports $port] {
        lassign $pin name direction edge layer position
        set key [list $edge [dict get $budgets func $name] [dict get $budgets shift $name]]
        dict lappend groups $key $pin
    }
    dict for {key pins} $groups {
        lassign $key edge func shift
        set names [lmap pin $pins {lindex $pin 0}]
        set bits {}
        foreach name $names {
            if {[regexp {\[(\d+)\]$} $name -> bit]} { lappend bits $bit }
        }
        set label $port
        if {[llength $bits] > 0} { set label "$port\[[bit_ranges $bits]\]" }
        set layers [lsort -unique [lmap pin $pins {lindex $pin 3}]]
        set positions [lsort -integer [lmap pin $pins {lindex $pin 4}]]
        set clock [lindex $func 0]
        if {$clock eq ""} { set clock [lindex $shift 0] }
        set span [um [lindex $positions 0]]
        if {[llength $pins] > 1} { append span " to [um [lindex $positions end]]" }
        lappend rows [list [lindex $positions 0] "``$label``" [lindex $pins 0 1] [llength $pins] $edge \
            [join $layers " "] $span [cell $clock] [cell [lindex $func 1]] [cell [lindex $shift 1]]]
    }
}

# west edge from south to north, then the north edge from west to east
set ordered {}
foreach edge {west south north east} {
    foreach row [lsort -integer -index 0 $rows] {
        if {[lindex $row 4] eq $edge} { lappend ordered [lrange $row 1 end] }
    }
}
set rows $ordered

# supply pins
set supply_rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set xs {}
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend xs [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set xs [lsort -integer -index 0 $xs]
    lassign [lindex $xs 0] x1 x2 y1 y2
    set pitch none
    if {[llength $xs] > 1} { set pitch [um [expr {[lindex $xs 1 0] - $x1}]] }
    lappend supply_rows [list "``[$bterm getName]``" [join [lsort -unique $layers] " "] [llength $xs] \
        [um [expr {$x2 - $x1}]] [um [expr {($x1 + $x2) / 2}]] $pitch "[um $y1] to [um $y2]"]
}

# RST grid tables
proc table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set line {}
    lappend line $rule
    lappend line [string trimright [join [lmap width $widths value $header {format %-*s $width $value}] "  "]]
    lappend line $rule
    foreach row $rows {
        lappend line [string trimright [join [lmap width $widths value $row {format %-*s $width $value}] "  "]]
    }
    lappend line $rule
    return [join $line \n]
}

set file [open $out w]
puts $file ".. Generated by flow/top/pin_table.tcl from the final top of run $run (make doc-tables). Edit the script, not this file."
puts $file ""
puts $file [table {Port Dir Bits Edge Layer {Position (um)} Clock {func (ps)} {shift (ps)}} $rows]
puts $file ""
puts $file [format "Die %s x %s um. Positions are pin centres along the edge, from the south-west corner." \
    [um [$die xMax]] [um [$die yMax]]]
puts $file ""
puts $file [table {Net Layer Straps {Width (um)} {First centre (um)} {Pitch (um)} {Extent in y (um)}} $supply_rows]
close $file
puts "pin table: [llength $rows] ports, [llength $supply_rows] supplies, written to $out"
