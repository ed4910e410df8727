{
  "top": "brolga_ple",
  "files": [
    "rtl/ple_sync.sv",
    "rtl/ple_reset_sync.sv",
    "rtl/ple_reset_stage.sv",
    "rtl/ple_clock_gate.sv",
    "rtl/ple_sram_512x64.sv",
    "rtl/ple_sram_512x16.sv",
    "rtl/ple_sram_256x64.sv",
    "rtl/ple_sram_512x32.sv",
    "rtl/ple_bist_compare.sv",
    "rtl/ple_hash.sv",
    "rtl/ple_ctable.sv",
    "rtl/ple_btable.sv",
    "rtl/ple_learn_queue.sv",
    "rtl/ple_table_engine.sv",
    "rtl/ple_arbiter.sv",
    "rtl/ple_pbb_core.sv",
    "rtl/ple_clamp.sv",
    "rtl/ple_desc_in.sv",
    "rtl/ple_result.sv",
    "rtl/ple_flood.sv",
    "rtl/ple_apb.sv",
    "rtl/ple_counters.sv",
    "rtl/ple_power_seq.sv",
    "rtl/ple_bist_ctrl.sv",
    "rtl/brolga_ple.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "brolga_ple_tb",
    "files": [
      "tb/ple_model_pkg.sv",
      "tb/brolga_ple_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=learning",
      "+test=aging",
      "+test=power",
      "+test=resets",
      "+test=reset_cross",
      "+test=apb",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ple_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
