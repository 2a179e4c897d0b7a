# Leakage that the LVT cells of one level's final database add at TT
# A report, not a check: ODB and LEVEL (slice or top), and SLICE_VIEWS for
# the top. Each LVT cell is swapped for its RVT twin in the session, which
# changes no footprint, and the leakage of the whole level is read before and
# after.

proc give_up {message} {
    puts "FAIL read: $message"
    exit 1
}

foreach name {ODB LEVEL} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set level $::env(LEVEL)
if {$level ni {slice top}} { give_up "LEVEL is $level, not slice or top" }
if {![file readable $::env(ODB)]} { give_up "cannot read $::env(ODB)" }

set corners {typical}
if {$level eq "top"} {
    if {![info exists ::env(SLICE_VIEWS)]} { give_up "SLICE_VIEWS is not set" }
    set slice_views $::env(SLICE_VIEWS)
    set slice_lef $slice_views/isb_slice.lef
}
if {[catch {
    source flow/$level/corners.tcl
    read_db $::env(ODB)
} message]} { give_up "design: $message" }

proc leakage_mw {} {
    with_output_to_variable text { report_power -corner typical -digits 6 }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        give_up "no Total line in report_power"
    }
    return [expr {$leakage * 1e3}]
}

set block [ord::get_db_block]
set lvt {}
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    if {[string match *_ASAP7_75t_L [$master getName]]} { lappend lvt $inst }
}
set with_lvt [leakage_mw]
set swapped 0
foreach inst $lvt {
    set twin [[ord::get_db] findMaster [string range [[$inst getMaster] getName] 0 end-1]R]
    if {$twin eq "NULL"} continue
    # The trunk's cells are dont_touch, which also guards their masters.
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    incr swapped
}
set all_rvt [leakage_mw]
puts [format "vt leakage: %s at TT, %.4f mW with %d LVT cells (RVT %d, LVT %d, SLVT %d), %.4f mW with %d of them as RVT, LVT adds %.4f mW" \
    $level $with_lvt [llength $lvt] [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    $all_rvt $swapped [expr {$with_lvt - $all_rvt}]]
