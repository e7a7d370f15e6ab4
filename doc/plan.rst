Krazel-RBT implementation plan
==============================

Krazel-RBT is the box-test array of one shader multiprocessor. Rays arrive from
the dispatch unit, are walked through a four-wide BVH held as 32-node
treelets, and their leaf hits go to the primitive tester. Eight identical
tiles (``rbt_tile``) do the box tests, and the top (``rbt_top``) holds the
feeder, the traversal lanes, the stacks, the node buffer and its crossbar. The
block is closed at 1.0 GHz in ASAP7 at the slow corner (SS, 0.63 V, 100 C),
with TT and FF as the other corners. The ports, formats and the outcome of
every collision are in the interface note (*Krazel-RBT interface*), which this
plan does not repeat.

Levels and modes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top level
     - ``rbt_top``, sign-off configuration ``signoff/rbt_top.toml``
   * - Hardened tile
     - ``rbt_tile``, instances ``u_tile0`` to ``u_tile7``, ``signoff/rbt_tile.toml``
   * - Clock
     - ``clk``, 1.000 ns in ``func``, 10.000 ns in ``shift``
   * - Modes
     - ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1)
   * - Reset
     - ``rst_n``, active low, synchronous, registered twice at the top
   * - Scan
     - eight chains at the top, two in each tile
   * - Sizing parameter
     - ``BOXES_PER_CYCLE``, 2 planned, 1 allowed after trial synthesis

There is one clock domain, so the design has no clock-domain crossing. The
reset pin is timed as an ordinary input and goes through ``rbt_reset_sync``
before it fans out. Top chain k runs from ``scan_in[k]`` through both chains
of tile k, as the RTL connects them, and then through a share of the top's
flops to ``scan_out[k]``. The stitch therefore rewires only the top's flops
and the ``scan_out`` ports. Within a share the chain takes the registers of
one clock branch at a time, so that few links cross from one branch to
another.

Data flow
---------

A ray packet is taken by the feeder, which computes the three direction
reciprocals in one pipelined unit (``rbt_recip``, one axis a cycle) and writes
the ray record to ray state. The ray's root is then looked up in the treelet
tag table. Once the treelet is resident the scheduler issues the ray's first
node: the node's bank pair reads beat 0 and then beat 1, the crossbar selects
each word into the tile's launch register, and the tile receives the node in
two beats together with the ray's record. Each later node of the ray comes
from its traversal lane, from the nearest internal hit of the last result or
from a pop of the ray's stack.

The tile rebases the ray's offset to the node's corner, aligns it into the
node's frame as fixed point, and runs the slab test on two children a cycle.
Its result goes to traversal lane k (tiles 2k and 2k+1), which queues leaf
requests, pushes or pops the ray's stack and resolves the next node's treelet
in its own copy of the tag table. A ray whose next treelet is absent asks the
treelet manager for it, which allocates a slot and requests the treelet over
the miss port. The ray then parks on the slot, and it is woken when every beat
of the fill is written. The top's units, the node loop cycle by cycle, the ray
phases and the arbitration rules are in the microarchitecture note
(*Krazel-RBT top microarchitecture*).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Use
     - Macros
     - Organization
   * - Node buffer
     - 8 x fakeram_256x128
     - Four bank pairs. Node i of the treelet in slot s is held in pair
       i[2:1] at row {s, i[4:3], i[0]}, beat 0 in the even bank and beat 1 in
       the odd bank. A start reads the even bank, and the odd bank reads
       beat 1 in the next cycle. Fill beats take cycles in which a bank reads
       nothing.
   * - Ray state
     - 2 x fakeram7_64x256
     - slot[6] selects the macro and slot[5:0] the row. The word holds the ray
       record until the first issue, and then the next node of a ray that
       waits on a miss at depth 8.
   * - Stacks
     - 4 x fakeram_256x128 and 4 x fakeram_256x64
     - Bank k serves lane k. A 192-bit entry at row {ray in the lane, depth},
       eight entries a ray.

Each macro sits behind a wrapper (``rbt_sram_256x128``, ``rbt_sram_64x256``,
``rbt_sram_256x64``). Starts read only even banks and second beats only odd
banks, so a start never meets the second beat of the node started in the cycle
before.

Tile pipeline
-------------

The tile is a fixed pipeline of 16 cycles with no stall. Each node takes two
cycles at the port, and the slab test handles two children a cycle, so a tile
accepts a node every second cycle. The rebase is the deepest logic and gets
several stages of its own, followed by the align step, the plane distances,
the twelve split multipliers (leaf products and additions in separate stages,
after "Recursive Multiplier in VHDL", sections "Faster Multiplication" and
"Using Recursion"), normalization with directed rounding, widening, the
entry and exit selection, and the sort.

