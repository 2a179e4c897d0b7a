# Clock trunk nets and their pieces below the trunk layers

source checks/wire_shapes.tcl

proc trunk_rule_layers {level} {
    dict get {slice {M5 M6} top {M6 M7}} $level
}

# clock trunk
# The trunk runs from each clock port through the tree's buffers and
# inverters. A trunk net drives another buffer or inverter of the tree, or a
# slice's clock pin at the top. Leaf nets, which reach only registers,
# memories and clock gates, are left out, and so are the branches behind the
# clock gates.
proc tree_input {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    expr {[regexp {^(BUF|HB|INV)} $name] && $pin eq "A"}
}

# the trunk as a dict of clock_ports, trunk (nets) and leaves (a count)
proc trunk_search {block {partitions {isb_slice}} {partition_clock_pins {clk_core}}} {
    set clock_ports {}
    set trunk {}
    set leaves 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set pending [list [$bterm getNet]]
        set seen [dict create]
        set nets {}
        set registers 0
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set drives_tree 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set master [[$iterm getInst] getMaster]
                if {[tree_input $iterm]} {
                    set drives_tree 1
                    foreach output [[$iterm getInst] getITerms] {
                        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                } elseif {[$master getName] in $partitions} {
                    # A partition's pin is a trunk sink only if it is the
                    # partition's clock pin; its other inputs are data.
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in $partition_clock_pins} {
                        set drives_tree 1
                        incr registers
                    }
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
                    incr registers
                }
            }
            if {$drives_tree} { lappend nets $net } else { incr leaves }
        }
        if {$registers > 0} {
            lappend clock_ports [$bterm getName]
            lappend trunk {*}$nets
        }
    }
    dict create clock_ports $clock_ports trunk $trunk leaves $leaves
}

# pin shapes of a net by layer, for the via stack rule
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                dict lappend boxes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

# Via stack allowance of each layer below the trunk
# A stack may step from the pin's access point by one routing pitch plus the
# widest via enclosure on the layer, and its piece also holds the landing of
# the longest via at each end of the step. Above the step a piece is a landing
# alone, at most the longest via's metal or what the layer's minimum area
# forces at minimum width, since the router stretches landings to that area.
# The result is a dict of step and landing, each a dict by layer name.
proc trunk_allowances {tech lowest_level} {
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set allowance [dict create]
    set landing_allowance [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_level} continue
        set enclosure 0
        set reach 0
        foreach via [$tech getVias] {
            set metal {}
            set cut {}
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {$box_layer eq $layer} { set metal $box }
                if {[$box_layer getType] eq "CUT"} { set cut $box }
            }
            if {$metal eq "" || $cut eq ""} continue
            set enclosure [expr {max($enclosure, ([$metal dx] - [$cut dx]) / 2, ([$metal dy] - [$cut dy]) / 2)}]
            set reach [expr {max($reach, -[$metal xMin], [$metal xMax], -[$metal yMin], [$metal yMax])}]
        }
        set width [$layer getWidth]
        set step [expr {[$layer getPitch] + $enclosure + 2 * $reach - $width}]
        set landing [expr {int(ceil(double([$layer getArea]) / $width / $grid)) * $grid - $width}]
        dict set allowance [$layer getName] [expr {max($step, $landing)}]
        dict set landing_allowance [$layer getName] [expr {max(2 * $reach - $width, $landing)}]
    }
    dict create step $allowance landing $landing_allowance
}

# Lower-layer shapes of a net, wires, router patches and the via metal, are
# joined into pieces where they touch. A piece is part of a via stack when it
# stands on the net's pins and its centre line (its long side less the
# layer's width) is no longer than the allowance. It stands on the pins when
# it lies over a pin of the net on its own layer or a lower one, with the step
# allowance, or over a piece of the layer below that stands, with the landing
# allowance, which is where a stack lands after a step.
# The result is a dict of stack_pieces (a count) and outside, a list of
# {off_pins length net layer x1 y1 x2 y2} for the pieces that fail.
proc trunk_pieces {tech trunk allowances} {
    set allowance [dict get $allowances step]
    set landing_allowance [dict get $allowances landing]
    set outside {}
    set stack_pieces 0
    foreach net $trunk {
        set by_layer [dict create]
        foreach item [wire_shapes $net] {
            lassign $item layer kind x1 y1 x2 y2
            if {![dict exists $allowance $layer]} continue
            dict lappend by_layer $layer [list $x1 $y1 $x2 $y2]
        }
        if {[dict size $by_layer] == 0} continue
        set pins [pin_boxes $net]
        set standing {}
        set levels [dict create]
        foreach layer [dict keys $by_layer] { dict set levels $layer [[$tech findLayer $layer] getRoutingLevel] }
        foreach layer [lsort -command [list apply {{levels a b} {
            expr {[dict get $levels $a] - [dict get $levels $b]}
        }} $levels] [dict keys $by_layer]] {
            set pieces {}
            foreach rect [dict get $by_layer $layer] {
                set joined [list $rect]
                set kept {}
                foreach piece $pieces {
                    set hit 0
                    foreach other $piece {
                        if {[touches $rect $other]} { set hit 1; break }
                    }
                    if {$hit} { lappend joined {*}$piece } else { lappend kept $piece }
                }
                set pieces [linsert $kept end $joined]
            }
            set tech_layer [$tech findLayer $layer]
            set bases {}
            foreach {pin_layer boxes} $pins {
                if {[[$tech findLayer $pin_layer] getRoutingLevel] <= [$tech_layer getRoutingLevel]} { lappend bases {*}$boxes }
            }
            set below $standing
            set standing {}
            foreach piece $pieces {
                set x1 [tcl::mathfunc::min {*}[lmap rect $piece {lindex $rect 0}]]
                set y1 [tcl::mathfunc::min {*}[lmap rect $piece {lindex $rect 1}]]
                set x2 [tcl::mathfunc::max {*}[lmap rect $piece {lindex $rect 2}]]
                set y2 [tcl::mathfunc::max {*}[lmap rect $piece {lindex $rect 3}]]
                set length [expr {max($x2 - $x1, $y2 - $y1) - [$tech_layer getWidth]}]
                set at_pin 0
                set limit [dict get $allowance $layer]
                foreach box $bases {
                    if {[touches [list $x1 $y1 $x2 $y2] $box]} { set at_pin 1; break }
                }
                if {!$at_pin} {
                    set limit [dict get $landing_allowance $layer]
                    foreach box $below {
                        if {[touches [list $x1 $y1 $x2 $y2] $box]} { set at_pin 1; break }
                    }
                }
                if {$at_pin} { lappend standing [list $x1 $y1 $x2 $y2] }
                if {$at_pin && $length <= $limit} {
                    incr stack_pieces
                } else {
                    lappend outside [list [expr {!$at_pin}] $length $net $layer $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    dict create stack_pieces $stack_pieces outside $outside
}
