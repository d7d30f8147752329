{
  "top": "spray_top",
  "files": [
    "rtl/spray_pkg.sv",
    "rtl/spray_seed_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/tile_lfsr.sv",
    "rtl/tile_ingress.sv",
    "rtl/tile_config.sv",
    "rtl/tile_lookup.sv",
    "rtl/tile_search.sv",
    "rtl/tile_candidates.sv",
    "rtl/tile_update.sv",
    "rtl/tile_sum.sv",
    "rtl/tile_increments.sv",
    "rtl/tile_select.sv",
    "rtl/tile_inflight.sv",
    "rtl/tile_stamp.sv",
    "rtl/tile_egress.sv",
    "rtl/spray_tile.sv",
    "rtl/top_quantize.sv",
    "rtl/top_loads.sv",
    "rtl/top_credit.sv",
    "rtl/top_cellbus.sv",
    "rtl/spray_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "tm_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spray_tb",
    "files": [
      "model/spray_model.sv",
      "tb/spray_bench_pkg.sv",
      "tb/spray_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=core_reset",
      "+test=tm_reset",
      "+test=lanes",
      "+test=credits",
      "+test=backpressure",
      "+test=groups",
      "+test=quadrant +quadrant=1",
      "+test=quadrant +quadrant=2",
      "+test=load_latency",
      "+test=tie_spread",
      "+test=tm_link"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spray_model.sv",
  "macros": [
    "spray_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spray_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
