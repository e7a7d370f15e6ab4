# Krazel-RBT

Krazel-RBT is the box-test array of a GPU ray-tracing core, one per shader
multiprocessor. It takes rays from the dispatch unit on a 264-bit valid/ready
stream, walks each one through a four-wide BVH held as 32-node treelets, and
sends leaf hits to the primitive tester. Eight hardened tiles (`rbt_tile`) run
the slab tests, two children a cycle each, and the top (`rbt_top`) holds the
feeder, four traversal lanes with their stacks, the treelet manager and the
eight-bank node buffer with its crossbar, in 18 SRAMs. The target is 1.0 GHz
in ASAP7 at the slow corner (SS, 0.63 V, 100 C).

![rbt_top after the ECO's whole-die route, RTL before the mends (commit c7ff027), 309.3 x 746.3 um, with the eight tiles as abstracts](runs/rbt_top_eco_route.png)

**Status: not signed off.** Four mends from a fault report changed the RTL
of both levels (see the RTL freeze paragraph). The tile's third layout, of
the mended RTL, takes its clock pin buffers and its slew and hold margins
before global route, is routed once with no violations, and its ECO stage
found nothing to repair after three cell swaps; its whole sign-off run
ends SIGNOFF PASS, at +9.135 ps setup and +6.234 ps hold
(runs/rbt_tile_third_layout.rst). The committed tile views
(`views/rbt_tile`) are of that ECO database. The tile misses its
utilization target of 60%, since the die stays within its locked area
(`signoff/pending`). The top has no finished layout of the mended RTL: the
eleventh run was routed and its ECO repair ran, against the tile's earlier
views, but the whole-die route after the repair, the final report, the
views and the sign-off run were not run (runs/rbt_top_eleventh_run.rst).
The twelfth run, placed against the third tile layout, reads -122.13 ps
setup and -51.94 ps hold after its tree's repair, where the eleventh read
-6.25 and +4.35 ps: copies of clock gates hang on their band's tap up to
300 um away, and the tree follows small changes of placement
(runs/rbt_top_twelfth_run.rst); its global route reads -9.88 ps setup,
-32.40 ps hold and 116 slew violations, and it is not detail-routed.
The last finished top layout is the ECO database of the RTL before the
mends, at commit c7ff027, whose whole sign-off run left setup (-10.4 ps),
hold (-8.0 ps) and signal slew (39 pins) open with every other check
passing (runs/rbt_top_eco_run.rst); the committed top views
(`views/rbt_top`) are of that database. Each top row of the table below
names the run that its figure comes from. On the RTL before the mends, the tile's last finished
layout passed its whole sign-off and release runs at commit 2841474
(runs/rbt_tile_final.rst, runs/release.rst). So the design is not signed
off. The tile's release run on its third layout passes (runs/release.rst);
the top has none, and no v1.0 tag is cut.
Every open item stands in `signoff/pending`. `make signoff` has not been
run end to end from a clean checkout.

**RTL freeze: commit 339921d.** The RTL of both levels is frozen at that
commit. A later RTL change needs a reason from a report, a review finding or
a failing test, named in its commit. Since the freeze, commit d271627
registers the lanes' stack read, from the third top run's placement report,
commit 8070076 takes the treelet manager's look-up fan-out and the
scheduler bands' tile select off two paths, from the fourth run's, and
commit c3514bc adds a register behind each `scan_in` pin, from the sixth
run's placement. A fault report on the frozen RTL then led to four mends,
each with a test that failed before it: the port stages take an early reset
so that every ready and valid output is low from the first edge of the
internal reset (0ce8ee3), the tile's slab test covers the reciprocal's
rounding and the rebase error handed down from every ancestor (cf3089b,
c83f60f), a deferred pop resolves on the slot its ray already holds, so no
treelet reference leaks (f5bebe7), and a ray's next node starts 6 cycles
after its result at every stack depth, 8 at one box a cycle (505b71c,
fee320c). The tile's rows below are of its third layout, of the mended RTL;
the top's rows predate these mends unless a row says otherwise.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node tests per 1000 cycles, workload scene | >= 4000 | 4000 | top bench `workload` (runs/rbt_top_loop6.rst) |
| Node tests per 1000 cycles, random scene | recorded | 2607 | top bench `random`, mended RTL (`signoff run --only lock,design,bench`) |
| Node visit, one ray alone, every path and stack depth | <= 22 cycles | 22 (24 at one box a cycle, `make top-bench-one-box`) | top bench `overflow`, last phase |
| Tile node tests per 1000 cycles | >= 500 | 500 | tile bench `stream`, whole sign-off run on the third layout's ECO database (runs/rbt_tile_third_layout.rst) |
| Tile setup / hold slack, 1.0 GHz | >= 0 | +9.135 ps at SS / +6.234 ps at FF, whole sign-off run on the third layout's ECO database | runs/rbt_tile_third_layout.rst |
| Top setup / hold slack, 1.0 GHz | >= 0 | -10.4 ps at SS (4 endpoints) / -8.0 ps at FF (8 endpoints), whole sign-off run on the ECO database (the ninth run before its ECO: -43.5 / -42.7) | runs/rbt_top_eco_run.rst |
| Top placed slack, flow timing before the tree | about -50 ps or better | -9.7 ps, 41 endpoints below zero (`s5`, sixth run) | runs/rbt_top_sixth_run.rst |
| Top slack after the tree and its repair, flow timing | >= 0 | -10.41 ps setup, -4.53 ps hold, 2 and 1 endpoints below zero (c7, the committed flow's register clock spine) | runs/rbt_top_eighth_run.rst |
| Top global-route overflow | 0 before detailed routing | 0 at 27.90% (`c10`, ninth run; 236 in the fifth run) | runs/rbt_top_ninth_run.rst |
| Tile insertion delay | <= 350 ps | 227.7 to 322.5 ps at SS (views of the third layout's ECO database); mean register arrival 287.5 ps in its sign-off run | runs/rbt_tile_third_layout.rst |
| Tile clock pins from `clk`, top | about 280 ps, equal within about 15 ps | routed: `u_tile4/clk` at 340.9 ps at SS (views session of the routed ninth run), with 69 to 145 ps of clock slew at the eight pins on the ECO database; the eight arrivals on that database were not read. Mended RTL, eleventh run's routed database before its ECO (not the hand-off): 346.3 to 355.6 ps at SS, spread 9.3 ps, 63 to 84 ps of slew (`make top-tile-clock-pins`); its ECO trial with the other wires held (not the hand-off either): 346.3 to 355.5 ps, spread 9.2 ps | runs/rbt_top_eco_run.rst, runs/rbt_top_eleventh_run.rst, doc/integration.rst |
| Insertion delay to any flop, block | <= 595 ps | 471.9 to 683.5 ps at SS, `make check-clock-tree` on the ECO database (427.9 to 637.8 ps without derate in its views session) | runs/rbt_top_eco_run.rst |
| Skew, tile / block | 80 / 100 ps | 76.9 ps, whole sign-off run on the tile's third layout (runs/rbt_tile_third_layout.rst) / 211.6 ps at SS, `make check-clock-tree` on the top's ECO database of the RTL before the mends | runs/rbt_top_eco_run.rst |
| SLVT share, each level | <= 35% | 11.0% tile (7,459 of 68,065 logic cells, the share function of `scripts/check_slvt.py` on the third layout's ECO database), 13.6% top (`make check-slvt` on the ECO databases of the RTL before the mends) | runs/rbt_tile_third_layout.rst, runs/rbt_top_eco_run.rst |
| Synthesized cells, tile | <= 78,000 | 64,245 with the mended slab test (57,568 before) | runs/rbt_tile_second_layout.rst, runs/rbt_tile_third_layout.rst |
| Synthesized cells, top | <= 240,000 | 125,280 (`s3`) | runs/rbt_top_sixth_run.rst |
| Die area, tile / top | <= 13,100 / 233,000 um2 | 13,035 / 230,793 um2 (85.0 x 153.4 um; 309.3 x 746.3 um, `s3`) | runs/rbt_top_sixth_run.rst |
| Static IR drop, tile / top | 0.5% / 1.5% | 0.43% on VSS, 0.41% on VDD, whole sign-off run on the tile's third layout / 0.91% on VDD, 0.87% on VSS, whole sign-off run on the top's ECO database of the RTL before the mends | runs/rbt_tile_third_layout.rst, runs/rbt_top_eco_run.rst |
| Tile power, workload | recorded | 30.6 mW, whole sign-off run on the third layout's ECO database | runs/rbt_tile_third_layout.rst |
| Top power, workload | recorded | 411.3 mW with the eight tiles' own runs, whole sign-off run on the ECO database; SRAMs at 4 mW each (an estimate) | runs/rbt_top_eco_run.rst |
| Routing violations, top | 0 | 0 after five iterations of the ECO's whole-die route (0 after seven in the ninth run; 383 in the third run) | runs/rbt_top_eco_run.rst |
| Top slack, flow's final report on the routed top | >= 0 | -10.40 ps setup at SS, -8.42 ps hold at FF after the ECO and its whole-die route (+3.28 and +5.04 ps in the stage's estimate before the route; -43.49 and -43.62 ps before the ECO) | runs/rbt_top_eco_run.rst |

Coverage is 100% of lines and branches in the tile and passes at the top
(both in CI). The tile's mutants pass with one survivor, proved equivalent
(29 of 30); the top's pass (26 of 30 over all modules, 17 of 20 in control
logic) with seven survivors, each shown to change nothing at the ports
(doc/verification.rst).

## Using the repository

The test command, as CI runs it:

    make ci

It runs, in three lanes side by side, the model's unit tests, the unit
benches, the four-state reset check and `signoff run --only
lock,design,bench,coverage,mutants` on both levels; the tile's flow through
global placement with its checks, `signoff run --early` on that database and
the tile's floorplan and scan target check; and the top's synthesis,
`signoff run --early` on its netlist, and the top's floorplan and scan target
check on its database with pins placed and chains stitched
(`make top-check-floorplan-early`). Each step's log is in `build/ci/`. It
ends with a line `N passed, N failed`.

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
| `make tile-eco`, `make top-eco`, `make top-eco2` | the scripted ECO on each level's routed database (flow/eco_final.tcl and flow/eco_apply.tcl swap cells for setup; flow/eco_repair.tcl repairs clock slew, slew, setup and hold and flow/eco_route.tcl routes the whole die again); their `eco` results are the hand-off; on the tile's third layout the repair found nothing to do, so only the swaps changed it; `make top-eco2` is a second round on the top's, not yet a usable database (runs/rbt_top_eco2_run.rst); the route mode `RBT_ECO_ROUTE=held` of flow/eco_route.tcl is used by neither level, and its trials ran at commit f5f9ded (runs/rbt_tile_second_layout.rst, runs/rbt_top_eleventh_run.rst) |
| `make tile-views` | the tile's LEF and Liberty (SS, FF, TT), one corner a session, for the top's flow |
| `make views`, `make views-check`, `make views-update` | each level's hand-off views into `build/views/` (doc/integration.rst), the LEF read back against the interface's pin edges, and the committed LEF and Liberty in `views/` refreshed |
| `make top-place`, `make top-grt`, `make top-route`, `make top-final` | the top's flow |
| `make top-tile-clock-pins` | the arrivals and slews of `clk` at the eight tile clock pins of a routed database at SS, from its SPEF, and their spread (`TOP_PINS_ODB`, default the ECO database) |
| `make top-clock-report` | the register arrivals of the top's built tree at SS, by clock source, region and port stage (`TOP_CLOCK_ODB`, default `4_0_tree.odb`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` whole on each, the own checks, and a summary (outside CI; passes only on SIGNOFF PASS) |
| `make check-flat-timing`, `make check-clock-tree`, `make check-slvt`, `make check-floorplan-final`, `make check-views-flat` | own checks on the final databases and the top's views (runs/own_checks.rst) |

Required tools: `signoff` (the project's sign-off command), Verilator, Icarus
Verilog, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Python 3.11 with pytest, and rumur for
`make model`. `build/` holds every result and is made from committed files.
The top's detailed route held up to about 54 GB in the third run, 47.4 GB
at its peak in the ninth run and 47.8 GB in the ECO's whole-die route, when
the machine's swap held up to 18.4 GB; a trial route of the ECO's changed
nets alone, with the other wires held, reached 44 GB in its own figures and
25 GB in swap on the eleventh run (14 threads, `TOP_ROUTE_CORES`; its
global route runs on 4, `TOP_GRT_CORES`, the thread counts that made the
recorded figures), so a machine with 48 GB of memory needs 24 GB of swap or
more for `make top-final`,
`make top-eco`, `make top-eco2` and `make signoff`, and the tile's route must not run beside
it. Neither fewer allocator arenas nor half the threads brought that memory
down by more than a quarter in trials on the tile (runs/rbt_top_eco_run.rst).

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
