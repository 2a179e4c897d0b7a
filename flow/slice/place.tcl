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

# memory clock gates
# Each wrapper gate stands beside its memory's clock pin, so that its 25 fF
# load hangs on a short wire.
source flow/macro_gates.tcl
place_macro_gates {}

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
report_macro_gates {} $reports/place_macro_gates.txt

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
lassign [report_macro_gate_enables {} $reports/place_macro_gate_enables.rpt] enable_setup enable_hold
puts [format "placed setup WNS %.1f ps TNS %.1f ps, memory clock gate enables %.1f ps setup %.1f ps hold" $wns $tns $enable_setup $enable_hold]
set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" $wns $tns [worst_slack -min]]
puts $summary [format "macro_gate_enable_setup_ps %.1f\nmacro_gate_enable_hold_ps %.1f" $enable_setup $enable_hold]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
