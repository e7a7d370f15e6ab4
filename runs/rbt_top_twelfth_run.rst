rbt_top: twelfth run, against the tile's third layout
=====================================================

The top's flow from its synthesized netlist, with the views of the tile's
third layout (``rbt_tile_third_layout.rst``), on a clean build folder of
this machine. The tile's pins are those of its second layout, which the
eleventh run read; the abstract's obstructions reach 0.65 um higher, and the
tile's clock tree path is now 227.7 to 322.5 ps at SS (the eleventh run
read the second layout's views of its global route).

Placement
---------

``make top-place`` (8 threads), beside the tile's synthesis and placement:
147,596 um2 of cells, 65% of the free core, and a timing-driven placement
that ended at +18.7 ps (the eleventh run's: +15.9 ps). Global placement
took 18 min.

Tree
----

``make top-cts`` (8 threads, 21 min):

.. code-block:: text

   cts: 8 tile and 18 SRAM clock pins taken off the tree, 12418 ungated registers to hang them on
   gate split: 61 gates spread over more than 40 um, 65 copies added
   clock spine: clock_spine_gates7    1568 registers at  634.1 ps, 0 buffers
   clock spine: taps balanced to 634.1 ps with 101 buffers
   clock: ungated registers at 635.8 ps, 95 buffers added
   clock trunk: 7 delay buffers; tile pins 390.2 to 390.8 ps, registers 610.3 to 721.4 ps (mean 645.3), every flop 610.3 to 721.4 ps at SS
   before repair   setup -465.45 ps (23 register-to-clock-gate endpoints), hold -131.62 ps (3,924 endpoints below 0)
   after repair    setup -122.13 ps (TNS -7.72 ns, 270 endpoints), hold -51.94 ps (12 endpoints)

Every other tap's registers arrived at 469.5 to 571.5 ps; band 7's gate
tap, at 634.1 ps, set the balance of the whole tree, 56.6 ps later than the
eleventh run's latest tap (band 4's gates, 577.5 ps). The registers came
60 ps later than in the eleventh run (550.3 to 671.0 ps), and the trunk
took 7 delay buffers where that run took 3. After the repair, setup misses
lie on register-to-SRAM paths (21 endpoints, -122.1 ps), input ports (235
endpoints, -82.7 ps), registers (10, -76.7 ps) and clock gates (2,
-100.6 ps); hold on register-to-SRAM paths (4, -51.9 ps). The eleventh
run's tree read -6.25 ps and +4.35 ps after the same repair.

The tile's views are not the cause: the same step on the same placement
with the tile's previous views (those of the second layout's ECO database,
in a variant folder of its own) built the same register tree, tap for tap,
put the tile pins 17.9 ps later (8 delay buffers, 408.1 to 408.7 ps) and
ended at the same -122.13 ps setup and -51.94 ps hold. So the register
tree follows the placement, whose inputs differ from the eleventh run's
only in the tile's views (the abstract's obstructions, and the timing views
that the timing-driven placement reads): the tree step's result follows
small changes of placement.

A probe session on the tree's database (``4_cts.odb``, placement
parasitics with the tree's wires on M5, SS, after the balance buffers)
listed the clock gates below each band's gate tap by the arrival at their
clock pin. The latest gate of band 7 is ``clone_1_u_tmax_port/_318_``, a
copy of the tmax port's gate, at (91.8, 408.2) um with its clock pin at
603.0 ps, while band 7's other gates stand at y = 686 to 733 um with their
clock pins at 555.7 ps or earlier: the copy hangs on band 7's tap about
300 um south of it. Band 5 has one too: ``clone_1_u_raystate/_1601_`` at
(163.6, 296.7) um, about 200 um south of the band, at 648.5 ps. Band 4's
latest gate, ``u_sched/_6527_`` at (94.6, 421.5) um, reads 660.4 ps. Each
other band's latest gate pin reads 589.6 to 612.0 ps. The copies
(``clonenet_1_*`` nets) first appear in the tree builder's own log, so the
tree builder makes them. A trial of the same step without
``-repair_clock_nets`` in ``CTS_ARGS`` still made them, balanced the taps to
670.0 ps with 125 buffers, put the registers at 649.2 to 781.5 ps and read
-575.06 ps setup and -183.01 ps hold before repair; it was stopped there.

Trial: small strips get gate copies of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's gate split (``flow/rbt_top/gate_split.tcl``) copies a clock gate
for each 40 um strip of its registers that holds at least
``RBT_GATE_SPLIT_MIN`` (8) of them; smaller groups stay on the gate,
however far, and those are the gates that the tree builder copied. The
same tree step with ``RBT_GATE_SPLIT_MIN = 2``, in a variant folder of its
own (15 min):

.. code-block:: text

   gate split: 95 gates spread over more than 40 um, 106 copies added
   clock spine: clock_spine_gates7    1570 registers at  493.4 ps, 4 buffers
   clock spine: taps balanced to 569.6 ps with 54 buffers
   clock: ungated registers at 576.2 ps, 204 buffers added
   clock trunk: 2 delay buffers; tile pins 300.5 to 301.0 ps, registers 536.5 to 617.3 ps (mean 584.2), every flop 528.2 to 623.5 ps at SS
   before repair   setup -507.82 ps (22 register-to-clock-gate endpoints), hold -94.33 ps (3,344 endpoints below 0)
   after repair    setup -133.67 ps (26 endpoints), hold -42.81 ps (1 endpoint)

The tree builder then copied one gate (``u_sched/_3389_``, 34 sinks), and
the registers came back to the eleventh run's window. The worst setup path
after repair runs from ``u_tmax_port/out_data[37]`` through the scheduler
to the enable of ``u_tmax_port/_318__strip0``, the split's copy of the tmax
port's gate, over buffered wires that reach its enable with 207 ps of slew,
against a gate clock of 420.8 ps; next come 14 register-to-SRAM endpoints
(-81.5 ps, ``result_refs[14]`` of lane 0 into its stack SRAM). Not adopted:
the enable path of the tmax port's gate copies needs its own mend first.

Global route
------------

``make top-grt`` (4 threads, 41 min) on that tree, the committed flow.
It routed with no overflow after 4 extra iterations:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1351474        375084           27.75%             0 /  0 /  0
    M3             2459045        985971           40.10%             0 /  0 /  0
    M4             3072152        647115           21.06%             0 /  0 /  0
    M5             3256693       1236746           37.98%             0 /  0 /  0
    M6             2357934        407264           17.27%             0 /  0 /  0
    M7             2349752        448951           19.11%             0 /  0 /  0

Its repair on the global route's parasitics (211 slew violations found, 2
buffers in 118 nets; hold left outside its margin, ``RSZ-0064``) ended, in
``5_global_route.rpt``, at:

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth run
     - Eleventh run
   * - worst setup slack / TNS
     - -9.88 / -43.37 ps (input ``ray_data[176]`` to ``u_ray_port/out_data[176]``)
     - +1.49 / 0 ps
   * - worst hold slack
     - -32.40 ps (``u_trav/lane[1].u_lane/consumed[39]`` into the lane's stack SRAM ``u_high``)
     - no hold violations
   * - setup / hold / slew violations
     - 12 / 37 / 116
     - 0 / 0 / 126
   * - cells
     - 149,781 um2, 66%
     - not recorded

The run was not detail-routed: with hold 32 ps short on an SRAM's inputs
and the tree as above, its route would not give a hand-off.
