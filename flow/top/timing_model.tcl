# Liberty model of isb_top with its four slices, for one mode and corner (SIGNOFF_MODE, CORNER)

proc give_up {message} {
    puts "timing model: $message"
    exit 1
}

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set views build/views
if {[info exists ::env(VIEW_DIR)]} { set views $::env(VIEW_DIR) }
set work build/isb_top/views
if {[info exists ::env(VIEW_WORK)]} { set work $::env(VIEW_WORK) }
file mkdir $views $work

# constraints without driving cells
# The model counts a port's driving cell into every arc, so it is written
# from a copy of the SDC without those lines.
set source [open constraints/isb_top.sdc]
set model_sdc $work/isb_top_model.$mode.$corner.sdc
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source
close $copy

# routed hierarchy, one corner loaded
# With several corners loaded, the fast model would get the slow corner's
# clock-to-output and hide hold misses at the chip.
set ::env(FLAT_SDC) $model_sdc
set corners [list $corner]
source checks/flat_design.tcl

write_timing_model -corner $corner -library_name isb_top_${mode}_$corner -cell_name isb_top \
    $views/isb_top_${mode}_$corner.lib
