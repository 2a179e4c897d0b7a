# Trunk pieces repaired on the routed database
# The pieces are found with the trunk_layers rule of checks/rules.tcl. The
# cell under a piece moves along its row where its stack can go straight up,
# the nets that hold the pieces or touch a moved cell lose their wires, the
# stacks are drawn again and only those nets are routed again, for up to
# trunk_rounds rounds while pieces remain. A cell moves up to
# trunk_move_sites sites each way. With trunk_second_try a pin that
# has no stack among the routed wires gets one with the rule's whole step
# allowance (pin_second_stack in flow/trunk_layers.tcl). With
# trunk_upper_links a pin that holds a piece again in a later round gets a
# link on the trunk layers drawn to another stack of its net
# (flow/trunk_links.tcl). With trunk_clear_crossing the other nets whose
# routed wires cross a drawn stack are routed again as well. With
# trunk_wanted_tracks the stack of a pin under a piece lands, where its steps
# reach, on a track of the lowest trunk layer on which the router ran the net
# past the pin (landing_penalty in flow/trunk_layers.tcl). With
# trunk_over_routed a pin that has no stack even so gets one over the routed
# wires of nets off the trunk, which trunk_clear_crossing then routes again.

source checks/trunk_pieces.tcl
source flow/trunk_layers.tcl
source tools/net_layers.tcl
source flow/trunk_links.tcl

proc failing_trunk_pieces {level} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set lowest [[$tech findLayer [lindex [trunk_rule_layers $level] 0]] getRoutingLevel]
    set trunk [dict get [trunk_search $block] trunk]
    dict get [trunk_pieces $tech $trunk [trunk_allowances $tech $lowest]] outside
}

