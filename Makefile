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
# Several makes may look at one stage at once (the own checks of make signoff), so each writes the command under
# a name of its own and renames it over the old one only where it differs: no make reads a half-written command.
MAKE_ID := $(shell echo $$PPID)
define stage
	$(shell mkdir -p $(dir $@) $(FLOW))$(file >$@.command.$(MAKE_ID),$(2))
	@if cmp -s $@.command.$(MAKE_ID) $@.command; then rm -f $@.command.$(MAKE_ID); \
	  else mv -f $@.command.$(MAKE_ID) $@.command; fi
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

.PHONY: all test libs synth floorplan place pictures final-picture check-floorplan check-utilization utilization-sized check-layout check-antenna check-cells check-scan check-xprop check-grid check-margin equivalence \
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

# The own checks take the layout under $(CHECKED): 1.0 in $(FLOW) by default, or the 1.1 ECO (flow/hold_irq.mk).
CHECKED ?= $(FLOW)
CHECKED_SYNTH ?= $(FLOW)/synth
CHECKED_RTL ?= $(RTL)
CHECKED_ROUTE ?= $(FLOW)/route/reports/route.txt
CHECKED_SCAN ?= $(FLOW)/place/place.log
CHECKED_FLOORPLAN ?= $(FLOW)/place/$(TOP).def
CHECKED_PLACE ?= $(FLOW)/place
CHECKED_CTS ?= $(FLOW)/cts
CHECKED_GEOMETRY ?= $(FLOW)/floorplan

# the last netlist of the flow, after routing and the ECO, against the synthesized netlist and the RTL
EQUIVALENCE_NETLIST = $(CHECKED)/finish/$(TOP).v
equivalence: $(CHECKED)/equivalence.stamp
$(CHECKED)/equivalence.stamp: $(CHECKED)/finish.stamp FORCE
	$(call stage,$< $(CHECKED_SYNTH)/$(TOP).v $(EQUIVALENCE_NETLIST) $(CHECKED_RTL) $(EQUIVALENCE_JOBS),$(equivalence_command))

# every netlist and layout of the flow against the approved cell list
check-cells: $(CHECKED)/finish.stamp
	python3 scripts/approved_report.py $(CHECKED_SYNTH)/$(TOP).v
	python3 scripts/approved_report.py $(CHECKED_PLACE)/$(TOP).def
	python3 scripts/approved_report.py $(CHECKED_CTS)/$(TOP).def
	python3 scripts/approved_report.py $(CHECKED)/finish/$(TOP).def

# scan shift and the four-state reset check on the last netlist of the flow
check-scan: $(CHECKED)/finish.stamp
	python3 tests/scan/run_scan.py $(CHECKED)/finish/$(TOP).v --record $(CHECKED_SCAN) --build $(CHECKED)/scan_xprop \
	  $(if $(CHECKED_SPARES),--spares $(CHECKED_SPARES))

check-xprop: $(CHECKED)/finish.stamp
	$(MAKE) --no-print-directory xprop-rtl xprop-netlist NETLIST=$(CHECKED)/finish/$(TOP).v \
	  XPROP_RTL="$(CHECKED_RTL)" SIM_BUILD=$(CHECKED)/scan_xprop

# router and antenna counts, unrouted nets and the flow's own slack on the finished layout
check-layout: $(CHECKED)/finish.stamp
	python3 scripts/check_layout.py --route $(CHECKED_ROUTE) --layout $(CHECKED)/finish/reports/layout.txt \
	  --drc $(CHECKED)/finish/reports/drc.rpt --timing $(CHECKED)/finish/reports/timing.txt

# the kit's antenna deck, made strict at the memory edges, on the final GDS (about 45 minutes)
check-antenna: $(CHECKED)/gds.stamp
	python3 scripts/check_antenna.py --gds $(CHECKED)/gds/$(TOP).gds --top $(TOP) --work $(CHECKED)/antenna

check-floorplan: $(FLOW)/place.stamp $(CHECKED)/finish.stamp
	python3 scripts/check_floorplan.py --def $(CHECKED_FLOORPLAN) --geometry $(CHECKED_GEOMETRY)/geometry.json \
	  --settings flow/settings.tcl --synchronizers $(CHECKED_PLACE)/synchronizers.tcl \
	  --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF) $(if $(CHECKED_SPARES),--spares $(CHECKED_SPARES))

# the starting utilization alone, cells with scan flip-flops and macros over the core, which the frozen outline
# misses (signoff/pending); utilization-sized shows it passing for a core sized to the target
START_UTILIZATION = python3 scripts/check_floorplan.py --start-utilization --def $(CHECKED_FLOORPLAN) \
	  --settings flow/settings.tcl --synchronizers $(CHECKED_PLACE)/synchronizers.tcl \
	  --cell-lef $(CELL_LEF) --macro-lef $(MACRO_LEF)