Budgets
-------

Rate
~~~~

At ``BOXES_PER_CYCLE`` = 2 each tile starts a node every second cycle, so the
block peaks at four node tests a cycle. The node buffer gives eight words a
cycle and the tiles take eight, so the peak is reached only when the four
starts of a cycle want different bank pairs (or the same node) and no fill
write takes a bank. The workload scene puts each tile's nodes at a node index
whose bits [2:0] equal the tile number, so each lane's two tiles share the
lane's bank pair on alternate cycles. With every treelet resident it must
measure at least 4000 node tests per 1000 cycles over a window of at least
2,000 cycles after warm-up. A second scene with random rays records the
realistic rate. The tile's own bench streams nodes back to back and must reach
500 per 1000 cycles.

Latency
~~~~~~~

A node visit takes 16 cycles in the tile and at most 6 cycles from the result
at the tile port to the same ray's next first beat, on the descend path and on
the pop path. That is 22 cycles a visit, and a tile needs 11 rays in flight to
start a node every second cycle. It has 16, which leaves room for rays that
wait on a miss or on the leaf port. At ``BOXES_PER_CYCLE`` = 1 the next beat 0
comes 8 cycles after the result on both paths, 24 cycles a visit.

Area
~~~~

The estimate was about 26,000 cells a tile and 18,000 at the top, 226,000 in
all with the 18 SRAMs. The leaf queues (four lanes of 32 entries of about 50
bits, about 6,400 flops) are expected to take the top past its estimate. The
limits hold a level to twice its estimate, and the synthesized netlist to 1.5
times that.

The first synthesis of the tile gave 65,405 cells (8,404 um2) at
``BOXES_PER_CYCLE`` = 2 and 53,237 cells (6,976 um2) at 1. Registers are 36% of
the area: the context table, the 16-stage pipeline of node data and sideband,
and the product registers stay at one box a cycle, which therefore saves only
19% of the cells while it halves the rate. The sizing rule of the first plan
(the value nearest 26,000 cells) would give 1. We keep 2, the planned value,
as the project's decision:

- both counts are more than twice the estimate, so neither meets the
  estimate and the rule does not separate them on area;
- at 2 the tile's 61,681 logic cells lie within the synthesis limit of 78,000;
- the rate limits (4000 node tests per 1000 cycles at the top, 500 in the tile
  bench) are written for 2.

The top's first estimate of 18,000 cells left out the 128-ray scheduling
table, the lanes' tag copies, the depth of the leaf queues and the 8 x 8
crossbar. Its first synthesis of the whole function gave about 120,000 cells,
and the plan is corrected to 120,000 cells for the top, which the limits hold
to twice that. The present RTL synthesizes to 125,491 cells (variant
``run7``, commit ce104e1):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Traversal lanes (four), with their leaf queues (4 x 4,591)
     - 56,204
   * - Scheduler bands (four), with the 128-ray scheduling table
     - 27,201
   * - Treelet manager and its tag table
     - 13,112
   * - Crossbar, 8 x 8
     - 10,928
   * - Feeder and reciprocal unit
     - 7,124
   * - Slot table and scheduler control
     - 3,753
   * - Port stages (five skid buffers)
     - 3,128
   * - Node buffer control
     - 1,805
   * - Ray state control
     - 1,265
   * - Lane control, reset and top glue
     - 971

Timing
~~~~~~

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Derates
are 5% early and late on cells and nets, and 10% on the SRAMs, which have
typical views only. SLVT is at most 35% of the cells at each level. LVT is
named first in synthesis, so flops and clock buffers are LVT.

Port budgets count from the mean clock arrival at the port registers. The
leaf and miss output stages load on the neighbour's ready taken straight from
the pin, which leaves 1000 - 30 - 400 = 570 ps for ``leaf_ready`` and
1000 - 30 - 450 = 520 ps for ``miss_ready``.

Clocking
--------

The clock enters at mid-height on the west edge, runs through the channel
between rows 1 and 2 to a root in the spine, and from there to the eight tile
clock pins and the top's registers.

- Insertion delay is at most 595 ps from ``clk`` to any flop, tile flops
  included, and at most 350 ps inside a tile. The routed tile's flops
  arrive 228.7 to 291.1 ps after its clock pin on the rising edge at SS, so
  the top's path to a tile pin has at most about 300 ps, and the eight
  paths must agree within about 15 ps to leave the block's skew to the
  top's registers.
- The tile pins get a trunk of their own, an H from a root in the lane
  channel with equal wire (293.3 um) and four equal buffer stages to every
  pin, on M6 and M7 with double spacing.
