Krazel-RBT interface
====================

The box-test array takes rays from the dispatch unit, walks each one through a
four-wide BVH held as treelets, and returns leaf hits to the primitive tester.
This note gives what is seen at the ports of ``rbt_top`` and ``rbt_tile``, the
formats that cross them, and the outcome wherever two requests meet on one
address or resource. It is the reference for the testbenches and the model.

Every port is synchronous to ``clk`` and sampled on its rising edge. A transfer
on a valid/ready interface takes place in a cycle in which both ``*_valid`` and
``*_ready`` are high. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - Scan chain outputs
   * - ``ray_valid``, ``ray_data``
     - in
     - 1, 264
     - north
     - Ray and configuration packets from the dispatch unit
   * - ``ray_ready``
     - out
     - 1
     - north
     - Ray packet accepted
   * - ``leaf_valid``, ``leaf_data``
     - out
     - 1, 64
     - north
     - Leaf requests and done messages to the primitive tester
   * - ``leaf_ready``
     - in
     - 1
     - north
     - Leaf message accepted
   * - ``tmax_valid``, ``tmax_data``
     - in
     - 1, 40
     - north
     - Closest-hit updates and done acknowledges from the primitive tester
   * - ``tmax_ready``
     - out
     - 1
     - north
     - Update accepted
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 128
     - south
     - Treelet fill beats from the L1
   * - ``fill_ready``
     - out
     - 1
     - south
     - Fill beat accepted
   * - ``miss_valid``, ``miss_data``
     - out
     - 1, 32
     - south
     - Treelet requests to the L1
   * - ``miss_ready``
     - in
     - 1
     - south
     - Treelet request accepted

Ready outputs come from registers. Each input interface lands in registers
behind its pins, with a two-entry skid buffer behind its registered ready. A
beat is taken only in a cycle in which valid and ready are both high. The two output
interfaces (leaf and miss) are driven from registers that load when the
neighbour's ready is high or the register is empty, so ``*_valid`` and
``*_data`` change only after a transfer or while ``*_valid`` is low. Once
``*_valid`` is high it stays high, with the same data, until the transfer
or a reset.

Number formats
--------------

FP32 and FP16 are the IEEE 754 binary32 and binary16 formats. The block
handles them as follows.

- Denormal inputs are read as zero of the same sign. A denormal result is
  flushed to +0.
- FP32 arithmetic rounds to nearest, ties to even. An overflow gives an
  infinity of the result's sign.
- Infinity and NaN are carried through the rebase and end in the align step,
  which flags the axis as saturated (see the tile datapath below). A NaN
  result of the rebase is always 0x7FC00000.
- Zero results follow the IEEE rules for rounding to nearest, so a difference
  is +0 except for -0 minus +0, which is -0.
- A negative value, where the block takes it as +0, is any value with the sign
  bit set, NaN included.

Ray packet
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [31:0], [63:32], [95:64]
     - origin x, y, z
     - FP32
   * - [127:96], [159:128], [191:160]
     - direction x, y, z
     - FP32
   * - [223:192]
     - tmin
     - FP32
   * - [255:224]
     - tmax
     - FP32
   * - [262:256]
     - ray slot (0 to 127)
     -
   * - [263]
     - configuration flag, 0 for a ray
     -

A negative tmin or tmax is taken as +0, because the block keeps both without a
sign. The slot is chosen by the dispatch unit. Slot s always runs on tile
s[2:0], as the ray with index s[6:3] in that tile.

A ray packet for a slot that is still in flight waits in the block's input
buffer until the slot is freed. The dispatch stream is in order, so the
packets behind it wait as well, and ``ray_ready`` falls once the buffer is
full. A slot is in flight from the cycle the block takes the packet from its
input buffer until the cycle the ray's done acknowledge is accepted.

Configuration packet
--------------------

A packet with bit 263 set is a configuration. It is applied to every ray
packet accepted after it, and each ray keeps the configuration that it arrived
with, so a configuration can be sent while rays are in flight.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - root node address
   * - [34:32]
     - slab widening in ulps of the distance format (0 to 7)
   * - [262:35]
     - ignored

After reset the root address is 0 and the widening is 0.

