{
  "top": "wqm",
  "files": [
    "rtl/wqm_sync.sv",
    "rtl/wqm_reset_sync.sv",
    "rtl/wqm_clock_gate.sv",
    "rtl/wqm_clock_mux.sv",
    "rtl/wqm_sram_256x32.sv",
    "rtl/wqm_sram_1024x8.sv",
    "rtl/wqm_frontend.sv",
    "rtl/wqm_viterbi.sv",
    "rtl/wqm_delay_line.sv",
    "rtl/wqm_align.sv",
    "rtl/wqm_margin.sv",
    "rtl/wqm_histogram.sv",
    "rtl/wqm_decision.sv",
    "rtl/wqm_apb.sv",
    "rtl/wqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ch",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_ch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wqm_tb",
    "files": [
      "tb/wqm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hits_hold",
      "+test=reset_ch",
      "+test=reset_p",
      "+test=delay_max",
      "+test=delay_min",
      "+test=rules",
      "+test=blank",
      "+test=odd",
      "+test=flush",
      "+test=regs",
      "+test=scores"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wqm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wqm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IHS 3: Test of Digital Systems (R. Ubar, A. Jutman, H-D. Wuttke)"
    ]
  }
}
