# Top layout picture from a DEF: openroad -exit flow/top/image.tcl with DEF, PNG and SLICE_LEF set

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# cells and blocks without wires; with WIRES set, the signal and clock
# wires without the supply grid
set options {}
if {[info exists ::env(WIRES)]} {
    lappend options {Nets/Power false} {Nets/Ground false}
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options [list Layers/$layer false]
    }
}
save_image -resolution 0.25 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PNG)
