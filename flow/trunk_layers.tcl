# Clock trunk nets and the via stacks at their pins

# stack state shared by the procs below
set stack_over_routed 0
set stack_routed_owners [dict create]
set stack_trunk_nets {}

# trunk nets
# From each clock port through the tree's buffers and inverters, every net
# that drives another buffer or inverter, or the clock pin of a hardened
# block among block_masters. Leaf nets, which reach only registers, memories
# and clock gates, are left out.
proc trunk_nets {ports block_masters} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $ports {
        set pending [list [$block findNet $port]]
        set seen [dict create]
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set feeds_tree 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master getName] in $block_masters} {
                    set feeds_tree 1
                    continue
                }
                if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
                set feeds_tree 1
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
            if {$feeds_tree} { lappend nets $net }
        }
    }
    return $nets
}

# via stacks
# Left to itself, the detailed router lands a trunk net's stack wherever the
# pin's access point and the free tracks above happen to lie, and jogs on the
# lower layers in between. The stacks are drawn here before it runs, from an
# M1 shape of each pin up to the lowest trunk layer, each via on the crossing
# of its two layers' tracks, so that every lower piece lies over a pin of the
# net within one pitch plus the via enclosure of its layer. The router keeps
# most of them and joins their tops on the trunk layers. It still reroutes a
# few and adds its own min-area patches. A pin that has no free stack even
# after clear_trunk_pins has moved its cell is left to the router.
# Sizes and gaps are in database units, which are nanometres in the kit.

proc stack_tracks {layer low high} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set patterns [$grid getNumGridPatternsX]
        set pattern getGridPatternX
    } else {
        set patterns [$grid getNumGridPatternsY]
        set pattern getGridPatternY
    }
    set tracks {}
    for {set i 0} {$i < $patterns} {incr i} {
        lassign [$grid $pattern $i] origin count step
        set first [expr {max(0, int(ceil(double($low - $origin) / $step)))}]
        for {set k $first} {$k < $count} {incr k} {
            set track [expr {$origin + $k * $step}]
            if {$track > $high} break
            lappend tracks $track
        }
    }
    lsort -integer -unique $tracks
}

