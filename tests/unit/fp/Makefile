ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fp_unit
COUNT ?= 250000
MAC_CYCLES ?= 120000
SEED ?= 1
CORRUPT ?=
VERILATOR ?= verilator
PYTHON ?= python3

RTL := $(addprefix $(ROOT)/rtl/,fp_add.sv fp_mul.sv fp_max.sv fp_recip.sv fp_to_q15.sv fp_from_q15.sv mac_lane.sv)
BENCHES := tb_fp_add tb_fp_mul tb_fp_recip tb_fp_comb tb_mac_lane

.PHONY: all model vectors $(BENCHES)

all: model vectors $(BENCHES)

model:
	$(PYTHON) check_model.py $(SEED) 200000

vectors:
	$(PYTHON) gen_vectors.py $(BUILD)/vectors --count $(COUNT) --mac-cycles $(MAC_CYCLES) --seed $(SEED) $(if $(CORRUPT),--corrupt $(CORRUPT))

$(BENCHES): %: %.sv $(RTL)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module $@ -Mdir $(BUILD)/obj_$@ -o $@ $< $(RTL) > $(BUILD)/$@.build.log
	cd $(BUILD) && ./obj_$@/$@
