{
  "top": "srf_tile",
  "files": [
    "rtl/srf_pkg.sv",
    "rtl/lib/srf_icg.sv",
    "rtl/tile/srf_kernel_pkg.sv",
    "rtl/tile/srf_tile.sv",
    "rtl/tile/srf_tile_accumulate.sv",
    "rtl/tile/srf_tile_align.sv",
    "rtl/tile/srf_tile_correct.sv",
    "rtl/tile/srf_tile_delay.sv",
    "rtl/tile/srf_tile_force.sv",
    "rtl/tile/srf_tile_geometry.sv",
    "rtl/tile/srf_tile_kernel.sv",
    "rtl/tile/srf_tile_narrow.sv",
    "rtl/tile/srf_tile_slots.sv",
    "rtl/tile/srf_tile_soft.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "srf_tile_tb",
    "files": ["tb/srf_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random",
      "+test=edges",
      "+test=latency",
      "+test=directed",
      "+test=random +reset_at=1500",
      "+test=edges +reset_at=400", "+test=random +cases=tests/cases/gating", "+test=edges +cases=tests/cases/gating", "+test=random +cases=tests/cases/gating +reset_at=3000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/srf_tile/settings.tcl",
    "sdc": ["constraints/srf_tile.func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
