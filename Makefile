TOP := dereverb
THREADS := 8
BUILD := build
FLOW := $(BUILD)/flow
APPROVED := $(BUILD)/approved

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist

TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(APPROVED)/sg13g2_stdcell_approved.lef
MACRO_LEF := $(KIT)/sg13g2_sram/lef/$(MACRO).lef
LIB_SLOW := $(APPROVED)/sg13g2_stdcell_approved_slow_1p08V_125C.lib
MACRO_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(MACRO)_slow_1p08V_125C.lib
KIT_VIEWS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

RTL ?= $(shell python3 flow/sources.py .)
SDC_FUNC ?= constraints/func.sdc
SYNTH_PARAMETERS ?=
SYNTH_DONT_USE := sg13g2_buf_16 sg13g2_inv_16

export TOP TECH_LEF CELL_LEF MACRO_LEF PLATFORM_DIR
export LIBS_SLOW := $(LIB_SLOW) $(MACRO_LIB_SLOW)
export FLOW_THREADS := $(THREADS)

include tools/flow.mk
include tools/sim.mk

# A stage runs when the hash of its inputs and command differs from its stamp, whatever the file dates say.
define stage
	$(shell mkdir -p $(dir $@))$(file >$@.command,$(2))
	@hash=$$(cat $(1) $@.command | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
	  echo "$(notdir $(basename $@)): inputs unchanged"; \
	else \
	  echo "$(notdir $(basename $@)): running"; \
	  rm -f $@; \
	  start=$$(date +%s); \
	  ( $(2) ) || exit 1; \
	  echo "$$hash" > $@; \
	  echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/times.txt; \
	fi
endef

.PHONY: all test libs synth floorplan place pictures final-picture check-floorplan check-layout check-antenna check-cells check-scan check-xprop check-grid check-margin equivalence \
	ci-flow signoff lanes lanes-one prove-fetch-par clean FORCE

all: ci-flow

test:
	tests/run_tests.sh

# the surviving fetch_par mutant, checked at every read of the register
prove-fetch-par:
	tests/proofs/fetch_par.sh survivor

ci-flow: check-floorplan check-cells equivalence

libs: $(FLOW)/libs.stamp
synth: $(FLOW)/synth.stamp
floorplan: $(FLOW)/floorplan.stamp
place: $(FLOW)/place.stamp
pictures: $(FLOW)/pictures.stamp
equivalence: $(FLOW)/equivalence.stamp

$(FLOW)/libs.stamp: FORCE
	$(call stage,scripts/approved_libs.py $(KIT_VIEWS),python3 scripts/approved_libs.py $(APPROVED) > $(FLOW)/libs.log)

$(FLOW)/synth.stamp: $(FLOW)/libs.stamp FORCE
	$(call stage,$< $(RTL) $(SDC_FUNC) tools/synth.tcl,mkdir -p $(FLOW)/synth/reports \
	  && $(call synth_command,$(FLOW)/synth) \
	  && python3 flow/cell_count.py --netlist $(FLOW)/synth/$(TOP).v --liberty $(LIB_SLOW) \
	     --json $(FLOW)/synth/cells.json | tee $(FLOW)/synth/cells.txt)

FLOORPLAN_INPUTS := flow/floorplan.py flow/cell_count.py flow/settings.tcl flow/floorplan.tcl flow/libraries.tcl \
	flow/scan_swap.tcl flow/pdn.tcl $(SDC_FUNC)
$(FLOW)/floorplan.stamp: $(FLOW)/synth.stamp FORCE
	$(call stage,$< $(FLOW)/synth/$(TOP).v $(FLOORPLAN_INPUTS),mkdir -p $(FLOW)/floorplan \
	  && python3 flow/floorplan.py --netlist $(FLOW)/synth/$(TOP).v --top $(TOP) --liberty $(LIB_SLOW) \
	     --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF) --settings flow/settings.tcl \
	     --tcl $(FLOW)/floorplan/geometry.tcl --json $(FLOW)/floorplan/geometry.json | tee $(FLOW)/floorplan/outline.txt \
	  && NETLIST=$(FLOW)/synth/$(TOP).v SDC=$(SDC_FUNC) GEOMETRY=$(FLOW)/floorplan/geometry.tcl \
	     RESULT=$(FLOW)/floorplan/$(TOP) $(call layout_command,flow/floorplan.tcl,$(FLOW)/floorplan/floorplan.log))

PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/macro_strips.tcl flow/synchronizers.py flow/congestion_map.py \
	flow/settings.tcl \
	flow/libraries.tcl $(SDC_FUNC)
$(FLOW)/place.stamp: $(FLOW)/floorplan.stamp FORCE
	$(call stage,$< $(FLOW)/floorplan/$(TOP).def $(PLACE_INPUTS) $(RTL),mkdir -p $(FLOW)/place/reports \
	  && python3 flow/synchronizers.py --settings flow/settings.tcl --tcl $(FLOW)/place/synchronizers.tcl $(RTL) \
	  && FLOORPLAN=$(FLOW)/floorplan/$(TOP) SDC=$(SDC_FUNC) SYNCHRONIZERS=$(FLOW)/place/synchronizers.tcl \
	     GEOMETRY=$(FLOW)/floorplan/geometry.tcl RESULT=$(FLOW)/place/$(TOP) REPORTS=$(FLOW)/place/reports \
	     $(call layout_command,flow/place.tcl,$(FLOW)/place/place.log) \
	  && python3 flow/congestion_map.py --report $(FLOW)/place/reports/congestion.rpt \
	     --geometry $(FLOW)/floorplan/geometry.json --png $(FLOW)/place/congestion.png \
	     --summary $(FLOW)/place/reports/congestion_summary.txt)

$(FLOW)/pictures.stamp: $(FLOW)/place.stamp FORCE
	$(call stage,$< $(FLOW)/place/$(TOP).def flow/picture.tcl,mkdir -p $(FLOW)/pictures \
	  && PICTURE_DEF=$(FLOW)/place/$(TOP).def PICTURE_LAYOUT=$(FLOW)/pictures/place.png \
	     $(call picture_command,flow/picture.tcl,$(FLOW)/pictures/pictures.log) \
	  && cp $(FLOW)/place/congestion.png $(FLOW)/pictures/congestion.png)

# the routed layout for runs/ and the README
final-picture: $(FLOW)/final_picture.stamp
$(FLOW)/final_picture.stamp: $(FLOW)/finish.stamp FORCE
	$(call stage,$< $(FLOW)/finish/$(TOP).def flow/picture.tcl,mkdir -p $(FLOW)/pictures \
	  && PICTURE_DEF=$(FLOW)/finish/$(TOP).def PICTURE_LAYOUT=$(FLOW)/pictures/routed_full.png \
	     $(call picture_command,flow/picture.tcl,$(FLOW)/pictures/routed.log) \
	  && convert $(FLOW)/pictures/routed_full.png -resize 720x $(FLOW)/pictures/routed.png \
	  && convert $(FLOW)/pictures/routed_full.png -resize 360x $(FLOW)/pictures/layout_small.png)

# the last netlist of the flow, after routing and the ECO, against the synthesized netlist and the RTL
EQUIVALENCE_NETLIST := $(FLOW)/finish/$(TOP).v
$(FLOW)/equivalence.stamp: $(FLOW)/finish.stamp FORCE
	$(call stage,$< $(FLOW)/synth/$(TOP).v $(EQUIVALENCE_NETLIST) $(RTL) $(EQUIVALENCE_JOBS),$(equivalence_command))

# every netlist and layout of the flow against the approved cell list
check-cells: $(FLOW)/finish.stamp
	python3 scripts/approved_report.py $(FLOW)/synth/$(TOP).v
	python3 scripts/approved_report.py $(FLOW)/place/$(TOP).def
	python3 scripts/approved_report.py $(FLOW)/cts/$(TOP).def
	python3 scripts/approved_report.py $(FLOW)/finish/$(TOP).def