Node address and treelets
-------------------------

A node address is 32 bits: a treelet number in [31:5] and a node index in
[4:0]. A treelet is 32 nodes, sent as 64 fill beats. The node buffer holds 32
treelets.

Node
----

A node is 256 bits, sent as beat 0 (bits [127:0]) and beat 1 (bits [255:128]).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0], [31:16], [47:32]
     - lower corner x, y, z, relative to the parent's lower corner
     - FP16
   * - [55:48], [63:56], [71:64]
     - scale exponent x, y, z
     - signed 8-bit
   * - [79:72]
     - child kinds, child c in [73+2c:72+2c]
     - 0 empty, 1 internal, 2 leaf, 3 empty
   * - [111:80]
     - child base
     - 32-bit
   * - [255:112]
     - child planes, child c in [147+36c:112+36c]
     - six 6-bit unsigned fields

Within a child's 36 bits, the planes are ordered low x, low y, low z, high x,
high y, high z, from the least significant end. A plane value p on axis a lies
at p * 2^scale[a] from the node's lower corner.

The root node's corner is relative to the world origin. An internal child c
has the node address base + r, where r is the number of internal children with
an index below c. The addition is a 32-bit addition and can cross treelets.
A leaf child's primitives are found by the primitive tester from the base and
the leaf hit mask.

Ray context
-----------

The tile holds, for each of its sixteen rays, the ray's reciprocals, tmin,
tmax, widening, current offset and the offset's error bound (see Rebase).
The offset is the ray origin relative to
the lower corner of the node whose children are tested next, as three FP32
values. At the root it is the ray origin.

Reciprocal format
~~~~~~~~~~~~~~~~~

Each axis has a 21-bit reciprocal of the ray direction: sign in [20], exponent
field e in [19:12], mantissa m in [11:0].

- For 1 <= e <= 254 the value is (-1)^sign * (1 + m/4096) * 2^(e-128).
- e = 0 is a zero reciprocal (the direction is infinite, NaN, or so large that
  the reciprocal is below 2^-127).
- e = 255 is an infinite reciprocal (the direction is zero or denormal). The
  sign is the direction's sign.

The reciprocal of a normal direction d is 1/d rounded to a 12-bit mantissa,
to nearest with ties to even. When rounding carries into the exponent the
mantissa becomes 0 and the exponent rises by one. The reciprocal of +-1.0 is
exactly +-1.0 (e = 128, m = 0).

Context word
~~~~~~~~~~~~

The context sent to the tile on a ray's first issue (``node_ctx``) is 128 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [20:0], [41:21], [62:42]
     - reciprocal x, y, z
   * - [93:63]
     - tmin, FP32 without the sign bit
   * - [124:94]
     - tmax, FP32 without the sign bit
   * - [127:125]
     - widening in ulps

Tile datapath
-------------

A node test computes, for each child, whether the ray's interval [tmin, tmax]
overlaps the child's box, with every rounding directed so that the result is
conservative. The results are bit-exact against the reference model, which
follows the steps below.

Rebase
~~~~~~

For each axis, the node's offset is the parent offset minus the node's corner:
``offset - fp32(corner)``, where the FP16 corner is widened to FP32 exactly
(an FP16 denormal reads as zero). The subtraction rounds to nearest even, and
a denormal result is flushed to +0. The node's offset is returned with the
result.

A rounding error is handed down to every node below, so the tile keeps, for
each ray and axis, a bound B on the error of the ray's offsets. A first issue
sets B to zero. Each result adds half an ulp of the exact difference when the
subtraction rounds, which is 2^(E - 151) for a difference with biased exponent
E, and the sum rounds up to the next value that B can hold. B is a 12-bit code
with an exponent b in [11:4] and a fraction f in [3:0]. It is zero for b = 0,
(1 + f/16) * 2^(b - 151) for b from 1 to 254, and unbounded for b = 255, which
a sum of 2^104 or more gives.

Every node test takes the ray's B as the error of its parent offset, whether
the offset comes from the context or from ``node_offset``. An offset loaded
from ``node_offset`` is one that the tile returned for the same ray, and B
never falls, so B covers it as well. B therefore grows with every node the
ray visits, not only with the node's ancestors.

