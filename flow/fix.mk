# Release 1.4: the 1.1 design with the repairs of fix/ (the gain margin and the band reset status), synthesized
# with the clock gates of 1.2 and laid out anew with the spare islands of 1.3 in the frozen outline of 1.0 to 1.3.
FIX := $(BUILD)/fix
FIX_PATCHES := eco/rtl.patch eco/tb.patch fix/rtl.patch fix/tb.patch
FIX_RTL = $(shell cat $(FIX)/src/sources.txt)
# the outline of 1.0, which the ECO of 1.1 and the layouts of 1.2 and 1.3 keep
FIX_START := $(FLOW)/finish/$(TOP).def
# The clock tree's skew limit. At the 0.15 ns of the earlier layouts the tree builder keeps 252 ps back for
# cells and routing to add, which takes up the whole limit, and it balances the 1.4 placement as far as it can:
# a core_clk trunk of 36 drive-8 buffers, a fabric_clk tree of 162 buffers for 339 registers, 0.6 mW more than
# 1.3 in the trunks. From 0.25 ns on it builds one and the same tree, 0.9 mW less by the tree stage's estimate
# (record Release 1.4 repairs, section Clock tree).
FIX_CTS_MAX_SKEW := 0.3

.PHONY: fix-src fix-synth fix-floorplan fix-place fix-cts fix-route fix-eco fix-finish fix-gds fix-views fix-pictures \
	fix-island-off fix-sce-off fix-clock-report

fix-src: $(FIX)/src.stamp
fix-synth: $(FIX)/synth.stamp
fix-floorplan: $(FIX)/floorplan.stamp
fix-place: $(FIX)/place.stamp
fix-cts: $(FIX)/cts.stamp
fix-route: $(FIX)/route.stamp
fix-eco: $(FIX)/eco.stamp
fix-finish: $(FIX)/finish.stamp
fix-gds: $(FIX)/gds.stamp
fix-views: $(FIX)/views.stamp

$(FIX)/src.stamp: FORCE
	$(call stage,scripts/patched_copy.py $(FIX_PATCHES) $(RTL) tb/dereverb_tb.sv tb/dereverb_tb_pkg.sv design.json,\
	  python3 scripts/patched_copy.py --out $(FIX)/src $(FIX_PATCHES))

# synthesis reads the patched RTL alone, so a change of the bench's patch leaves the layout as it is
$(FIX)/synth.stamp: $(FIX)/src.stamp $(FLOW)/libs.stamp FORCE
	$(call stage,$(FIX_RTL) $(FLOW)/libs.stamp tools/synth.tcl tools/synth_gated.tcl $(SDC_GATING),\
	  mkdir -p $(FIX)/synth/reports \
	  && $(MAKE) --no-print-directory fix-synth-run \
	  && python3 flow/cell_count.py --netlist $(FIX)/synth/$(TOP).v --liberty $(LIB_SLOW) \
	     --json $(FIX)/synth/cells.json | tee $(FIX)/synth/cells.txt \
	  && grep -h 'SEQ-011' $(FIX)/synth/synth.log | tee $(FIX)/synth/gates.txt)

fix-synth-run: RTL = $(FIX_RTL)
fix-synth-run: SDC_FUNC = $(SDC_GATING)
fix-synth-run:
	@$(call synth_gated_command,$(FIX)/synth)

# the frozen outline read back from the 1.0 final DEF, so the 1.4 build needs no ECO layout of 1.1
$(FIX)/floorplan.stamp: $(FIX)/synth.stamp $(FLOW)/finish.stamp $(FLOW)/floorplan.stamp FORCE
	$(call stage,$< $(FIX)/synth/$(TOP).v $(FIX_START) $(FLOW)/floorplan/geometry.json flow/frozen_geometry.py \
	    flow/clock_gate_scan.tcl $(FLOORPLAN_INPUTS),mkdir -p $(FIX)/floorplan \
	  && python3 flow/frozen_geometry.py --def $(FIX_START) --plan $(FLOW)/floorplan/geometry.json \
	     --tcl $(FIX)/floorplan/geometry.tcl --json $(FIX)/floorplan/geometry.json --cells $(FIX)/synth/cells.json \
	     | tee $(FIX)/floorplan/outline.txt \
	  && NETLIST=$(FIX)/synth/$(TOP).v SDC=$(SDC_FUNC) GEOMETRY=$(FIX)/floorplan/geometry.tcl \
	     RESULT=$(FIX)/floorplan/$(TOP)_ungated_scan $(call layout_command,flow/floorplan.tcl,$(FIX)/floorplan/floorplan.log) \
	  && FLOORPLAN=$(FIX)/floorplan/$(TOP)_ungated_scan RESULT=$(FIX)/floorplan/$(TOP) \
	     $(call layout_command,flow/clock_gate_scan.tcl,$(FIX)/floorplan/clock_gate_scan.log) \
	  && grep 'clock gate scan' $(FIX)/floorplan/clock_gate_scan.log)

