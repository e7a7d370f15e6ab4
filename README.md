# Krazel-RBT

Krazel-RBT is the box-test array of a GPU ray-tracing core: one per shader
multiprocessor. It takes rays from the dispatch unit on a 264-bit valid/ready
stream, walks each one through a four-wide BVH held as 32-node treelets, and
sends leaf hits to the primitive tester. Eight hardened tiles (`rbt_tile`) run
the slab tests, two children a cycle each, and the top (`rbt_top`) holds the
feeder, four traversal lanes with their stacks, the treelet manager and the
eight-bank node buffer with its crossbar, in 18 SRAMs. The target is 1.0 GHz
in ASAP7 at the slow corner (SS, 0.63 V, 100 C).

![rbt_top placed](runs/rbt_top_place.png)

**Status: not signed off.** The RTL, model, benches and constraints are in,
and both levels are placed at full size. Clock trees, routing, GDS and a whole
sign-off run are the next work. What is open stands in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, func | 1.000 ns | placed WNS see runs/ | runs/README.rst |
| Node tests per 1000 cycles, workload | >= 4000 | 4000 | top bench `workload` |
| Node tests per 1000 cycles, random scene | recorded | 2430 | top bench `random` |
| Tile node tests per 1000 cycles | >= 500 | 500 | tile bench `stream` |
| Result to next first beat | <= 6 cycles | 6 | top RTL smoke runs |
| Tile latency | <= 16 cycles | 16 | tile bench |
| Insertion delay, block / tile | 595 / 350 ps | not yet measured | |
| Skew, block / tile | 100 / 80 ps | not yet measured | |
| SLVT share, each level | <= 35% | not yet measured | |
| Static IR drop, tile / top | 0.5% / 1.5% | not yet measured | |

## Using the repository

The test command, as CI runs it:

    make ci

Other targets:

| Target | What it does |
|---|---|
| `make bench` | both levels' benches through `signoff run --only lock,design,bench` |
| `make model-test` | unit tests of the Python reference model |
| `make vectors` | regenerates the tile vectors from the model |
| `make unit-tests` | unit benches of the reciprocal, skid buffer and feeder |
| `make model` | the Murphi model checks of the treelet protocol (outside CI) |
| `make formal-tile` | equivalence of the split multipliers with the plain product |
| `make tile-place`, `make top-place` | the flow through placement |

Required tools: `signoff` (the project's sign-off command), Verilator, Yosys
with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and the
ASAP7 platform, Python 3.11 with pytest, and rumur for `make model`. `build/`
holds every result and is made from committed files.

## Documents

- `doc/plan.rst`: the implementation plan, with floorplan and clocking
- `doc/interface.rst`: ports, formats and behaviour, the reference for the benches
- `doc/protocol.rst`: the treelet protocol and its model checks
- `doc/verification.rst`: the test plan
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: run records
