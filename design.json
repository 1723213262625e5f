{
  "top": "csc",
  "files": [
    "rtl/csc_sync.sv",
    "rtl/csc_reset_sync.sv",
    "rtl/csc_clock_gate.sv",
    "rtl/csc_sram_512x64.sv",
    "rtl/csc_sram_256x48.sv",
    "rtl/csc_sram_256x16.sv",
    "rtl/csc_csa_tree.sv",
    "rtl/csc_fir.sv",
    "rtl/csc_sense.sv",
    "rtl/csc_bank_port.sv",
    "rtl/csc_voter.sv",
    "rtl/csc_peak.sv",
    "rtl/csc_tracklist.sv",
    "rtl/csc_trackmap.sv",
    "rtl/csc_lane.sv",
    "rtl/csc_search_tree.sv",
    "rtl/csc_search.sv",
    "rtl/csc_ramp_phase.sv",
    "rtl/csc_dop_fifo.sv",
    "rtl/csc_ramp.sv",
    "rtl/csc_frame.sv",
    "rtl/csc_ahb.sv",
    "rtl/csc_regs.sv",
    "rtl/csc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csc_tb",
    "files": [
      "tb/csc_tb_pkg.sv",
      "tb/csc_tb_ahb.sv",
      "tb/csc_tb_source.sv",
      "tb/csc_tb_syn.sv",
      "tb/csc_tb_dop.sv",
      "tb/csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=standby",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=bus_wait",
      "+test=errors",
      "+test=backpressure",
      "+test=peaks",
      "+test=tracks",
      "+test=bins"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csc_model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Power FIR Filter Design Using Truncated Multiplier",
      "Design and Analysis of Efficient Adder for Reconfigurable FIR Filter"
    ]
  }
}