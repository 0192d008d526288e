# Release 1.2: the 1.1 design (the patched copy under $(HOLD)/src) synthesized again with clock gates and laid out
# anew in the frozen outline of 1.1. Die, core, rows, pins, memory places and grid come from the 1.1 final DEF.
LP := $(BUILD)/lp
LP_START := $(HOLD)/finish/$(TOP).def
SDC_GATING := constraints/synth_gating.sdc
GATE_CELL := sg13g2_slgcp_1
# the least bank: 8 bits per gate (see runs/power_recovery.rst, bank width)
GATE_MIN_BITS := 8
GATE_MAX_BITS :=
# the sink clusters of the tree, gated banks included, are driven by drive-2 buffers, which take half the
# internal power of the drive-4 ones that the tree builder picks (see runs/power_recovery.rst)
LP_SINK_BUFFER := sg13g2_buf_2
# the ECO times late paths with the capacitance times 1.12 and early ones times 0.88, as sign-off's corners do
LP_ECO_RC_FACTORS := 1.12 0.88

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-eco lp-finish lp-gds lp-views lp-pictures

lp-synth: $(LP)/synth.stamp
lp-floorplan: $(LP)/floorplan.stamp
lp-place: $(LP)/place.stamp
lp-cts: $(LP)/cts.stamp
lp-route: $(LP)/route.stamp
lp-eco: $(LP)/eco.stamp
lp-finish: $(LP)/finish.stamp
lp-gds: $(LP)/gds.stamp
lp-views: $(LP)/views.stamp

$(LP)/synth.stamp: $(HOLD)/src.stamp $(FLOW)/libs.stamp FORCE
	$(call stage,$(HOLD)/src.stamp $(FLOW)/libs.stamp tools/synth.tcl tools/synth_gated.tcl $(SDC_GATING),\
	  mkdir -p $(LP)/synth/reports \
	  && $(MAKE) --no-print-directory lp-synth-run \
	  && python3 flow/cell_count.py --netlist $(LP)/synth/$(TOP).v --liberty $(LIB_SLOW) \
	     --json $(LP)/synth/cells.json | tee $(LP)/synth/cells.txt \
	  && grep -h 'SEQ-011' $(LP)/synth/synth.log | tee $(LP)/synth/gates.txt)

lp-synth-run: RTL = $(HOLD_RTL)
lp-synth-run: SDC_FUNC = $(SDC_GATING)
lp-synth-run:
	@$(call synth_gated_command,$(LP)/synth)

# the floorplan of 1.0 and 1.1, read back from the 1.1 final DEF, then the clock gates' test enables on scan_en
$(LP)/floorplan.stamp: $(LP)/synth.stamp $(HOLD)/finish.stamp $(FLOW)/floorplan.stamp FORCE
	$(call stage,$< $(LP)/synth/$(TOP).v $(LP_START) $(FLOW)/floorplan/geometry.json flow/frozen_geometry.py \
	    flow/clock_gate_scan.tcl $(FLOORPLAN_INPUTS),mkdir -p $(LP)/floorplan \
	  && python3 flow/frozen_geometry.py --def $(LP_START) --plan $(FLOW)/floorplan/geometry.json \
	     --tcl $(LP)/floorplan/geometry.tcl --json $(LP)/floorplan/geometry.json --cells $(LP)/synth/cells.json \
	     | tee $(LP)/floorplan/outline.txt \
	  && NETLIST=$(LP)/synth/$(TOP).v SDC=$(SDC_FUNC) GEOMETRY=$(LP)/floorplan/geometry.tcl \
	     RESULT=$(LP)/floorplan/$(TOP)_ungated_scan $(call layout_command,flow/floorplan.tcl,$(LP)/floorplan/floorplan.log) \
	  && FLOORPLAN=$(LP)/floorplan/$(TOP)_ungated_scan RESULT=$(LP)/floorplan/$(TOP) \
	     $(call layout_command,flow/clock_gate_scan.tcl,$(LP)/floorplan/clock_gate_scan.log) \
	  && grep 'clock gate scan' $(LP)/floorplan/clock_gate_scan.log)

