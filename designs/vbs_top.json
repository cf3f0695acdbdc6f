{
  "top": "vbs_top",
  "files": [
    "rtl/vbs_pkg.sv",
    "rtl/vbs_exp_rom.sv",
    "rtl/vbs_clock_gate.sv",
    "rtl/vbs_float_norm.sv",
    "rtl/vbs_float_mul.sv",
    "rtl/vbs_float_sub.sv",
    "rtl/vbs_float_recip.sv",
    "rtl/vbs_solver_update.sv",
    "rtl/vbs_solver.sv",
    "rtl/vbs_floor.sv",
    "rtl/vbs_model.sv",
    "rtl/vbs_accum.sv",
    "rtl/vbs_cfar.sv",
    "rtl/vbs_tile_ctrl.sv",
    "rtl/vbs_tile.sv",
    "rtl/vbs_reset_sync.sv",
    "rtl/vbs_sram.sv",
    "rtl/vbs_counter.sv",
    "rtl/vbs_regs.sv",
    "rtl/vbs_settings.sv",
    "rtl/vbs_ingest.sv",
    "rtl/vbs_feeder.sv",
    "rtl/vbs_result_stage.sv",
    "rtl/vbs_collector.sv",
    "rtl/vbs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vbs_top_tb",
    "files": [
      "tb/vbs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "plusargs": ["+test=workload", "+test=backpressure", "+test=packets", "+test=divergence", "+test=settings", "+test=status", "+test=registers", "+test=core_reset", "+test=cfg_reset", "+test=both_resets", "+test=result_reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/vbs_ref.py",
  "macros": [
    "fakeram7_64x256",
    "vbs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/vbs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
