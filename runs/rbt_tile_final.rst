rbt_tile: route, ECO and the whole sign-off run
===============================================

The tile RTL of commit 339921d went from synthesis to GDS with
``make tile-final NUM_CORES=8`` (base variant, 1 h 45 min, detailed route
62 min at 19.2 GB), then through the setup ECO with ``make tile-eco``, the
views with ``make tile-views`` and one whole
``signoff run signoff/rbt_tile.toml -j 8 --record``.

Route
-----

Detailed routing ended clean and the final report of the base variant read::

    [INFO DRT-0199]   Number of violations = 0.
    worst slack max -3.44
    tns max -5.50
    setup violation count 3
    hold violation count 0

The three setup endpoints are the enable pins of clock gates in
``u_context``, one gate stage after the global-route database met timing.

Setup ECO
---------

``flow/rbt_tile/eco_final.tcl`` reads the routed database and its SPEF,
swaps cells on the failing paths for their SLVT twins (same outline) and
routes the nets of every swapped cell again. The SLVT twins' M1 pins differ
slightly, so a swap without new wires left 8 open nets in an earlier try,
which routing, LVS and parasitics failed. With the nets routed again::

    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO FLW-0991] eco: 8 nets of swapped cells routed again
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 2.70        (final report of the eco variant)

Sign-off
--------

The whole run on the ECO database (logs in ``build/signoff/rbt_tile``) gave
``SIGNOFF FAIL``: 26 checks passed, ``slack`` failed, and frozen, macros,
antenna, rebuilt, levels, faults and record had nothing to judge::

    FAIL  slack        28 of 30 items passed, 112 s
          fail hold/func/FF: -0.00391 ns (at least 0), g_box[0].u_slab/positive_2[1]$_DFFE_PP_/QN
          to g_box[0].u_slab/positive_3[1]$_DFFE_PP_/D; 2 of 17735 endpoints miss, by 0.004448 ns in all
    PASS  lvs, routing, drc (13,175 stock markers in 15 rules), ir, power, gatesim, equiv, rtl, mutants, coverage

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +2.7 ps
   * - hold slack, FF
     - -3.9 ps (2 endpoints)
   * - power, workload
     - 28.3 mW
   * - synthesized cells
     - 57,568
   * - core / die
     - 83.916 x 151.200 um (12,688 um2) / 84.996 x 153.360 um (13,035 um2)
   * - cell area, utilization of the core
     - 8,793.8 um2, 69.3%
   * - wire length
     - 296,810 um
   * - SLVT share (``make check-slvt``)
     - 13.0% (7,663 of 59,068 cells)

The figures are in ``runs/signoff.csv``, written by that run's ``--record``.
The hold miss is new: the base database passed hold at FF, so one of the
four faster twins sits on the launch side of that path. The flow's own
session had read hold at -3.2 ps before the swap while sign-off read it as
met, so the flow's hold figure at FF is about 3 ps pessimistic here.

A hold ECO that was tried and dropped
-------------------------------------

A second version of the ECO script repaired hold after the swap, with a
3 ps margin, on a locked placement (only new buffers moved), read the SPEF
once per corner and routed the nets of the new buffers again::

    [INFO RSZ-0032] Inserted 19 hold buffers.
    [INFO FLW-0991] eco: 46 nets of swapped and added cells routed again
    [INFO DRT-0199]   Number of violations = 846.
    [INFO DRT-0199]   Number of violations = 656.
    [INFO DRT-0199]   Number of violations = 655.

Detailed routing was not converging after three iterations (25 minutes) and
the run was stopped. The buffers were legalized between locked cells and
refilled rows, and their pins are the likely cause, but the violations were
not read. The committed script is the swap-only version, whose database is
the one signed off above, and the hold miss stands in ``signoff/pending``.
A next try should leave the fillers out around the new buffers until they
are routed, or mend the two endpoints by a resized launch cell instead.

The tile's internal insertion from its clock pin is 252 to 326 ps at SS in
the views written from the global-route database, inside the 350 ps limit.