- The top's registers get a trunk too: a one-dimensional H of BUFx24 along
  the spine's centre line to eight bands of equal height, with equal wire
  from its root to each band node, and a tap in each band for its ungated
  registers and one for its clock gates. The tree builder builds only below
  the taps, and the taps are balanced to one another by measured arrival.
  The tree builder's own H-tree over the whole die had clocked the end
  strips 70 to 100 ps late.
- Skew is at most 80 ps within a tile and 100 ps across the block.
- The top's registers are balanced to the tile pin latency plus the tile's own
  insertion, so that registers on both sides of a tile port see one clock.
- SRAM clock pins are taken off the macro tree and hung on the register
  tree, on an ungated leaf within 60 um whose registers arrive nearest the
  registers' mean.
- A clock gate whose registers spread over more than 40 um of height is
  copied, before the tree is built, for each further strip of at least eight
  of its registers, so that no gated branch needs a long subtree of its own.

Floorplan
---------

Tile
~~~~

The tile is logic only, at 60% utilization, about 1.8:1, routed on M2 to M6.
The estimate (26,000 cells at about 0.15 um2, 3,900 um2, in 6,500 um2 of core)
gave about 60 x 108 um. The first synthesis gave 8,404 um2 of cells, which at
60% needs 14,006 um2 of core, 88.2 x 158.8 um at 1.8:1. The reworked RTL
gives 7,607 um2, which needs 12,679 um2: 83.9 x 151.1 um of core (1,554 sites
by 560 rows) in a die of 85.0 x 153.4 um. The long (east) edge faces the spine and
carries every signal pin on M4 and M6, with the clock at mid-height. The
tile's power straps end on M6.

Top
~~~

The top has two columns of four tiles either side of a central spine. The
west column holds tiles 0, 2, 4 and 6 from north to south, and the east column
tiles 1, 3, 5 and 7, placed mirrored so that their pin edge faces the spine.
Row k holds tiles 2k and 2k+1. Channels between tiles are at most 12 um, and
5.4 um is used.

The outline is derived from the tile's die and the spine's contents.

- Width: two tile columns and a spine of 137.08 um. From west to east the
  spine holds a 16.2 um logic channel, node bank 2k, the 256 x 128 stack
  macro, a 37.8 um lane channel, the 256 x 64 stack macro, node bank 2k+1 and
  another 16.2 um channel, with the macros 16.72 um wide. The channels were
  10.8, 21.6 and 10.8 um until the fifth run, whose global route overflowed
  where the tiles' and the node banks' pin edges face the west channel and
  where the stack macros face the lane channel.
- Height: four tiles, three channels of 5.4 um, and equal strips of 57.24 um
  at the north and south ends. The equal strips put the channel between rows
  1 and 2 at mid-height, where the clock enters. The north strip holds the two
  ray-state macros (46.8 um tall) and the north port registers.

With the 85.0 x 153.4 um tile the core is 307.1 x 744.1 um and the die
309.3 x 746.3 um, 230,793 um2 against the outline limit of 233,000 um2. A
spine of 140 um would reach that limit.

The spine is built in four row bands. Band k holds traversal lane k with its
scheduler band and its copy of the treelet tags, stack bank k (one 256 x 128
and one 256 x 64 macro), node bank pair k (banks 2k and 2k+1), and the launch
and result registers of tiles 2k and 2k+1. Macros are mirrored in pairs
so that their pin edges (left edge, M4) face a logic channel, with room for
about five buffers in front of each pin edge for hold repair. Bank outputs run
north and south on M5 and M7 over the macros, which block M1 to M4 only. The
feeder, ray state, the slot table and the north port registers sit at the
north end of the spine, and the treelet manager with its tag table, miss and
fill logic at the south end.

Top signals route up to M7, and M8 and M9 carry power only. The power grid is
fed at points on the M9 straps at a 40 um bump pitch.

Global route at the top keeps 60% of M2 and 45% of M3 back and 15% of M4 to
M7, where placement reads 25% and 20%, so that the detailed router keeps room
on M2 and M3 for pin access and the spine's long nets climb to M5 and M7
(runs/rbt_top_ninth_run.rst).

Power and IR drop
-----------------

The static IR drop limit of 2% per rail is shared between the levels because
their drops add: 0.5% inside a tile and 1.5% at the top. Each SRAM is taken as
4 mW at 1 GHz, an estimate from its abstract model, so power and IR figures
that include the SRAMs are estimates.

Test
----

The treelet protocol is model-checked in Murphi before its RTL (*Krazel-RBT
treelet protocol*). The tile bench checks every result bit-exactly against the
reference model over random and edge-case nodes. The top bench is written from
the interface note and checks every port message against the model, in at
most twelve runs (*Krazel-RBT verification plan*).
