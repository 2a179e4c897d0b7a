# The top's abstract against its routed database: held M7 tracks, spacing, outline, pins and cover
# ODB names the routed top and ABSTRACT its LEF abstract.

set check_name abstract
source checks/verdict.tcl

# inputs
foreach name {ODB ABSTRACT SLICE_LEF} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
    if {![file readable $::env($name)]} { give_up "cannot read $::env($name)" }
}
set level top
set_thread_count 4
if {[catch {source flow/kit.tcl} message]} { give_up "kit: $message" }
if {[catch {read_lef $::env(SLICE_LEF)} message]} { give_up "slice abstract: $message" }
if {[catch {read_db $::env(ODB)} message]} { give_up "database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no block in $::env(ODB)" }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { give_up "$::env(ODB) has no signal wires" }

# routed top's M7 grid and shapes
source checks/held_tracks.tcl
if {![grid_is_the_rules]} { give_up "the kit's grid is not the rule's 0.016 + k * 0.064 um" }

# abstract
set masters_before [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { dict set masters_before $master 1 }
}
if {[catch {read_lef $::env(ABSTRACT)} message]} { give_up "abstract: $message" }
set abstract NULL
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![dict exists $masters_before $master] && [$master getName] eq [$block getName]} { set abstract $master }
    }
}
if {$abstract eq "NULL"} { give_up "no macro [$block getName] in $::env(ABSTRACT)" }

# The abstract's origin stands at the die's lower left corner.
set x0 [$die xMin]
set y0 [$die yMin]
proc placed {box} {
    global x0 y0
    list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]
}

# outline
set outline_ok [expr {[$abstract getWidth] == [$die dx] && [$abstract getHeight] == [$die dy]}]
verdict outline $outline_ok "abstract [um [$abstract getWidth]] x [um [$abstract getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"

# abstract shapes by layer, as {what x1 y1 x2 y2}
set obstructions [dict create]
foreach box [$abstract getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructions [$layer getName] [list obstruction {*}[placed $box]]
}
set pin_shapes [dict create]
foreach mterm [$abstract getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            dict lappend pin_shapes [$mterm getName] [list [$layer getName] {*}[placed $box]]
        }
    }
}
set abstract_m7 [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
dict for {name shapes} $pin_shapes {
    foreach shape $shapes {
        if {[lindex $shape 0] eq "M7"} { lappend abstract_m7 [list "pin $name" {*}[lrange $shape 1 end]] }
    }
}

# held tracks in the abstract
# The product rule counts a shape over the track's own width. A chip router
# also keeps M7's spacing to an obstruction, so the clearance item asks for
# that much more on both sides.
set misses [held_track_misses $abstract_m7]
verdict held_tracks [expr {[llength $misses] == 0}] \
    [expr {$misses eq "" ? "$held_count held tracks, [llength $abstract_m7] M7 shapes in the abstract, none on a held track" : "[llength $misses] abstract shapes on held tracks: [join [lrange $misses 0 9] {; }]"}]

set spacing [$m7 getSpacing]
set crowding {}
foreach item $abstract_m7 {
    lassign $item what x1 y1 x2 y2
    if {[on_held_track [expr {$x1 - $spacing}] [expr {$x2 + $spacing}]]} {
        lappend crowding "$what at x [um $x1]-[um $x2]"
    }
}
set rule_widths {}
foreach box [$abstract getObstructions] {
    if {[$box getTechLayer] eq $m7} { lappend rule_widths [$box getDesignRuleWidth] }
}
set rule_widths [lsort -unique $rule_widths]
if {$rule_widths ne [$m7 getWidth]} {
    set named [lmap width $rule_widths { expr {$width < 0 ? "none" : "[um $width] um"} }]
    lappend crowding "M7 obstruction design rule width [join $named {, }], not the minimum width [um [$m7 getWidth]] um"
}
verdict held_clearance [expr {[llength $crowding] == 0 && [llength $abstract_m7] > 0}] \
    [expr {$crowding eq "" ? "every held track clear by [um $spacing] um of M7 spacing on both sides, the obstruction spaced as [um [$m7 getWidth]] um metal" : "[llength $crowding] misses: [join [lrange $crowding 0 9] {; }]"}]

# The obstruction's design rule width holds only if every routed M7 shape
# keeps the spacing that its own width needs from a minimum-width wire on
# the nearest held tracks.
set step [expr {4 * $track_step}]
set close {}
set least {}
foreach item $m7_shapes {
    lassign $item what x1 y1 x2 y2
    set need [$m7 findV55Spacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {$y2 - $y1}]]
    set left [expr {$track_origin + int(floor(double($x1 - $track_origin) / $step)) * $step}]
    set gap [expr {min($x1 - $left - $half_width, $left + $step - $half_width - $x2)}]
    if {$least eq "" || $gap - $need < [lindex $least 0]} { set least [list [expr {$gap - $need}] $gap $need] }
    if {$gap < $need} { lappend close "$what at x [um $x1]-[um $x2], [um $gap] um from a held wire, [um $need] needed" }
}
verdict spacing [expr {[llength $close] == 0 && [llength $m7_shapes] > 0}] \
    [expr {$close eq "" ? "[llength $m7_shapes] routed M7 shapes, the closest [um [lindex $least 1]] um from a wire on a held track, [um [lindex $least 2]] um needed" : "[llength $close] routed shapes too close to a held wire: [join [lrange $close 0 9] {; }]"}]

