# Deliberate fault for the trunk_layers check of checks/rules.tcl
# The slice's clk_core port gets an M4 wire of ten pitches into the core, with
# a stack up to M6 at its end. ODB names the routed slice, which is rewritten
# in place.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "port_wire: ODB is not set or not readable"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL" || [[$port getNet] getWire] eq "NULL"} {
    puts "port_wire: no routed port clk_core"
    exit 1
}
set net [$port getNet]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]

# The path starts half a width inside the pin's west edge, so that its metal
# begins at the edge.
set m4 [$tech findLayer M4]
set start [expr {[$box xMin] + [$m4 getWidth] / 2}]
set end [expr {$start + 10 * [$m4 getPitch]}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m4 ROUTED
$encoder addPoint $start $y
$encoder addPoint $end $y
$encoder addTechVia [$tech findVia VIA45]
$encoder addTechVia [$tech findVia VIA56]
$encoder end
puts "port_wire: M4 wire of [$net getName] from $start $y to $end $y"

write_db $::env(ODB)
