# Flat setup and hold of the top with every slice, at the slow, typical and fast corners
# The inputs are those of flat_design.tcl.

set check_name {flat timing}
source checks/verdict.tcl

set corners {slow typical fast}
source checks/flat_design.tcl

# A placed top has ideal clocks, so its figures are a preview only.
verdict top_clocks [expr {$top_clocks eq "tree"}] \
    [expr {$top_clocks eq "tree" ? "the top's clock tree is built and propagated" : "the top is placed only, so every clock is ideal"}]

# slack by corner
foreach corner $corners {
    foreach side {max min} check {setup hold} {
        set slack [worst_slack -$side -scene $corner]
        set detail [format "worst %.1f ps" $slack]
        if {$slack < 0} {
            set failing [find_timing_paths -path_delay $side -scene $corner -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set path [lindex $failing 0]
            append detail [format ", %d endpoints below 0, worst from %s to %s" [llength $failing] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        verdict $check/$mode/$corner [expr {$slack >= 0}] $detail
    }
}

puts "flat timing: $passed passed, $failed failed"
if {$failed > 0} { exit 1 }
