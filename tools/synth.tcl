# Synthesis of one level: gatesyn tools/synth.tcl TOP SDC OUT [BLACKBOX ..]
# Sources are rtl/*.sv with the package first, or the files in SYNTH_FILES.

lassign $argv top sdc out
set blackboxes [lrange $argv 3 end]
file mkdir $out

set threads 8
if {[info exists env(SYNTH_THREADS)]} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# libraries, slow corner
set kit $env(FLOW_HOME)/platforms/asap7
set lib $kit/lib/NLDM
read_liberty [list \
    $lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib/fakeram_256x64.lib \
    $lib/fakeram7_256x34.lib \
    $lib/fakeregfile_128x64.lib]

read_lef [list \
    $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/fakeram_256x64.lef \
    $kit/lef/fakeram7_256x34.lef \
    $kit/lef/fakeregfile_128x64.lef]

# Every flop must have a scan twin: DFFHQN becomes SDFH after the floorplan.
# DFFHQx4 has none, and scan flops, latches and clock gates come only from the source.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*]

# sources
if {[info exists env(SYNTH_FILES)] && $env(SYNTH_FILES) ne ""} {
    set files $env(SYNTH_FILES)
} else {
    set files [lsort [glob rtl/*.sv]]
    set files [concat rtl/isb_pkg.sv [lsearch -all -inline -not -exact $files rtl/isb_pkg.sv]]
}
set read_options [list -top $top]
foreach box $blackboxes { lappend read_options -blackbox $box }
read_rtl {*}$read_options $files

# register rules for equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
