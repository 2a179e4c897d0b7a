# Slice global and detailed routing on M2 to M6, with timing repair on the global routes

source flow/slice/settings.tcl
set corners {slow fast}
source flow/slice/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source flow/rules.tcl
source flow/trunk_layers.tcl
source tools/net_layers.tcl

# trunk layers
# The clock layer range of set_routing_layers still lets the detailed router
# jog on lower layers between via stacks, so the trunk nets get M5 and M6 as
# a rule of their own.
set trunk [trunk_nets {clk_core} {}]
puts "clock trunk nets on $clock_layers: [llength $trunk]"
keep_net_layers $clock_layers [get_nets [lmap net $trunk {$net getName}]]

# global routing
# A quarter of every layer's capacity is held back for the detailed router.
# Without -allow_congestion, overflow left after the last round stops the run.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# timing repair on the global routes
set setup_margin 10
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_trunk_pins $trunk [lindex [split $clock_layers -] 0] $padded_masters
detailed_placement
check_placement -verbose
global_route -end_incremental

# detailed routing
draw_trunk_stacks [trunk_nets {clk_core} {}] [lindex [split $clock_layers -] 0]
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
set stage route
source flow/slice/report.tcl
