rbt_tile: third layout, routed once
===================================

The tile's second layout (``rbt_tile_second_layout.rst``) needed its ECO
stage to route the whole tile a second time, for 13 clock pin buffers,
two scan enable slew buffers and 53 hold buffers, and that route with the
clock buffers was never run to its end. This layout moves those repairs
ahead of the route (commit b82a4d6), so that the tile is routed once:

- the global route stage first gives far clock pins a buffer of their own
  (``flow/rbt_tile/global_route.tcl``, sharing ``flow/clock_pins.tcl`` with
  the ECO): pins over 40 ps at SS in the placement's estimate, with the
  tree's wires on M5;
- its repairs run with a 20% slew margin and 12 ps of hold margin, where
  the tree step keeps 6 ps (``TILE_GRT_SETTINGS`` in ``mk/flow.mk``);
- the ECO stage reads the routed SPEF once per corner.

The RTL, synthesis, floorplan, placement and tree are those of the second
layout, built again from a clean build folder on this machine (6 threads a
stage, 12 for the detailed route, no other job beside the route). Synthesis
gave the same 64,245 cells (8,488 um2), placement the same 9,213 um2 (73%),
and the tree step the same +2.89 ps setup and +5.64 ps hold.

Clock pins before global route
------------------------------

On the tree's database (``4_cts.odb``), in the placement's estimate at SS
with the tree's wires on M5 (a probe session of this machine):

.. list-table::
   :header-rows: 1

   * - Register clock pins over
     - 35 ps
     - 40 ps
     - 45 ps
     - 50 ps
     - 55 ps
     - 60 ps
   * - Pins
     - 140
     - 130
     - 114
     - 83
     - 30
     - 4
   * - Nets
     - 18
     - 17
     - 15
     - 12
     - 7
     - 2

The worst pin read 97.4 ps, on the leaf of clock gate ``_07357_`` whose
buffer stands 112 um from the two flops at y = 149 um. The other 16 nets
are the clock gates' leaves of the context table's reciprocal entries, 8
flops each, near (61, 28) um. The second layout's routed ECO database read
98 pins on 13 nets over 50 ps at SS with its SPEF, so the estimate is of
the same size; the stage buffers pins over 40 ps to leave room for the
routed wires. It placed 17 ``BUFx12f``, one for each net at the centre of
its pins over the limit (130 pins), after which no net was over 40 ps in
the estimate.

Global route
------------

The first global route needed 9 extra iterations to clear its overflow
(3 for the second layout), then routed with none:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              292917        142549           48.67%             0 /  0 /  0
    M3              450400        275884           61.25%             0 /  0 /  0
    M4              344068         60439           17.57%             0 /  0 /  0
    M5              332212         77811           23.42%             0 /  0 /  0
    M6              211048          1610            0.76%             0 /  0 /  0

The repair on the global route's parasitics found 3 slew violations with
the 20% margin (3 buffers), repaired 55 setup endpoints (27 buffers, 37
resized cells, 3 clones) and put in 1,958 hold buffers for 2,140 endpoints
below 12 ps, most of them on scan shift paths. The stage took 14 min 23 s
and left 10,232 um2 of cells (81% of the core), 0.00 ps of setup slack, no
hold, slew, capacitance or fanout violations in its report.

Detailed route
--------------

``make tile-route``, 12 threads, nothing beside it. Violations after each
iteration, from the router's own lines (``DRT-0199``)::

    iteration 0    22,967   11.3 min
    iteration 1     3,041   13.9 min
    iteration 2     2,315   12.2 min
    iteration 3       114    7.5 min
    iteration 4         8    2.2 min
    iterations 5-6  3, 3
    iteration 7         0    1.3 min

The route ended with **no violations** after 48 min 51 s in the router (52
min for the step), 330,525 um of wire and 713,654 vias, at a peak of
21.4 GB. The second layout's route of 1 h 59 min ran beside other jobs.
``runs/rbt_tile_third_route.png`` shows the routed database (``make
tile-image TILE_IMAGE=runs/rbt_tile_third_route.png``).

ECO stage
---------

``make tile-eco`` on the routed database, with the settings of
``TILE_ECO_REPAIR``:

.. code-block:: text

   worst slack max 1.23, worst slack min 6.23   (routed database, SPEF read for each corner)
   eco round 1: 3 cells swapped, 0 on hold paths below 10 ps go back
   eco: 3 cells swapped in the routed database
   worst slack max 9.13, worst slack min 6.23
   eco clock: 0 clock pins on 0 nets over 50 ps of slew
   eco slew: 0 pins over their slew limit
   eco hold: 0 endpoints below 5 ps of hold slack

