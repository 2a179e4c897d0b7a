# Isbergues-BIN build

include tools/tools.mk

SLICE := build/isb_slice
TOP := build/isb_top
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/kit.tcl tools/tools.mk
VT_SWAP := flow/vt_swap.tcl checks/path_json.tcl
TRUNK_ECO := flow/trunk_eco.tcl flow/trunk_links.tcl flow/trunk_layers.tcl checks/trunk_pieces.tcl checks/wire_shapes.tcl tools/net_layers.tcl
SLICE_SETTINGS := flow/slice/settings.tcl $(FLOW_COMMON) constraints/isb_slice.sdc

include flow/top/top.mk
include flow/top/views.mk

.PHONY: all synth slice-synth top-synth slice-place slice-image slice-early top-early slice-gate ci FORCE
.DELETE_ON_ERROR:

all: slice-place top-synth

# content stamps
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a step reruns when an input's content changes and never for a
# newer date alone.
%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

FORCE:

# synthesis
synth: slice-synth top-synth
slice-synth: $(SLICE)/synth/isb_slice.v
top-synth: $(TOP)/synth/isb_top.v

$(SLICE)/stamps/synth.stamp: $(RTL) tools/synth.tcl tools/tools.mk constraints/isb_slice.sdc
$(SLICE)/synth/isb_slice.v: $(SLICE)/stamps/synth.stamp
	$(SYNTH) isb_slice constraints/isb_slice.sdc $(SLICE)/synth > $(SLICE)/synth.log 2>&1 || (tail -20 $(SLICE)/synth.log; false)
	@$(SYNTH_SUMMARY) $(SLICE)/synth.log

$(TOP)/stamps/synth.stamp: $(RTL) tools/synth.tcl tools/tools.mk constraints/isb_top.sdc
$(TOP)/synth/isb_top.v: $(TOP)/stamps/synth.stamp
	$(SYNTH) isb_top constraints/isb_top.sdc $(TOP)/synth isb_slice > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; false)
	@$(SYNTH_SUMMARY) $(TOP)/synth.log

# slice layout through global placement
slice-place: $(SLICE)/place.odb

$(SLICE)/stamps/floorplan.stamp: $(SLICE)/synth/isb_slice.v flow/slice/floorplan.tcl flow/fixed_pins.tcl flow/slice/pins.txt flow/rules.tcl $(SLICE_SETTINGS)
$(SLICE)/floorplan.odb: $(SLICE)/stamps/floorplan.stamp
	$(PNR) flow/slice/floorplan.tcl > $(SLICE)/floorplan.log 2>&1 || (tail -20 $(SLICE)/floorplan.log; false)

$(SLICE)/stamps/scan.stamp: $(SLICE)/floorplan.odb flow/slice/scan.tcl flow/scan_swap.tcl $(SLICE_SETTINGS)
$(SLICE)/scan.odb: $(SLICE)/stamps/scan.stamp
	$(PNR) flow/slice/scan.tcl > $(SLICE)/scan.log 2>&1 || (tail -20 $(SLICE)/scan.log; false)

$(SLICE)/stamps/power.stamp: $(SLICE)/scan.odb flow/slice/power.tcl $(SLICE_SETTINGS)
$(SLICE)/power.odb: $(SLICE)/stamps/power.stamp
	$(PNR) flow/slice/power.tcl > $(SLICE)/power.log 2>&1 || (tail -20 $(SLICE)/power.log; false)

$(SLICE)/stamps/place.stamp: $(SLICE)/power.odb flow/slice/place.tcl flow/rules.tcl flow/scan_stitch.tcl flow/macro_gates.tcl $(SLICE_SETTINGS)
$(SLICE)/place.odb $(SLICE)/place.def $(SLICE)/place_start.odb &: $(SLICE)/stamps/place.stamp
	$(PNR) flow/slice/place.tcl > $(SLICE)/place.log 2>&1 || (tail -20 $(SLICE)/place.log; false)
	@cat $(SLICE)/reports/place_summary.txt

# slice clock tree, routing and views
SLICE_STAGE := flow/slice/corners.tcl flow/slice/report.tcl flow/macro_gates.tcl flow/rules.tcl $(SLICE_SETTINGS)
slice-cts: $(SLICE)/cts.odb
slice-route: $(SLICE)/route.odb
slice-final: $(SLICE)/final.def
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/views/isb_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/isb_slice_$(corner).lib)

$(SLICE)/stamps/cts.stamp: $(SLICE)/place.odb flow/slice/cts.tcl flow/trunk_layers.tcl flow/gate_drivers.tcl flow/macro_gates.tcl $(SLICE_STAGE)
$(SLICE)/cts.odb $(SLICE)/cts.def &: $(SLICE)/stamps/cts.stamp
	$(PNR) flow/slice/cts.tcl > $(SLICE)/cts.log 2>&1 || (tail -20 $(SLICE)/cts.log; false)
	@cat $(SLICE)/reports/cts_summary.txt

