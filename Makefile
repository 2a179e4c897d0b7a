# Isbergues-BIN build

include tools/tools.mk

SLICE := build/isb_slice
TOP := build/isb_top
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/kit.tcl tools/tools.mk
SLICE_SETTINGS := flow/slice/settings.tcl $(FLOW_COMMON) constraints/isb_slice.sdc

include flow/top/top.mk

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

$(SLICE)/stamps/floorplan.stamp: $(SLICE)/synth/isb_slice.v flow/slice/floorplan.tcl flow/rules.tcl $(SLICE_SETTINGS)
$(SLICE)/floorplan.odb: $(SLICE)/stamps/floorplan.stamp
	$(PNR) flow/slice/floorplan.tcl > $(SLICE)/floorplan.log 2>&1 || (tail -20 $(SLICE)/floorplan.log; false)

$(SLICE)/stamps/scan.stamp: $(SLICE)/floorplan.odb flow/slice/scan.tcl flow/scan_swap.tcl $(SLICE_SETTINGS)
$(SLICE)/scan.odb: $(SLICE)/stamps/scan.stamp
	$(PNR) flow/slice/scan.tcl > $(SLICE)/scan.log 2>&1 || (tail -20 $(SLICE)/scan.log; false)

$(SLICE)/stamps/power.stamp: $(SLICE)/scan.odb flow/slice/power.tcl $(SLICE_SETTINGS)
$(SLICE)/power.odb: $(SLICE)/stamps/power.stamp
	$(PNR) flow/slice/power.tcl > $(SLICE)/power.log 2>&1 || (tail -20 $(SLICE)/power.log; false)

$(SLICE)/stamps/place.stamp: $(SLICE)/power.odb flow/slice/place.tcl flow/rules.tcl flow/scan_stitch.tcl $(SLICE_SETTINGS)
$(SLICE)/place.odb $(SLICE)/place.def &: $(SLICE)/stamps/place.stamp
	$(PNR) flow/slice/place.tcl > $(SLICE)/place.log 2>&1 || (tail -20 $(SLICE)/place.log; false)
	@cat $(SLICE)/reports/place_summary.txt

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

# continuous integration: every step, counted
ci:
	bash .ci/steps.sh
