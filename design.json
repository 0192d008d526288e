{
  "top": "dereverb",
  "files": [
    "rtl/schedule_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/band_core.sv",
    "rtl/band_sequencer.sv",
    "rtl/bank_xbar.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/core_regs.sv",
    "rtl/dereverb.sv",
    "rtl/fp_add.sv",
    "rtl/fp_from_q15.sv",
    "rtl/fp_max.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_recip.sv",
    "rtl/fp_to_q15.sv",
    "rtl/gain_unit.sv",
    "rtl/handshake_crossing.sv",
    "rtl/history_ctrl.sv",
    "rtl/input_framer.sv",
    "rtl/mac_lane.sv",
    "rtl/output_framer.sv",
    "rtl/power_weight.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/vector_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.8333,
      "target_ns": 20.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dereverb_tb",
    "files": [
      "tb/dereverb_tb_pkg.sv",
      "tb/dereverb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=farpair",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=framing",
      "+test=regs",
      "+test=bandreset",
      "+test=singular",
      "+test=lambdastep",
      "+test=floor",
      "+test=runahead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dereverb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
