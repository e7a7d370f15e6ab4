rbt_top: eighth run, the register clock spine
=============================================

This run takes the seventh run's finding (the tree builder's root delay
chain and the H-tree's end strips) into the tree. It builds the top from an
empty ``build/`` to placement with the flow of commit 4318a46, then tries
three trees on that placement and takes one of them through timing repair
and global route. Figures are the flow's own at SS (hold at FF) with
placement parasitics, unless a sign-off check is named. The top reads the
tile views committed under ``views/``; the tile was rebuilt beside it (see
the last section).

Placement
---------

``make top-place NUM_CORES=8`` from an empty ``build/`` gave the seventh
run's figures again: -9.66 ps WNS and -175.41 ps TNS after detailed
placement. It took 35 minutes from synthesis, with the tile's flow running
beside it.

Trees
-----

Each trial copies ``3_place`` into a variant folder and runs the flow's
tree step (``do-cts``); trials c1 to c3 stop after the tree
(``RBT_CTS_TRIAL=1``), before timing repair. Register and tile figures are
the lines of ``flow/rbt_top/clock_trunk.tcl`` (FLW-0984), the hold and
setup figures those of ``flow/rbt_top/hold_census.tcl`` before repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Registers (ps)
     - Tile pins (ps)
     - Every flop (ps)
     - Hold endpoints below 0
     - Setup endpoints below 0
   * - seventh run
     - tree builder's H-tree, its root delay chain (5 of 68 delay buffers)
     - 537.4 to 699.0, mean 604.1
     - 346.3 to 346.8
     - 537.4 to 699.0
     - not counted
     - not counted
   * - c1
     - the same with the tree builder's 51 delay buffers taken out
       (``flow/rbt_top/clock_delays.tcl``, ``RBT_CLOCK_DELAYS_OFF=1``)
     - 429.2 to 609.4, mean 504.8
     - 259.1 to 259.6
     - 429.2 to 609.4
     - 6,695 (port to register -156.3 ps, register to register -122.1,
       register to SRAM -111.9)
     - 154 (worst -123.4)
   * - c2
     - c1 with ``-balance_levels``
     - the same lines as c1
     -
     -
     -
     -
   * - c3
     - register clock spine (``flow/rbt_top/clock_spine.tcl``), eight bands
     - 528.5 to 632.2, mean 561.1
     - 315.5 to 316.1
     - 528.5 to 632.2
     - 3,317 (register to SRAM -126.8 ps, register to register -79.9,
       port to register -76.1)
     - 182 (worst -100.8, into a clock gate)
   * - c4
     - c3 with a trunk buffer at the clock pin
       (``RBT_CLOCK_SPINE_INPUT_BUFFER=1``)
     - 593.4 to 684.0, mean 638.5
     - 380.5 to 381.1
     - 593.4 to 684.0
     - 3,529 (register to SRAM -86.0 ps, register to register -82.6,
       port to register -61.1)
     - 203
   * - c6
     - c3 with each gate tap on its band node's input, one buffer ahead of
       the register tap (``RBT_CLOCK_SPINE_GATES_EARLY=1``)
     - 509.6 to 611.2, mean 540.2
     - 297.3 to 297.9
     - 509.6 to 611.2
     - 3,265 (register to SRAM -94.4 ps, register to register -72.1,
       port to register -67.7)
     - 171 (worst -100.8, into a clock gate)

Removing the delay chain (c1) moves every ungated register 100 ps earlier,
but the gated branches then need 522 delay buffers to meet them, and the
spread (180 ps) is wider than before. ``make top-clock-report`` on c1's
tree::

    all           25459 registers  429.2 to  609.4 ps, mean  504.8
    root          12285 registers  429.2 to  587.6 ps, mean  490.9
      north end    1126 registers  527.8 to  587.6 ps, mean  566.4
      tile rows   10962 registers  429.2 to  587.0 ps, mean  482.6
    gated         13174 registers  479.3 to  609.4 ps, mean  517.8

The spread lies inside the H-tree: the tile rows' ungated registers alone
span 158 ps. So the register tree gets a designed trunk, as the tiles have
one. ``flow/rbt_top/clock_spine.tcl`` (before the tree builder, from
``cts.tcl``) takes every sink off the clock port's net, builds a
one-dimensional H of BUFx24 along the spine's centre line (x = 154.6 um):
a root at the middle of the sinks' height, two and four branch points and
eight band nodes, 325.4 um of wire from the root to each band node; each
band node drives one tap for the band's ungated registers and one for its
clock gates. The tree builder then builds only below the 16 taps and behind
the 395 clock gates (``-clk_nets``). After the tree,
``flow/rbt_top/clock_spine_balance.tcl`` measures the registers behind
each tap with signoff's arrival procedure and puts BUFx2 delay cells in
front of each tap that is early of the latest one; ``clock_balance.tcl``
then brings single early gates up to the ungated registers, as before.

