# Trunk pieces repaired on the routed database
# The pieces are found with the trunk_layers rule of checks/rules.tcl. The
# cell under a piece moves along its row where its stack can go straight up,
# the nets that hold the pieces or touch a moved cell lose their wires, the
# stacks are drawn again and only those nets are routed again, for up to
# trunk_rounds rounds while pieces remain.

source checks/trunk_pieces.tcl
source flow/trunk_layers.tcl
source tools/net_layers.tcl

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
# layers stay under half a pitch.
proc stack_is_straight {points} {
    global stack_layers
    for {set index 1} {$index < [llength $points]} {incr index} {
        set layer [lindex $stack_layers $index]
        if {[$layer getDirection] ne "HORIZONTAL"} continue
        lassign [lindex $points [expr {$index - 1}]] px py
        lassign [lindex $points $index] x y
        if {2 * abs($x - $px) >= [$layer getPitch]} { return 0 }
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

# A cell moves up to 16 sites along its row onto free sites, keeping a site
# from its neighbours where either is padded, to the nearest place where
# every trunk pin of the cell has a straight stack. Where one movable cell
# off the trunk stands in the way, it is pushed on along the row onto free
# sites. The moved cells are returned, none when no place was found. A cell
# whose straight stack the router rebuilt in an earlier round moves again.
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
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {[$other_box xMax] < [$box xMin] - 30 * $site || [$other_box xMin] > [$box xMax] + 30 * $site} continue
        set other_padded [expr {[[$other getMaster] getName] in $padded_masters}]
        set movable [expr {[$other getPlacementStatus] eq "PLACED" && ![[$other getMaster] isBlock]}]
        foreach iterm [$other getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getNet] in $trunk} { set movable 0 }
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
    foreach k {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
        set x1 [expr {[$box xMin] + $k * $site}]
        set x2 [expr {$x1 + $width}]
        if {$x1 < [$row_box xMin] || $x2 > [$row_box xMax]} continue
        set in_way {}
        foreach neighbour $neighbours {
            lassign $neighbour nx1 nx2 other_padded
            set gap [expr {($padded || $other_padded) ? $site : 0}]
            if {$x1 < $nx2 + $gap && $nx1 < $x2 + $gap} { lappend in_way $neighbour }
        }
        set pushed {}
        if {[llength $in_way] == 1 && [lindex $in_way 0 4]} {
            lassign [lindex $in_way 0] nx1 nx2 other_padded other
            set gap [expr {($padded || $other_padded) ? $site : 0}]
            if {$k > 0} {
                set shift [expr {(($x2 + $gap - $nx1 + $site - 1) / $site) * $site}]
            } else {
                set shift [expr {-(($nx2 + $gap - $x1 + $site - 1) / $site) * $site}]
            }
            set px1 [expr {$nx1 + $shift}]
            set px2 [expr {$nx2 + $shift}]
            set clear [expr {$px1 >= [$row_box xMin] && $px2 <= [$row_box xMax]}]
            foreach neighbour $neighbours {
                lassign $neighbour ox1 ox2 third_padded third
                if {$third eq $other} continue
                set third_gap [expr {($other_padded || $third_padded) ? $site : 0}]
                if {$px1 < $ox2 + $third_gap && $ox1 < $px2 + $third_gap} { set clear 0; break }
            }
            if {!$clear} continue
            set pushed [list $other $shift]
        } elseif {[llength $in_way] > 0} {
            continue
        }
        $inst setLocation [expr {$x0 + $k * $site}] $y0
        if {$pushed ne ""} {
            lassign $pushed other shift
            lassign [$other getLocation] ox oy
            $other setLocation [expr {$ox + $shift}] $oy
        }
        if {[pins_straight $inst $terms]} {
            set moved [list $inst]
            if {$pushed ne ""} { lappend moved [lindex $pushed 0] }
            break
        }
        $inst setLocation $x0 $y0
        if {$pushed ne ""} { [lindex $pushed 0] setLocation $ox $oy }
    }
    set ::stack_moving {}
    $inst setPlacementStatus $status
    return $moved
}

set trunk_layer_names [trunk_rule_layers $level]
set lowest_trunk_layer [lindex $trunk_layer_names 0]
lassign [split $signal_layers -] bottom_layer top_layer
set trunk_rounds 3
set trunk_block [ord::get_db_block]
set trunk_all [dict get [trunk_search $trunk_block] trunk]
keep_net_layers [join $trunk_layer_names -] [get_nets [lmap net $trunk_all {$net getName}]]

set pieces [failing_trunk_pieces $level]
puts "trunk eco: [llength $pieces] pieces before"
set handled [dict create]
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
    draw_trunk_stacks [lmap net $nets {expr {$net in $trunk_all ? $net : [continue]}}] $lowest_trunk_layer $lowest_trunk_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $reports/trunk_eco_drc_$round.rpt \
        -verbose 1

    set pieces [failing_trunk_pieces $level]
    puts "trunk eco round $round: [llength $nets] nets routed again, [llength $pieces] pieces left"
}
foreach piece $pieces { puts "  [piece_text $piece]" }
