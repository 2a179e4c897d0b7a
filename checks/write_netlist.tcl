# Netlist of a layout database, for simulation and equivalence
# ODB names the database and NETLIST the output. With DROP_PORTS set, those
# ports (glob patterns) are taken off first, in this session only.

source flow/kit.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

if {[info exists ::env(DROP_PORTS)]} {
    foreach pattern $::env(DROP_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
            }
        }
    }
}

# Taps and other cells without signal pins mean nothing to the netlist.
foreach inst [$block getInsts] {
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    if {$signals == 0} { odb::dbInst_destroy $inst }
}

write_verilog $::env(NETLIST)
