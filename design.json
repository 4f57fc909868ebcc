{
  "top": "ikaite_eq",
  "files": [
    "rtl/bank_sram.v",
    "rtl/cfg_decoder.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/context_bank.v",
    "rtl/dwell_seq.v",
    "rtl/eq_engine.v",
    "rtl/fifo_sram.v",
    "rtl/ikaite_eq.v",
    "rtl/mac_lane.v",
    "rtl/plan_sram.v",
    "rtl/ref_gen.v",
    "rtl/regressor.v",
    "rtl/reset_sync.v",
    "rtl/sample_fifo.v",
    "rtl/sym_out.v",
    "rtl/sync_2ff.v",
    "rtl/tap_file.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_eq",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "clk_fe",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "eq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ikaite_eq_tb",
    "files": [
      "tb/ikaite_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=switch_idle",
      "+test=switch_backlog",
      "+test=strobes",
      "+test=config",
      "+test=backpressure",
      "+test=reset_fe",
      "+test=reset_eq",
      "+test=reset_both",
      "+test=mixed",
      "+test=reset_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ikaite_eq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
