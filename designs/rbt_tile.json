{
  "top": "rbt_tile",
  "files": [
    "rtl/rbt_tile.sv",
    "rtl/rbt_tile_align.sv",
    "rtl/rbt_tile_context.sv",
    "rtl/rbt_tile_delay.sv",
    "rtl/rbt_tile_key.sv",
    "rtl/rbt_tile_multiplier.sv",
    "rtl/rbt_tile_rebase.sv",
    "rtl/rbt_tile_slab.sv",
    "rtl/rbt_tile_sort.sv"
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
    "top": "rbt_tile_tb",
    "files": [
      "tb/rbt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=random",
      "+test=edge",
      "+test=stream"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rbt/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rbt_tile/config.mk",
    "sdc": [
      "constraints/rbt_tile.sdc"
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
