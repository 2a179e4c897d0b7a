# Top fill, final database and routed timing

source flow/top/settings.tcl
set corners {slow fast}
source flow/top/corners.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# trunk trim on the routed wires
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
source flow/top/trim.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

# trunk pieces by ECO
# The top's pads and risers sit in chains between other trunk cells, so the
# ECO pushes a whole chain and up to six cells beyond it along the row. A pin
# that has no stack among the routed M6 wires gets a second try with the
# rule's step allowance, and a pin that holds a piece in two rounds a link
# on M6 and M7 drawn to another stack of its net. Other nets whose wires
# cross a drawn stack are routed again with the round's nets, and the stack
# of a pin under a piece lands on the M6 track on which the router ran the
# net past the pin, where its steps reach it (runs/grade-1g-build-3.rst).
# A cell may move up to 32 sites along its row, and the ECO runs up to six
# rounds: with the memory clock gates in, 16 sites and three rounds left one
# to three pieces at the top on every layout tried (run gates-build-1).
source flow/top/held_tracks.tcl
source flow/rules.tcl
set trunk_strict_stacks 1
set trunk_push_cells 6
set trunk_push_chains 1
set trunk_second_try 1
set trunk_upper_links 1
set trunk_clear_crossing 1
set trunk_wanted_tracks 1
set trunk_over_routed 1
set trunk_move_sites 32
set trunk_rounds 6
source flow/trunk_eco.tcl

# threshold swap by class
# Paths under 15 ps at SS take LVT cells of the same footprint. scan_en is
# held low here, as sign-off's functional mode holds it, because its flow-only
# paths into the APB registers would take swaps that no mode times.
source flow/vt_swap.tcl
set_case_analysis 0 [get_ports scan_en]
set vt_margin 15
vt_swap_report $reports/vt_swap.txt [vt_swap_rounds R L $vt_margin slow 4]
unset_case_analysis [get_ports scan_en]

# hold repair by ECO
set hold_margin 10
source flow/top/eco.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

# fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the signal wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
set stage final
source flow/top/report.tcl
