# Held M7 tracks and the M7 shapes of a routed database

# metal boxes of a via on one layer, placed at x y
proc via_boxes {via layer x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

source checks/wire_shapes.tcl

# held M7 tracks
# The M7 grid is the kit's, as the floorplan made it. A slice has no M7 of
# its own, and its offset in the top moves the held tracks across it, so every
# M7 shape of a slice counts as one on a held track.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
if {$m7_grid eq "NULL"} { give_up "no M7 track grid in the routed database" }
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m7 getWidth] / 2}]
set held_count [expr {($track_count + 3) / 4}]

proc on_held_track {x1 x2} {
    global level track_origin track_count track_step half_width
    if {$level eq "slice"} { return 1 }
    set first [expr {int(ceil(double($x1 - $half_width - $track_origin + 1) / $track_step))}]
    set last [expr {int(floor(double($x2 + $half_width - $track_origin - 1) / $track_step))}]
    set first [expr {max($first, 0)}]
    set last [expr {min($last, $track_count - 1)}]
    for {set k [expr {($first + 3) / 4 * 4}]} {$k <= $last} {incr k 4} { return 1 }
    return 0
}

set m7_shapes {}
foreach net [$block getNets] {
    foreach item [wire_shapes $net] {
        lassign $item layer kind x1 y1 x2 y2
        if {$layer eq "M7"} { lappend m7_shapes [list "$kind of [$net getName]" $x1 $y1 $x2 $y2] }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach metal [via_boxes $via $m7 $x $y] {
                    lappend m7_shapes [list "supply via of [$net getName]" {*}$metal]
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list "supply wire of [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m7} {
        set box [$fill getRect]
        lappend m7_shapes [list fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Obstructions of exactly one held track's width are the markers that keep
# the router off it, and are the only M7 obstructions allowed there.
set markers 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set k [expr {double($middle - $track_origin) / $track_step}]
    if {$level eq "top" && [$box dx] == 2 * $half_width && $k == round($k) && int(round($k)) % 4 == 0} {
        incr markers
        continue
    }
    lappend m7_shapes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# cell and macro shapes on M7, from their LEF
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists master_m7($name)]} {
        set boxes {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m7} { lappend boxes [list obstruction $box] }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m7} { lappend boxes [list "pin [$mterm getName]" $box] }
                }
            }
        }
        set master_m7($name) $boxes
    }
    if {[llength $master_m7($name)] == 0} continue
    set transform [$inst getTransform]
    foreach entry $master_m7($name) {
        lassign $entry kind box
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend m7_shapes [list "$kind of [$inst getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}


# shapes {what x1 y1 x2 y2} that overlap a held track, as text
proc held_track_misses {shapes} {
    set misses {}
    foreach item $shapes {
        lassign $item what x1 y1 x2 y2
        if {[on_held_track $x1 $x2]} {
            lappend misses "$what at x [um $x1]-[um $x2] y [um $y1]-[um $y2]"
        }
    }
    return $misses
}

# the rule's grid, 0.016 + k * 0.064 um
proc grid_is_the_rules {} {
    global track_origin track_step dbu
    expr {$track_origin == round(0.016 * $dbu) && $track_step == round(0.064 * $dbu)}
}