Align
~~~~~

The offset is moved into the node's frame, in units of 2^scale, as a signed
fixed-point value n with 8 fraction bits:
``n = floor(offset * 2^(8 - scale))``, rounded toward minus infinity. The range
is -2^20 <= n <= 2^20 - 1. A value outside it, or an infinite or NaN offset,
saturates the axis. Saturation of any axis makes the node report every
non-empty child as hit, in index order (mask of non-empty kinds, order 0, 1, 2,
3), because clamped slabs move by different amounts and could otherwise miss a
real hit.

Plane distances
~~~~~~~~~~~~~~~

In units of 2^-8 of the node frame, the node's offset lies in [n, n + 1). The
exact origin differs from it by the node's own rebase error, at most 1/16 of a
unit because an offset inside the align range is below 2^(12 + scale), and by
the error inherited from the parent offset, at most B * 2^(8 - scale) units.
The margin U covers the latter. U is 0 for a zero B and otherwise 2^j, with
``j = max(0, b + (f != 0) - 143 - scale)``, which is B * 2^(8 - scale) rounded
up to a power of two. A U of 2^14 or more, or an unbounded B, saturates the
axis as in the align step.

Every plane distance is therefore taken 2 + U units farther in the
conservative direction before the multiply. With the plane value p on the
axis, and s the reciprocal's sign (+1 or -1):

- near plane: the low plane if the reciprocal is positive, else the high one,
  with ``dn = 256 * p - n - (2 + U) * s``;
- far plane: the other one, with ``df = 256 * p - n + (2 + U) * s``.

Both are integers in units of 2^-8 of the node frame, and fit in 22 bits
signed.

Distance format
~~~~~~~~~~~~~~~

Distances along the ray are compared as 26-bit signed keys. The magnitude code
is 25 bits, ``{E[9:0], F[14:0]}``, and means (1 + F/2^15) * 2^(E-512) for
E >= 1. Code 0 is zero and code 2^25 - 1 is infinity. The key is the
magnitude code for a positive value and its negative for a negative one. Keys
order exactly as the values they stand for, and one ulp is a step of 1 in the
key.

Products
~~~~~~~~

For each child, axis and plane (twelve products per child pair), the distance
is ``t = d * r * 2^scale / 256``, with d the plane distance and r the
reciprocal. The magnitude ``|d| * (4096 + m)`` is exact, then normalized and
rounded to the 15-bit fraction of the distance format: a near product toward
minus infinity, a far product toward plus infinity. The sign is the sign of d
times the sign of r. A zero d gives key 0.

A zero reciprocal stands for any value from 0 to 2^-127 with its sign. Its
near products are key 0. A far product whose sign is positive is taken at
2^-127 (e = 1, m = 0) and rounded as above, and a negative or zero one is
key 0. For an infinite reciprocal the product is infinity with the sign of d
times the sign of r, and a zero d gives minus infinity as a near product and
plus infinity as a far product.

The reciprocal itself may be off from 1/d by 2^-13 of its value, which is up
to 8 steps of a product's key. So every product key then moves 8 steps further
in the conservative direction, a near key down and a far key up, saturating at
plus and minus (2^25 - 1).

Widening and the slab test
~~~~~~~~~~~~~~~~~~~~~~~~~~

With w the ray's widening, each near key is lowered by w and each far key is
raised by w, saturating at plus and minus (2^25 - 1). tmin is converted to a
key rounding toward minus infinity, and tmax toward plus infinity (a NaN or an
infinity gives 2^25 - 1, and a denormal gives 0). Then:

- entry = the largest of the three near keys and the tmin key;
- exit = the smallest of the three far keys and the tmax key;
- the child is hit when it is not empty and entry <= exit.

Sort
~~~~

The result order lists the four child indices, the hit children first by
increasing entry key, ties by lower index, then the other children in index
order. The nearest child is in ``res_order[1:0]``.

Traversal
---------

Each node result is handled as follows, in the top's traversal lane.

1. If any leaf child is hit, a leaf request is queued with the ray slot, the
   node's base, the leaf hit mask and the result order.
