# Threshold voltage mix, utilization and channels
# ODB names the database, LEVEL the level (slice or top) and STAGE what is
# judged: start for the placed database, final for the routed one.

source checks/verdict.tcl

# inputs
foreach name {ODB LEVEL STAGE} {
    if {![info exists ::env($name)]} {
        set check_name {cell mix}
        give_up "$name is not set"
    }
}
set odb $::env(ODB)
set level $::env(LEVEL)
set stage $::env(STAGE)
set check_name "cell mix $stage"
if {$level ni {slice top}} { give_up "LEVEL is $level, not slice or top" }
if {$stage ni {start final}} { give_up "STAGE is $stage, not start or final" }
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
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { format %.2f [expr {double($value) / $::dbu}] }

# region
# A slice's region is its core. The top's logic region is the west end of
# the core, up to the first slice, and holds the chunk buffers. The channel
# under the slices is sized by its wires, not counted.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "isb_slice"} { lappend slices $inst }
}
if {$level eq "slice"} {
    set target 0.47
    set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
} else {
    set target 0.50
    if {[llength $slices] != 4} { give_up "[llength $slices] slices in $odb, not 4" }
    set west_edge [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
    set region [list [$core xMin] [$core yMin] $west_edge [$core yMax]]
}
lassign $region x1 y1 x2 y2
set region_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
set span "[format %.0f [expr {$region_area / $dbu / $dbu}]] um2 ([um $x1] to [um $x2] um in x)"

# Cells, taps and macros whose middle lies in the region, with fill and
# decaps left out, as sign-off counts them. Padded masters also count their
# free site on each side when asked, as the floorplan sizes the region.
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
set rows [$block getRows]
if {[llength $rows] == 0} { give_up "no rows in $odb" }
set site_width [[[lindex $rows 0] getSite] getWidth]

proc region_use {with_padding} {
    global block x1 y1 x2 y2 padded site_width region_area
    set used 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_SPACER" || [string match -nocase {DECAP*} $name] || [string match FILLER* $name]} continue
        if {$name eq "isb_slice"} continue
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$middle_x < $x1 || $middle_x > $x2 || $middle_y < $y1 || $middle_y > $y2} continue
        set width [$box dx]
        if {$with_padding && [dict exists $padded $name]} { incr width [expr {2 * $site_width}] }
        set used [expr {$used + double($width) * [$box dy]}]
    }
    if {$unplaced > 0} { give_up "$unplaced cells are not placed" }
    expr {$used / $region_area}
}

# starting utilization
# The start database is written right after global placement and scan
# stitching, before any repair, clock tree or fill.
if {$stage eq "start"} {
    set margin 0.02
    set start [region_use 1]
    verdict start_utilization [expr {abs($start - $target) <= $margin}] \
        [format "%.1f%% of %s with padding (%.1f%% without), target %.0f%% +/- %.0f" [expr {100 * $start}] \
            $span [expr {100 * [region_use 0]}] [expr {100 * $target}] [expr {100 * $margin}]]
    puts "$check_name: $passed passed, $failed failed"
    if {$failed > 0} { exit 1 }
    exit 0
}

# cells by threshold voltage
# Fill, taps and decaps carry no logic and are left out of the count. Each
# level is held to the limit alone, which holds the sum of the levels to it.
set slvt_limit 0.25
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match -nocase {DECAP*} $name]} continue
    if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] > 0} {
    verdict slvt_share 0 "[llength $unknown] cells of no known flavour: [join [lrange [lsort -unique $unknown] 0 4] {, }]"
} elseif {$cells == 0} {
    verdict slvt_share 0 "no cells counted"
} else {
    set share [expr {double([dict get $counts SL]) / $cells}]
    verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.1f%% SLVT of %d cells (RVT %d, LVT %d, SLVT %d), limit %.0f%%" \
        [expr {100 * $share}] $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $slvt_limit}]]
}

# final utilization, a figure only
puts [format "final utilization: %.1f%% of %s" [expr {100 * [region_use 0]}] $span]

# channels between slices
if {$level eq "top"} {
    set channel_limit [expr {round(12.0 * $dbu)}]
    set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
    set widths {}
    set problems {}
    foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
        set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        lappend widths "[$west getName]-[$east getName] [um $gap]"
        if {$gap < 0 || $gap > $channel_limit} { lappend problems "[$west getName] to [$east getName] [um $gap] um" }
        if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} { lappend problems "[$east getName] is not in the row of [$west getName]" }
    }
    verdict channels [expr {$problems eq ""}] \
        [expr {$problems eq "" ? "[join $widths {, }] um, limit [um $channel_limit] um" : [join $problems "; "]}]
}

puts "$check_name: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
