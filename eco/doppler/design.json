{
  "top": "csc",
  "files": [
    "build/doppler/src/rtl/csc_sync.sv",
    "build/doppler/src/rtl/csc_reset_sync.sv",
    "build/doppler/src/rtl/csc_clock_gate.sv",
    "build/doppler/src/rtl/csc_sram_512x64.sv",
    "build/doppler/src/rtl/csc_sram_256x48.sv",
    "build/doppler/src/rtl/csc_sram_256x16.sv",
    "build/doppler/src/rtl/csc_csa_tree.sv",
    "build/doppler/src/rtl/csc_fir.sv",
    "build/doppler/src/rtl/csc_sense.sv",
    "build/doppler/src/rtl/csc_bank_port.sv",
    "build/doppler/src/rtl/csc_voter.sv",
    "build/doppler/src/rtl/csc_peak.sv",
    "build/doppler/src/rtl/csc_tracklist.sv",
    "build/doppler/src/rtl/csc_trackmap.sv",
    "build/doppler/src/rtl/csc_lane.sv",
    "build/doppler/src/rtl/csc_search_tree.sv",
    "build/doppler/src/rtl/csc_search.sv",
    "build/doppler/src/rtl/csc_ramp_phase.sv",
    "build/doppler/src/rtl/csc_dop_fifo.sv",
    "build/doppler/src/rtl/csc_ramp.sv",
    "build/doppler/src/rtl/csc_frame.sv",
    "build/doppler/src/rtl/csc_ahb.sv",
    "build/doppler/src/rtl/csc_regs.sv",
    "build/doppler/src/rtl/csc.sv"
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
      "build/doppler/src/tb/csc_tb_pkg.sv",
      "build/doppler/src/tb/csc_tb_ahb.sv",
      "build/doppler/src/tb/csc_tb_source.sv",
      "build/doppler/src/tb/csc_tb_syn.sv",
      "build/doppler/src/tb/csc_tb_dop.sv",
      "build/doppler/src/tb/csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/doppler/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/doppler/src/tests/cases",
      "+test=standby +cases=build/doppler/src/tests/cases",
      "+test=registers +cases=build/doppler/src/tests/cases",
      "+test=reset_core +cases=build/doppler/src/tests/cases",
      "+test=reset_ahb +cases=build/doppler/src/tests/cases",
      "+test=reset_both +cases=build/doppler/src/tests/cases",
      "+test=bus_wait +cases=build/doppler/src/tests/cases",
      "+test=errors +cases=build/doppler/src/tests/cases",
      "+test=backpressure +cases=build/doppler/src/tests/cases",
      "+test=peaks +cases=build/doppler/src/tests/cases",
      "+test=tracks +cases=build/doppler/src/tests/cases",
      "+test=bins +cases=build/doppler/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/doppler/src/model/csc_model/__init__.py",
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
