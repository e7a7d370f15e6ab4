# Krazel-RBT

Krazel-RBT is the box-test array of a GPU ray-tracing core, one per shader
multiprocessor. It takes rays from the dispatch unit on a 264-bit valid/ready
stream, walks each one through a four-wide BVH held as 32-node treelets, and
sends leaf hits to the primitive tester. Eight hardened tiles (`rbt_tile`) run
the slab tests, two children a cycle each, and the top (`rbt_top`) holds the
feeder, four traversal lanes with their stacks, the treelet manager and the
eight-bank node buffer with its crossbar, in 18 SRAMs. The target is 1.0 GHz
in ASAP7 at the slow corner (SS, 0.63 V, 100 C).

![rbt_top after detailed placement, cell density over the spine](runs/rbt_top_place.png)

**Status: not signed off.** The specification, the reference model, the full
RTL, both benches and the constraints are in, the treelet protocol is
model-checked, and both levels are placed at full size on their designed
floorplans. The tile meets timing at global route with no overflow, but its
detailed routing has not finished. The top misses timing by 784 ps after
placement and is about twice its cell limit. No level has been through a
whole sign-off run. Every open item stands in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node tests per 1000 cycles, workload scene | >= 4000 | 4000 | top bench `workload` |
| Node tests per 1000 cycles, random scene | recorded | 2390 | top bench `random` |
| Tile node tests per 1000 cycles | >= 500 | 500 | tile bench `stream` |
| Tile latency, first beat to result | <= 16 cycles | 16 | tile bench, every result |
| Result to the ray's next first beat | <= 6 cycles | 6 | smoke runs of the top RTL (doc/microarchitecture.rst) |
| Tile setup / hold slack, 1.0 GHz | >= 0 | +0.8 ps at SS / +5.1 ps at FF, at global route | runs/rbt_tile_route.rst |
| Top setup slack at SS, 1.0 GHz | >= 0 | -783.7 ps after placement | runs/rbt_top_place.rst |
| Tile insertion delay | <= 350 ps | 233 to 305 ps at SS, at global route | runs/rbt_tile_route.rst |
| Insertion delay to any flop, block | <= 595 ps | not measured (no top tree) | |
| Skew, tile / block | 80 / 100 ps | 72 ps at SS in the tile / not measured | runs/rbt_tile_route.rst |
| SLVT share, each level | <= 35% | 12.6% tile; top not measured | runs/rbt_tile_route.rst |
| Synthesized cells, tile | <= 78,000 | 54,506 logic cells (57,857 in all) | runs/rbt_tile_signoff.rst |
| Synthesized cells, top | <= 54,000 | 112,244 | runs/rbt_top_place.rst |
| Static IR drop, tile / top | 0.5% / 1.5% | not measured | |

Coverage is 100% of lines and branches in the tile and passes at the top;
mutants are caught at 29 of 30 and 20 of 20 in the tile, and pass at the top
(runs/rbt_tile_signoff.rst and CI).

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
| `make tile-place`, `make tile-route`, `make tile-final`, `make tile-views` | the tile's flow |
| `make top-place` | the top's flow through placement |

Required tools: `signoff` (the project's sign-off command), Verilator, Icarus
Verilog, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Python 3.11 with pytest, and rumur for
`make model`. `build/` holds every result and is made from committed files.

## Documents

- `doc/plan.rst`: the implementation plan, with sizes, floorplan and clocking
- `doc/interface.rst`: ports, formats and behaviour, the reference for the benches
- `doc/microarchitecture.rst`: the top's units, node loop and arbitration
- `doc/protocol.rst`: the treelet protocol and its model checks
- `doc/model.rst`: the reference model's use
- `doc/verification.rst`: the test plan
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the table of runs and a record of each
