# Clock arrivals at a pin, at a tap's registers and their mean

proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# register clock pins behind a tap, through tree buffers and clock gates
proc tap_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend nets [[$inst findITerm GCLK] getNet] }
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

# slice's own insertion
# The slice's view gives the shortest and longest clock tree path behind its
# clock pin, indexed by the pin's slew. This returns the rising pair at a
# slew, interpolated between the table's points.
proc slice_tree_paths {lib_file slew} {
    set source [open $lib_file]
    set text [read $source]
    close $source
    set start [string first {lu_table_template(template_2)} $text]
    regexp -start $start {index_1\("([^"]*)"\)} $text -> index
    set slews [split $index ,]
    set pin [string first {pin("clk_core")} $text]
    set paths {}
    foreach kind {min max} {
        set start [string first "timing_type : ${kind}_clock_tree_path" $text $pin]
        set start [string first {cell_rise} $text $start]
        regexp -start $start {values\("([^"]*)"\)} $text -> values
        set values [split $values ,]
        set value [lindex $values end]
        for {set k 0} {$k < [llength $slews] - 1} {incr k} {
            set low [lindex $slews $k]
            set high [lindex $slews [expr {$k + 1}]]
            if {$slew <= $high} {
                set share [expr {max(0.0, double($slew - $low) / ($high - $low))}]
                set value [expr {[lindex $values $k] + $share * ([lindex $values [expr {$k + 1}]] - [lindex $values $k])}]
                break
            }
        }
        lappend paths $value
    }
    return $paths
}
