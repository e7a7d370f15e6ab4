rbt_tile: second layout, the conservative slab test
===================================================

The tile's RTL now carries the conservative slab test (commits cf3089b and
c83f60f): an error bound per ray and axis in the context table, a margin
in the plane distances, and eight more key steps outward for the
reciprocal's rounding. This is the tile's first layout of that RTL, built
from a clean build folder on this machine, 6 threads a stage.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Cell area (um2)
     - Sequential share
     - Utilization of the 12,688 um2 core
   * - frozen RTL (first layout)
     - 57,568
     - 7,607
     - not kept
     - 60.0%
   * - conservative slab test
     - 64,245
     - 8,462 (8,488 with the tie cells)
     - 35.6%
     - 66.7%

The context table grows from 96 to 132 bits an entry, and the bound and
margin add about 1,500 flops in all. The die stays at 84.996 x 153.36 um,
within the locked goal of 13,100 um2, so the utilization target of 60 +/-
2.5% is missed and listed (``tile_utilization`` in ``signoff/pending``).

First placement: global routing did not converge
------------------------------------------------

The committed flow of the first layout (one site of padding on each side of
every cell, density at the lowest that fits) placed the tile at 73% with
+5.6 ps of setup slack on ideal clocks. Its tree step left -37.6 ps of setup
and -3.6 ps of hold after repair (1,076 hold buffers), and global routing ran
30 extra iterations, dropped the spacing rule of one clock net
(``GRT-0273``) and started 30 more. The run was stopped.

Cell area in 10 um columns of the tree step's database, west to east,
showed the cause: the east strip, where the context table, the rebase and
the port registers sit behind the pins, was packed to 78 to 81% by
placement, and the tree and its balance buffers took it to 89 to 94%,
against 65 to 74% in the west. With padding, global placement saw 93% of
the free area as cells, so it had no room to spread the east strip. The
congestion reports put all but 3 of 30,216 units of overflow at x = 50 to
90 um after 5 extra iterations, 93% of it vertical:

.. list-table::
   :header-rows: 1

   * - Trial on the same tree
     - Result
   * - global route with M3 at 0.2 and M4 to M6 at 0.1 (0.25 in the flow)
     - 2,915 units of overflow after 10 extra iterations, 7,235 after 20;
       stopped
   * - placement without padding
     - the east strip at 76 to 79% after placement, as with padding;
       stopped before global route

Fix
---

Placement now runs without padding, and a soft partial blockage over the
east 35 um of the core holds global placement to a lower density there
(``flow/rbt_tile/place_density.tcl``), so that the tree still fits. Two
limits were run side by side from synthesis, each on 6 threads:

.. list-table::
   :header-rows: 1

   * - East strip limit
     - East / west after placement
     - Setup / hold after the tree's repair (ps)
     - Hold buffers
     - Global route
     - Setup / hold at global route (ps)
   * - 72%
     - 61-66% / 77-81%
     - +1.42 / +4.09
     - 1,458
     - no overflow after 9 extra iterations
     - not kept
   * - 78% (committed)
     - 64-69% / 75-78%
     - +2.89 / +5.64
     - 1,385
     - no overflow after 3 extra iterations
     - +0.02 / +5.34, 239 more hold buffers, no slew or capacitance
       violations

Global route at 78%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              292917        142605           48.68%             0 /  0 /  0
    M3              450400        275680           61.21%             0 /  0 /  0
    M4              344068         60357           17.54%             0 /  0 /  0
    M5              332212         77868           23.44%             0 /  0 /  0
    M6              211048          1341            0.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 434412 um

The tile holds 9,213 um2 of cells after placement (73% of the core), 9,878
after the tree and 10,052 after global route (79%), against at most 75% in
the floorplan check's target.

Detailed route
--------------

The first detailed route of that database, on 6 threads beside the top's
global route and two CI runs, was stopped by the end of a working session in
its fourth iteration, after 21,597, 2,757 and 1,948 violations (about 50, 65
and 57 minutes). The route was then run again from the same global route on
12 threads (``TILE_ROUTE_CORES``, ``make tile-route``), with the same counts
after its first three iterations. Violations after each iteration, from the
router's own lines (``DRT-0199``)::

    iteration 0    21,597   24.6 min
    iteration 1     2,757   36.7 min
    iteration 2     1,948   29.3 min
    iteration 3        35   19.2 min
    iterations 4-6  5, 4, 4
    iteration 7         7    7.0 min
    iteration 8         0