$(LP)/place.stamp: $(LP)/floorplan.stamp FORCE
	$(call stage,$< $(LP)/floorplan/$(TOP).def $(PLACE_INPUTS) $(HOLD_RTL),mkdir -p $(LP)/place/reports \
	  && python3 flow/synchronizers.py --settings flow/settings.tcl --tcl $(LP)/place/synchronizers.tcl $(HOLD_RTL) \
	  && FLOORPLAN=$(LP)/floorplan/$(TOP) SDC=$(SDC_FUNC) SYNCHRONIZERS=$(LP)/place/synchronizers.tcl \
	     GEOMETRY=$(LP)/floorplan/geometry.tcl RESULT=$(LP)/place/$(TOP) REPORTS=$(LP)/place/reports \
	     $(call layout_command,flow/place.tcl,$(LP)/place/place.log) \
	  && python3 flow/congestion_map.py --report $(LP)/place/reports/congestion.rpt \
	     --geometry $(LP)/floorplan/geometry.json --png $(LP)/place/congestion.png \
	     --summary $(LP)/place/reports/congestion_summary.txt)

$(LP)/cts.stamp: $(LP)/place.stamp FORCE
	$(call stage,$< $(LP)/place/$(TOP).odb flow/cts.tcl $(BACKEND_INPUTS),mkdir -p $(LP)/cts/reports \
	  && PLACED=$(LP)/place/$(TOP) RESULT=$(LP)/cts/$(TOP) REPORTS=$(LP)/cts/reports CTS_SINK_BUFFER=$(LP_SINK_BUFFER) \
	     $(call backend_command,flow/cts.tcl,$(LP)/cts/cts.log))

$(LP)/route.stamp: $(LP)/cts.stamp FORCE
	$(call stage,$< $(LP)/cts/$(TOP).odb flow/route.tcl flow/macro_diodes.tcl $(BACKEND_INPUTS),mkdir -p $(LP)/route/reports \
	  && CTS=$(LP)/cts/$(TOP) RESULT=$(LP)/route/$(TOP) \
	     REPORTS=$(LP)/route/reports $(call backend_command,flow/route.tcl,$(LP)/route/route.log))

$(LP)/eco.stamp: $(LP)/route.stamp FORCE
	$(call stage,$< $(LP)/route/$(TOP).odb flow/eco.tcl flow/spef_scale.py $(BACKEND_INPUTS),mkdir -p $(LP)/eco/reports \
	  && ROUTED=$(LP)/route/$(TOP) RESULT=$(LP)/eco/$(TOP) REPORTS=$(LP)/eco/reports ECO_RC_FACTORS="$(LP_ECO_RC_FACTORS)" \
	     $(call backend_command,flow/eco.tcl,$(LP)/eco/eco.log))

$(LP)/finish.stamp: $(LP)/eco.stamp FORCE
	$(call stage,$< $(LP)/eco/$(TOP).odb flow/finish.tcl $(BACKEND_INPUTS),mkdir -p $(LP)/finish/reports \
	  && ROUTED=$(LP)/eco/$(TOP) RESULT=$(LP)/finish/$(TOP) REPORTS=$(LP)/finish/reports \
	     $(call backend_command,flow/finish.tcl,$(LP)/finish/finish.log) \
	  && python3 scripts/approved_report.py $(LP)/finish/$(TOP).def > $(LP)/finish/reports/approved.txt)

$(LP)/gds.stamp: $(LP)/finish.stamp FORCE
	$(call stage,$< $(LP)/finish/$(TOP).def,$(call gds_recipe,$(LP)))

LP_CELL_REPORTS := $(LP)/synth/$(TOP).v $(LP)/place/$(TOP).def $(LP)/cts/$(TOP).def $(LP)/finish/$(TOP).def
$(LP)/views.stamp: $(LP)/gds.stamp FORCE
	$(call stage,$< $(LP)/finish/$(TOP).odb $(LP_CELL_REPORTS) $(VIEW_INPUTS),$(call views_recipe,$(LP),$(LP_CELL_REPORTS)))

# the own checks on the 1.2 layout: make lp-check-NAME
LP_CHECKED = CHECKED=$(LP) CHECKED_SYNTH=$(LP)/synth CHECKED_RTL="$(HOLD_RTL)" \
	CHECKED_ROUTE=$(LP)/route/reports/route.txt CHECKED_SCAN=$(LP)/place/place.log \
	CHECKED_FLOORPLAN=$(LP)/place/$(TOP).def CHECKED_PLACE=$(LP)/place CHECKED_CTS=$(LP)/cts \
	CHECKED_GEOMETRY=$(LP)/floorplan SIGNOFF_OUT=$(BUILD)/signoff/dereverb-lp

