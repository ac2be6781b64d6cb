{
  "top": "hosta_sst",
  "files": [
    "rtl/sst_cfg_port.sv",
    "rtl/sst_compare.sv",
    "rtl/sst_equiv.sv",
    "rtl/sst_input.sv",
    "rtl/sst_merge.sv",
    "rtl/sst_regs.sv",
    "rtl/sst_reset_sync.sv",
    "rtl/sst_resolve.sv",
    "rtl/sst_seam_buffer.sv",
    "rtl/sst_union_queue.sv",
    "rtl/hosta_sst.sv",
    "rtl/ihp/sst_clock_gate.sv",
    "rtl/ihp/sst_sram_1p_512x64.sv",
    "rtl/ihp/sst_sram_2p_512x32.sv",
    "rtl/ihp/sst_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hosta_sst_tb",
    "files": [
      "tb/hosta_sst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=bridging_seam",
      "+test=backpressure +then=few_records",
      "+test=reset_core +then=access_in_core_reset",
      "+test=reset_cfg",
      "+test=errors +then=header_after_last",
      "+test=registers",
      "+test=seams +then=narrower_swath",
      "+test=unions +then=walk_rate",
      "+test=holdoff +then=last_backlog",
      "+test=random_a",
      "+test=random_b",
      "+test=pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sst_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hosta_sst.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_px_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}