# Reset pins reach only their synchronizers' first stages, in func at SS
# Every timed or untimed path from rst_core_n and presetn is listed by its
# endpoint, with the mode's case analysis. A path that ends anywhere else
# (a register behind the synchronizer, a port gate, a slice pin) fails.

proc give_up {message} {
    puts "FAIL read: $message"
    exit 1
}

set corners slow
set ::env(SIGNOFF_MODE) func
source checks/top_design.tcl

set status 0
foreach {port first_stage} {rst_core_n u_core_reset.stage1* presetn u_apb_reset.stage1*} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    set ends [lsort -unique $ends]
    set wrong [lsearch -all -inline -not -glob $ends $first_stage]
    if {[llength $ends] == 0} {
        puts "FAIL $port: no path found"
        set status 1
    } elseif {[llength $wrong] > 0} {
        puts "FAIL $port: [llength $wrong] of [llength $ends] endpoints are not $first_stage, such as [join [lrange $wrong 0 4] {, }]"
        set status 1
    } else {
        puts "reset paths: $port reaches only [join $ends {, }]"
    }
}
if {$status == 0} {
    puts "reset paths: PASS"
}
exit $status
