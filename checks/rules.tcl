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
source checks/trunk_pieces.tcl
set trunk_layers [trunk_rule_layers $level]
set lowest_level [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set search [trunk_search $block]
set clock_ports [dict get $search clock_ports]
set trunk [dict get $search trunk]
set leaves [dict get $search leaves]
set allowances [trunk_allowances $tech $lowest_level]
set allowance [dict get $allowances step]
set landing_allowance [dict get $allowances landing]
set found [trunk_pieces $tech $trunk $allowances]
set stack_pieces [dict get $found stack_pieces]
set outside {}
set lengths {}
foreach piece [dict get $found outside] {
    lassign $piece off_pins length net layer x1 y1
    set place [expr {$off_pins ? " off the pins" : ""}]
    lappend outside [list $off_pins $length "[$net getName] $layer [um $length] um at [um $x1] [um $y1]$place"]
    lappend lengths $length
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