c3's taps before balance (ps)::

    band           0      1      2      3      4      5      6      7
    registers    480.7  482.9  507.5  506.0  514.4  488.0  469.6  480.2
    clock gates  532.2  542.7  547.4  515.5  541.3  532.3  520.9  525.5

and ``make top-clock-report`` on c3's tree::

    all           25459 registers  523.1 to  626.8 ps, mean  555.7
    root          12285 registers  523.1 to  599.2 ps, mean  554.6
      north end    1126 registers  540.0 to  599.2 ps, mean  562.9
      tile rows   10962 registers  523.1 to  583.1 ps, mean  553.5
      south end     197 registers  557.2 to  568.2 ps, mean  564.7
    gated         13174 registers  525.1 to  626.8 ps, mean  556.7
    u_ray_port      531 registers  545.2 to  599.2 ps, mean  572.7
    u_tmax_port      83 registers  557.8 to  597.2 ps, mean  578.0
    u_fill_port     259 registers  536.6 to  590.6 ps, mean  573.2

The spread falls from 162 ps to 104 ps and the end strips now arrive with
the tile rows, but every flop still lies up to 37 ps past the 595 ps limit:
the gated taps arrive 30 to 60 ps after the register taps, and the
balance waits for the latest. The clock port's assumed driver (BUFx4 in the
SDC) drives the 155 um of wire from the west pin alone; c4 put a trunk
buffer at the pin. The register taps came only 6.6 ps earlier, and the
gated tap of band 4 came out at 620.9 ps against 541.3, which moved every
register 60 ps later. The pin buffer is therefore off in the committed flow
(``RBT_CLOCK_SPINE_INPUT_BUFFER``).

c6 (run after c4, on 2 threads beside c4's detailed route) hangs each
band's gate tap on the band node's input instead of its output, one
BUFx24 ahead of the register tap. The gated taps come 21 ps earlier
(494.3 to 526.3 ps before balance), the balance needs 20 buffers instead
of 31, and every register moves about 20 ps earlier.
``make top-clock-report`` on c6's tree::

    all           25459 registers  504.2 to  605.8 ps, mean  534.8
    root          12285 registers  504.4 to  567.3 ps, mean  533.8
      north end    1126 registers  504.5 to  563.7 ps, mean  527.2
      tile rows   10962 registers  504.4 to  567.3 ps, mean  534.5
      south end     197 registers  521.8 to  532.8 ps, mean  529.3
    gated         13174 registers  504.2 to  605.8 ps, mean  535.7
      north end    1082 registers  517.3 to  604.4 ps, mean  537.8
      tile rows   11487 registers  504.2 to  605.8 ps, mean  535.5
      south end     605 registers  516.8 to  567.7 ps, mean  535.5
    u_ray_port      531 registers  509.7 to  563.7 ps, mean  542.3
    u_leaf_port     131 registers  510.0 to  561.6 ps, mean  514.8
    u_tmax_port      83 registers  534.2 to  561.7 ps, mean  548.2
    u_fill_port     259 registers  520.3 to  567.8 ps, mean  544.1
    u_miss_port      67 registers  530.7 to  532.2 ps, mean  531.6

The ungated registers now span 63 ps and the port stages at most 54 ps;
what passes 595 ps is a tail of gated branches that arrive later than the
ungated registers (up to 605.8 ps), which the balance, adding delay only,
cannot bring in, and the tiles' flops behind pins at 297.3 to 297.9 ps
(526.0 to 588.5 ps). c6's tree is the committed flow's; it was run through
repair as c7 (below), not through global route.

The SRAM clock pins now join the ungated leaf within 60 um whose registers
arrive nearest the registers' mean (``flow/rbt_top/eco.tcl``,
``RBT_SRAM_CLOCK_REACH_UM``), rather than the nearest leaf; in c3 the 18
banks hang on leaves at 429.8 to 487.8 ps against a mean of 470.3 ps before
balance.

