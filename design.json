{
  "top": "hdc",
  "files": [
    "rtl/hdc_reset_sync.sv",
    "rtl/hdc_clock_gate.sv",
    "rtl/hdc_sram_dly.sv",
    "rtl/hdc_sram_sum.sv",
    "rtl/hdc_sram_raw.sv",
    "rtl/hdc_sincos.sv",
    "rtl/hdc_cordic.sv",
    "rtl/hdc_frontend_recip.sv",
    "rtl/hdc_frontend_hfifo.sv",
    "rtl/hdc_frontend.sv",
    "rtl/hdc_accum.sv",
    "rtl/hdc_loop_max.sv",
    "rtl/hdc_loop_decide.sv",
    "rtl/hdc_loop.sv",
    "rtl/hdc_reest.sv",
    "rtl/hdc_delay.sv",
    "rtl/hdc_payload_derot.sv",
    "rtl/hdc_header_out.sv",
    "rtl/hdc_regs.sv",
    "rtl/hdc_axi.sv",
    "rtl/hdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_axi",
      "period_ns": 14.285,
      "target_ns": 14.285
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdc_tb",
    "files": [
      "tb/hdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+4",
      "+test=gaps",
      "+test=framing",
      "+test=pilots",
      "+test=sums",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+6",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+9",
      "+test=axi_reset +verilator+rand+reset+2 +verilator+seed+12",
      "+test=core_reset +verilator+rand+reset+2 +verilator+seed+16",
      "+test=commit_sof +verilator+rand+reset+2 +verilator+seed+20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hdc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hdc_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
