# Layout picture from a DEF: openroad -exit flow/image.tcl with DEF and PNG set

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# cells and macros without the supply rails and straps; with WIRES set,
# the signal and clock wires too
set options {}
if {![info exists ::env(WIRES)]} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
        lappend options [list Layers/$layer false]
    }
}
lappend options {Nets/Power false} {Nets/Ground false}
save_image -resolution 0.2 {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PNG)
