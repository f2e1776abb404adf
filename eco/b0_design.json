{
  "top": "xs_coder",
  "files": [
    "build/b0/rtl/xs_pkg.sv",
    "build/b0/rtl/xs_sync.sv",
    "build/b0/rtl/xs_reset_sync.sv",
    "build/b0/rtl/xs_clock_gate.sv",
    "build/b0/rtl/xs_sram_512x64.sv",
    "build/b0/rtl/xs_sram_256x64.sv",
    "build/b0/rtl/xs_input.sv",
    "build/b0/rtl/xs_coef_store.sv",
    "build/b0/rtl/xs_band_table.sv",
    "build/b0/rtl/xs_count_store.sv",
    "build/b0/rtl/xs_lane.sv",
    "build/b0/rtl/xs_search.sv",
    "build/b0/rtl/xs_packer_bits.sv",
    "build/b0/rtl/xs_packer_count.sv",
    "build/b0/rtl/xs_packer_data.sv",
    "build/b0/rtl/xs_packer_queue.sv",
    "build/b0/rtl/xs_packer.sv",
    "build/b0/rtl/xs_config_sync.sv",
    "build/b0/rtl/xs_regs.sv",
    "build/b0/rtl/xs_coder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "xs_coder_tb",
    "files": [
      "build/b0/tb/xs_coder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=modes",
      "+test=config",
      "+test=ready",
      "+test=order",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset +seed=3",
      "+test=overrun",
      "+test=reserve",
      "+test=no_fit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "eco/xs_model_b0.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xs_coder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
