# Slice timing view for one corner (CORNER = slow, typical or fast), and the abstract with the slow one

source flow/slice/settings.tcl

# one corner per session
# With several corners loaded, every view gets the slow clock-to-output,
# which hides hold at the top.
set corner $::env(CORNER)
set corners [list $corner]
source flow/slice/corners.tcl
read_db $build/final.odb

# constraints without driving cells
# The timing model counts a port's driving cell into every arc, so the view
# is written from a copy of the SDC without those lines.
set views $build/views
file mkdir $views
set source [open $sdc]
set views_sdc $views/isb_slice_$corner.sdc
set copy [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -corner $corner -library_name isb_slice_$corner -cell_name isb_slice \
    $views/isb_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/isb_slice.lef
}
