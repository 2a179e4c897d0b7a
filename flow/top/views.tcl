# Slice abstract and timing view for one corner (CORNER = slow, fast or typical)

source flow/top/settings.tcl
file mkdir $slice_views

set corner slow
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set suffix [dict get {slow SS fast FF typical TT} $corner]

# one corner per session
# With several corners loaded every view takes the slow clock-to-output,
# so each corner is written by a session of its own.
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}

read_db $slice_db

# constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, so the
# view is written from a copy of the slice's SDC without those lines.
set source [open constraints/isb_slice.sdc]
set views_sdc $slice_views/isb_slice_views.sdc
set copy [open $views_sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source
close $copy
read_sdc $views_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name isb_slice_$corner -cell_name isb_slice $slice_views/isb_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $slice_lef
}
