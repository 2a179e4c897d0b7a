# Deliberate fault for the trunk_layers check of checks/rules.tcl
# A trunk net of the slice gets an M4 wire of two pitches from the M4 landing
# of one of its stacks. ODB names the routed slice, which is rewritten in place.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "trunk_step: ODB is not set or not readable"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet clknet_0_clk_core]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "trunk_step: no routed net clknet_0_clk_core"
    exit 1
}

# first M4-M5 via of the net
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set landing {}
$shapes begin [$net getWire]
while {[$shapes next $shape]} {
    if {![$shape isVia]} continue
    set via [$shape getTechVia]
    if {$via ne "NULL" && [$via getName] eq "VIA45"} {
        set landing [$shape getViaXY]
        break
    }
}
if {$landing eq ""} {
    puts "trunk_step: clknet_0_clk_core has no M4-M5 via"
    exit 1
}

set m4 [$tech findLayer M4]
lassign $landing x y
set end [expr {$x + 2 * [$m4 getPitch]}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m4 ROUTED
$encoder addPoint $x $y
$encoder addPoint $end $y
$encoder end
puts "trunk_step: M4 wire of clknet_0_clk_core from $x $y to $end $y"

write_db $::env(ODB)
