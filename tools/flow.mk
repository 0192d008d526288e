SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

synth_command = env SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIB_SLOW) $(MACRO_LIB_SLOW)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEF) $(MACRO_LEF)" \
	SYNTH_TOP=$(TOP) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_SOURCES="$(RTL)" \
	SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	SYNTH_STAGES=$(1)/stages \
	SYNTH_REPORTS=$(1)/reports \
	SYNTH_NETLIST=$(1)/$(TOP).v \
	$(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -30 $(1)/synth.log; exit 1; }

# release 1.2: the same synthesis with clock gates (tools/synth_gated.tcl)
synth_gated_command = env SYNTH_GATE_CELL=$(GATE_CELL) SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) \
	SYNTH_GATE_MAX_BITS=$(GATE_MAX_BITS) $(subst tools/synth.tcl,tools/synth_gated.tcl,$(synth_command))

layout_command = $(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

picture_command = QT_QPA_PLATFORM=offscreen openroad -gui -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# The netlist of the last stage is proven against the synthesized one register by register, and that one against
# the RTL. Both netlists and the reference lose the scan outputs, as the check holds scan_en at 0.
EQUIVALENCE_JOBS := tools/eqcheck/rtl.yaml tools/eqcheck/layout.yaml
EQ_SYNTH = $(CHECKED_SYNTH)
EQ_RTL = $(CHECKED_RTL)
EQ_DIR = $(shell mkdir -p $(CHECKED) && cd $(CHECKED) && pwd -P)/equivalence
EQ_LIBS = $(realpath $(LIB_SLOW))", "$(realpath $(MACRO_LIB_SLOW))
drop_scan_out = perl -0pe 's/,\s*scan_out\b//; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(1) > $(2)
eqcheck_job = sed -e 's|@LIBS@|$(EQ_LIBS)|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|' \
	tools/eqcheck/$(1).yaml > $(EQ_DIR)/$(1).yaml
eqcheck_run = { start=$$(date +%s); $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1 || { tail -12 $(1).out; exit 1; }; \
	echo "$(1): $$(grep -o 'Verdict: [A-Z-]*' $(1).out | tail -1) in $$(( $$(date +%s) - start )) s"; }

# rtl.yaml lets an x of the reference take any value, so an undriven net or a z in the RTL would pass unseen
equivalence_command = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs \
	&& { $(SYNTHESIS) ref --top $(TOP) --lib $(LIB_SLOW) --lib $(MACRO_LIB_SLOW) --remove-port scan_out \
	     --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/inputs/reference.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	     || { tail -5 $(EQ_DIR)/ref.log; exit 1; }; } \
	&& { ! grep -E '^(undriven|z) ' $(EQ_DIR)/findings.txt || { echo "undriven nets or z in the RTL"; exit 1; }; } \
	&& $(call drop_scan_out,$(EQ_SYNTH)/$(TOP).v,$(EQ_DIR)/inputs/synth.v) \
	&& $(call drop_scan_out,$(EQUIVALENCE_NETLIST),$(EQ_DIR)/inputs/netlist.v) \
	&& cp -r $(EQ_SYNTH)/stages $(EQ_DIR)/inputs/stages \
	&& $(call eqcheck_job,layout) && $(call eqcheck_job,rtl) \
	&& cd $(EQ_DIR) && $(call eqcheck_run,layout) && $(call eqcheck_run,rtl)
