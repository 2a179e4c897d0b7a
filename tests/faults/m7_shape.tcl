# deliberate test bug: an M7 obstruction over held track 100
# It is 0.048 um wide, so it is not the one-track marker that the held-track
# rule lets pass, and a slice may have no M7 shape at all.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M7]

set x [expr {round((0.016 + 400 * 0.064) * $dbu)}]
set half [expr {round(0.024 * $dbu)}]
set y [expr {round(10.0 * $dbu)}]
odb::dbObstruction_create $block $layer [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + round(5.0 * $dbu)}]

write_db $::env(FAULT_DB)
puts [format "fault: M7 obstruction at x %.3f um, 0.048 um wide" [expr {double($x) / $dbu}]]