2. If any internal child is hit, the nearest one is the ray's next node. The
   other hit internal children, in entry order, are pushed as one stack entry
   with the node's offset and child references. If the ray's stack already
   holds eight entries and a push is needed, the ray ends with the overflow
   status instead, and no further node is tested.
3. If no internal child is hit, the ray pops: the next child of the top stack
   entry becomes the next node, with that entry's offset, and the entry is
   removed once its last child is taken. With an empty stack the ray ends with
   the normal status.

Every ray starts with an empty stack, whatever the slot's previous ray left
there, including a ray that ended with the overflow status. A ray's done
message follows its last leaf request. Each ray's leaf requests
leave in the order of its node results. Messages of different rays can be in
any order. The delay from a node's result to its leaf request is not fixed.

A ray that waits on a treelet miss keeps its next node without taking a stack
entry of its own, so a miss never changes a ray's messages and never causes an
overflow.

Leaf port
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Leaf request
     - Done message
   * - [6:0]
     - ray slot
     - ray slot
   * - [7]
     - 0
     - 1
   * - [39:8]
     - node's child base
     - [8] status: 0 normal, 1 stack overflow; [39:9] zero
   * - [43:40]
     - leaf hit mask
     - zero
   * - [51:44]
     - result order
     - zero
   * - [63:52]
     - zero
     - zero

The block keeps working with ``leaf_ready`` held low for any time. Rays whose
messages cannot leave stop issuing nodes, and resume when the port drains.

tmax port
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - new tmax, FP32 (ignored in an acknowledge)
   * - [38:32]
     - ray slot
   * - [39]
     - 1 for a done acknowledge

An update for a ray whose first node has not yet been granted its start
waits at the head of the port, and so do the words behind it, until that start
is granted, because the tile holds no context for the ray before then.
``tmax_ready`` falls once the port's two registers are full. The waiting
update holds one of the two registers, so one more word is taken behind it.
An acknowledge,
or an update for a slot that is not in flight, is taken as soon as it reaches
the head of the port. An update sets the
ray's tmax to the smaller of the held value and the new one
(a negative value is taken as +0). NaN counts as above infinity, so a held
NaN is replaced by any update and a NaN update changes nothing. An update
taken at edge e, with no word ahead of it and its ray already started, is on
the tile's pins in the next cycle, and every node whose beat 0 reaches the
tile one cycle after that, or later, uses it. A node already in the tile may
still use the older value. One node test uses one tmax value for all
four children. An update for a slot that is not in flight
is dropped. An update that arrives before the block has taken its ray's
packet from the input buffer is therefore dropped, and one that arrives after
is applied. The primitive tester cannot see which, so it sends updates only
for rays from which it has received a message.

The primitive tester sends one done acknowledge for each done message, after
the ray's last update. The acknowledge frees the slot. An acknowledge for a
slot that has not sent its done message is dropped. An update and a done
message in the same cycle for one ray are both applied, because the ray is
still in flight until its acknowledge.

Miss and fill ports
-------------------

A miss request asks for one treelet: ``miss_data[26:0]`` is the treelet number
and [31:27] are zero. At most four requests are outstanding. The L1 returns
each treelet as 64 fill beats, in request order, with beat 2i + b holding beat
b of node i. Beats carry no tag, so the order rule is binding.

The node buffer has four bank pairs. Beat 0 of node i is held in the even
bank and beat 1 in the odd bank of pair i[2:1], and a node read uses the even
bank in its first cycle and the odd bank in its second. Behind the port's two
registers the fill beats wait in two entries, one for beat 0 and one for beat
1 of a node. An entry takes the next beat of its kind once its last one is
written, so with idle banks the port takes one beat a cycle. The first beat of
a treelet is taken only after every beat of the treelet before it is written.
``fill_ready`` falls once the port's two registers hold beats that wait for an
entry.

A beat is written into its bank in a cycle in which that bank reads no node.
From the fifth cycle that a beat waits in its entry, its bank pair starts no
node read until the beat is written. Beat 0 is therefore written at the
latest in its fifth cycle in the entry, and beat 1 in its sixth, because the
odd bank still reads the second beat of a node started before the hold. A
treelet becomes visible to the rays when all 64 of its beats are written. A
slot that is being filled has no readers, so a fill write and a read never
meet on one slot.

