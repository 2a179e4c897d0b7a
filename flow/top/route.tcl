# Top global and detailed routing on M2 to M7, with timing repair on the global routes

source flow/top/settings.tcl
set corners {slow fast}
source flow/top/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $dont_use
source flow/top/held_tracks.tcl
source flow/rules.tcl

# trunk layers
# The request does not travel with the database, so the trunk is found again.
# That is the spliced clk_core trunk with its pads and the upper levels of
# the tree builder's trees for clk_core and pclk.
source flow/trunk_layers.tcl
source tools/net_layers.tcl
set trunk [trunk_nets {clk_core pclk} {isb_slice}]
puts "clock trunk nets on $clock_layers: [llength $trunk]"
keep_net_layers $clock_layers [get_nets [lmap net $trunk {$net getName}]]

# raster ready nets
# The port nets and the nets into the slices keep to M5, the layer of both
# pins, so each runs straight down its pin's column.
set ready_nets [get_nets {ras*_ready ras*_ready_slice}]
puts "raster ready nets on M5: [llength $ready_nets]"
keep_net_layers M5 $ready_nets

# global routing
# A quarter of the capacity of M2 to M5 is held back for the detailed router,
# which reaches every cell pin there. M6 and M7 hold no cell pin, so a tenth
# of theirs is held back. The clock nets kept to M6 and M7 crowd M7 beside the
# grid's stacks in the west region, and at 1.000 ns the global route left one
# to three edges there a track over a quarter's adjustment, each with free
# tracks (run grade-1g-build-2).
# Without -allow_congestion, overflow left after the last round stops the run.
# The clock stage's trial routes (flow/top/balance.tcl) leave their overflow
# markers in the database, and a route that ends with none keeps them, so
# they are cleared first and the count below is this route's alone.
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
    puts "global route markers of an earlier route cleared: [$old_markers getMarkerCount]"
    odb::dbMarkerCategory_destroy $old_markers
}
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# south channel overflow
# Every gcell edge over its adjusted capacity is kept as a marker of the
# route (and listed in the congestion report). Those under the slices' south
# edge and east of the west region belong to the channel.
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "isb_slice"} { lappend slice_boxes [$inst getBBox] }
}
set channel_x [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set channel_y [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set overflow 0
set channel_overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    set categories [concat [list $markers] [$markers getMarkerCategories]]
    foreach category $categories {
        foreach marker [$category getMarkers] {
            set box [$marker getBBox]
            incr overflow
            if {[$box xMin] >= $channel_x && [$box yMin] < $channel_y} { incr channel_overflow }
        }
    }
}
puts "global route overflow: $overflow gcell edges, $channel_overflow in the south channel"

# timing repair on the global routes
# scan_en is held at 0 for setup and left free for hold, as in the clock stage.
set setup_margin 60
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_trunk_pins $trunk [lindex [split $clock_layers -] 0] $padded_masters
detailed_placement
check_placement -verbose
global_route -end_incremental

# detailed routing
draw_trunk_stacks [trunk_nets {clk_core pclk} {isb_slice}] [lindex [split $clock_layers -] 0]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt \
    -verbose 1

write_db $build/route.odb

# routed timing
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
set_case_analysis 0 [get_ports scan_en]
set stage route
source flow/top/report.tcl
set drc [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set summary [open $reports/route_summary.txt a]
puts $summary "overflow_edges $overflow\nchannel_overflow_edges $channel_overflow\nrouter_violations $violations"
close $summary
