CI flow checks on the tile
==========================

``make ci-flow`` runs the tile from synthesis through global placement and
then ``flow/check.tcl`` twice: on the floorplan, where the grid is traced
before any cell moves, and on the global placement, where the committed SDC
is read afresh. ``make check-floorplan`` then holds the placed tile and its
flow settings to the floorplan and scan targets (``scripts/check_floorplan.py``).
Both exit non-zero on any failure.

Run time
--------

From a clean build folder on 8 threads: synthesis 2:49, floorplan 1:18,
placement through global placement 4:10, the two checks 0:35 and the
floorplan check 0:35, so about 10 minutes in all.

On the tile as built, every item passes::

    PASS constraints:matched: 0 names match nothing
    PASS constraints:check_setup: 0 findings
    PASS macros:legal: 0 macros, 0 illegal
    PASS supplies:connected: 0 supply pins off their net
    PASS supplies:grid_VDD: check_power_grid returned 1
    PASS outline:utilization: synthesized 8401 um2 in 14008 um2 is 60.0%, target 60 +/- 2.5%
    PASS pins:clock: clk at y 79.50 on east, mid-height 80.46 on east
    PASS scan:chains: 2 chains of [5168, 5169] flops []

The first run failed on its own floorplan check: the scan inputs are open
until the chains are stitched after global placement, and ``check_setup``
counted them (``There are 10337 unconstrained endpoints``). The constraint
checks now run on the placed design only.

Bad inputs
----------

Each check was run once on an input broken on purpose, outside the build:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - SDC naming a port ``node_bogus``
     - ``FAIL constraints:matched: [WARNING STA-0366] port 'node_bogus' not found.``
   * - SDC without the result output delays
     - ``FAIL constraints:check_setup: There are 153 unconstrained endpoints.``
   * - a fakeram_256x128 placed 5 um west of the core
     - ``FAIL macros:legal: stray_macro outside the core``
   * - the block's global connection rules removed
     - ``FAIL supplies:connected: 7304 supply pins off their net``
   * - DEF with node_valid moved to the west edge
     - ``FAIL pins:edges: node_valid on west, planned east``
   * - DEF with one SI pin cut from its chain
     - ``FAIL scan:chains``, ``scan:complete`` (3540 flops on no chain)

   * - the tile's placed database with the ``tile_utilization`` row taken
       out of a copy of the pending list (``--pending``)
     - ``FAIL outline:utilization: synthesized 8487 um2 in 12688 um2 is 66.9%``,
       ``check_floorplan rbt_tile: 1 failed, 0 open``, exit 1
   * - the pending logic given a passing utilization item with the row listed
     - ``FAIL pending:tile_utilization: listed, but none of its items fails``

The DEFs were written from ``3_3_place_gp.odb`` with ``write_def``, edited by
hand and read with ``--def`` and the kit's technology and cell LEFs. The
SDCs and databases were copies in a scratch folder, run with ``RBT_SDC`` and
``RBT_CHECK_ODB`` pointing at them.

Since the conservative slab test the tile's synthesized cells fill 66.9%
of its core against the target of 60 +/- 2.5%. The item still prints FAIL,
and reads as open because the project row ``tile_utilization`` of the pending
list names it; any other failing item, or a listed row under which nothing
fails, makes the check exit non-zero::

    FAIL outline:utilization: synthesized 8487 um2 in 12688 um2 is 66.9%, target 60 +/- 2.5%
    OPEN outline:utilization: listed as tile_utilization in the pending list
    check_floorplan rbt_tile: 0 failed, 1 open

Not checked here: a macro at the top, which is judged by the same code once
the top is placed, and channel widths and macro orientation, which the check
holds only for ``--level rbt_top``.

CI floorplan check on the top
=============================

``make top-check-floorplan-early`` holds the top to its floorplan and scan
targets in CI: the tiles' order, orientation and channels, the SRAMs' pin
edges, the port edges and layers, the clock pin, the routing and supply
layers, and the eight chains. It runs on ``3_2_place_iop.odb``, the first
database with the pins placed and the chains stitched, so CI stops ahead of
the top's timing-driven global placement. The same script runs on the
placed top in ``make signoff`` (``top-check-floorplan``).

On this machine, on 8 threads, the top's stages took: Yosys 8:00,
floorplan with scan swap, macros, taps and grid 4:34, global placement
without the pins 3:11, pin placement 0:24, and the check 0:17. Every item
passed on the commit that added the step::

    PASS outline:placed_utilization: 19.2% of the free core, at most 75%
    PASS pins:edges: 0 off their edge []
    PASS layers:routing: flow routes M2 to M7, planned M2 to M7
    PASS scan:chains: 8 chains of [3181, 3181, 3181, 3182, 3181, 3182, 3181, 3182] flops []
    PASS top:tile_order: west column [0, 2, 4, 6], east column [1, 3, 5, 7] north to south
    PASS top:channels: channels between tiles [5.42] um, at most 12.0
    PASS top:sram_pin_edges: 18 SRAMs, pin edges without 3.1 um in front []
    check_floorplan rbt_top: 0 failed

Each fault below was planted once in a copy outside the build, the
databases with OpenROAD's Python interface:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the 130 ``fill_*`` pins moved to the north edge
     - ``FAIL pins:edges: 130 off their edge ['fill_data[0] on north, planned south', ...]``
   * - ``u_tile2`` moved 8 um south, widening the channel above it
     - ``FAIL top:channels: channels between tiles [-2.58, 5.42, 13.42] um, at most 12.0``
   * - a copy of the top's flow settings with ``MAX_ROUTING_LAYER = M8``
     - ``FAIL layers:routing: flow routes M2 to M8, planned M2 to M7``
