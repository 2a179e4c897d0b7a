# Clock gates taken off the trunk nets
# A tree net that feeds both tree buffers and clock gates is a trunk net, and
# the router cannot keep a straight stack to M6 over an ICG's thin CLK pin.
# The gates of such a net move to a copy of its driver, fed from the
# driver's own input, so that their net feeds gates alone. The copy stands
# beside the driver. The copy and then the driver take the buffer sizes
# whose arrivals at their loads come closest to the ones before, because
# the lighter load alone made the driver's other branches a few ps early.

source flow/trunk_layers.tcl
estimate_parasitics -placement

set gate_drivers {}
set driver_masters [lsort -unique [concat $clock_buffers $trim_buffers]]
foreach net [trunk_nets {clk_core pclk} {isb_slice}] {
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
    set output [$net getFirstOutput]
    if {[llength $gate_pins] == 0 || $output eq "NULL"} continue
    set driver [$output getInst]
    set before [mean_arrival $gate_pins]
    set other_before [mean_arrival $other_pins]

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
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    estimate_parasitics -placement

    foreach cell [list $copy $driver] pins [list $gate_pins $other_pins] target [list $before $other_before] {
        if {![string match BUF* [[$cell getMaster] getName]]} continue
        set best [[$cell getMaster] getName]
        set best_error [expr {abs([mean_arrival $pins] - $target)}]
        foreach master $driver_masters {
            $cell swapMaster [[ord::get_db] findMaster $master]
            set error [expr {abs([mean_arrival $pins] - $target)}]
            if {$error < $best_error} { set best $master; set best_error $error }
        }
        $cell swapMaster [[ord::get_db] findMaster $best]
    }
    lappend gate_drivers $copy
    puts [format "%s: %d clock gates on %s at %.1f ps (%.1f before), driver %s at %.1f ps (%.1f before)" \
        $name [llength $gate_pins] [[$copy getMaster] getName] [mean_arrival $gate_pins] $before \
        [[$driver getMaster] getName] [mean_arrival $other_pins] $other_before]
}
puts "clock gates moved off the trunk: [llength $gate_drivers] driver copies"
