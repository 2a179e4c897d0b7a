# Top layout through global placement, on the slice's abstract and timing views

TOP_SETTINGS := flow/top/settings.tcl $(FLOW_COMMON) constraints/isb_top.sdc
TOP_TRACKS := flow/top/held_tracks.tcl flow/rules.tcl
SLICE_VIEWS := $(TOP)/slice

.PHONY: top-views top-place top-image

# slice views
# Each corner's view is written in a session of its own.
top-views: $(SLICE_VIEWS)/isb_slice_slow.lib $(SLICE_VIEWS)/isb_slice_fast.lib

$(TOP)/stamps/views.stamp: $(SLICE)/place.odb flow/top/views.tcl flow/top/settings.tcl flow/kit.tcl constraints/isb_slice.sdc
$(SLICE_VIEWS)/isb_slice.lef $(SLICE_VIEWS)/isb_slice_slow.lib &: $(TOP)/stamps/views.stamp
	@mkdir -p $(SLICE_VIEWS)
	CORNER=slow $(PNR) flow/top/views.tcl > $(TOP)/views_slow.log 2>&1 || (tail -20 $(TOP)/views_slow.log; false)
$(SLICE_VIEWS)/isb_slice_fast.lib: $(SLICE_VIEWS)/isb_slice_slow.lib
	CORNER=fast $(PNR) flow/top/views.tcl > $(TOP)/views_fast.log 2>&1 || (tail -20 $(TOP)/views_fast.log; false)

# top layout
top-place: $(TOP)/place.odb

$(TOP)/stamps/floorplan.stamp: $(TOP)/synth/isb_top.v $(SLICE_VIEWS)/isb_slice.lef $(SLICE_VIEWS)/isb_slice_slow.lib \
    flow/top/floorplan.tcl $(TOP_TRACKS) $(TOP_SETTINGS)
$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.stamp
	$(PNR) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; false)

$(TOP)/stamps/scan.stamp: $(TOP)/floorplan.odb flow/top/scan.tcl flow/scan_swap.tcl $(TOP_SETTINGS)
$(TOP)/scan.odb: $(TOP)/stamps/scan.stamp
	$(PNR) flow/top/scan.tcl > $(TOP)/scan.log 2>&1 || (tail -20 $(TOP)/scan.log; false)

$(TOP)/stamps/power.stamp: $(TOP)/scan.odb flow/top/power.tcl $(TOP_TRACKS) $(TOP_SETTINGS)
$(TOP)/power.odb: $(TOP)/stamps/power.stamp
	$(PNR) flow/top/power.tcl > $(TOP)/power.log 2>&1 || (tail -20 $(TOP)/power.log; false)

$(TOP)/stamps/place.stamp: $(TOP)/power.odb flow/top/place.tcl $(TOP_TRACKS) $(TOP_SETTINGS)
$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/stamps/place.stamp
	$(PNR) flow/top/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; false)
	@cat $(TOP)/reports/place_summary.txt

top-image: $(TOP)/place.png
$(TOP)/place.png: $(TOP)/place.def $(SLICE_VIEWS)/isb_slice.lef flow/top/image.tcl
	DEF=$< PNG=$@ SLICE_LEF=$(SLICE_VIEWS)/isb_slice.lef $(VIEW) flow/top/image.tcl > $(TOP)/image.log 2>&1
