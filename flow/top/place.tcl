# Top global placement, electrical repair and placed timing

source flow/top/settings.tcl
source flow/kit.tcl
read_lef $slice_lef
read_liberty $slice_lib
read_db $build/power.odb
read_sdc $sdc
set_dont_use $dont_use
source flow/top/held_tracks.tcl
source flow/rules.tcl

set block [ord::get_db_block]
# regions
# The fill streams' pipeline registers are held in the south channel under
# the slices. The region admits other cells too, so repair buffers on the
# channel nets stay near it. The north margin takes only the gates that drive
# the raster valid ports, and the rest of the top's logic keeps to the west.
set core [$block getCoreArea]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "isb_slice"} { lappend slice_boxes [$inst getBBox] }
}
set slices_x1 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set slices_x2 [$core xMax]
set slices_y1 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set slices_y2 [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]

# The channel is cut into one stretch under each slice, the first one
# starting a little east of the channel's west end, where every stream
# enters and the wires have no room for a register bank as well. A stream's stages
# are spread evenly from the scatter to its slice: forward stage s of S goes
# under slice round(k (s + 1) / S), and the return path mirrors it, so the
# last forward and first return registers stand under slice k itself.
set slice_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slice_boxes]
set channel_insts {}
foreach inst [$block getInsts] {
    # names keep the netlist's escaped brackets
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_scatter\.g_stream\[(\d)\]\.u_channel\.g_stage\[(\d)\]\.(\w+)} $name -> stream stage register]} {
        lappend channel_insts [list $inst $stream $stage $register]
    }
}
set stages [dict create]
foreach entry $channel_insts {
    lassign $entry inst stream stage register
    if {![dict exists $stages $stream] || $stage >= [dict get $stages $stream]} {
        dict set stages $stream [expr {$stage + 1}]
    }
}

set channel_groups {}
set channel_boxes {}
foreach box $slice_boxes k {0 1 2 3} {
    set x1 [expr {$k == 0 ? $slices_x1 + round($mouth_length * [$block getDbUnitsPerMicron]) : ([$box xMin] + [[lindex $slice_boxes [expr {$k - 1}]] xMax]) / 2}]
    set x2 [expr {$k == 3 ? $slices_x2 : ([$box xMax] + [[lindex $slice_boxes [expr {$k + 1}]] xMin]) / 2}]
    set region [odb::dbRegion_create $block channel_under_slice$k]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 [$core yMin] $x2 $slices_y1
    lappend channel_groups [odb::dbGroup_create $region channel_under_slice$k]
    lappend channel_boxes [list $x1 [$core yMin] $x2 $slices_y1]
}

set channel_count 0
foreach entry $channel_insts {
    lassign $entry inst stream stage register
    set count [dict get $stages $stream]
    if {$register in {valid_q data_q u_gate}} {
        set under [expr {round(double($stream) * ($stage + 1) / $count)}]
    } else {
        set under [expr {round(double($stream) * ($count - $stage) / $count)}]
    }
    [lindex $channel_groups $under] addInst $inst
    incr channel_count
}

