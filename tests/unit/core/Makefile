# core testbench: make [LANES=3] [STALL=1] [CASE=mixed] [FRAMES=8] [SEED=1] [RESET=frame] [PKG=schedule package] [TAG=build suffix]
# [RTL_DIR=folder of the RTL, rtl/ or a patched copy]
ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/core_unit
LANES  ?= 3
STALL  ?= 1
CASE   ?= mixed
FRAMES ?= 8
SEED   ?= 1
RESET  ?=
SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_DIR ?= $(ROOT)/rtl
PKG    ?= $(RTL_DIR)/schedule_pkg.sv
RTL    := $(PKG) \
          $(addprefix $(RTL_DIR)/,fp_add.sv fp_mul.sv fp_max.sv fp_recip.sv mac_lane.sv sram_512x64.sv \
            bank_xbar.sv vector_regs.sv gain_unit.sv power_weight.sv band_sequencer.sv band_core.sv)
MODELS := $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OBJ    := $(BUILD)/obj_l$(LANES)_s$(STALL)$(TAG)
VECTORS := $(BUILD)/$(CASE)_f$(FRAMES)_s$(SEED)$(if $(RESET),_r$(RESET))

.PHONY: run schedule all clean

run: $(OBJ)/Vtb_band_core $(VECTORS)/count.hex
	$(OBJ)/Vtb_band_core +verilator+seed+$(SEED) +CASE=$(VECTORS) | tee $(BUILD)/run_$(CASE)_l$(LANES)_s$(STALL)$(TAG).log
	@grep -q '^PASS' $(BUILD)/run_$(CASE)_l$(LANES)_s$(STALL)$(TAG).log

$(VECTORS)/count.hex: make_vectors.py $(ROOT)/model/dereverb_model.py $(ROOT)/model/fp32.py
	python3 make_vectors.py $(CASE) --frames $(FRAMES) --seed $(SEED) $(if $(RESET),--reset-at $(RESET)) --out $(VECTORS)

$(OBJ)/Vtb_band_core: tb_band_core.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  +define+FUNCTIONAL -GLANES=$(LANES) -GSTALL=$(STALL) \
	  --top-module tb_band_core -Mdir $(OBJ) $(RTL) $(MODELS) tb_band_core.sv > $(OBJ).build.log 2>&1 \
	  || (tail -30 $(OBJ).build.log; false)

all:
	$(MAKE) run LANES=3 STALL=0
	$(MAKE) run LANES=3 STALL=1
	$(MAKE) run LANES=2 STALL=1
	$(MAKE) run LANES=4 STALL=1
	$(MAKE) run LANES=3 STALL=1 SEED=2
	$(MAKE) run LANES=3 STALL=1 CASE=hold FRAMES=26
	$(MAKE) run LANES=3 STALL=1 CASE=hold FRAMES=26 RESET=20
	$(MAKE) run LANES=2 STALL=1 CASE=hold FRAMES=26 RESET=20
	$(MAKE) run LANES=4 STALL=1 CASE=hold FRAMES=26 RESET=20

clean:
	rm -rf $(BUILD)/obj_* $(BUILD)/*_f*_s* $(BUILD)/run_*.log