$(SLICE)/stamps/route.stamp: $(SLICE)/cts.odb flow/slice/route.tcl flow/trunk_layers.tcl tools/net_layers.tcl $(SLICE_STAGE)
$(SLICE)/route.odb $(SLICE)/route.spef &: $(SLICE)/stamps/route.stamp
	$(PNR) flow/slice/route.tcl > $(SLICE)/route.log 2>&1 || (tail -20 $(SLICE)/route.log; false)
	@grep -E "GRT-9038|DRT-0199" $(SLICE)/route.log | tail -2
	@cat $(SLICE)/reports/route_summary.txt

$(SLICE)/stamps/finish.stamp: $(SLICE)/route.odb $(SLICE)/route.spef flow/slice/finish.tcl $(TRUNK_ECO) $(VT_SWAP) $(SLICE_STAGE)
$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.spef $(SLICE)/final.v &: $(SLICE)/stamps/finish.stamp
	$(PNR) flow/slice/finish.tcl > $(SLICE)/finish.log 2>&1 || (tail -20 $(SLICE)/finish.log; false)
	@cat $(SLICE)/reports/final_summary.txt

# GDS
# The technology file names its LEFs relative to the DEF's folder, and the
# merge runs there, or the signal vias are lost with a warning only. The
# memories have no layout in the kit and stay empty cells.
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram7_256x34.lef
SLICE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds

