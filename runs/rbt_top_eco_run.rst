rbt_top: repair ECO on the ninth run
====================================

The ninth run (``c10``, rbt_top_ninth_run.rst) is the top's first clean
detailed route. Its whole sign-off run left three classes open: setup and
hold (-43.5 ps at SS, -42.7 ps at FF), clock slew at TT (155.95 ps against
60 ps on 45 register clock pins) and signal slew at SS (219 pins, the
crossbar's drivers). This run finishes the ECO stage on that database:
its repairs, then the whole die routed again, since routing the changed
nets alone stopped three times with DRT-1231. Its whole sign-off run closes
clock slew and leaves setup (-10.4 ps), hold (-8.0 ps) and signal slew
(39 pins) open, with every other check passing.

Cause
-----

We read the 45 clock pins over the limit and the 219 slew pins against the
routed database:

- The 45 register clock pins over 60 ps at TT hang on eight leaf nets. At
  SS, in the ECO session, 113 clock pins on 19 leaf nets read over 50 ps.
  Twelve of these nets carry one to three SRAM clock pins (25 fF each, as
  the kit's SRAM views give it), which the tree hung on the register leaves
  after it was built, so that the leaf's wire runs out to the SRAM. The
  others are gated branches whose registers lie up to 106 um apart
  (``clknet_1_1__leaf_u_trav/lane[2].u_lane/_08289_``: seven pins,
  25 x 106 um). All but two SRAM clock pins read over 60 ps at TT too
  (bank 5 of the node buffer at 195.8 ps), although the clock slew check
  judges registers only.
- 188 of the 219 slew pins are crossbar inverters (``INVx1``, ``INVx2``)
  that drive a tile's ``node_data`` input up to 230 um away, along the
  tile's edge. The flow's slew repair after global route, on the
  global-route estimate, did not repair them.
- The lane 2 stack SRAM's write data misses hold because its clock pin is
  late, at the end of such a leaf wire (68 ps of wire, 156.5 ps of slew).

Fix
---

The ECO stage's second script (``flow/eco_repair.tcl``, formerly the hold
script) now runs four repairs on the swapped database, with the routed
parasitics, before it routes the changed nets again:

- Clock pins over 50 ps of slew at SS get a buffer of their own
  (``BUFx12f``): each SRAM pin one at the pin, and each leaf's other pins
  over the limit one at their centre, fed from the leaf where it ends, so
  that nothing above the leaf changes. In the ninth run every register pin
  over 60 ps at TT reads over 64 ps at SS, so 50 ps holds them with margin.
- The resizer's slew repair with a 10% margin.
- Setup repair to 3 ps, keeping the hold buffers.
- Hold repair to 5 ps at FF, then delay cells (``HB1xp67``) at any endpoint
  that the resizer leaves.

New and resized cells are legalised with every other cell locked. Every net
whose pins changed, and every net of a cell within 0.1 um of a new or
resized one, loses its wires before the detailed route.

The stage's own figures, from its log (routed parasitics, new nets without
parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - swapped database (83 SLVT swaps)
     - +5.12
     - -43.62
     - 113 clock pins on 19 nets over 50 ps, 219 slew pins, 558 hold
       endpoints below 5 ps
   * - 33 clock buffers
     - -26.00
     - -24.66
     - 0 clock nets over 50 ps
   * - slew repair
     -
     -
     - 369 found with the margin, 195 cells resized, 27 buffers, 27 pins
       left over the limit
   * - setup repair
     - +3.28
     -
     - 21 cells resized (18 to another threshold voltage)
   * - hold repair
     - +3.28
     - +5.04
     - 424 hold buffers, no endpoint left for delay cells

The setup miss after the clock buffers was the lane 2 stack SRAM's address
(``result_ray[3]`` to ``u_stack/u_high`` ``addr_in[1]``, -26.00 ps), whose
launching register sat on the same leaf.

DRT-1231
--------

New and resized cells are legalised with every other cell locked (at most
8.3 um of movement), and their nets are routed again on the routed
database with the flow's router settings on 14 threads. Two attempts
stopped at the start of the router's third iteration, on the same pin:

::

   [ERROR DRT-1231] Pin u_trav/lane\[1\].u_lane/copy_tag\[560\]$_DFFE_PP_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Iteration 0
     - Iteration 1
     - Result
   * - 1
     - 1,371 whose pins changed
     - 5,575 violations, 43 min
     - 2,263
     - DRT-1231 in iteration 2
   * - 2
     - 4,388: also every net of a cell within 0.1 um of a new or resized
       one (3,017)
     - 12,784
     - 2,546
     - DRT-1231 in iteration 2, same pin
   * - 3
     - 4,347 (2,976 of neighbours), new cells padded by one site each side
     - 13,159
     - 2,555
     - DRT-1231 in iteration 2, same pin

That register is not one that the stage changed. The second attempt
removed the wires of every net near a new cell, and the third kept one site
free on each side of every new cell, and neither moved the error, so a
neighbour's new shapes are not its cause either. The ninth run's own route
went through all seven iterations with the same register in place. The
router's memory stayed at 44 to 46 GB in every attempt, with up to 26 GB in
swap on the 48 GB machine, and each iteration over the whole die took 25 to
50 minutes.

What we read on the repaired database (``eco/6_0_repaired.odb``): the
register (``SDFHx1``, at 163.512, 468.180 um, not moved) has no new cell
beside it, its scan enable net keeps its wires, and the pin's shapes are the
cell's own M1 and M2. The router's third iteration lays its 7-gcell workers
from gcell -5, so one worker edge lies at gcell 289, x = 164.730 um, which
cuts through the pin's right-hand via (164.718 to 164.736 um). In the first
two iterations no worker edge crosses the pin. That fits an error that comes
only when a worker whose edge cuts the pin routes that net again, which
happens in the ECO's routes and did not in the ninth run's; we have not
proven it, as the router's source is not on the machine.

Whole-die route
---------------

Routing the changed nets alone gains no time either: each of its
iterations covers the whole die and took as long as the flow's own. The
route therefore moves to ``flow/eco_route.tcl``, which the repair script
sources after it writes its database; with ``RBT_ECO_ROUTE=all``, set for
the top in ``mk/flow_top.mk``, every signal net loses its wires and the
whole die is routed again from the global route's guides, which the
repaired database holds for every net. The script stops if a net of two or
more pins has no guides. It can also be run on its own on
``6_0_repaired.odb``, which is how this route was made (14 threads, the
flow's router settings):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
     - The ninth run's route
   * - 0
     - 45,850
     - 38 min 44 s
     - 45,543
   * - 1
     - 5,169
     - 60 min 54 s
     - 5,089
   * - 2
     - 3,126
     - 26 min 49 s
     - 3,140
   * - 3
     - 62
     - 14 min 2 s
     - 67
   * - 4 (guides tiles)
     - 0
     - 54 s
     - 14, and 0 after two more

The route ended with no violations after 2 h 21 min (the ninth run's took
2 h 8 min), 2,383,716 um of wire and 1,640,752 vias, and the third
iteration went through where the three routes of the changed nets had
stopped. Its memory peaked at 47.8 GB; up to 12.0 GB of the router's own memory
was in swap (sampled every two minutes), and the machine's swap held up to
18.4 GB (``vmstat``). The second iteration, at 61 minutes against 48, is
the one that swapping slowed.

The first sign-off run on this database found 18 supply pins on no net,
those of the tiles' clock drivers (``tile_clock_root`` and the others that
the trunk script marks dont_touch), so that the IR check could not count
their current. The swapped database that this ECO started from had been
written before the swap session lifted those marks for ``global_connect``
(commit 49d2aa0), and the route script's own ``global_connect`` skipped the
marked cells too. ``flow/eco_route.tcl`` now lifts the marks for it as the
swap session does; the routed database was connected the same way (0 supply
pins left on no net) before its final report, with its wires unchanged.

The flow's final report on the routed ECO database (``eco/6_finish.rpt``)
reads -10.40 ps setup at SS (4 endpoints, TNS -19.03 ps), 16 hold
violations (worst -8.42 ps at FF), 39 pins over the slew limit and none over
capacitance or fanout.

Whole sign-off run
------------------

``signoff run signoff/rbt_top.toml -j 8 --record`` on the ECO database,
commit c7ff027, with the committed top views under ``[[rebuilt]]``. The
tile's LEF that it read from ``build/rbt_tile/views`` was the committed one
(``views/rbt_tile/rbt_tile.lef``), which the ninth run was built with; the
tile's flow writes the same abstract there with obstructions on the four
threshold-voltage implant layers as well, which a first run on the ninth
run's database reported as the only differences in ``macros``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, design, bench, size, structure, coverage, crossings,
       placement, equiv, rtl, gatesim, grid, power, parasitics, corners,
       exceptions, constrained, sdc, ir, macros, lvs
     - pass (rebuilt 4 of 4; IR drop 0.91% on VDD and 0.87% on VSS; power
       411.3 mW with the tiles' own runs)
   * - slack
     - open: setup -10.4 ps at SS, 4 of 56,794 endpoints
       (``u_sched/first_macro`` to ``u_xbar/node_offset[328]``); hold
       -8.0 ps at FF in both modes, 8 endpoints (``u_treelet/tag[50]`` to
       the scan input of ``hidden_tag[21]``, whose clock pin the ECO gave a
       buffer; the lane 2 stack SRAM's write data at -7.0 ps)
   * - electrical
     - open: 39 pins over the slew limit at SS (``u_xbar/_10892_/Y``,
       366.0 ps against 320), 3 at TT and 3 at FF; none over capacitance
   * - clocks
     - every item passes (clock slew, port register skew, the rest); the
       check fails only because its pending row was still listed, and the
       row is removed. ``--only clocks`` on the same database after that
       (commit 0311252): ``PASS clocks 10 of 10 items passed``
   * - drc, routing, levels, goals
     - pass (DRC on 465 of the die's 2,325 windows, with 444,989 markers in
       the 17 rules that stock blocks break too, which the check does not
       judge)
   * - verdict
     - ``SIGNOFF FAIL rbt_top (not signed off): 27 passed; failed: clocks;
       open: slack, electrical``

The setup and hold figures moved from the ECO's estimate (+3.28 and
+5.04 ps, on the ninth run's parasitics) because the whole die was routed
again. The clock pins' buffers closed clock slew: 0 register clock pins over
60 ps at TT, against 45 on the ninth run.

Own checks on the ECO database
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-slvt``
     - pass: tile 13.0%, top 13.6% (19,468 of 143,462 cells)
   * - ``make check-floorplan-final``
     - pass at both levels; the top's eight chains trace whole (3,181 or
       3,182 scan flops each, 25,451 in all)
   * - ``make check-scan-top``
     - pass: all eight chains shift through in 11,996 or 11,997 cycles
   * - ``make check-clock-tree``
     - fail: top 471.9 to 683.5 ps at SS (tile 4's flops latest), spread
       211.6 ps, against 595 and 100 ps; tile 259.6 to 303.3 ps, spread
       43.8 ps
   * - ``make check-flat-timing``
     - fail: setup WNS -87.4 ps at SS (261 endpoints, the fill and tmax
       input ports, with a flop inside tile 2 at 642.4 ps as the budgets'
       reference register), hold WNS -17.3 ps at FF (120 endpoints,
       ``u_sched/tile_tmax_valid[4]`` into tile 4); 95,989 registers timed
       in each session, none without a clock edge or parasitics

Router memory
-------------

We sampled the router's memory map every two minutes during this route
(``/proc/PID/smaps``). Of 43 to 47 GB resident in the iterations, the main
heap held 4.3 to 6.9 GB and glibc's per-thread arenas (64 MB heaps, 440 to
510 of them) 25 to 31 GB, so nearly all of it was allocated in the worker
threads. Two short trials on the tile's global-route database (iterations 0
and 1 of its detailed route, beside the flow's own route of the same
database on 8 threads) tested the two likely causes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Memory at 10 / 20 / 30% of iteration 0 (GB)
     - Note
   * - the flow's route, 8 threads
     - 6.3 / 10.6 / 12.6
     - 17.2 GB peak in iteration 0
   * - 8 threads, ``MALLOC_ARENA_MAX=2``
     - 5.7 / 9.9 / 11.7
     - pin access several times slower; stopped at 30%
   * - 4 threads
     - 4.8 / 9.0 / 11.2
     - 12.4 GB at 60%; stopped at 70%

At the same point of the iteration, two arenas take 7 to 9% off and half
the threads 11 to 24%; in every trial the memory grows with the share of
the die that the iteration has routed, much more than with the thread
count or the allocator's arenas. The
cause is inside the router and not found; ``make signoff`` on a 48 GB
machine still needs swap for the top's route (the ECO's route above needed
12 GB of it).

