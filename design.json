{
  "top": "csc",
  "files": [
    "build/metal/src/rtl/csc_sync.sv",
    "build/metal/src/rtl/csc_reset_sync.sv",
    "build/metal/src/rtl/csc_clock_gate.sv",
    "build/metal/src/rtl/csc_sram_512x64.sv",
    "build/metal/src/rtl/csc_sram_256x48.sv",
    "build/metal/src/rtl/csc_sram_256x16.sv",
    "build/metal/src/rtl/csc_csa_tree.sv",
    "build/metal/src/rtl/csc_fir.sv",
    "build/metal/src/rtl/csc_sense.sv",
    "build/metal/src/rtl/csc_bank_port.sv",
    "build/metal/src/rtl/csc_voter.sv",
    "build/metal/src/rtl/csc_peak.sv",
    "build/metal/src/rtl/csc_tracklist.sv",
    "build/metal/src/rtl/csc_trackmap.sv",
    "build/metal/src/rtl/csc_lane.sv",
    "build/metal/src/rtl/csc_search_tree.sv",
    "build/metal/src/rtl/csc_search.sv",
    "build/metal/src/rtl/csc_ramp_phase.sv",
    "build/metal/src/rtl/csc_dop_fifo.sv",
    "build/metal/src/rtl/csc_ramp.sv",
    "build/metal/src/rtl/csc_frame.sv",
    "build/metal/src/rtl/csc_ahb.sv",
    "build/metal/src/rtl/csc_regs.sv",
    "build/metal/src/rtl/csc.sv"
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
      "build/metal/src/tb/csc_tb_pkg.sv",
      "build/metal/src/tb/csc_tb_ahb.sv",
      "build/metal/src/tb/csc_tb_source.sv",
      "build/metal/src/tb/csc_tb_syn.sv",
      "build/metal/src/tb/csc_tb_dop.sv",
      "build/metal/src/tb/csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=standby +cases=build/metal/src/tests/cases",
      "+test=registers +cases=build/metal/src/tests/cases",
      "+test=reset_core +cases=build/metal/src/tests/cases",
      "+test=reset_ahb +cases=build/metal/src/tests/cases",
      "+test=reset_both +cases=build/metal/src/tests/cases",
      "+test=bus_wait +cases=build/metal/src/tests/cases",
      "+test=errors +cases=build/metal/src/tests/cases",
      "+test=backpressure +cases=build/metal/src/tests/cases",
      "+test=peaks +cases=build/metal/src/tests/cases",
      "+test=tracks +cases=build/metal/src/tests/cases",
      "+test=bins +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/metal/src/model/csc_model/__init__.py",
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
