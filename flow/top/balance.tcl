# clk_core trunk balance, after the tree builder has built the top's tree
# Arrivals are read at SS with the derates off. Pad buffers go in front of
# the riser buffers until all four slice pins see the latest one's arrival,
# then in front of the top tree's tap driver until the mean arrival at its
# registers lies midway between the slice's own earliest and latest ones,
# which its view gives. Each chain of pads is
# spread evenly between the cell that feeds it and the cell that it feeds.

set_timing_derate -early 1.0
set_timing_derate -late 1.0

# The kit's M6 and M7 values rate the trunk's long nets about a third
# heavier than the extraction of the routed top, which left the slices
# nearest the port 20 ps late. The balance runs on the extracted values.
dict for {layer rc} $trunk_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
}
estimate_parasitics -placement

source flow/top/arrivals.tcl

# pads
# A new pad is wired in front of the chain's load, and the chain is then
# spread out again.
set chains [dict create]
proc add_pad {load} {
    global chains pad_buffer dbu
    set block [ord::get_db_block]
    set key [$load getName]
    if {![dict exists $chains $key]} {
        dict set chains $key [list [[[[$load findITerm A] getNet] getFirstOutput] getInst] {}]
    }
    lassign [dict get $chains $key] source pads
    set count [expr {[llength $pads] + 1}]
    set name clk_trunk_pad_${key}_$count
    set input [$load findITerm A]
    set net [$input getNet]
    $input disconnect
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_buffer] $name]
    [$pad findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$pad findITerm Y] connect $output
    $input connect $output
    lappend pads $pad
    dict set chains $key [list $source $pads]

    lassign [$source getLocation] x1 y1
    lassign [$load getLocation] x2 y2
    set index 0
    foreach cell $pads {
        incr index
        set share [expr {double($index) / ($count + 1)}]
        $cell setLocation [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]
        $cell setPlacementStatus PLACED
    }
    return $pad
}

# padding a branch up to a target
# Whole pads go in while the branch is early by more than half a pad. The
# last pad's cell is then swapped for the one that lands closest to the
# target, which trims the branch to a few picoseconds.
proc pad_to {load pins target} {
    global chains pad_step trim_buffers
    set step $pad_step
    set mean [mean_arrival $pins]
    for {set round 0} {$round < 60 && $target - $mean > $step / 2} {incr round} {
        add_pad $load
        set later [mean_arrival $pins]
        if {$later - $mean > 1.0} { set step [expr {$later - $mean}] }
        set mean $later
    }
    set key [$load getName]
    if {![dict exists $chains $key]} { return $mean }
    set last [lindex [dict get $chains $key] 1 end]
    set best [[$last getMaster] getName]
    set best_error [expr {abs($mean - $target)}]
    foreach master $trim_buffers {
        $last swapMaster [[ord::get_db] findMaster $master]
        set error [expr {abs([mean_arrival $pins] - $target)}]
        if {$error < $best_error} { set best $master; set best_error $error }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    return [mean_arrival $pins]
}
proc pad_count {load} {
    global chains
    set key [$load getName]
    expr {[dict exists $chains $key] ? [llength [lindex [dict get $chains $key] 1]] : 0}
}

# slice pins
set slice_pins [lmap slice $slices {$slice findITerm clk_core}]
set start [lmap pin $slice_pins {arrival $pin}]
set latest [tcl::mathfunc::max {*}$start]
foreach riser $risers pin $slice_pins {
    pad_to $riser [list $pin] $latest
}
set slice_arrival [tcl::mathfunc::max {*}[lmap pin $slice_pins {arrival $pin}]]
puts [format "slice clock pins: %s ps, %s before pads, %s pads" \
    [join [lmap pin $slice_pins {format %.1f [arrival $pin]}] " "] \
    [join [lmap value $start {format %.1f $value}] " "] [join [lmap riser $risers {pad_count $riser}] " "]]

# taps
set slew [expr {[tcl::mathop::+ {*}[lmap pin $slice_pins {get_property [sta::db_to_sta_pin $pin] slew_max_rise}]] / 4}]
lassign [slice_tree_paths $slice_lib $slew] shortest longest
set target [expr {$slice_arrival + ($shortest + $longest) / 2}]
foreach tap $taps {
    set pins [tap_registers [[$tap findITerm Y] getNet]]
    set start [mean_arrival $pins]
    set mean [pad_to $tap $pins $target]
    puts [format "%s: %d registers, mean arrival %.1f ps, %.1f before pads, %d pads, target %.1f ps" \
        [$tap getName] [llength $pins] $mean $start [pad_count $tap] $target]
}

set pad_insts {}
dict for {key chain} $chains { lappend pad_insts {*}[lindex $chain 1] }

source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