Top views: clock-tree path figures
----------------------------------

The top's Liberty views written from the ninth run's routed database
(before this ECO) gave the clock pin a ``max_clock_tree_path`` below its
``min_clock_tree_path`` at SS. We timed the same session by hand
(``flow/views.tcl``, one corner a session) against the timer's own
arrivals, without derates as in the model:

.. list-table::
   :header-rows: 1

   * - Sink, SS
     - Arrival, rise / fall (ps)
   * - earliest register, ``u_feeder/entry_origin[1][51]``
     - 423.39 / 459.15
   * - latest SRAM clock pin, node buffer bank 5
     - 621.37 / 665.63
   * - ``u_tile4/clk``, the pin alone
     - 340.93 / 365.66
   * - ``u_tile4/clk`` with the tile's own tree (291.14 ps)
     - 632.07 / 678.21

``write_timing_model`` chose tile 4 as the latest sink by its latency
through the tile's tree, but wrote only the arrival at the tile's pin. With
the tiles' clock pins disconnected its maximum became the SRAM's 621.37 ps,
and ``report_clock_latency -include_internal_latency`` gives 632.07 ps.
At FF the SRAM (463.34 ps) is later than tile 4 with its tree (460.52 ps),
so that view was right. ``flow/views.tcl`` now writes both figures again
from ``report_clock_latency`` with the internal latency. On the ninth run
the slow view then reads 423.39 to 632.07 ps and the typical view 344.35 to
522.86 ps; the fast view and the tile's three views are unchanged byte for
byte (``make views-rbt_tile`` against ``views/rbt_tile``).

On the ECO database the same views read 427.9 to 637.8 ps at SS, 301.8 to
465.3 ps at FF and 348.0 to 528.1 ps at TT; these are the committed views in
``views/rbt_top``.

The same figures show the block's insertion at SS on the routed ninth run:
tile 4's registers at 632.1 ps without derate, against the specification's
595 ps to any flop, and 208.7 ps between the earliest register and them,
against 100 ps.
