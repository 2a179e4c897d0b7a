# ECO 1: raster stall counters on the routed release top
# The changed cones are cut out of the release's routed top and the patched
# netlist's cones are copied in. New cells are legalized beside the cells
# they feed with every start cell locked, the new counters hang on their
# ENTRIES partners' clock nets and scan chains, and only the nets whose pins
# changed are routed again.

source flow/eco1/settings.tcl
set corners {slow fast}
source flow/top/corners.tcl
read_db $start_db
source $eco_cones
set_dont_use $dont_use
source flow/top/held_tracks.tcl
source flow/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start state
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] [$net isDoNotTouch] }
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
}

remove_fillers
global_route -start_incremental

# the partners' clock arrivals on the release's extracted wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $start_spef }
set release_arrival [dict create]
foreach register $eco_registers {
    set partner [string map $eco_partner_map [lindex $register 0]]
    set inst [$block findInst $partner]
    if {$inst eq "NULL"} { error "eco: [lindex $register 0] has no partner $partner" }
    dict set release_arrival $partner [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
}

# Start cells stay locked through every step, since hold repair makes room
# for its buffers by moving placed cells, and regain their status at the end.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the release top" }
    return $inst
}

proc boundary_cell {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

# old cones
# The fan-in of each changed pin up to registers, gates, macros and ports.
# A cell of it goes only if every load it drives goes too, or is a changed
# pin, so logic that the cones share with the rest stays.
set cut_pins {}
set cone [dict create]
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin
    set iterm [[find_inst $name] findITerm $pin]
    lappend cut_pins $iterm
    set todo [list [$iterm getNet]]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[boundary_cell $inst] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
        }
    }
}
set cut_keys [dict create]
foreach iterm $cut_pins { dict set cut_keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1 }
set kept 1
while {$kept > 0} {
    set kept 0
    dict for {name inst} $cone {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            set outside [expr {[llength [$net getBTerms]] > 0}]
            foreach load [$net getITerms] {
                if {$load eq $output} continue
                set load_name [[$load getInst] getName]
                if {![dict exists $cone $load_name] && ![dict exists $cut_keys "$load_name/[[$load getMTerm] getName]"]} {
                    set outside 1
                }
            }
            if {$outside} {
                set cone [dict remove $cone $name]
                incr kept
                break
            }
        }
    }
}
set removed [dict keys $cone]
set removed_report [open $reports/eco_removed.txt w]
puts $removed_report "# cells of the old cones that the ECO removed"
foreach name [lsort $removed] { puts $removed_report $name }
close $removed_report
foreach iterm $cut_pins {
    touch [$iterm getNet]
    $iterm disconnect
}
dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        touch $net
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}
set dead_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set touched [dict remove $touched [$net getName]]
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco: [llength $eco_endpoints] changed pins, [llength $removed] cells of old cones removed, $dead_nets nets left unused"

# new registers and clock gates
# Each takes its ENTRIES partner's place, and the scan twin of its flop.
proc partner_of {name} {
    global eco_partner_map
    set partner [string map $eco_partner_map $name]
    if {$partner eq $name} { error "eco: $name has no partner" }
    find_inst $partner
}
set new_insts [dict create]
set new_registers {}
foreach register $eco_registers {
    lassign $register name master pins
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(.)$} $master -> drive vt]} { set master SDFHx${drive}_ASAP7_75t_$vt }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    $inst setLocation {*}[[partner_of $name] getLocation]
    $inst setPlacementStatus PLACED
    dict set new_insts $name $inst
    lappend new_registers $inst
}
set cells [dict create]
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $eco_prefix[plain_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create a cell for $name ($master)" }
    dict set new_insts $name $inst
    dict set cells $name $inst
}

# nets inside the new logic
# Every net of the patched netlist that is no edge of a cone is new. A new
# register's output is one of them.
set sources [dict create]
foreach source $eco_sources { dict set sources [lindex $source 0] [lrange $source 1 end] }
set new_nets [dict create]
proc new_net {name} {
    global new_nets eco_prefix
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] $eco_prefix[plain_name $name]]
        if {$net eq "NULL"} { error "eco: cannot create net $name" }
        dict set new_nets $name $net
    }
    dict get $new_nets $name
}

