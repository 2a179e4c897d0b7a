# Hold buffers of one top stage by the class of the endpoint they delay

source flow/top/settings.tcl
set_thread_count 4
set corners {slow fast}
source flow/top/corners.tcl
set stage $::env(STAGE)
set earlier [dict get {cts place route cts final route} $stage]

read_db $build/$stage.odb
set block [ord::get_db_block]

# hold buffers of this stage and of the one before
# The earlier stage's names come from its own run of this script, since one
# session holds one database, so the stages run in order. Placement has no
# hold buffers.
set names [open $reports/${stage}_hold_names.txt w]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { puts $names [$inst getName] }
}
close $names
set earlier_holds [dict create]
if {$earlier ne "place"} {
    set names [open $reports/${earlier}_hold_names.txt]
    foreach name [split [string trim [read $names]] \n] { dict set earlier_holds $name 1 }
    close $names
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

proc buffer_like {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# clock leaf and gate of a register
# The leaf is the net on the clock pin. The gate is the nearest clock gate
# behind it, or the tap or port where the walk ends.
proc clock_place {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    for {set depth 0} {$depth < 30} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [list $leaf port:[$net getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} { return [list $leaf [$source getName]] }
        if {[string match clk_tap_* [$source getName]]} { return [list $leaf [$source getName]] }
        set net [[$source findITerm A] getNet]
    }
    return [list $leaf none]
}

# registers and pins behind a net, through buffers and inverters
proc sinks_through_buffers {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[buffer_like $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# scan chains, walked from their ports
set chain_of [dict create]
set predecessor [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set previous port
    set position 0
    while {$net ne "NULL"} {
        set next {}
        foreach iterm [sinks_through_buffers $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst]; break }
        }
        if {$next eq {} || [dict exists $chain_of [$next getName]]} break
        dict set chain_of [$next getName] [list $chain $position]
        dict set predecessor [$next getName] $previous
        set previous $next
        incr position
        set output [$next findITerm QN]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
}
puts "scan chain flops walked: [dict size $chain_of]"

# every hop of the chains by clock relation
set hops [dict create]
dict for {name previous} $predecessor {
    if {$previous eq "port"} continue
    set inst [$block findInst $name]
    lassign [dict get $chain_of $name] chain
    lassign [clock_place $inst] capture_leaf capture_gate
    lassign [clock_place $previous] launch_leaf launch_gate
    set relation [expr {$capture_leaf eq $launch_leaf ? "same_leaf" : ($capture_gate eq $launch_gate ? "same_gate" : "other_gate")}]
    dict incr hops "chain $chain $relation"
}
foreach key [lsort -dictionary [dict keys $hops]] { puts [format "hops %-30s %5d" $key [dict get $hops $key]] }

# endpoints of a hold buffer, through the hold buffers behind it
proc endpoints {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set pending [lassign $pending cell]
        set net [[$cell findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend found port:[$bterm getName] }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend pending $load
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc master_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}
}

proc classify {endpoint} {
    global predecessor chain_of dbu block
    if {[string match port:* $endpoint]} { return [list output_port] }
    set inst [$endpoint getInst]
    set master [[$inst getMaster] getName]
    set pin [[$endpoint getMTerm] getName]
    if {$master eq "isb_slice"} { return [list top_to_slice] }
    if {[string match fake* $master]} { return [list memory] }
    if {$pin eq "SI" && [dict exists $predecessor [$inst getName]]} {
        set launch [dict get $predecessor [$inst getName]]
        lassign [dict get $chain_of [$inst getName]] chain
        if {$launch eq "port"} { return [list input_port scan_in] }
        lassign [clock_place $inst] capture_leaf capture_gate
        lassign [clock_place $launch] launch_leaf launch_gate
        lassign [$inst getLocation] x1 y1
        lassign [$launch getLocation] x2 y2
        set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
        set relation [expr {$capture_leaf eq $launch_leaf ? "same_leaf" : ($capture_gate eq $launch_gate ? "same_gate" : "other_gate")}]
        return [list scan_hop $chain $relation $distance]
    }
    if {$pin eq "SE"} { return [list input_port scan_en] }

    # other ends by the early path through the pin
    set path [find_timing_paths -through [sta::db_to_sta_pin $endpoint] -path_delay min -group_path_count 1]
    if {[llength $path] == 0} { return [list unconstrained $pin] }
    set start [get_full_name [get_property [lindex $path 0] startpoint]]
    set end [get_full_name [get_property [lindex $path 0] endpoint]]
    if {[string first / $end] < 0} { return [list output_port] }
    set end_master [master_of [file dirname $end]]
    if {$end_master eq "isb_slice"} { return [list top_to_slice] }
    if {[string match fake* $end_master]} { return [list memory] }
    if {[string first / $start] < 0} {
        regsub {\[\d+\]$} $start {} start
        return [list input_port $start]
    }
    if {[master_of [file dirname $start]] eq "isb_slice"} { return [list slice_to_top] }
    return [list functional [file tail $end]]
}

# per-buffer classes
set counts [dict create]
set detail [dict create]
set endpoint_count [dict create]
set report [open $reports/${stage}_hold_classes.rpt w]
set buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [dict exists $earlier_holds $name]} continue
    incr buffers
    set ends [endpoints $inst]
    if {[llength $ends] == 0} {
        dict incr counts none
        continue
    }
    set class [classify [lindex $ends 0]]
    dict incr counts [lindex $class 0]
    if {[lindex $class 0] eq "scan_hop"} {
        lassign $class kind chain relation distance
        dict incr detail "chain $chain $relation"
        dict incr detail "all $relation"
        set bucket [expr {$distance < 5 ? "<5um" : ($distance < 20 ? "5-20um" : ($distance < 60 ? "20-60um" : ">60um"))}]
        dict incr detail "hop $bucket"
    } elseif {[lindex $class 0] in {input_port functional}} {
        dict incr detail "[lindex $class 0] [lindex $class 1]"
    }
    set end_name [expr {[string match port:* [lindex $ends 0]] ? [lindex $ends 0] : "[[[lindex $ends 0] getInst] getName]/[[[lindex $ends 0] getMTerm] getName]"}]
    dict set endpoint_count $end_name 1
    puts $report "$name $end_name $class"
}
close $report

puts "hold buffers added at $stage: $buffers, endpoints [dict size $endpoint_count]"
dict for {class count} $counts { puts [format "class %-14s %5d" $class $count] }
foreach key [lsort [dict keys $detail]] { puts [format "  %-40s %5d" $key [dict get $detail $key]] }
