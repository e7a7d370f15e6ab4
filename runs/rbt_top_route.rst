rbt_top: clock tree, global route and congestion
================================================

The top RTL of commit 339921d was taken through its clock tree to global
route twice in this round, with ``make top-grt NUM_CORES=8``. Synthesis and
placement read the placeholder abstract with the tile's placed pins
(``TILE_PINS_ODB``). The first run's clock tree read the views written from
the tile's global-route database (``build/rbt_tile/views_grt``), and the
second run read the views of the routed and signed-off tile.

Placement
---------

With the stock placement density (0.42) the scan chains end on the top flop
nearest each ``scan_out`` port, and detailed placement read::

    worst slack max -106.80    (stack read to lane tag match, op3_match)
    tns max -9165.13

Where the hold buffers come from
--------------------------------

``flow/rbt_top/hold_census.tcl`` now counts the endpoints below zero slack by
the kind of cell that launches and captures them, before and after repair.
Before repair, in the first run::

    min census before repair: register -> register   12955 endpoints, worst -158.5 ps
    min census before repair: register -> sram        1256 endpoints, worst -114.6 ps
    min census before repair: port -> register         372 endpoints, worst -47.4 ps
    max census before repair: port -> clock gate         2 endpoints, worst -329.3 ps
    max census before repair: register -> clock gate    41 endpoints, worst -230.4 ps
    max census before repair: register -> register    1364 endpoints, worst -202.9 ps
    max census before repair: sram -> register          84 endpoints, worst -169.4 ps

Most hold misses are between registers, many of them scan paths into ``SI``.
The worst one launches from an ungated register at 546 ps and captures at a
gated one at 752 ps (SS). The tree builder takes the 343 clock gates for
macros with the latency of their own trees and balances them against the
registers with delay buffers (106 of them, up to eight on one branch, and
three at the root of the register tree, about 86 ps). Measured on the built
tree, the gated registers' mean arrival per gate lies within -100 to +75 ps
of the ungated registers' mean, but the ungated registers themselves spread
over about 120 ps, and the register tree is about 14 buffers deep.

Three ways of changing this were tried on the same placement, each through
the tree and the census only (``RBT_CTS_TRIAL=1``), and none was adopted:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold endpoints below zero, worst
     - Outcome
   * - Stock tree, SRAM clocks hung three buffers above a register's leaf
     - reg to SRAM 906 (from 1,385), worst -153.1 ps; reg to SRAM setup
       -220.6 ps
     - not adopted, the SRAMs' write paths lost as much as the reads gained
   * - Gates off the clock net, own trees, each gate climbing its nearest
       register's branch
     - 15,186, worst -211.2 ps
     - not adopted, gates piled onto a few high buffers with long wires
   * - The same, each gate on the nearest tree buffer of the wanted arrival
     - 13,343, worst -161.9 ps
     - not adopted, the buffer's wire to the gate was not allowed for
   * - Stock tree with ``-delay_buffer_derate 0``
     - unchanged, the builder still inserted 106 delay buffers
     - not adopted

The flow keeps the stock tree and now runs ``flow/clock_balance.tcl`` after
it, as the tile does, which delays the gates whose registers come out early
(155 buffers on 90 gates). That lowered the worst setup miss at a gate from
-367 ps to -329 ps and left the hold census about where it was.

Repair after the tree, first run::

    [INFO RSZ-0051] Resized 4010 instances: 704 up, 1 up match, 0 down, 3305 VT
    [INFO RSZ-0032] Inserted 15492 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -232.95 / worst slack min -108.05 / tns max -11324.81
    min census after repair: register -> register    888 endpoints, worst -108.1 ps
    max census after repair: port -> clock gate        1 endpoints, worst -232.9 ps

The worst setup miss left is ``miss_ready`` into the clock gate of the miss
port's skid buffer (``u_miss_port/_258_/ENA``). The port's budget leaves
550 ps, the gate is clocked about 270 ps before the registers it gates, and
about 280 ps of wire lie between the port and the gate.

Congestion in the first run
---------------------------

Global routing at the kit's adjustment read 5,663 overflowing grid cells
after five extra iterations (4,240 horizontal, 1,423 vertical), and the run
was stopped. Nearly all of them lie between x = 80 and 200 um and y = 250
and 350 um, over the crossbar's and the lanes' wires to the tiles, by one to
three tracks. About 115 cells in one column beside lane 1's narrow stack
SRAM (x = 147.6 to 149.3 um, y = 416 to 456 um) read a usage of 214 on a
capacity of 26, on the clock nets and leaf-queue nets of lane 1, where the
placer had packed cells against the SRAM's pin edge.

Second and third runs
---------------------

.. image:: rbt_top_place.png

The picture is the third run's placement (``make top-image``), with the
placement density over the spine, the tiles on either side and the SRAM
pairs in the spine's four row bands.

Both placed the top again from its floorplan with the views of the routed
tile, with two changes that the first run's congestion called for:

- A soft blockage of 4 um in front of every SRAM's pin edge
  (``RBT_SRAM_ESCAPE_UM``, ``flow/rbt_top/macros.tcl``).
- Global-route adjustment 0.20 instead of 0.25 on M4 to M7
  (``flow/rbt_top/fastroute.tcl``), at most ten extra iterations, and the
  overflow that is left goes to the detailed router
  (``flow/rbt_top/global_route.tcl``).

The second run also lowered the placement density from 0.42 to 0.32
(``PLACE_DENSITY_LB_ADDON`` 0.05) to leave room for the hold buffers. It
spread the port stages, the feeder and the tree, and timing suffered at
every stage, so the third run kept the stock density.

