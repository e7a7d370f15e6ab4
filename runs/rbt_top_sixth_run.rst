rbt_top: sixth run, wider spine, scan and port stages, clock trunk
==================================================================

The fifth run's tree met timing in the flow's estimate, but its global
route overflowed by 236 in the spine's logic channels, and the sign-off
items of the routed third run were all still open (runs/rbt_top_fifth_run.rst,
runs/rbt_top_signoff.rst). This run changes the floorplan, the scan
connection, the port stages, the clock trunk, the power grid and synthesis,
each from a report named below. Figures are the flow's own at SS unless a
sign-off check is named. Variants ``s1`` and ``b2`` are trials on run7's
synthesis; ``s2`` and ``s3`` are synthesized from the RTL of their commit.

Floorplan and placement
-----------------------

The spine's channels went from 10.8, 21.6 and 10.8 um to 16.2, 37.8 and
16.2 um (spine 137.08 um, die 309.258 x 746.280 um, 230,793 um2 against the
233,000 um2 goal). In the first trial (``s1``) the placer's density bound
fell with the larger core, and at 0.20 over it (0.386) the lanes' tag
copies spread along the east channel. Some of lane 0's copies landed 350 um
from its stack macro::

    u_trav/lane[0].u_stack/u_low/u_macro/rd_out[124] -> op3_match_high[0]/D
       -1,122.1 ps after global placement, -388.9 ps after detailed placement
       copy_tag flops of lane 0 from y = 135.8 to 581.6 um (band 0 is 532 to 691)

At 0.25 over the bound (``b2``, density 0.436, as with the narrower spine)
the worst register path after global placement read -4.2 ps. Placement
regions per row band were tried and dropped: the global placer keeps every
other cell out of a region, which would have pushed the crossbar and the
treelet manager out of the spine (18,490 fixed and 19,325 dummy instances
at its top level).

