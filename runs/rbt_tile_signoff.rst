rbt_tile: sign-off of the frozen RTL
====================================

The tile RTL of commit 751131c was to be signed off whole, with
``signoff run signoff/rbt_tile.toml -j 8``, on the flow's final database and
GDS. The routed tile was not finished when this record was written (see the
routing record), so that run has not been made. What could be judged
without a layout was run with ``--only``. The tile files of ``rtl/`` were
those of 751131c at the time.

Function and synthesis
----------------------

Every check that needs only the RTL, the bench and the synthesized netlist
passes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 0 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  bench        6 of 6 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 372 s
            note: survivor 8 (all): rtl/rbt_tile_delay.sv:16: u_scale_pipe.stage[44] inverted

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - bench_node_tests_per_kcycle
     - 500
     - at least 500
   * - lines and branches covered
     - 100% (476 lines, 196 branches)
     - at least 90%
   * - mutants caught
     - 96.7% (29 of 30), control 100% (20 of 20)
     - at least 85% and 70%
   * - cells, buffers and ties aside
     - 54,506
     - at most 78,000

Constraints on the placed tile
------------------------------

An early run (``--early``) on the clock tree database of the first routing
attempt judged the SDC and the taps in both modes and corners, with ideal
clocks. The scan order has changed since, the constraints have not::

    PASS  placement    2 of 2 items passed, 9 s
    PASS  exceptions   3 of 3 items passed, 87 s
    PASS  constrained  19 of 19 items passed, 87 s
    PASS  sdc          20 of 20 items passed, 88 s
    figures: timed_endpoints=35780 exceptions=2 excepted_endpoints=0

Not judged
----------

Everything that reads the final layout or netlist is still open: gatesim,
equiv, rtl, structure, crossings, frozen, placement (legality), macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, rebuilt, levels, goals and record. Among them, three
need care on the next run:

- ``clocks``: each register on a port path must lie within 50 ps of the mean
  arrival, and the clock slew at TT within 60 ps. On the global-route
  database, with placement parasitics, the 561 port registers lay within
  13.6 ps of the mean at SS (286.0 ps) and 9.9 ps at FF (177.1 ps). The slew
  has not been measured.
- ``ir``: the tile's bar is 0.5% of the supply, fed over the M6 straps.
- ``record``: ``runs/signoff.csv`` has no row for the tile, so the check
  cannot run until a whole run is made once with ``--record``.
