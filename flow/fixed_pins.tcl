# Pins at the places of a pin table (flow/pin_places.tcl writes one)
# Each pin gets its box as drawn in the table. place_pin would centre it on a
# track and round its width (0.069 um pins came out 0.070 um), and the
# abstract must stay as it was.

proc place_listed_pins {table names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $table]
    set places [dict create]
    foreach line [split [string trim [read $file]] \n] {
        if {[string match #* $line]} continue
        lassign $line name layer x1 y1 x2 y2
        dict set places $name [list $layer $x1 $y1 $x2 $y2]
    }
    close $file
    foreach name $names {
        if {![dict exists $places $name]} { error "$name has no place in $table" }
        lassign [dict get $places $name] layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        $bpin setPlacementStatus PLACED
    }
    puts "pins placed from $table: [llength $names]"
}
