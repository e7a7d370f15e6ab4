rbt_top: ninth run, global-route layer adjustments and a detailed route
=====================================================================

This run takes the committed tree of the eighth run (``c7``: the register
clock spine with gate taps one buffer earlier, after timing repair) through
global route three ways, and the best of them into detailed routing. It
starts from the eighth run's placement (``make top-place NUM_CORES=8``,
-9.66 ps WNS) and tree step, so the flow is that of commit 8a081cd up to the
tree, and that of commit 2231b1d from global route on. Figures are the
flow's own at SS (hold at FF) with global-route parasitics unless a
sign-off check is named. The top reads the tile views committed under
``views/``.

Global route
------------

The eighth run's detailed route left two thirds of its first-iteration
violations on M2 and M3 (end-of-line keep-out, shorts, spacing), where the
global route had put 22.5% and 38.5% of their tracks to use, against 14.4% on
M7. Global route now takes its own layer adjustments
(``RBT_GRT_ADJUSTMENTS`` in ``flow/rbt_top/global_route.tcl``, before the
route, after placement has read the floorplan's values), so that more of M2
and M3 stays free for pin access and the long spine nets climb to M4 to M7.
Three trials on the same tree, each on four threads, side by side (about 36
minutes each, 7 GB each):

.. list-table::
   :header-rows: 1

   * - Trial
     - Adjustments
     - M2 demand
     - M3 demand
     - M5 / M7 usage
     - Overflow
     - Wire (um)
     - WNS / TNS (ps)
     - Setup / hold / slew violations
   * - ``c8``
     - M2, M3 0.25; M4 to M7 0.20 (the floorplan's)
     - 613,415 (22.3%)
     - 1,385,677 (38.3%)
     - 33.0% / 14.6%
     - 0
     - 2,653,892
     - -21.66 / -29.35
     - 3 / 1 / 25
   * - ``c9``
     - M2 0.5, M3 0.4, M4 to M7 0.2
     - 472,066 (25.9%)
     - 1,108,787 (40.0%)
     - 37.2% / 21.6%
     - 0
     - 2,675,895
     - -13.81 / -22.12
     - 4 / 6 / 20
   * - ``c10``
     - M2 0.6, M3 0.45, M4 to M7 0.15
     - 379,878 (28.0%)
     - 1,003,661 (40.6%)
     - 37.9% / 20.2%
     - 0
     - 2,685,563
     - -16.63 / -24.43
     - 2 / 4 / 37

Usage is against the tracks that each adjustment leaves, so it rises while
the demand falls. ``c10`` cut the global demand on M2 by 38% and on M3 by
28% against ``c8`` for 1.2% more wire, with no overflow and timing as close,
and is the committed setting; it went on to detailed routing.

``c10``'s worst setup path runs from ``u_treelet/fill_data[186]`` to the
node buffer's bank 1 SRAM (``wd_in[58]``) through a chain of placement
buffers (BUFx2 and BUFx3 at about 100 ps of slew), and the SRAM's clock pin
hangs at the end of a leaf net with 51 ps of wire delay and 131 ps of slew.
Its worst hold miss, -30.55 ps at FF at the stack SRAM of lane 2
(``u_trav/lane[2].u_stack/u_high``, ``wd_in[59]``, RSZ-0064), has the same
cause: that SRAM's clock pin joined a leaf of band 3 (118.8 fF, 68 ps of
wire, 156.5 ps of slew at the pin) while its data come from registers of
band 2. ``flow/rbt_top/eco.tcl`` chooses the leaf by the distance from the
SRAM's pin to the leaf's nearest register, not to its driver, so the leaf's
wire reaches far to the pin.

Detailed route
--------------

``c10``'s global route went into the flow's detailed route
(``do-5_2_route``, at most 20 iterations as committed) on 14 threads, with
``RBT_GRT_ADJUSTMENTS`` as in ``c10``. The machine has 47 GB of memory and
48 GB of swap that no committed file makes. Violations after each
iteration, from the router's own lines (DRT-0199):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
     - Memory (GB)
     - Largest classes
   * - eighth run ``c4``, 0
     - 58,542
     - 41
     - 47.5 peak
     - M2 end-of-line keep-out 17,496, M2 recheck 7,892, M2 shorts 5,498
   * - 0
     - 45,543
     - 34
     - 47.0 peak, 13.7 in swap
     - M2 end-of-line keep-out 12,354, M2 recheck 7,747, M3 recheck 4,739,
       M2 shorts 2,460, M3 spacing 1,840, V4 cut spacing 1,543
   * - 1
     - 5,089
     - 48
     - 47.4 peak, up to 23 in swap
     - M2 end-of-line keep-out 1,731, M2 recheck 650, M3 spacing 550
   * - 2
     - 3,140
     - 26
     - 42.0
     -
   * - 3
     - 67
     - 14
     - 41.8
     - M2 end-of-line keep-out 21, M3 spacing 14
   * - 4, 5 (guides tiles)
     - 14
     - 3
     - 40.9
     - recheck 9, M2 end-of-line keep-out 3
   * - 6 (stubborn tiles)
     - 0
     - 4
     - 40.9
     -

The route ended with **no violations** after seven iterations, in 2 h 8 min
on 14 threads (2 h 13 min for the step with loading and writing), with a
peak of 47.4 GB as the router counts it and 48.6 GB as the step's log does:
the machine's memory and about 23 GB of swap. The third run took four
iterations to 383 violations; this one had 5,089 after its second iteration
where the third run had 10,025. Wire: 2,383,477 um, 1.67 million vias.

The router's memory still climbs from 8.4 GB after its data preparation to
17 GB at 10% of the first iteration (with no violations found yet) and to
about 40 GB by 20%, and stays there at every later iteration, so the
growth does not follow the count of violations. Its cause in the router is
not found; the route needs swap on a 48 GB machine.

Final report and ECO
--------------------

The flow's fill, final report and GDS on the routed database (``c10``,
``do-5_3_fillcell`` to ``gds``), with its own extracted parasitics at SS
(setup) and FF (hold): setup -43.49 ps WNS and -978.53 ps TNS over 87
endpoints, hold -43.62 ps over 210, 219 pins over the flow's slew limit
(the worst the crossbar's drivers, ``u_xbar/_10942_`` at 506.6 ps against
320), none over capacitance or fanout. The worst setup path is the one that
global route showed (``u_treelet/fill_data[186]`` to the node buffer's bank 1
SRAM), and the worst hold miss the lane 2 stack SRAM's (``wd_in[58]``). The
flow's static drop analysis reads 1.00% on VDD with its own sources. Fifteen
lines of the flow's SPEF name the nets of one cloned clock gate
(``clone_1_u_raystate/_1601_``) that its own reader does not find, so that
gate's nets go without parasitics in the flow's report.

