# ECO 1 stage: the changed logic by equivalence, the patched cones, and the
# ECO on the release's routed top, which it reads and never writes

include tools/eco.mk

ECO ?= build/isb_top_eco1
ECO_SETTINGS := flow/eco1/settings.tcl $(TOP_SETTINGS)

.PHONY: eco1-diff eco1-cones eco1-final eco1-frozen eco1-liberty-arcs eco1-image
eco1-diff: $(ECO)/diff/changed.txt
eco1-cones: $(ECO)/cones.tcl
eco1-final: $(ECO)/final.def

# registers and clock gate enables that differ from the release
$(ECO)/stamps/diff.stamp: $(TOP)/synth/isb_top.v $(ECO)/synth/isb_top.v tools/eco/diff.py
$(ECO)/diff/changed.txt: $(ECO)/stamps/diff.stamp
	$(ECO_DIFF) $(TOP)/synth/isb_top.v $(ECO)/synth/isb_top.v $(ECO)/diff \
		$(ECO)/src/rtl/isb_pkg.sv $$(ls $(ECO)/src/rtl/*.sv | grep -v /isb_pkg.sv) \
		> $(ECO)/diff.log 2>&1 || (tail -20 $(ECO)/diff.log; false)
	@tail -1 $(ECO)/diff.log

# the patched netlist's cones of that logic and of the new registers
$(ECO)/stamps/cones.stamp: $(ECO)/synth/isb_top.v $(ECO)/diff/changed.txt $(SLICE)/views/isb_slice.lef flow/eco1/cones.tcl $(ECO_SETTINGS)
$(ECO)/cones.tcl: $(ECO)/stamps/cones.stamp
	$(PNR) flow/eco1/cones.tcl > $(ECO)/cones.log 2>&1 || (tail -20 $(ECO)/cones.log; false)
	@grep "^cones:" $(ECO)/cones.log

# the ECO on the routed top
$(ECO)/stamps/eco.stamp: $(TOP)/final.odb $(TOP)/final.spef $(ECO)/cones.tcl flow/eco1/eco.tcl $(TOP_STAGE) $(ECO_SETTINGS)
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/reports/eco_removed.txt $(ECO)/reports/eco_added.txt $(ECO)/reports/eco_cells.txt &: $(ECO)/stamps/eco.stamp
	$(PNR) flow/eco1/eco.tcl > $(ECO)/eco.log 2>&1 || (tail -20 $(ECO)/eco.log; false)
	@grep -E "^eco" $(ECO)/eco.log
	@cat $(ECO)/reports/final_summary.txt

# the sign-off's frozen table from the cells that the stage removed
# The sign-off includes the committed copy, signoff/isb_top_eco1_frozen.toml,
# and its rebuilt check holds that copy to this one.
eco1-frozen: $(ECO)/frozen.toml
$(ECO)/stamps/frozen.stamp: $(ECO)/reports/eco_removed.txt flow/eco1/frozen_toml.tcl
$(ECO)/frozen.toml: $(ECO)/stamps/frozen.stamp
	tclsh flow/eco1/frozen_toml.tcl $(ECO)/reports/eco_removed.txt $@

# the raster ready inputs' arcs in release 1.3's models against release 1.2's
# A report, not a check: it reads both releases' views and fails only when
# a pin is missing from both.
ECO_ARC_PINS := ras0_ready ras1_ready ras2_ready ras3_ready
eco1-liberty-arcs:
	@mkdir -p $(ECO)/reports
	@status=0; for view in func_slow func_typical func_fast shift_slow shift_typical shift_fast; do \
		echo "== $$view"; \
		python3 checks/liberty_arcs.py $(VIEWS)/isb_top_$$view.lib $(ECO_VIEWS)/isb_top_$$view.lib $(ECO_ARC_PINS) || status=1; \
	done > $(ECO)/reports/liberty_arcs.txt; \
	grep -E "^==|largest change of any|FAIL|only in" $(ECO)/reports/liberty_arcs.txt; exit $$status

# picture of the west region with the new cells, for the documents
eco1-image: doc/images/isb_top_eco1_west.png
doc/images/isb_top_eco1_west.png: $(ECO)/final.def $(ECO)/reports/eco_added.txt flow/eco1/image.tcl
	DEF=$(ECO)/final.def PNG=$@ ADDED=$(ECO)/reports/eco_added.txt SLICE_LEF=$(SLICE)/views/isb_slice.lef \
		$(VIEW_GUI) flow/eco1/image.tcl > $(ECO)/image.log 2>&1 || (tail -20 $(ECO)/image.log; false)
	@grep "^image:" $(ECO)/image.log
