# Hand-off views of isb_top from the final databases of both levels

VIEWS := build/views
VIEW_WORK := $(TOP)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
TOP_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/isb_top_$(mode)_$(corner).lib))
MODE_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/isb_top_$(mode).sdc)
VIEW_COPIES := $(VIEWS)/isb_top.gds $(VIEWS)/isb_top.v $(VIEWS)/isb_slice.v $(VIEWS)/isb_top.spef $(VIEWS)/isb_slice.spef
VIEW_FLAT := TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef SLICE_NETLIST=$(SLICE)/final.v \
	SLICE_SPEF=$(SLICE)/final.spef TOP_CLOCKS=tree
VIEW_TIMING := $(TOP)/final.v $(TOP)/final.spef $(SLICE)/final.v $(SLICE)/final.spef \
	checks/flat_design.tcl flow/slice/corners.tcl constraints/isb_top.sdc tools/tools.mk

.PHONY: views
views: $(VIEW_COPIES) $(VIEWS)/isb_top.lef $(TOP_MODELS) $(MODE_SDCS)
views $(VIEW_COPIES) $(VIEWS)/isb_top.lef $(TOP_MODELS) $(MODE_SDCS): private THREADS = 4

# layout, netlists and parasitics as signed off
# ASAP7 has one set of extraction rules, so each level has one SPEF.
define copy_view
$(VIEW_WORK)/stamps/copy_$(notdir $(2)).stamp: $(1)
$(2): $(VIEW_WORK)/stamps/copy_$(notdir $(2)).stamp
	@mkdir -p $$(@D)
	cp $(1) $$@.part
	mv $$@.part $$@
endef
$(eval $(call copy_view,$(TOP)/final.gds,$(VIEWS)/isb_top.gds))
$(eval $(call copy_view,$(TOP)/final.v,$(VIEWS)/isb_top.v))
$(eval $(call copy_view,$(SLICE)/final.v,$(VIEWS)/isb_slice.v))
$(eval $(call copy_view,$(TOP)/final.spef,$(VIEWS)/isb_top.spef))
$(eval $(call copy_view,$(SLICE)/final.spef,$(VIEWS)/isb_slice.spef))

# abstract
$(VIEW_WORK)/stamps/abstract.stamp: $(TOP)/final.odb $(SLICE)/views/isb_slice.lef flow/top/abstract.tcl \
	flow/top/held_tracks.tcl flow/kit.tcl tools/tools.mk
$(VIEWS)/isb_top.lef: $(VIEW_WORK)/stamps/abstract.stamp
	SLICE_LEF=$(SLICE)/views/isb_slice.lef $(PNR) flow/top/abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 \
		|| (tail -20 $(VIEW_WORK)/abstract.log; false)
	@grep "^abstract:" $(VIEW_WORK)/abstract.log

# timing models, one mode and corner a session
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/stamps/model_$(mode)_$(corner).stamp)): \
	$(VIEW_TIMING) flow/top/timing_model.tcl
$(TOP_MODELS): $(VIEWS)/isb_top_%.lib: $(VIEW_WORK)/stamps/model_%.stamp
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(VIEW_FLAT) \
		$(PNR) flow/top/timing_model.tcl > $(VIEW_WORK)/model_$*.log 2>&1 || (tail -20 $(VIEW_WORK)/model_$*.log; false)

# constraints of each mode
$(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/stamps/sdc_$(mode).stamp): $(VIEW_TIMING) flow/top/mode_sdc.tcl
$(MODE_SDCS): $(VIEWS)/isb_top_%.sdc: $(VIEW_WORK)/stamps/sdc_%.stamp
	SIGNOFF_MODE=$* $(VIEW_FLAT) $(PNR) flow/top/mode_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEW_WORK)/sdc_$*.log; false)
