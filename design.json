{
  "top": "cac",
  "files": [
    "rtl/cac_clock_gate.sv",
    "rtl/cac_sync.sv",
    "rtl/cac_reset_sync.sv",
    "rtl/cac_sram.sv",
    "rtl/cac_regs.sv",
    "rtl/cac_cfg_sync.sv",
    "rtl/cac_frame_ctrl.sv",
    "rtl/cac_line_store.sv",
    "rtl/cac_line_buffer.sv",
    "rtl/cac_window.sv",
    "rtl/cac_sharpness.sv",
    "rtl/cac_vote.sv",
    "rtl/cac_transfer.sv",
    "rtl/cac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cac_tb",
    "files": [
      "model/cac_model.sv",
      "tb/cac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=sizes",
      "+test=vote",
      "+test=regs",
      "+test=errors",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cac_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