The ECO stage (``make top-eco``: ``flow/eco_final.tcl``,
``flow/eco_apply.tcl``, ``flow/eco_hold.tcl``) then ran on that database:

- Setup: 83 cells swapped for their SLVT twins in one round, none of them
  on a hold path below 10 ps; the flow's setup WNS went from -43.49 ps to
  +5.12 ps and TNS to 0 with the routed parasitics. The first attempt
  stopped in ``eco_apply.tcl``, which read the swap list as a Tcl list and
  lost the escaped brackets of names such as
  ``u_raystate/port\[1\].u_sram/hold50955``; the list is now read as text.
- Hold: 558 endpoints below 5 ps at FF (-43.62 ps, -1,274.5 ps TNS). The
  resizer added about 500 delay buffers and brought TNS to -107.97 ps, but
  could not repair the lane 2 stack SRAM's ``wd_in[58]`` and ``wd_in[59]``
  (-39.02 ps, RSZ-0064), whose clock pin is late for the reason given under
  global route. 506 new cells were legalised with every other cell locked
  (at most 3.0 um of movement), and 1,012 nets whose pins changed were
  routed again (the script found no wire left on them to remove). The
  router swept the whole block again: its first iteration ended with 3,436
  violations after 26 minutes with swap in use, and it was stopped in its
  second (2,919 at 40%), so that the machine could run the sign-off command
  on the routed database before the ECO. The ECO's database is therefore not
  finished, and its figures above are the flow's own.

Sign-off run on the routed top
------------------------------