# connections by pin, placed later
set loads [dict create]
foreach item [concat $eco_registers $eco_cells] {
    lassign $item name master pins
    set inst [dict get $new_insts $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            $iterm connect [new_net $net]
        } elseif {[dict exists $sources $net] && ![string match CLK $pin]} {
            dict lappend loads $net $iterm
        } elseif {[dict exists $sources $net]} {
            # clock pins join the partner's clock net
            set partner_net [[[partner_of $name] findITerm $pin] getNet]
            $iterm connect $partner_net
            touch $partner_net
        } else {
            $iterm connect [new_net $net]
        }
    }
}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin net
    set iterm [[find_inst $name] findITerm $pin]
    if {[dict exists $sources $net]} {
        dict lappend loads $net $iterm
    } else {
        $iterm connect [new_net $net]
    }
}
# A new register's output reaches other cones as an edge net.
dict for {net kind} $sources {
    lassign $kind type name pin
    if {$type eq "register" && [dict exists $new_insts $name]} {
        dict set sources $net [list new [[[dict get $new_insts $name] findITerm $pin] getNet]]
    }
}

# first places
# A new cell starts at the mean place of the cells it drives, taken from the
# registers back towards the cone's edges, inside the west region.
set core [$block getCoreArea]
set west_x1 [expr {[$core xMin] + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set west_x2 [expr {[$core xMin] + round(($west_region_width - 2.0) * $dbu)}]
proc clamp {x y} {
    global west_x1 west_x2 core
    list [expr {max($west_x1, min($west_x2, $x))}] [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]
}
set placed [dict create]
foreach inst [concat $new_registers [lmap endpoint $eco_endpoints {find_inst [lindex $endpoint 0]}]] {
    dict set placed [$inst getName] [$inst getLocation]
}
for {set round 0} {$round < 50 && [dict size $placed] < [dict size $new_insts] + [llength $eco_endpoints]} {incr round} {
    dict for {name inst} $cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set load_name [[$load getInst] getName]
                if {$load ne $iterm && [dict exists $placed $load_name]} {
                    lassign [dict get $placed $load_name] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} continue
        set location [clamp [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] $location
    }
}
dict for {name inst} $cells {
    if {![dict exists $placed [$inst getName]]} { error "eco: [$inst getName] drives no placed cell" }
}

# cone edges
# An edge net joins the copy of its signal nearest to the loads: the signal's
# own net or one behind buffers, but none that leads through buffers into a
# slice or a memory, so the raster ready chains into the slices and the
# memories' address and data nets take no new load.
proc into_macro {net} {
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} { return 1 }
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend todo [[$inst findITerm Y] getNet] }
        }
    }
    return 0
}
proc copies {net} {
    set found [list $net]
    set todo [list $net]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found $out
                lappend todo $out
            }
        }
    }
    return $found
}
proc net_distance {net x y} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] ix iy
        set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
    }
    return $best
}
set edge_report {}
dict for {name pins} $loads {
    lassign [dict get $sources $name] type source pin
    switch -- $type {
        new { set base $source }
        register { set base [[[find_inst $source] findITerm $pin] getNet] }
        pin { set base [[[find_inst $source] findITerm $pin] getNet] }
        port {
            set bterm [$block findBTerm $source]
            if {$bterm eq "NULL"} { error "eco: no port $source" }
            set base [$bterm getNet]
        }
    }
    set xs [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set choice {}
    set choice_distance 1e18
    foreach copy [copies $base] {
        if {[into_macro $copy]} continue
        set distance [net_distance $copy $x $y]
        if {$distance < $choice_distance} {
            set choice $copy
            set choice_distance $distance
        }
    }
    if {$choice eq {}} {
        if {$type eq "port"} { error "eco: every copy of port $source leads into a slice or memory" }
        set choice $base
    }
    foreach iterm $pins { $iterm connect $choice }
    touch $choice
    if {$type ne "register" && $type ne "new"} {
        lappend edge_report [format "  %s %s -> %s, %.1f um from its loads" $type "$source $pin" [$choice getName] [expr {$choice_distance / double($dbu)}]]
    }
}
puts "eco: [dict size $cells] cells and [llength $new_registers] registers and gates added, [dict size $loads] edge nets"
puts "eco edges other than registers:\n[join $edge_report \n]"

# scan
# The new flops shift on a copy of scan_en near them and join the top's
# clk_core chains (scan_in 0 to 2) beside their partners, shared out so that
# the three chains end within a flop of each other.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# scan inputs and ports behind a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set scan_enable_port [[$block findBTerm scan_en] getNet]
set new_flops [lmap inst $new_registers {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set choice {}
    set choice_distance 1e18
    foreach copy [copies $scan_enable_port] {
        if {[into_macro $copy]} continue
        set distance [net_distance $copy $x $y]
        if {$distance < $choice_distance} {
            set choice $copy
            set choice_distance $distance
        }
    }
    [$inst findITerm SE] connect $choice
    touch $choice
}

proc chain_of {port} {
    set flops {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set found [scan_loads $net]
        if {[llength $found] != 1} { error "eco: chain of $port branches or stops after [llength $flops] flops" }
        lassign [lindex $found 0] kind item
        if {$kind eq "port"} break
        lappend flops $item
        set net [[$item findITerm QN] getNet]
    }
    return $flops
}
set chains {}
foreach k {0 1 2} { lappend chains [chain_of "scan_in\[$k\]"] }
set lengths [lmap chain $chains {llength $chain}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
# the new flops in order of their partners' counters and then of place
set order [lsort -command {apply {{a b} {
    set by_name [string compare [regsub {\.(count|event).*} [$a getName] {}] [regsub {\.(count|event).*} [$b getName] {}]]
    if {$by_name != 0} { return $by_name }
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
}}} $new_flops]
set target [expr {($total + 2) / 3}]

# the chain flop nearest to a new flop, with that distance
proc nearest_link {chain inst} {
    set best {}
    set best_distance 1e18
    foreach flop [lrange $chain 0 end-1] {
        set d [distance [$flop getLocation] [$inst getLocation]]
        if {$d < $best_distance} { set best $flop; set best_distance $d }
    }
    list $best $best_distance
}

# The run of new flops is cut into one segment a chain, each sized to bring
# its chain to the common length, and the chains take the segments in the
# order that puts each segment's first flop nearest to a flop of its chain.
set plans {}
foreach permutation {{0 1 2} {0 2 1} {1 0 2} {1 2 0} {2 0 1} {2 1 0}} {
    set next 0
    set cost 0
    set plan {}
    foreach k $permutation position {0 1 2} {
        set share [expr {$position == 2 ? [llength $order] - $next : max(0, min([llength $order] - $next, $target - [lindex $lengths $k]))}]
        set segment [lrange $order $next [expr {$next + $share - 1}]]
        incr next $share
        if {[llength $segment] == 0} continue
        lassign [nearest_link [lindex $chains $k] [lindex $segment 0]] link link_distance
        set cost [expr {$cost + $link_distance}]
        lappend plan [list $k $segment $link $link_distance]
    }
    lappend plans [list $cost $plan]
}
foreach item [lindex [lsort -real -index 0 $plans] 0 1] {
    lassign $item k segment best best_distance
    set chain [lindex $chains $k]
    set successor [lindex $chain [expr {[lsearch -exact $chain $best] + 1}]]
    set link [[$successor findITerm SI] getNet]
    [$successor findITerm SI] disconnect
    touch $link
    set previous $link
    foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$successor findITerm SI] connect $previous
    puts [format "eco scan: %d flops into chain %d after %s, %.1f um away" [llength $segment] $k [$best getName] [expr {$best_distance / double($dbu)}]]
}
set lengths [lmap k {0 1 2} {llength [chain_of "scan_in\[$k\]"]}]
puts "eco scan: chain lengths [join $lengths { }]"

# legalization
proc legalize {} {
    detailed_placement
}
legalize

# clock branches
# Each new gate hangs on its ENTRIES partner's gate driver net, and its 32
# flops get a buffered branch of their own from the tree builder, limited to
# the four new gated nets.
set gated_nets {}
foreach inst $new_registers {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        $net setSigType CLOCK
        lappend gated_nets [$net getName]
    }
}
clock_tree_synthesis \
    -clk_nets $gated_nets \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 30 \
    -max_skew $max_tree_skew
legalize

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# timing repair on the new logic
# Start cells keep their sizes and places, and the nets that the ECO did not
# touch keep their wires, so repair can only size new cells and buffer the
# new and touched nets. Setup is repaired on placement estimates, which also
# show the release's long port paths short by up to 150 ps where the
# extracted wires have them met; repair can touch none of those cells, and
# it spends its effort on the counters' incrementers, which need sizes and
# LVT cells as the ENTRIES counters did. scan_en is held at 0 for setup, as
# in the release's stages.
set new_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { dict set new_names [$inst getName] 1 }
}
set_dont_touch [get_cells [lmap inst [$block getInsts] {expr {[dict exists $new_names [$inst getName]] ? [continue] : [$inst getName]}}]]
set frozen_nets [lmap net [$block getNets] {
    expr {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND} ? [$net getName] : [continue]}
}]
set_dont_touch [get_nets $frozen_nets]
set hold_margin 10
set setup_margin 20
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
legalize

