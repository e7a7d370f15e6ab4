rbt_top: fifth run, placement within the margin
===============================================

The committed flow's placement of the fourth run (variant ``run4``,
runs/rbt_top_fourth_run.rst) missed the placed-slack margin of about
-50 ps by two path groups. This record covers the RTL change made from its
report and the placement that followed (variant ``run5``, commit 8070076,
``make top-place FLOW_VARIANT=run5 NUM_CORES=8``).

The two paths
-------------

Both came from one register that drives many loads far away, so the
placer's buffer tree took most of the cycle before any logic::

    u_treelet/engine_held -> u_treelet/miss_count[1]      -76.3 ps
       engine_held QN                      57.7
       four buffers (fan-out 2, 3, 7, 18)  321.1   the look-up's valid, to 32 slot matches
       hidden slot's match, allocation    1018.3   arrival, against 942.0 required

    band[2].u_band/cycle[0] -> band[2].u_band/request_row[4]   -64.5 ps
       cycle[0] QN                          62.9
       three buffers                       263.6   the tile select of every table entry
       eligibility, round robin, take     1011.1   arrival, against 946.6 required

* Treelet manager: at a hide's end the allocation asked whether the
  ray-state look-up of that cycle matched the hidden slot, by selecting
  ``engine_match[hidden_slot]`` from the whole table's match. During a hide
  no slot is allocated and the hidden slot stays valid with its tag, so the
  check now compares a copy of the look-up, loaded only while the hide is
  on, with the hidden slot's tag, registered when the hide starts. An
  assertion in the RTL checks that the two agree at every hide's end; with
  the check cut to the copy's valid bit, the top bench fails it in
  ``thrash``, ``overflow``, ``races`` and ``edge``.
* Scheduler bands: stage A selected the starting tile's half of the ray
  table with ``cycle[0]`` before its round robin. Each band now picks for
  both tiles side by side and selects the result with ``cycle[0]``.

The top bench (node tests 4000 and 2642 per 1000 cycles, unchanged),
coverage and mutants (``signoff run signoff/rbt_top.toml --only
lock,design,bench,coverage,mutants``: pass, the same five survivors) were
run on the change.

Placement
---------

Synthesis gave 125,491 cells (123,893 in ``run4``): the second round robin
and take in each band. Detailed placement at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - TNS (ps)
     - Design area (um2)
   * - ``run4``, commit 2bea6b4
     - -76.3
     - -6,541
     - 147,330
   * - ``run5``, commit 8070076
     - -37.3
     - -101
     - 147,461 (71%)

Worst endpoints of ``run5`` (one path an endpoint)::

    -37.3 ps  u_miss_port/out_data[29] -> miss_data[29] (output)
    -28.8 ps  u_miss_port/out_data[31] -> miss_data[31] (output)
    -18.7 ps  u_nodebuf/bank[0] rd_out[38] -> u_xbar/node_data[294]
     -8.7 ps  lane[3] leaf_queue/entry_data[366] -> scan_out[6] (output)
     -7.6 ps  u_miss_port/out_data[0] -> miss_data[0] (output)

Nothing else fails. The worst path is an output port register placed away
from its pin, which is what the placer did to the tmax port in the ``fix``
variant; it is within the margin here and depends on the placement.

Equivalence, retried
--------------------

The equivalence check's open item (the tiles' ``scan_in[0]`` pins, rewired
by the specified chain order) was tried again under signoff 1.6d with
``u_tile0/scan_in[0]`` listed under ``[[inserted]]`` ports, on the third
run's final netlist (``signoff run ... --only equiv``): it stops with
"matches no port of the final netlist", as before. The item stays open as a
fault of the command.
