# Product rules on a chip's layout over the block: placement, held M7 tracks, other layers
# CHIP_DB names the chip's routed database and BLOCK the instance of isb_top in it.

set check_name {rules chip}
source checks/verdict.tcl

# inputs
foreach name {CHIP_DB BLOCK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set chip_db $::env(CHIP_DB)
if {![file readable $chip_db]} { give_up "cannot read $chip_db" }
set_thread_count 4
if {[catch {read_db $chip_db} message]} { give_up "database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $chip_db" }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc count {number noun} { expr {$number == 1 ? "1 $noun" : "$number ${noun}s"} }

set instance [$block findInst $::env(BLOCK)]
if {$instance eq "NULL"} { give_up "no instance $::env(BLOCK) in $chip_db" }
if {[[$instance getMaster] getName] ne "isb_top"} {
    give_up "$::env(BLOCK) is a [[$instance getMaster] getName], not isb_top"
}
if {![$instance isPlaced]} { give_up "$::env(BLOCK) is not placed" }

# The chip's M7 grid and shape readers. Held tracks are counted here from the
# block's west edge, so the grid's own held tracks are not used.
set level top
source checks/held_tracks.tcl

# placement
# The block's held tracks sit at 0.016 + k * 0.064 um from its west edge, so
# the chip's M7 grid must have that pitch and a track 0.016 um east of the edge.
set outline [$instance getBBox]
set west [$outline xMin]
set rule_offset [expr {round(0.016 * $dbu)}]
set rule_pitch [expr {round(0.064 * $dbu)}]
set held_pitch [expr {4 * $rule_pitch}]
set held_last [expr {([$outline dx] - $rule_offset - $half_width) / $held_pitch}]
set first_track [expr {$west + $rule_offset}]
set last_track [expr {$first_track + $held_last * $held_pitch}]
set grid_end [expr {$track_origin + ($track_count - 1) * $track_step}]
set placement_misses {}
if {[$instance getOrient] ne "R0"} { lappend placement_misses "orientation [$instance getOrient], not R0" }
if {$track_step != $rule_pitch} {
    lappend placement_misses "chip M7 pitch [um $track_step] um, not [um $rule_pitch] um"
} elseif {($first_track - $track_origin) % $track_step != 0} {
    lappend placement_misses "first held track at x [um $first_track] lies [um [expr {($first_track - $track_origin) % $track_step}]] um off the chip's M7 grid"
}
if {$first_track < $track_origin || $last_track > $grid_end} {
    lappend placement_misses "held tracks x [um $first_track]-[um $last_track] run past the chip's M7 grid ([um $track_origin]-[um $grid_end])"
}
set placed_text "$::env(BLOCK) [$instance getOrient] at ([um $west], [um [$outline yMin]]), [expr {$held_last + 1}] held tracks from x [um $first_track]"
verdict placement [expr {$placement_misses eq ""}] \
    [expr {$placement_misses eq "" ? "$placed_text, on the chip's M7 grid" : "$placed_text: [join $placement_misses {; }]"}]

# chip shapes over the outline, as {layer what x1 y1 x2 y2}
# Only shapes that overlap the outline's inside count, so a wire that ends on
# the edge is outside.
proc over_block {x1 y1 x2 y2} {
    global outline
    expr {$x1 < [$outline xMax] && $x2 > [$outline xMin] && $y1 < [$outline yMax] && $y2 > [$outline yMin]}
}

set chip_shapes {}
foreach net [$block getNets] {
    foreach item [wire_shapes $net] {
        lassign $item layer kind x1 y1 x2 y2
        if {[over_block $x1 $y1 $x2 $y2]} { lappend chip_shapes [list $layer "$kind of [$net getName]" $x1 $y1 $x2 $y2] }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach layer [$tech getLayers] {
                    if {[$layer getType] ne "ROUTING"} continue
                    foreach metal [via_boxes $via $layer $x $y] {
                        if {[over_block {*}$metal]} {
                            lappend chip_shapes [list [$layer getName] "supply via of [$net getName]" {*}$metal]
                        }
                    }
                }
            } elseif {[over_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend chip_shapes [list [[$box getTechLayer] getName] "supply wire of [$net getName]" \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[over_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend chip_shapes [list [[$box getTechLayer] getName] "pin [$bterm getName]" \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[over_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend chip_shapes [list [[$box getTechLayer] getName] obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[over_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend chip_shapes [list [[$fill getTechLayer] getName] fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# block supply pins by chip net
# A chip supply shape on M9 that lies on one of the block's straps of its own
# net is the chip's connection to the block's grid and is allowed there.
set straps [dict create]
foreach iterm [$instance getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set transform [$instance getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            dict lappend straps [[$iterm getNet] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}
proc on_own_strap {what x1 y1 x2 y2} {
    global straps
    if {![regexp {^supply (wire|via) of (.*)$} $what -> kind net] || ![dict exists $straps $net]} { return 0 }
    foreach strap [dict get $straps $net] {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx1 <= $x1 && $x2 <= $sx2 && $sy1 <= $y1 && $y2 <= $sy2} { return 1 }
    }
    return 0
}

# held M7 tracks over the block
# A chip M7 shape must lie within the width of one held track.
set m7_count 0
set off_track {}
foreach item $chip_shapes {
    lassign $item layer what x1 y1 x2 y2
    if {$layer ne "M7"} continue
    incr m7_count
    set j [expr {round(double(($x1 + $x2) / 2 - $first_track) / $held_pitch)}]
    set centre [expr {$first_track + $j * $held_pitch}]
    if {$j < 0 || $j > $held_last || $x1 < $centre - $half_width || $x2 > $centre + $half_width} {
        lappend off_track "$what at x [um $x1]-[um $x2] y [um $y1]-[um $y2]"
    }
}
verdict held_m7 [expr {$off_track eq ""}] \
    [expr {$off_track eq "" ? "[count $m7_count {chip M7 shape}] over the block, each within a held track" : "[llength $off_track] of [count $m7_count {chip M7 shape}] over the block off a held track: [join [lrange $off_track 0 9] {; }]"}]

# other layers over the block, and chip cells
set other {}
set on_straps 0
foreach item $chip_shapes {
    lassign $item layer what x1 y1 x2 y2
    if {$layer ni {M1 M2 M3 M4 M5 M6 M8 M9}} continue
    if {$layer eq "M9" && [on_own_strap $what $x1 $y1 $x2 $y2]} { incr on_straps; continue }
    lappend other "$layer $what at x [um $x1]-[um $x2] y [um $y1]-[um $y2]"
}
foreach inst [$block getInsts] {
    if {$inst eq $instance} continue
    set box [$inst getBBox]
    if {[over_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend other "cell [$inst getName] ([[$inst getMaster] getName]) at x [um [$box xMin]] y [um [$box yMin]]"
    }
}
verdict other_layers [expr {$other eq ""}] \
    [expr {$other eq "" ? "no chip shape or cell over the block off M7, [count $on_straps {supply shape}] on the block's own M9 straps" : "[count [llength $other] {chip shape}] over the block off M7: [join [lrange $other 0 9] {; }]"}]

puts "rules chip: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
