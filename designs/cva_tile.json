{
  "top": "cva_tile",
  "files": [
    "rtl/cva_pkg.sv",
    "rtl/cva_clock_gate.sv",
    "rtl/cva_sram_128x64.sv",
    "rtl/cva_sram_256x64.sv",
    "rtl/cva_tile_basemap.sv",
    "rtl/cva_tile_basewin.sv",
    "rtl/cva_tile_fifo.sv",
    "rtl/cva_tile_gather.sv",
    "rtl/cva_tile_kernel.sv",
    "rtl/cva_tile_lane.sv",
    "rtl/cva_tile_requant.sv",
    "rtl/cva_tile_rowbuf.sv",
    "rtl/cva_tile_seq.sv",
    "rtl/cva_tile_writer.sv",
    "rtl/cva_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cva_tile_tb",
    "files": [
      "tb/cva_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=strip0",
      "+test=strip3",
      "+test=rows2 +seed=5",
      "+test=ring +seed=7",
      "+test=reset +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cva_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cva_tile/settings.tcl",
    "sdc": [
      "constraints/cva_tile.func.sdc",
      "constraints/cva_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design Challenges in High-Quality Algorithm, section 4.3.1"
    ]
  }
}
