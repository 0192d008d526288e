SIMULATOR := poppy

PDK_ROOT ?= /opt/pdk
BUILD ?= build
SIM_BUILD ?= $(BUILD)/scan_xprop
SIM_THREADS := 4
NETLIST ?= $(BUILD)/flow/place/dereverb.v
XPROP_RTL ?= $(shell python3 flow/sources.py .)

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

# four states from X; the netlist carries no timescale, the cells run without their specify blocks and the
# memory model in its functional form
simulate = $(SIMULATOR) sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	-nospecify -D FUNCTIONAL

.PHONY: xprop-rtl xprop-netlist scan-netlist

xprop-rtl:
	@mkdir -p $(SIM_BUILD)/xprop/rtl
	@$(simulate) --top xprop_tb tests/xprop/xprop_tb.sv $(XPROP_RTL) $(GATE_MODELS) \
	  > $(SIM_BUILD)/xprop/rtl/sim.log 2>&1; status=$$?; \
	  grep '^xprop' $(SIM_BUILD)/xprop/rtl/sim.log | sed 's/^xprop:/xprop rtl:/'; \
	  [ $$status = 0 ] || { echo "xprop rtl: FAIL, see $(SIM_BUILD)/xprop/rtl/sim.log"; exit 1; }

xprop-netlist:
	@mkdir -p $(SIM_BUILD)/xprop/netlist
	@$(simulate) --top xprop_tb tests/xprop/xprop_tb.sv $(NETLIST) $(GATE_MODELS) \
	  > $(SIM_BUILD)/xprop/netlist/sim.log 2>&1; status=$$?; \
	  grep '^xprop' $(SIM_BUILD)/xprop/netlist/sim.log | sed 's/^xprop:/xprop netlist:/'; \
	  [ $$status = 0 ] || { echo "xprop netlist: FAIL, see $(SIM_BUILD)/xprop/netlist/sim.log"; exit 1; }

# SCAN_ARGS names a file of plusargs with the chain lengths
scan-netlist:
	@mkdir -p $(SIM_BUILD)/scan
	@$(simulate) --top scan_tb tests/scan/scan_tb.sv $(NETLIST) $(GATE_MODELS) -f $(SCAN_ARGS) \
	  > $(SIM_BUILD)/scan/sim.log 2>&1; status=$$?; \
	  grep '^scan' $(SIM_BUILD)/scan/sim.log; \
	  [ $$status = 0 ] || { echo "scan: FAIL, see $(SIM_BUILD)/scan/sim.log"; exit 1; }

# frame times of the workload run of the bench, from a probe bound into the design (tests/power/frame_probe.sv)
FRAME_RTL ?= $(XPROP_RTL)
FRAME_TB ?= tb/dereverb_tb_pkg.sv tb/dereverb_tb.sv
.PHONY: frame-times
frame-times:
	@mkdir -p $(SIM_BUILD)/frames
	@$(simulate) --top dereverb_tb $(FRAME_RTL) $(FRAME_TB) tests/power/frame_probe.sv $(GATE_MODELS) \
	  +test=workload +period_ns=7.8125 > $(SIM_BUILD)/frames/sim.log 2>&1 \
	  || { tail -5 $(SIM_BUILD)/frames/sim.log; echo "frame times: FAIL, see $(SIM_BUILD)/frames/sim.log"; exit 1; }
	@grep -q '^BENCH PASS' $(SIM_BUILD)/frames/sim.log || { echo "frame times: FAIL, the bench did not pass"; exit 1; }
	@grep '^FRAME_PROBE' $(SIM_BUILD)/frames/sim.log | tee $(SIM_BUILD)/frames/times.txt
