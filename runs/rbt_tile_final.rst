rbt_tile: route, ECO and the whole sign-off run
===============================================

The tile RTL of commit 339921d went from synthesis to GDS with
``make tile-eco NUM_CORES=8`` (base variant to ``6_final``, then the eco
variant), the views with ``make tile-views`` and one whole
``signoff run signoff/rbt_tile.toml -j 8 --record``. The base flow gave the
same figures as in the run before it (WNS -3.44 ps, DRT clean), so the flow
repeats at eight threads.

Route
-----

Detailed routing ended clean and the final report of the base variant read::

    [INFO DRT-0199]   Number of violations = 0.
    worst slack max -3.44
    worst slack min -4.19        (the flow's own reading at FF)
    tns max -5.50

The setup endpoints are the enable pins of clock gates in ``u_context``.

Setup ECO
---------

The ECO runs in two sessions on a copy of the routed database.
``flow/rbt_tile/eco_final.tcl`` reads it with its SPEF, lets
``repair_timing`` swap cells on the failing paths for their SLVT twins, puts
back any swapped cell that lies on a hold path with less than 10 ps of slack
(none did), and writes the list. ``flow/rbt_tile/eco_apply.tcl`` then swaps
those cells in the routed database and keeps every wire::

    [INFO FLW-0994] eco: u_context/place4738 to BUFx2_ASAP7_75t_SL, hold slack 95.94 ps through it
    [INFO FLW-0994] eco: u_context/place4727 to BUFx3_ASAP7_75t_SL, hold slack 87.94 ps through it
    [INFO FLW-0994] eco: u_context/_11199_ to INVx1_ASAP7_75t_SL, hold slack 180.74 ps through it
    [INFO FLW-0994] eco: u_context/place5202 to BUFx2_ASAP7_75t_SL, hold slack 201.41 ps through it
    [INFO FLW-0995] eco: 4 cells swapped in the routed database
    worst slack max 6.29

A twin's LEF macro differs from its cell's only in the threshold-voltage
layers (LVTN, LVTP against SLVTN, SLVTP), so no net needs new wires. Two
earlier versions of the script read it otherwise:

- A single session that swapped and then ended the incremental global route
  left the 8 nets of the swapped cells without wires. Sign-off failed them
  in ``parasitics`` and ``lvs`` (opens such as ``u_context/place4738/A``).
  Ending the incremental route strips the routing of the nets that the swap
  marked, and the cells' pins were not the cause, as an earlier record had
  assumed.
- The version signed off in the previous run destroyed those 8 nets' wires
  and routed them again. That run read hold at FF -3.9 ps on 2 endpoints in
  ``g_box[0].u_slab`` (``positive_2[1]`` to ``positive_3[1]``), far from the
  swapped cells, so the detailed router's changes to neighbouring wires are
  the likely cause. In this session the same step, run again on the same
  database, began with 716 violations and had 684 after two iterations, and
  it was stopped.

A third try, which inserted 19 hold buffers on a locked placement, had left
655 violations after three iterations and was dropped before this run.

Sign-off
--------

The first whole run on the two-session ECO database failed only ``slack``,
because the pending row for the old hold miss matched nothing. With the row
removed, the second whole run gave::

    SIGNOFF PASS rbt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        30 of 30 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed   (36 of 144 windows; 13,131 markers in 15 rules that stock blocks break too)

Logs are in ``build/signoff/rbt_tile``, and ``--record`` wrote the
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +6.3 ps
   * - hold slack, FF
     - 0.0 ps (met)
   * - power, workload
     - 28.3 mW
   * - synthesized cells
     - 57,568
   * - core / die
     - 83.916 x 151.200 um (12,688 um2) / 84.996 x 153.360 um (13,035 um2)
   * - cell area, utilization of the core
     - 8,793.8 um2, 69.3%
   * - wire length
     - 296,736 um
   * - SLVT share (``make check-slvt``, run before this ECO)
     - 13.0% (7,663 of 59,068 cells)

Views
-----

The views written from the ECO database give the tile's internal insertion
as 229 to 313 ps at SS and 145 to 212 ps at FF. The global-route views that
the top's first clock tree used read 252 to 350 ps at SS, about 25 to 35 ps
more.
