# deliberate test bug: one memory clock pin moved behind a logic clock gate

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# first memory and first gate that is not in a memory wrapper
set macro ""
set gate ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$macro eq "" && [$master isBlock]} { set macro $inst }
    if {$gate eq "" && [string match ICG* [$master getName]] && ![string match *u_clock_gate* [$inst getName]]} { set gate $inst }
}
if {$macro eq "" || $gate eq ""} { error "no memory or no logic clock gate" }

set pin [$macro findITerm clk]
$pin disconnect
$pin connect [[$gate findITerm GCLK] getNet]

write_db $::env(FAULT_DB)
puts "fault: [$macro getName]/clk on the clock of [$gate getName]"