# scan shift and the four-state reset check on the last netlist of the flow
check-scan: $(FLOW)/finish.stamp
	python3 tests/scan/run_scan.py $(FLOW)/finish/$(TOP).v --record $(FLOW)/place/place.log

check-xprop: $(FLOW)/finish.stamp
	$(MAKE) --no-print-directory xprop-rtl xprop-netlist NETLIST=$(FLOW)/finish/$(TOP).v

# router and antenna counts, unrouted nets and the flow's own slack on the finished layout
check-layout: $(FLOW)/finish.stamp
	python3 scripts/check_layout.py --route $(FLOW)/route/reports/route.txt --layout $(FLOW)/finish/reports/layout.txt \
	  --drc $(FLOW)/finish/reports/drc.rpt --timing $(FLOW)/finish/reports/timing.txt

# the kit's antenna deck, made strict at the memory edges, on the final GDS (about 45 minutes)
check-antenna: $(FLOW)/gds.stamp
	python3 scripts/check_antenna.py --gds $(FLOW)/gds/$(TOP).gds --top $(TOP) --work $(FLOW)/antenna

check-floorplan: $(FLOW)/place.stamp
	python3 scripts/check_floorplan.py --def $(FLOW)/place/$(TOP).def --geometry $(FLOW)/floorplan/geometry.json \
	  --settings flow/settings.tcl --synchronizers $(FLOW)/place/synchronizers.tcl \
	  --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF)

LANES_TRIAL := 2 3 4
lanes: $(FLOW)/libs.stamp
	@for lanes in $(LANES_TRIAL); do \
	  mkdir -p $(FLOW)/lanes/$$lanes/reports; \
	  $(MAKE) --no-print-directory lanes-one LANES_DIR=$(FLOW)/lanes/$$lanes SYNTH_PARAMETERS=LANES=$$lanes || exit 1; \
	  echo "LANES=$$lanes: $$(head -1 $(FLOW)/lanes/$$lanes/cells.txt)"; \
	done

lanes-one:
	@$(call synth_command,$(LANES_DIR)) && python3 flow/cell_count.py --netlist $(LANES_DIR)/$(TOP).v \
	  --liberty $(LIB_SLOW) --json $(LANES_DIR)/cells.json > $(LANES_DIR)/cells.txt

include flow/backend.mk
include flow/check_views.mk

# the grid's currents from the sign-off IR run against the LEF's DC limits
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
check-grid:
	python3 scripts/grid_current.py --lef $(TECH_LEF) --def $(FLOW)/finish/$(TOP).def --macro-lef $(MACRO_LEF) \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

# slews and loads on the sign-off extraction at the slow corner, against 80% of the library's limits
MARGIN_PERCENT := 20
MARGIN_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
check-margin: $(FLOW)/finish.stamp
	mkdir -p $(FLOW)/margin
	$(foreach lib,$(LIBS_SLOW),perl -pe 's/(max_(?:capacitance|transition)\s*:\s*)([0-9.eE+-]+)/$$1.($$2*(100-$(MARGIN_PERCENT))\/100)/e' \
	  $(lib) > $(FLOW)/margin/$(notdir $(lib)) &&) true
	MARGIN_LIBS="$(addprefix $(FLOW)/margin/,$(notdir $(LIBS_SLOW)))" MARGIN_SPEF=$(MARGIN_SPEF) \
	  MARGIN_PERCENT=$(MARGIN_PERCENT) MARGIN_REPORT=$(FLOW)/margin/electrical.txt FINISHED=$(FLOW)/finish/$(TOP) \
	  $(call backend_command,flow/electrical_margin.tcl,$(FLOW)/margin/margin.log)

# the whole sign-off from a clean checkout, then the project's own checks on the final layout
SIGNOFF_FLAGS ?=
signoff: $(FLOW)/gds.stamp $(FLOW)/views.stamp
	signoff run signoff/dereverb.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-floorplan check-layout check-cells check-scan check-xprop check-grid check-margin \
	  check-antenna equivalence check-views

clean:
	rm -rf $(FLOW) $(APPROVED)
