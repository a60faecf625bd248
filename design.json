{
  "top": "orw_engine",
  "files": [
    "rtl/orw_tables_pkg.sv",
    "rtl/orw_sync.sv",
    "rtl/orw_reset_sync.sv",
    "rtl/orw_clock_gate.sv",
    "rtl/orw_sram_clocks.sv",
    "rtl/orw_sram_1024x8.sv",
    "rtl/orw_sram_512x32.sv",
    "rtl/orw_regs.sv",
    "rtl/orw_grid_walker.sv",
    "rtl/orw_height_interp.sv",
    "rtl/orw_proj_fold.sv",
    "rtl/orw_proj_axis.sv",
    "rtl/orw_projection.sv",
    "rtl/orw_bank_arbiter.sv",
    "rtl/orw_tile_request.sv",
    "rtl/orw_tile_fill.sv",
    "rtl/orw_tile_manager.sv",
    "rtl/orw_bicubic.sv",
    "rtl/orw_out_pack.sv",
    "rtl/orw_passthrough.sv",
    "rtl/orw_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "orw_tb",
    "files": [
      "tb/orw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_cells.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resident",
      "+test=passthrough",
      "+test=resets_core",
      "+test=resets_reg",
      "+test=resets_both",
      "+test=borders",
      "+test=registers",
      "+test=review",
      "+test=random",
      "+test=resets_both +verilator+rand+reset+2 +verilator+seed+3",
      "+test=pixel_range"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/orw_model.py",
  "macros": [
    {
      "name": "sky130_sram_1kbyte_1rw1r_8x1024_8",
      "instances": [
        "u_tiles.g_bank[*].u_bank.u_macro"
      ],
      "count": 8
    },
    {
      "name": "sky130_sram_2kbyte_1rw1r_32x512_8",
      "instances": [
        "u_height.u_h0.u_macro",
        "u_height.u_h1.u_macro"
      ],
      "count": 2
    }
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/orw_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
