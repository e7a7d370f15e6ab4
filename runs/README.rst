Runs
====

One row per flow run that decided something. Slack is at SS with 5% derates
and 30 ps of setup uncertainty, in the flow's own timing session (ideal clocks
before the tree). Overflow and DRC count are from global and detailed routing
once a run gets there. Each run has a record beside this file.

The RTL of both levels is frozen at commit 339921d. Since then three changes
have been made, each with the report that asked for it:

- d271627: the lanes register both tag matches and the child's choice at
  r+2, from the third top run's placement (stack read into ``op3_match``,
  -180.8 ps; rbt_top_fourth_run.rst).
- 8070076: the treelet manager checks a hide's end against the hidden slot's
  tag alone, and each scheduler band picks for both tiles side by side, from
  the fourth run's placement (``engine_held`` into the slot states, -76.3 ps;
  ``cycle[0]`` into ``request_row``, -64.5 ps; rbt_top_fifth_run.rst).
- c3514bc: a register behind each ``scan_in`` pin drives its tile's
  ``scan_in[0]``, from the sixth run's first placement (``scan_in[1]`` to
  ``u_tile1/scan_in[0]``, -114.5 ps; rbt_top_sixth_run.rst).

A fault report on that RTL then led to four mends, each with a test that
failed before it:

- 0ce8ee3: the port stages take an early reset, so every ready and valid
  output is low from the first edge of the internal reset.
- cf3089b, c83f60f: the tile's slab test covers the reciprocal's rounding and
  the rebase error handed down from every ancestor, with a bound per ray in
  the context.
- f5bebe7: a deferred pop resolves on the slot its ray already holds, so no
  treelet reference leaks when a hide raced it.
- 505b71c, fee320c: 6 cycles from a result to the ray's next node at every
  stack depth, 8 at one box a cycle.