proc piece_text {piece} {
    lassign $piece off_pins length net layer x1 y1
    format "%s %s %.3f um at %.3f %.3f" [$net getName] $layer [expr {$length / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]
}

# The router stretches a short landing to the kit's minimum area from the
# via at the far end of a step, by about 0.04 um on M4, so a step on M2 or M4
# of half a track pitch or more ends up longer than its allowance (0.027 um
# on M4 gave 0.083 um against 0.081, 0.018 um on M2 gave 0.055 against
# 0.051). A stack is taken as straight when its steps on the horizontal
# layers stay under half a pitch. With trunk_strict_stacks the M2 step must
# also stay under a quarter pitch and the M3 step under half a pitch, because
# a 0.015 um M2 step leaves the M3 via over the pin by only 3 nm and the
# router then takes the track on the far side, whose M3 piece misses the pin
# and counts as a landing.
proc stack_is_straight {points} {
    global stack_layers
    for {set index 1} {$index < [llength $points]} {incr index} {
        set layer [lindex $stack_layers $index]
        lassign [lindex $points [expr {$index - 1}]] px py
        lassign [lindex $points $index] x y
        set step [expr {abs($x - $px) + abs($y - $py)}]
        set limit [expr {[$layer getPitch] / 2.0}]
        if {$::trunk_strict_stacks && $index == 1} { set limit [expr {[$layer getPitch] / 4.0}] }
        if {[$layer getDirection] ne "HORIZONTAL" && !($::trunk_strict_stacks && $index == 2)} continue
        if {$step >= $limit} { return 0 }
    }
    return 1
}

# Each term is {iterm net straight}. A term with straight 1 needs a straight
# stack, any other a stack of some kind.
proc pins_straight {inst terms} {
    foreach term $terms {
        lassign $term iterm net straight
        set stack [pin_best_stack $iterm $net [net_pins $net]]
        if {$stack eq ""} { return 0 }
        if {$straight && $stack ne "above" && ![stack_is_straight $stack]} { return 0 }
    }
    trunk_pins_clear $inst [lmap term $terms {lrange $term 0 1}] 0
}

# A cell moves up to trunk_move_sites sites along its row onto free sites,
# keeping a site for each padded cell of a pair of neighbours, to the nearest place where
# every trunk pin of the cell has a straight stack. Cells in the way are
# pushed on along the row, up to trunk_push_cells of them. A cell off the
# trunk moves just far enough. With trunk_push_chains a trunk cell (a pad or
# riser of the same chain) moves by the whole move, so that the gap between
# their pins stays as it was, and it must keep a stack at each of its trunk
# pins. The moved cells are returned, none when no place was found. A cell
# whose straight stack the router rebuilt in an earlier round moves again.
proc push_row {neighbours inst x1 x2 padded shift site row_box trunk_move} {
    set spans [dict create $inst [list $x1 $x2 $padded]]
    set shifts [dict create]
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set mover [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [dict get $spans $mover] mx1 mx2 mover_padded
        foreach neighbour $neighbours {
            lassign $neighbour nx1 nx2 other_padded other movable
            if {$other eq $mover} continue
            if {$other ne "" && [dict exists $shifts $other]} {
                lassign [dict get $spans $other] nx1 nx2
            }
            set gap [expr {($mover_padded + $other_padded) * $site}]
            if {!($mx1 < $nx2 + $gap && $nx1 < $mx2 + $gap)} continue
            if {!$movable} { return "" }
            if {$shift > 0} {
                set need [expr {(($mx2 + $gap - $nx1 + $site - 1) / $site) * $site}]
            } else {
                set need [expr {-(($nx2 + $gap - $mx1 + $site - 1) / $site) * $site}]
            }
            if {$movable == 2 && ![dict exists $shifts $other] && abs($trunk_move) > abs($need)} { set need $trunk_move }
            set total [expr {$need + ([dict exists $shifts $other] ? [dict get $shifts $other] : 0)}]
            dict set shifts $other $total
            dict set spans $other [list [expr {$nx1 + $need}] [expr {$nx2 + $need}] $other_padded]
            if {$nx1 + $need < [$row_box xMin] || $nx2 + $need > [$row_box xMax]} { return "" }
            if {[dict size $shifts] > $::trunk_push_cells} { return "" }
            lappend queue $other
        }
    }
    return [list $shifts]
}

# The stack blockages hold the cells' pins and obstructions where they were
# at the setup. A pushed cell takes its shapes along, so that its old place
# is free for the moved cell and its new place blocks the stacks.
proc carry_cell_shapes {inst from to} {
    global stack_blockages
    set box [$inst getBBox]
    set dx [expr {$to - $from}]
    set carried {}
    for {set i [expr {([$box xMin] - abs($dx)) / 1000 - 1}]} {$i <= ([$box xMax] + abs($dx)) / 1000 + 1} {incr i} {
        for {set j [expr {[$box yMin] / 1000 - 1}]} {$j <= [$box yMax] / 1000 + 1} {incr j} {
            foreach key [dict keys $stack_blockages "*,$i,$j"] {
                set kept {}
                foreach entry [dict get $stack_blockages $key] {
                    if {[lindex $entry 3] eq $inst} {
                        lappend carried [list [lindex [split $key ,] 0] {*}$entry]
                    } else {
                        lappend kept $entry
                    }
                }
                dict set stack_blockages $key $kept
            }
        }
    }
    foreach entry [lsort -unique $carried] {
        lassign $entry layer shape owner
        lassign $shape x1 y1 x2 y2
        block_shape $layer [list [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2] $owner $inst
    }
}

proc move_trunk_cell {inst terms padded_masters trunk {again 0}} {
    set block [ord::get_db_block]
    if {[$inst getPlacementStatus] in {FIXED LOCKED COVER} || [[$inst getMaster] isBlock]} { return {} }
    if {!$again && [pins_straight $inst $terms]} { return {} }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set box [$inst getBBox]
    lassign [$inst getLocation] x0 y0
    set width [expr {[$box xMax] - [$box xMin]}]
    set padded [expr {[[$inst getMaster] getName] in $padded_masters}]
    set neighbours {}
    set trunk_terms [dict create]
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        set reach [expr {(30 + 16 * ($::trunk_push_cells - 1)) * $site}]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        set other_padded [expr {[[$other getMaster] getName] in $padded_masters}]
        set status [$other getPlacementStatus]
        set movable [expr {$status eq "PLACED" && ![[$other getMaster] isBlock]}]
        set on_trunk {}
        foreach iterm [$other getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getNet] in $trunk} { lappend on_trunk [list $iterm [$iterm getNet] 0] }
        }
        if {[llength $on_trunk] > 0} {
            set movable [expr {$::trunk_push_chains && $status in {PLACED FIRM} && ![[$other getMaster] isBlock] ? 2 : 0}]
            dict set trunk_terms $other $on_trunk
        }
        lappend neighbours [list [$other_box xMin] [$other_box xMax] $other_padded $other $movable]
    }
    foreach blockage [$block getBlockages] {
        set other_box [$blockage getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        lappend neighbours [list [$other_box xMin] [$other_box xMax] 0 {} 0]
    }
    set row_box {}
    foreach row [$block getRows] {
        set candidate [$row getBBox]
        if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= [$box xMin] && [$box xMax] <= [$candidate xMax]} { set row_box $candidate }
    }
    if {$row_box eq ""} { return {} }

    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    set ::stack_moving $inst
    set moved {}
    set steps {}
    for {set step 1} {$step <= $::trunk_move_sites} {incr step} { lappend steps $step [expr {-$step}] }
    foreach k $steps {
        set x1 [expr {[$box xMin] + $k * $site}]
        set x2 [expr {$x1 + $width}]
        if {$x1 < [$row_box xMin] || $x2 > [$row_box xMax]} continue
        set pushed [push_row $neighbours $inst $x1 $x2 $padded $k $site $row_box [expr {$k * $site}]]
        if {$pushed eq ""} continue
        set shifts [lindex $pushed 0]
        set origins [dict create]
        $inst setLocation [expr {$x0 + $k * $site}] $y0
        dict for {other shift} $shifts {
            lassign [$other getLocation] ox oy
            set other_status [$other getPlacementStatus]
            dict set origins $other [list $ox $oy $other_status]
            $other setPlacementStatus PLACED
            $other setLocation [expr {$ox + $shift}] $oy
            $other setPlacementStatus $other_status
            if {$::trunk_push_chains} { carry_cell_shapes $other $ox [expr {$ox + $shift}] }
        }
        set fits [pins_straight $inst $terms]
        dict for {other shift} $shifts {
            if {!$fits} break
            if {[dict exists $trunk_terms $other]} { set fits [pins_straight $other [dict get $trunk_terms $other]] }
        }
        if {$fits} {
            set moved [concat [list $inst] [dict keys $shifts]]
            break
        }
        $inst setLocation $x0 $y0
        dict for {other origin} $origins {
            lassign $origin ox oy other_status
            if {$::trunk_push_chains} { carry_cell_shapes $other [lindex [$other getLocation] 0] $ox }
            $other setPlacementStatus PLACED
            $other setLocation $ox $oy
            $other setPlacementStatus $other_status
        }
    }
    set ::stack_moving {}
    $inst setPlacementStatus $status
    return $moved
}