proc boxes_touch {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc via_metal {via layer x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
}

proc placed_box {transform box} {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# blockages by layer in buckets of 1 um
proc block_shape {layer box owner {inst {}}} {
    global stack_blockages
    lassign $box x1 y1 x2 y2
    set wide [expr {min($x2 - $x1, $y2 - $y1) > 40}]
    for {set i [expr {$x1 / 1000}]} {$i <= $x2 / 1000} {incr i} {
        for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
            dict lappend stack_blockages "$layer,$i,$j" [list $box $owner $wide $inst]
        }
    }
}

# Supply straps are wider than a wire, and M4 and up keep 0.072 um from them
# where a wire needs 0.024, so wide shapes get the larger gap there.
# A cell moving onto its new place pushes the placed cells that it covers out
# of the way at the next legalization, so their shapes do not count.
proc shape_free {layer box gap owner} {
    global stack_blockages
    lassign $box x1 y1 x2 y2
    set covered {}
    if {$::stack_moving ne ""} {
        set moving [$::stack_moving getBBox]
        set covered [list [$moving xMin] [$moving yMin] [$moving xMax] [$moving yMax]]
    }
    for {set i [expr {($x1 - $gap) / 1000}]} {$i <= ($x2 + $gap) / 1000} {incr i} {
        for {set j [expr {($y1 - $gap) / 1000}]} {$j <= ($y2 + $gap) / 1000} {incr j} {
            if {![dict exists $stack_blockages "$layer,$i,$j"]} continue
            foreach entry [dict get $stack_blockages "$layer,$i,$j"] {
                lassign $entry other who wide inst
                if {$who eq $owner || ($inst ne "" && $inst eq $::stack_moving)} continue
                if {$::stack_over_routed && $inst eq "" && [dict exists $::stack_routed_owners $who]
                    && $who ni $::stack_trunk_nets} continue
                if {$covered ne "" && $inst ne "" && [$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
                    set cell [$inst getBBox]
                    lassign $covered mx1 my1 mx2 my2
                    if {[$cell xMin] < $mx2 && $mx1 < [$cell xMax] && [$cell yMin] < $my2 && $my1 < [$cell yMax]} continue
                }
                set clearance $gap
                if {$wide && $layer ni {M1 M2 M3}} { set clearance [expr {max($gap, 80)}] }
                lassign $other ox1 oy1 ox2 oy2
                if {$x2 + $clearance > $ox1 && $ox2 + $clearance > $x1 && $y2 + $clearance > $oy1 && $oy2 + $clearance > $y1} { return 0 }
            }
        }
    }
    return 1
}

proc stack_allowance {layer} {
    set enclosure 0
    foreach via [[ord::get_db_tech] getVias] {
        set metal {}
        set cut {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} { set metal $box }
            if {[[$box getTechLayer] getType] eq "CUT"} { set cut $box }
        }
        if {$metal eq "" || $cut eq ""} continue
        set enclosure [expr {max($enclosure, ([$metal dx] - [$cut dx]) / 2, ([$metal dy] - [$cut dy]) / 2)}]
    }
    expr {[$layer getPitch] + $enclosure}
}

# The stack climbs one via at a time. The via onto the next layer moves along
# the current layer to a track of the next one, and the piece it leaves on
# the current layer (both via pads and the jog) must lie over a pin of the
# net and stay within the allowance, less 4 nm for the router's patches.
proc extend_stack {points index net pins cost} {
    global stack_layers stack_vias stack_gaps stack_allowances
    set layer [lindex $stack_layers $index]
    set below [lindex $stack_layers [expr {$index - 1}]]
    set last_via [lindex $stack_vias [expr {$index - 1}]]
    lassign [lindex $points end] px py
    if {![shape_free [$below getName] [via_metal $last_via $below $px $py] [lindex $stack_gaps [expr {$index - 1}]] $net]} { return "" }
    if {![shape_free [$layer getName] [via_metal $last_via $layer $px $py] [lindex $stack_gaps $index] $net]} { return "" }
    if {$index == [llength $stack_vias]} { return [list $cost $points] }

    set via [lindex $stack_vias $index]
    set above [lindex $stack_layers [expr {$index + 1}]]
    set reach [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set steps [lmap x [stack_tracks $above [expr {$px - $reach}] [expr {$px + $reach}]] {list $x $py}]
    } else {
        set steps [lmap y [stack_tracks $above [expr {$py - $reach}] [expr {$py + $reach}]] {list $px $y}]
    }
    set half [expr {[$layer getWidth] / 2}]
    set best {}
    set best_cost 1e18
    foreach point $steps {
        lassign $point x y
        lassign [via_metal $last_via $layer $px $py] ax1 ay1 ax2 ay2
        lassign [via_metal $via $layer $x $y] bx1 by1 bx2 by2
        set piece [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        lassign $piece x1 y1 x2 y2
        if {max($x2 - $x1, $y2 - $y1) - [$layer getWidth] > [lindex $stack_allowances $index] - 4} continue
        set over 0
        foreach pin $pins {
            lassign $pin level box
            if {$level <= $index + 1 && [boxes_touch $piece $box]} { set over 1; break }
        }
        if {!$over} continue
        set jog [list [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]
        if {![shape_free [$layer getName] $jog [lindex $stack_gaps $index] $net]} continue
        set penalty [expr {[patch_safe $layer $piece $index $pins] ? 0 : 1000}]
        if {$index == [llength $stack_vias] - 1} { incr penalty [landing_penalty $above $x $y] }
        set result [extend_stack [concat $points [list $point]] [expr {$index + 1}] $net $pins \
            [expr {$cost + abs($x - $px) + abs($y - $py) + $penalty}]]
        if {$result eq "" || [lindex $result 0] >= $best_cost} continue
        lassign $result best_cost best
    }
    if {$best eq ""} { return "" }
    list $best_cost $best
}

# A pin that held a piece has in stack_tracks_wanted the tracks of the
# lowest trunk layer on which the router ran the net past it (flow/trunk_eco.tcl).
# A landing on another track costs 500 more, so that the stack meets the
# router's wire where its steps reach that track, and the router has no jog
# to make below it.
proc landing_penalty {layer x y} {
    if {![info exists ::stack_tracks_wanted] || ![dict exists $::stack_tracks_wanted $::stack_iterm]} { return 0 }
    set track [expr {[$layer getDirection] eq "HORIZONTAL" ? $y : $x}]
    if {$track in [dict get $::stack_tracks_wanted $::stack_iterm]} { return 0 }
    return 500
}

# Metal short of its layer's minimum area gets a patch from the router, a
# rectangle over the last 12 nm of one end, which counts as a piece of its
# own where it misses the pin. A stack whose metal has a pin under both ends,
# or needs no patch, is preferred.
proc patch_safe {layer piece index pins} {
    set width [$layer getWidth]
    set along [expr {[$layer getDirection] eq "HORIZONTAL" ? 0 : 1}]
    set low [lindex $piece $along]
    set high [lindex $piece [expr {$along + 2}]]
    set short [expr {int(ceil(double([$layer getArea]) / $width)) + 1 - ($high - $low)}]
    if {$short <= 0} { return 1 }
    foreach ends [list [list [expr {$low - 2}] [expr {$low + 12}]] [list [expr {$high - 12}] [expr {$high + 2}]]] {
        set box $piece
        lset box $along [lindex $ends 0]
        lset box [expr {$along + 2}] [lindex $ends 1]
        set over 0
        foreach pin $pins {
            lassign $pin level pin_box
            if {$level <= $index + 1 && [boxes_touch $box $pin_box]} { set over 1; break }
        }
        if {!$over} { return 0 }
    }
    return 1
}

# The first via sits inside one M1 shape of the pin, on an M2 track and on
# an M1 track where the shape holds one.
proc pin_stack {rect net pins} {
    global stack_layers stack_vias
    lassign $rect rx1 ry1 rx2 ry2
    set m1 [lindex $stack_layers 0]
    lassign [via_metal [lindex $stack_vias 0] $m1 0 0] px1 py1 px2 py2
    set xs [stack_tracks $m1 [expr {$rx1 - $px1}] [expr {$rx2 - $px2}]]
    if {[llength $xs] == 0 && $rx2 - $rx1 >= $px2 - $px1} { set xs [list [expr {($rx1 + $rx2) / 2}]] }
    set ys [stack_tracks [lindex $stack_layers 1] [expr {$ry1 - $py1}] [expr {$ry2 - $py2}]]
    set best {}
    set best_cost 1e18
    foreach x $xs {
        foreach y $ys {
            set result [extend_stack [list [list $x $y]] 1 $net $pins 0]
            if {$result eq "" || [lindex $result 0] >= $best_cost} continue
            lassign $result best_cost best
        }
    }
    if {$best eq ""} { return "" }
    list $best_cost $best
}

# 1 um grid cells within 2 um of the cells on the nets, as "i,j" keys
proc cells_near_pins {nets} {
    set near [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            for {set i [expr {([$box xMin] - 2000) / 1000}]} {$i <= ([$box xMax] + 2000) / 1000} {incr i} {
                for {set j [expr {([$box yMin] - 2000) / 1000}]} {$j <= ([$box yMax] + 2000) / 1000} {incr j} {
                    dict set near "$i,$j" 1
                }
            }
        }
    }
    return $near
}

# the supply nets' wire and via metal on the routing layers up to top_level,
# as {layer-name box}
proc supply_shapes {top_level} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    foreach metal [$via getBoxes] {
                        set layer [$metal getTechLayer]
                        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
                        lappend shapes [list [$layer getName] [list [expr {$x + [$metal xMin]}] [expr {$y + [$metal yMin]}] \
                            [expr {$x + [$metal xMax]}] [expr {$y + [$metal yMax]}]]]
                    }
                } elseif {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
                    lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
    }
    return $shapes
}