Reset
-----

``rst_n`` is registered twice inside the block. The port stages take a copy
of the reset that is asserted one edge ahead of the internal reset of the
logic behind them and released at the same edge. Reset clears every ray slot,
the configuration, the treelet tags, the stacks' depths, the leaf queues and
the miss queue.

The edges below are rising edges of ``clk``. Edge j is the first at which
``rst_n`` is sampled low, and edge k the first at which it is sampled high
again, so k is j+1 for a pulse of one cycle.

- The port stages are cleared at edge j+1 and the rest of the block at edge
  j+2. A transfer at edge j or j+1 still takes place at the pins, but the
  block drops what it took and forgets what it sent, so such a transfer is
  void.
- Every ready output and every valid output is low at each edge from j+2 to
  k+2, so no port accepts a transfer while the logic behind it is in reset.
- ``ray_ready``, ``tmax_ready`` and ``fill_ready`` are high at edge k+3, and
  a transfer offered at that edge is accepted. ``leaf_valid`` and
  ``miss_valid`` stay low until the block has a message to send.

The neighbours must follow three rules, because the block cannot tell a
stale response.

- The L1 cancels every treelet request that it took at or before edge j+1
  and sends no beat for it after that edge.
- The primitive tester discards every leaf request and done message that it
  took at or before edge j+1 and sends no update or acknowledge for them
  after that edge.
- The dispatch unit sends a ray taken at edge j or j+1 again after reset.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and the top's synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - Two scan chains
   * - ``node_valid``
     - in
     - 1
     - A node beat is present
   * - ``node_beat``
     - in
     - 1
     - 0 for beat 0, 1 for beat 1, which always follows in the next cycle
   * - ``node_slot``
     - in
     - 4
     - The ray's index in the tile (slot bits [6:3])
   * - ``node_data``
     - in
     - 128
     - The beat
   * - ``node_first``
     - in
     - 1
     - With beat 0: the ray's first issue, write the context from ``node_ctx``
   * - ``node_load_offset``
     - in
     - 1
     - With beat 0: use ``node_offset`` as the parent offset
   * - ``node_offset``
     - in
     - 96
     - Parent offset, three FP32 values, x in [31:0]
   * - ``node_ctx``
     - in
     - 128
     - Context word
   * - ``tmax_valid``, ``tmax_slot``, ``tmax_value``
     - in
     - 1, 4, 31
     - tmax update for one of the tile's rays
   * - ``res_valid``
     - out
     - 1
     - A node result
   * - ``res_slot``
     - out
     - 4
     - The ray's index in the tile
   * - ``res_hit``
     - out
     - 4
     - Child hit mask
   * - ``res_order``
     - out
     - 8
     - Children by entry distance, nearest in [1:0]
   * - ``res_refs``
     - out
     - 40
     - The node's bits [111:72], passed through
   * - ``res_offset``
     - out
     - 96
     - The node's offset

The tile is a fixed-latency pipeline with no stall. A result appears on
``res_*`` exactly 16 cycles after its beat 0 was on ``node_*``. At
``BOXES_PER_CYCLE`` = 2 a new node can start every second cycle, and at 1
every fourth cycle.

The offset used by a node test is ``node_offset`` when ``node_load_offset`` or
``node_first`` is set, and otherwise the context's current offset, which each
result overwrites with the node's offset. The top starts a ray's next node at
least 6 cycles after its result, and the tile sees the new offset from then
on. A first issue writes the whole context from ``node_ctx`` and
``node_offset``. A tmax update in the same cycle as a first issue for the same
ray is applied on top of it, so the entry keeps the smaller tmax.

A tmax update on the tile's pins in cycle t is seen by every node whose beat 0
is on the pins in cycle t + 1 or later. A node whose beat 0 came in the seven
cycles before may use either value.

While the tile's ``rst_n`` is low, nodes in flight are dropped, inputs are
ignored and ``res_valid`` is low from the cycle after reset is first sampled.
A node can start in the first cycle after reset. The ``res_*`` fields other
than ``res_valid`` carry no meaning while ``res_valid`` is low.
