{
  "top": "rbt_top",
  "files": [
    "rtl/rbt_top.sv",
    "rtl/rbt_feeder.sv",
    "rtl/rbt_nodebuf.sv",
    "rtl/rbt_raystate.sv",
    "rtl/rbt_reset_sync.sv",
    "rtl/rbt_sched.sv",
    "rtl/rbt_sched_band.sv",
    "rtl/rbt_skid_buffer.sv",
    "rtl/rbt_tile.sv",
    "rtl/rbt_trav.sv",
    "rtl/rbt_treelet.sv",
    "rtl/rbt_xbar.sv",
    "rtl/rbt_recip.sv",
    "rtl/rbt_sram_256x128.sv",
    "rtl/rbt_sram_64x256.sv",
    "rtl/rbt_round_robin.sv",
    "rtl/rbt_tile_align.sv",
    "rtl/rbt_tile_context.sv",
    "rtl/rbt_tile_delay.sv",
    "rtl/rbt_tile_key.sv",
    "rtl/rbt_tile_multiplier.sv",
    "rtl/rbt_tile_rebase.sv",
    "rtl/rbt_tile_slab.sv",
    "rtl/rbt_tile_sort.sv",
    "rtl/rbt_stack.sv",
    "rtl/rbt_trav_lane.sv",
    "rtl/rbt_sram_256x64.sv",
    "rtl/rbt_leaf_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rbt_top_tb",
    "files": [
      "tb/rbt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=thrash",
      "+test=backpressure",
      "+test=config",
      "+test=overflow",
      "+test=tmax",
      "+test=distant",
      "+test=reset",
      "+test=fill_starve",
      "+test=races",
      "+test=edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbt/traversal.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "rbt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbt_top/config.mk",
    "sdc": [
      "constraints/rbt_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_tests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Recursive Multiplier in VHDL"
    ]
  }
}
