# Slice global placement, electrical repair and placed timing

source flow/slice/settings.tcl
source flow/kit.tcl
read_db $build/power.odb
read_sdc $sdc
set_dont_use $dont_use
source flow/rules.tcl

# global placement
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

# The placed design before any repair holds the starting utilization.
write_db $build/place_start.odb

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def

# placed timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "placed setup WNS %.1f ps TNS %.1f ps" $wns $tns]
set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" $wns $tns [worst_slack -min]]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
