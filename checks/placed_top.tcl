# Netlist and estimated parasitics of the placed top, for flat timing before the top is routed
# ODB names the placed database, NETLIST and SPEF the files to write.

source flow/top/settings.tcl
set_thread_count 4
source flow/kit.tcl
read_lef $slice_lef
read_liberty $slice_lib
read_db $::env(ODB)
read_sdc $sdc
estimate_parasitics -placement -spef_file $::env(SPEF)
write_verilog $::env(NETLIST)