.. list-table::
   :header-rows: 1

   * - Stage
     - First run (density 0.42)
     - Second run (0.32, blockages)
     - Third run (0.42, blockages)
   * - placed WNS / TNS (ps)
     - -106.8 / -9,165
     - -292.5 / -60,295
     - -180.8 / -8,643
   * - registers' mean insertion at SS
     - 623.5 ps
     - 689.2 ps
     - 633.1 ps
   * - setup before repair, endpoints below zero
     - 1,796, worst -329.3 ps
     - 2,243, worst -565.5 ps
     - 512, worst -930.5 ps
   * - hold before repair, endpoints below zero
     - 14,583, worst -158.5 ps
     - 13,300, worst -153.9 ps
     - 13,623, worst -134.8 ps
   * - hold buffers inserted
     - 15,492
     - 429
     - 15,503
   * - after repair, setup / hold / TNS (ps)
     - -232.95 / -108.05 / -11,325
     - -307.45 / -132.55 / -154,785
     - -682.70 / -70.68 / -15,362
   * - overflowing grid cells after five extra iterations
     - 5,663 (114 over by 187 to 189)
     - 1,418 (none over by more than 12)
     - 422 (none over by more than 4)
   * - overflow at the end of global route
     - stopped
     - 677 (M5 246, M3 162, M7 134)
     - 193 (M5 103, M7 43, M4 18)

The second run's global route ended with 677 overflowing cells and then
failed in the stock script's incremental route after power recovery
(``GRT-0116``), which did not take the allowance for congestion. The hook in
``flow/rbt_top/global_route.tcl`` was added for the third run. That run then
stopped at the estimate after antenna repair (``EST-0005``), whose own
routing had lost the congested design's routes. The kit has no antenna
rules, so the top now skips antenna repair (``SKIP_ANTENNA_REPAIR``) and
global route was run again on the same tree.

The third run's worst setup path is ``miss_ready`` into a clone of the miss
port's clock gate (``clone_1_u_miss_port/_258_/ENA``): 450 ps of input
budget, four repeaters, and an INVx1 driving 73 fF to the clone 427 ps away.
Its next paths are SRAM reads into registers (-235.8 ps before repair).

Outline
-------

Core 280.098 x 744.120 um, die 282.258 x 746.280 um
(``[INFO FLW-0942]``). Macros take 127,055 um2 of the 208,427 um2 core.
After the third run's global route the design area is 149,579 um2, 72% of
the core with the macros, and the standard cells take 22,524 um2, 27.7% of
the free core.

Detailed route
--------------

The third run's global route was taken into detailed routing three times.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Threads
     - Outcome
   * - ``make top-final``, at most 20 iterations
     - 14
     - killed by the kernel for want of memory (signal 9, peak 49.0 GB)
       at 60% of the first iteration, after 17 minutes
   * - the same, with ``MALLOC_ARENA_MAX=4``
     - 8
     - the first iteration took about 75 minutes and ended with 60,869
       violations at 45 GB; stopped in the second iteration, since 20
       iterations at that pace would not end in the session
   * - the same database, ``DETAILED_ROUTE_ARGS`` with
       ``-droute_end_iter 3``, on a machine with 24 GB of swap added
     - 14
     - see below

The router's memory grew from 6.6 GB after pin access to 37 GB between 10%
and 20% of the first iteration, at 8 threads as at 14, and to 53 GB (with
swap) in the second. Its first iteration gives the same count at both thread
counts. At 14 threads without the arena limit it ran about twice as fast as
at 8 with it.

The third attempt counts ``-droute_end_iter 3`` from zero, so it runs four
iterations. Violations after each::

    iteration 0   60,869
    iteration 1   10,025
    iteration 2    6,867
    iteration 3      383

After the second iteration most of them lie on M2 (5,306) and M3 (3,219),
in end-of-line keep-out (4,330), metal spacing (2,150), end-of-line spacing
(1,007) and shorts (914), spread over the spine between x = 100 and 180 um,
where the logic and the hold buffers are densest.

The route ended after the fourth iteration with 383 violations (metal
spacing 134, shorts 91, end-of-line keep-out 77, end-of-line spacing 29,
cut spacing 25, 27 to recheck), and the GDS was written from it with the
tile's GDS merged (``do-gds``). It took 2 h 25 min from the start of the
attempt, 39 minutes of them in the first iteration.

.. image:: rbt_top_route.png

The picture is the routed top (``make top-route-image``), without the power
grid. The flow's final report, with its own parasitics at SS and FF::

    worst slack max -558.25          (miss_ready into clone_1_u_miss_port/_258_)
    tns max -81696.73
    worst slack min -123.20          (u_sched/tile_tmax_value into u_xbar/node_data)
    setup violation count 1710
    hold violation count 2082
    max slew violation count 682
    max cap violation count 37
    Design area 149579 um^2 72% utilization.

The clock tree check on the routed top (``make check-clock-tree``, SS, from
``clk``)::

    top       25013 flops,  586.4 to  744.6 ps
    u_tile0    8814 flops,  620.2 to  664.0 ps
    u_tile6    8814 flops,  712.6 to  756.4 ps
    flops: 95525 pins, insertion 586.4 to 756.4 ps, spread 170.0 ps

Every top register and every tile flop arrives later than 586 ps, and the
tile flops of the south rows up to 92 ps later than those of the north rows,
against 595 ps and 100 ps. The tiles share one tree inside, so the 92 ps
lie in the routed trunk to their clock pins. Why the south rows come late
was not traced in this round.
