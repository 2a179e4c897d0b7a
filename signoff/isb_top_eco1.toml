include = ["signoff/isb_top.limits.toml", "signoff/isb_top_eco1_frozen.toml"]
design = "designs/isb_top_eco1.json"

# ECO 1 (release 1.3): the patched sources' netlist and the ECO stage's layout
[files]
synth = "build/isb_top_eco1/synth/isb_top.v"
def = "build/isb_top_eco1/final.def"
gds = "build/isb_top_eco1/final.gds"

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

# the routed release 1.2 top as the ECO's start
# The exceptions and their reason come from the ECO stage's list of removed
# cells, in the included signoff/isb_top_eco1_frozen.toml, which make
# eco1-frozen writes again.
[frozen]
start = "build/isb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[rebuilt]]
committed = "signoff/isb_top_eco1_frozen.toml"
built = "build/isb_top_eco1/frozen.toml"

# ECO figures
# The bounds of cells_added, cells_removed and nets_rerouted come from the
# patched synthesis (run eco1-synth-1), before the first ECO run.
[[goal]]
figure = "cells_added"
max = 1150

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# clock and reset crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset synchronizer, asserted with the pin and released two clk_core edges later"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "APB reset synchronizer, asserted with the pin and released two pclk edges later"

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
reason = "request fields held in the APB pin registers while req is high; the core uses them only behind its req synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata"]
reason = "read data held while ack is high; the APB side loads prdata only behind its ack synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion through the synchronizers' clear: the synchronized reset falls with the pin, stops the ports at once and holds every register in reset for at least the minimum reset length, so a register that samples it in the assertion cycle is reset at the following edges; release is synchronized"

# The same testbench with the probes that reach inside the design, bound from
# their own file because the main bench keeps to the ports
[[extra_bench]]
top = "isb_tb"
files = [
  "build/isb_top_eco1/src/model/isb_ref_model.sv",
  "build/isb_top_eco1/src/tb/isb_tb.sv",
  "tb/isb_probes.sv"
]
plusargs = [
  "+test=workload +seed=1",
  "+test=latency +seed=2",
  "+test=frames +seed=3",
  "+test=frame_ends +seed=4",
  "+test=stalls +seed=5",
  "+test=single_leaf +seed=6",
  "+test=resets_core +seed=7",
  "+test=resets_apb +seed=8",
  "+test=resets_both +seed=9",
  "+test=apb +seed=10",
  "+test=shapes +seed=11",
  "+test=contention +seed=100"
]
timescale = "1ns/1ps"

# Faults planted for the own checks on the ECO database
# (checks/README.rst, Seeing a check fail). Each damages a file of the ECO's
# build, its views or the RTL that its copy is patched from, and runs the
# check on the ECO's files through eco1-check-NAME.
[[fault]]
name = "top_placed_as_routed"
build = "FAULT_TOP=build/isb_top_eco1 sh tests/faults/placed_as_routed.sh"
command = "make eco1-check-rules-top"
says = "FAIL read"

[[fault]]
name = "top_m7_shape"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/m7_shape.tcl FAULT_DB=build/isb_top_eco1/final.odb"
command = "make eco1-check-rules-top"
says = "FAIL held_tracks"

[[fault]]
name = "top_padding"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/padding_step.tcl FAULT_DB=build/isb_top_eco1/final.odb"
command = "make eco1-check-rules-top"
says = "FAIL padding"

[[fault]]
name = "placed_top_tree"
build = "FAULT_TOP=build/isb_top_eco1 sh tests/faults/placed_top_tree.sh"
command = "make eco1-check-clock-tree"
says = "FAIL insertion/clk_core"

[[fault]]
name = "heavy_top_spef"
build = "python3 tests/faults/heavy_spef.py build/isb_top_eco1/final.spef"
command = "make eco1-check-flat-timing"
says = "FAIL setup/func/slow"

# The start figures stay release 1.2's, so the ECO's final top is given as
# release 1.2's placed one. The tree stage's stamp hashes the placed top, so
# make is told to leave it.
[[fault]]
name = "final_as_start"
build = "FAULT_TOP=build/isb_top_eco1 sh tests/faults/final_as_start.sh"
command = "make eco1-check-cell-mix ECO_CHECK_FLAGS='-o build/isb_top/stamps/cts.stamp'"
says = "FAIL start_utilization"

[[fault]]
name = "gate_copy_enable"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/gate_enable.tcl FAULT_DB=build/isb_top_eco1/final.odb"
command = "make eco1-check-gate-copies"
says = "FAIL ENA"

[[fault]]
name = "abstract_uncut"
build = "FAULT_TOP=build/isb_top_eco1 FAULT_VIEWS=build/views_eco1 sh tests/faults/abstract_uncut.sh"
command = "make eco1-check-abstract"
says = "FAIL held_tracks"

[[fault]]
name = "abstract_rule_width"
build = "FAULT_VIEWS=build/views_eco1 sh tests/faults/abstract_rule_width.sh"
command = "make eco1-check-abstract"
says = "FAIL held_clearance"

[[fault]]
name = "model_corner"
build = "FAULT_VIEWS=build/views_eco1 sh tests/faults/model_corner.sh"
command = "make eco1-check-models"
says = "FAIL clock_to_output/func/fast"

# The tied flop is the middle one by name, whose chain can move with the
# ECO's flops, so the line looked for is the simulator's count.
[[fault]]
name = "top_scan_in_tied"
build = "make -s fault-db FAULT_SCRIPT=tests/faults/scan_in_tied.tcl FAULT_DB=build/isb_top_eco1/final.odb"
command = "make eco1-check-scan-top"
says = "scan shift: 1 failures"

# The patch goes into rtl/, and the ECO's copy is made again from it.
[[fault]]
name = "pslverr_reset"
patch = "tests/faults/pslverr_reset.patch"
command = "make eco1-check-xprop"
says = "samples with an unknown control output after reset"
