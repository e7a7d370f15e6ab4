Top-level verification
======================

The top-level testbench ``tb/rbt_top_tb.sv`` drives one ``rbt_top`` (instance
``dut``, default parameters) from models of its three neighbours and checks
every output in every cycle against the Krazel-RBT interface note and the
Krazel-RBT treelet protocol note. Expected results come from the reference
model. ``tests/gen_top_scenes.py`` builds each run's scene, sends every ray
through the model and writes the results to ``tests/cases/top_RUN_*.hex``,
which the bench reads with ``$readmemh``. The bench has no DPI, writes no
file and reaches nothing inside the design.

Bench structure
---------------

All bench activity happens at the falling clock edge. The outputs of the
cycle are stable then, so the bench checks them, chooses its inputs for the
coming rising edge and knows at once which transfers that edge makes. This
also lets the primitive tester answer a done message in the cycle it is
offered. Every input is held with the same data until its transfer.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - Dispatch
     - In an ordered run it sends the stream as listed, including packets for
       slots that are still in flight, so holding them is left to the block.
       An entry can wait for an idle gap, for a number of cycles after
       another ray started, for a beat of the fill in progress, or until no
       ray is in flight. In a pooled run it keeps a queue for each tile and
       gives each ray a free slot of that tile, the least used one, so that
       the slots stay busy, or the slot that the entry names. While a timed
       ray runs, an entry can be held until a set number of cycles after one
       of that ray's leaf requests (see Node visit time). A
       configuration packet with random ignored bits goes in front of any
       ray that needs another root or widening than the last one sent, and
       the dispatch stays on one tile while it can, to keep these rare.
   * - Primitive tester
     - Accepts leaf messages under the run's ``leaf_ready`` pattern, which
       can change in phases and can be held low for a set time from a ray's
       start. It sends each ray's scripted tmax updates and then one
       acknowledge for each done message after the ray's last update, with
       the script's delay and random ignored bits. Scripts can also send an
       acknowledge before the done message and updates or acknowledges for
       idle slots.
   * - L1
     - Accepts miss requests under the run's ``miss_ready`` pattern and
       returns the 64 beats of each treelet in request order, after the
       treelet's latency and under the run's ``fill_valid`` pattern.
   * - Reset
     - Drives ``rst_n`` low for eight cycles at the start, and for four to
       twelve cycles at the run's reset triggers: a number of done messages,
       a beat of a fill, a miss whose first beat is still owed, a miss
       request held by ``miss_ready``, or an edge in traffic (see Resets in
       traffic). At each assertion the tester and the L1 drop every owed
       answer. Edge j is the first rising edge at which ``rst_n`` is sampled
       low. Transfers at edges j and j+1 are void: the block's messages are
       ignored and the bench's packets and updates are offered again. Each
       reset starts a new epoch with its own rays and its own treelet
       contents.

A packet for a slot in flight may be taken into the block's input registers
and wait there. The bench therefore starts each ray, in stream order, at the
earliest point the block could: at its transfer, or at the acknowledge that
frees its slot. A message for a slot whose ray has not started is an error.

Checks
------

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - Output handshakes (interface note, Top-level ports)
     - ``leaf_valid`` and ``miss_valid`` that were high without a transfer
       stay high with the same data
   * - Reset (interface note, Reset)
     - with edge k the first at which ``rst_n`` is sampled high again, every
       ready and valid output is low at each edge from j+2 to k+2, while the
       bench offers a ray packet and a tmax update, and ``ray_ready``,
       ``tmax_ready`` and ``fill_ready`` are high at edge k+3; after a reset
       in traffic the ray packet and the tmax word on offer are taken at
       edge k+3, and that ray sends a message before the next reset
   * - Leaf requests and done messages (Traversal, Leaf port)
     - every message bit-exact against the model in the ray's own order;
       no message for a slot that is not in flight, or after the ray's done
       message; the done message only after the last request
   * - Ray packet held for a busy slot (Ray packet, tmax port)
     - a ray's messages must follow its own model results, which fails if
       it starts before the acknowledge or sees an update meant for the ray
       before it
   * - Treelet tags cleared by reset (Reset)
     - every treelet that all of a ray's possible traversals read has been
       filled since the last reset when its done message arrives
   * - Miss requests (Miss and fill ports; protocol note, Normal operation)
     - bits [31:27] zero, a treelet of the scene, at most four outstanding,
       and no second request for a treelet whose fill is still owed
   * - Treelet replacement (Node address and treelets; top
       microarchitecture note, Tag copies)
     - no treelet is requested again before 33 distinct treelets have been
       requested since the last reset, because the node buffer holds 32 and
       a resident treelet is given up only for a miss that finds no empty
       slot
   * - Fill progress (Miss and fill ports)
     - in ``fill_starve``, no beat waits more than 40 cycles
   * - Retry after a release (protocol note, D2), references dropped
       (protocol note, Normal operation)
     - in ``races``, a ray on an absent treelet has its miss request sent
       within 400 cycles while every other slot is held, and at the end of
       its last phase within 300 cycles while 31 slots are held, so the
       count of the 32nd must have returned to zero
   * - Bound tmax updates (tmax port)
     - in ``edge``, an update accepted while the treelet of the ray's next
       node is absent, and at least the assumed write time (see below)
       before that treelet's last beat, is seen by that node and every later
       one; the run fails when fewer bound updates than the scene sets could
       be judged
   * - Waits at depth 8 (top microarchitecture note, Waiting on a miss)
     - in ``overflow`` and ``edge``, a ray that the scene sends into an
       absent treelet by a descend at depth 8 has that treelet requested
       while it waits, and sends its next message only after the treelet's
       last beat; the run fails when fewer such waits are seen than the
       scene sets (129 in ``overflow``, 16 in ``edge``)
   * - Node visit time (plan, Latency)
     - in ``overflow``, a timed ray's mean visit over every run of eight or
       more consecutive visits between its leaf requests is at most 22
       cycles (one cycle more over a run for the ray timed beside another),
       with every treelet resident and no miss request while it runs; the
       run fails when fewer timed rays finish than the scene sets (see Node
       visit time)
   * - End of run
     - every ray finished and acknowledged, no valid output high; in
       ``workload`` and ``random`` every slot used, in ``backpressure`` every
       slot used twice, in ``edge`` every slot used five times

