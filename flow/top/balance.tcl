# clk_core trunk balance, after the tree builder has built the top's tree
# Arrivals are read at SS with the derates off. Pad buffers go in front of
# the riser buffers until all four slice pins see the latest one's arrival,
# then in front of each tap driver until the mean arrival at its registers
# lies midway between the slice's own earliest and latest ones, which its
# view gives. Each chain of pads is spread evenly between the cell that
# feeds it and the cell that it feeds.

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
source flow/trunk_layers.tcl

# branches
# A branch is a riser with its slice pin, or a tap with its registers.
set slice_pins [lmap slice $slices {$slice findITerm clk_core}]
set branches {}
foreach riser $risers pin $slice_pins { lappend branches $riser [list $pin] }
foreach tap $taps { lappend branches $tap [tap_registers [[$tap findITerm Y] getNet]] }

# global route offsets
# On placement estimates the top tree's tap came out 37 ps later against
# the slice pins once routed (top-route-8), more than the trim after
# routing can take back. A global route rates every branch 8 to 26 ps
# slower than the extraction, a spread of 18 ps against 50 ps on placement
# estimates. Each branch is therefore measured on a global route of the
# top, with the upper tree nets on the clock layers as routing puts them,
# and the pads are counted on the placement estimates plus that branch's
# offset. The slice pins' slew for the tap target is read there too.
proc route_offsets {} {
    global block branches slice_pins clock_layers offsets slice_slew
    set tree_nets [lmap net [trunk_nets clk_core isb_slice] {$net getName}]
    keep_net_layers $clock_layers [get_nets $tree_nets]

    set placed [dict create]
    foreach {load pins} $branches { dict set placed [$load getName] [mean_arrival $pins] }
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
    set offsets [dict create]
    foreach {load pins} $branches {
        set key [$load getName]
        dict set offsets $key [expr {[mean_arrival $pins] - [dict get $placed $key]}]
    }
    set slice_slew [expr {[tcl::mathop::+ {*}[lmap pin $slice_pins {get_property [sta::db_to_sta_pin $pin] slew_max_rise}]] / [llength $slice_pins]}]
    estimate_parasitics -placement
    puts [format "global route offsets: %s ps, slice pin slew %.1f ps" \
        [join [lmap {key value} $offsets {format "%s %.1f" $key $value}] {, }] $slice_slew]
}
proc offset {load} { dict get $::offsets [$load getName] }

set_global_routing_layer_adjustment $signal_layers 0.25
route_offsets

# pads
# A new pad is wired in front of the clock input of the chain's load, and
# the chain is then spread out again.
set chains [dict create]
proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}
proc add_pad {load} {
    global chains pad_buffer dbu
    set block [ord::get_db_block]
    set key [$load getName]
    set input [clock_input $load]
    if {![dict exists $chains $key]} {
        dict set chains $key [list [[[$input getNet] getFirstOutput] getInst] {}]
    }
    lassign [dict get $chains $key] source pads
    set count [expr {[llength $pads] + 1}]
    if {[string match ICG* [[$load getMaster] getName]]} {
        set name clk_gate_pad_[regsub -all {[^A-Za-z0-9]+} $key _]_$count
    } elseif {[regexp {^clk_(trunk|tap)_} $key]} {
        set name clk_trunk_pad_${key}_$count
    } else {
        set name clk_leaf_pad_${key}_$count
    }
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

# early clusters
# The tree builder balances a gated branch only coarsely against the rest
# of its tree. The west share of the send registers of stream 3 came 40 ps
# ahead of the top tree's mean once its far registers had gates of their
# own, and leaves of the tree up to 33 ps. A cluster is the registers
# behind one clock gate, or behind one leaf buffer of the tree. Gates are
# taken first and leaves then, and a cluster whose registers come early
# against their tap's mean by more than half a pad gets pads in front of
# its clock input.
set cluster_pads 0
foreach level {gate leaf} {
    foreach tap $taps {
        set tap_pins [tap_registers [[$tap findITerm Y] getNet]]
        set tap_mean [mean_arrival $tap_pins]
        set clusters [dict create]
        foreach pin $tap_pins {
            set head [[[$pin getNet] getFirstOutput] getInst]
            if {$level eq "gate"} {
                while {[regexp {^(BUF|INV|CKINV|HB)} [[$head getMaster] getName]] && $head ne $tap} {
                    set head [[[[$head findITerm A] getNet] getFirstOutput] getInst]
                }
                if {![string match ICG* [[$head getMaster] getName]]} continue
            } elseif {$head eq $tap || ![regexp {^(BUF|INV|CKINV|HB)} [[$head getMaster] getName]]} {
                continue
            }
            dict lappend clusters $head $pin
        }
        dict for {head pins} $clusters {
            set start [mean_arrival $pins]
            if {$tap_mean - $start <= $pad_step / 2} continue
            set mean [pad_to $head $pins $tap_mean]
            incr cluster_pads [pad_count $head]
            puts [format "%s %s: %d registers, mean arrival %.1f ps, %.1f before, %d pads, %s mean %.1f ps" \
                $level [$head getName] [llength $pins] $mean $start [pad_count $head] [$tap getName] $tap_mean]
        }
    }
}
puts "cluster pads: $cluster_pads"

# rounds
# The pads change each branch's wires, so the offsets are measured again
# with the pads in place, and every branch is padded and trimmed once more.
foreach round {1 2} {
    if {$round == 2} { route_offsets }

    # slice pins
    set start [lmap riser $risers pin $slice_pins {expr {[arrival $pin] + [offset $riser]}}]
    set latest [tcl::mathfunc::max {*}$start]
    foreach riser $risers pin $slice_pins {
        pad_to $riser [list $pin] [expr {$latest - [offset $riser]}]
    }
    set padded [lmap riser $risers pin $slice_pins {expr {[arrival $pin] + [offset $riser]}}]
    set slice_arrival [tcl::mathfunc::max {*}$padded]
    puts [format "round %d, slice clock pins: %s ps, %s before, %s pads" $round \
        [join [lmap value $padded {format %.1f $value}] " "] \
        [join [lmap value $start {format %.1f $value}] " "] [join [lmap riser $risers {pad_count $riser}] " "]]

    # taps
    lassign [slice_tree_paths $slice_lib $slice_slew] shortest longest
    set target [expr {$slice_arrival + ($shortest + $longest) / 2}]
    foreach tap $taps {
        set pins [tap_registers [[$tap findITerm Y] getNet]]
        set start [expr {[mean_arrival $pins] + [offset $tap]}]
        set mean [expr {[pad_to $tap $pins [expr {$target - [offset $tap]}]] + [offset $tap]}]
        puts [format "round %d, %s: %d registers, mean arrival %.1f ps, %.1f before, %d pads, target %.1f ps" \
            $round [$tap getName] [llength $pins] $mean $start [pad_count $tap] $target]
    }
}

set pad_insts {}
dict for {key chain} $chains { lappend pad_insts {*}[lindex $chain 1] }

source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
