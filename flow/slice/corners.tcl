# ASAP7 views at the corners named in $corners (slow, typical, fast)

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}

define_corners {*}$corners
foreach corner $corners {
    set suffix [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_220123.lib

    # The memories have a typical view only, so every corner reads it.
    foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

source $platform/setRC.tcl