A ray without tmax updates has one expected message sequence. An update
takes effect at some node test after it is sent, and the bench cannot see
which. A ray has one node in the tile at a time, so its node tests split
into those before the update is written and those after. The generator runs
the model once for each node at which an update can first take effect (for
two updates, each pair of nodes) and keeps the distinct sequences, at most 64
a ray. The bench keeps, for each slot, the sequences that still agree with
the messages received, and fails when none is left or when the done message
ends none of them. The tester sends an update only after the ray's ``n``-th
message, so it can act only after the node that sent that message. An update
for an idle slot may reach the slot's next ray, so the bench gives such
updates a value that changes nothing.

A wait at depth 8 is marked by the generator when the model's traversal
reaches the named treelet by a descend with one internal hit at depth 8. The
mark gives the number of messages sent before the ray's first node in that
treelet. The bench sees the wait only at the ports, as the treelet's miss
request while the ray has sent no more than that many messages, then the
fill, then the next message. A depth-8 descend that misses its lane copy
parks in ray state, and a probe in an uncommitted copy of the bench counted
the lanes' ray-state park writes to confirm it. It found 254 parks and 254
wake-ups of parked depth-8 rays in ``overflow`` and 16 of each in ``edge``.
The check was seen to fail on two scenes built by hand. In one, the lone ray
of ``overflow`` starts a level lower and reaches the treelet at depth 7
("only 128 of at least 129 waits at depth 8 were seen"). In the other, its
mark expects one message fewer before the treelet ("message 3, from treelet
1281, before that treelet was requested"). The lone ray is the last phase of
``overflow`` rather than a run of its own, because the sign-off command takes
at most twelve bench runs and the bench has twelve.

A bound update names the treelet of the node that the ray tests next. The
generator marks each sequence in which the update takes effect after the
ray's first node in that treelet. That node cannot be tested before the
treelet's last beat is written, so when the beat arrives at least the assumed
write time after the update was accepted, and the treelet was absent then, the
bench drops the marked sequences.

Runs
----

Each run is one plusargs entry, ``+test=RUN``, and takes its clock period
from ``+period_ns``. ``+verbose`` lists every ray start, done message, tmax
word, miss request and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Scene and stimulus
     - Covers
   * - ``workload``
     - One short ray into each of 31 treelets loads the node buffer. Then
       all 128 slots get one ray each, pooled by tile. Each ray goes twice
       round a 120-node loop at node indices whose bits [2:0] equal the tile
       number, so the two tiles of a lane share the lane's bank pair. It has
       one hit internal child a node and a leaf request every 16 nodes, with
       ``leaf_ready`` high. Prints ``node_tests_per_kcycle``.
     - Budgets (rate); review case 8
   * - ``random``
     - Pooled dispatch of 384 random rays, some with a negative or nonzero
       tmin and an infinite tmax, into a random BVH of 11 treelets, with a
       40-cycle fill latency and ``fill_valid`` high three cycles in four.
       Prints ``random_node_tests_per_kcycle``.
     - Traversal, Miss and fill ports; review case 8
   * - ``thrash``
     - 49 treelets, more than the 32 slots, with random and then stretched
       ``leaf_ready``. A forest of one-treelet trees replaces slots while
       other rays wait. Two pushing rays descend through six and five other
       treelets and then pop the far child of the root, one in the root's
       treelet, which is replaced and requested again meanwhile, the other at
       the next address across a treelet boundary.
     - Node address and treelets; review cases 2, 6, 9
   * - ``backpressure``
     - Eight rays on one root wait for a 200-cycle fill, wake together,
       return leaf hits in all four lanes in one cycle while ``leaf_ready``
       is low, and look up one absent treelet in the same cycle. The 32 rays
       of lane 0 each end with a leaf request and a done message while
       ``leaf_ready`` is held low for 500 cycles. Then 256 random rays, two in
       each slot, with ``leaf_ready``, ``miss_ready`` and ``fill_valid``
       toggling every cycle, then long low stretches of ``leaf_ready``.
     - Leaf port; review cases 1, 7; protocol P3, P4, P5
   * - ``config``
     - Two trees with configuration packets between groups of rays. A ray
       whose root treelet arrives 250 cycles late keeps its root and widening
       while two configurations pass behind it. Rays whose tmax lies three
       ulps below a child's entry distance hit the child only at a widening of
       three or more.
     - Configuration packet, Widening and the slab test
   * - ``overflow``
     - Trees nine levels deep that push at every level. One kind overflows at
       the ninth push, one overflows after a miss at full depth, and one
       reaches full depth behind a miss with no push and ends normally after
       eight pops. Then every slot runs a ray that pushes eight times
       without a leaf hit and misses twice at depth 8, so it parks its next
       node in ray state twice and the 32 rays of each lane queue for the one
       depth-8 node that the lane lets out at a time. Then one ray alone
       sends four leaf requests on its way to depth 8, parks on a treelet
       with a 300-cycle latency, and after the wake-up tests that treelet's
       node and pops eight times. Last, node visits are timed (see Node visit
       time). The cycle limit is 40,000 cycles. The run takes 29,551, most
       of them on 260 treelet fills.
     - Traversal; plan, Latency; review case 6
   * - ``tmax``
     - Ordered stream with updates after the first, second or third leaf
       request, two updates in one ray, late updates and one in the cycle of
       the done message, acknowledges delayed by up to 120 cycles with the
       next packet for the slot offered at once, acknowledges before the done
       message, a stray update and a stray acknowledge for idle slots, and
       negative updates.
     - tmax port, Ray packet; review case 4; protocol M4
   * - ``distant``
     - Origins from 3,000 to 10^38 away on each axis, infinite and NaN
       origins, and zero, denormal, huge, infinite and NaN direction
       components, so that nodes saturate and report every non-empty child.
     - Align, Reciprocal format; review case 5
   * - ``reset``
     - Four resets: after 20 done messages with a nonzero root and widening
       and tmax updates still owed, after a miss and before its first beat,
       at beat 20 of a fill, and with a second miss request held back and
       then taken in the reset window. Each epoch has different treelet
       contents, and the first ray after the first reset reuses the slot of a
       ray whose update was dropped. Once the fourth epoch has finished, a
       reset opens five resets in traffic (see below). During each reset
       the bench offers a ray packet and a stray tmax update, which are taken
       in the first cycle that ready is high.
     - Reset; review case 3; protocol M1, M2, M3
   * - ``fill_starve``
     - Chains at full rate in every bank pair, with four rays whose roots
       sit in node 31 (pair 3, banks 6 and 7) of absent treelets, started on
       the even tiles while tiles 6 and 7 read pair 3, after 28 other
       treelets have filled the node buffer.
     - Miss and fill ports; protocol P1, P7
   * - ``races``
     - 32 treelets fill the node buffer after reset, the last of them with a
       number that differs from every other one in bits [26:5]. Then every
       slot runs a ray whose root in one of them descends into another, so
       each lane looks up each of the 32 treelets in its own tag copy, and a
       second request for any of them fails the run. Next, all 32 slots
       held by rays whose leaf requests wait, and a 33rd treelet that must be
       taken after the releases. A ray that keeps its treelet while 40 others
       pass through. Second lookups on a treelet from 8 cycles before to 3
       cycles after its last beat. Then twelve rounds with 31 slots held, a
       ray walking one treelet, and a ray on an absent treelet started at
       offsets from 0 to 55 cycles after it. The last phase starts once the
       block has drained. 31 rays loop inside their own treelets while 16
       attempts run, so a miss can take only the one remaining slot. In
       each attempt a ray in lane 0 pops into the treelet in that slot while
       its leaf request waits behind the lane's busy queue head, and another
       ray's miss makes the treelet manager hide the slot in the same cycle.
       The leaf port is then released so that the deferred pop looks up
       while the hide is in the lane copy. The popping ray's start steps
       through all eight phases of the scheduler's turns, and the missing
       ray turns over lanes 1 to 3. The phase ends with 31 rays holding 31
       new treelets while a 32nd must be requested within 300 cycles, so a
       slot whose count does not return to zero fails the run.
     - Node address and treelets; protocol M5, M6, P2, P3, P6, P8, P9
   * - ``edge``
     - The tile's arithmetic edge cases on every tile, leaf queue data,
       bound and racing tmax updates, treelet replacement under pops and a
       held leaf port, and a new ray after a stack overflow in every slot
       (see below).
     - Tile datapath, Leaf port, tmax port, Traversal

The edge run
~~~~~~~~~~~~

Each case of the tile datapath is a root node and a group of rays, and every
ray of the group is sent once to each tile, so that all eight tiles see the
same cases. A group shares one configuration packet, which keeps the packets
few. Most rays have zero directions on two axes with the origin inside the
child's slabs there, so the third axis decides, and tmin or tmax is set on a
product key and, in a second ray, one ulp beyond it. A change of that key by
one ulp then shows in the hit mask. Where a special value cannot be put on a
key, the generator keeps a ray only when its result differs from that of the
nearest ordinary value. The cases are:

- every axis, reciprocal sign, near and far plane and child, with plane
  distances up to 2^20, next to powers of two, of zero to two units, and a
  negative origin one bit below the fixed-point unit; zero distances under an
  infinite reciprocal;
- infinite, NaN, denormal and signed zero origins, and FP16 corners that are
  infinite, NaN, denormal, the largest normal value and -0;
- both ends of the fixed-point range, and alignment shifts from far below the
  unit to the top of the range;
- offset minus corner with every count of leading zeros, and rounded at 14 of
  the exponent differences from 0 to 26 with ties. The root saturates and its
  child's corner cancels the upper bits of the root's offset, so a rebase that
  is one ulp off moves the child's fixed-point origin by one unit;
- zero, denormal, infinite, NaN, huge, power-of-two and extreme directions,
  products whose rounding carries into the exponent, and tmax just below a key
  of zero fraction;
- tmin and tmax of zero, denormal, negative, infinite and NaN values, and
  against entries from 2^124 to 2^129;
- ties among entries, and 24 kinds bytes, with internal children that lead to
  saturating sink nodes and, in one node, wrap from the last treelet to the
  first.

Before these, every slot sends four leaf requests whose base, mask and order
set and clear each bit of its leaf queue entry, with other data in the
neighbouring slots. After them come:

- bound updates, two for each tile, whose ray waits for a treelet with a
  300-cycle latency;
- updates sent 0 to 47 cycles after a ray's first leaf request, while the ray
  walks a chain of nodes without leaves at the tile's pace, so that some
  updates reach the tile between the two child pairs of a node test. Each
  chain node has children on both sides of the new tmax in both pairs, so a
  test that mixes the two values gives a sequence that no candidate holds;
- 64 treelets, each used by one ray on every tile that pushes, pops and sends
  four leaf requests, with the leaf port held low now and then. All 32 slots
  of the node buffer are replaced twice, so a treelet reference that is never
  dropped stops the run;
- 16 rays that reach a full stack without a message and then descend into an
  absent treelet while four misses with a 600-cycle latency are outstanding,
  so each must keep its next node's address until it can ask for the
  treelet. Two rays in each lane and ray state macro (slot bit 6) use
  treelet numbers that are complements of each other, and each ray is
  checked as a wait at depth 8;
- for every slot, an acknowledge sent while the ray's done message waits
  behind a held leaf port, with the slot's next ray packet behind it in the
  stream. The acknowledge must be dropped. The real acknowledges of a group of
  16 slots come 96 cycles apart, longer than a ray takes to its first
  message, so a next ray that the early acknowledge let in shows before its
  slot's real acknowledge;
- a stack overflow in every slot, and then a ray in each slot whose root has no
  hit, which must end at once with an empty stack.

Resets in traffic
~~~~~~~~~~~~~~~~~

The last five resets of ``reset`` are asserted in traffic. Each has an
epoch of its own, with a random scene of eight treelets that each take 30
cycles to arrive and 60 rays sent 8 to 24 cycles apart, most of them with
tmax updates that change nothing. A reset waits for a number of the epoch's
leaf requests (4, 12, 6, 9 and 21) and is then asserted at the first edge j
at which a ray packet transfers, a leaf message is on the port, a tmax word
is on offer or was taken in the eight edges before, a treelet is owed or
requested, and one more event of the reset's own takes place: a fill beat
taken, a miss request held, or a fill owed with no beat offered. The
dispatch offers its next ray at once when the other conditions hold. In
two of the resets the tester holds the leaf message at edge j, so that
``leaf_valid`` is still high at j+1. The lengths are 5, 9, 4, 12 and 7
cycles.

The run fails unless each of the five ready and valid outputs is high at
edge j+1 of at least one of these resets, so that a port stage cleared one
edge late shows at j+2. The first ray of each epoch is taken at edge k+3 and
ends at its root, and the next reset waits until it has sent its done
message.

With the port stages on the second stage of the reset register, as before
the early reset, ``reset`` fails at edge j+2 of all ten resets. In the five
resets in traffic ``tmax_ready`` and ``fill_ready`` are high there, with
``ray_ready`` in two and ``miss_valid`` in one ("reset 7, rst_n first
sampled low at edge j = 2380: high at edge j+2: tmax_ready fill_ready
miss_valid"). The present RTL passes all ten.

Node visit time
~~~~~~~~~~~~~~~

The last phase of ``overflow`` times node visits at the ports. A timed ray
runs with every treelet resident, with ``leaf_ready`` high, and alone unless
its scene says otherwise, because each ray waits for the done messages of
the rays before it. The bench stamps each of the timed ray's leaf requests
with the number of node tests the ray has done, from the model, so the
difference between two requests' counts is the number of visits between
them. The delay from a node's result to its leaf request is not fixed, so a
visit is judged as the mean over each run from a request to the first later
request that lies eight or more visits on. The longest such mean of a ray
alone is printed as ``FIGURE node_visit_cycles``, which sign-off reads as
``bench_max_node_visit_cycles``. The run fails when a timed ray's mean
exceeds 22 cycles, or the limit given with ``+visit_limit``.

The phase walks three trees, each first by one ray that brings its
treelets in and then by a timed ray in slots 18 (lane 1 ray 4), 1, 44 and
127, one slot in each lane.

.. list-table::
   :header-rows: 1

   * - Tree
     - Shape
     - Visits timed
   * - A
     - Levels 0 to 7 each have two internal hits, the nearer one leading
       down and the other to a node with one leaf hit, so the stack holds
       eight entries at level 8. Levels 8 to 13 each have one internal hit
       and one leaf hit, and level 14 a leaf hit only. Then eight pops.
     - six descends at depth 8, the pop from the eighth entry and seven
       pops below it
   * - B
     - Eight levels each push three nodes that each have one leaf hit. The
       nearest child of the last level has a leaf hit only, and the ray then
       pops 24 times.
     - three pops from the eighth entry and 21 below it
   * - C
     - Twelve levels with one internal hit and one leaf hit, the last one a
       leaf hit only, so the stack stays empty.
     - eleven descends

A false depth-8 flag on a ray changes nothing while the ray is alone. The
flag enters only the ray's stage-A starts, which it then counts as the one
depth-8 node that the lane lets out, and which wait for another depth-8
node of the lane. Last in the phase, the ray of tree A is therefore timed
once more in slot 19 (lane 1, tile 3) while slot 18 in the other tile of
the lane runs 20 rays that end at the root of tree C. Those take first
issues through stage A and send only done messages, so the two share no
start cycle, bank read or stack access. They do share the lane's leaf
queue. A done message of slot 18 that still holds the queue's head in the
cycle after the timed ray's leaf request is written keeps that request in
its entry until the lane's turn at the leaf port. The band then refuses the
timed ray's next candidate, whose leaf request is still queued, and the ray
goes through a deferred pop. To keep the timed case free of this, the bench
offers each ray of slot 18, while the timed ray runs, 17 cycles after one of
the timed ray's leaf requests. Its done message is then written into the
queue 7 cycles after one of those requests at ``BOXES_PER_CYCLE`` = 1 and 7
to 13 cycles after one at 2, and it has left the head before the next one is
written. Slot 18 is free again after three visits, so four of its rays run
while the timed ray sends leaf requests. One runs before the first of them
and the other fifteen after the timed ray ends. A done message can still
delay a leaf request by one cycle at the port, so this ray may take one
cycle more over a run, and it does not enter the figure.

On the present RTL at ``BOXES_PER_CYCLE`` = 2, every timed ray's visits
alternate between 20 and 24 cycles at the leaf port, on both paths and at
every depth, and the figure reads 22.00. The ray in slot 19 reads 22.00 as
well. With the depth-8 flag of lane 1 ray 4 held at 1 in a copy of the RTL,
it reads 26.50, because two of its descends at depth 8 take 40 and 44
cycles.

The bench can also be run at ``BOXES_PER_CYCLE`` = 1, where the plan gives
24 cycles a visit. ``make top-bench-one-box`` builds it with a copy of
``rtl/rbt_top.sv`` whose parameter default is 1 and runs ``overflow`` with
``+visit_limit=24`` (``TOP_TB_ONE_BOX_RUNS`` names other runs). On the
present RTL it passes. Every timed ray takes 24 cycles a visit there, the
ray in slot 19 included, and the figure reads 24.00. With the depth-8 flag
of lane 1 ray 4 held at 1, the ray in slot 19 reads 28.50, because two of
its descends at depth 8 take 36 and 48 cycles.

Conservative slab test
----------------------

A child box that the ray crosses in exact arithmetic must be reported hit at
every widening, 0 included. Exact here means the FP32 origin and direction
and the FP16 corners read as exact values, denormals as zero, and the ray
limited to [tmin, tmax]. A ray that only touches the box counts as crossing
it. Two checks hold the tile and the model to this.

.. list-table::
   :header-rows: 1

   * - Check
     - Cases
     - Covers
   * - Tile bench ``edge``, last two rays
     - A coarse root near the world origin (corner x 0x1CC6, scales 9, -12
       and 0) with one internal child over a fine node at x = 16384 (scales
       -12, -12 and 0), and a ray along z whose exact x is 36.9 units,
       inside a leaf box whose far x plane is 37. The fine node takes its
       offset from the root's result. Then one node at widening 7 and a ray
       that enters a leaf box through x = 40 and leaves it through z = 20,
       5.5e-5 later at t = 4063.64. The vector generator stops unless the
       model sends a leaf request for child 0 in both cases.
     - Tile datapath (rebase error carried into a child, reciprocal rounding)
   * - Model test ``test_conservative.py``
     - Chains of one to five nodes and rays in five classes with fixed
       seeds, each ray at widenings 0 to 7 (see below). Every node of a
       chain takes the previous node's offset, as on a descend. For each
       non-empty child the test finds the ray's exact interval in the box
       with rational arithmetic and fails when the model reports a crossed
       box missed. Each miss is confirmed by the entry point lying in the
       box. The test prints the scenes, rays, crossings and misses of each
       class.
     - Tile datapath, Widening and the slab test

.. list-table::
   :header-rows: 1

   * - Class
     - Scenes
   * - two-level
     - The first case above, then 260 scenes of a coarse root over a fine
       node up to 2^16 from the world origin, whose unit on most axes is
       2^-4 to 2^6 times the FP32 ulp at its corner. Four rays each start in
       or near the fine node, many with one or two zero direction components
       and the origin next to a plane.
   * - deep
     - 200 chains of three to five levels, each level at a scale 2 to 6
       below the one that would just span its parent's child box, under root
       corners at 0, within 2^-4 of 0, or 2^8 to 2^15 away. Each chain has
       four rays, most of them starting in the deepest node.
   * - grazing
     - The second case above, then 900 rays aimed at a face, edge or corner
       of a leaf box from 2^3 to 2^13 units away, at scales -3 to 6, a third
       of them under a coarse root. Most edge and corner rays enter on one
       plane and leave on another, half use direction components whose
       reciprocal is rounded by nearly the most in the unfavourable sense,
       and about a third have tmax on the entry time or tmin on the exit
       time, rounded to FP32 and moved by up to two ulps.
   * - zero-direction
     - 400 nodes, most under a coarse root, with two rays each that have one
       or two zero, signed zero or denormal direction components and the
       origin on a plane of the box or a few ulps from it.
   * - random
     - 400 nodes near the ray's origin with random scales, corners and
       planes, and two rays each aimed into them.

Throughput estimate
-------------------

The bench cannot count node tests inside the block, so it counts them from
the leaf requests. For every expected message the model gives the number of
node tests the ray has done when the message is sent, so each message
advances a running count by the ray's tests since its previous message. At a
window edge a ray's progress is interpolated between its messages before and
after the edge. A ray with no message yet counts none in the workload,
because a tile holds more rays than it issues and a waiting ray has not
started, and is interpolated from its start in the random run.

In the workload the window opens once all 128 measured rays are in flight
and every tile has at least eleven of them issuing (shown by a first leaf
request), which is what a 22-cycle node loop needs to fill a tile. It closes
at the first done message of a measured ray, so every slot is in flight and
every treelet resident throughout. The bench fails if the window is shorter
than 2,000 cycles. The estimate was checked once, on the RTL before the
band-local scheduling rework, against a count of beat-0 cycles at the tile
ports in a copy of the bench that reads them: both gave 17,148 node tests in
4,287 cycles. The random run measures between its 32nd and 320th done
messages.

On the present RTL, the bench step of ``signoff run signoff/rbt_top.toml
--only lock,design,bench`` gives these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Window
   * - ``node_tests_per_kcycle``
     - 4000 (26,682 node tests in 6,669 cycles)
     - 2,917 to 9,586 ns
   * - ``random_node_tests_per_kcycle``
     - 2607 (5,061 node tests in 1,941 cycles)
     - cycles 923 to 2,864
   * - ``node_visit_cycles``
     - 22.00
     - timed rays alone in ``overflow`` (see Node visit time)

Where the interface note leaves a bound open
--------------------------------------------

- A fill beat is taken to be accepted within 40 cycles in ``fill_starve``.
- A ray on an absent treelet is taken to request it within 400 cycles once a
  slot is free.
- An accepted tmax update is taken to be written within 64 cycles.

Not checked
-----------

- An update that the block loses, outside the bound updates of ``edge``.
  Every other set of sequences that an update can leave includes the one with
  the update taking effect after the last node, because the interface note
  gives no time by which an accepted update is written.
- An infinite reciprocal against a huge finite one, where no node of the
  scene tells them apart. The generator keeps such a ray after 300 tries.
- ``leaf_data`` and ``miss_data`` while their valid is low, and
  ``scan_out``. Scan shift is simulated by its own script.
- Whether the sweeps in ``races`` hit the exact cycles of the protocol
  cases. They cover a range of offsets, and the outcome is checked whatever
  the timing.

Mutants
-------

The mutants check of ``signoff run signoff/rbt_top.toml --only mutants``
draws the same mutants on every run while the RTL is unchanged. On the
present RTL, with the conservative slab test, the early reset of the port
stages, the held pop resolved on its own slot and the 6-cycle loop at every
stack depth, it caught 25 of 30 mutants over all modules (83.3%, against a
bar of 85%) and 17 of 20 in control logic (85%, against 70%), with eight
survivors. The bound chains at the end of ``edge`` (see below) catch one of
them. The last full run of the check, with four jobs and the scenes as
committed, caught 26 of 30 (86.7%) and 17 of 20 (85%), and both items
passed. The table gives each of the eight survivors, the run that now
catches it, or the reason it stands.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Effect at the ports
     - Outcome
   * - ``rbt_tile.sv`` line 62: in tile 7's bound sum on x, bit 0 of the
       bound's exponent stuck at 1 where the bound is the larger term
     - when the ray's bound is nonzero, with an even exponent no lower than
       that of the new rebase error, the sum's exponent is one too high, so
       the bound about doubles and every later node of the ray takes twice
       the margin
     - caught by ``edge``: "slot 31 entry 9291: message 0 is
       000e4fb00000001f, expected 0009c9b00000001f"
   * - ``rbt_tile_align.sv`` line 27: the shift clamp of tile 5's z axis
       compares with 30 instead of 31
     - none (see below)
     - stands, equivalent
   * - ``rbt_sched.sv`` line 129: band 0's first-issue report is matched
       against slot 66 with band 1's slot register
     - none (see below)
     - stands, equivalent
   * - ``rbt_feeder.sv`` line 59: the head packet's valid stuck at 1 in the
       feeder's start term
     - none (see below)
     - stands, equivalent, proved
   * - ``rbt_sram_256x128.sv`` line 11: the chip enable of bank 6 stuck
       at 1
     - none (see below)
     - stands, equivalent
   * - ``rbt_trav_lane.sv`` line 532: lane 1's done update stuck at 0
     - none (see below)
     - stands, equivalent
   * - ``rbt_tile.sv`` line 653: tile 4's ``res_order`` register loads
       while ``active[15]`` is low and holds while it is high
     - none (see below)
     - stands, equivalent
   * - ``rbt_tile_context.sv`` line 83: tile 2's pending update slot loads
       in every cycle, not only with an update
     - none (see below)
     - stands, equivalent, proved

The check names one failing run for each caught mutant. In the run above
the catches came from these runs. With four jobs a second run of the check
can name another failing run, and four mutants that ``random`` caught in
the run before were given to ``fill_starve`` and ``tmax`` in this one.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - ``config``
     - 7
     - 1
   * - ``distant``
     - 6
     - 6
   * - ``edge``
     - 4
     - 2
   * - ``races``
     - 2
     - 2
   * - ``thrash``
     - 2
     - 1
   * - ``fill_starve``
     - 1
     - 2
   * - ``overflow``
     - 1
     - 2
   * - ``tmax``
     - 1
     - 1
   * - ``backpressure``, ``random``
     - 1 each
     - 0
   * - Total
     - 26 of 30
     - 17 of 20

Survivors of earlier draws, on the RTL before the mends, led to the
treelet replacement check and the first phase of ``races``, the lone ray at
depth 8 in ``overflow`` and the timed ray in slot 19.

The bound chains are the last phase of ``edge``. One ray goes through each
of three chains on each axis, once on every tile. Each chain has two or
three saturating parents. Their corners have bits below the last place of
the ray's offset, so the rebases round and the ray's error bound B grows
down the chain. In one chain a further corner cancels the upper bits of the
offset, so that the next rounding adds an error far below the bound.
The three chains cover the cases of the tile's bound sum: two errors of one
binade whose sum carries into the next, a bound far above the new error,
which adds a sticky bit only, and a new error above the bound. The ray's
direction is zero on the chain's axis, so only its position and the margin
U decide that axis. The node below the chain has scale -8 there, where U is
256 units, and its children end just inside or just outside the margin on
both sides. The generator stops unless the node's hit mask changes both
for a bound one binade lower and for one a binade higher. The phase adds 72
rays and 240 node tests, and the bench's twelve runs still take about 15 s
of processor time.

In an uncommitted copy of the RTL with bit 0 of tile 7's bound exponent
held at 1 in that one multiplexer on x, as the check plants the mutant,
``signoff run signoff/rbt_top.toml --only lock,design,bench`` fails in
``edge`` on slots 31 and 55, the first two chains on x, with the message in
the table. The third chain's bound has an odd exponent there. The copy
passes ``edge`` without the phase, and the present RTL passes all twelve
runs with it.

Why seven mutants stand:

- ``rbt_tile_align.sv`` line 27. The mutant sets the shift distance to 31
  for every alignment shift above 30 instead of above 31. It differs from the
  original only for a shift of exactly 31, where the original takes the low
  five bits of the shift, which are 31, and the mutant takes the clamp value
  31. The shift distance is therefore the same for every input, and so is
  every later value. A simulation of both expressions over all 1,024 values
  of the 10-bit shift found no difference.
- ``rbt_sched.sv`` line 129. In the original the term is always false,
  because a band reports only slots of its own lane and slot 66 is in lane 1.
  The mutant clears slot 66's unstarted flag when band 0 reports a granted
  first issue while band 1's report register holds slot 66. That register is
  loaded three cycles after band 1's start request register, which holds
  ray 16 of band 1 (slot 66) in three cases only. The first is band 1's own
  first issue, which is chosen only in band 1's turns (cycle[2:1] = 1) and
  never in band 0's. The second is a stage-A pick, which passes over rays
  whose first issue is still to come. The third is the lane's candidate,
  which needs a node result of the ray. With nothing to pick, the register
  holds ray 0 or 1 (slot 2 or 3). In the last two cases the ray's granted
  first issue has already cleared the flag, and a new ray in the slot cannot
  reach either path before its own first result, so the extra clear never
  changes the flag. A probe in an uncommitted copy of the present RTL kept a
  second slot table under the mutant's rule and compared it with the real
  one in every cycle. Over the twelve runs band 0's report met slot 66 in
  band 1's register four times, always after slot 66's own first issue, and
  the tables never differed. Under the same rule for slot 2 the probe
  reported 130 cycles with a difference in ``workload``.
- ``rbt_feeder.sv`` line 59. The feeder starts a ray only with
  ``head_checked`` set, which registers the head packet's valid without
  ready. The ray port stage holds its output valid until the packet is
  taken, so that valid is high whenever ``head_checked`` is, except in the
  cycle after the early reset has cleared the port stage, when the feeder's
  own reset is already low. Only in that cycle can the mutant start a ray,
  and every register that the start term drives (the axis state, the entry
  count and the reciprocal unit's first valid) is reset at the next edge. A
  SymbiYosys proof by k-induction in an uncommitted copy, over the reset
  register, the ray port stage and the feeder with the mutant's term beside
  the original, shows the two terms equal in every cycle with the internal
  reset high, from any power-up state after three cycles of reset on the
  pin. Without that condition a bounded check fails at its eighth step, in
  the cycle after the port stage was cleared.
- ``rbt_sram_256x128.sv`` line 11. With its chip enable held high, bank 6
  reads the addressed row in every cycle without an access, where the macro
  leaves its output undefined. The write enable is a pin of its own, so no
  write changes. Beat 0 of a node is taken from the even bank of its pair at
  the edge after the read, and only for a band granted on that pair, which
  needs a read of the bank in the cycle before. The launch registers also
  load bank data for a band that lost the bank or met a fill block, but
  ``node_valid`` is low then, and a tile loads nothing from its input
  registers without its stage flags. The check sets such a mutant aside only
  after an analysis that it does not try on a design this large. A probe in
  an uncommitted copy of the RTL counted beat-0 loads from bank 6 over the
  twelve runs. All 16,645 granted loads followed a cycle with the bank
  enabled, and 17 loads without a grant followed an idle cycle. With the
  enable compared in the wrong cycle, the probe reported 105 granted loads
  after an idle cycle in ``workload``.
- ``rbt_trav_lane.sv`` line 532. With the done update lost, a finished
  ray's table entry stays ISSUED instead of going to IDLE. No logic reads
  either state. Every reader of the table compares the phase with READY,
  POPWAIT, LOOKUP or PARKED, the update still sets the ray's other fields and
  retry flag as before, and the slot's next accept overwrites the entry with
  WRITE. The signal has no other load.
- ``rbt_tile.sv`` line 653. The order register ahead of ``res_order`` loads a
  node's order at the end of the node's cycle 13 and keeps it until the next
  node's cycle 13. The crossbar drives beat 1 in the cycle after every beat
  0, so beat 0 never reaches a tile in two consecutive cycles and the next
  node's cycle 13 comes two cycles later at the earliest. For the same reason
  ``active[15]`` is low in a node's cycle 14. The mutant's register therefore
  loads the node's order at the end of cycle 14 and holds it through cycle 15,
  so it has the original's value in the cycle ``res_valid`` is high. In other
  cycles the two differ, but nothing acts on ``res_order`` then. The tile does
  not read it. Lane 2 registers it in every cycle, but writes the stack and
  the leaf queue and sets its next operation from it only with its result
  valid flag set, and then takes tile 5's result whenever tile 5's
  ``res_valid`` is high. The next-node index and treelet that load from it in
  other cycles are used only by a descend, and without a result the next
  operation is a pop. A probe in an uncommitted copy of the present RTL kept
  a second register with the mutant's enable in every tile and compared it
  with ``res_order`` at every result. Over the twelve runs it compared 98,336
  results and found no difference. With the probe's enable moved to
  ``active[13]`` it reported 8 differences in ``distant``.
- ``rbt_tile_context.sv`` line 83. The mutant loads tile 2's pending update
  slot in every cycle instead of only with an update. The slot is read only
  by the held key's select and by the table write, and both act only with
  ``pending_valid`` set, which is the update valid of the cycle before. In
  that cycle the original loads the slot as well, so the two agree whenever
  it is read. A SymbiYosys proof by k-induction in an uncommitted copy
  compares the context module with a copy that carries the mutant, from a
  common state in reset. The tmax table, the pending key and valid and the
  tmax output are equal in every cycle, and the pending slots whenever
  ``pending_valid`` is set. With equal pending slots asserted in every cycle
  the proof fails.

The tile's own check, ``signoff run signoff/rbt_tile.toml --only mutants``,
draws its mutants from the tile's files alone. On the present RTL it catches
29 of 30 mutants over all modules (96.7%, against a bar of 85%), with two
more proved equivalent, and 20 of 20 in control logic (100%, against 70%),
with eight more proved equivalent. Two runs drew the same mutants and gave
the same verdicts. None of them falls on the shift clamp. Of the three in
``rbt_tile_align.sv``, ``edge`` catches the plane base sum on line 59,
``stream`` catches the load enable on line 57, and the load enable on line 31
is proved equivalent. Most catches come from ``stream`` and ``edge``, and two
from ``random``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Effect at the ports
     - Outcome
   * - ``rbt_tile_delay.sv`` line 16: ``u_scale_pipe.stage[44]``, the output
       of bit 4 of the z scale in ``scale_pipe[2]``, inverted
     - none (see below)
     - stands, equivalent

The check numbers the bits of a delay line from its last register, so bit 44
of the four 24-bit registers is bit 20 of ``scale_pipe[2]``. That register
holds a node's scales in its cycles 6 and 7. The margin and the align shift
take the scales from ``scale_pipe[0]`` and ``scale_pipe[1]``, and the only
reader of ``scale_pipe[2]`` is ``scale_pipe[3]``, which copies it at the end
of cycle 7 for ``exponent_base_8``. The mutant inverts the register's output,
and the register holds through that output, so the stored bit flips in every
cycle without a load. Two cycles after the load at the end of cycle 5 the
output again shows the original bit, and that is the value ``scale_pipe[3]``
takes. Only a second load at the end of cycle 6 could break this, and it
needs beat 0 on the pins in two consecutive cycles, which the interface rules
out by sending beat 1 in the cycle after beat 0.

Three checks in an uncommitted copy support this. A SymbiYosys proof by
k-induction compares ``scale_pipe[3]`` of the delay line with that of a copy
whose ``stage[2]`` output is inverted, both fed by the tile's input registers
and stage valids, in every cycle with ``active[8]`` set. It assumes reset in
the first cycle and no beat 0 twice running, and passes. Without the second
assumption it fails at step 9. The tile bench passes all three runs with the
mutant planted as the check plants it, and fails all three when the bit is
inverted for ``scale_pipe[3]`` alone (387, 364 and 859 mismatches in ``edge``,
``random`` and ``stream``), so the bench does depend on the bit.

Building and running
--------------------

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module rbt_top_tb rtl/*.sv tb/fakeram*.sv tb/rbt_top_tb.sv
   obj_dir/Vrbt_top_tb +test=workload +period_ns=1

A run passes when its last line is ``BENCH PASS``. It stops with ``BENCH
FAIL`` at its cycle limit, after 3,000 cycles without any transfer (4,000 in
``races``), or after 20 errors. In the bench step of ``signoff run
signoff/rbt_top.toml --only lock,design,bench``, with every run going to its
end, the twelve runs take about 15 s together, 4.9 s of it in ``edge``,
4.3 s in ``races`` (about 56,000 cycles, half of them in its last phase),
1.7 s in ``overflow`` and 0.5 s in ``reset``,
against the 40 s that the sign-off command allows.
``python3 tests/gen_top_scenes.py`` rewrites every scene, and
``python3 tests/gen_top_scenes.py RUN`` one of them. ``make scenes-check``
writes every scene into the build folder and fails when a committed
``tests/cases/top_*`` file differs from it or is not written by the
generator.