# Hold is repaired on the release's extracted wires, where the new nets have
# none yet and so err on the short side. The placement estimates of the
# release's long port nets show hold misses into the slices that the
# extracted wires do not have.
foreach corner $corners { read_spef -corner $corner $start_spef }
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
legalize

# nets to route again
# Every net that gained or lost a pin, and every net of a cell that was
# added or moved.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
set added_names [lmap inst [$block getInsts] {expr {[dict exists $start [$inst getName]] ? [continue] : [$inst getName]}}]
set added [llength $added_names]
set added_report [open $reports/eco_added.txt w]
puts $added_report "# cells that the ECO added"
foreach name [lsort $added_names] { puts $added_report $name }
close $added_report
puts "eco: $added new cells, [llength $removed] removed, [dict size $touched] nets to route, $rerouted of them with old wires"

# new clock pins against the release's window
# Measured on the global routes, before detailed routing. These estimates
# put the release's own clock pins about 20 ps later than their extracted
# wires do, so each new pin's estimate is taken against its partner's, and
# the difference is added to the partner's extracted arrival. The timer's
# arrivals carry the constraints' late derate, which is taken out to compare
# them with the release's flat window. Only slow and
# fast corners are loaded, so the slew is the slow corner's, which lies
# above the typical one that the limit names.
estimate_parasitics -global_routing
set window_report [open $reports/eco_clock_pins.txt w]
puts $window_report "# kind, new clock pin, arrival at SS without derate (ps, the partner's extracted arrival plus the difference of the estimates), slew at SS (ps), partner, partner's extracted arrival with derate"
set window_misses 0
foreach inst $new_registers {
    set partner [partner_of [$inst getName]]
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set partner_pin [sta::db_to_sta_pin [$partner findITerm CLK]]
    set partner_arrival [dict get $release_arrival [$partner getName]]
    set arrival [expr {($partner_arrival + [get_property $pin arrival_max_rise] - [get_property $partner_pin arrival_max_rise]) / $clock_derate}]
    set slew [get_property $pin slew_max_rise]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}]
    if {$kind eq "register" && ($arrival < $clock_window_ps(min) || $arrival > $clock_window_ps(max) || $slew > $clock_slew_ps)} {
        incr window_misses
    }
    puts $window_report [format "%s %s/CLK %.1f %.1f %s %.1f" $kind [$inst getName] $arrival $slew [$partner getName] $partner_arrival]
}
close $window_report
puts [format "eco clock pins: %d register clock pins outside %.1f to %.1f ps or over %.0f ps of slew (%s)" $window_misses $clock_window_ps(min) $clock_window_ps(max) $clock_slew_ps $reports/eco_clock_pins.txt]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/eco_route_drc.rpt \
    -verbose 1

# Start cells and nets get back their placement status and dont_touch.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 2]
        $inst setDoNotTouch [lindex [dict get $start $name] 3]
    } else {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {[dict exists $start_nets [$net getName]] ? [dict get $start_nets [$net getName]] : 0}]
}

# the new cells' boxes, for the sampled DRC's window lookup
set cells_report [open $reports/eco_cells.txt w]
foreach name [lsort $added_names] {
    set box [[$block findInst $name] getBBox]
    puts $cells_report [format "cell eco1 %s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $cells_report

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
set_case_analysis 0 [get_ports scan_en]
set stage final
source flow/top/report.tcl