$(FIX)/place.stamp: $(FIX)/floorplan.stamp FORCE
	$(call stage,$< $(FIX)/floorplan/$(TOP).def $(PLACE_INPUTS) $(SPARE_INPUTS) $(FIX_RTL),mkdir -p $(FIX)/place/reports \
	  && python3 flow/synchronizers.py --settings flow/settings.tcl --tcl $(FIX)/place/synchronizers.tcl $(FIX_RTL) \
	  && FLOORPLAN=$(FIX)/floorplan/$(TOP) SDC=$(SDC_FUNC) SYNCHRONIZERS=$(FIX)/place/synchronizers.tcl \
	     GEOMETRY=$(FIX)/floorplan/geometry.tcl RESULT=$(FIX)/place/$(TOP) REPORTS=$(FIX)/place/reports \
	     SPARE_ISLANDS=$(SPARE_PLAN).tcl $(call layout_command,flow/place.tcl,$(FIX)/place/place.log) \
	  && python3 flow/congestion_map.py --report $(FIX)/place/reports/congestion.rpt \
	     --geometry $(FIX)/floorplan/geometry.json --png $(FIX)/place/congestion.png \
	     --summary $(FIX)/place/reports/congestion_summary.txt)

$(FIX)/cts.stamp: $(FIX)/place.stamp FORCE
	$(call stage,$< $(FIX)/place/$(TOP).odb flow/cts.tcl flow/spare_clock.tcl $(SPARE_PLAN).tcl $(BACKEND_INPUTS),mkdir -p $(FIX)/cts/reports \
	  && PLACED=$(FIX)/place/$(TOP) RESULT=$(FIX)/cts/$(TOP) REPORTS=$(FIX)/cts/reports CTS_SINK_BUFFER=$(LP_SINK_BUFFER) \
	     CTS_MAX_SKEW=$(FIX_CTS_MAX_SKEW) SPARE_ISLANDS=$(SPARE_PLAN).tcl \
	     $(call backend_command,flow/cts.tcl,$(FIX)/cts/cts.log))

$(FIX)/route.stamp: $(FIX)/cts.stamp FORCE
	$(call stage,$< $(FIX)/cts/$(TOP).odb flow/route.tcl flow/macro_diodes.tcl $(BACKEND_INPUTS),mkdir -p $(FIX)/route/reports \
	  && CTS=$(FIX)/cts/$(TOP) RESULT=$(FIX)/route/$(TOP) \
	     REPORTS=$(FIX)/route/reports $(call backend_command,flow/route.tcl,$(FIX)/route/route.log))

$(FIX)/eco.stamp: $(FIX)/route.stamp FORCE
	$(call stage,$< $(FIX)/route/$(TOP).odb flow/eco.tcl flow/spef_scale.py $(BACKEND_INPUTS),mkdir -p $(FIX)/eco/reports \
	  && ROUTED=$(FIX)/route/$(TOP) RESULT=$(FIX)/eco/$(TOP) REPORTS=$(FIX)/eco/reports ECO_RC_FACTORS="$(LP_ECO_RC_FACTORS)" \
	     ECO_HOLD_MARGIN=$(SPARE_ECO_HOLD_MARGIN) \
	     $(call backend_command,flow/eco.tcl,$(FIX)/eco/eco.log))