What is open in the tree: single gated branches later than the ungated
registers (c6: up to 605.8 ps), which a later step must move to an earlier
point of the spine rather than delay the rest; the balance's target is the
latest tap, so one late tap (c4's band 4) moves the block.

Timing repair on c4's tree
--------------------------

c4 ran the whole tree step (12 minutes on 8 threads) and went on to global
route. The tree step's repair, against the seventh run's::

                              seventh run     c4
    before repair, setup        not kept      -100.79 ps
    before repair, hold         not kept       -85.96 ps
    after repair, setup          -56.84 ps      -2.24 ps (TNS -5.32 ps)
    after repair, hold           -65.42 ps      +4.49 ps
    hold buffers                 not kept      2,854
    setup endpoints below 0      not kept          5

The five setup endpoints left are a ray-state SRAM input (-2.2 ps), one
register and three clock gates (-1.1 ps).

c3's tree (no pin buffer) was run through the whole
tree step as c5 (6 threads): its tree lines repeat c3's exactly, and after
repair it reads -16.33 ps setup (TNS -73.08 ps, 13 endpoints below zero)
and -4.33 ps hold (4 endpoints), with 12 hold buffers inserted for 4,213
hold endpoints found. c5 was stopped at the start of global route to leave
the machine to c4's detailed route.

c6's tree, the committed flow's, was then run through the whole tree step
as c7 (2 threads, beside c4's detailed route): the tree lines repeat c6's,
and after repair it reads -10.41 ps setup (TNS -10.93 ps, 2 endpoints
below zero, the worst a port path) and -4.53 ps hold (1 endpoint), with 31
hold buffers inserted for 4,235 endpoints below the 6 ps hold margin and
RSZ-0064 (not all within the margin). c7 has not been through global route.

Global route (c4)
-----------------

Global route with its repair took 31 minutes on 8 threads (the seventh
run's, 94), with one round of extra iterations and no GRT-0273: the
trunk's spacing rule now stays off the band nets
(``flow/rbt_top/clock_trunk.tcl``). From ``5_global_route.rpt``::

                                  seventh run        c4
    overflow                      0 at 24.95%        0 at 24.62%
    worst setup slack             -55.31 ps          -35.75 ps
    setup TNS                     -1,706.15 ps       -631.71 ps
    setup violations              140                45
    hold violations               54                 1
    slew violations               56                 19
    capacitance violations        0                  0
    hold buffers in the repair    33                 1,465

The worst setup path runs from ``tmax_data[34]`` to the tmax port's
output register ``u_tmax_port/out_data[34]`` (clocked at 577.5 ps through
the band 7 gate tap and a balance buffer); the one hold violation is
-0.11 ps, ``u_ray_port/out_data[164]`` to
``u_feeder/u_recip/fraction[0][4]``. The hold repair's 1,465 buffers
(against 33) are not read yet.

.. image:: rbt_top_eighth_run_grt.png

The picture is c4's global-route database drawn by
``flow/rbt_top/image.tcl``, without the power grid.

The tile, rebuilt
-----------------

The tile was rebuilt from an empty ``build/`` beside the top's placement
(``make tile-eco NUM_CORES=8``, then ``make tile-views`` and
``make views-rbt_tile``): detailed route ended with 0 violations, and the
ECO variant's final report reads 6.29 ps of setup slack, as in the tile's
record. Its three Liberty views are byte for byte those committed under
``views/rbt_tile/`` (first line aside); the raw abstract LEF differs from
the committed one only in the implant layers (LVTN, LVTP) that
``scripts/views_stamp.py`` leaves out. One whole
``signoff run signoff/rbt_tile.toml -j 6`` (own ``--out``, not recorded)
on that rebuild::

    PASS  rebuilt      4 of 4 items passed
    ...
    SIGNOFF PASS rbt_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Detailed route (c4)
-------------------

Detailed routing started from c4's global route at 15:02 on 14 threads,
with ``-drc_report_iter_step 1`` so that the markers are written after each
iteration. Its first iteration, as the router reported it::

    [INFO DRT-0199]   Number of violations = 58542.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    601      0    989      0     77      0     34      0
    EOL                  0   3175      0    766      0    264      0     57      0      8      0      1
    Metal Spacing       87   1356      0   3476      0    754      0    536      0     27      0      4
    Recheck             55   7892      0   4924      0   1557      0    429      0     38      0      2
    Short                0   5498    277   2011     60    519    161   1007     12    172      0     48
    eolKeepOut           0  17496      0   2555      0   1232      0    356      0     24      0      3
    [INFO DRT-0267] cpu time = 08:25:59, elapsed time = 00:41:28, memory = 43622.82 (MB), peak = 47480.82 (MB)

So the count after the first iteration (58,542) stays near the third and
seventh runs' (60,869 and 60,541) with a different tree, fewer hold
buffers in the spine and no trunk rule on the band nets, and the same
classes lead (end-of-line keep-out and shorts on M2, spacing on M3). The
router peaked at 47.5 GB with the machine's 48 GB and swap in use, c6 and
c7 running beside it. No marker file had been written when the second
iteration started, despite ``-drc_report_iter_step 1``.
