rbt_tile: first synthesis and the tile outline
==============================================

The first synthesis of the full tile RTL set the tile's outline. It ran with
``make tile-synth``, at SS (CORNER = WC) for 1.0 GHz, with the empty adder map,
``SYNTH_ARGS = -noabc``, one ABC pass for delay, LVT first with SLVT allowed,
hierarchical synthesis and clock gates from Yosys ``clockgate`` on every enable
of eight flops or more. The same run with ``BOXES_PER_CYCLE = 1`` went to its
own variant (``FLOW_VARIANT=bpc1``).

From ``synth_stat.txt`` (design hierarchy totals)::

    65405  8.4E+03 rbt_tile
    12602 1.45E+03 rbt_tile_slab$rbt_tile.g_box[0].u_slab
    12259 1.42E+03 rbt_tile_slab$rbt_tile.g_box[1].u_slab
    12565  1.8E+03 rbt_tile_context$rbt_tile.u_context
     Chip area for top module '\rbt_tile': 8402.133240
       of which used for sequential elements: 3018.351600 (35.92%)

.. list-table::
   :header-rows: 1

   * - BOXES_PER_CYCLE
     - cells
     - buffers
     - flops
     - clock gates
     - area (um2)
     - SLVT
   * - 2
     - 65,405
     - 3,724
     - 10,351
     - 92
     - 8,404
     - 13.7%
   * - 1
     - 53,237
     - 3,056
     - 9,682
     - 92
     - 6,976
     - 15.4%

The tile is 2.5 times the 26,000 cells and 2.2 times the 3,900 um2 of the
estimate. Most of it is registers (10,351 flops, 36% of the area): the context
table, the 16-stage pipeline of node data, offset and sideband, and the slab
units' product registers. One box a cycle saves only 19% of the cells, since
the context table and the pipeline stay.

Outline
-------

The core is sized from the synthesized area at 60% and 1.8:1, taller than wide:

- 8,404 um2 / 0.60 = 14,006 um2 of core;
- width sqrt(14,006 / 1.8) = 88.2 um, height 158.8 um;
- rounded to 1,634 sites (88.236 um) and 588 rows (158.760 um);
- die 89.316 x 160.920 um, with 0.54 um at the sides and 1.08 um at the ends.

At ``BOXES_PER_CYCLE = 1`` the same rule gives 80.4 x 144.7 um of core. A column
of four tiles with 12 um channels is 680 um tall at two boxes a cycle, against
the 470 um planned.

Not checked here: the tile's function after synthesis (the bench runs on RTL),
and equivalence, which signoff judges on the final netlist.
