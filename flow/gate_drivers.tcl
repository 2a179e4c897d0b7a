# Clock gates off the trunk nets

# mean clock arrival at a set of pins
proc gate_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

# The tree builder hangs a gate's clock pin on the net of the next level's
# buffers wherever that balances the gated branch, and such a net is then a
# trunk net with the gate's thin CLK pin on it. The gates of each such net
# move to a copy of its driver, fed from the driver's own input and placed
# near it, so that the new net feeds gates alone and stays a leaf. The copy
# and then the driver take the buffer size whose arrival at their loads comes
# closest to the one before, since the lighter load alone makes the driver's
# other branches a few ps early.
proc move_gates_off_trunk {ports block_masters driver_masters} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set copies {}
    set left {}
    foreach net [trunk_nets $ports $block_masters] {
        set gate_pins {}
        set other_pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend gate_pins $iterm
            } else {
                lappend other_pins $iterm
            }
        }
        if {[llength $gate_pins] == 0} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
            lappend left [$net getName]
            continue
        }
        set driver [$output getInst]
        set gates_before [gate_arrival $gate_pins]
        set others_before [gate_arrival $other_pins]

        set name [$driver getName]_gates
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        set gate_net [odb::dbNet_create $block ${name}_out]
        $gate_net setSigType CLOCK
        [$copy findITerm Y] connect $gate_net
        foreach pin $gate_pins {
            $pin disconnect
            $pin connect $gate_net
        }
        # The copy stands 2 um from its driver, toward its gates. Right beside
        # the driver, the two pins on the driver's input net had no room for
        # two straight stacks, and the router joined them below the trunk.
        lassign [$driver getLocation] driver_x driver_y
        set gate_x [expr {[tcl::mathop::+ {*}[lmap pin $gate_pins {lindex [[$pin getInst] getLocation] 0}]] / [llength $gate_pins]}]
        set gate_y [expr {[tcl::mathop::+ {*}[lmap pin $gate_pins {lindex [[$pin getInst] getLocation] 1}]] / [llength $gate_pins]}]
        set length [expr {hypot($gate_x - $driver_x, $gate_y - $driver_y)}]
        set step [expr {2.0 * [$block getDbUnitsPerMicron]}]
        if {$length < 1.0} {
            set copy_x [expr {$driver_x + $step}]
            set copy_y $driver_y
        } else {
            set copy_x [expr {$driver_x + $step * ($gate_x - $driver_x) / $length}]
            set copy_y [expr {$driver_y + $step * ($gate_y - $driver_y) / $length}]
        }
        $copy setLocation [expr {round($copy_x)}] [expr {round($copy_y)}]
        $copy setPlacementStatus PLACED
        estimate_parasitics -placement

        foreach cell [list $copy $driver] pins [list $gate_pins $other_pins] target [list $gates_before $others_before] {
            set best [[$cell getMaster] getName]
            set best_error [expr {abs([gate_arrival $pins] - $target)}]
            foreach master $driver_masters {
                $cell swapMaster [[ord::get_db] findMaster $master]
                set error [expr {abs([gate_arrival $pins] - $target)}]
                if {$error < $best_error} { set best $master; set best_error $error }
            }
            $cell swapMaster [[ord::get_db] findMaster $best]
        }
        lappend copies $copy
        puts [format "%s: %d clock gates on %s at %.1f ps (%.1f before), driver %s at %.1f ps (%.1f before)" \
            $name [llength $gate_pins] [[$copy getMaster] getName] [gate_arrival $gate_pins] $gates_before \
            [[$driver getMaster] getName] [gate_arrival $other_pins] $others_before]
    }
    puts "clock gates moved off the trunk: [llength $copies] driver copies, [llength $left] nets without a buffer driver"
    if {[llength $left] > 0} { puts "  [join $left { }]" }
    return $copies
}
