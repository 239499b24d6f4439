{
  "top": "zaffre_rda",
  "files": [
    "build/metal/src/rtl/rda_sync.v",
    "build/metal/src/rtl/rda_clock_gate.v",
    "build/metal/src/rtl/rda_sram_2p512x32.v",
    "build/metal/src/rtl/rda_sram_1p512x16.v",
    "build/metal/src/rtl/rda_sram_2p256x32.v",
    "build/metal/src/rtl/rda_merge.v",
    "build/metal/src/rtl/rda_lane_ingress.v",
    "build/metal/src/rtl/rda_config.v",
    "build/metal/src/rtl/rda_crossbar.v",
    "build/metal/src/rtl/rda_bank.v",
    "build/metal/src/rtl/rda_free_list.v",
    "build/metal/src/rtl/rda_pool.v",
    "build/metal/src/rtl/rda_sweep.v",
    "build/metal/src/rtl/rda_report_mux.v",
    "build/metal/src/rtl/rda_report_fifo.v",
    "build/metal/src/rtl/zaffre_rda.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "rpt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rpt_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zaffre_rda_tb",
    "files": [
      "build/metal/src/tb/rda_model.sv",
      "build/metal/src/tb/zaffre_rda_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot_bucket",
      "+test=chain",
      "+test=pool_full",
      "+test=config_flush",
      "+test=threshold",
      "+test=boxes",
      "+test=core_reset",
      "+test=rpt_reset",
      "+test=backpressure",
      "+test=random +seed=1 +rounds=2",
      "+test=flush_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/tb/rda_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/zaffre_rda.sdc"
    ]
  },
  "goal": {
    "figure": "bench_detections_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
