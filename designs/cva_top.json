{
  "top": "cva_top",
  "files": [
    "rtl/cva_pkg.sv",
    "rtl/cva_ahb_slave.sv",
    "rtl/cva_clock_gate.sv",
    "rtl/cva_core_link.sv",
    "rtl/cva_cost_input.sv",
    "rtl/cva_distributor.sv",
    "rtl/cva_frame_control.sv",
    "rtl/cva_kernel_store.sv",
    "rtl/cva_merge.sv",
    "rtl/cva_output.sv",
    "rtl/cva_pair_merge.sv",
    "rtl/cva_pipe_stage.sv",
    "rtl/cva_pixel_fork.sv",
    "rtl/cva_softargmin.sv",
    "rtl/cva_sram_128x64.sv",
    "rtl/cva_sram_256x64.sv",
    "rtl/cva_strip_port.sv",
    "rtl/cva_sync.sv",
    "rtl/cva_tile.sv",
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
    "rtl/cva_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "hclk",
      "period_ns": 2.85714,
      "target_ns": 2.85714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cva_top_tb",
    "files": [
      "tb/cva_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch +seed=2",
      "+test=rows2",
      "+test=rows5 +seed=6",
      "+test=passes4",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4",
      "+test=errors +seed=5",
      "+test=start_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cva_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "cva_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cva_top/settings.tcl",
    "sdc": [
      "constraints/cva_top.func.sdc",
      "constraints/cva_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design Challenges in High-Quality Algorithm, section 4.3.1"
    ]
  }
}