.. list-table::
   :header-rows: 1

   * - Variant
     - Density
     - Worst after global placement (ps)
     - Worst after detailed placement (ps)
   * - ``s1``
     - 0.386
     - -1,122.1 (stack read, lane 0)
     - -388.9
   * - ``b2``
     - 0.436
     - -55.9 (``scan_in[1]``), -4.2 the next
     - not run
   * - ``s2``, commit c3514bc
     - 0.436
     - not read
     - -245.4 (leaf port hold loop)
   * - ``s3``, commit 877eaa4
     - 0.436
     - not read
     - -447.6 (leaf spare register at the south edge)
   * - ``s4``, commit 1dcbfe2
     - 0.436
     - not read
     - -233.9 (leaf stage gate at mid-height)
   * - ``s5``, commit d061afd
     - 0.436
     - not read
     - -9.7 (lane 2's leaf queue head to its done flags), 41 endpoints
       below zero, -175.5 ps summed over them

Scan connection
---------------

The stitch now leaves the tiles' scan pins as the RTL connects them: chain
k runs from ``scan_in[k]`` through tile k's two chains, then through the
top's share of flops to ``scan_out[k]``. With the tile pin driven straight
from the port, ``scan_in[1]`` reached ``u_tile1/scan_in[0]`` about 450 um
from the west edge, -114.5 ps in func after detailed placement of ``s1``.
The RTL now has a register behind each ``scan_in`` pin, kept off the
chains (``RBT_SCAN_EXCLUDE``). Equivalence on the placed ``s1`` (stitch
without the register) passed, 6 of 6 items, with ``scan_out`` under
``[[inserted]]``::

    signoff run build/scratch_cfg/s1_place.toml --only equiv
    PASS  equiv        6 of 6 items passed, 72 s

The top bench, coverage and mutants passed on the RTL with the register
(``signoff run signoff/rbt_top.toml --only
lock,design,bench,coverage,mutants``: bench 15 of 15, coverage 3 of 3,
mutants 2 of 2 in 704 s).

Port stages
-----------

The five skid buffers' 1,071 registers are placed in the rows under their
pins before global placement, and held there until the tree. In ``s2``
their gates were still left to the placer, which drew the leaf port's
data muxes about 250 um inside::

    u_leaf_port/out_data[42] QN -> six buffers -> mux -> five buffers -> D   -245.4 ps
    leaf_ready -> in_ready                                                  -181.9 ps

The script now also places the 2,054 gates of the five modules beside the
registers they serve (``s3``).

Clock tree
----------

The tile trunk is an H from a root in the lane channel: 293.3 um of wire
and four BUFx24 stages to every tile pin, on M6 and M7 with a
double-spacing rule, and delay buffers at the root to centre the tile
flops on the registers. Far registers are moved to a nearer leaf of their
own branch. Trials on run7's placement, before repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile pins (ps)
     - Every flop (ps)
   * - run7 (fifth run's trunk)
     - 341.8 to 344.3
     - 578.7 to 670.5 (registers)
   * - ``trunk_3``, stock clustering
     - 358.7 to 359.1
     - 581.2 to 673.0
   * - ``trunk_4``, clusters of 40 um, buffers every 100 um
     - 286.5 to 287.0
     - 498.8 to 616.0
   * - ``trunk_7``, as ``trunk_4`` with the leaf moves
     - 286.5 to 287.0
     - 496.7 to 601.7

The tile's rising-edge insertion is 228.7 to 291.1 ps, so ``trunk_7``'s
tile flops arrive at 515.2 to 578.1 ps. Three registers on one gated leaf
still arrive after 595 ps, the block's spread is 105.0 ps against 100, and
the port registers spread over 68 ps against 50. ``s1`` and ``s2`` were
built while the trunk script was being written, with tile pins at 408 and
378 ps, and their tree repairs took 7,497 and 9,512 hold buffers.

On the wider spine the trunk's branches are 306.8 um. The tree of ``s4``
(commit 1dcbfe2, from synthesis, the port stages still with the cross-stage
gate) read, in the flow's estimate at SS::

    clock trunk: 2 delay buffers; tile pins 306.3 to 306.9 ps, registers 502.5 to 627.1 ps (mean 556.0)
    before repair: setup -271.2 ps, hold -123.1 ps
    after repair:  setup -183.6 ps, TNS -2,731.6 ps, hold +3.9 ps, 3,952 hold buffers
    max census after repair: port -> register 83 endpoints, worst -183.6 ps
                             register -> register 26 endpoints, worst -26.4 ps
                             register -> clock gate 2 endpoints, worst -15.1 ps
                             register -> sram 3 endpoints, worst -12.5 ps

Apart from the output stages, whose gate placement ``s5`` corrects, the
tree's repair leaves the design within 27 ps, with 3,952 hold buffers
against 9,512 in ``s2``.

Global route
------------

``s1`` (old port gates, intermediate trunk, no repair at global route):

::

    Total         16892663       4447183           26.33%             0 /  0 /  0
    Total wirelength: 2874386 um
    wns max -270.32, tns max -15473.84
    max slew violation count 630, max cap violation count 6
    setup violation count 402, hold violation count 396

The overflow is gone: the fifth run had 236 at 30.7% usage, this one none
at 26.3%. M6 and M7 are 14% used. The slew misses are crossbar and node
buffer nets that the tree's repair, with placement parasitics, left at
600 to 770 ps. Global route now repairs slew, setup and hold itself
(``SKIP_INCREMENTAL_REPAIR = 0``).

With that repair, both committed-flow trials reach global route with no
overflow:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow
     - WNS / TNS (ps)
     - Setup / hold violations
     - Slew / cap violations
   * - ``s4`` (tree: -183.6 ps, 3,952 hold buffers)
     - 0 at 25.1% usage
     - -44.3 / -259.9
     - 15 / 2
     - 49 / 0
   * - ``s5`` (tree: tile pins 346.3 to 346.8 ps, registers 537.4 to 699.0 ps,
       5 delay buffers at the trunk's root; -56.8 ps setup and -65.4 ps hold
       after its repair, which added only 6 hold buffers)
     - 0 at 25.0% usage
     - -55.3 / -1,706.2
     - 140 / 54
     - 56 / 0

``s5``'s tree came out later and wider than the trunk trials on run7's
placement, and its hold repair stopped after six buffers with -65.4 ps
left; neither was traced before this record. Detailed routing was not
started on either.

Power grid
----------

The third run's drop built up at rail ends beside macros, fed from one end
only. The grid now puts M5 straps just inside every logic channel's row
ends, M7 at 5.4 um over the tiles, and 2.0 um M8 and M9 straps at a 6.0 um
pitch, all derived from the outline. On the third run's routed database
with the grid rebuilt (signal routing not redone), the IR check read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - Third run's
     - 2.20% (15.4 mV, ``clkbuf_5_13_0_clk_regs``)
     - 1.67%
   * - New
     - 1.01% (7.06 mV, lane 2's 256 x 64 stack macro)
     - 0.95%

These include the tiles' own 28.3 mW each. The new grid's DRC has not been
run on a routed top.

Synthesis
---------

The RTL check on run7 left 3,361 of 25,209 registers and 466 of 5,722
macro inputs unmatched. Yosys had merged registers that the RTL writes
twice (the lanes' update and push rays, the bands' grant and lost rays),
widened the reciprocal's fraction array to 7 x 46 bits and taken the
feeder's read pointer into its memories, which also hid the ray-state
SRAMs' 2 x 229 inputs. With ``RBT_KEEP_REGISTERS`` the check on the
synthesized top (``1_synth.odb``) passed: 25,568 of 25,568 registers and
5,722 of 5,722 macro inputs. Synthesis gives 125,280 cells. The check on a
placed database of this netlist with the present stitch has not been run.

Logic and scan checks on the placed top
---------------------------------------

``s3`` is the flow of commit 877eaa4 from synthesis (125,280 cells), placed
before the port stages' last change. On its ``3_place.odb``::

    signoff run build/scratch_cfg/s3_place.toml --only equiv,rtl,structure
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  structure    6 of 6 items passed, 89 s
    PASS  rtl          6 of 6 items passed, 155 s

    signoff run build/scratch_cfg/s3_place.toml --only size
    cells: 1.1697e+05 cells (at most 3.6e+05), buffers and ties aside; 240000 planned

    make check-scan-top (CHECKS_TOP_ODB = s3/3_place.odb)
    chain 0: 11996 flops (3182 here, then u_tile0 chain 0, u_tile0 chain 1), inverting, first scan_in_stage[0]
    chain 0: shifted through in 11996 cycles, inverted, as traced
    check-scan rbt_top: PASS

All eight chains shift through whole (11,996 or 11,997 flops, each with its
tile's 2 x 4,407). The scan check now follows a chain through a plain flop's
D, for the input registers. On a copy of that netlist with
``scan_in_stage[0]``'s D moved to chain 1's input net it fails::

    chain 0: broken after 0 flops, the path from scan_in[0] (net scan_in[0]) reaches no scan input
    chain 1: broken after 0 flops, the path from scan_in[1] (net scan_in[1]) fans out to scan_in_stage[0]$_DFF_P_, scan_in_stage[1]$_DFF_P_
    check-scan rbt_top: FAIL The checks compare with ``scan_en`` = 0 and leave
``scan_out`` out, as ``[[inserted]]`` states. They have not been run on a
routed top.

Its placement still had the port stages wrong::

    u_leaf_port/spare_valid -> u_leaf_port/out_data[59]/D      -447.6 ps
    u_tmax_port/out_data[33] -> u_sched ... -> u_tmax_port/out_valid/D   -436.6 ps

The leaf stage's spare register for bit 59 had been claimed by a fill pin
(the search crossed from one stage to another) and placed at the south
edge, and the tmax stage's output registers, held at the north edge, sat
in a loop with the scheduler's ready in the spine. A pin now claims only
its own stage's registers, input stages keep only their spare entry and
ready at the edge, and only the output stages' gates are placed (636
registers and 632 gates, ``s4``). ``s4`` then read -233.9 ps after
detailed placement, ``leaf_ready`` to the leaf stage's ``spare_valid``,
with 82 failing endpoints, all in the two output stages: the gate that
forms the spare entry's next state had been put at the middle of its placed
neighbours, and one of them, on the stage's input valid from the core, was
a register of another stage at the south edge, so the gate landed at
mid-height. A gate now counts only its own stage's neighbours over nets of
a few pins. ``s5`` (synthesis of ``s3``, this script) reads -9.7 ps after
detailed placement, the best placement of the top so far (run7: -17.9 ps),
with no port stage among the failing paths. Its density map is
runs/rbt_top_place.png.

Not run
-------

Detailed routing, the final report and the sign-off run of this design.
