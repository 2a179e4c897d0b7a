# ECO 1: stall counters on the routed release 1.2 top, released as 1.3

ECO := build/isb_top_eco1
ECO_VIEWS := build/views_eco1
ECO_CHECKS := build/checks_eco1

.PHONY: eco1-src eco1-synth eco1-gds eco1-views eco1-signoff eco1-own-checks eco1-early eco1-report-inputs

# patched copy of the sources
# The release's RTL, bench and model stay as they are. Each patch applies to
# a copy with patch -p1 from the copy's root, and a patch that does not apply
# exactly fails the step. The RTL patch is required, the bench and model
# patches are taken once they exist.
ECO_PATCHES := eco/stall_counters.patch $(wildcard eco/stall_bench.patch eco/stall_model.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO)/src/rtl/%,$(RTL))
ECO_BENCH := $(ECO)/src/tb/isb_tb.sv
ECO_MODEL := $(ECO)/src/model/isb_ref_model.sv
ECO_SIM_RTL := $(ECO)/src/rtl/isb_pkg.sv $(filter-out $(ECO)/src/rtl/isb_pkg.sv,$(ECO_RTL))

eco1-src: $(ECO_RTL) $(ECO_BENCH) $(ECO_MODEL)

$(ECO)/stamps/src.stamp: $(RTL) tb/isb_tb.sv model/isb_ref_model.sv $(ECO_PATCHES)
$(ECO_RTL) $(ECO_BENCH) $(ECO_MODEL) &: $(ECO)/stamps/src.stamp
	rm -rf $(ECO)/src.part
	mkdir -p $(ECO)/src.part/rtl $(ECO)/src.part/tb $(ECO)/src.part/model
	cp $(RTL) $(ECO)/src.part/rtl/
	cp tb/isb_tb.sv $(ECO)/src.part/tb/
	cp model/isb_ref_model.sv $(ECO)/src.part/model/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO)/src.part -i $(CURDIR)/$$patch || exit 1; \
	done
	@$(if $(wildcard eco/stall_bench.patch),,echo "eco1 sources: no eco/stall_bench.patch, so the bench is the locked tb/isb_tb.sv unchanged")
	@$(if $(wildcard eco/stall_model.patch),,echo "eco1 sources: no eco/stall_model.patch, so the model is the locked model/isb_ref_model.sv unchanged")
	rm -rf $(ECO)/src
	mv $(ECO)/src.part $(ECO)/src

# synthesis of the patched copy
# The release's script and constraints, with the slice as a black box.
eco1-synth: $(ECO)/synth/isb_top.v

$(ECO)/stamps/synth.stamp: $(ECO_RTL) tools/synth.tcl tools/tools.mk constraints/isb_top.sdc
$(ECO)/synth/isb_top.v: $(ECO)/stamps/synth.stamp
	SYNTH_FILES="$(ECO_SIM_RTL)" $(SYNTH) isb_top constraints/isb_top.sdc $(ECO)/synth isb_slice > $(ECO)/synth.log 2>&1 \
		|| (tail -20 $(ECO)/synth.log; false)
	@$(SYNTH_SUMMARY) $(ECO)/synth.log

# ECO stage
# It turns the routed top and the patched netlist into $(ECO)/final.*.
include flow/eco1/stage.mk

# GDS of the ECO top
# As for the top, the merge runs in the DEF's folder with a technology file
# of its own, and the slice comes from its release 1.2 GDS.
eco1-gds: $(ECO)/final.gds