``signoff run signoff/rbt_top.toml -D variant=c10 -j 8`` on the routed
database before the ECO (``c10/6_final.odb`` and its GDS), with its own
``--out``, not recorded in ``runs/signoff.csv``. Verdicts as the command
printed them. The run took 72 minutes, ``SIGNOFF FAIL``:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, design, bench, coverage, placement, crossings, gatesim, power,
       parasitics, corners, mutants, exceptions, constrained, sdc
     - PASS
     -
   * - levels, goals
     - PASS
     -
   * - size, structure, equiv, rtl, lvs, routing, drc
     - every item passes
     - the only failing item was "nothing fails under the pending row":
       the rows were taken out of ``signoff/pending``. The deck ran on 465
       of the die's 2,325 windows, as the command draws them, and its
       444,876 markers lie in 17 rules that stock blocks break too
   * - record
     - FAIL
     - the figures moved from the third run's (setup -43.5 ps against
       -674.4, power 411.05 mW against 187.31, synthesized cells 125,250
       against 120,280); a recording run follows
   * - faults
     - N/A
     - no fault is listed for this run
   * - grid
     - FAIL
     - 18 supply pins on no net: the nine buffers of the tiles' clock trunk,
       which ``global_connect`` skips because they are marked dont_touch
       (ODB-0383)
   * - ir
     - OPEN
     - could not count the current of those nine buffers
   * - electrical
     - OPEN
     - 219 pins over the slew limit at SS, the worst the crossbar's drivers
       (``u_xbar/_10942_/Y`` 506.6 ps against 320); 3 at TT, 5 at FF; none
       over capacitance
   * - slack
     - OPEN
     - setup -43.5 ps at SS (105 of 56,794 endpoints,
       ``u_treelet/fill_data[186]`` to the node buffer's bank 1 SRAM); hold
       -42.7 ps at FF (154 endpoints, the lane 2 stack SRAM's write data),
       -9.5 ps at TT and -6.7 ps at SS on one scan path
       (``u_treelet/count[195]`` to ``count[196]``)
   * - clocks
     - OPEN
     - clock slew 155.95 ps at TT against 60 at
       ``u_nodebuf/pair[0].pointer[1]`` (45 of 25,459 clock pins over); the
       port register skew passes
   * - macros
     - FAIL
     - the tile's LEF differs from the one the layout was made with in four
       obstructions, on the implant layers LVTN, LVTP, SLVTN and SLVTP: this
       run read the committed copy of the tile's abstract (``views/``), whose
       generator drops layers that the technology LEF lacks, where ``make``
       reads the flow's own (``build/rbt_tile/views``)

The same database with its supplies connected (``global_connect`` with the
dont_touch marks lifted, as the ECO's swap session now does; variant
``c10g``, ``--only grid,ir``): grid passes (7 of 7), and the static drop is
0.91% on VDD and 0.87% on VSS against 1.5%, both at the lane 2 stack SRAM,
with the 597 bump points of ``power.sources``. The third run read 2.16%.

SRAM clock buffers (trial ``c11``)
----------------------------------

The tree step with ``RBT_SRAM_CLOCK_BUFFER=1`` (each SRAM clock pin gets a
copy of its leaf's buffer at the pin, fed from that buffer's input), stopped
before repair (``RBT_CTS_TRIAL=1``) on the same placement: the register
arrivals and tile pins are unchanged (509.6 to 611.2 ps, 297.3 to 297.9 ps),
and the hold census before repair at FF has 1,220 register-to-SRAM endpoints
below zero, the worst at -58.1 ps, where the committed flow (``c6``) had
1,476 and -94.4 ps. It is not yet in the committed settings: it has not been
through repair, global or detailed route.

Recording run
-------------

``signoff run signoff/rbt_top.toml -D variant=c10g -j 12 --record`` on the
routed database with its supplies connected (``c10g``: ``c10/6_final.odb``
after ``global_connect`` with the dont_touch marks lifted, the same GDS),
72 minutes: ``SIGNOFF FAIL``, 25 checks passed (grid and ir among them: 0.91%
on VDD), failed: macros (the tile LEF's four implant-layer obstructions, as
above); open: slack, clocks, electrical, with the figures of the first run.
It wrote the top's 16 figures to ``runs/signoff.csv``: setup -43.494 ps, hold
-42.663 ps, 411.045 mW, 125,254 synthesized cells, 113,806 timed endpoints,
2,383,480 um of wire, die 230,793 um2. This database is the ninth run's before
its ECO, not the hand-off of a ``make signoff``.
