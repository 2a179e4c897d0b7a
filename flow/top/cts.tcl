# Top clock trunk and trees, timing repair at the slow and fast corners

source flow/top/settings.tcl
set corners {slow fast}
source flow/top/corners.tcl
read_db $build/place.odb
read_sdc $sdc
set_dont_use $dont_use
source flow/top/held_tracks.tcl
source flow/rules.tcl

# port buffers
# The raster outputs come straight from the slices' pins and pready from a
# gate, so outputs get a buffer at the port as well.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# top's own tree
# The slices are taken off clk_core first, and the tree builder then builds
# both clocks from their ports, balancing the top's registers, clock gates and
# chunk buffers with the gated branches included. With -clk_nets it builds a
# gated branch only if listed, and then as a tree of its own: the branches
# ended 337 ps apart. The trunk is spliced in front of the tree afterwards.
set block [ord::get_db_block]
set slices {}
foreach iterm [[$block findNet clk_core] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "isb_slice"} continue
    $iterm disconnect
    lappend slices $inst
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 30 \
    -max_skew $max_tree_skew

# clk_core trunk
source flow/top/trunk.tcl

# trunk balance
estimate_parasitics -placement
source flow/top/balance.tcl

# The trunk, its pads and the tap drivers keep their places and sizes from
# here on.
detailed_placement
set fixed_insts [concat $trunk_insts $taps $pad_insts]
foreach inst $fixed_insts { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells [lmap inst $fixed_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# constraints behind the tree
# Port budgets count from the registers' mean arrival, which exists only now.
# scan_en is left free in the flow so that the chains' shift paths get hold
# repair; sign-off holds it by case analysis in each mode.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# timing repair
set setup_margin 10
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build/cts.odb
write_def $build/cts.def

estimate_parasitics -placement
set stage cts
source flow/top/report.tcl
