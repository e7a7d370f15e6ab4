rbt_top: first placement at 1.0 GHz
===================================

The top ran from synthesis through detailed placement (``make top-place``)
with the eight tiles and the 18 SRAMs as macros. The tile was read from the
views that the tile's flow wrote from its placed database (89.316 x 160.920 um,
slow and fast Liberty). Before those existed, the top was built against a
placeholder from ``make top-tile-placeholder``, which takes the tile's
planned outline, pin script and grid script, and times the tile's synthesized
netlist without wires. Timing is at SS and FF in one session, with ideal
clocks, 5% derates, 10% on the SRAMs and the flow's own mode (func, with
scan_en free).

Outline
-------

``flow/rbt_top/outline.tcl`` derives the die from the tile master and the
settings in ``flow/rbt_top/config.mk``:

.. list-table::
   :header-rows: 1

   * - Item
     - um
     - Reason
   * - tile columns
     - 2 x 89.316
     - tile outline from its own flow
   * - west and east logic channels
     - 10.8 each
     - launch and result registers of one tile, with the node bank's pin edge
       and the tile's pin edge facing each other
   * - four macro columns
     - 4 x 16.72
     - node bank, wide stack, narrow stack, node bank
   * - lane channel
     - 21.6
     - traversal lane k (about 1,400 um2 of cells) between the pin edges of
       stack bank k
   * - core width
     - 288.738
     - sum, rounded up to 5,347 sites
   * - tile rows
     - 4 x 160.92
     -
   * - channels between tiles
     - 3 x 5.4
     - clock trunk and the 18 west-edge nets in the middle channel, and one
       band pitch for all four bands
   * - north and south strips
     - 2 x 57.24
     - ray state macro (46.8) with the north port registers above it, and an
       equal south strip so that the middle channel lies at mid-height
   * - core height
     - 774.36
     - 2,868 rows
   * - die
     - 290.898 x 776.520
     - core plus 1.08 on each side

With the planned 60.048 x 108 um tile the same settings give a core of
230.202 x 562.68 um. The macros take 137,757 um2 of the 223,587 um2 core
(tiles 114,984, SRAMs 22,773). The synthesized cells fill 16.5% of the rest
and the placed cells 22.6%. Every SRAM pin edge faces a logic channel with at
least 5.4 um before the next macro, and the check of the floorplan targets
(``scripts/check_floorplan.py --level rbt_top``) passed with channels of 5.35
to 5.54 um between tiles after place_macro snapped the tiles to the tracks.

Hold room
---------

The first run also put a partial placement blockage (50%) in front of every
SRAM pin edge. Detailed placement then failed::

    [WARNING DPL-0004] Placed in rows check failed (4716).
     PHY_EDGE_ROW_1000_2_Right_7334
    [ERROR DPL-0033] detailed placement checks failed.

The legalizer treats a partial blockage as a full one, so the endcaps at the
ends of the rows cut by the SRAM halos stood in blocked sites. The same
blockages made global placement count a negative free area in any placement
region (``GPL-0302 ... uniform density -1.7100``). They were removed. The
room in front of each pin edge is kept by the channel widths above, which no
macro enters, at a utilization of 22.6%.

Port fences
-----------

In the first run the port stages drifted towards the logic they feed, away
from their pins (``u_tmax_port`` 220 um from the north edge, ``u_leaf_port``
at the south end), and their paths failed (tmax_data to the tmax stage
-371 ps). Exclusive regions of 6.48 um along the north and south core edges
for the five port stages placed their members inside, but global placement
without pins then stopped converging (overflow held at 0.69 to 0.73 from
iteration 870 on, HPWL 25 times that of the run without regions), and the
run was stopped. The flow has no fences now, and the port stages are open.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - cells
     - utilization
   * - first, placeholder tile, at resize
     - -888.4
     - -2,590,093
     - 4,657
     - 127,267 synthesized
     - 21.9% (placement target 0.386)
   * - final, tile views, detailed placement
     - -783.7
     - -1,425,663
     - 3,849
     - 136,197 placed
     - 22.6%

