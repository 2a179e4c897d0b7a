# Top scan flops

source flow/top/settings.tcl
source flow/kit.tcl
read_lef $slice_lef
read_liberty $slice_lib
read_db $build/floorplan.odb
read_sdc $sdc

source flow/scan_swap.tcl

write_db $build/scan.odb
