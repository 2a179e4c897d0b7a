# Product rules from the kit: padding, clock layers and held M7 tracks

# padding
# Any core cell with five or more signal pins, counted from its LEF, keeps one
# free site on each side.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
        }
        if {$signals >= 5} { lappend padded_masters [$master getName] }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# routing layers
# Clock nets keep to their own pair of layers, and their estimates use the
# lower one's resistance.
set_wire_rc -clock -layer [lindex [split $clock_layers -] 0]
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# held M7 tracks
# Every fourth M7 track over the outline stays free for chip routing: an
# obstruction of track width covers each track at 0.016 + k * 0.064 um with
# k a multiple of 4.
if {$level eq "top"} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set held 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr held }
    }
    if {$held == 0} {
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set half_width [expr {[$m7 getWidth] / 2}]
        set pitch [expr {round(0.064 * 4 * $dbu)}]
        for {set x [expr {round(0.016 * $dbu)}]} {$x + $half_width <= [$die xMax]} {incr x $pitch} {
            odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
                [expr {$x + $half_width}] [$die yMax]
            incr held
        }
    }
    puts "held M7 tracks: $held"
}