$(ECO)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt $(SLICE)/views/isb_slice.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(ECO) --map-files $(wildcard $(TOP_KIT)/*.map)

$(ECO)/stamps/gds.stamp: $(ECO)/final.def $(ECO)/klayout.lyt $(SLICE)/final.gds
$(ECO)/final.gds: $(ECO)/stamps/gds.stamp
	cd $(ECO) && GDS_ALLOW_EMPTY='fakeregfile.*|fakeram.*' klayout -zz -rd design_name=isb_top \
		-rd in_def=final.def -rd in_files="$(TOP_GDS)" -rd seal_file= \
		-rd out_file=final.part.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; false)
	mv $(ECO)/final.part.gds $@

# views of release 1.3
# The view scripts of release 1.2, pointed at the ECO database and folders.
# The slice's netlist and SPEF are release 1.2's.
ECO_VIEW_WORK := $(ECO)/views
ECO_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/isb_top_$(mode)_$(corner).lib))
ECO_MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/isb_top_$(mode).sdc)
ECO_VIEW_COPIES := $(ECO_VIEWS)/isb_top.gds $(ECO_VIEWS)/isb_top.v $(ECO_VIEWS)/isb_slice.v \
	$(ECO_VIEWS)/isb_top.spef $(ECO_VIEWS)/isb_slice.spef
ECO_VIEW_FILES := $(ECO_VIEW_COPIES) $(ECO_VIEWS)/isb_top.lef $(ECO_MODELS) $(ECO_MODE_SDCS)
ECO_VIEW_PLACES := VIEW_DB=$(ECO)/final.odb VIEW_DIR=$(ECO_VIEWS) VIEW_WORK=$(ECO_VIEW_WORK)
ECO_VIEW_FLAT := TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final.spef SLICE_NETLIST=$(SLICE)/final.v \
	SLICE_SPEF=$(SLICE)/final.spef TOP_CLOCKS=tree
ECO_VIEW_TIMING := $(ECO)/final.v $(ECO)/final.spef $(SLICE)/final.v $(SLICE)/final.spef \
	checks/flat_design.tcl flow/slice/corners.tcl constraints/isb_top.sdc tools/tools.mk

eco1-views: $(ECO_VIEW_FILES)
eco1-views $(ECO_VIEW_FILES): private THREADS = 4

define eco1_copy_view
$(ECO_VIEW_WORK)/stamps/copy_$(notdir $(2)).stamp: $(1)
$(2): $(ECO_VIEW_WORK)/stamps/copy_$(notdir $(2)).stamp
	@mkdir -p $$(@D)
	cp $(1) $$@.part
	mv $$@.part $$@
endef
$(eval $(call eco1_copy_view,$(ECO)/final.gds,$(ECO_VIEWS)/isb_top.gds))
$(eval $(call eco1_copy_view,$(ECO)/final.v,$(ECO_VIEWS)/isb_top.v))
$(eval $(call eco1_copy_view,$(SLICE)/final.v,$(ECO_VIEWS)/isb_slice.v))
$(eval $(call eco1_copy_view,$(ECO)/final.spef,$(ECO_VIEWS)/isb_top.spef))
$(eval $(call eco1_copy_view,$(SLICE)/final.spef,$(ECO_VIEWS)/isb_slice.spef))

$(ECO_VIEW_WORK)/stamps/abstract.stamp: $(ECO)/final.odb $(SLICE)/views/isb_slice.lef flow/top/abstract.tcl \
	flow/top/held_tracks.tcl flow/kit.tcl tools/tools.mk
$(ECO_VIEWS)/isb_top.lef: $(ECO_VIEW_WORK)/stamps/abstract.stamp
	SLICE_LEF=$(SLICE)/views/isb_slice.lef $(ECO_VIEW_PLACES) $(PNR) flow/top/abstract.tcl > $(ECO_VIEW_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(ECO_VIEW_WORK)/abstract.log; false)
	@grep "^abstract:" $(ECO_VIEW_WORK)/abstract.log

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_WORK)/stamps/model_$(mode)_$(corner).stamp)): \
	$(ECO_VIEW_TIMING) flow/top/timing_model.tcl
$(ECO_MODELS): $(ECO_VIEWS)/isb_top_%.lib: $(ECO_VIEW_WORK)/stamps/model_%.stamp
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(ECO_VIEW_FLAT) $(ECO_VIEW_PLACES) \
		$(PNR) flow/top/timing_model.tcl > $(ECO_VIEW_WORK)/model_$*.log 2>&1 || (tail -20 $(ECO_VIEW_WORK)/model_$*.log; false)

$(foreach mode,$(VIEW_MODES),$(ECO_VIEW_WORK)/stamps/sdc_$(mode).stamp): $(ECO_VIEW_TIMING) flow/top/mode_sdc.tcl
$(ECO_MODE_SDCS): $(ECO_VIEWS)/isb_top_%.sdc: $(ECO_VIEW_WORK)/stamps/sdc_%.stamp
	SIGNOFF_MODE=$* $(ECO_VIEW_FLAT) $(ECO_VIEW_PLACES) $(PNR) flow/top/mode_sdc.tcl > $(ECO_VIEW_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(ECO_VIEW_WORK)/sdc_$*.log; false)

# own checks on the ECO database
# The release's check targets, pointed at the ECO's files by variables on a
# recursive make, so that the folders derived from CHECKS move with it and
# release 1.2's results stay. The start figures of the cell mix stay release
# 1.2's, because the ECO has no placement of its own. eco1-check-NAME runs
# one check, as the planted faults do, and ECO_CHECK_FLAGS passes make
# options that MAKEFLAGS leaves out (-o).
ECO_CLOCK_PINS ?= u_core_regs.g_stalls*
ECO_EVENT_REGISTERS ?= u_core_regs.g_stalls*event_q*
ECO_OWN_CHECKS := check-rules-top check-clock-tree check-flat-timing check-cell-mix check-gate-copies \
	check-abstract check-models check-scan-top check-xprop
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) TOP_FINAL=$(ECO)/final.odb TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final.spef \
	TOP_ABSTRACT=$(ECO_VIEWS)/isb_top.lef MODEL_VIEWS=$(ECO_VIEWS) SIM_RTL="$(ECO_SIM_RTL)" CLOCK_PINS='$(ECO_CLOCK_PINS)'
ECO_CHECK_FLAGS ?=

eco1-own-checks:
	$(MAKE) -k $(ECO_OWN_CHECKS) $(ECO_CHECK_VARS) $(ECO_CHECK_FLAGS)

eco1-check-%:
	$(MAKE) check-$* $(ECO_CHECK_VARS) $(ECO_CHECK_FLAGS)

# setup and hold of the stall event flops with the record and ready inputs
eco1-report-inputs:
	$(MAKE) report-inputs CHECKS=$(ECO_CHECKS) TOP_NETLIST=$(ECO)/final.v TOP_SPEF=$(ECO)/final.spef \
		INPUT_REGISTERS='$(ECO_EVENT_REGISTERS)'

# sign-off
# The ECO's configuration, then its own checks. The command runs here and not
# in the recursive make of the checks, because its planted faults run make
# again and would inherit that make's variables.
eco1-signoff: slice-gds slice-views eco1-synth eco1-gds eco1-views eco1-frozen
	$(SIGNOFF) run signoff/isb_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) eco1-own-checks

# early sign-off on the patched netlist
eco1-early: $(ECO)/synth/isb_top.v
	$(SIGNOFF) run signoff/isb_top_eco1.toml --early $<
