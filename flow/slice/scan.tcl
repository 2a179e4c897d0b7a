# Slice scan flops

source flow/slice/settings.tcl
source flow/kit.tcl
read_db $build/floorplan.odb
read_sdc $sdc

source flow/scan_swap.tcl

write_db $build/scan.odb