# the design's routing obstructions up to top_level, as {layer-name box}
proc obstruction_shapes {top_level} {
    set shapes {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
        lappend shapes [list [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $shapes
}

proc stack_setup {nets top_layer} {
    global stack_blockages stack_layers stack_vias stack_gaps stack_allowances stack_top_level
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    set stack_top_level $top_level
    set stack_layers {}
    for {set level 1} {$level <= $top_level} {incr level} { lappend stack_layers [$tech findRoutingLayer $level] }
    set stack_vias {}
    foreach lower [lrange $stack_layers 0 end-1] upper [lrange $stack_layers 1 end] {
        lappend stack_vias [$tech findVia "VIA[string index [$lower getName] 1][string index [$upper getName] 1]"]
    }
    set stack_gaps [lmap layer $stack_layers {expr {[$layer getSpacing] + 14}}]
    set stack_allowances [lmap layer $stack_layers {stack_allowance $layer}]

    # supplies and blockages
    set stack_blockages [dict create]
    set ::stack_moving {}
    set ::stack_routed_owners [dict create]
    set ::stack_over_routed 0
    foreach shape [supply_shapes $top_level] {
        lassign $shape layer box
        block_shape $layer $box supply
    }
    foreach shape [obstruction_shapes $top_level] {
        lassign $shape layer box
        block_shape $layer $box blockage
    }

    # pins and obstructions of the cells around trunk pins, and of every macro
    set near [cells_near_pins $nets]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && ![dict exists $near "[expr {[$box xMin] / 1000}],[expr {[$box yMin] / 1000}]"]} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set owner [$iterm getNet]
            if {$owner eq "NULL"} { set owner "[$inst getName]/[[$iterm getMTerm] getName]" }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
                    block_shape [$layer getName] [placed_box $transform $shape] $owner $inst
                }
            }
        }
        foreach shape [[$inst getMaster] getObstructions] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
            block_shape [$layer getName] [placed_box $transform $shape] [$inst getName] $inst
        }
    }
}