check-utilization: $(FLOW)/place.stamp $(CHECKED)/finish.stamp
	$(START_UTILIZATION) --geometry $(CHECKED_GEOMETRY)/geometry.json

utilization-sized: $(FLOW)/place.stamp $(CHECKED)/finish.stamp
	mkdir -p $(CHECKED)/utilization_sized
	python3 tests/unit/checks/sized_core.py $(CHECKED_GEOMETRY)/geometry.json $(CHECKED)/utilization_sized/geometry.json
	$(START_UTILIZATION) --geometry $(CHECKED)/utilization_sized/geometry.json
	@echo 'utilization sized: the check passes on a core sized for 0.66, as it should'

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
include flow/hold_irq.mk
include flow/lp.mk
include flow/spare.mk
include flow/fix.mk

# the grid's currents from the sign-off IR run against the LEF's DC limits
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
check-grid:
	python3 scripts/grid_current.py --lef $(TECH_LEF) --def $(CHECKED)/finish/$(TOP).def --macro-lef $(MACRO_LEF) \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

# slews and loads on the sign-off extraction at the slow corner, against 80% of the library's limits
MARGIN_PERCENT := 20
MARGIN_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
check-margin: $(CHECKED)/finish.stamp
	mkdir -p $(CHECKED)/margin
	$(foreach lib,$(LIBS_SLOW),perl -pe 's/(max_(?:capacitance|transition)\s*:\s*)([0-9.eE+-]+)/$$1.($$2*(100-$(MARGIN_PERCENT))\/100)/e' \
	  $(lib) > $(CHECKED)/margin/$(notdir $(lib)) &&) true
	MARGIN_LIBS="$(addprefix $(CHECKED)/margin/,$(notdir $(LIBS_SLOW)))" MARGIN_SPEF=$(MARGIN_SPEF) \
	  MARGIN_PERCENT=$(MARGIN_PERCENT) MARGIN_REPORT=$(CHECKED)/margin/electrical.txt FINISHED=$(CHECKED)/finish/$(TOP) \
	  $(call backend_command,flow/electrical_margin.tcl,$(CHECKED)/margin/margin.log)

# The whole sign-off from a clean checkout: the layouts of 1.0, the 1.1 ECO, 1.2, 1.3 and 1.4 are built, the
# sign-off command runs on each in turn, and the own checks of the layouts queue for the other parallel slots. The
# checks that read sign-off's extraction follow its run.
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL := 3
OWN_CHECKS := check-floorplan check-layout check-cells check-scan check-xprop check-antenna equivalence check-views
.PHONY: signoff signoff-runs own-checks own-checks-hold own-checks-lp own-checks-spare own-checks-fix

signoff: $(FLOW)/gds.stamp $(FLOW)/views.stamp $(HOLD)/gds.stamp $(HOLD)/views.stamp $(HOLD)/synth.stamp \
	$(LP)/gds.stamp $(LP)/views.stamp $(SP)/gds.stamp $(SP)/views.stamp $(FIX)/gds.stamp $(FIX)/views.stamp
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-runs own-checks own-checks-hold own-checks-lp \
	  own-checks-spare own-checks-fix

signoff-runs:
	signoff run signoff/dereverb.toml -j 8 --out $(BUILD)/signoff/dereverb $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-grid check-margin
	signoff run signoff/dereverb-eco.toml -j 8 --out $(BUILD)/signoff/dereverb-eco $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-grid check-margin $(HOLD_CHECKED)
	signoff run signoff/dereverb-lp.toml -j 8 --out $(BUILD)/signoff/dereverb-lp $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-grid check-margin $(LP_CHECKED)
	signoff run signoff/dereverb-spare.toml -j 8 --out $(BUILD)/signoff/dereverb-spare $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-grid check-margin $(SP_CHECKED)
	signoff run signoff/dereverb-fix.toml -j 8 --out $(BUILD)/signoff/dereverb-fix $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-grid check-margin $(FIX_CHECKED)

own-checks:
	$(MAKE) --no-print-directory $(OWN_CHECKS)

own-checks-hold:
	$(MAKE) --no-print-directory $(OWN_CHECKS) $(HOLD_CHECKED)

own-checks-lp:
	$(MAKE) --no-print-directory $(OWN_CHECKS) lp-sce-off $(LP_CHECKED)

own-checks-spare:
	$(MAKE) --no-print-directory $(OWN_CHECKS) spare-sce-off spare-flop-chained spare-island-off check-spare-plan $(SP_CHECKED)

own-checks-fix:
	$(MAKE) --no-print-directory $(OWN_CHECKS) $(FIX_CHECKED)

clean:
	rm -rf $(FLOW) $(APPROVED)
