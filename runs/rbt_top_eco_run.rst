rbt_top: repair ECO on the ninth run
====================================

The ninth run (``c10``, rbt_top_ninth_run.rst) is the top's first clean
detailed route. Its whole sign-off run left three classes open: setup and
hold (-43.5 ps at SS, -42.7 ps at FF), clock slew at TT (155.95 ps against
60 ps on 45 register clock pins) and signal slew at SS (219 pins, the
crossbar's drivers). This run finishes the ECO stage on that database and
closes what a routed database can still close.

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
cause is not found, and the ECO's database is not finished. The stage now
writes its database before the route (``eco/6_0_repaired.odb``). The
router's memory stayed at 44 to 46 GB in every attempt, with up to 26 GB in
swap on the 48 GB machine, and each iteration over the whole die took 25 to
50 minutes.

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

The same figures show the block's insertion at SS on the routed ninth run:
tile 4's registers at 632.1 ps without derate, against the specification's
595 ps to any flop, and 208.7 ps between the earliest register and them,
against 100 ps.