With nothing to repair, the repair step left the database as it was and
routed nothing: the three swaps change threshold-voltage implants only. The
flow's final report on the ECO database (``6_finish.rpt``, which reads the
SPEF once for both corners):

.. list-table::
   :header-rows: 1

   * - Flow's final report
     - Routed tile (``base``)
     - ECO database (``eco``)
   * - Setup WNS at SS (ps)
     - +1.23
     - +9.13
   * - Hold WNS at FF (ps)
     - +4.69 (``node_ctx[109]`` to ``input_context[109]``)
     - +4.69 (the same path)
   * - Slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - Routing violations
     - 0
     - 0
   * - Design area, utilization
     - 10,232 um2, 81%
     - 10,232 um2, 81%

The same database's hold read +6.23 ps in the ECO's session, which reads
the SPEF for each corner.

Views
-----

``make tile-views``, ``make views-rbt_tile`` and ``make
views-update-rbt_tile`` wrote the views from the ECO database, one session
a corner; ``make views-check-rbt_tile`` passed (556 signal pins on their
stated edges and layers). The clock tree path now reads 227.7 ps (min) to
322.5 ps (max) at SS and 148.5 to 219.8 ps at FF, against 227.9 to 294.8
and 148.4 to 194.9 ps for the second layout's ECO database: the latest
sinks are now flops behind the new clock pin buffers. The abstract's pins are those of the second layout; its
obstructions reach 0.65 um higher, to 153.221 um.

Sign-off
--------

``signoff run signoff/rbt_tile.toml -j 7 --record`` on the ECO database,
after the views above and with the pending row of the TT clock slew
removed (a first run, stopped at 10 min, had failed clocks only because
nothing failed under that row any more), took about 22 min beside the top's
placement:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 213 s
   PASS  routing      6 of 6 items passed, 516 s
   PASS  clocks       10 of 10 items passed, 586 s
   PASS  ir           2 of 2 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 668 s
           note: survivor 8 (all): rtl/rbt_tile_delay.sv:16: u_scale_pipe.stage[44] inverted (Yosys's $dff, pin Q, bit 20 of 24)
   PASS  drc          3 of 3 items passed, 670 s
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
   SIGNOFF PASS rbt_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Its figures (``runs/signoff.csv``, ``build/signoff/rbt_tile/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Third layout
     - Second layout's ECO database
   * - setup slack at SS
     - +9.135 ps (``corner_1[11]`` to ``g_axis[0].u_rebase/near_magnitude_1[7]``)
     - +9.14 ps
   * - hold slack at FF
     - +6.234 ps (``single_6[0][9]`` to the scan input of ``reciprocal_mantissa_6[35]``)
     - +3.16 ps
   * - worst register clock pin slew at TT (limit 60 ps)
     - 33.5 ps, 0 of 10,284 pins over
     - 71.1 ps, 28 pins over
   * - clock skew / port register skew at SS
     - 76.9 / 14.4 ps
     - not recorded here
   * - mean clock arrival at SS
     - 287.5 ps
     - not recorded here
   * - static IR drop
     - 0.43% on VSS, 0.41% on VDD (limit 0.5%)
     - passed
   * - power, workload
     - 30.6 mW
     - 30.4 mW
   * - cell area, wire length
     - 10,175 um2, 330,525 um
     - 10,000.5 um2, 323,309 um

The tile is signed off at this database. Its utilization target (60 +/-
2.5% of the core) stays open as the project's own check
(``tile_utilization`` in ``signoff/pending``).

Router memory with another allocator
------------------------------------

The top's detailed route fills this machine's 47 GB and its swap. A trial
ran the tile's detailed route again from this layout's global route, on 12
threads, with jemalloc 5.3.0 (Debian's ``libjemalloc2``, already on the
machine) preloaded in place of the C library's allocator, beside the top's
tree step and a CI run, and was stopped 7 min into its first iteration. The
router's own samples in that iteration read 7.6, 11.7, 5.9, 10.7, 12.7,
10.2, 15.5 and 7.6 GB, against 7.8, 12.2, 14.2, 14.2, 13.6, 15.9, 16.7 and
18.6 GB at about the same times in the committed route above: less memory
on average, but peaks of about the same size: in those minutes the
allocator did not account for most of the router's memory. The flow does
not use it.
