# Deliberate fault for the trunk_layers check of checks/rules.tcl
# A trunk net of the slice gets a via stack from the middle of its longest M5
# wire down to M3, away from its pins. ODB names the routed slice, which is
# rewritten in place.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "stray_landing: ODB is not set or not readable"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet clknet_2_2__f_clk_core]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "stray_landing: no routed net clknet_2_2__f_clk_core"
    exit 1
}

# longest M5 wire of the net
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set longest 0
$shapes begin [$net getWire]
while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
    if {[$shape getDY] > $longest} {
        set longest [$shape getDY]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    }
}
if {$longest == 0} {
    puts "stray_landing: clknet_2_2__f_clk_core has no M5 wire"
    exit 1
}

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA45]
$encoder addTechVia [$tech findVia VIA34]
$encoder end
puts "stray_landing: stack of clknet_2_2__f_clk_core from M5 to M3 at $x $y"

write_db $::env(ODB)
