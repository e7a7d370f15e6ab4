rbt_top: eleventh run, the mended RTL with the second tile layout's pins
========================================================================

The tenth run's global route ended at -48.73 ps of setup and -43.28 ps of
hold (runs/rbt_top_tenth_run.rst). This run reads the cause of both and
takes the top again from its synthesized netlist with the views of the
tile's second layout, whose pins the tile's placement moved.

Why the top runs again from the netlist
---------------------------------------

The tile's pins are placed by its own flow (``flow/rbt_tile/pins.tcl`` fixes
only their edge and layers), so the mended tile's placement put them at new
places: 554 of its 558 pins differ between the views committed from the first
layout, which the tenth run read, and the second layout's abstract. The
tenth run's top was placed and routed against the old pins and cannot be
routed to the new tile. This run reads the second layout's views written at
its global route (``make tile-views TILE_VIEW_STAGE=5_1_grt
TILE_VIEW_VARIANT=base``), whose pins are the routed tile's. Their clock
latency is the placement estimate: 252.3 to 356.5 ps at SS (the first
layout's routed views: 228.7 to 312.6 ps).

The tenth run's worst paths
---------------------------

Read on the tenth run's ``5_1_grt.odb`` with the global route's parasitics
(``estimate_parasitics -global_routing``), at SS for setup and FF for hold:

- Setup, -48.73 ps: ``u_treelet/request_held[1]`` to ``u_treelet/want[0]``,
  and nine more endpoints of ``want`` from the same register down to
  -11.98 ps. The launch clock reaches the register at 605.6 ps; the data
  path holds a 167.7 ps hold buffer at ``want[0]``.
- Hold, -43.28 ps: ``band[0].u_band/ray_slot[154]`` (band 5 of the register
  spine, clock at 301.0 ps) to ``band[0].u_band/request_row[7]`` (band 4,
  475.4 ps), and in the treelet manager -34.06 and -28.18 ps.

Both run through band 4's register tree. Its root buffer
``clkbuf_0_clock_spine_regs4_net`` drives the 16 buffers of the next level,
and the wire delay of that net reaches 121.2 ps at SS; on every other net of
the clock trees it is 35.2 ps or less. The buffer stands at (113.4, 409.2)
um, under bank 2 of the node buffer, 31 um west of its loads' centroid
(144.7, 414.9) um, with its farthest load 85.9 um away: the tree builder's
branch point falls on the SRAM column, and the legalizer moved the buffer
to the nearest free site.

The tenth run's further misses at global route, for the record: an SRAM
write data input behind ``u_treelet/fill_data[168]`` (-21.32 ps), a leaf
queue head (-4.32 ps) and the tmax port's input (-3.15 ps).

Buffer places: clock_recentre.tcl
---------------------------------

``flow/rbt_top/clock_recentre.tcl``, sourced by the tree step before any
arrival is measured when ``RBT_CLOCK_RECENTRE_UM`` is above zero, moves each
tree buffer whose farthest load lies more than that many um further than
from the best free point (the centre of its loads' box turned by 45
degrees, moved out of any macro and its halo) to that point, and the
legalizer places it. Two trials on the tenth run's placement, with the
views that run read, stopped before repair (``RBT_CTS_TRIAL = 1``), against
the tenth run's tree step:

.. list-table::
   :header-rows: 1

   * - Tree before repair, flow timing (placement parasitics)
     - Tenth run
     - Roots only (``clkbuf_0_*``, 2 moved)
     - Every tree buffer (46 moved)
   * - registers at SS
     - 518.2 to 610.7 ps
     - 523.9 to 610.7 ps
     - 518.8 to 616.1 ps
   * - worst register-to-register setup
     - -42.3 ps
     - -33.3 ps
     - -9.9 ps
   * - hold endpoints below zero, worst register-to-register hold
     - 3,110, -51.0 ps
     - 3,043, -59.1 ps
     - 3,001, -67.2 ps

Run
---

``make top-place`` from the top's synthesized netlist (8 threads), beside
the tile's detailed route, then the tree step with every tree buffer moved
(``RBT_CLOCK_RECENTRE_UM = 20``, 58 moved). The placement's timing-driven
pass ended at +15.9 ps. The tree step read::

    clock trunk: 4 delay buffers; tile pins 336.5 to 337.1 ps, registers 564.0 to 699.6 ps (mean 589.5) at SS
    before repair   setup -323.92 ps, hold -116.68 ps (3,540 endpoints below 0)
    after repair    setup   -8.47 ps (TNS -23.55 ps), hold -23.91 ps (11 endpoints)

The registers came 45 ps later than in the tenth run and spread over
135.6 ps. The taps' balance had brought every tap up to band 4's gate tap,
whose 238 registers arrived at 577.5 ps, where the other taps' came at
461.3 to 537.0 ps. Global route was started on this tree and stopped after
45 minutes, in its repair at -70.4 ps (TNS -7.9 ns), once the cause below
was read.

The tree builder moves clock gates
----------------------------------

``clock_spine.tcl`` hangs each clock gate on the gate tap of the band that
holds it, before the tree is built. Read on the eleventh run's placement in
a session of its own (``clock_tree_synthesis`` with the flow's arguments
after ``cts.tcl``), the tree builder then moved all 404 clock gates and
copied four (``clone_1_*``); 150 of them ended more than 20 um from their
places, ``u_xbar/_18470_`` 198.8 um, from y = 440.4 to 593.7 um, and its
copy ``clone_1_u_sched/_6527_`` stood at y = 680.7 um, both still on band
4's gate tap. ``repair_clock_inverters``, which ORFS runs between the hook
and the tree builder, moved none. With every gate FIRM the tree builder
moved and copied none. The tenth run's tree step had moved 127 gates more
than 20 um too.

Four ways around it were tried on the eleventh run's placement, stopped
before repair; none was kept:

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps balanced to
     - Registers at SS
     - Worst register-to-register setup / hold
   * - the committed flow (no buffer moved)
     - 571.3 ps
     - 550.3 to 671.0 ps
     - -28.3 / -101.1 ps
   * - every tree buffer moved (this run's tree)
     - 577.5 ps
     - 564.0 to 699.6 ps
     - -38.1 / -116.7 ps
   * - gates moved after the tree to the nearest gate leaf of their own band (95), buffers moved
     - 621.2 ps
     - 603.9 to 714.5 ps
     - -19.5 / -96.5 ps
   * - the same, buffers left
     - 653.4 ps
     - 624.8 to 730.2 ps
     - -23.2 / -115.2 ps
   * - gates FIRM through the tree builder, buffers moved
     - 564.5 ps
     - 550.3 to 907.7 ps
     - -162.2 / -184.0 ps
   * - the same, buffers left
     - 555.8 ps
     - 533.5 to 797.0 ps
     - -75.7 / -260.6 ps
   * - gates first moved to their registers' centre, then FIRM, buffers moved
     - 540.6 ps
     - 527.2 to 731.9 ps
     - -154.9 / -198.4 ps

Hung on another band's gate leaf after the tree, a gate lengthens that
leaf's wire; held where the placer left them, the gates' own subtrees grow
long. The committed flow keeps the tree builder's moves, and
``RBT_CLOCK_RECENTRE_UM`` is 0: moving the buffers helped on the tenth
run's placement and hurt on this one.

The committed flow's tree
-------------------------

The tree step was then run again on the same placement with the committed
flow (``make top-grt``, buffers not moved)::

    clock trunk: 3 delay buffers; tile pins 318.4 to 319.0 ps, registers 550.3 to 671.0 ps (mean 587.7) at SS
    before repair   setup -333.74 ps, hold -122.53 ps (3,526 endpoints below 0)
    after repair    setup   -6.25 ps (TNS -12.18 ps; 4 register-to-SRAM endpoints, 1 port input), hold +4.35 ps

against -30.81 ps setup (TNS -349.75 ps) and -2.51 ps hold after the tenth
run's tree repair. The latest registers lie 76 ps beyond the 595 ps
insertion limit (``block_insertion`` in ``signoff/pending``).

Global route
------------

Global routing of that tree (``make top-grt``, 4 threads) converged with
no overflow after 4 extra iterations, 2,627,800 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1358428        371380           27.34%             0 /  0 /  0
    M3             2470705        973711           39.41%             0 /  0 /  0
    M4             3085517        643755           20.86%             0 /  0 /  0
    M5             3270723       1230633           37.63%             0 /  0 /  0
    M6             2366254        402538           17.01%             0 /  0 /  0
    M7             2358137        446857           18.95%             0 /  0 /  0

The repair on the global route's parasitics found 90 setup endpoints and
840 hold endpoints in its last round (``RSZ-0064``, not all hold checks
within the margin). The step took 1 h 20 min (4,780 s), at a peak of
6.9 GB. From ``5_global_route.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth run
     - Eleventh run
   * - worst setup slack / TNS
     - -48.73 / -351.36 ps
     - +1.49 / 0 ps
   * - setup / hold / slew violations
     - 13 / 6 / 50
     - 0 / 0 / 126
   * - capacitance violations
     - 0
     - 0

The worst setup path runs from ``u_trav/lane[1].u_lane/result_valid`` into a
clock gate of the lane's leaf queue (+1.49 ps); the worst hold path from the
tmax port's input ``tmax_data[8]`` (+1.81 ps). The 126 slew violations were
not read.

Detailed route
--------------

The global-route database went into the flow's detailed route
(``do-5_2_route``, 14 threads as committed), beside the tile's whole
sign-off run and then the project's CI, on a machine of 15 cores and 47 GB
with 48 GB of swap:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
     - Memory (GB)
   * - ninth run, 0
     - 45,543
     - 34
     - 47.0 peak
   * - 0
     - 31,845
     - 88
     - 43.8 peak, up to 24 in swap
   * - ninth run, 1
     - 5,089
     - 48
     - 47.4 peak
   * - 1
     - 4,081
     - 140
     - 47.1 peak
   * - 2
     - 4,488 at 30%, stopped
     - 27 to 30%
     - 43

The first two iterations left 30% and 20% fewer violations than the ninth
run's, and ran 2.6 and 2.9 times as long, while other jobs shared the
cores and up to 24 GB of the router's memory stood in swap. That route was
stopped in its third iteration.

Second detailed route
~~~~~~~~~~~~~~~~~~~~~

The same step was run again from the same ``5_1_grt.odb`` (14 threads, the
flow's router settings) with no other job on the machine:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Minutes
     - Router CPU time (h)
   * - 0
     - 47,543 (ninth run 45,543)
     - 110
     - 22.2
   * - 1
     - 5,212 (ninth run 5,089)
     - 155
     - 30.7
   * - 2
     - 3,077 (ninth run 3,140)
     - 76
     - 14.9
   * - 3
     - 87 (ninth run 62)
     - 40
     - 6.9
   * - 4 and 5 (guides tiles)
     - 6 and 6 (ninth run 14)
     - 10 and 0.5
     - 0.3 and 0.0
   * - 6 (stubborn tiles)
     - 0
     - 22
     - 4.8

Its memory peaked at 47.8 GB, as in the ninth run, and the machine's swap
held up to 24 GB. In iteration 1 the router's threads stood idle for
minutes at a time while pages came back from swap, and the host took up to
67% of the CPU time in single samples (``vmstat``); from 60% of iteration 1
on, the kernel's compressed swap cache (zswap, lz4) was enabled, and the
rest of that iteration ran about twice as fast. The first route's counts
(31,845 and 4,081) differ from this route's although its input and thread
count were the same; the cause was not read.

The route ended with no violations after seven iterations: 6 h 54 min for
the router (79.7 h of CPU time), 7 h 05 min for the step, 2,331,629 um of
wire and 1,641,544 vias (the ECO's route of the ninth run: 2,383,716 um and
1,640,752 vias). ``5_route.odb`` (filled) is the first routed database of
the mended top.

The flow's final step (``do-finish``) then extracted 147,134 nets and read
its own SPEF back with 44 warnings (``STA-1648``, ``STA-1650``): the pins and
nets of the four clock gates that the tree builder copied
(``clone_1_u_raystate/_1601_``, ``clone_1_u_tmax_port/_318_``,
``clone_1_u_sched/_6526_`` and ``_6527_``) are not found under the names
that the SPEF gives them, so those nets carry no extracted parasitics in
the flow's report. Its static IR analysis at SS read a worst drop of
7.70 mV on VDD (1.22%, against 1.5%), with 188 mW of total power in its
estimate. From its report (``6_finish.rpt``), before any ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh run, routed
     - Ninth run, routed (before its ECO)
   * - worst setup slack at SS / TNS
     - -56.45 / -478.69 ps
     - -43.49 ps
   * - worst setup path
     - ``u_sched/first_macro`` to ``u_xbar/node_offset[328]``
     -
   * - worst hold slack at FF
     - -26.90 ps, input ``tmax_data[8]`` to ``u_tmax_port/out_data[8]``
     - -43.62 ps
   * - slew violations
     - 254, crossbar drivers (``u_xbar/_10990_/Y`` 492.6 ps against 320)
     - 219 in its whole sign-off run
   * - capacitance and fanout violations
     - 0
     -

``make top-tile-clock-pins TOP_PINS_ODB=build/rbt_top/results/asap7/rbt_top/base/6_final.odb``
on this routed database (its SPEF, SS, no derate) read::

   u_tile0/clk       347.5    868.6     67.0     64.6
   u_tile1/clk       348.4    869.4     69.0     66.6
   u_tile2/clk       346.3    867.2     68.1     65.2
   u_tile3/clk       350.9    871.7     78.6     75.9
   u_tile4/clk       346.6    867.7     63.1     60.0
   u_tile5/clk       355.6    876.5     84.1     81.5
   u_tile6/clk       352.0    873.1     74.3     71.4
   u_tile7/clk       354.5    875.5     80.0     77.2
   spread 9.3 ps (rise, 346.3 to 355.6)

(rise and fall arrival, rise and fall slew, ps), against 318.4 to 319.0 ps
in the tree step's placement estimate. This is not the hand-off database.

ECO stage
---------

The ECO stage's steps (``make top-eco``) were run one by one on the routed
database, in the ``eco`` variant folder, with the tile's views of its ECO
database without clock buffers: the views written after the tile's clock
buffers (``runs/rbt_tile_second_layout.rst``) came later, and raise the
hold requirement at ``tmax_value[14]`` of every tile by up to 4.2 ps at FF.

``flow/eco_final.tcl`` read the routed database at -56.45 ps setup and
-34.43 ps hold and chose 43 cell swaps, after which (``flow/eco_apply.tcl``)
setup read -25.80 ps (TNS -25.80). ``flow/eco_repair.tcl`` then read:

.. code-block:: text

   eco clock: 189 clock pins on 26 nets over 50 ps of slew
   eco slew: 254 pins over their slew limit
   eco hold: 498 endpoints below 5 ps of hold slack
   eco clock: 40 buffers; 0 nets still over 50 ps in this session's estimate
   Found 405 slew violations; resized 246 instances; inserted 57 buffers in 170 nets
   eco slew: 21 pins over their slew limit after repair
   setup: 8 endpoints, -25.80 ps to -13.93 ps, 1 endpoint left (u_tmax_port/out_data[33])
   hold: 334 endpoints, 307 hold buffers, -32.22 ps left (RSZ-0064)
   eco hold: 129 delay cells at endpoints the resizer left
   worst slack max -13.93, worst slack min 0.11
   eco repair: 4374 nets changed, 3839 wires removed (2940 of them neighbours)

Its first run stopped after the resizer's hold repair, in the loop that
gives the left endpoints delay cells: it read a path end after a netlist
change (an assertion in OpenSTA's ``Properties::getProperty``). The loop
now reads every left endpoint before its first insertion.

The setup path left is the input ``tmax_data[33]`` into
``u_tmax_port/out_data[33]``. On the routed database before the ECO (a
probe session at SS with its SPEF, -25.8 ps) the port's budget launches it
at a clock latency of 590.5 ps, and the register's clock arrives at
506.2 ps: the
register is clocked 84 ps earlier than the port's budget assumes, and its
data runs through three buffers after the port stage's gate. The repair
cannot move the register's clock.

The flow then routes the whole die again (``RBT_ECO_ROUTE=all``), which was
not run: it took 7 h 05 min as the flow's route of this run. In its place a
trial routed the changed nets alone with the other wires held
(``RBT_ECO_ROUTE=held``, ``flow/eco_route.tcl`` run on its own from the
repaired database, 14 threads). It held 143,278 nets with 2,800,396
shapes, computed the pins' access in 9 min, and routed in 1 h 31 min at a
peak of 46.9 GB, beside the tile's sign-off run, with up to 25 GB in swap:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 6,167
     - 678
     - 301
     - 13
     - 0
   * - Minutes
     - 46
     - 42
     - 3
     - 1
     - 0

Every held net's wire came back the same, and 375,441 filler cells were
placed. The stage wrote its database (``6_1_fill.odb``: 147,669 nets, none
without a wire, the ten dont_touch cells marked again) and 8 s later ended
with an error, ``invalid command name "setDoNotTouch"``, reported at line
210 of the script; the cause was not read. On the tile, the same kind of
route left 193 spacing violations that sign-off's routing check found and
the router had not counted (``runs/rbt_tile_second_layout.rst``), so the
flow does not use it, and this database is not the top's hand-off.

The flow's final report on it (``do-6_final.sdc do-6_report`` in the
``eco`` folder, with the tile's committed views, 26 min) read setup
-35.71 ps at SS (TNS -346.60, 31 endpoints; ``tmax_data[29]`` into
``u_tmax_port/out_data[29]``), hold -16.25 ps at FF (21 endpoints;
``u_fill_port/out_data[71]`` to ``u_treelet/fill_data[227]``), 28 slew and
2 capacitance violations and 7.70 mV of worst IR drop on VDD: worse than
the repair's estimate (-13.93 and +0.11 ps), as the routed wires of the
changed nets came out. ``make top-tile-clock-pins`` on it read::

   u_tile0/clk       347.6    868.7     66.8     64.3
   u_tile1/clk       348.7    869.7     69.3     66.8
   u_tile2/clk       346.3    867.2     68.1     65.2
   u_tile3/clk       350.9    871.7     78.6     75.9
   u_tile4/clk       347.3    868.3     65.2     62.1
   u_tile5/clk       355.5    876.4     84.2     81.5
   u_tile6/clk       351.8    872.9     73.6     70.7
   u_tile7/clk       354.3    875.3     79.4     76.6
   spread 9.2 ps (rise, 346.3 to 355.5)

within 0.7 ps of the routed database before the ECO, whose clock pin
buffers leave the tiles' pins alone (``RBT_ECO_CLOCK_SKIP_MASTER``).

Not run
-------

Neither the database at global route (``5_1_grt.odb``) nor the routed one
(``5_route.odb``) is a hand-off; the ECO stage's database is.
