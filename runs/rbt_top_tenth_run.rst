rbt_top: tenth run, the mended RTL to global route
==================================================

This run takes the top's mended RTL (the port stages' early reset, the held
pop on its own slot and the 6-cycle loop at every stack depth) through the
committed flow from synthesis to global route, from a clean build folder on
this machine (``make top-place``, then ``make top-grt``, 8 threads). The
tile's second layout was being routed at the same time, so the top reads
the tile views committed under ``views/``, from the tile's first layout.
The tile's pins and outline are unchanged, and its timing views will be
replaced by the second layout's before the top's tree is judged at
sign-off. Figures are the flow's own at SS (hold at FF).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth run (``s5``, frozen RTL with its three later changes)
     - Tenth run (mended RTL)
   * - synthesized cells
     - 125,280 (``s3``)
     - 127,534 (39,675 um2)
   * - placed cell area, utilization of the free core
     - not kept
     - 147,573 um2, 65%
   * - worst setup slack after detailed placement, ideal clocks
     - -9.7 ps, 41 endpoints below zero
     - +24.69 ps, TNS 0

Clock tree
----------

The trunk script's report at SS::

    [INFO FLW-0984] clock trunk: 2 delay buffers; tile pins 297.3 to 297.8 ps, registers 518.2 to 610.7 ps (mean 552.1), every flop 518.2 to 610.7 ps at SS

The eighth run's register clock spine, the same scripts on the RTL before
the mends, read tile pins at 297.3 to 297.9 ps and registers at 509.6 to
611.2 ps. The latest flops still lie 15.7 ps beyond the 595 ps insertion
limit, before routing (``block_insertion`` in ``signoff/pending``).

The tree step's repair, by path class::

    before repair   setup -372.36 ps (21 endpoints), hold -132.59 ps (3,110 endpoints)
    after repair    setup  -30.81 ps (34 endpoints, TNS -349.75 ps), hold -2.51 ps (1 endpoint)
    hold buffers    1,468 for 3,920 endpoints below the 6 ps margin

    register -> sram         8 endpoints, worst -30.8 ps
    port -> register         8 endpoints, worst -26.6 ps
    register -> clock gate  12 endpoints, worst -25.2 ps
    register -> register     6 endpoints, worst -10.1 ps

The worst path before repair ran from the early reset register into the tmax
port's clock gate (``u_tmax_port/_318__strip0/ENA``, -372.4 ps): the early
reset of the port stages is a single register in the reset synchronizer on
the west edge, and it reaches the ray, tmax and leaf ports on the north edge
and the fill and miss ports on the south edge. Repair buffered it to
-39.8 ps. The eighth run's tree step, on the RTL before the mends, ended at
-2.24 ps setup and +4.49 ps hold.

Global route
------------

Global routing converged with no overflow, at 27.45% of the resources,
after 6 extra iterations (2,648,705 um of wire)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1358194        386745           28.47%             0 /  0 /  0
    M3             2470705       1010872           40.91%             0 /  0 /  0
    M4             3085004        649009           21.04%             0 /  0 /  0
    M5             3270723       1201732           36.74%             0 /  0 /  0
    M6             2366470        406637           17.18%             0 /  0 /  0
    M7             2358137        436922           18.53%             0 /  0 /  0

The repair on the global route's parasitics found 168 setup endpoints
(worst -73.4 ps, ``scan_in_stage[3]``) and left -39.15 ps at
``band[0].u_band/request_row[7]`` (``RSZ-0062``, not all repaired); it then
found 1,316 hold endpoints and inserted 28 hold buffers (``RSZ-0064``, not
all within the margin). The step took 2 h 16 min, 23 minutes of it in pin
access and 12 in the route. From ``5_global_route.rpt``, after the power
recovery:

.. list-table::
   :header-rows: 1

   * - Figure
     - Ninth run ``c10`` (RTL before the mends)
     - Tenth run
   * - worst setup slack / TNS
     - -16.63 / -24.43 ps
     - -48.73 / -351.36 ps
   * - setup / hold / slew violations
     - 2 / 4 / 37
     - 13 / 6 / 50
   * - capacitance violations
     - not recorded
     - 0

The worst path runs inside the treelet manager, from
``u_treelet/request_held[1]`` to ``u_treelet/want[0]``, and its launch
clock reaches the register at 605.6 ps, beyond the 595 ps insertion limit:
the register spine's band 4 subtree spends 152.7 ps between its first and
second buffers (``clkbuf_0_clock_spine_regs4_net`` to
``clkbuf_4_4__f_clock_spine_regs4_net``). The next worst runs in a scheduler
band, ``band[0].u_band/ray_slot[154]`` to ``request_row[7]`` (-43.28 ps),
the pick path that the depth-8 mend adds a registered term to. Neither was
read further.

Not run
-------

The detailed route, the ECO stage and the sign-off run of this database were
not started: the top's detailed route needs about 48 GB and 2 h 15 min, and
the tile's route held the machine. The database is not a hand-off.