The route ended with **no violations** after 1 h 59 min, 323,188 um of wire
and 697,337 vias, at a peak of 22.5 GB. The first layout's route had 19,917
after its first iteration. ``runs/rbt_tile_second_route.png`` shows the
routed database (``make tile-image
TILE_IMAGE=runs/rbt_tile_second_route.png``).

The flow's final report on the routed tile (``6_finish.rpt``, SS for setup
and FF for hold, placement and route parasitics as the flow extracts them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout, routed
   * - worst setup slack, TNS
     - +3.38 ps, 0
   * - worst hold slack
     - -1.23 ps
   * - slew violations at SS
     - 45, all scan enable pins of ``u_context/reciprocal_entry`` registers (up to 373.2 ps against 320)
   * - capacitance violations
     - 0

ECO on the routed tile
----------------------

The tile's ECO stage (``make tile-eco``) now also repairs slew with a 10%
margin and hold below 5 ps (``TILE_ECO_REPAIR`` in ``mk/flow.mk``). With the
routed SPEF it read +3.38 ps setup and +1.42 ps hold, swapped one cell for
setup (+5.57 ps after), put 2 buffers on the two scan enable nets (45 pins
over the limit, 0 after) and 53 hold buffers (+5.00 ps after), and removed
the wires of 675 nets.

