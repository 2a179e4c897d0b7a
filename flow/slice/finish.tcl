# Slice fill, final database and routed timing

source flow/slice/settings.tcl
set corners {slow fast}
source flow/slice/corners.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# trunk pieces by ECO
# A trunk buffer may stand between padded scan flops, so the ECO pushes up to
# six cells along the row, and a pin without a stack among the routed wires
# gets a second try with the rule's step allowance. With the memory clock
# gates in, the slice's trunk left one to four pieces under this alone, so it
# takes every remedy that the top's ECO takes (flow/trunk_eco.tcl). A trunk
# pin under another clock net's M5 wire, with every M5 track in step reach
# taken, got no stack in six rounds, so a pin left without one gets it over
# the routed wires of nets off the trunk, which are then routed again.
set_dont_use $dont_use
source flow/rules.tcl
set trunk_push_cells 6
set trunk_second_try 1
set trunk_strict_stacks 1
set trunk_push_chains 1
set trunk_upper_links 1
set trunk_clear_crossing 1
set trunk_wanted_tracks 1
set trunk_over_routed 1
source flow/trunk_eco.tcl

# threshold swap by class
# Paths under 15 ps at SS take LVT cells of the same footprint.
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}
source flow/vt_swap.tcl
set vt_margin 15
vt_swap_report $reports/vt_swap.txt [vt_swap_rounds R L $vt_margin slow 4]

# fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the signal wires. Each gap takes the filler of its
# neighbours' Vt.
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
source flow/slice/report.tcl
