rbt_top: second ECO round on the repaired database
=================================================

The first ECO round (rbt_top_eco_run.rst) left setup at -10.4 ps, hold at
-8.0 ps and 39 slew pins in its whole sign-off run. This second round
(``make top-eco2``, variant ``eco2``) starts from that routed database. It
routed clean, and its hold closed, but its slew repair put delay cells on
the longest wires as repeaters, and the flow's final report reads -232.63 ps
of setup. The database is not used. The hand-off stays on the first round's
``eco`` results, and the repeater choice is fixed for the next run.

Cause
-----

- The first round's repair saw its new clock buffers' nets without wires.
  Routed, those nets moved setup and hold by 10 to 13 ps at the endpoints
  behind them (``u_treelet/hidden_tag[21]``, whose clock pin got a buffer of
  its own, -8.0 ps at FF). In a second round those buffers are routed, so
  the repair's estimate starts from their real wires.
- The 39 slew pins are crossbar drivers on wires of 137 to 260 um
  (``node_data[230]``, INVx2, 366 ps at SS). The resizer sizes wires from
  the estimated resistance per micron, which reads lower than the extracted
  wires.
- ``make check-flat-timing`` reads the tiles' inputs worse than the top's
  session does through the tile's view: hold 7 to 20 ps worse, setup 44 to
  85 ps worse (doc/integration.rst, Port timing).

Fix tried
---------

``flow/eco_repair.tcl`` gained three settings, and the round uses them:

- ``RBT_ECO_BLOCK_HOLD_UNCERTAINTY=25`` and
  ``RBT_ECO_BLOCK_SETUP_UNCERTAINTY=80`` at the eight tiles' clock pins, in
  the repair session only (10 ps and 30 ps in the SDC);
- ``RBT_ECO_MAX_WIRE=200`` and a slew margin of 25%;
- setup repaired to 10 ps whenever the worst path is below that, hold to
  8 ps.

From the repair's log (routed parasitics; new nets estimated):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - SLVT swaps (``flow/eco_final.tcl``)
     - 24 cells, setup -10.40 to +5.25 ps
   * - tile margins
     - hold misses 16 to 255, setup misses 0 to 7
   * - slew repair
     - 697 pins with margin, 258 long wires, 592 buffers, 305 resized; 3
       pins over the limit left
   * - setup repair
     - 42 endpoints, 73 cells resized; worst +10.16 ps
   * - hold repair
     - 1,114 endpoints, 1,108 buffers; worst +8.00 ps
   * - whole-die route, 14 threads
     - 47,386 / 5,336 / 3,211 / 52 / 8 / 5 / 4 / 4 / 0 violations in nine
       iterations, 3 h 06 min, peak 47.7 GB, up to 23 GB of swap

The flow's final report on ``eco2/6_final.odb``:

::

   worst slack max -232.63
   tns max -1871.97
   max slew violation count 632
   max cap violation count 188
   setup violation count 24
   hold violation count 0

Hold is met at FF (+5.43 ps). The setup and slew misses come from the
repeaters of the long-wire repair:

::

   wire52051/Y                           320.00  870.52 -550.52 (VIOLATED)

On the worst setup path (``u_treelet/fill_data[251]`` to the node buffer's
bank 1 write data) the repeater ``u_nodebuf/wire52116``, an ``HB1xp67``,
takes 239.02 ps and leaves 674.31 ps of slew on 34.66 fF. Of the round's new ``wire`` repeaters, 532 are ``HB1xp67`` delay cells and
68 are ``BUFx2``. The resizer judged them on the estimated wire, where they
met the limit.

Fix for the next run
--------------------

``RBT_ECO_DESIGN_DONT_USE`` keeps the delay cells, ``BUFx2`` and ``BUFx3``
out of the slew repair only (the hold repair still uses the delay cells).
The repair was run again on the same database with it, in a scratch
variant, and stopped at the start of its route. Its repeaters are 561
``BUFx4f`` and 16 ``BUFx16f``, with the 15 ``HB1xp67`` and 13 ``BUFx2`` and
``BUFx3`` that the first round had already placed; the other figures are as
above (589 buffers, setup +10.16 ps, hold +8.00 ps in its estimate). Whether
they hold once routed has not been run, since the route takes three hours.

Flat timing
-----------

``check-flat-timing`` on ``eco2`` with the routed tile (the first round's
figures from the same check in brackets):

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
     - hold failing endpoints
   * - func SS
     - -232.6, 43 endpoints (-36.8)
     - +18.0 (+7.9)
     - 0
   * - func FF
     - +166.5 (+202.8)
     - -0.0 (-17.3)
     - 4 (119)

The tiles' inputs no longer miss hold. The four endpoints left read
0.00 ps, each ``g_box[0].u_slab/positive_2[1]`` to ``positive_3[1]``
inside a tile, the path on which the tile's own sign-off run reads 0.0 ps
of hold at FF. The setup misses are the repeaters' paths above.

Not checked
-----------

No sign-off run, views or other own checks on ``eco2``. The clock-tree and flat-timing causes that the round's tile
margins work around are the tile view's: the view is written with an ideal
clock edge at the tile's pin and no input driver, while tile 4's pin sees
145 ps of slew at SS.