Its route of those nets alone stopped three times in the router's third
iteration with ``DRT-1231`` (no access point) on a pin of a net that the
repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_refs_pipe/stage\[237\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_offset_pipe/stage\[559\]$_DFFE_PP_/SI does not have access point

The first stop came after 3,236 and 745 violations. The first route again
from the repaired database, with the named pin's net unrouted too
(``ECO_ROUTE_AGAIN`` in ``mk/flow.mk``, removed since), came to 3,265 and 757 and stopped at the second pin.
The second, with both nets unrouted, was stopped in its third iteration
before it reached an error, and is not counted. The cause inside the router
was not read. As on the top, the tile's ECO now routes every signal
net again from the repaired database's guides (``RBT_ECO_ROUTE=all``). That
step was run on its own from the repaired database that the first run had
written (``flow/eco_route.tcl`` with the stage's settings, 12 threads),
followed by the stage's final report and GDS:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
   * - Violations
     - 14,225
     - 2,401
     - 1,810
     - 29
     - 1, 1, 0

It removed 65,439 wires and took 1 h 58 min (21.6 GB peak), against
1 h 59 min for the flow's own route of the tile.

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - Routed tile (``base``)
     - ECO database (``eco``)
   * - Setup WNS at SS (ps)
     - +3.38
     - +9.14
   * - Hold WNS at FF (ps)
     - -1.23
     - -0.93, 1 endpoint (``node_data[123]`` to ``input_data[123]``)
   * - Slew, capacitance, fanout violations
     - 45, 0, 0
     - 0, 0, 0
   * - Routing violations
     - 0
     - 0
   * - Design area, utilization
     - not recorded
     - 10,058 um2, 79%

Hold came out 5.9 ps below the repair's estimate, on an input port path that
the flow times with its own input delays; sign-off times the tile's ports
with the budgets of its configuration. The views written from the ECO
database (``make tile-views``, one session a corner) give the tile's clock
tree path as below, against the views written at the tile's global route
that the eleventh top run was balanced to:

.. list-table::
   :header-rows: 1

   * - Clock tree path (ps)
     - Global route views
     - ECO database views
   * - SS, max
     - 335.4
     - 294.8
   * - SS, min
     - 252.3
     - 227.9
   * - FF, max
     - 241.7
     - 194.9
   * - FF, min
     - 162.6
     - 148.4

The routed tile's flops are clocked about 40 ps earlier at SS than the top's
tree assumed. The pins and the obstruction layers of the two abstracts are
the same (both carry the implant layers as obstructions).

Sign-off
--------

``signoff run signoff/rbt_tile.toml -j 3 --record`` on the ECO database,
after ``make tile-views``, ``make views-rbt_tile`` and
``make views-update-rbt_tile``, took 77 min beside the top's detailed route:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 3966 s
           fail slew/func/TT: 71.099 ps (at most 60), single_6[0][75]$_DFFE_PP_/CLK; 28 of 10284 pins over
           fail slew/shift/TT: 71.099 ps (at most 60), single_6[0][75]$_DFFE_PP_/CLK; 28 of 10284 pins over
   PASS  mutants      2 of 2 items passed, 4627 s
           note: survivor 8 (all): rtl/rbt_tile_delay.sv:16: u_scale_pipe.stage[44] inverted (Yosys's $dff, pin Q, bit 20 of 24)
   SIGNOFF FAIL rbt_tile (not signed off): 27 passed; failed: clocks; not applicable: frozen, macros, antenna, levels, faults, record

Every other group passed, with setup at +9.14 ps and hold at +3.16 ps
(``runs/signoff.csv``). Of the 28 clock pins over the limit at TT, 26 are
flops of the context table's reciprocal entries (60.1 to 70.0 ps), the
densest part of the tile, which also held the 45 scan enable pins over
the slew limit before the ECO. The other two, ``single_6[0][75]`` and
``triple_6[0][75]``, hang on a leaf of clock gate ``_07357_`` whose
buffer stands at (29, 48) um and whose eight other flops stand near
y = 20 um, while these two stand at (18, 149) um, 112 um of Manhattan
distance from the buffer. At SS 39 pins are over 60 ps, the worst at 75.0 ps. The
flow's routed database, before the ECO, reads the same at SS with its own
SPEF (38 pins over 60 ps, worst 75.5 ps at the same pin, in an OpenROAD
session of this machine), so the tree is the cause, not the ECO's route. In the tree's database
(``4_cts.odb``) the leaf buffers of both kinds stand far from their flops.
``clkbuf_leaf_8__07357_`` stands at (29.0, 48.5) um, 29 um north of its
eight flops near (30, 19.5) um, with the two flops at y = 149 um on the
same leaf. ``clkbuf_3_6__f_u_context/_08955_``, which drives reciprocal
entry flops at y = 21.7 to 32.8 um, stands at (52.9, 79.8) um. Each
buffer has the tree builder's dummy load beside it. This is the same kind
of distant leaf buffer that ``flow/rbt_top/clock_recentre.tcl`` moves on
the top; it was not tried on the tile.
The ECO stage of that sign-off run repaired no clock slew (``RBT_ECO_CLOCK_SLEW``
was set only for the top), so the tree's buffers are those that the flow
built. The item stands in ``signoff/pending``.

Clock pin buffers in the tile's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's ECO now gives clock pins over 50 ps of slew at SS a buffer of
their own (``RBT_ECO_CLOCK_SLEW=50``, ``BUFx12f``, at the pins' centre, fed
from the leaf where it ends), as the top's does (``mk/flow.mk``). Its
repair was run on the same routed database in a variant folder of its own,
on 12 threads, and its log reads::

   eco clock: 98 clock pins on 13 nets over 50 ps of slew
   eco clock: 13 buffers; 0 nets still over 50 ps in this session's estimate
   worst slack max 5.57, worst slack min 1.42 (before and after the buffers)
   eco slew: 0 pins over their slew limit after repair
   worst slack max 5.57, worst slack min 5.00 (after hold repair)
   eco hold: 0 delay cells at endpoints the resizer left
   eco repair: 832 nets changed, 761 wires removed

One buffer serves the two flops at (18, 149) um, and twelve serve the
reciprocal entry flops of the context table's twelve gated nets near
(61, 28) um, 8 pins each.

Route of the changed nets with the other wires held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A route of the changed nets beside the others' wires
(``RBT_ECO_ROUTE=changed``, 12 threads) was run again from this repaired
database. Its first iteration took about 35 min, with the top's repair
beside it, as long as the first iteration of the whole tile's route (3,998
violations), so it was stopped in its second. The ECO now routes the
changed nets alone while every other net is held (``RBT_ECO_ROUTE=held``,
``flow/eco_route.tcl``): its wire is copied as special wiring, its cells'
pins are disconnected, and the router can neither rip it up nor needs
access to its pins. Each run below started from the same repaired
database on 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Held nets
     - Came out
   * - 1
     - special, guides kept
     - stopped at its start, ``DRT-0218`` (guides of held nets reach pins that it does not route)
   * - 2
     - special, guides removed
     - 0 violations after 22 min; then stopped with ``DRT-0300`` (no preferred access point) while writing pin access points back, before its wires were written
   * - 3
     - access points computed with every net a signal net, then read from the database (``-no_pin_access``)
     - stopped in its third iteration with ``DRT-1231`` on ``u_refs_pipe/stage[237]$_DFFE_PP_/SE``, the pin of the first changed-net route's stop: access points computed before the held wires became special can lie under them
   * - 4
     - as 2, with the held nets' cell pins disconnected
     - 0 violations (3,084, 527, 286, 14 and 0 after iterations 0 to 4); every one of the 65,296 held nets had lost its wire, and the stage stopped (``FLW-0969``, the check's one failure)
   * - 5
     - as 4, with each held wire copied back from the database written before the route
     - 0 violations, the same counts as run 4; every held wire the same after (its signature of shape count and corners)

Run 5 is the held route as ``flow/eco_route.tcl`` now has it. It held
65,296 nets with 1,203,921 shapes,
took 9 min of pin access and 15 min of routing, 25 min in all (17.6 GB peak, against
21.6 GB for the whole-tile route), and placed 51,121 filler cells. The
stage's final report and GDS followed (``do-6_final.sdc``, ``do-6_report``,
``do-gds``), and this variant folder became the tile's ``eco`` folder; the
ECO database without the clock buffers is kept beside it as
``eco_noclk`` in the build folder.

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - ECO database without clock buffers
     - ECO database with clock buffers (``eco``)
   * - Setup WNS at SS (ps)
     - +9.14
     - +6.67
   * - Hold WNS at FF (ps)
     - -0.93, 1 endpoint
     - -1.59, 1 endpoint (``node_data[123]`` to ``input_data[123]``)
   * - Slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - Routing violations
     - 0
     - 0
   * - Design area, utilization
     - 10,058 um2, 79%
     - 10,061 um2, 79%

The views of the new ECO database (``make tile-views``) read the clock tree
path at 229.6 to 315.4 ps at SS and 149.5 to 202.9 ps at FF (rising edge),
against 227.9 to 294.8 and 148.4 to 194.9 ps without the buffers. The
largest change at a pin is at ``tmax_value[14]``: its hold requirement rose
by 8.9 ps at SS and 4.2 ps at FF, its setup requirement fell by as much.
The abstract's pins are the same; it gains the LVT and SLVT implant layers
as obstructions from 0.463 um, where they started at 0.499.

Sign-off of the held route's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rbt_tile.toml -j 2 --record`` on this database,
after ``make views-rbt_tile``, ran for 75 min beside the top's ECO route
and ended ``SIGNOFF FAIL rbt_tile (not signed off): 25 passed; failed:
routing, drc, clocks``:

.. code-block:: text

   FAIL  routing      5 of 14 items passed, 3160 s
           fail rules/Corner_Spacing/M2: 47 ... M3: 118, M4: 2, M5: 1
           fail rules/Lef58EolKeepOut/M3: 9, M4: 9
           fail rules/Lef58SpacingEndOfLine/M3: 3, M4: 3
           fail rules/Metal_Spacing/M4: 1
   FAIL  clocks       10 of 11 items passed, 3646 s
           fail pending/slew/*/TT: nothing fails under the pending row rbt_tile:clocks:slew/*/TT: remove the row
   FAIL  drc          3 of 5 items passed, 4312 s
           fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 12 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Setup was +6.67 ps and hold +4.885 ps, and every clock pin was within the
TT clock slew limit: the 13 buffers clear that item, which fails only
because its pending row has nothing left under it. The run's figures were
not kept in ``runs/signoff.csv``, which stays that of the ECO database
without the buffers. The routing group found 193 violations in all, where
the router had counted none, and the deck's corner-to-corner rules 16 in
the 36 windows that it read. Looked up in the
repaired database, 89 pair a net that the repair changed (no wire there)
with a held one (a wire there); 104 name a net that the lookup did not
find under the check's name. The router judged the held wires as special
wiring, and these rules were not met against them. So neither level's ECO
uses the held route (``RBT_ECO_ROUTE=all`` stays), this database is not
the tile's hand-off, and its views were not committed: ``views/rbt_tile``
still holds those of the ECO database without the clock buffers.

Stages run twice
----------------

The tile's final stage asked ORFS for its ``gds`` target, whose file rules
found the results of synthesis older than the clock period file and ran
synthesis, floorplan, placement and the tree again on this database's
folder before the run was stopped in global route. The routed database, its
SPEF and the synthesized netlist that sign-off reads come from the first
run of those stages; the second run's synthesized netlist is identical to
the first (compared byte for byte), and its later stages were not compared.
The final stage and the ECO stage now call ``do-gds``, which has no file
rules.
