# Release 1.3: the 1.2 netlist and floorplan laid out anew with spare-cell islands in the base layers. The island
# plan is generated from the 1.2 layout by flow/spare_plan.py (make spare-plan) and committed beside it.
SP := $(BUILD)/spare
SPARE_PLAN := flow/spare_islands
SPARE_INPUTS := $(SPARE_PLAN).tcl flow/spare_reserve.tcl flow/spare_create.tcl
# With the ECO's hold margin of 0.1 ns the first 1.3 layout signed off at +0.134 ns fast hold, on a scan hop in
# the configuration crossing, against +0.142 ns in 1.2; the rounds of 1.3 repair hold to 0.15 ns.
SPARE_ECO_HOLD_MARGIN := 0.15

.PHONY: spare-place spare-cts spare-route spare-eco spare-finish spare-gds spare-views spare-pictures spare-plan \
	check-spare-plan

spare-place: $(SP)/place.stamp
spare-cts: $(SP)/cts.stamp
spare-route: $(SP)/route.stamp
spare-eco: $(SP)/eco.stamp
spare-finish: $(SP)/finish.stamp
spare-gds: $(SP)/gds.stamp
spare-views: $(SP)/views.stamp

# the plan from the 1.2 floorplan and final layout; check-spare-plan makes it again and compares
SPARE_PLAN_COMMAND = python3 flow/spare_plan.py --geometry $(LP)/floorplan/geometry.json --start $(LP)/finish/$(TOP).def \
	--lef $(APPROVED)/sg13g2_stdcell_approved.lef
spare-plan: $(LP)/finish.stamp
	$(SPARE_PLAN_COMMAND) --json $(SPARE_PLAN).json --tcl $(SPARE_PLAN).tcl

check-spare-plan: $(LP)/finish.stamp
	mkdir -p $(SP)/plan
	$(SPARE_PLAN_COMMAND) --json $(SP)/plan/spare_islands.json --tcl $(SP)/plan/spare_islands.tcl
	cmp $(SP)/plan/spare_islands.json $(SPARE_PLAN).json && cmp $(SP)/plan/spare_islands.tcl $(SPARE_PLAN).tcl
	@echo 'spare plan: the committed plan is the one that the 1.2 layout gives'

$(SP)/place.stamp: $(LP)/floorplan.stamp FORCE
	$(call stage,$< $(LP)/floorplan/$(TOP).def $(PLACE_INPUTS) $(SPARE_INPUTS) $(HOLD_RTL),mkdir -p $(SP)/place/reports \
	  && python3 flow/synchronizers.py --settings flow/settings.tcl --tcl $(SP)/place/synchronizers.tcl $(HOLD_RTL) \
	  && FLOORPLAN=$(LP)/floorplan/$(TOP) SDC=$(SDC_FUNC) SYNCHRONIZERS=$(SP)/place/synchronizers.tcl \
	     GEOMETRY=$(LP)/floorplan/geometry.tcl RESULT=$(SP)/place/$(TOP) REPORTS=$(SP)/place/reports \
	     SPARE_ISLANDS=$(SPARE_PLAN).tcl $(call layout_command,flow/place.tcl,$(SP)/place/place.log) \
	  && python3 flow/congestion_map.py --report $(SP)/place/reports/congestion.rpt \
	     --geometry $(LP)/floorplan/geometry.json --png $(SP)/place/congestion.png \
	     --summary $(SP)/place/reports/congestion_summary.txt)

$(SP)/cts.stamp: $(SP)/place.stamp FORCE
	$(call stage,$< $(SP)/place/$(TOP).odb flow/cts.tcl flow/spare_clock.tcl $(SPARE_PLAN).tcl $(BACKEND_INPUTS),mkdir -p $(SP)/cts/reports \
	  && PLACED=$(SP)/place/$(TOP) RESULT=$(SP)/cts/$(TOP) REPORTS=$(SP)/cts/reports CTS_SINK_BUFFER=$(LP_SINK_BUFFER) \
	     SPARE_ISLANDS=$(SPARE_PLAN).tcl \
	     $(call backend_command,flow/cts.tcl,$(SP)/cts/cts.log))

$(SP)/route.stamp: $(SP)/cts.stamp FORCE
	$(call stage,$< $(SP)/cts/$(TOP).odb flow/route.tcl flow/macro_diodes.tcl $(BACKEND_INPUTS),mkdir -p $(SP)/route/reports \
	  && CTS=$(SP)/cts/$(TOP) RESULT=$(SP)/route/$(TOP) \
	     REPORTS=$(SP)/route/reports $(call backend_command,flow/route.tcl,$(SP)/route/route.log))

$(SP)/eco.stamp: $(SP)/route.stamp FORCE
	$(call stage,$< $(SP)/route/$(TOP).odb flow/eco.tcl flow/spef_scale.py $(BACKEND_INPUTS),mkdir -p $(SP)/eco/reports \
	  && ROUTED=$(SP)/route/$(TOP) RESULT=$(SP)/eco/$(TOP) REPORTS=$(SP)/eco/reports ECO_RC_FACTORS="$(LP_ECO_RC_FACTORS)" \
	     ECO_HOLD_MARGIN=$(SPARE_ECO_HOLD_MARGIN) \
	     $(call backend_command,flow/eco.tcl,$(SP)/eco/eco.log))

$(SP)/finish.stamp: $(SP)/eco.stamp FORCE
	$(call stage,$< $(SP)/eco/$(TOP).odb flow/finish.tcl $(BACKEND_INPUTS),mkdir -p $(SP)/finish/reports \
	  && ROUTED=$(SP)/eco/$(TOP) RESULT=$(SP)/finish/$(TOP) REPORTS=$(SP)/finish/reports \
	     $(call backend_command,flow/finish.tcl,$(SP)/finish/finish.log) \
	  && python3 scripts/approved_report.py $(SP)/finish/$(TOP).def > $(SP)/finish/reports/approved.txt)

