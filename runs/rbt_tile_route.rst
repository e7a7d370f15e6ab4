rbt_tile: routing the tile at 1.0 GHz
=====================================

These runs take the tile RTL of commit 751131c (``BOXES_PER_CYCLE = 2``)
towards GDS. The flow read a frozen copy of that commit's ``rtl/`` through
``RBT_RTL``, so the results belong to it whatever the working tree holds.
Timing is the flow's own reading, at SS and FF in one session, with 5%
derates and 30 ps of setup and 10 ps of hold uncertainty.

Synthesis and outline
---------------------

The reworked datapath came out 9% smaller than the first RTL::

    57857 7.61E+03 rbt_tile
     8123  1544.78 rbt_tile_context$rbt_tile.u_context
     Chip area for top module '\rbt_tile': 7607.319120

The netlist has 8,900 flops, 107 clock gates and 18.0% SLVT cells. Sized at
60% and 1.8:1 as before, the core is 83.916 x 151.200 um (1,554 sites by 560
rows) and the die 84.996 x 153.360 um. ``make check-floorplan`` passes on
it::

    PASS outline:aspect: core 83.92 x 151.20 um, height/width 1.802, target 1.8 +/- 0.05
    PASS outline:utilization: synthesized 7606 um2 in 12688 um2 is 59.9%, target 60 +/- 2.5%
    PASS outline:placed_utilization: 64.8% of the free core, at most 75%
    PASS scan:chains: 2 chains of [4407, 4407] flops []

Legalizing after hold repair
----------------------------

The first clock tree stage stopped in the ECO script, after hold repair had
put 5,668 buffers into the east half::

    [INFO RSZ-0032] Inserted 5668 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 6 instances:
    [INFO DPL-0035]  input_offset\[95\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The ECO script now legalizes a second time with a reach of 80 x 60 um when
the first pass fails. That pass moved no cell more than 26.2 um.

Congestion over the context table
---------------------------------

Global routing of that database did not converge. Nearly all overflow was
vertical, in the east third of the tile between y = 20 and 60 um, where the
context table sits::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_context\/_07770_
    comment: capacity:11 usage:49 overflow:38

Cell area in 10 x 20 um windows showed the east half at 95 to 100% after the
tree, against 65 to 75% in the west half. Placement had packed the east side
to its target density of 0.77, and the tree and hold buffers then filled it.
Placement now aims at the lowest density that fits (0.85 with one site of
padding on each side of every cell, about 0.71 without), which left the east
half at 75 to 80% after detailed placement. After the tree it was back at 90
to 99%, and global routing still overflowed, now in the north-east. The
second round of 30 iterations stayed between 8,000 and 9,000 units of
overflow, and each round only dropped the rule of one more clock net, so the
run was stopped.

Scan links across clock gates
-----------------------------

Of the 5,631 hold buffers in that run, 3,065 drove scan inputs in the
context table, and most of the rest drove other scan inputs. The chains were
stitched by place alone, so neighbouring flops often hang behind different
clock gates. In the link below (FF, before repair), the capture clock comes
28 ps after the launch clock, and 33 ps of clock-to-QN leave 1 ps short of
the hold check before the 6 ps margin::

    173.7 ^ u_context/offset_entry[0][263]$_DFFE_PP_/CLK   (behind u_context/_12470_)
    206.6 v u_context/offset_entry[0][263]$_DFFE_PP_/QN
    202.1 ^ u_context/offset_entry[0][0]$_DFFE_PP_/CLK     (behind u_context/_12472_)
    207.6   required: +10.0 uncertainty, -9.9 reconvergence pessimism, +5.4 hold time

``flow/scan_stitch.tcl`` now takes the registers of one clock gate at a time
(``RBT_SCAN_BY_GATE = 1``), gates in rows by their centre and registers in
rows within each gate. The tile has 108 such branches, so a chain crosses
between branches about 54 times.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - hold endpoints
     - hold buffers
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS (ps)
     - placed utilization
   * - stitched by place
     - 6,313
     - 5,631
     - -18.6
     - -4.4
     - -62.0
     - 73.8%
   * - stitched by clock gate
     - 949
     - 884
     - +1.8
     - +4.0
     - 0
     - 69.7%

With the chains stitched by gate, the east half stands at 80 to 92% after
the tree, and the legalizer needed no second pass.

Global route
------------

On the database stitched by gate, global routing converged in 47 s and
left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              301754        132609           43.95%             0 /  0 /  0
    M3              450400        253965           56.39%             0 /  0 /  0
    M4              344068         53873           15.66%             0 /  0 /  0
    M5              332212         56531           17.02%             0 /  0 /  0
    M6              211048          3372            1.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 392422 um

Repair on the global-route parasitics resized 28 cells, added 3 buffers and
231 hold buffers::

    worst slack max 0.82          (SS, widening_9[1] -> g_box[1].u_slab/far_key_4[74])
    tns max 0.00
    slack (MET) 5.13              (FF hold, input_data[64] -> u_planes_pipe/stage[224])
    max slew violation count 0
    max cap violation count 0

The tile then holds 59,129 cells (12.6% SLVT) in 8,872 um2 with the taps,
70% of the core. Reported per corner with placement parasitics, the same
database gives:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - register clock arrival (ps)
   * - SS
     - +9.4
     - +20.4
     - 286.0 mean, 232.5 to 304.7
   * - FF
     - +254.6
     - +3.2
     - 177.1 mean, 148.1 to 188.5

The early register at SS is a single slab flop. The 561 registers on port
paths lie within 13.6 ps of the mean at SS and 9.9 ps at FF.

Detailed route
--------------

Detailed routing of that database started from the global-route guides. Its
first pass took 14 minutes on 8 threads. The second pass was slower, and
had not finished when this record was written::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 19917.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 15114 violations.

``runs/rbt_tile_route.png`` shows the tile at global route, with the cell
density of each window and the signal pins on the east edge.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - cells
   * - stock density, stitched by place
     - global route, stopped
     - -12.8 (tree)
     - -14.1
     - -1.7
     - 77,352
     - about 63,700
   * - spread, stitched by place
     - global route, stopped
     - -18.6 (tree)
     - -62.0
     - -4.4
     - 8,388
     - 63,729
   * - spread, stitched by clock gate
     - global route
     - +0.8
     - 0
     - +5.1
     - 0
     - 59,129

Not done here: the end of detailed routing, fill, GDS and the views, and so
neither the router's final DRC count nor timing on extracted parasitics. The
chain order has changed, so a scan bench that lists flops by position needs
the new order from the netlist.
