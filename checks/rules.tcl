# Product rules on a routed database: held M7 tracks, clock trunk layers and padding
# ODB names the database and LEVEL the level (slice or top).

set check_name rules
source checks/verdict.tcl

# inputs
foreach name {ODB LEVEL} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set odb $::env(ODB)
set level $::env(LEVEL)
if {$level ni {slice top}} { give_up "LEVEL is $level, not slice or top" }
if {![file readable $odb]} { give_up "cannot read $odb" }
set_thread_count 4
if {[catch {source flow/kit.tcl} message]} { give_up "kit: $message" }
if {$level eq "top"} {
    set slice_lef build/isb_slice/views/isb_slice.lef
    if {[info exists ::env(SLICE_LEF)]} { set slice_lef $::env(SLICE_LEF) }
    if {![file readable $slice_lef]} { give_up "cannot read $slice_lef" }
    if {[catch {read_lef $slice_lef} message]} { give_up "slice abstract: $message" }
}
if {[catch {read_db $odb} message]} { give_up "database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $odb" }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# routed database
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { give_up "$odb has no signal wires" }

source checks/held_tracks.tcl

set on_held [held_track_misses $m7_shapes]
set grid_text "M7 tracks at [um $track_origin] + k * [um $track_step] um, $track_count over the outline"
if {$level eq "top"} {
    if {![grid_is_the_rules]} { lappend on_held "the kit's grid is not the rule's 0.016 + k * 0.064 um" }
    set detail "$grid_text, $held_count held, $markers held-track markers, [llength $m7_shapes] other M7 shapes"
} else {
    set detail "$grid_text, [llength $m7_shapes] M7 shapes in the slice"
}
verdict held_tracks [expr {[llength $on_held] == 0}] \
    [expr {$on_held eq "" ? "$detail, none on a held track" : "[llength $on_held] shapes on held tracks ($detail): [join [lrange $on_held 0 9] {; }]"}]

# clock trunk
# The trunk runs from each clock port through the tree's buffers and
# inverters. A trunk net drives another buffer or inverter of the tree, or a
# slice's clock pin at the top. Leaf nets, which reach only registers,
# memories and clock gates, are left out, and so are the branches behind the
# clock gates.
set trunk_layers [dict get {slice {M5 M6} top {M6 M7}} $level]
set lowest_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set partitions {isb_slice}
set partition_clock_pins {clk_core}

proc tree_input {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    expr {[regexp {^(BUF|HB|INV)} $name] && $pin eq "A"}
}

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

# Lower-layer shapes of a net, wires, router patches and the via metal, are
# joined into pieces where they touch. A piece is part of a via stack when it
# stands on the net's pins and its centre line (its long side less the
# layer's width) is no longer than the allowance. It stands on the pins when
# it lies over a pin of the net on its own layer or a lower one, with the step
# allowance, or over a piece of the layer below that stands, with the landing
# allowance, which is where a stack lands after a step.
set outside {}
set stack_pieces 0
set lengths {}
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
    foreach layer [lsort -command {apply {{a b} {
        expr {[[$::tech findLayer $a] getRoutingLevel] - [[$::tech findLayer $b] getRoutingLevel]}
    }}} [dict keys $by_layer]] {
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
                set place [expr {$at_pin ? "" : " off the pins"}]
                lappend outside [list [expr {!$at_pin}] $length "[$net getName] $layer [um $length] um at [um $x1] [um $y1]$place"]
                lappend lengths $length
            }
        }
    }
}
set allowance_text [join [lmap {layer value} $allowance {string cat "$layer " [um $value] / [um [dict get $landing_allowance $layer]]}] ", "]
set detail "[llength $trunk] trunk nets from [join $clock_ports {, }] on [join $trunk_layers -], $leaves leaf nets left out, $stack_pieces lower pieces in via stacks (step / landing allowance $allowance_text um)"
if {[llength $clock_ports] == 0} {
    verdict trunk_layers 0 "no clock port found"
} elseif {[llength $outside] == 0} {
    verdict trunk_layers 1 $detail
} else {
    # Pieces off the pins lead the list, then the longest.
    set outside [lsort -decreasing -integer -index 0 [lsort -decreasing -real -index 1 $outside]]
    set off_pins [llength [lsearch -all -exact -index 0 $outside 1]]
    set total [tcl::mathop::+ {*}$lengths]
    verdict trunk_layers 0 [format "%d pieces below %s outside via stacks, %d off the pins, %.3f to %.3f um, %.1f um in all (%s): %s" \
        [llength $outside] [lindex $trunk_layers 0] $off_pins [um [tcl::mathfunc::min {*}$lengths]] [um [tcl::mathfunc::max {*}$lengths]] \
        [expr {$total / double($dbu)}] $detail [join [lmap entry [lrange $outside 0 9] {lindex $entry 2}] "; "]]
}

# padding
# A cell with five or more signal pins, counted from its LEF, keeps one free
# site on each side. Fillers and decaps stand in free sites, so they are left
# out of the rows.
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
if {$site_width == 0} { give_up "no rows in $odb" }
set padded [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
        }
        if {$signals >= 5} { dict set padded [$master getName] 1 }
    }
}
set rows [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER" || [string match -nocase {DECAP*} [$master getName]]} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set problems {}
set padded_cells 0
dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x_min x_max is_padded name
        if {$is_padded} { incr padded_cells }
        if {$previous ne ""} {
            lassign $previous left_min left_max left_padded left_name
            set gap [expr {$x_min - $left_max}]
            if {($is_padded || $left_padded) && $gap < $site_width} {
                lappend problems "$left_name and $name [um $gap] um apart"
            }
        }
        set previous $cell
    }
}
if {$unplaced > 0} { lappend problems "$unplaced cells are not placed" }
verdict padding [expr {$padded_cells > 0 && $problems eq ""}] \
    [expr {$problems eq "" ? "$padded_cells padded cells ([dict size $padded] masters) clear by a site on each side" : "[llength $problems] misses: [join [lrange $problems 0 4] {; }]"}]

puts "rules: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
