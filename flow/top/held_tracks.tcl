# Held M7 tracks
# Every fourth track of the kit's M7 grid, counted from its first track, stays
# free for chip routing over the whole die. Each one becomes a routing
# obstruction of track width from the south to the north edge.

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]

set m7_grid [$block findTrackGrid $m7]
lassign [$m7_grid getGridPatternX 0] track_origin track_count track_step
set held_step [expr {4 * $track_step}]

set held_tracks {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend held_tracks [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $held_tracks] == 0} {
    for {set k 0} {$k < $track_count} {incr k 4} {
        set x [expr {$track_origin + $k * $track_step}]
        odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
            [expr {$x + $half_width}] [$die yMax]
        lappend held_tracks $x
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "held M7 tracks: %d, every %.3f um from %.3f um" [llength $held_tracks] \
    [expr {double($held_step) / $dbu}] [expr {double($track_origin) / $dbu}]]