$(FIX)/finish.stamp: $(FIX)/eco.stamp FORCE
	$(call stage,$< $(FIX)/eco/$(TOP).odb flow/finish.tcl $(BACKEND_INPUTS),mkdir -p $(FIX)/finish/reports \
	  && ROUTED=$(FIX)/eco/$(TOP) RESULT=$(FIX)/finish/$(TOP) REPORTS=$(FIX)/finish/reports \
	     $(call backend_command,flow/finish.tcl,$(FIX)/finish/finish.log) \
	  && python3 scripts/approved_report.py $(FIX)/finish/$(TOP).def > $(FIX)/finish/reports/approved.txt)

$(FIX)/gds.stamp: $(FIX)/finish.stamp FORCE
	$(call stage,$< $(FIX)/finish/$(TOP).def,$(call gds_recipe,$(FIX)))

FIX_CELL_REPORTS := $(FIX)/synth/$(TOP).v $(FIX)/place/$(TOP).def $(FIX)/cts/$(TOP).def $(FIX)/finish/$(TOP).def
$(FIX)/views.stamp: $(FIX)/gds.stamp FORCE
	$(call stage,$< $(FIX)/finish/$(TOP).odb $(FIX_CELL_REPORTS) $(VIEW_INPUTS),$(call views_recipe,$(FIX),$(FIX_CELL_REPORTS)))

# the own checks on the 1.4 layout: make fix-check-NAME
FIX_CHECKED = CHECKED=$(FIX) CHECKED_SYNTH=$(FIX)/synth CHECKED_RTL="$(FIX_RTL)" \
	CHECKED_ROUTE=$(FIX)/route/reports/route.txt CHECKED_SCAN=$(FIX)/place/place.log \
	CHECKED_FLOORPLAN=$(FIX)/place/$(TOP).def CHECKED_PLACE=$(FIX)/place CHECKED_CTS=$(FIX)/cts \
	CHECKED_GEOMETRY=$(FIX)/floorplan CHECKED_SPARES=$(SPARE_PLAN).json SIGNOFF_OUT=$(BUILD)/signoff/dereverb-fix

fix-check-%: FORCE
	$(MAKE) --no-print-directory $* $(FIX_CHECKED)

# the failing cases of the floorplan and shift checks on the 1.4 layout, as on 1.3
fix-island-off: $(FIX)/place.stamp
	$(call island_off_recipe,$(FIX),$(FIX_CHECKED))

fix-sce-off: $(FIX)/finish.stamp
	$(call sce_off_recipe,$(FIX),--spares $(SPARE_PLAN).json)

# the routed layout with the spare islands, and the congestion of the final global route
fix-pictures: $(FIX)/finish.stamp
	mkdir -p $(FIX)/pictures
	PICTURE_DEF=$(FIX)/finish/$(TOP).def PICTURE_LAYOUT=$(FIX)/pictures/routed_full.png \
	  $(call picture_command,flow/picture.tcl,$(FIX)/pictures/routed.log)
	convert $(FIX)/pictures/routed_full.png -resize 720x $(FIX)/pictures/routed.png
	convert $(FIX)/pictures/routed_full.png -resize 360x $(FIX)/pictures/layout_small.png
	cp $(FIX)/place/congestion.png $(FIX)/pictures/congestion_place.png
	python3 flow/congestion_map.py --report $(FIX)/route/reports/congestion_repair.rpt \
	  --geometry $(FIX)/floorplan/geometry.json --png $(FIX)/pictures/congestion_final.png \
	  --summary $(FIX)/pictures/congestion_final.txt
	cat $(FIX)/pictures/congestion_final.txt

# the clock trees of 1.3 and 1.4 side by side
fix-clock-report: $(FIX)/finish.stamp $(SP)/finish.stamp
	mkdir -p $(FIX)/clock_report
	FINISHED=$(SP)/finish/$(TOP) CLOCK_REPORT=$(FIX)/clock_report/release_13.txt \
	  $(call backend_command,flow/clock_report.tcl,$(FIX)/clock_report/release_13.log)
	FINISHED=$(FIX)/finish/$(TOP) CLOCK_REPORT=$(FIX)/clock_report/release_14.txt \
	  $(call backend_command,flow/clock_report.tcl,$(FIX)/clock_report/release_14.log)
	cat $(FIX)/clock_report/release_13.txt $(FIX)/clock_report/release_14.txt
