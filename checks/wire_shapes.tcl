# Signal wire and via shapes of a routed net

# every signal wire and via shape as {net layer-name kind x1 y1 x2 y2}
# A via is listed once per metal layer that it touches.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc wire_shapes {net} {
    global shape_itr shape
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend found [list [$layer getName] via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend found [list [[$shape getTechLayer] getName] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}
