# deliberate test bug: the SI pin of one scan flop tied low
# The flop is the middle one of those whose SI comes from another cell.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    lappend flops $inst
}
if {[llength $flops] == 0} { error "no scan flop fed by a cell" }
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set flop [lindex $flops [expr {[llength $flops] / 2}]]

# a new tie cell beside the flop drives the pin
set master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $master fault_tie_low]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block fault_tie_low]
[$tie findITerm L] connect $net
set pin [$flop findITerm SI]
$pin disconnect
$pin connect $net

write_db $::env(FAULT_DB)
puts "fault: SI of [$flop getName] tied low"
