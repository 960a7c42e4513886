{
  "top": "srf_top",
  "files": [
    "rtl/srf_pkg.sv",
    "rtl/lib/srf_gated_reg.sv",
    "rtl/lib/srf_icg.sv",
    "rtl/lib/srf_sram_256x128.sv",
    "rtl/lib/srf_sync2.sv",
    "rtl/tile/srf_kernel_pkg.sv",
    "rtl/tile/srf_tile_accumulate.sv",
    "rtl/tile/srf_tile_align.sv",
    "rtl/tile/srf_tile_correct.sv",
    "rtl/tile/srf_tile_delay.sv",
    "rtl/tile/srf_tile_force.sv",
    "rtl/tile/srf_tile_geometry.sv",
    "rtl/tile/srf_tile_kernel.sv",
    "rtl/tile/srf_tile_narrow.sv",
    "rtl/tile/srf_tile_slots.sv",
    "rtl/tile/srf_tile_soft.sv",
    "rtl/tile/srf_tile.sv",
    "rtl/top/srf_core_pkg.sv",
    "rtl/top/srf_banks.sv",
    "rtl/top/srf_force_out.sv",
    "rtl/top/srf_intake.sv",
    "rtl/top/srf_pairs.sv",
    "rtl/top/srf_pass.sv",
    "rtl/top/srf_plan.sv",
    "rtl/top/srf_readout.sv",
    "rtl/top/srf_reduce_join.sv",
    "rtl/top/srf_reduce.sv",
    "rtl/top/srf_rmw.sv",
    "rtl/top/srf_run.sv",
    "rtl/top/srf_trunk.sv",
    "rtl/top/srf_wbline.sv",
    "rtl/top/srf_core.sv",
    "rtl/top/srf_cdc.sv",
    "rtl/top/srf_regfile.sv",
    "rtl/top/srf_reset_sync.sv",
    "rtl/top/srf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srf_top_tb",
    "files": [
      "tb/srf_top_memory.sv",
      "tb/srf_top_integrator.sv",
      "tb/srf_top_axi.sv",
      "tb/srf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=groups",
      "+test=mesh",
      "+test=lists",
      "+test=drain,replay",
      "+test=symmetry",
      "+test=stall",
      "+test=stall +case=lattice",
      "+test=regs",
      "+test=reset_core +aclk_ns=1.897",
      "+test=reset_fabric +aclk_ns=1.897",
      "+test=reset_both +aclk_ns=1.897"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srf_model.py",
  "macros": [
    "fakeram_256x128",
    "srf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srf_top/settings.tcl",
    "sdc": [
      "constraints/srf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
