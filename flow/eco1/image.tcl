# ECO 1 picture: the west region of the ECO top with the new cells
# highlighted, in a session with the viewer offscreen
# openroad -gui flow/eco1/image.tcl with DEF, PNG, SLICE_LEF and ADDED set

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

set file [open $::env(ADDED)]
set added 0
foreach name [split [read $file] \n] {
    if {$name eq "" || [string match #* $name]} continue
    select -type Inst -name $name -highlight 0
    incr added
}
close $file
puts "image: $added new cells highlighted"

# the west region, cells without wires
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 -area {0 0 80 196.29} {*}$options $::env(PNG)
exit