Hold reads -17.0 ps with ideal clocks, before any hold repair. Failing paths
by unit, worst first::

    worst ps       tns ps   ends  from -> to
      -783.7     -665,643   1230  u_sched -> u_sched             cycle[0] -> phase[364]
      -648.0      -42,761     72  u_sched -> u_xbar              held_ray[0] -> launch_valid[7]
      -584.8      -51,460    144  u_sched -> u_nodebuf           held_ray[0] -> bank[1] addr_in[2]
      -460.8      -29,887    102  lane[k] -> u_leaf_port         head_valid -> out_data[7]
      -453.0     -393,697   1339  u_treelet -> u_treelet         request_treelet[68] -> count[15]
      -435.3      -31,359    153  lane[k] -> lane[k]             lane[2] head_valid -> lane[3] fresh_leaf
      -360.8      -26,811     85  u_sched -> u_treelet           cycle[0] -> state[47]
      -352.5     -157,588    540  u_sched -> u_raystate          cycle[0] -> port[1] addr_in[3]
      -303.2      -14,220     59  stack[k] -> lane[k]            u_high rd_out[51] -> lookup_treelet[2]
      -257.0       -1,966      9  u_tmax_port -> u_sched         out_data[35] -> tile_tmax_valid[4]
      -107.4       -3,308     51  u_leaf_port -> leaf_data       out_data[53] -> leaf_data[53]

The worst path runs from the scheduler's cycle counter through the ray state
arbiter (``u_raystate``) and back into the scheduler's per-ray phase, 1,730 ps
in all: about 1,000 ps of gates and 700 ps of buffered wire between the
scheduler, which spreads over the whole 660 um of the spine, and the ray
state logic at the north end. The other large groups are the same kind of
single-cycle loop between the central units (scheduler, treelet tags) and
the lanes in the four bands. The first run's worst path, from a lane's
``op3_kind`` through the treelet tag lookup and back into the lane's
``consumed`` count, held 920 ps of gates alone. These loops need pipeline
stages in the RTL; the outline can only shorten them by a shorter spine.

Congestion
----------

The tiles block M1 to M6, so every horizontal wire of the top runs in the
110 um spine or in the end strips. Routability-driven global placement
stopped short of its target after 19 rounds::

    [INFO GPL-0042] Number of overflowed tiles: 291094 (41.91%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.3334
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The estimated congestion (RUDY) is highest along the lane channels and
between bands 1 and 2, where the scheduler and the treelet manager spread.
The end strips beside the tile columns stay nearly empty. A global route on
the placed design did not finish its overflow repair within 25 minutes and
was stopped, so the overflow figure is the placer's estimate only. The next
outline should widen the spine channels, which costs about 775 um2 of core a
micron, unless the top's cell count comes down first.

Checks
------

``make top-check`` and ``scripts/check_floorplan.py`` on the placed design:

- constraints: no name in ``constraints/rbt_top.sdc`` matches nothing, and
  check_setup finds no unconstrained endpoint or unclocked register;
- macros: 26, all fixed, inside the core, on the grid and apart;
- placement: check_placement is clean after detailed placement;
- supplies: every supply pin on its net, and check_power_grid connects all of
  VDD and VSS from M1 to M9, the tiles' M6 straps and the SRAMs' M4 bars;
- scan: 20,086 top flops on 8 chains of 2,510 or 2,511, each ahead of its
  tile's two chains;
- pins on their edges and layers, clk at 388.72 um against a mid-height of
  388.26 um.

``signoff run signoff/rbt_top.toml --early`` gave SIGNOFF PARTIAL on the
synthesized netlist (lock, sdc, constrained and exceptions passed) and on the
placed database with the tile's views (the same, and the tap rule for all
136,197 cells; 92,128 timed endpoints).

Run times on 8 threads (minutes): synthesis 4:49, floorplan 2:43 (2:10 of it
the flow's setup repair), global placement without pins 1:58, pin placement
0:12, global placement 17:57, resize 3:51, detailed placement 4:21.

Not run or not checked here: the clock tree (``flow/rbt_top/cts.tcl`` and
``eco.tcl`` are written but untried), timing repair after placement, hold,
routing, and IR drop. The picture ``rbt_top_place.png`` is generated by
``make top-image`` (``flow/rbt_top/image.tcl``) and shows the placement
density over the macros.
