# clk_core trunk trim on the routed wires
# balance.tcl evens the branches on estimated wires, and the extraction of
# the routed top still moves each branch by some picoseconds. Each branch is
# trimmed here by swapping its riser, tap and pad cells between LVT and RVT,
# which share a footprint, so no wire moves. Arrivals are read at SS with
# the derates off.

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set block [ord::get_db_block]

source flow/top/arrivals.tcl

# cells of a branch, from its load back to the spine or the root
proc branch_cells {load_iterm} {
    set cells {}
    set net [$load_iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^clk_trunk_(spine|root)} [$inst getName]]} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

proc twin {inst} {
    set name [[$inst getMaster] getName]
    set other [string map {_ASAP7_75t_L _ASAP7_75t_R _ASAP7_75t_R _ASAP7_75t_L} $name]
    [ord::get_db] findMaster $other
}

# The trunk cells are dont_touch, which also guards their masters.
proc swap {inst master} {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
}

# The swap that brings a branch closest to its target is kept, until none
# gains over half a picosecond.
proc trim_branch {cells pins target} {
    set error [expr {abs([mean_arrival $pins] - $target)}]
    set swaps 0
    while {1} {
        set best {}
        set best_error $error
        foreach cell $cells {
            set master [$cell getMaster]
            swap $cell [twin $cell]
            set trial [expr {abs([mean_arrival $pins] - $target)}]
            swap $cell $master
            if {$trial < $best_error - 0.5} { set best $cell; set best_error $trial }
        }
        if {$best eq {}} break
        swap $best [twin $best]
        set error $best_error
        incr swaps
    }
    return $swaps
}

# slice pins
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "isb_slice"} { lappend slice_pins [$inst findITerm clk_core] }
}
set start [lmap pin $slice_pins {arrival $pin}]
set latest [tcl::mathfunc::max {*}$start]
set swaps 0
foreach pin $slice_pins {
    incr swaps [trim_branch [branch_cells $pin] [list $pin] $latest]
}
set slice_arrival [tcl::mathfunc::max {*}[lmap pin $slice_pins {arrival $pin}]]
puts [format "trim: slice clock pins %s ps, %s before, %d swaps" \
    [join [lmap pin $slice_pins {format %.1f [arrival $pin]}] " "] [join [lmap value $start {format %.1f $value}] " "] $swaps]

# taps of the top tree and the channel
set slew [expr {[tcl::mathop::+ {*}[lmap pin $slice_pins {get_property [sta::db_to_sta_pin $pin] slew_max_rise}]] / 4}]
lassign [slice_tree_paths $slice_lib $slew] shortest longest
set target [expr {$slice_arrival + ($shortest + $longest) / 2}]
# The copy that drives a tap's clock gates (gate_drivers.tcl) shares the tap's
# pads, so it follows the tap's trim instead of being trimmed on its own.
set tap_names [lsort [lmap inst [$block getInsts] {
    if {![string match clk_tap_* [$inst getName]] || [string match *_gates [$inst getName]]} continue
    $inst getName
}]]
foreach tap [lmap name $tap_names {$block findInst $name}] {
    set pins [tap_registers [[$tap findITerm Y] getNet]]
    set before [mean_arrival $pins]
    set swaps [trim_branch [concat [list $tap] [branch_cells [$tap findITerm A]]] $pins $target]
    puts [format "trim: %s registers mean %.1f ps, %.1f before, target %.1f ps, %d swaps" \
        [$tap getName] [mean_arrival $pins] $before $target $swaps]
}
