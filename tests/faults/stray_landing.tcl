# deliberate test bug: a trunk via stack down to M3 away from every pin
# The slice's trunk net with the longest M5 wire gets a via stack from that
# wire's middle down to M3, away from its pins. FAULT_DB names the routed slice, which is
# rewritten in place.

if {![info exists ::env(FAULT_DB)] || ![file readable $::env(FAULT_DB)]} {
    puts "stray_landing: FAULT_DB is not set or not readable"
    exit 1
}
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The trunk net with the longest M5 wire is found by query, since the
# tree's net names follow its shape. A trunk net drives clock buffers, not
# registers.
set net NULL
set longest 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach candidate [$block getNets] {
    if {![string match clknet_*_clk_core [$candidate getName]] || [$candidate getWire] eq "NULL"} continue
    set drives_buffers 0
    foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set drives_buffers 1 }
    }
    if {!$drives_buffers} continue
    $shapes begin [$candidate getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
        if {[$shape getDY] > $longest} {
            set longest [$shape getDY]
            set net $candidate
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
    }
}
if {$net eq "NULL"} {
    puts "stray_landing: no routed trunk net with an M5 wire"
    exit 1
}

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA45]
$encoder addTechVia [$tech findVia VIA34]
$encoder end
puts "fault: stack of [$net getName] from M5 to M3 at $x $y"

write_db $::env(FAULT_DB)
