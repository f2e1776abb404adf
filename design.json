{
  "top": "xs_coder",
  "files": [
    "rtl/xs_pkg.sv",
    "rtl/xs_sync.sv",
    "rtl/xs_reset_sync.sv",
    "rtl/xs_clock_gate.sv",
    "rtl/xs_sram_512x64.sv",
    "rtl/xs_sram_256x64.sv",
    "rtl/xs_input.sv",
    "rtl/xs_coef_store.sv",
    "rtl/xs_band_table.sv",
    "rtl/xs_count_store.sv",
    "rtl/xs_lane.sv",
    "rtl/xs_search.sv",
    "rtl/xs_packer_bits.sv",
    "rtl/xs_packer_count.sv",
    "rtl/xs_packer_data.sv",
    "rtl/xs_packer_queue.sv",
    "rtl/xs_packer.sv",
    "rtl/xs_config_sync.sv",
    "rtl/xs_regs.sv",
    "rtl/xs_coder.sv"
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
      "tb/xs_coder_tb.sv"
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
      "+test=reset_sweep",
      "+test=registers",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xs_model.py",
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
