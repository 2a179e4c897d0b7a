# Threshold swap by endpoint class, on a routed database
# Every cell on the worst path to an endpoint whose setup slack at SS lies
# under $vt_margin (ps) takes the next lower threshold of the same footprint,
# so no wire moves. Rounds go on while endpoints stay under the margin and
# cells still swap. Each cell is counted once, under the class of the first
# endpoint that swapped it, and the counts go to $reports/vt_swap.txt.
# Flops, clock gates and the trunk keep their threshold: their twins have no
# view here, or they are dont_touch.

source checks/path_json.tcl

proc vt_twin_master {inst from to} {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name]} { return NULL }
    set twin [string range $name 0 end-[string length $from]]$to
    if {[get_lib_cells -quiet */$twin] eq ""} { return NULL }
    [ord::get_db] findMaster $twin
}

proc vt_swap_rounds {from to margin scene rounds} {
    set block [ord::get_db_block]
    set counts [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        set swaps 0
        foreach end $ends {
            set class "[unit_of [get_full_name [get_property $end startpoint]]] -> [unit_of [get_full_name [get_property $end endpoint]]]"
            foreach point [get_property $end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} continue
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set twin [vt_twin_master $inst $from $to]
                if {$twin eq "NULL"} continue
                $inst swapMaster $twin
                dict incr counts $class
                incr swaps
            }
        }
        puts [format "vt swap %s to %s, round %d: %d endpoints under %.0f ps, %d cells, worst %+.1f ps" \
            $from $to $round [llength $ends] $margin $swaps [worst_slack -max -scene $scene]]
        if {[llength $ends] == 0 || $swaps == 0} break
    }
    return $counts
}

proc vt_swap_report {file counts} {
    set out [open $file w]
    set total 0
    foreach class [lsort [dict keys $counts]] {
        puts $out [format "%6d  %s" [dict get $counts $class] $class]
        incr total [dict get $counts $class]
    }
    puts $out [format "%6d  all classes" $total]
    close $out
    puts "vt swap: $total cells in [dict size $counts] classes"
}
