# ASAP7 and slice views at the corners named in $corners

source flow/slice/corners.tcl
read_lef $slice_lef
foreach corner $corners {
    read_liberty -corner $corner $slice_views/isb_slice_$corner.lib
}
