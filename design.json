{
  "top": "pse_top",
  "files": [
    "rtl/pse_pkg.sv",
    "rtl/pse_sync.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_sram_64x64.sv",
    "rtl/pse_sram_512x64.sv",
    "rtl/pse_skid_buffer.sv",
    "rtl/pse_pair_buffer.sv",
    "rtl/pse_line_prefetch.sv",
    "rtl/pse_compressor.sv",
    "rtl/pse_multiplier.sv",
    "rtl/pse_square_sum.sv",
    "rtl/pse_rsqrt_table.sv",
    "rtl/pse_rsqrt.sv",
    "rtl/pse_recip_table.sv",
    "rtl/pse_recip.sv",
    "rtl/pse_ingress.sv",
    "rtl/pse_classify.sv",
    "rtl/pse_solve.sv",
    "rtl/pse_forward.sv",
    "rtl/pse_loop.sv",
    "rtl/pse_normalize.sv",
    "rtl/pse_integrate.sv",
    "rtl/pse_relax.sv",
    "rtl/pse_egress.sv",
    "rtl/pse_regs.sv",
    "rtl/pse_config_sync_reg.sv",
    "rtl/pse_config_sync_core.sv",
    "rtl/pse_config_sync.sv",
    "rtl/pse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "tb/pse_tb_pkg.sv",
      "tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=access,coef_refused",
      "+test=frames,drain_stop",
      "+test=edges",
      "+test=markers,held_stop,held_abort,padding_no_sof",
      "+test=extremes",
      "+test=resets,first_slot_ctrl,core_reset_fall +seed=1",
      "+test=resets,first_slot_ctrl,core_reset_fall +seed=2",
      "+test=meet",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pse_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pse/setup.tcl",
    "sdc": [
      "constraints/pse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}