The routed top of the third run was built from commit 4e6d2f5, whose RTL is
that of 339921d. The tenth top run and the tile's second layout are the
first built from the mended RTL; the eleventh top run is the first placed
against the second layout's pins. The tile's third layout is its hand-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - first synthesis
     - rbt_tile
     - synthesis
     -
     -
     -
     -
     -
     - 65,405
     - 8,404
     - rbt_tile_first_synthesis.rst
   * - first placement
     - rbt_tile
     - detailed placement
     - -62.3
     - -2,322
     - not run
     - not run
     - not run
     - 65,448
     - 8,404 in 14,006 of core
     - rbt_tile_first_placement.rst
   * - first placement
     - rbt_top
     - detailed placement
     - -783.7
     - -1,425,663
     - not run
     - not run
     - not run
     - 136,197
     - 19,408 in 85,830 of free core
     - rbt_top_place.rst
   * - registered treelet look-up (not adopted)
     - rbt_top
     - global placement
     - -695
     - not recorded
     - not run
     - not run
     - not run
     - 110,925 in synthesis
     - not recorded
     - rbt_top_lookup_trial.rst
   * - stock density, stitched by place
     - rbt_tile
     - global route, stopped
     - -12.8 after the tree
     - -14.1
     - -1.7
     - 77,352
     - not run
     - about 63,700
     - about 8,770 in 12,688 of core
     - rbt_tile_route.rst
   * - spread, stitched by place
     - rbt_tile
     - global route, stopped
     - -18.6 after the tree
     - -62.0
     - -4.4
     - 8,388
     - not run
     - 63,729
     - 9,358 in 12,688 of core
     - rbt_tile_route.rst
   * - spread, stitched by clock gate
     - rbt_tile
     - global route; detailed route not finished
     - +0.8
     - 0
     - +5.1
     - 0
     - not run
     - 59,129
     - 8,872 in 12,688 of core
     - rbt_tile_route.rst
   * - band-local scheduler (loop6d)
     - rbt_top
     - detailed placement
     - -203.5
     - -7,407
     - not run
     - not run
     - not run
     - 120,303 in synthesis
     - not recorded
     - rbt_top_loop6.rst
   * - routed and ECO, commit 339921d
     - rbt_tile
     - GDS, whole sign-off run (FAIL on hold)
     - +2.7
     - 0
     - -3.9 at FF
     - 0
     - 0 (13,175 stock markers)
     - 59,068 placed
     - 8,794 in 12,688 of core
     - rbt_tile_final.rst
   * - last scan flop at the port, tree and global route, commit 339921d
     - rbt_top
     - global route, stopped (no convergence)
     - -221.2 after the tree
     - -14,377
     - -117.5
     - 746 cells after 25 iterations
     - not run
     - 163,559 instances
     - 147,936 with macros, 71% of core
     - rbt_top_route.rst
   * - two-session ECO, commit 339921d
     - rbt_tile
     - GDS, whole sign-off run (PASS)
     - +6.3
     - 0
     - 0.0 at FF
     - 0
     - 0 (13,131 stock markers)
     - 59,068 placed
     - 8,794 in 12,688 of core
     - rbt_tile_final.rst
   * - census and gate balancing, density 0.42
     - rbt_top
     - global route, stopped
     - -233.0 after the tree
     - -11,325
     - -108.1
     - 5,663 cells after 5 iterations
     - not run
     - 15,492 hold buffers
     - not recorded
     - rbt_top_route.rst
   * - SRAM pin blockages, density 0.32
     - rbt_top
     - global route (failed after it, GRT-0116)
     - -307.5 after the tree
     - -154,785
     - -132.6
     - 677 cells
     - not run
     - 429 hold buffers
     - not recorded
     - rbt_top_route.rst
   * - SRAM pin blockages, density 0.42
     - rbt_top
     - global route
     - -682.7 after the tree
     - -15,362
     - -70.7
     - 193 cells
     - not run
     - 15,503 hold buffers
     - not recorded
     - rbt_top_route.rst
   * - third run routed, four detailed-route iterations, commit 4e6d2f5
     - rbt_top
     - GDS, whole sign-off run
     - -674.4 (sign-off, SS)
     - -82,820 (sign-off, SS)
     - -125.7 (sign-off, FF)
     - 193 cells left to the router
     - 383
     - 112,260 without buffers and ties
     - 149,579 with macros
     - rbt_top_route.rst, rbt_top_signoff.rst
   * - stack read registered at r+2 (``fix``)
     - rbt_top
     - detailed placement
     - -173.2
     - -571
     - not run
     - not run
     - not run
     - not recorded
     - 147,197 with macros (20,142 of cells)
     - rbt_top_fourth_run.rst
   * - no clock gates (``nogate``, not adopted)
     - rbt_top
     - detailed placement
     - -411.8
     - -163,278
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - rbt_top_fourth_run.rst
   * - port stages moved to their edges (not adopted)
     - rbt_top
     - detailed placement
     - -687.7
     - -142,082
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - rbt_top_fourth_run.rst
   * - committed flow, commit 2bea6b4 (``run4``)
     - rbt_top
     - detailed placement
     - -76.3
     - -6,541
     - not run
     - not run
     - not run
     - not recorded
     - 147,330 with macros (20,275 of cells)
     - rbt_top_fourth_run.rst
   * - hide check and two-tile pick, commit 8070076 (``run5``)
     - rbt_top
     - detailed placement
     - -37.3
     - -101
     - not run
     - not run
     - not run
     - 125,491 in synthesis
     - 147,461 with macros (20,406 of cells)
     - rbt_top_fifth_run.rst
   * - chains by clock branch (``run6``)
     - rbt_top
     - tree and repair
     - -48.5 after the tree (placed -17.9)
     - -2,666.6
     - +3.3
     - not run
     - not run
     - 1,290 hold buffers
     - not recorded
     - rbt_top_fifth_run.rst
   * - chains by clock branch and split gates (``split6``)
     - rbt_top
     - global route
     - -5.7 after the tree; -197.0 at global route
     - -5.9 after the tree; -11,151.8 at global route
     - -7.0 after the tree
     - 236
     - not run
     - 935 hold buffers
     - 149,440 with macros, 72%
     - rbt_top_fifth_run.rst
   * - committed flow from synthesis, commit ce104e1 (``run7``)
     - rbt_top
     - tree and repair
     - -5.74 after the tree (placed -17.87)
     - -5.93
     - -6.96
     - not run
     - not run
     - 935 hold buffers
     - not recorded
     - rbt_top_fifth_run.rst
   * - sixth run's first trial, run7's synthesis, spine 137.08 um (``s1``)
     - rbt_top
     - global route
     - -388.9 placed; -232.9 after the tree; -270.3 at global route
     - -1,437.7 after the tree; -15,473.8 at global route
     - +1.6 after the tree
     - 0
     - not run
     - 7,497 hold buffers
     - 147,466 placed, 65%
     - rbt_top_sixth_run.rst
   * - density 0.25 over the bound, global placement only (``b2``)
     - rbt_top
     - global placement
     - -55.9 (``scan_in[1]``), -4.2 the next
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - rbt_top_sixth_run.rst
   * - commit c3514bc from synthesis (``s2``)
     - rbt_top
     - tree and repair
     - -245.4 placed; -133.3 after the tree
     - -6,210.4 after the tree
     - +1.6 after the tree
     - not run
     - not run
     - 9,512 hold buffers
     - 147,399 placed, 65%
     - rbt_top_sixth_run.rst
   * - commit 1dcbfe2 from synthesis (``s4``)
     - rbt_top
     - tree and repair
     - -233.9 placed; -183.6 after the tree (-26.4 outside the output stages)
     - -2,731.6 after the tree
     - +3.9 after the tree
     - not run
     - not run
     - 3,952 hold buffers
     - 147,406 placed, 65%
     - rbt_top_sixth_run.rst
   * - commit d061afd, synthesis of ``s3`` (``s5``)
     - rbt_top
     - detailed placement
     - -9.7
     - -175.5 over 41 endpoints
     - not run
     - not run
     - not run
     - not recorded
     - 147,389 placed, 64%
     - rbt_top_sixth_run.rst
   * - ``s4`` and ``s5`` at global route, with repair
     - rbt_top
     - global route
     - -44.3 (``s4``), -55.3 (``s5``)
     - -259.9, -1,706.2
     - 2 and 54 hold violations
     - 0, 0
     - not run
     - not recorded
     - not recorded
     - rbt_top_sixth_run.rst
   * - seventh run, commit 8e0dbcb from a clean build (``s5`` repeated)
     - rbt_top
     - global route, with repair
     - -55.31
     - -1,706.15
     - 54 hold violations, worst -37.46
     - 0 at 24.95%
     - not run
     - not recorded
     - not recorded
     - rbt_top_seventh_run.rst
   * - eighth run ``c4``, register clock spine with a pin buffer (commit 42ecfba and
       ``RBT_CLOCK_SPINE_INPUT_BUFFER=1``)
     - rbt_top
     - global route, with repair
     - -35.75
     - -631.71
     - 1 hold violation, worst -0.11
     - 0 at 24.62%
     - not run
     - not recorded
     - not recorded
     - rbt_top_eighth_run.rst
   * - ninth run ``c10``, global-route layer adjustments (commit 2231b1d)
     - rbt_top
     - global route, with repair
     - -16.63
     - -24.43
     - 4 hold violations, worst -30.55
     - 0 at 27.90%
     - not run
     - not recorded
     - not recorded
     - rbt_top_ninth_run.rst
   * - ninth run ``c10``
     - rbt_top
     - detailed route and the flow's final report
     - -43.49
     - -978.53
     - 210 hold violations, worst -43.62
     - 0 (0 routing violations after seven iterations)
     - not run
     - not recorded
     - not recorded
     - rbt_top_ninth_run.rst
   * - ninth run ``c10``
     - rbt_top
     - whole sign-off run before the ECO
     - -43.5
     - not recorded
     - 154 endpoints at FF, worst -42.7
     - 0
     - see the record
     - not recorded
     - not recorded
     - rbt_top_ninth_run.rst
   * - ninth run ``c10``, repair ECO (``flow/eco_repair.tcl``)
     - rbt_top
     - ECO repairs before their re-route, the stage's own estimate
     - +3.28
     - 0.00
     - 0 below 5 ps, worst +5.04
     - not run
     - three re-routes stopped with DRT-1231 in their third iteration
     - not recorded
     - not recorded
     - rbt_top_eco_run.rst
   * - ninth run ``c10``, repair ECO with the whole die routed again
     - rbt_top
     - detailed route and the flow's final report
     - -10.40
     - -19.03
     - 16 hold violations, worst -8.42
     - 0 (0 routing violations after five iterations)
     - not run
     - not recorded
     - not recorded
     - rbt_top_eco_run.rst
   * - ninth run ``c10``, repair ECO with the whole die routed again
     - rbt_top
     - whole sign-off run (commit c7ff027)
     - -10.4
     - -19.0
     - 8 endpoints at FF, worst -8.0
     - 0
     - passes (465 windows)
     - 143,462
     - not recorded
     - rbt_top_eco_run.rst
   * - second ECO round ``eco2`` (``make top-eco2``)
     - rbt_top
     - ECO repairs before their re-route, the stage's own estimate
     - +10.16
     - 0.00
     - 0 below 8 ps, worst +8.00
     - not run
     - not run
     - not recorded
     - not recorded
     - rbt_top_eco2_run.rst
   * - second ECO round ``eco2``, the whole die routed again
     - rbt_top
     - detailed route and the flow's final report
     - -232.63
     - -1871.97
     - 0 hold violations, worst +5.43
     - 0 (0 routing violations after nine iterations)
     - not run
     - not recorded
     - not recorded
     - rbt_top_eco2_run.rst
   * - second layout, first placement (padding, no strip limit)
     - rbt_tile
     - tree step and global route, mended RTL
     - -37.6 after the tree's repair
     - not recorded
     - -3.6
     - did not converge (30 extra iterations, then GRT-0273)
     - not run
     - 64,245 synthesized
     - 9,209 placed, 73% of the core
     - rbt_tile_second_layout.rst
   * - second layout, east strip at 78%
     - rbt_tile
     - global route, mended RTL
     - +0.02
     - 0.00
     - +5.34
     - 0 after 3 extra iterations
     - not run
     - 64,245 synthesized
     - 10,052, 79% of the core
     - rbt_tile_second_layout.rst
   * - tenth run
     - rbt_top
     - global route, mended RTL, the tile's committed views
     - -39.15
     - not recorded
     - 1,316 endpoints before hold repair
     - 0 at 27.45%
     - not run
     - 127,534 synthesized
     - 147,573 placed, 65% of the free core
     - rbt_top_tenth_run.rst
   * - second layout, east strip at 78%, routed
     - rbt_tile
     - detailed route and the flow's final report, mended RTL
     - +3.38
     - 0.00
     - -1.23
     - 0
     - 0 routing violations after nine iterations; 45 slew violations
     - 64,245 synthesized
     - not recorded
     - rbt_tile_second_layout.rst
   * - second layout, ECO, whole tile routed again
     - rbt_tile
     - ECO stage (1 swap, 2 slew and 53 hold buffers), every signal net routed again from the guides, flow's final report
     - +9.14
     - 0.00
     - -0.93 (1 endpoint, an input port path)
     - 0
     - 0 routing violations after seven iterations; 0 slew violations
     - 64,245 synthesized
     - 10,058 um2, 79%
     - rbt_tile_second_layout.rst
   * - second layout, ECO with clock pin buffers, held route (trial)
     - rbt_tile
     - ECO stage with 13 clock pin buffers, changed nets routed with the other wires held (``RBT_ECO_ROUTE=held``), flow's final report and a sign-off run
     - +6.67
     - 0.00
     - -1.59 (1 endpoint, an input port path)
     - 0
     - 0 in the router's count; 193 spacing violations in sign-off's routing check
     - 64,245 synthesized
     - 10,061 um2, 79%
     - rbt_tile_second_layout.rst
   * - eleventh run
     - rbt_top
     - global route and detailed route, committed flow, mended RTL, the second tile layout's views of its global route
     - +1.49 at global route (-6.25 after the tree's repair)
     - 0.00
     - 0 hold violations at global route (+4.35 after the tree's repair)
     - 0 after 4 extra iterations
     - 0 routing violations after seven iterations (the second detailed route); no final report yet
     - 127,534 synthesized
     - not recorded
     - rbt_top_eleventh_run.rst
   * - third layout, clock pin buffers and margins before global route
     - rbt_tile
     - global route (17 clock pin buffers, 20% slew margin, 12 ps hold margin, 1,958 hold buffers)
     - 0.00
     - 0.00
     - no hold violations
     - 0 after 9 extra iterations
     - not run
     - 64,245 synthesized
     - 10,232, 81% of the core
     - rbt_tile_third_layout.rst
   * - third layout, routed, ECO and sign-off
     - rbt_tile
     - detailed route (52 min), ECO stage (3 swaps, nothing to repair, no second route), whole sign-off run: SIGNOFF PASS
     - +9.135 (sign-off)
     - 0.00
     - +6.234 (sign-off)
     - 0
     - 0 routing violations after eight iterations
     - 64,245 synthesized
     - 10,175 (sign-off)
     - rbt_tile_third_layout.rst
   * - twelfth run
     - rbt_top
     - tree and global route, committed flow, the third tile layout's views
     - -9.88 at global route (-122.13 after the tree's repair)
     - -43.37
     - -32.40 at global route, 37 endpoints (-51.94 after the tree's repair)
     - 0 after 4 extra iterations
     - not run
     - 127,534 synthesized
     - 147,596 placed, 65% of the free core
     - rbt_top_twelfth_run.rst
