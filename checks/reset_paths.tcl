# Reset pins reach only their synchronizers' first stages, in func at SS
# The walk follows every arc that the timer uses under the mode's case
# analysis, asynchronous set and clear arcs included. It ends at register
# and macro pins, ports and pins whose arcs the case analysis blocks. Only a
# first stage's D and the inputs of plain logic cells held off by test_mode
# may end it.

proc give_up {message} {
    puts "FAIL read: $message"
    exit 1
}

set corners slow
set ::env(SIGNOFF_MODE) func
source checks/top_design.tcl
set sta_preset_clear_arcs_enabled 1

set status 0
foreach {port first_stage} {rst_core_n u_core_reset.stage1* presetn u_apb_reset.stage1*} {
    set ends [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs enabled]
    set stages {}
    set held {}
    set wrong {}
    foreach end $ends {
        set name [get_full_name $end]
        if {[string match $first_stage/D $name]} {
            lappend stages $name
            continue
        }
        set master ""
        if {[string first / $name] >= 0} {
            set master [get_property [get_cells -of_objects $end] ref_name]
        }
        if {[regexp {_ASAP7_75t_} $master] && ![regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} $master]} {
            lappend held $name
        } else {
            lappend wrong $name
        }
    }
    set ports [lsearch -all -inline -not -glob $wrong */*]
    if {[llength $wrong] > 0} {
        puts "FAIL $port: [llength $wrong] of [llength $ends] ends are not $first_stage, ports [join $ports {, }], such as [join [lrange [lsort $wrong] 0 3] {, }]"
        set status 1
    }
    if {[llength $stages] == 0} {
        puts "FAIL $port: $first_stage/D not reached"
        set status 1
    } elseif {[llength $wrong] == 0} {
        puts "reset paths: $port reaches only [join $stages {, }], and stops at [llength $held] held gate inputs ([join $held {, }])"
    }
}
if {$status == 0} {
    puts "reset paths: PASS"
}
exit $status
