include = "signoff/isb_top.limits.toml"
design = "designs/isb_top.json"

[files]
synth = "build/isb_top/synth/isb_top.v"
def = "build/isb_top/final.def"
gds = "build/isb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isb_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "isb_slice"
lef = "build/isb_slice/views/isb_slice.lef"
gds = "build/isb_slice/final.gds"
lib = { slow = "build/isb_slice/views/isb_slice_slow.lib", typical = "build/isb_slice/views/isb_slice_typical.lib", fast = "build/isb_slice/views/isb_slice_fast.lib" }

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the APB completer starts on psel and always inserts wait states, so its pready never rises before the access phase and penable carries nothing it needs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# clock and reset crossings

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset pin, sampled by a two-flop synchronizer in clk_core at both edges, so the core enters and leaves reset two edges after the pin"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, sampled by a two-flop synchronizer in pclk at both edges, so the APB side enters and leaves reset two edges after the pin"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the APB side follows the core reset through a synchronizer of its own, to end an access that a core reset interrupts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_core_regs.ack"]
reason = "four-phase level handshake between the APB and core register sides, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_apb.pwdata_q", "u_apb.paddr_q", "u_apb.pwrite_q"]
reason = "request fields held in the APB pin registers, which have no reset and load only while the APB side is idle and not at the edge at which it starts an access, from before req rises until a pclk cycle after it falls; the core uses them only behind its req synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata"]
reason = "read data held while ack is high; the APB side loads prdata only behind its ack synchronizer"

# The same testbench with the probes that reach inside the design, bound from
# their own file because the main bench keeps to the ports
[[extra_bench]]
top = "isb_tb"
files = [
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

# Faults planted for the own checks of the top and of both levels
# (checks/README.rst, Seeing a check fail). Each damages a built file in the
# copy of the build, or the RTL, and none starts a layout run.
[[fault]]
name = "top_placed_as_routed"
build = "sh tests/faults/placed_as_routed.sh"
command = "make check-rules-top"
says = "FAIL read"

[[fault]]
name = "top_m7_shape"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/m7_shape.tcl FAULT_DB=build/isb_top/final.odb"
command = "make check-rules-top"
says = "FAIL held_tracks"

[[fault]]
name = "top_padding"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/padding_step.tcl FAULT_DB=build/isb_top/final.odb"
command = "make check-rules-top"
says = "FAIL padding"

[[fault]]
name = "placed_top_tree"
build = "sh tests/faults/placed_top_tree.sh"
command = "make check-clock-tree"
says = "FAIL insertion/clk_core"

[[fault]]
name = "chunk_wclk_open"
build = "python3 tests/faults/wclk_open.py build/isb_top/final.v"
command = "make check-clock-tree"
says = "FAIL macro_clock_pins"

[[fault]]
name = "heavy_top_spef"
build = "python3 tests/faults/heavy_spef.py build/isb_top/final.spef"
command = "make check-flat-timing"
says = "FAIL setup/func/slow"

# The tree stage's stamp hashes the placed top, so make is told to leave it.
[[fault]]
name = "final_as_start"
build = "sh tests/faults/final_as_start.sh"
command = "make check-cell-mix -o build/isb_top/stamps/cts.stamp"
says = "FAIL start_utilization"

[[fault]]
name = "gate_copy_enable"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/gate_enable.tcl FAULT_DB=build/isb_top/final.odb"
command = "make check-gate-copies"
says = "FAIL ENA"

[[fault]]
name = "abstract_uncut"
build = "sh tests/faults/abstract_uncut.sh"
command = "make check-abstract"
says = "FAIL held_tracks"

[[fault]]
name = "abstract_rule_width"
build = "sh tests/faults/abstract_rule_width.sh"
command = "make check-abstract"
says = "FAIL held_clearance"

[[fault]]
name = "model_corner"
build = "sh tests/faults/model_corner.sh"
command = "make check-models"
says = "FAIL clock_to_output/func/fast"

[[fault]]
name = "top_scan_in_tied"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/scan_in_tied.tcl FAULT_DB=build/isb_top/final.odb"
command = "make check-scan-top"
says = "chain 2: FAIL"

[[fault]]
name = "pslverr_reset"
patch = "tests/faults/pslverr_reset.patch"
command = "make check-xprop"
says = "samples with an unknown control output after reset"
