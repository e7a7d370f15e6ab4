# Krazel-RBT

Krazel-RBT is the box-test array of a GPU ray-tracing core, one per shader
multiprocessor. It takes rays from the dispatch unit on a 264-bit valid/ready
stream, walks each one through a four-wide BVH held as 32-node treelets, and
sends leaf hits to the primitive tester. Eight hardened tiles (`rbt_tile`) run
the slab tests, two children a cycle each, and the top (`rbt_top`) holds the
feeder, four traversal lanes with their stacks, the treelet manager and the
eight-bank node buffer with its crossbar, in 18 SRAMs. The target is 1.0 GHz
in ASAP7 at the slow corner (SS, 0.63 V, 100 C).

![rbt_top after detailed routing in the ninth run, 309.3 x 746.3 um, with the eight tiles as abstracts](runs/rbt_top_ninth_run_route.png)

**Status: not signed off.** The tile is routed to GDS at full size and its
whole sign-off run gives SIGNOFF PASS (runs/rbt_tile_final.rst). The top's
ninth run (runs/rbt_top_ninth_run.rst) is its first detailed route to end
with no violations: the committed register clock spine of the eighth run
(runs/rbt_top_eighth_run.rst), and a global route that keeps more of M2 and
M3 back (no overflow; the first detailed-route iteration at 45,543
violations against 58,542), routed clean in seven iterations and 2 h 8 min
on 14 threads. The router's memory peaked at 47.4 GB, so a 48 GB machine
needs swap for it. The flow's final report reads -43.49 ps setup and
-43.62 ps hold. The scripted ECO stage (`make top-eco`) swaps 83 cells to
SLVT for setup, then (flow/eco_repair.tcl) gives the 113 clock pins over
50 ps of slew at SS a buffer of their own, repairs signal slew, setup and
hold, and routes the changed nets again. In its own estimate before that
route it reads +3.28 ps setup and +5.04 ps hold, with 27 slew pins left.
All three of its re-routes stopped at the start of the router's third
iteration with DRT-1231 on one untouched register's scan enable pin, the
last with new cells kept a site apart from their neighbours
(runs/rbt_top_eco_run.rst), so the ECO's database is not finished and
`make signoff` has not been run end to end.
The clock tree misses its insertion and skew limits once the tiles' own
trees are counted: on the routed ninth run at SS, without derate, the
registers start at 423.4 ps and tile 4's flops arrive at 632.1 ps, against
595 ps and a spread of 100 ps (runs/rbt_top_eco_run.rst). A whole sign-off run on the routed
top before its ECO passes size, structure, equivalence, the RTL check, LVS
and routing, and misses slack (-43.5 ps setup, -42.7 ps hold), clock slew at
TT and signal slew at the crossbar; with its supplies connected, IR drop is
0.91% (runs/rbt_top_ninth_run.rst). Every open item, with the run that
measured it, stands in `signoff/pending`.