# pin shapes of a net as {level box iterm}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend pins [list [$layer getRoutingLevel] [placed_box $transform $shape] $iterm]
            }
        }
    }
    return $pins
}

# the cheapest stack of one pin, "" if it has none, or "above" for a pin
# on the trunk layers
proc pin_best_stack {iterm net pins} {
    global stack_top_level
    set ::stack_iterm $iterm
    set best {}
    set best_cost 1e18
    set lowest 99
    foreach pin $pins {
        lassign $pin level box owner
        if {$owner ne $iterm} continue
        set lowest [expr {min($lowest, $level)}]
        if {$level != 1} continue
        set result [pin_stack $box $net $pins]
        if {$result eq "" || [lindex $result 0] >= $best_cost} continue
        lassign $result best_cost best
    }
    set ::stack_cost $best_cost
    if {$lowest >= $stack_top_level} { return above }
    return $best
}

# the metal of a stack as {layer-name box}: the pads of each via on the two
# layers that it joins, and the jog on each layer between the via below and
# the via above
proc stack_metal {points} {
    global stack_layers stack_vias
    set metal {}
    set index 0
    set previous {}
    foreach point $points {
        set via [lindex $stack_vias $index]
        foreach layer [lrange $stack_layers $index [expr {$index + 1}]] {
            lappend metal [list [$layer getName] [via_metal $via $layer {*}$point]]
        }
        if {$previous ne ""} {
            set layer [lindex $stack_layers $index]
            set half [expr {[$layer getWidth] / 2}]
            lassign $previous px py
            lassign $point x y
            lappend metal [list [$layer getName] [list [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
                [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]]
        }
        set previous $point
        incr index
    }
    return $metal
}

# A second try for a pin that has no stack among routed wires: the steps may
# take the trunk rule's whole step allowance (pitch, enclosure and the reach
# of the vias at both ends, checks/trunk_pieces.tcl) in place of one pitch
# plus enclosure, less the same 4 nm for the router's patches.
proc pin_second_stack {iterm net pins} {
    global stack_allowances stack_layers stack_top_level
    set kept $stack_allowances
    set step [dict get [trunk_allowances [ord::get_db_tech] $stack_top_level] step]
    set stack_allowances [lmap layer $stack_layers {
        expr {[dict exists $step [$layer getName]] ? [dict get $step [$layer getName]] : 0}
    }]
    set best [pin_best_stack $iterm $net $pins]
    set stack_allowances $kept
    return $best
}

# On a routed database the routed wires of other nets on routed_layers block
# the stacks as well. With second_try set, a pin that has no stack then gets
# the second try of pin_second_stack. With over_routed set, a pin that still
# has none gets a last try in which the routed wires of nets off the trunk do
# not block, and those nets must then be routed again (stack_crossing_nets in
# flow/trunk_eco.tcl).
proc draw_trunk_stacks {nets top_layer {routed_layers {}} {second_try 0} {over_routed 0}} {
    global stack_layers stack_vias
    stack_setup $nets $top_layer
    if {[llength $routed_layers] > 0} { block_routed_wires $nets $routed_layers }

    # one stack for each cell pin below the top layer, also kept by pin in
    # trunk_drawn_stacks for the upper links of flow/trunk_links.tcl
    set ::trunk_drawn_stacks [dict create]
    set drawn 0
    set missed {}
    set second {}
    set over {}
    foreach net $nets {
        set pins [net_pins $net]
        set stacks {}
        foreach iterm [$net getITerms] {
            set best [pin_best_stack $iterm $net $pins]
            if {$best eq "" && $second_try} {
                set best [pin_second_stack $iterm $net $pins]
                if {$best ne ""} { lappend second "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
            }
            if {$best eq "" && $over_routed} {
                set ::stack_trunk_nets [expr {[info exists ::trunk_all] ? $::trunk_all : $nets}]
                set ::stack_over_routed 1
                set best [pin_second_stack $iterm $net $pins]
                set ::stack_over_routed 0
                if {$best ne ""} { lappend over "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
            }
            if {$best eq "above"} continue
            if {$best eq ""} {
                lappend missed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                continue
            }
            lappend stacks $best
            dict set ::trunk_drawn_stacks $iterm $best
            incr drawn
            # later stacks keep clear of this one
            foreach shape [stack_metal $best] {
                block_shape {*}$shape $net
            }
        }
        if {[llength $stacks] == 0} continue

        set wire [$net getWire]
        if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach points $stacks {
            lassign [lindex $points 0] x y
            $encoder newPath [lindex $stack_layers 0] ROUTED
            $encoder addPoint $x $y
            foreach point $points via $stack_vias {
                lassign $point via_x via_y
                if {$via_x != $x || $via_y != $y} { $encoder addPoint $via_x $via_y }
                set x $via_x
                set y $via_y
                $encoder addTechVia $via
            }
        }
        $encoder end
    }
    puts "trunk via stacks drawn up to $top_layer: $drawn, pins left to the router: [llength $missed]"
    if {[llength $second] > 0} { puts "  with the rule's step allowance: [join $second { }]" }
    if {[llength $over] > 0} { puts "  over routed wires of other nets: [join $over { }]" }
    if {[llength $missed] > 0} { puts "  [join $missed { }]" }
}

# trunk pin placement
# A pin under a supply strap, or right beside another pin of its net, has no
# straight stack, and the router then steps on the lower layers to a free
# track or joins the two pins below the trunk. A pin whose metal only just
# misses the tracks above gets a stack that leaves router patches beside it.
# Such a cell moves along its row, up to 16 sites, to the nearest place clear
# of fixed and other trunk cells where each of its trunk pins has a stack
# without that risk and 1 um from the net's other pins, or failing that to
# one with any stack and 0.25 um, still clear of an M2 link. Two pins of one
# net 0.57 and 0.64 um apart (a leaf buffer and the copy that drives its
# gates) still got joined on M4 beside their stacks, so 0.5 um was too near.
# It is held there (FIRM), and the placer then moves the cells around it.
proc trunk_pins_clear {inst terms strict} {
    foreach term $terms {
        lassign $term iterm net
        set pins [net_pins $net]
        set stack [pin_best_stack $iterm $net $pins]
        if {$stack eq ""} { return 0 }
        if {$strict && $stack ne "above" && $::stack_cost >= 1000} { return 0 }
        set box [$iterm getBBox]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set other_box [$other getBBox]
            set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
            set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
            if {max($dx, $dy) < ($strict ? 1000 : 250)} { return 0 }
        }
    }
    return 1
}

proc clear_trunk_pins {nets top_layer padded_masters} {
    stack_setup $nets $top_layer
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set terms [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            dict lappend terms [$iterm getInst] [list $iterm $net]
        }
    }

    # cells by 1 um bucket, for the free-site test
    set cells [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set i [expr {[$box xMin] / 1000}]} {$i <= [$box xMax] / 1000} {incr i} {
            for {set j [expr {[$box yMin] / 1000}]} {$j <= [$box yMax] / 1000} {incr j} {
                dict lappend cells "$i,$j" $inst
            }
        }
    }
    set rows {}
    foreach row [$block getRows] { lappend rows [$row getBBox] }

    set moved {}
    set stuck {}
    dict for {inst inst_terms} $terms {
        if {[trunk_pins_clear $inst $inst_terms 1]} continue
        set status [$inst getPlacementStatus]
        if {$status eq "FIXED"} continue
        set usable [trunk_pins_clear $inst $inst_terms 0]
        set ::stack_moving $inst
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        lassign [$inst getLocation] x0 y0
        set width [expr {[$box xMax] - [$box xMin]}]
        set padded [expr {[[$inst getMaster] getName] in $padded_masters}]
        set found 0
        set tries {}
        foreach strict {1 0} {
            if {!$strict && $usable} break
            foreach k {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
                lappend tries [list $strict $k]
            }
        }
        foreach try $tries {
            lassign $try strict k
            set x1 [expr {[$box xMin] + $k * $site}]
            set x2 [expr {$x1 + $width}]
            set inside 0
            foreach row $rows {
                if {[$row yMin] == [$box yMin] && [$row xMin] <= $x1 && $x2 <= [$row xMax]} { set inside 1; break }
            }
            if {!$inside} continue
            set free 1
            for {set i [expr {($x1 - $site) / 1000}]} {$free && $i <= ($x2 + $site) / 1000} {incr i} {
                foreach key [list "$i,[expr {[$box yMin] / 1000}]" "$i,[expr {([$box yMax] - 1) / 1000}]"] {
                    if {![dict exists $cells $key]} continue
                    foreach other [dict get $cells $key] {
                        if {$other eq $inst} continue
                        if {[$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && ![[$other getMaster] isBlock] && ![dict exists $terms $other]} continue
                        set other_box [$other getBBox]
                        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
                        set gap [expr {($padded || [[$other getMaster] getName] in $padded_masters) ? $site : 0}]
                        if {$x1 < [$other_box xMax] + $gap && [$other_box xMin] < $x2 + $gap} { set free 0; break }
                    }
                    if {!$free} break
                }
            }
            if {!$free} continue
            $inst setLocation [expr {$x0 + $k * $site}] $y0
            if {[trunk_pins_clear $inst $inst_terms $strict]} { set found 1; break }
            $inst setLocation $x0 $y0
        }
        set ::stack_moving {}
        if {!$found && $usable} {
            $inst setPlacementStatus $status
            continue
        }
        if {$found} {
            $inst setPlacementStatus FIRM
            lappend moved [$inst getName]
            set box [$inst getBBox]
            for {set i [expr {[$box xMin] / 1000}]} {$i <= [$box xMax] / 1000} {incr i} {
                for {set j [expr {[$box yMin] / 1000}]} {$j <= [$box yMax] / 1000} {incr j} {
                    dict lappend cells "$i,$j" $inst
                }
            }
        } else {
            $inst setPlacementStatus $status
            lappend stuck [$inst getName]
        }
    }
    puts "trunk cells moved to clear their pins: [llength $moved], left without a stack: [llength $stuck]"
    if {[llength $stuck] > 0} { puts "  [join $stuck { }]" }
}

# routed wires of other nets within 2 um of the trunk pins, as stack blockages
# The shapes come from wire_shapes of checks/wire_shapes.tcl, which the trunk
# ECO sources with the rule's piece finding.
proc block_routed_wires {nets layers} {
    set near [cells_near_pins $nets]
    foreach other [[ord::get_db_block] getNets] {
        if {[$other getSigType] in {POWER GROUND} || $other in $nets} continue
        foreach item [wire_shapes $other] {
            lassign $item layer kind x1 y1 x2 y2
            if {$layer ni $layers} continue
            set hit 0
            for {set i [expr {$x1 / 1000}]} {!$hit && $i <= $x2 / 1000} {incr i} {
                for {set j [expr {$y1 / 1000}]} {$j <= $y2 / 1000} {incr j} {
                    if {[dict exists $near "$i,$j"]} { set hit 1; break }
                }
            }
            if {$hit} {
                block_shape $layer [list $x1 $y1 $x2 $y2] $other
                dict set ::stack_routed_owners $other 1
            }
        }
    }
}

