# Top layout on the routed slice's abstract and timing views

TOP_SETTINGS := flow/top/settings.tcl $(FLOW_COMMON) constraints/isb_top.sdc
TOP_TRACKS := flow/top/held_tracks.tcl flow/rules.tcl
SLICE_VIEW_FILES := $(SLICE)/views/isb_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/isb_slice_$(corner).lib)

.PHONY: top-place top-cts top-route top-final top-gds top-signoff-timing top-image final-images top-clock-report top-hold-classes

include tools/place.mk

# top layout
top-place: $(TOP)/place.odb

$(TOP)/stamps/floorplan.stamp: $(TOP)/synth/isb_top.v $(SLICE_VIEW_FILES) flow/top/floorplan.tcl flow/fixed_pins.tcl flow/top/pins.txt $(TOP_TRACKS) $(TOP_SETTINGS)
$(TOP)/floorplan.odb: $(TOP)/stamps/floorplan.stamp
	$(PNR) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; false)

$(TOP)/stamps/scan.stamp: $(TOP)/floorplan.odb flow/top/scan.tcl flow/scan_swap.tcl $(TOP_SETTINGS)
$(TOP)/scan.odb: $(TOP)/stamps/scan.stamp
	$(PNR) flow/top/scan.tcl > $(TOP)/scan.log 2>&1 || (tail -20 $(TOP)/scan.log; false)

$(TOP)/stamps/power.stamp: $(TOP)/scan.odb flow/top/power.tcl $(TOP_TRACKS) $(TOP_SETTINGS)
$(TOP)/power.odb: $(TOP)/stamps/power.stamp
	$(PNR) flow/top/power.tcl > $(TOP)/power.log 2>&1 || (tail -20 $(TOP)/power.log; false)

# The placement options are kept in a file that changes only with them, so
# that the place stamp sees a new seed.
$(TOP)/place_options.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_PLACE_OPTIONS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/stamps/place.stamp: $(TOP)/power.odb $(TOP)/place_options.txt flow/top/place.tcl flow/top/scan_stitch.tcl flow/macro_gates.tcl $(TOP_TRACKS) $(TOP_SETTINGS)
$(TOP)/place.odb $(TOP)/place.def $(TOP)/place_start.odb &: $(TOP)/stamps/place.stamp
	$(PNR) flow/top/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; false)
	@cat $(TOP)/reports/place_summary.txt

top-image: $(TOP)/place.png
$(TOP)/place.png: $(TOP)/place.def $(SLICE)/views/isb_slice.lef flow/top/image.tcl
	DEF=$< PNG=$@ SLICE_LEF=$(SLICE)/views/isb_slice.lef $(VIEW) flow/top/image.tcl > $(TOP)/image.log 2>&1

# top clock tree, routing and finish
TOP_STAGE := flow/top/corners.tcl flow/top/report.tcl flow/slice/corners.tcl flow/slice/report.tcl flow/macro_gates.tcl $(SLICE_VIEW_FILES) $(TOP_TRACKS) $(TOP_SETTINGS)
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds

$(TOP)/stamps/cts.stamp: $(TOP)/place.odb flow/top/cts.tcl $(VT_SWAP) flow/top/scan_order.tcl flow/top/trunk.tcl flow/top/balance.tcl flow/top/arrivals.tcl flow/trunk_layers.tcl tools/net_layers.tcl flow/gate_drivers.tcl $(TOP_STAGE)
$(TOP)/cts.odb $(TOP)/cts.def &: $(TOP)/stamps/cts.stamp
	$(PNR) flow/top/cts.tcl > $(TOP)/cts.log 2>&1 || (tail -20 $(TOP)/cts.log; false)
	@grep -E "^clock gates copied|^channel tap|^global route offsets|^round" $(TOP)/cts.log
	@cat $(TOP)/reports/cts_summary.txt

