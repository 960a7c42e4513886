{
  "top": "srf_top",
  "files": [
    "build/srf_top_eco/src/rtl/srf_pkg.sv",
    "build/srf_top_eco/src/rtl/lib/srf_gated_reg.sv",
    "build/srf_top_eco/src/rtl/lib/srf_icg.sv",
    "build/srf_top_eco/src/rtl/lib/srf_sram_256x128.sv",
    "build/srf_top_eco/src/rtl/lib/srf_sync2.sv",
    "build/srf_top_eco/src/rtl/tile/srf_kernel_pkg.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_accumulate.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_align.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_correct.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_delay.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_force.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_geometry.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_kernel.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_narrow.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_slots.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile_soft.sv",
    "build/srf_top_eco/src/rtl/tile/srf_tile.sv",
    "build/srf_top_eco/src/rtl/top/srf_core_pkg.sv",
    "build/srf_top_eco/src/rtl/top/srf_banks.sv",
    "build/srf_top_eco/src/rtl/top/srf_force_out.sv",
    "build/srf_top_eco/src/rtl/top/srf_intake.sv",
    "build/srf_top_eco/src/rtl/top/srf_pairs.sv",
    "build/srf_top_eco/src/rtl/top/srf_pass.sv",
    "build/srf_top_eco/src/rtl/top/srf_plan.sv",
    "build/srf_top_eco/src/rtl/top/srf_readout.sv",
    "build/srf_top_eco/src/rtl/top/srf_reduce_join.sv",
    "build/srf_top_eco/src/rtl/top/srf_reduce.sv",
    "build/srf_top_eco/src/rtl/top/srf_rmw.sv",
    "build/srf_top_eco/src/rtl/top/srf_run.sv",
    "build/srf_top_eco/src/rtl/top/srf_trunk.sv",
    "build/srf_top_eco/src/rtl/top/srf_wbline.sv",
    "build/srf_top_eco/src/rtl/top/srf_core.sv",
    "build/srf_top_eco/src/rtl/top/srf_cdc.sv",
    "build/srf_top_eco/src/rtl/top/srf_regfile.sv",
    "build/srf_top_eco/src/rtl/top/srf_reset_sync.sv",
    "build/srf_top_eco/src/rtl/top/srf_top.sv"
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
      "build/srf_top_eco/src/tb/srf_top_memory.sv",
      "build/srf_top_eco/src/tb/srf_top_integrator.sv",
      "build/srf_top_eco/src/tb/srf_top_axi.sv",
      "build/srf_top_eco/src/tb/srf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=groups,mesh",
      "+test=lists",
      "+test=drain,replay",
      "+test=symmetry",
      "+test=stall",
      "+test=stall +case=lattice",
      "+test=regs",
      "+test=kcfg_shift,kcfg_busy,kcfg_reset,id",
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
