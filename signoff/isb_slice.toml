include = "signoff/isb_slice.limits.toml"
design = "designs/isb_slice.json"

[files]
synth = "build/isb_slice/synth/isb_slice.v"
def = "build/isb_slice/final.def"
gds = "build/isb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isb_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Port budgets of the slice, shared out from the top's (see constraints/isb_slice.sdc)
[[timing.port]]
name = ["ras_ready"]
modes = ["func"]
input_ns = [0.0, 0.582]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ras_valid", "ras_entry*", "ras_tile*", "ras_last"]
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ras*", "scan*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# The same testbench with the probes that reach inside the design, bound from
# their own file because the main bench keeps to the ports
[[extra_bench]]
top = "isb_tb"
files = [
  "macros/fakeregfile_128x64.v",
  "rtl/isb_sync2.sv",
  "rtl/isb_reset_sync.sv",
  "rtl/isb_rf_128x64.sv",
  "rtl/isb_ingress.sv",
  "rtl/isb_run_former.sv",
  "rtl/isb_run_leaf.sv",
  "rtl/isb_run_merger.sv",
  "rtl/isb_seg_alloc.sv",
  "rtl/isb_scatter_queue.sv",
  "rtl/isb_fill_stream.sv",
  "rtl/isb_fill_channel.sv",
  "rtl/isb_scatter.sv",
  "rtl/isb_event_counter.sv",
  "rtl/isb_core_regs.sv",
  "rtl/isb_apb_regs.sv",
  "rtl/isb_scan_stage.sv",
  "rtl/isb_top.sv",
  "model/isb_ref_model.sv",
  "tb/isb_tb.sv",
  "tb/isb_probes.sv"
]
plusargs = [
  "+test=workload +seed=1",
  "+test=latency +seed=2",
  "+test=frames,overflow_stall +seed=3",
  "+test=frame_ends +seed=4",
  "+test=stalls +seed=5",
  "+test=single_leaf,cold_tile +seed=6",
  "+test=resets_core +seed=7",
  "+test=resets_apb,abandoned_access +seed=8",
  "+test=resets_both,scan_session +seed=9",
  "+test=apb +seed=10",
  "+test=shapes +seed=11",
  "+test=contention,tile_gaps +seed=100"
]
timescale = "1ns/1ps"

# Faults planted for the own checks of the slice (checks/README.rst, Seeing a
# check fail). Each damages the final slice in the copy of the build. The
# product rules command sets the open trunk item aside (signoff/pending),
# which fails on a clean copy too.
[[fault]]
name = "slice_m7_shape"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/m7_shape.tcl FAULT_DB=build/isb_slice/final.odb"
command = "make check-rules-slice"
says = "FAIL held_tracks"

[[fault]]
name = "slice_padding"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/padding_step.tcl FAULT_DB=build/isb_slice/final.odb"
command = "make check-rules-slice"
says = "FAIL padding"

[[fault]]
name = "slice_scan_in_tied"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/scan_in_tied.tcl FAULT_DB=build/isb_slice/final.odb"
command = "make check-scan-slice SLICE_PLACED=build/isb_slice/final.odb"
says = "chain 1: FAIL"

[[fault]]
name = "trunk_step"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/trunk_step.tcl FAULT_DB=build/isb_slice/final.odb"
command = "make check-rules-slice"
says = "clknet_0_clk_core M4"

[[fault]]
name = "trunk_stray_landing"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/stray_landing.tcl FAULT_DB=build/isb_slice/final.odb"
command = "make check-rules-slice"
says = "off the pins"

[[fault]]
name = "trunk_port_wire"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/port_wire.tcl FAULT_DB=build/isb_slice/final.odb"
command = "make check-rules-slice"
says = "clk_core M4"