$(SLICE)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(SLICE_LEFS) --reference-dir $(SLICE) --map-files $(wildcard $(ASAP7)/*.map)

$(SLICE)/stamps/gds.stamp: $(SLICE)/final.def $(SLICE)/klayout.lyt
$(SLICE)/final.gds: $(SLICE)/stamps/gds.stamp
	cd $(SLICE) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=isb_slice \
		-rd in_def=final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= \
		-rd out_file=final.part.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; false)
	mv $(SLICE)/final.part.gds $@

# views for the top, one corner a session
VIEW_INPUTS := $(SLICE)/final.odb $(SLICE)/final.spef flow/slice/views.tcl flow/slice/corners.tcl $(SLICE_SETTINGS)
$(foreach corner,slow typical fast,$(SLICE)/stamps/views_$(corner).stamp): $(VIEW_INPUTS)

$(SLICE)/views/isb_slice_slow.lib $(SLICE)/views/isb_slice.lef &: $(SLICE)/stamps/views_slow.stamp
	CORNER=slow $(PNR) flow/slice/views.tcl > $(SLICE)/views_slow.log 2>&1 || (tail -20 $(SLICE)/views_slow.log; false)

$(SLICE)/views/isb_slice_typical.lib $(SLICE)/views/isb_slice_fast.lib: $(SLICE)/views/isb_slice_%.lib: $(SLICE)/stamps/views_%.stamp
	CORNER=$* $(PNR) flow/slice/views.tcl > $(SLICE)/views_$*.log 2>&1 || (tail -20 $(SLICE)/views_$*.log; false)

# slice timing sign-off on the final DEF
slice-signoff-timing: $(SLICE)/final.def $(SLICE)/final.gds
	$(SIGNOFF) run signoff/isb_slice.toml --only slack,clocks,electrical --out build/signoff/isb_slice-timing

slice-image: $(SLICE)/place.png
$(SLICE)/place.png: $(SLICE)/place.def flow/image.tcl
	DEF=$< PNG=$@ $(VIEW) flow/image.tcl > $(SLICE)/image.log 2>&1

# early sign-off on the placed slice and the synthesized top
slice-early: $(SLICE)/place.def
	$(SIGNOFF) run signoff/isb_slice.toml --early $<

top-early: $(TOP)/synth/isb_top.v
	$(SIGNOFF) run signoff/isb_top.toml --early $<

# placement gate, both modes
# The timer only warns about an object that a constraint names and cannot find,
# so the log is searched for those warnings as well.
GATE_MISSES := not found\.|does nothing:
slice-gate: $(SLICE)/place.odb
	@for mode in func shift; do \
	  SIGNOFF_MODE=$$mode GATE_SETTINGS=flow/slice/settings.tcl GATE_DB=$< \
	    $(PNR) flow/gate.tcl > $(SLICE)/gate_$$mode.log 2>&1; rc=$$?; \
	  grep -E "gate:|$(GATE_MISSES)" $(SLICE)/gate_$$mode.log; \
	  if [ $$rc -ne 0 ] || grep -qE "$(GATE_MISSES)" $(SLICE)/gate_$$mode.log; then \
	    echo "slice gate failed in $$mode"; exit 1; fi; \
	done

# document tables
# The pin and supply tables of the integration notes and the cell count by
# unit of the specification, both from the final top. TABLE_RUN names the run
# that made the database, and each generated file says so.
TABLE_RUN ?= release-1.0
TABLE_INPUTS := $(TOP)/final.odb $(TOP)/synth/isb_top.v $(SLICE)/views/isb_slice.lef $(SLICE)/views/isb_slice_slow.lib

.PHONY: doc-tables
doc-tables: doc/integration_pins.rst doc/unit_cells.rst
doc/integration_pins.rst doc/unit_cells.rst: private THREADS = 4

doc/integration_pins.rst: $(TABLE_INPUTS) flow/top/pin_table.tcl constraints/isb_top.sdc
	ODB=$(TOP)/final.odb OUT=$@ RUN=$(TABLE_RUN) $(PNR) flow/top/pin_table.tcl > $(TOP)/pin_table.log 2>&1 \
		|| (tail -20 $(TOP)/pin_table.log; false)
	@tail -1 $(TOP)/pin_table.log

doc/unit_cells.rst: $(TABLE_INPUTS) flow/top/unit_cells.tcl
	ODB=$(TOP)/final.odb NETLIST=$(TOP)/synth/isb_top.v OUT=$@ RUN=$(TABLE_RUN) $(PNR) flow/top/unit_cells.tcl \
		> $(TOP)/unit_cells.log 2>&1 || (tail -20 $(TOP)/unit_cells.log; false)
	@tail -1 $(TOP)/unit_cells.log

# continuous integration: every step, counted
ci:
	bash .ci/steps.sh

# own checks
# Equivalence, floorplan and scan targets, scan shift and a four-state run of
# the top. Each fails when it cannot run, and uses at most four threads.
include tools/checks.mk

CHECKS := build/checks
SLICE_PLACED ?= $(SLICE)/place.odb
SIM_RTL := rtl/isb_pkg.sv $(filter-out rtl/isb_pkg.sv,$(RTL))
MACRO_MODELS := macros/fakeram_256x64.v macros/fakeram7_256x34.v macros/fakeregfile_128x64.v
CHECK_TARGETS := equiv-slice equiv-top check-targets-slice check-scan-slice check-xprop

.PHONY: checks $(CHECK_TARGETS) check-scan-top
checks: $(CHECK_TARGETS)
$(CHECK_TARGETS) check-scan-top: private THREADS = 4

# equivalence with the RTL
# The slice is compared as placed, after scan swap and stitching, with
# scan_en held low and the scan outputs taken off both sides.
equiv-slice: $(SLICE_PLACED)
	@mkdir -p $(CHECKS)/isb_slice
	ODB=$< NETLIST=$(CHECKS)/isb_slice/functional.v DROP_PORTS='scan_out*' \
		$(PNR) checks/write_netlist.tcl > $(CHECKS)/isb_slice/functional.log 2>&1 \
		|| (tail -20 $(CHECKS)/isb_slice/functional.log; false)
	$(EQUIV_LEVEL) isb_slice $(CHECKS)/isb_slice/functional.v $(SLICE)/synth/stages $(CHECKS)/equiv/isb_slice

equiv-top: $(TOP)/synth/isb_top.v
	$(EQUIV_LEVEL) isb_top $< $(TOP)/synth/stages $(CHECKS)/equiv/isb_top

# floorplan and scan targets
check-targets-slice: $(SLICE_PLACED)
	@mkdir -p $(CHECKS)
	ODB=$< $(PNR) checks/targets.tcl > $(CHECKS)/targets_slice.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL) |^targets:" $(CHECKS)/targets_slice.log || tail -20 $(CHECKS)/targets_slice.log; \
		exit $$status

# cell models for simulation
$(CHECKS)/models/cells.f: checks/cell_models.py
	python3 checks/cell_models.py $(@D)

# scan shift through every chain of the placed slice
check-scan-slice: $(SLICE_PLACED) $(CHECKS)/models/cells.f checks/scan_shift/scan_shift_tb.sv checks/scan_shift/scan_shift_check.sv
	@mkdir -p $(CHECKS)/scan_shift
	ODB=$< NETLIST=$(CHECKS)/scan_shift/isb_slice.v $(PNR) checks/write_netlist.tcl \
		> $(CHECKS)/scan_shift/netlist.log 2>&1 || (tail -20 $(CHECKS)/scan_shift/netlist.log; false)
	{ cat $(CHECKS)/models/cells.f; printf -- '-v %s\n' $(abspath $(MACRO_MODELS)); \
		printf '%s\n' $(abspath $(CHECKS)/scan_shift/isb_slice.v checks/scan_shift/scan_shift_check.sv checks/scan_shift/scan_shift_tb.sv); \
		} > $(CHECKS)/scan_shift/files.f
	flops=$$(grep -c '^ *SDFH' $(CHECKS)/scan_shift/isb_slice.v); \
		cd $(CHECKS)/scan_shift && $(SIM_CELLS) -f files.f --top scan_shift_tb +flops=$$flops > sim.log 2>&1; \
		status=$$?; grep -E "^chain |^scan shift|^chains|ERROR" sim.log || tail -20 sim.log; \
		[ $$status -eq 0 ] && grep -q "^scan shift: PASS" sim.log

# four-state run of the top's RTL
check-xprop: $(SIM_RTL) $(MACRO_MODELS) $(CHECKS)/models/cells.f checks/xprop/xprop_tb.sv
	@mkdir -p $(CHECKS)/xprop
	{ cat $(CHECKS)/models/cells.f; printf -- '-v %s\n' $(abspath $(MACRO_MODELS)); \
		printf '%s\n' $(abspath $(SIM_RTL) checks/xprop/xprop_tb.sv); } > $(CHECKS)/xprop/files.f
	cd $(CHECKS)/xprop && $(SIM_CELLS) -f files.f --top xprop_tb > sim.log 2>&1; \
		status=$$?; grep -E "^xprop|ERROR|rec_ready" sim.log || tail -20 sim.log; \
		[ $$status -eq 0 ] && grep -q "^xprop: PASS" sim.log

# layout checks
# Product rules, flat timing, the clock tree and the cell mix of the final
# databases. TOP_STAGE=place runs the two timing checks on the placed top
# with ideal clocks before it is routed, and they fail on that account.
TOP_STAGE ?= final
SLICE_FINAL ?= $(SLICE)/final.odb
SLICE_NETLIST ?= $(SLICE)/final.v
SLICE_SPEF ?= $(SLICE)/final.spef
SLICE_ABSTRACT ?= $(SLICE)/views/isb_slice.lef
TOP_FINAL ?= $(TOP)/final.odb
ifeq ($(TOP_STAGE),place)
TOP_PLACED ?= $(TOP)/place.odb
TOP_NETLIST ?= $(CHECKS)/flat/isb_top_place.v
TOP_SPEF ?= $(CHECKS)/flat/isb_top_place.spef
TOP_CLOCKS := ideal
else
TOP_NETLIST ?= $(TOP)/final.v
TOP_SPEF ?= $(TOP)/final.spef
TOP_CLOCKS := tree
endif
FLAT_INPUTS := TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) SLICE_NETLIST=$(SLICE_NETLIST) \
	SLICE_SPEF=$(SLICE_SPEF) TOP_CLOCKS=$(TOP_CLOCKS)
LAYOUT_CHECKS := check-rules-slice check-rules-top check-clock-tree check-flat-timing check-reset-paths check-cell-mix check-gate-copies
VIEW_CHECKS := check-abstract check-models
TOP_ABSTRACT ?= $(VIEWS)/isb_top.lef
MODEL_VIEWS ?= $(VIEWS)
RESULT_LINES := "^(PASS|FAIL) |^[a-z ]+: [0-9]+ passed"

.PHONY: layout-checks $(LAYOUT_CHECKS) $(VIEW_CHECKS)
layout-checks: $(LAYOUT_CHECKS)
$(LAYOUT_CHECKS) $(VIEW_CHECKS): private THREADS = 4

# product rules on the routed databases
check-rules-slice: $(SLICE_FINAL)
	@mkdir -p $(CHECKS)
	ODB=$< LEVEL=slice $(PNR) checks/rules.tcl > $(CHECKS)/rules_slice.log 2>&1; status=$$?; \
		grep -E $(RESULT_LINES) $(CHECKS)/rules_slice.log || tail -20 $(CHECKS)/rules_slice.log; \
		exit $$status

check-rules-top: $(TOP_FINAL) $(SLICE_ABSTRACT)
	@mkdir -p $(CHECKS)
	ODB=$< LEVEL=top SLICE_LEF=$(SLICE_ABSTRACT) $(PNR) checks/rules.tcl > $(CHECKS)/rules_top.log 2>&1; status=$$?; \
		grep -E $(RESULT_LINES) $(CHECKS)/rules_top.log || tail -20 $(CHECKS)/rules_top.log; \
		exit $$status

# product rules on a chip's layout over the block
# It needs a chip database, so it is not part of own-checks. Without CHIP_DB
# and BLOCK it fails on reading.
CHIP_DB ?=
BLOCK ?=
.PHONY: check-rules-chip
check-rules-chip: private THREADS = 4
check-rules-chip:
	@mkdir -p $(CHECKS)
	CHIP_DB=$(CHIP_DB) BLOCK=$(BLOCK) $(PNR) checks/rules_chip.tcl > $(CHECKS)/rules_chip.log 2>&1; status=$$?; \
		grep -E $(RESULT_LINES) $(CHECKS)/rules_chip.log || tail -20 $(CHECKS)/rules_chip.log; \
		exit $$status

# placed top for the timing checks
$(CHECKS)/flat/isb_top_place.v $(CHECKS)/flat/isb_top_place.spef &: $(TOP_PLACED) checks/placed_top.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$(CHECKS)/flat/isb_top_place.v SPEF=$(CHECKS)/flat/isb_top_place.spef \
		$(PNR) checks/placed_top.tcl > $(CHECKS)/flat/placed_top.log 2>&1 || (tail -20 $(CHECKS)/flat/placed_top.log; false)

# insertion and skew over both levels at SS
# CLOCK_PINS lists instance patterns whose clock pins are printed as well.
CLOCK_PINS ?=
check-clock-tree: $(TOP_NETLIST) $(TOP_SPEF) $(SLICE_NETLIST) $(SLICE_SPEF)
	@mkdir -p $(CHECKS)/flat
	CLOCK_PINS='$(CLOCK_PINS)' $(FLAT_INPUTS) $(PNR) checks/clock_tree.tcl > $(CHECKS)/flat/clock_tree.log 2>&1; status=$$?; \
		grep -E $(RESULT_LINES)"|^(clock|macro) pin " $(CHECKS)/flat/clock_tree.log || tail -20 $(CHECKS)/flat/clock_tree.log; \
		exit $$status

# flat setup and hold, each mode in a session of its own
check-flat-timing: $(TOP_NETLIST) $(TOP_SPEF) $(SLICE_NETLIST) $(SLICE_SPEF)
	@mkdir -p $(CHECKS)/flat
	@status=0; for mode in func shift; do \
		SIGNOFF_MODE=$$mode $(FLAT_INPUTS) $(PNR) checks/flat_timing.tcl > $(CHECKS)/flat/timing_$$mode.log 2>&1 || status=1; \
		grep -E $(RESULT_LINES) $(CHECKS)/flat/timing_$$mode.log || { tail -20 $(CHECKS)/flat/timing_$$mode.log; status=1; }; \
	done; exit $$status

# reset pins into their synchronizers' first stages only, at the top in func
check-reset-paths: $(TOP_NETLIST) $(TOP_SPEF)
	@mkdir -p $(CHECKS)/flat
	SLICE_VIEWS=$(SLICE_VIEWS) $(FLAT_INPUTS) $(PNR) checks/reset_paths.tcl > $(CHECKS)/flat/reset_paths.log 2>&1; status=$$?; \
		grep -E "^(reset paths|FAIL)" $(CHECKS)/flat/reset_paths.log || tail -20 $(CHECKS)/flat/reset_paths.log; \
		exit $$status

# worst paths, flat and at the top on the slice's views
# A report, not a check. Its inputs are not prerequisites, so that it never
# starts a layout run, and a missing one fails it instead.
SLICE_VIEWS ?= $(SLICE)/views
PATHS := $(CHECKS)/paths
PATH_RUNS := flat_func flat_shift top_func_slow top_func_fast top_shift_slow top_shift_fast

.PHONY: report-paths
report-paths: private THREADS = 4
report-paths:
	@mkdir -p $(PATHS)
	@status=0; for run in $(PATH_RUNS); do \
		set -- $$(echo $$run | tr _ ' '); \
		LEVEL=$$1 SIGNOFF_MODE=$$2 CORNER=$$3 PATHS_REPORT=$(PATHS)/$$run.rpt SLICE_VIEWS=$(SLICE_VIEWS) $(FLAT_INPUTS) \
			$(PNR) checks/worst_paths.tcl > $(PATHS)/$$run.log 2>&1 || status=1; \
		grep -E "^(check|setup|hold|FAIL|worst paths:) " $(PATHS)/$$run.log || { tail -20 $(PATHS)/$$run.log; status=1; }; \
	done; exit $$status

# failing endpoints by class
# A report, not a check, on the same inputs as report-paths. CLASS_SLACK (ps)
# lists endpoints up to that slack as well.
CLASS_SLACK ?= 0
CLASS_RUNS := flat_func_slow_setup flat_func_fast_hold flat_shift_fast_hold top_func_slow_setup top_func_fast_hold \
	slice_func_slow_setup slice_func_fast_hold
.PHONY: report-classes
report-classes: private THREADS = 4
report-classes:
	@mkdir -p $(PATHS)
	@status=0; for run in $(CLASS_RUNS); do \
		set -- $$(echo $$run | tr _ ' '); \
		LEVEL=$$1 SIGNOFF_MODE=$$2 CORNER=$$3 CHECK=$$4 SLACK_MAX=$(CLASS_SLACK) CLASSES_REPORT=$(PATHS)/classes_$$run.txt \
			SLICE_VIEWS=$(SLICE_VIEWS) $(FLAT_INPUTS) \
			$(PNR) checks/endpoint_classes.tcl > $(PATHS)/classes_$$run.log 2>&1 || status=1; \
		grep -E "^(setup|hold|FAIL|endpoint classes:) " $(PATHS)/classes_$$run.log || { tail -20 $(PATHS)/classes_$$run.log; status=1; }; \
	done; exit $$status

# record and raster ready inputs, setup at SS and hold at FF, flat and at the top alone
# INPUT_REGISTERS lists register patterns whose D pins are reported as well.
INPUT_REGISTERS ?=
.PHONY: report-inputs
report-inputs: private THREADS = 4
report-inputs:
	@mkdir -p $(PATHS)
	@status=0; for run in flat_slow flat_fast top_slow top_fast; do \
		set -- $$(echo $$run | tr _ ' '); \
		LEVEL=$$1 CORNER=$$2 SLICE_VIEWS=$(SLICE_VIEWS) INPUT_REGISTERS='$(INPUT_REGISTERS)' $(FLAT_INPUTS) \
			$(PNR) checks/input_ports.tcl > $(PATHS)/inputs_$$run.log 2>&1 || status=1; \
		grep -E "^(setup|hold|FAIL|input ports:|registers:) " $(PATHS)/inputs_$$run.log || { tail -20 $(PATHS)/inputs_$$run.log; status=1; }; \
	done; exit $$status

# leakage that the LVT cells add, each level's final database at TT
.PHONY: report-vt-leakage
report-vt-leakage: private THREADS = 4
report-vt-leakage:
	@mkdir -p $(CHECKS)
	@status=0; for level in slice top; do \
		odb=$$( [ $$level = slice ] && echo $(SLICE_FINAL) || echo $(TOP_FINAL) ); \
		ODB=$$odb LEVEL=$$level SLICE_VIEWS=$(SLICE_VIEWS) $(PNR) checks/vt_leakage.tcl > $(CHECKS)/vt_leakage_$$level.log 2>&1 || status=1; \
		grep -E "^(vt leakage|FAIL)" $(CHECKS)/vt_leakage_$$level.log || { tail -20 $(CHECKS)/vt_leakage_$$level.log; status=1; }; \
	done; exit $$status

# power split of the slice, the top and the block from their sign-off reports
# A report, not a check, on the sign-off folders as they stand. POWER_SHARES names
# a workload log with the probe bench's clocked shares, POWER_RST a file for the
# split as reStructuredText, POWER_RUNS the runs that made the reports
# (isb_slice=RUN isb_top=RUN) and POWER_TITLE the first words of its title.
POWER_SLICE ?= build/signoff/isb_slice
POWER_TOP ?= build/signoff/isb_top
POWER_SHARES ?=
POWER_RST ?=
POWER_RUNS ?=
# POWER_NOTE is a paragraph under that title. Both reach the script through the
# environment, so that quotes in them need no escaping.
POWER_TITLE ?= Power
POWER_NOTE ?=
export POWER_TITLE POWER_NOTE
.PHONY: report-power
report-power:
	python3 checks/power_split.py $(POWER_SLICE) $(POWER_TOP) $(if $(POWER_SHARES),--shares $(POWER_SHARES)) \
		$(if $(POWER_RST),--rst $(POWER_RST)) $(foreach run,$(POWER_RUNS),--run $(run)) \
		--title "$$POWER_TITLE" --note "$$POWER_NOTE"

# pin tables of the floorplans, written from a routed level (release 1.2's
# for the tables in flow/): make pin-tables PIN_SOURCE=.. PIN_SLICE_DB=..
# PIN_TOP_DB=..
PIN_SOURCE ?= the routed levels of this build
PIN_SLICE_DB ?= $(SLICE_FINAL)
PIN_TOP_DB ?= $(TOP_FINAL)
.PHONY: pin-tables
pin-tables: private THREADS = 2
pin-tables:
	ODB=$(PIN_SLICE_DB) OUT=flow/slice/pins.txt SOURCE="$(PIN_SOURCE)" $(PNR) flow/pin_places.tcl
	ODB=$(PIN_TOP_DB) OUT=flow/top/pins.txt SOURCE="$(PIN_SOURCE)" $(PNR) flow/pin_places.tcl

# memory clock gates and their branch buffers of each final level, as
# shapes for the DRC window lookup (checks/drc_windows.py --shapes)
.PHONY: macro-gate-cells
macro-gate-cells: private THREADS = 2
macro-gate-cells: $(SLICE_FINAL) $(TOP_FINAL)
	@mkdir -p $(CHECKS)
	ODB=$(SLICE_FINAL) OUT=$(CHECKS)/macro_gate_cells_slice.txt $(PNR) checks/macro_gate_cells.tcl \
		> $(CHECKS)/macro_gate_cells_slice.log 2>&1 || (tail -20 $(CHECKS)/macro_gate_cells_slice.log; false)
	ODB=$(TOP_FINAL) OUT=$(CHECKS)/macro_gate_cells_top.txt $(PNR) checks/macro_gate_cells.tcl \
		> $(CHECKS)/macro_gate_cells_top.log 2>&1 || (tail -20 $(CHECKS)/macro_gate_cells_top.log; false)
	@tail -q -n 1 $(CHECKS)/macro_gate_cells_slice.log $(CHECKS)/macro_gate_cells_top.log

# Vt mix, utilization and channels
# Utilization is judged on the placed databases, where the specification's
# figures are starting figures, and the final one is only printed.
SLICE_START ?= $(SLICE)/place_start.odb
TOP_START ?= $(TOP)/place_start.odb
check-cell-mix: $(SLICE_START) $(TOP_START) $(SLICE_FINAL) $(TOP_FINAL) $(SLICE_ABSTRACT)
	@mkdir -p $(CHECKS)
	@status=0; for level in slice top; do for stage in start final; do \
		case $$level-$$stage in \
			slice-start) odb=$(SLICE_START) ;; slice-final) odb=$(SLICE_FINAL) ;; \
			top-start) odb=$(TOP_START) ;; top-final) odb=$(TOP_FINAL) ;; \
		esac; \
		log=$(CHECKS)/cell_mix_$${level}_$$stage.log; \
		ODB=$$odb LEVEL=$$level STAGE=$$stage SLICE_LEF=$(SLICE_ABSTRACT) $(PNR) checks/cell_mix.tcl > $$log 2>&1 || status=1; \
		grep -E $(RESULT_LINES)"|^final utilization:" $$log || { tail -20 $$log; status=1; }; \
	done; done; exit $$status

# copies of the top's clock gates against their gates
check-gate-copies: $(TOP_FINAL)
	@mkdir -p $(CHECKS)
	ODB=$< $(PNR) checks/gate_copies.tcl > $(CHECKS)/gate_copies.log 2>&1; status=$$?; \
		grep -E $(RESULT_LINES)"|^gate copies found" $(CHECKS)/gate_copies.log || tail -20 $(CHECKS)/gate_copies.log; \
		exit $$status

# the top's abstract against the routed top, and two nets routed across it
check-abstract: $(TOP_FINAL) $(TOP_ABSTRACT) $(SLICE_ABSTRACT)
	@mkdir -p $(CHECKS)/abstract_route
	@status=0; \
	ODB=$(TOP_FINAL) ABSTRACT=$(TOP_ABSTRACT) SLICE_LEF=$(SLICE_ABSTRACT) $(PNR) checks/abstract.tcl > $(CHECKS)/abstract.log 2>&1 || status=1; \
	grep -E $(RESULT_LINES) $(CHECKS)/abstract.log || { tail -20 $(CHECKS)/abstract.log; status=1; }; \
	ABSTRACT=$(TOP_ABSTRACT) WORK=$(CHECKS)/abstract_route $(PNR) checks/abstract_route.tcl > $(CHECKS)/abstract_route.log 2>&1 || status=1; \
	grep -E $(RESULT_LINES) $(CHECKS)/abstract_route.log || { tail -20 $(CHECKS)/abstract_route.log; status=1; }; \
	exit $$status

# timing models against flat timing at SS and FF, one mode and corner a session
MODEL_PORTS := $(CHECKS)/model_ports
check-models: $(foreach mode,func shift,$(foreach corner,slow fast,$(MODEL_VIEWS)/isb_top_$(mode)_$(corner).lib)) \
		$(TOP_NETLIST) $(TOP_SPEF) $(SLICE_NETLIST) $(SLICE_SPEF)
	@mkdir -p $(MODEL_PORTS)
	@rm -f $(MODEL_PORTS)/*.txt
	@for mode in func shift; do for corner in slow fast; do \
		SIGNOFF_MODE=$$mode CORNER=$$corner MODEL_SIDE=flat PORTS=$(MODEL_PORTS)/flat_$${mode}_$$corner.txt $(FLAT_INPUTS) \
			$(PNR) checks/model_ports.tcl > $(MODEL_PORTS)/flat_$${mode}_$$corner.log 2>&1 || tail -5 $(MODEL_PORTS)/flat_$${mode}_$$corner.log; \
		SIGNOFF_MODE=$$mode CORNER=$$corner MODEL_SIDE=model PORTS=$(MODEL_PORTS)/model_$${mode}_$$corner.txt \
			MODEL=$(MODEL_VIEWS)/isb_top_$${mode}_$$corner.lib \
			$(PNR) checks/model_ports.tcl > $(MODEL_PORTS)/model_$${mode}_$$corner.log 2>&1 || tail -5 $(MODEL_PORTS)/model_$${mode}_$$corner.log; \
	done; done
	tclsh checks/models.tcl $(MODEL_PORTS) > $(CHECKS)/models.log 2>&1; status=$$?; \
		grep -E $(RESULT_LINES) $(CHECKS)/models.log || tail -20 $(CHECKS)/models.log; \
		exit $$status

# scan shift through every chain of the final top and its slices
# The top's chains run through the slices' own chains and the plain pin
# registers of the scan stage, which count as flops of the chains.
SCAN_TOP := $(CHECKS)/scan_shift_top
check-scan-top: $(TOP_FINAL) $(SLICE_FINAL) $(CHECKS)/models/cells.f checks/scan_shift/scan_shift_top_tb.sv checks/scan_shift/scan_shift_check.sv
	@mkdir -p $(SCAN_TOP)
	ODB=$(TOP_FINAL) NETLIST=$(SCAN_TOP)/isb_top.v $(PNR) checks/write_netlist.tcl \
		> $(SCAN_TOP)/top_netlist.log 2>&1 || (tail -20 $(SCAN_TOP)/top_netlist.log; false)
	ODB=$(SLICE_FINAL) NETLIST=$(SCAN_TOP)/isb_slice.v $(PNR) checks/write_netlist.tcl \
		> $(SCAN_TOP)/slice_netlist.log 2>&1 || (tail -20 $(SCAN_TOP)/slice_netlist.log; false)
	{ cat $(CHECKS)/models/cells.f; printf -- '-v %s\n' $(abspath $(MACRO_MODELS)); \
		printf '%s\n' $(abspath $(SCAN_TOP)/isb_slice.v $(SCAN_TOP)/isb_top.v checks/scan_shift/scan_shift_check.sv checks/scan_shift/scan_shift_top_tb.sv); \
		} > $(SCAN_TOP)/files.f
	top=$$(grep -c '^ *SDFH' $(SCAN_TOP)/isb_top.v); stage=$$(grep -cE '^ *DFF[^ ]* .u_scan_stage' $(SCAN_TOP)/isb_top.v); \
		slice=$$(grep -c '^ *SDFH' $(SCAN_TOP)/isb_slice.v); flops=$$((top + stage + 4 * slice)); \
		echo "chain flops: $$top top, $$stage scan stage, 4 x $$slice slice"; \
		cd $(SCAN_TOP) && $(SIM_CELLS) -f files.f --top scan_shift_top_tb +flops=$$flops > sim.log 2>&1; \
		status=$$?; grep -E "^chain |^scan shift|^chains|ERROR" sim.log || tail -20 sim.log; \
		[ $$status -eq 0 ] && grep -q "^scan shift: PASS" sim.log

# planted faults
# A fault of the sign-off runs damages a built database in place, in the
# sign-off's copy of the build, with a script of tests/faults.
FAULT_SCRIPT ?=
FAULT_DB ?=
FAULT_LOG = build/faults/$(basename $(notdir $(FAULT_SCRIPT))).log
.PHONY: fault-db
fault-db: private THREADS = 4
fault-db:
	@mkdir -p build/faults
	FAULT_DB=$(FAULT_DB) $(PNR) $(FAULT_SCRIPT) > $(FAULT_LOG) 2>&1 || (tail -20 $(FAULT_LOG); false)
	@grep "^fault:" $(FAULT_LOG)

# sign-off
# The sign-off command on the slice and then on the top, which needs the
# slice's passing run on the same GDS, then the own checks on the final
# databases: product rules, clock tree and flat timing over both levels, cell
# mix, the top's abstract and timing models against the routed top, scan shift
# through every chain of each level and the four-state run. The top's views
# are built first, because the planted faults of the view checks are run in a
# copy of the build.
.PHONY: signoff own-checks
# SIGNOFF_FLAGS passes --record or --release, and SIGNOFF_JOBS the cores of each run.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 10
signoff: slice-gds slice-views top-gds views
	$(SIGNOFF) run signoff/isb_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/isb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks

own-checks:
	$(MAKE) -k layout-checks $(VIEW_CHECKS) check-scan-top check-xprop check-scan-slice SLICE_PLACED=$(SLICE_FINAL)