**RTL freeze: commit 339921d.** The RTL of both levels is frozen at that
commit. A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit. Since the freeze, commit d271627
registers the lanes' stack read, from the third top run's placement report,
commit 8070076 takes the treelet manager's look-up fan-out and the
scheduler bands' tile select off two paths, from the fourth run's, and
commit c3514bc adds a register behind each `scan_in` pin, from the sixth
run's placement.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node tests per 1000 cycles, workload scene | >= 4000 | 4000 | top bench `workload` (runs/rbt_top_loop6.rst) |
| Node tests per 1000 cycles, random scene | recorded | 2642 | top bench `random` (runs/rbt_top_loop6.rst) |
| Tile node tests per 1000 cycles | >= 500 | 500 | tile bench `stream`, whole sign-off run (runs/rbt_tile_final.rst) |
| Tile setup / hold slack, 1.0 GHz | >= 0 | +6.3 ps at SS / 0.0 ps at FF, whole sign-off run on the routed tile | runs/rbt_tile_final.rst |
| Top setup / hold slack, 1.0 GHz | >= 0 | -43.5 ps at SS / -42.7 ps at FF, whole sign-off run on the routed ninth run before its ECO (the third run: -674.4 / -125.7) | runs/rbt_top_ninth_run.rst |
| Top placed slack, flow timing before the tree | about -50 ps or better | -9.7 ps, 41 endpoints below zero (`s5`, sixth run) | runs/rbt_top_sixth_run.rst |
| Top slack after the tree and its repair, flow timing | >= 0 | -10.41 ps setup, -4.53 ps hold, 2 and 1 endpoints below zero (c7, the committed flow's register clock spine) | runs/rbt_top_eighth_run.rst |
| Top global-route overflow | 0 before detailed routing | 0 at 27.90% (`c10`, ninth run; 236 in the fifth run) | runs/rbt_top_ninth_run.rst |
| Tile insertion delay | <= 350 ps | 228.7 to 291.1 ps at SS, rising edge (views of the routed tile) | runs/rbt_tile_final.rst |
| Tile clock pins from `clk`, top | about 280 ps, equal within about 15 ps | 286.5 to 287.0 ps, flow estimate before repair (`trunk_7`) | runs/rbt_top_sixth_run.rst |
| Insertion delay to any flop, block | <= 595 ps | 423.4 to 632.1 ps at SS without derate, routed ninth run, views session (586.4 to 756.4 ps in the routed third run, `make check-clock-tree`) | runs/rbt_top_eco_run.rst |
| Skew, tile / block | 80 / 100 ps | 44 ps at SS in the routed tile (runs/own_checks.rst) / 208.7 ps at SS, routed ninth run, views session (170.0 ps in the routed third run) | runs/rbt_top_eco_run.rst |
| SLVT share, each level | <= 35% | 13.0% tile, 15.5% top (`make check-slvt`) | runs/rbt_top_signoff.rst |
| Synthesized cells, tile | <= 78,000 | 57,568 | runs/rbt_tile_final.rst |
| Synthesized cells, top | <= 240,000 | 125,280 (`s3`) | runs/rbt_top_sixth_run.rst |
| Die area, tile / top | <= 13,100 / 233,000 um2 | 13,035 / 230,793 um2 (85.0 x 153.4 um; 309.3 x 746.3 um, `s3`) | runs/rbt_top_sixth_run.rst |
| Static IR drop, tile / top | 0.5% / 1.5% | passes in the tile's sign-off run / 0.91% on VDD, 0.87% on VSS, routed ninth run with its supplies connected (`--only grid,ir`) | runs/rbt_top_ninth_run.rst |
| Tile power, workload | recorded | 28.3 mW | runs/rbt_tile_final.rst |
| Top power, workload | recorded | 413.6 mW with the eight tiles' own runs, routed third run; SRAMs at 4 mW each (an estimate) | runs/rbt_top_signoff.rst |
| Routing violations, top | 0 | 0 after seven detailed-route iterations (`c10`, ninth run; 383 in the third run) | runs/rbt_top_ninth_run.rst |
| Top slack, flow's final report on the routed top | >= 0 | -43.49 ps setup at SS, -43.62 ps hold at FF before the ECO; +3.28 ps setup and +5.04 ps hold after the ECO's swaps and repairs, before their re-route (the stage's estimate) | runs/rbt_top_eco_run.rst |

Coverage is 100% of lines and branches in the tile and passes at the top
(both in CI). The tile's mutants pass with one survivor; the top's pass in CI
(28 of 30) with five survivors, four of them equivalent and one unobservable
at the ports within the specified bounds (doc/verification.rst).

## Using the repository

The test command, as CI runs it:

    make ci

It runs the model's unit tests, the unit benches, the four-state reset check,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile's flow
through global placement with its checks, `signoff run --early` on the tile's
placed database and the top's synthesized netlist, and the floorplan and scan
target check. It ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | both levels' benches through `signoff run --only lock,design,bench` |
| `make model-test`, `make vectors` | the reference model's tests; the tile vectors from the model |
| `make scenes-check` | the committed top scenes against a fresh generation |
| `make unit-tests` | unit benches of the reciprocal, skid buffer and feeder |
| `make model` | the Murphi model checks of the treelet protocol (outside CI) |
| `make formal-tile` | the split multipliers against the plain product, for every operand pair |
| `make check-xprop`, `make check-scan-tile`, `make check-scan-top` | the four-state reset check and the scan shift simulations |
| `make tile-place`, `make tile-route`, `make tile-final` | the tile's flow to GDS |
| `make tile-eco`, `make top-eco` | the scripted timing ECO on each level's routed database (flow/eco_final.tcl, flow/eco_apply.tcl); its `eco` results are the hand-off |
| `make tile-views` | the tile's LEF and Liberty (SS, FF, TT), one corner a session, for the top's flow |
| `make views`, `make views-check`, `make views-update` | each level's hand-off views into `build/views/` (doc/integration.rst), the LEF read back against the interface's pin edges, and the committed LEF and Liberty in `views/` refreshed |
| `make top-place`, `make top-grt`, `make top-route`, `make top-final` | the top's flow |
| `make top-clock-report` | the register arrivals of the top's built tree at SS, by clock source, region and port stage (`TOP_CLOCK_ODB`, default `4_0_tree.odb`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` whole on each, the own checks, and a summary (outside CI; passes only on SIGNOFF PASS) |
| `make check-flat-timing`, `make check-clock-tree`, `make check-slvt`, `make check-floorplan-final` | own checks on the final databases (runs/own_checks.rst) |

Required tools: `signoff` (the project's sign-off command), Verilator, Icarus
Verilog, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Python 3.11 with pytest, and rumur for
`make model`. `build/` holds every result and is made from committed files.
The top's detailed route held up to about 54 GB in the third run and 47.4
GB at its peak in the ninth run (14 threads, `TOP_ROUTE_CORES`; its global
route runs on 4, `TOP_GRT_CORES`, the thread counts that made the recorded
figures), so a machine with 48 GB of memory needs swap for `make top-final`,
`make top-eco` and `make signoff`, and the tile's route must not run beside
it.

## Documents

- `doc/plan.rst`: the implementation plan, with sizes, floorplan and clocking
- `doc/interface.rst`: ports, formats and behaviour, the reference for the benches
- `doc/microarchitecture.rst`: the top's units, node loop and arbitration
- `doc/protocol.rst`: the treelet protocol and its model checks
- `doc/model.rst`: the reference model's use
- `doc/verification.rst`: the test plan
- `doc/design_review.rst`: review findings and what covers each
- `doc/integration.rst`: what chip integration needs: views, outline, pins, power, clock, reset and scan
- `runs/`: the table of runs and a record of each