# other nets' wires across the drawn stacks
# The stacks keep clear of other nets' routed wires on the lowest trunk layer
# only. A wire on a lower layer that lies across a stack, or nearer to it than
# the stack's gap, leaves the router a clash that it settles by routing the
# trunk net again around the other net's wire, and the detour steps on the
# lower layers beside the pin. The nets of those wires are returned, trunk
# nets and supplies left out, so that they lose their wires and are routed
# again around the stacks.
proc stack_crossing_nets {skip} {
    global stack_layers stack_gaps
    set boxes [dict create]
    dict for {iterm points} $::trunk_drawn_stacks {
        foreach shape [stack_metal $points] {
            dict lappend boxes {*}$shape
        }
    }
    set gaps [dict create]
    foreach layer $stack_layers gap $stack_gaps { dict set gaps [$layer getName] $gap }
    # stack metal by layer in buckets of 1 um, widened by the layer's gap
    set buckets [dict create]
    dict for {layer list} $boxes {
        set gap [dict get $gaps $layer]
        foreach box $list {
            lassign $box x1 y1 x2 y2
            set wide [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
            for {set i [expr {($x1 - $gap) / 1000}]} {$i <= ($x2 + $gap) / 1000} {incr i} {
                for {set j [expr {($y1 - $gap) / 1000}]} {$j <= ($y2 + $gap) / 1000} {incr j} {
                    dict lappend buckets "$layer,$i,$j" $wide
                }
            }
        }
    }
    set crossing {}
    foreach other [[ord::get_db_block] getNets] {
        if {[$other getSigType] in {POWER GROUND} || $other in $skip} continue
        set hit 0
        foreach item [wire_shapes $other] {
            lassign $item layer kind x1 y1 x2 y2
            if {![dict exists $gaps $layer]} continue
            for {set i [expr {$x1 / 1000}]} {!$hit && $i <= $x2 / 1000} {incr i} {
                for {set j [expr {$y1 / 1000}]} {!$hit && $j <= $y2 / 1000} {incr j} {
                    if {![dict exists $buckets "$layer,$i,$j"]} continue
                    foreach box [dict get $buckets "$layer,$i,$j"] {
                        lassign $box bx1 by1 bx2 by2
                        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { set hit 1; break }
                    }
                }
            }
            if {$hit} break
        }
        if {$hit} { lappend crossing $other }
    }
    return $crossing
}

set trunk_layer_names [trunk_rule_layers $level]
set lowest_trunk_layer [lindex $trunk_layer_names 0]
lassign [split $signal_layers -] bottom_layer top_layer
foreach {name default} {trunk_rounds 3 trunk_move_sites 16 trunk_strict_stacks 0 trunk_push_cells 1 trunk_push_chains 0 trunk_second_try 0 trunk_upper_links 0 trunk_clear_crossing 0 trunk_wanted_tracks 0 trunk_over_routed 0} {
    if {![info exists $name]} { set $name $default }
}
set trunk_block [ord::get_db_block]
set trunk_all [dict get [trunk_search $trunk_block] trunk]
keep_net_layers [join $trunk_layer_names -] [get_nets [lmap net $trunk_all {$net getName}]]

set pieces [failing_trunk_pieces $level]
puts "trunk eco: [llength $pieces] pieces before"
set ::trunk_link_boxes {}
set ::stack_tracks_wanted [dict create]
set drawn_shapes {}
set handled [dict create]
set pins_seen [dict create]
for {set round 1} {$round <= $trunk_rounds && [llength $pieces] > 0} {incr round} {
    foreach piece $pieces { puts "  [piece_text $piece]" }
    set nets [lsort -unique [lmap piece $pieces {lindex $piece 2}]]

    # cells under the pieces
    # A piece above a step stands on the pieces below it rather than on the
    # pin, so it belongs to the nearest pin of its net within 0.5 um.
    set cells [dict create]
    foreach piece $pieces {
        lassign $piece off_pins length net layer x1 y1 x2 y2
        set nearest {}
        set nearest_gap 500
        foreach pin [net_pins $net] {
            lassign $pin pin_level pin_box iterm
            lassign $pin_box px1 py1 px2 py2
            set gap [expr {max(0, $px1 - $x2, $x1 - $px2, $py1 - $y2, $y1 - $py2)}]
            if {$gap <= $nearest_gap} {
                set nearest $iterm
                set nearest_gap $gap
            }
        }
        if {$nearest ne ""} { dict set cells [$nearest getInst] $nearest 1 }
    }
    # The tracks of the lowest trunk layer on which the router ran each net
    # within 0.3 um of a pin under a piece, for the stacks drawn next.
    if {$trunk_wanted_tracks} {
        set lowest_layer [[ord::get_db_tech] findLayer $lowest_trunk_layer]
        set horizontal [expr {[$lowest_layer getDirection] eq "HORIZONTAL"}]
        dict for {inst under_pieces} $cells {
            foreach iterm [dict keys $under_pieces] {
                set box [$iterm getBBox]
                set tracks {}
                foreach item [wire_shapes [$iterm getNet]] {
                    lassign $item layer kind x1 y1 x2 y2
                    if {$layer ne $lowest_trunk_layer} continue
                    if {$horizontal} {
                        if {$x2 < [$box xMin] - 300 || $x1 > [$box xMax] + 300} continue
                        set track [expr {($y1 + $y2) / 2}]
                    } else {
                        if {$y2 < [$box yMin] - 300 || $y1 > [$box yMax] + 300} continue
                        set track [expr {($x1 + $x2) / 2}]
                    }
                    if {$track ni $tracks} { lappend tracks $track }
                }
                if {[llength $tracks] > 0} { dict set ::stack_tracks_wanted $iterm $tracks }
            }
        }
    }
    set link_pins {}
    dict for {inst under_pieces} $cells {
        foreach iterm [dict keys $under_pieces] {
            if {[dict exists $pins_seen $iterm] && [$iterm getNet] in $trunk_all} { lappend link_pins $iterm }
            dict set pins_seen $iterm 1
        }
    }

    # Routed wires on the lowest trunk layer block the stack landings here as
    # they will when the stacks are drawn, except those of the cells' own nets,
    # which are routed again when a cell moves.
    set own $nets
    foreach inst [dict keys $cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend own [$iterm getNet] }
        }
    }
    stack_setup $trunk_all $lowest_trunk_layer
    block_routed_wires [lsort -unique $own] $lowest_trunk_layer

    # The pins under pieces need straight stacks, and the cell's other trunk
    # pins a stack of any kind.
    set moved {}
    dict for {inst under_pieces} $cells {
        set terms {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net ni $trunk_all} continue
            lappend terms [list $iterm $net [dict exists $under_pieces $iterm]]
        }
        set again [dict exists $handled $inst]
        dict set handled $inst 1
        foreach cell [move_trunk_cell $inst $terms $padded_masters $trunk_all $again] {
            lappend moved [$cell getName]
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} { lappend nets $net }
            }
        }
    }
    puts "trunk eco round $round: cells moved for straight stacks: [llength $moved] ([join $moved { }])"

    # route again
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    draw_trunk_stacks [lmap net $nets {expr {$net in $trunk_all ? $net : [continue]}}] $lowest_trunk_layer $lowest_trunk_layer $trunk_second_try \
        [expr {$trunk_over_routed && $trunk_clear_crossing}]
    dict for {iterm points} $::trunk_drawn_stacks {
        lassign [lindex $points 0] x y
        lappend drawn_shapes [list stack $round "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $x $y]
    }
    if {$trunk_upper_links && [llength $link_pins] > 0} {
        set linked [draw_upper_links $link_pins $lowest_trunk_layer [lindex $trunk_layer_names 1]]
        puts "trunk eco round $round: upper links drawn: [llength $linked] of [llength $link_pins]"
    }
    if {$trunk_clear_crossing} {
        set crossing [stack_crossing_nets [concat $trunk_all $nets]]
        puts "trunk eco round $round: other nets across the stacks routed again: [llength $crossing]"
        if {[llength $crossing] > 0} {
            puts "  [join [lmap net $crossing {$net getName}] { }]"
            global_route -start_incremental
            foreach net $crossing { odb::dbWire_destroy [$net getWire] }
            global_route -end_incremental
            set nets [concat $nets $crossing]
        }
    }
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $reports/trunk_eco_drc_$round.rpt \
        -verbose 1

    set pieces [failing_trunk_pieces $level]
    puts "trunk eco round $round: [llength $nets] nets routed again, [llength $pieces] pieces left"
}
foreach piece $pieces { puts "  [piece_text $piece]" }

# drawn stacks and links
# Where the ECO drew metal of its own, for finding the sampled DRC's windows
# over it (checks/drc_windows.py). One line each: kind, round, pin, box in um.
foreach link $::trunk_link_boxes { lappend drawn_shapes [linsert $link 0 link -] }
set shapes_file [open $reports/trunk_eco_shapes.txt w]
foreach shape $drawn_shapes {
    lassign $shape kind round name x1 y1 x2 y2
    set dbu [$trunk_block getDbUnitsPerMicron]
    puts $shapes_file [format "%s %s %s %.3f %.3f %.3f %.3f" $kind $round $name \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
close $shapes_file
