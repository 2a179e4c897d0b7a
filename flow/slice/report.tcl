# Stage reports at every corner, named after $stage

set summary_lines {}
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 \
        -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
    foreach side {max min} name {setup hold} {
        lappend summary_lines [format "%s_wns_%s_ps %.1f" $name $corner [worst_slack -$side -scene $corner]]
        lappend summary_lines [format "%s_tns_%s_ps %.1f" $name $corner [total_negative_slack -$side -scene $corner]]
    }
    lappend summary_lines [format "latency_mean_%s_ps %.1f" $corner [mean_clock_arrival clk_core $corner]]
}
# memory clock gate enables
source flow/macro_gates.tcl
lassign [report_macro_gate_enables {isb_slice} $reports/${stage}_macro_gate_enables.rpt] enable_setup enable_hold
lappend summary_lines [format "macro_gate_enable_setup_ps %.1f" $enable_setup] [format "macro_gate_enable_hold_ps %.1f" $enable_hold]

# insertion and skew
# Latencies are read with the derates off, at every register and memory
# clock pin, so that skew is the tree's own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner $corners {
    with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
    regexp {\n\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew} $latency -> earliest latest skew
    lappend summary_lines "insertion_${corner}_ps $earliest $latest" "skew_${corner}_ps $skew"
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_design_area > $reports/${stage}_area.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend summary_lines "cells $cells" [format "cell_area_um2 %.0f" $cell_area]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [join $summary_lines \n]
close $summary
puts [join $summary_lines \n]