# pins
# Every signal pin must have the routed pin's layers and shapes. VDD and VSS
# must lie on the top layer of their own grid, each shape on one of its straps.
set pin_misses {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_shapes $name]} { lappend pin_misses "$name missing"; continue }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set routed_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend routed_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $routed_shapes] ne [lsort [dict get $pin_shapes $name]]} {
        lappend pin_misses "$name differs ([join [lsort -unique [lmap shape [dict get $pin_shapes $name] {lindex $shape 0}]] ,] in the abstract)"
    }
}
set supply_text {}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} { lappend pin_misses "no $supply net"; continue }
    set straps [dict create]
    set top_level 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            dict set straps [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getRoutingLevel]
        }
    }
    if {![dict exists $pin_shapes $supply]} continue
    set shapes [dict get $pin_shapes $supply]
    set off 0
    foreach shape $shapes {
        if {![dict exists $straps $shape] || [dict get $straps $shape] != $top_level} { incr off }
    }
    if {$off > 0 || [llength $shapes] == 0} { lappend pin_misses "$supply has $off of [llength $shapes] shapes off its top straps" }
    lappend supply_text "$supply [llength $shapes] shapes on [join [lsort -unique [lmap shape $shapes {lindex $shape 0}]] ,]"
}
set extra {}
dict for {name shapes} $pin_shapes {
    if {[$block findBTerm $name] eq "NULL"} { lappend extra $name }
}
if {[llength $extra] > 0} { lappend pin_misses "[llength $extra] pins that the routed top lacks: [join [lrange $extra 0 4] {, }]" }
verdict pins [expr {[llength $pin_misses] == 0 && $signal_pins > 0}] \
    [expr {$pin_misses eq "" ? "$signal_pins signal pins as routed, [join $supply_text {, }]" : "[llength $pin_misses] misses: [join [lrange $pin_misses 0 9] {; }]"}]

# cover
# M1 to M6 must be covered over the whole outline. On M7 every routed shape
# must lie inside one of the abstract's obstructions, which the held tracks
# cut into strips.
set cover_misses {}
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach name {M1 M2 M3 M4 M5 M6} {
    set whole 0
    if {[dict exists $obstructions $name]} {
        foreach item [dict get $obstructions $name] {
            if {[lrange $item 1 end] eq $outline} { set whole 1 }
        }
    }
    if {!$whole} { lappend cover_misses "$name is not covered over the outline" }
}

set strips [lsort -integer -index 1 [lmap item [dict get $obstructions M7] {lrange $item 1 end}]]
set merged {}
foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    set last [lindex $merged end]
    if {$last ne "" && [lindex $last 0] <= $x1 && $x1 <= [lindex $last 2] && [lindex $last 1] == $y1 && [lindex $last 3] == $y2} {
        lset merged end 2 [expr {max([lindex $last 2], $x2)}]
    } else {
        lappend merged $strip
    }
}
set lefts [lmap strip $merged {lindex $strip 0}]
set uncovered {}
foreach item $m7_shapes {
    lassign $item what x1 y1 x2 y2
    set at [expr {[lsearch -integer -sorted -bisect $lefts $x1]}]
    set inside 0
    if {$at >= 0} {
        lassign [lindex $merged $at] left bottom right top
        set inside [expr {$x2 <= $right && $bottom <= $y1 && $y2 <= $top}]
    }
    if {!$inside} { lappend uncovered "$what at x [um $x1]-[um $x2] y [um $y1]-[um $y2]" }
}
if {[llength $uncovered] > 0} {
    lappend cover_misses "[llength $uncovered] routed M7 shapes outside the M7 obstruction: [join [lrange $uncovered 0 4] {; }]"
}
verdict cover [expr {[llength $cover_misses] == 0 && [llength $merged] > 0}] \
    [expr {$cover_misses eq "" ? "M1 to M6 covered over the outline, [llength $m7_shapes] routed M7 shapes inside [llength $merged] M7 strips" : [join $cover_misses {; }]}]

puts "abstract: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
