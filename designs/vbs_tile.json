{
  "top": "vbs_tile",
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
    "rtl/vbs_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vbs_tile_tb",
    "files": ["tb/vbs_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "plusargs": ["+test=workload", "+test=divergence", "+test=settings", "+test=grant", "+test=reset", "+test=packets", "+test=edges"]
  },
  "spec": "doc/spec.rst",
  "model": "model/vbs_ref.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/vbs_tile_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
