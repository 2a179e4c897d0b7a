# Macro clock pins and the wrapper gates in front of them

# clock pins of the memories
# A memory is a block whose master is not in skip_masters, and its clock pins
# are those that its Liberty view marks as clocks.
proc macro_clock_pins {skip_masters} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $skip_masters} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set lib_pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
            if {[llength $lib_pins] == 0 || ![get_property [lindex $lib_pins 0] is_clock]} continue
            lappend pins $iterm
        }
    }
    return $pins
}

# The gate of a memory belongs to its wrapper: the memory is <wrapper>.u_macro
# and the gate is a clock gate cell under <wrapper>.
proc own_gate {iterm gate} {
    set wrapper [string range [[$iterm getInst] getName] 0 end-[string length u_macro]]
    expr {[string match ICG* [[$gate getMaster] getName]] && [string first $wrapper [$gate getName]] == 0}
}

# the gate in front of a memory clock pin, behind any clock buffers
proc macro_gate {iterm} {
    set net [$iterm getNet]
    while {[set source [$net getFirstOutput]] ne "NULL"} {
        set cell [$source getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} { return $cell }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# gates beside their pins
# Each gate moves to the sites just outside its memory's clock pin, on the
# pin's side, and the next legalization takes it to the nearest free site.
proc place_macro_gates {skip_masters} {
    set placed 0
    foreach iterm [macro_clock_pins $skip_masters] {
        set macro [$iterm getInst]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![own_gate $iterm [$driver getInst]]} {
            error "[$macro getName]/[[$iterm getMTerm] getName] is not driven by its own wrapper gate"
        }
        set gate [$driver getInst]
        set box [$macro getBBox]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set x [expr {[$box xMin] - $width}]
        } else {
            set x [$box xMax]
        }
        $gate setLocation $x [expr {$pin_y - $height / 2}]
        $gate setPlacementStatus PLACED
        incr placed
    }
    puts "macro clock gates placed beside their pins: $placed"
    return $placed
}

# distance of each gate from its pin, after legalization
proc report_macro_gates {skip_masters file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file w]
    set farthest 0.0
    foreach iterm [macro_clock_pins $skip_masters] {
        set gate [macro_gate $iterm]
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
        set distance [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        puts $out [format "%s/%s %s %s %.2f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$gate getName] [[$gate getMaster] getName] $distance]
    }
    close $out
    puts [format "macro clock gates: farthest %.2f um from its pin" $farthest]
}

# enable paths of the gates, a class of their own
# Worst setup and hold slack at each gate's enable pin, in the scenes loaded.
proc report_macro_gate_enables {skip_masters file} {
    set out [open $file w]
    set worst_setup 1e9
    set worst_hold 1e9
    foreach iterm [macro_clock_pins $skip_masters] {
        set gate [macro_gate $iterm]
        set pin [get_pins [string map {[ \\[ ] \\]} [$gate getName]]/ENA]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        puts $out [format "%s/ENA setup %.1f hold %.1f" [$gate getName] $setup $hold]
    }
    close $out
    return [list $worst_setup $worst_hold]
}

# gates up the tree
# The tree builder hangs a gate's clock pin where a register's would go, so
# the memory pin behind the gate and its buffer lands one gate delay or more
# after the registers. Each gate's clock pin moves up its own branch, one
# buffer at a time, to the net that brings the memory pin nearest to the
# registers' mean arrival. Arrivals are read at the slow corner as set up
# by the caller.
proc clock_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc balance_macro_gates {skip_masters} {
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set sum [expr {$sum + [clock_arrival $iterm]}]
        incr count
    }
    set target [expr {$sum / $count}]
    puts [format "memory clock balance: %d register clock pins, mean arrival %.1f ps" $count $target]

    foreach iterm [macro_clock_pins $skip_masters] {
        set gate [macro_gate $iterm]
        set clock_pin [$gate findITerm CLK]
        set before [clock_arrival $iterm]
        set behind [expr {$before - [clock_arrival $clock_pin]}]
        set net [$clock_pin getNet]
        set best $net
        set best_error [expr {abs($before - $target)}]
        while {[set source [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
            set input [[$source getInst] findITerm A]
            set net [$input getNet]
            set error [expr {abs([clock_arrival $input] + $behind - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        set moved 0
        if {$best ne [$clock_pin getNet]} {
            $clock_pin disconnect
            $clock_pin connect $best
            estimate_parasitics -placement
            set moved 1
        }
        puts [format "%s/%s: %.1f ps, gate and buffer %.1f ps, %s%.1f ps on %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $before $behind [expr {$moved ? "moved up, " : "kept, "}] \
            [clock_arrival $iterm] [$best getName]]
    }
}