lp-check-%: FORCE
	$(MAKE) --no-print-directory $* $(LP_CHECKED)

lp-pictures: $(LP)/finish.stamp
	mkdir -p $(LP)/pictures
	PICTURE_DEF=$(LP)/place/$(TOP).def PICTURE_LAYOUT=$(LP)/pictures/place.png \
	  $(call picture_command,flow/picture.tcl,$(LP)/pictures/place.log)
	PICTURE_DEF=$(LP)/finish/$(TOP).def PICTURE_LAYOUT=$(LP)/pictures/routed_full.png \
	  $(call picture_command,flow/picture.tcl,$(LP)/pictures/routed.log)
	convert $(LP)/pictures/routed_full.png -resize 720x $(LP)/pictures/routed.png
	PICTURE_DEF=$(LP)/finish/$(TOP).def PICTURE_LAYOUT=$(LP)/pictures/clock_tree_full.png \
	  $(call picture_command,flow/clock_picture.tcl,$(LP)/pictures/clock_tree.log)
	convert $(LP)/pictures/clock_tree_full.png -resize 900x $(LP)/pictures/clock_tree.png
	cp $(LP)/place/congestion.png $(LP)/pictures/congestion_place.png
	python3 flow/congestion_map.py --report $(LP)/route/reports/congestion_repair.rpt \
	  --geometry $(LP)/floorplan/geometry.json --png $(LP)/pictures/congestion_final.png \
	  --summary $(LP)/pictures/congestion_final.txt
	cat $(LP)/pictures/congestion_final.txt

# The shift test seen to fail once on a bad input: the final netlist with one gate's test enable tied low in
# place of scan_en. That gate's bank then holds its value through the shift and its chain reads back wrong.
LP_SCE_GATE := clockgate$$_100
define sce_off_recipe
	mkdir -p $(1)/scan_gate_off
	python3 tests/scan/sce_off.py $(1)/finish/$(TOP).v '$(LP_SCE_GATE)' $(1)/scan_gate_off/$(TOP).v
	if python3 tests/scan/run_scan.py $(1)/scan_gate_off/$(TOP).v --record $(1)/place/place.log \
	    --build $(1)/scan_gate_off $(2) > $(1)/scan_gate_off/scan.log 2>&1; then \
	  cat $(1)/scan_gate_off/scan.log; echo "scan gate off: FAIL, the shift test passed with $(LP_SCE_GATE) off scan_en"; exit 1; \
	fi
	grep -i 'fail' $(1)/scan_gate_off/scan.log | head -3
	@echo 'scan gate off: the shift test fails with $(LP_SCE_GATE) off scan_en, as it should'
endef

lp-sce-off: $(LP)/finish.stamp
	$(call sce_off_recipe,$(LP))

# frame times of the workload run on the 1.1 function, for the window of the power over frames 4 to 7
lp-frame-times:
	$(MAKE) --no-print-directory -f tools/sim.mk frame-times FRAME_RTL="$(HOLD_RTL)" \
	  FRAME_TB="$(HOLD)/src/tb/dereverb_tb_pkg.sv $(HOLD)/src/tb/dereverb_tb.sv" SIM_BUILD=$(LP)/frames_sim

# the clock trees of 1.1 and 1.2 side by side: buffers, levels, latency, skew and the gating checks
lp-clock-report: $(LP)/finish.stamp $(HOLD)/finish.stamp
	mkdir -p $(LP)/clock_report
	FINISHED=$(HOLD)/finish/$(TOP) CLOCK_REPORT=$(LP)/clock_report/release_11.txt \
	  $(call backend_command,flow/clock_report.tcl,$(LP)/clock_report/release_11.log)
	FINISHED=$(LP)/finish/$(TOP) CLOCK_REPORT=$(LP)/clock_report/release_12.txt \
	  $(call backend_command,flow/clock_report.tcl,$(LP)/clock_report/release_12.log)
	cat $(LP)/clock_report/release_11.txt $(LP)/clock_report/release_12.txt