set margin [odb::dbRegion_create $block north_margin]
$margin setRegionType EXCLUSIVE
odb::dbBox_create $margin $slices_x1 $slices_y2 $slices_x2 [$core yMax]
set margin_group [odb::dbGroup_create $margin north_margin]
set margin_count 0
foreach port [get_ports {ras*_valid}] {
    set net [[$block findBTerm [get_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $margin_group addInst [$iterm getInst]
            incr margin_count
        }
    }
}
puts "south channel: $channel_count instances, north margin: $margin_count"

# raster ready inputs
# Each ready port feeds its slice through a chain of three buffers under the
# pin and the top's own logic through a buffer of its own beside it. The
# cells stand FIRM in the two top rows and, like the port net and the chain's
# nets, are dont_touch, so port buffering and repair leave the slice path as
# drawn here. Placed freely, the port buffer, its hold buffers and the
# rebuffered branch to the west region changed with every placement and
# moved the ready paths' setup slack by up to 42 ps. The two buffers behind
# the first one carry the slice's hold time at FF, about 11 ps each.
# The cells go in only now, because the tap stage does not cut a row that
# holds placed cells around the chunk buffers, and its rails then short to
# them.
set ready_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set branch_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ready_width [$ready_buffer getWidth]
set site [[lindex [$block getRows] 0] getSite]
set port_row [expr {[$core yMax] - [$site getHeight]}]
set chain_row [expr {$port_row - [$site getHeight]}]
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach k {0 1 2 3} {
    set port_net [$block findNet ras${k}_ready]
    set pin_box [[$block findBTerm ras${k}_ready] getBBox]
    set sites [expr {int(ceil(double(([$pin_box xMin] + [$pin_box xMax]) / 2 - [$core xMin]) / [$site getWidth]))}]
    set x [expr {[$core xMin] + $sites * [$site getWidth]}]
    set slice_pin [[$block findInst u_slice$k] findITerm ras_ready]
    set top_pins [lmap iterm [$port_net getITerms] { expr {$iterm eq $slice_pin ? [continue] : $iterm} }]

    set chain {}
    foreach name {in hold1 hold2} place [list [list $x $port_row] \
            [list [expr {$x + $ready_width}] $chain_row] [list $x $chain_row]] {
        lassign $place cell_x cell_y
        set cell [odb::dbInst_create $block $ready_buffer ras${k}_ready_buffer_$name]
        $cell setOrient [dict get $orients $cell_y]
        $cell setLocation $cell_x $cell_y
        $cell setPlacementStatus FIRM
        lappend chain $cell
    }
    set branch [odb::dbInst_create $block $branch_buffer ras${k}_ready_buffer_top]
    $branch setOrient [dict get $orients $port_row]
    $branch setLocation [expr {$x + $ready_width}] $port_row
    $branch setPlacementStatus FIRM

    $slice_pin disconnect
    set net $port_net
    set fixed_nets [list $port_net]
    foreach cell $chain name {in hold slice} {
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ras${k}_ready_$name]
        [$cell findITerm Y] connect $net
        lappend fixed_nets $net
    }
    $slice_pin connect $net
    set top_net [odb::dbNet_create $block ras${k}_ready_top]
    foreach iterm $top_pins {
        $iterm disconnect
        $iterm connect $top_net
    }
    [$branch findITerm A] connect $port_net
    [$branch findITerm Y] connect $top_net

    foreach cell [concat $chain [list $branch]] { $cell setDoNotTouch 1 }
    foreach net $fixed_nets { $net setDoNotTouch 1 }
    puts [format "ras%d_ready: chain at %.3f %.3f, %d top loads" $k \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($port_row) / [$block getDbUnitsPerMicron]}] [llength $top_pins]]
}

# global placement
# Further options, the placer's seed among them, come from the make
# variable TOP_PLACE_OPTIONS.
set options_file [open $build/place_options.txt]
set place_options [string trim [read $options_file]]
close $options_file
global_placement -timing_driven -density $place_density {*}$place_options
source flow/top/scan_stitch.tcl

# The placed design before any repair holds the starting utilization.
write_db $build/place_start.odb

# The regions steer global placement only. The detailed placer fences every
# region against the cells outside it, and moved repair buffers hundreds of
# microns out of the channel, so the groups and regions are taken off here.
set members [dict create]
foreach group [$block getGroups] {
    dict set members [$group getName] [lmap inst [$group getInsts] {$inst getName}]
}
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# chunk buffer clock gates
# Each wrapper gate stands beside its buffer's read or write clock pin.
source flow/macro_gates.tcl
place_macro_gates {isb_slice}

# repair
# The test inputs are constant in either mode, and the timer gives a constant
# net no slew, so they are set free here to get their buffers. Without that,
# test_mode reached the channel's far clock gates at 0.43 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
detailed_placement
check_placement -verbose
report_macro_gates {isb_slice} $reports/place_macro_gates.txt

# channel registers outside their stretch after legalization
set astray 0
foreach box $channel_boxes k {0 1 2 3} {
    lassign $box x1 y1 x2 y2
    foreach name [dict get $members channel_under_slice$k] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} { incr astray }
    }
}
puts "channel registers outside their stretch: $astray"

write_db $build/place.odb
write_def $build/place.def

# placed timing, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv
set wns [worst_slack -max]
set tns [total_negative_slack -max]
lassign [report_macro_gate_enables {isb_slice} $reports/place_macro_gate_enables.rpt] enable_setup enable_hold
puts [format "placed setup WNS %.1f ps TNS %.1f ps, memory clock gate enables %.1f ps setup %.1f ps hold" $wns $tns $enable_setup $enable_hold]
set summary [open $reports/place_summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f" $wns $tns [worst_slack -min]]
puts $summary [format "macro_gate_enable_setup_ps %.1f\nmacro_gate_enable_hold_ps %.1f" $enable_setup $enable_hold]
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
