# Release 1.1: the HOLD interrupt as a functional ECO on the saved 1.0 layout. The patched RTL and testbench
# stand in a copy under $(HOLD), synthesized only as the reference for equivalence.
HOLD := $(BUILD)/hold_irq
HOLD_PATCHES := eco/rtl.patch eco/tb.patch
HOLD_RTL = $(shell cat $(HOLD)/src/sources.txt)
HOLD_START := $(FLOW)/finish/$(TOP)

.PHONY: hold-src hold-synth hold-layout hold-finish hold-gds hold-views

hold-src: $(HOLD)/src.stamp
hold-synth: $(HOLD)/synth.stamp
hold-layout: $(HOLD)/layout.stamp
hold-finish: $(HOLD)/finish.stamp
hold-gds: $(HOLD)/gds.stamp
hold-views: $(HOLD)/views.stamp

$(HOLD)/src.stamp: FORCE
	$(call stage,scripts/patched_copy.py $(HOLD_PATCHES) $(RTL) tb/dereverb_tb.sv tb/dereverb_tb_pkg.sv design.json,\
	  python3 scripts/patched_copy.py --out $(HOLD)/src $(HOLD_PATCHES))

$(HOLD)/synth.stamp: $(HOLD)/src.stamp $(FLOW)/libs.stamp FORCE
	$(call stage,$(HOLD)/src.stamp $(FLOW)/libs.stamp tools/synth.tcl $(SDC_FUNC),mkdir -p $(HOLD)/synth/reports \
	  && $(MAKE) --no-print-directory hold-synth-run \
	  && python3 flow/cell_count.py --netlist $(HOLD)/synth/$(TOP).v --liberty $(LIB_SLOW) \
	     --json $(HOLD)/synth/cells.json | tee $(HOLD)/synth/cells.txt)

hold-synth-run: RTL = $(HOLD_RTL)
hold-synth-run:
	@$(call synth_command,$(HOLD)/synth)

# the layout change on the saved 1.0 database
$(HOLD)/layout.stamp: $(FLOW)/finish.stamp FORCE
	$(call stage,$< $(HOLD_START).odb $(FLOW)/place/place.log flow/hold_irq_eco.tcl scripts/eco_region.py \
	    $(FLOW)/route/reports/congestion_repair.rpt $(BACKEND_INPUTS),\
	  mkdir -p $(HOLD)/layout/reports \
	  && START=$(HOLD_START) RESULT=$(HOLD)/layout/$(TOP) REPORTS=$(HOLD)/layout/reports SCAN_RECORD=$(FLOW)/place/place.log \
	     $(call backend_command,flow/hold_irq_eco.tcl,$(HOLD)/layout/eco.log) \
	  && python3 scripts/eco_region.py --congestion $(FLOW)/route/reports/congestion_repair.rpt \
	     --added $(HOLD)/layout/reports/added.txt --touched $(HOLD)/layout/reports/touched.txt \
	     > $(HOLD)/layout/reports/region.txt && cat $(HOLD)/layout/reports/region.txt)

$(HOLD)/finish.stamp: $(HOLD)/layout.stamp FORCE
	$(call stage,$< $(HOLD)/layout/$(TOP).odb flow/finish.tcl $(BACKEND_INPUTS),mkdir -p $(HOLD)/finish/reports \
	  && ROUTED=$(HOLD)/layout/$(TOP) RESULT=$(HOLD)/finish/$(TOP) REPORTS=$(HOLD)/finish/reports \
	     $(call backend_command,flow/finish.tcl,$(HOLD)/finish/finish.log) \
	  && python3 scripts/approved_report.py $(HOLD)/finish/$(TOP).def > $(HOLD)/finish/reports/approved.txt)

$(HOLD)/gds.stamp: $(HOLD)/finish.stamp FORCE
	$(call stage,$< $(HOLD)/finish/$(TOP).def,$(call gds_recipe,$(HOLD)))

# the own checks on the ECO layout: make check-NAME $(HOLD_CHECKED)
HOLD_CHECKED = CHECKED=$(HOLD) CHECKED_SYNTH=$(HOLD)/synth CHECKED_RTL="$(HOLD_RTL)" \
	CHECKED_ROUTE=$(HOLD)/layout/reports/eco.txt CHECKED_SCAN=$(HOLD)/layout/$(TOP)_scan.log \
	SIGNOFF_OUT=$(BUILD)/signoff/dereverb-eco

hold-check-%: FORCE
	$(MAKE) --no-print-directory $* $(HOLD_CHECKED)

HOLD_CELL_REPORTS := $(HOLD)/synth/$(TOP).v $(HOLD)/finish/$(TOP).def
$(HOLD)/views.stamp: $(HOLD)/gds.stamp $(HOLD)/synth.stamp FORCE
	$(call stage,$< $(HOLD)/finish/$(TOP).odb $(HOLD_CELL_REPORTS) $(VIEW_INPUTS),$(call views_recipe,$(HOLD),$(HOLD_CELL_REPORTS)))

# the ECO's cells and nets in their region, for the record
hold-picture: $(HOLD)/finish.stamp
	mkdir -p $(HOLD)/pictures
	PICTURE_DEF=$(HOLD)/finish/$(TOP).def PICTURE_LAYOUT=$(HOLD)/pictures/eco_region_full.png \
	  PICTURE_AREA="1150 1780 1360 1900" PICTURE_CELLS="*hold_irq* u_regs.irq_status?2?* u_regs.irq_enable?2?*" \
	  PICTURE_NETS="*hold_irq* u_regs.irq_status?2? u_regs.irq_enable?2?" \
	  $(call picture_command,flow/picture.tcl,$(HOLD)/pictures/eco_region.log)
	convert $(HOLD)/pictures/eco_region_full.png -resize 900x $(HOLD)/pictures/eco_region.png
