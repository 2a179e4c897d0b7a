# Stage reports at every corner, with the slices' own insertion added

source flow/slice/report.tcl

# insertion over both levels
# Each slice's clock pin counts with the clock tree delay that its view
# gives, so these figures cover the slices' registers and memories too.
set flat_lines {}
foreach corner $corners {
    with_output_to_variable latency { report_clock_latency -clocks clk_core -scenes $corner -include_internal_latency -digits 1 }
    regexp {\n\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew} $latency -> earliest latest skew
    lappend flat_lines "flat_insertion_${corner}_ps $earliest $latest" "flat_skew_${corner}_ps $skew"
    report_clock_latency -clocks clk_core -scenes $corner -include_internal_latency -digits 1 \
        > $reports/${stage}_flat_latency_$corner.rpt
}
set pins [lmap slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    format %.1f [get_property [get_pins $slice/clk_core] arrival_max_rise]
}]
lappend flat_lines "slice_pins_ps [join $pins { }]"
set summary [open $reports/${stage}_summary.txt a]
puts $summary [join $flat_lines \n]
close $summary
puts [join $flat_lines \n]