$(SP)/gds.stamp: $(SP)/finish.stamp FORCE
	$(call stage,$< $(SP)/finish/$(TOP).def,$(call gds_recipe,$(SP)))

SP_CELL_REPORTS := $(LP)/synth/$(TOP).v $(SP)/place/$(TOP).def $(SP)/cts/$(TOP).def $(SP)/finish/$(TOP).def
$(SP)/views.stamp: $(SP)/gds.stamp FORCE
	$(call stage,$< $(SP)/finish/$(TOP).odb $(SP_CELL_REPORTS) $(VIEW_INPUTS),$(call views_recipe,$(SP),$(SP_CELL_REPORTS)))

# the own checks on the 1.3 layout: make spare-check-NAME
SP_CHECKED = CHECKED=$(SP) CHECKED_SYNTH=$(LP)/synth CHECKED_RTL="$(HOLD_RTL)" \
	CHECKED_ROUTE=$(SP)/route/reports/route.txt CHECKED_SCAN=$(SP)/place/place.log \
	CHECKED_FLOORPLAN=$(SP)/place/$(TOP).def CHECKED_PLACE=$(SP)/place CHECKED_CTS=$(SP)/cts \
	CHECKED_GEOMETRY=$(LP)/floorplan CHECKED_SPARES=$(SPARE_PLAN).json SIGNOFF_OUT=$(BUILD)/signoff/dereverb-spare

spare-check-%: FORCE
	$(MAKE) --no-print-directory $* $(SP_CHECKED)

# The floorplan check seen to fail once on a bad input: the placed 1.3 layout with one island taken out, which
# the count, the ties and the reach must all miss.
SPARE_ISLAND_OFF := spare_40
define island_off_recipe
	mkdir -p $(1)/island_off
	python3 tests/spares/island_off.py $(1)/place/$(TOP).def $(SPARE_ISLAND_OFF) $(1)/island_off/$(TOP).def
	if $(MAKE) --no-print-directory check-floorplan $(2) CHECKED_FLOORPLAN=$(1)/island_off/$(TOP).def \
	    > $(1)/island_off/check.log 2>&1; then \
	  cat $(1)/island_off/check.log; echo "island off: FAIL, the floorplan check passed without $(SPARE_ISLAND_OFF)"; exit 1; \
	fi
	grep 'FAIL' $(1)/island_off/check.log
	@echo 'island off: the floorplan check fails without $(SPARE_ISLAND_OFF), as it should'
endef

spare-island-off: $(SP)/place.stamp
	$(call island_off_recipe,$(SP),$(SP_CHECKED))

# the shift test seen to fail on the 1.3 netlist with one gate's test enable tied low
spare-sce-off: $(SP)/finish.stamp
	$(call sce_off_recipe,$(SP),--spares $(SPARE_PLAN).json)

# the placed 1.3 layout with the spare islands highlighted, and the congestion of the final global route
spare-pictures: $(SP)/finish.stamp
	mkdir -p $(SP)/pictures
	PICTURE_DEF=$(SP)/place/$(TOP).def PICTURE_LAYOUT=$(SP)/pictures/islands_full.png PICTURE_CELLS="spare_*" \
	  $(call picture_command,flow/picture.tcl,$(SP)/pictures/islands.log)
	convert $(SP)/pictures/islands_full.png -resize 900x $(SP)/pictures/islands.png
	cp $(SP)/place/congestion.png $(SP)/pictures/congestion_place.png
	python3 flow/congestion_map.py --report $(SP)/route/reports/congestion_repair.rpt \
	  --geometry $(LP)/floorplan/geometry.json --png $(SP)/pictures/congestion_final.png \
	  --summary $(SP)/pictures/congestion_final.txt
	cat $(SP)/pictures/congestion_final.txt

# the spare part of the shift test seen to fail once: one spare flip-flop's scan enable moved onto scan_en
spare-flop-chained: $(SP)/finish.stamp
	mkdir -p $(SP)/flop_chained
	sed -e '/ spare_0_flop0 (/,/;/s/\.SCE([^)]*)/.SCE(scan_en)/' $(SP)/finish/$(TOP).v > $(SP)/flop_chained/$(TOP).v
	if python3 tests/scan/run_scan.py $(SP)/flop_chained/$(TOP).v --record $(SP)/place/place.log \
	    --build $(SP)/flop_chained --spares $(SPARE_PLAN).json > $(SP)/flop_chained/scan.log 2>&1; then \
	  cat $(SP)/flop_chained/scan.log; echo "flop chained: FAIL, the shift test passed with spare_0_flop0 on scan_en"; exit 1; \
	fi
	grep 'FAIL' $(SP)/flop_chained/scan.log
	@echo 'flop chained: the shift test fails with spare_0_flop0 on scan_en, as it should'

# the clock trees of 1.2 and 1.3 side by side
spare-clock-report: $(SP)/finish.stamp $(LP)/finish.stamp
	mkdir -p $(SP)/clock_report
	FINISHED=$(LP)/finish/$(TOP) CLOCK_REPORT=$(SP)/clock_report/release_12.txt \
	  $(call backend_command,flow/clock_report.tcl,$(SP)/clock_report/release_12.log)
	FINISHED=$(SP)/finish/$(TOP) CLOCK_REPORT=$(SP)/clock_report/release_13.txt \
	  $(call backend_command,flow/clock_report.tcl,$(SP)/clock_report/release_13.log)
	cat $(SP)/clock_report/release_12.txt $(SP)/clock_report/release_13.txt
