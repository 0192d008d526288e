SDC_SHIFT ?= constraints/shift.sdc
ROUTE_THREADS := 8
ROUTE_ALLOW_OVERFLOW ?= 0
ROUTE_TIME_LIMIT ?= 0
LIB_FAST := $(APPROVED)/sg13g2_stdcell_approved_fast_1p32V_m40C.lib
MACRO_LIB_FAST := $(KIT)/sg13g2_sram/lib/$(MACRO)_fast_1p32V_m55C.lib
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(KIT)/sg13g2_sram/gds/$(MACRO).gds

export LIBS_FAST := $(LIB_FAST) $(MACRO_LIB_FAST)
export SDC_FUNC SDC_SHIFT ROUTE_THREADS ROUTE_ALLOW_OVERFLOW ROUTE_TIME_LIMIT

include tools/backend.mk

.PHONY: cts route finish gds eco views

cts: $(FLOW)/cts.stamp
route: $(FLOW)/route.stamp
finish: $(FLOW)/finish.stamp
gds: $(FLOW)/gds.stamp
eco: $(FLOW)/eco.stamp

BACKEND_INPUTS := flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(FLOW)/cts.stamp: $(FLOW)/place.stamp FORCE
	$(call stage,$< $(FLOW)/place/$(TOP).odb flow/cts.tcl $(BACKEND_INPUTS),mkdir -p $(FLOW)/cts/reports \
	  && PLACED=$(FLOW)/place/$(TOP) RESULT=$(FLOW)/cts/$(TOP) REPORTS=$(FLOW)/cts/reports \
	     $(call backend_command,flow/cts.tcl,$(FLOW)/cts/cts.log))

$(FLOW)/route.stamp: $(FLOW)/cts.stamp FORCE
	$(call stage,$< $(FLOW)/cts/$(TOP).odb flow/route.tcl flow/macro_diodes.tcl $(BACKEND_INPUTS),mkdir -p $(FLOW)/route/reports \
	  && CTS=$(FLOW)/cts/$(TOP) RESULT=$(FLOW)/route/$(TOP) \
	     REPORTS=$(FLOW)/route/reports $(call backend_command,flow/route.tcl,$(FLOW)/route/route.log))

# the ECO stage works on the routed layout, and finishing takes its result
$(FLOW)/eco.stamp: $(FLOW)/route.stamp FORCE
	$(call stage,$< $(FLOW)/route/$(TOP).odb flow/eco.tcl $(BACKEND_INPUTS),mkdir -p $(FLOW)/eco/reports \
	  && ROUTED=$(FLOW)/route/$(TOP) RESULT=$(FLOW)/eco/$(TOP) REPORTS=$(FLOW)/eco/reports \
	     $(call backend_command,flow/eco.tcl,$(FLOW)/eco/eco.log))

$(FLOW)/finish.stamp: $(FLOW)/eco.stamp FORCE
	$(call stage,$< $(FLOW)/eco/$(TOP).odb flow/finish.tcl $(BACKEND_INPUTS),mkdir -p $(FLOW)/finish/reports \
	  && ROUTED=$(FLOW)/eco/$(TOP) RESULT=$(FLOW)/finish/$(TOP) REPORTS=$(FLOW)/finish/reports \
	     $(call backend_command,flow/finish.tcl,$(FLOW)/finish/finish.log) \
	  && python3 scripts/approved_report.py $(FLOW)/finish/$(TOP).def > $(FLOW)/finish/reports/approved.txt)

# The layer file names its LEFs relative to the DEF, so a copy is made with the views of this layout.
# The kit's memory GDS holds eight BITKIT cells that are empty by design, and the merge accepts those alone.
gds_recipe = mkdir -p $(1)/gds \
	  && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	     --output $(1)/gds/sg13g2.lyt --lef-files $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	     --reference-dir $(1)/finish --map-files $(PLATFORM_DIR)/sg13g2.map > $(1)/gds/gds.log \
	  && GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/finish/$(TOP).def \
	     -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd layer_map= \
	     -rd tech_file=$(1)/gds/sg13g2.lyt -rd out_file=$(1)/gds/$(TOP).gds \
	     -r $(FLOW_HOME)/util/def2stream.py >> $(1)/gds/gds.log 2>&1 \
	  || { tail -20 $(1)/gds/gds.log; exit 1; }

$(FLOW)/gds.stamp: $(FLOW)/finish.stamp FORCE
	$(call stage,$< $(FLOW)/finish/$(TOP).def,$(call gds_recipe,$(FLOW)))

# hand-off views: GDS, LEF, netlist, the Liberty models, parasitics and constraints of both modes for each corner,
# and the approved-cell report of every netlist and layout of the flow
VIEW_CORNERS := slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C
VIEW_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_CELL_REPORTS := $(FLOW)/synth/$(TOP).v $(FLOW)/place/$(TOP).def $(FLOW)/cts/$(TOP).def $(FLOW)/finish/$(TOP).def
views: $(FLOW)/views.stamp

views_recipe = rm -rf $(1)/views && mkdir -p $(1)/views \
	  $(foreach pair,$(VIEW_CORNERS),&& VIEWS=$(1)/views FINISHED=$(1)/finish/$(TOP) EXTRACTION_RULES=$(VIEW_RULES) \
	     VIEW_CORNER=$(word 1,$(subst :, ,$(pair))) VIEW_LEF=$(if $(findstring slow,$(pair)),1,0) \
	     VIEW_LIBS="$(APPROVED)/sg13g2_stdcell_approved_$(word 1,$(subst :, ,$(pair))).lib $(KIT)/sg13g2_sram/lib/$(MACRO)_$(word 2,$(subst :, ,$(pair))).lib" \
	     $(call backend_command,flow/views.tcl,$(1)/views/$(word 1,$(subst :, ,$(pair))).log)) \
	  && cp $(1)/gds/$(TOP).gds $(1)/finish/$(TOP).v $(1)/views/ \
	  && rm $(1)/views/view_func.sdc $(1)/views/view_shift.sdc \
	  && { python3 scripts/approved_report.py $(2) > $(1)/views/approved_cells.txt \
	       || { tail -5 $(1)/views/approved_cells.txt; exit 1; }; }
VIEW_INPUTS := $(VIEW_RULES) flow/views.tcl scripts/approved_report.py $(BACKEND_INPUTS) $(SIGNOFF_DIR)/sdc.tcl

$(FLOW)/views.stamp: $(FLOW)/gds.stamp FORCE
	$(call stage,$< $(FLOW)/finish/$(TOP).odb $(VIEW_CELL_REPORTS) $(VIEW_INPUTS),$(call views_recipe,$(FLOW),$(VIEW_CELL_REPORTS)))