$(TOP)/stamps/route.stamp: $(TOP)/cts.odb flow/top/route.tcl flow/trunk_layers.tcl tools/net_layers.tcl $(TOP_STAGE)
$(TOP)/route.odb $(TOP)/route.spef &: $(TOP)/stamps/route.stamp
	$(PNR) flow/top/route.tcl > $(TOP)/route.log 2>&1 || (tail -20 $(TOP)/route.log; false)
	@grep -E "^global route overflow|DRT-0199" $(TOP)/route.log | tail -2
	@cat $(TOP)/reports/route_summary.txt

$(TOP)/stamps/finish.stamp: $(TOP)/route.odb $(TOP)/route.spef flow/top/finish.tcl flow/top/trim.tcl flow/top/eco.tcl flow/top/arrivals.tcl $(TRUNK_ECO) $(VT_SWAP) $(TOP_STAGE)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.v &: $(TOP)/stamps/finish.stamp
	$(PNR) flow/top/finish.tcl > $(TOP)/finish.log 2>&1 || (tail -20 $(TOP)/finish.log; false)
	@grep -E "^trim:|^eco:|^trunk eco|DRT-0199" $(TOP)/finish.log | tail -8
	@cat $(TOP)/reports/final_summary.txt

# clock sinks of the top by tap and clock gate, on the final top by default
CLOCK_STAGE ?= final
top-clock-report: $(TOP)/$(CLOCK_STAGE).odb
	STAGE=$(CLOCK_STAGE) $(PNR) flow/top/clock_report.tcl > $(TOP)/clock_report.log 2>&1 || (tail -20 $(TOP)/clock_report.log; false)
	@sed -n 3,15p $(TOP)/reports/$(CLOCK_STAGE)_clock_sinks.rpt

# hold buffers of each repair stage by endpoint class
# The stages run in order, since each one reads the names that the stage
# before it listed.
top-hold-classes: $(TOP)/final.odb
	@for stage in cts route final; do \
		STAGE=$$stage $(PNR) flow/top/hold_classes.tcl > $(TOP)/hold_classes_$$stage.log 2>&1 || { tail -20 $(TOP)/hold_classes_$$stage.log; exit 1; }; \
		grep -E "^(hold buffers|class|hops|  )" $(TOP)/hold_classes_$$stage.log; \
	done

# top GDS
# As for the slice, the merge runs in the DEF's folder. The slice comes from
# its own GDS, and the chunk buffers stay empty cells.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(TOP_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT)/lef/fakeregfile_128x64.lef $(abspath $(SLICE)/views/isb_slice.lef)
TOP_GDS := $(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(abspath $(SLICE)/final.gds)

$(TOP)/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt $(SLICE)/views/isb_slice.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_LEFS) --reference-dir $(TOP) --map-files $(wildcard $(TOP_KIT)/*.map)

$(TOP)/stamps/gds.stamp: $(TOP)/final.def $(TOP)/klayout.lyt $(SLICE)/final.gds
$(TOP)/final.gds: $(TOP)/stamps/gds.stamp
	cd $(TOP) && GDS_ALLOW_EMPTY='fakeregfile.*|fakeram.*' klayout -zz -rd design_name=isb_top \
		-rd in_def=final.def -rd in_files="$(TOP_GDS)" -rd seal_file= \
		-rd out_file=final.part.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; false)
	mv $(TOP)/final.part.gds $@

# top timing sign-off on the final DEF
top-signoff-timing: $(TOP)/final.def $(TOP)/final.gds
	$(SIGNOFF) run signoff/isb_top.toml --only slack,clocks,electrical --out build/signoff/isb_top-timing

# pictures of the routed levels, wires without the supply grid
final-images: $(SLICE)/final.png $(TOP)/final.png
$(SLICE)/final.png: $(SLICE)/final.def flow/image.tcl
	WIRES=1 DEF=$< PNG=$@ $(VIEW) flow/image.tcl > $(SLICE)/final_image.log 2>&1
$(TOP)/final.png: $(TOP)/final.def $(SLICE)/views/isb_slice.lef flow/top/image.tcl
	WIRES=1 DEF=$< PNG=$@ SLICE_LEF=$(SLICE)/views/isb_slice.lef $(VIEW) flow/top/image.tcl > $(TOP)/final_image.log 2>&1
