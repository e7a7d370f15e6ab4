Krazel-RBT top microarchitecture
================================

The top runs 128 rays over eight fixed-latency tiles. Slot s always runs on
tile s[2:0] as tile ray s[6:3], and traversal lane k serves tiles 2k and 2k+1,
so a lane owns the 32 rays with s[2:1] = k. We name a ray inside its lane by
q = {s[6:3], s[0]}. All ray bookkeeping is in flops except three things that
live in SRAM: the ray record and the deep park (ray state), the stack entries
(one bank a lane) and the nodes (node buffer).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``rbt_top``
     - Port stages (five ``rbt_skid_buffer``), ``rbt_reset_sync``, the feeder,
       the units below, eight tiles ``u_tile0`` to ``u_tile7``, scan wiring,
       and the register that sees a done message leave the leaf port.
   * - ``rbt_sched``
     - Ray table (phase, first, pop, retry, treelet slot, node index for each
       of the 128 rays), start selection (stage A and stage B), bank
       arbitration with read sharing, fill write slots, first-issue reads,
       deferred pops, ray-state look-ups, tmax routing and acknowledges.
   * - ``rbt_trav`` and four ``rbt_trav_lane``
     - Result decode, stack access, next-child selection, treelet look-up,
       depth and consumed count for each ray, the fresh start candidate, the
       deep park register, the leaf queue; ``rbt_trav`` adds the round robin
       of the four leaf queues into the leaf port stage.
   * - ``rbt_leaf_queue``
     - One 44-bit entry (base, leaf mask, order) and one done flag with status
       for each ray of the lane, a round-robin drain into a head register.
   * - ``rbt_treelet``
     - 32-entry tag table (invalid, pending, valid), 8-bit reference counts,
       five look-up ports (four lanes and the ray-state look-up), one
       allocation a cycle, victim choice, four-entry miss queue, fill beat
       sequencing, fill end and retry events.
   * - ``rbt_nodebuf``
     - Eight ``rbt_sram_256x128`` banks, the second-beat read, fill writes.
   * - ``rbt_xbar``
     - One-hot bank select and the launch register of each tile, one offset
       register for each lane and one context register for all tiles.
   * - ``rbt_raystate``
     - Two ``rbt_sram_64x256`` (slot[6] selects, slot[5:0] addresses) and the
       port arbiter.
   * - ``rbt_stack``
     - One ``rbt_sram_256x128`` and one ``rbt_sram_256x64`` as one 192-bit
       word, address {q, depth}.
   * - ``rbt_round_robin``
     - Round-robin pick used by every arbiter.

Node loop
---------

A result is on a tile's ``res_*`` pins in cycle r. The lane takes it as
follows, and without contention the ray's next beat 0 is on the tile's
``node_*`` pins in cycle r+6 on both the descend and the pop path. The loop
cannot be shorter, because a tile starts only on cycles of its own parity.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - r
     - The lane registers the result of the tile that has one (the two tiles
       of a lane never return in one cycle, asserted).
   * - r+1
     - Decode: internal and leaf hits, rank and node index of every child,
       treelet number and its successor, the nearest internal hit. Stack
       access: a descend below depth 8 writes its entry at {q, depth}; a pop
       reads {q, depth-1}. A leaf hit writes the ray's leaf queue entry, and
       the last result sets its done flag.
   * - r+2
     - Next node: the nearest internal hit for a descend, or the
       consumed-th internal hit in entry order of the entry read for a pop.
   * - r+3
     - Treelet look-up, reference counts, allocation. The ray's new state,
       its depth and the fresh candidate register are loaded.
   * - r+4
     - Start: the fresh candidate comes first for its tile; the bank read of
       beat 0 is issued; the lane's update lands in the ray table.
   * - r+5
     - Bank data through the crossbar into the launch register; the lane's
       offset register and the context register are loaded; beat 1 is read.
   * - r+6
     - Beat 0 on ``node_*``; beat 1 follows in r+7.

A descend starts with ``node_load_offset`` = 0, since the tile keeps the
node's offset. A pop loads the offset from the stack entry, and a first issue
loads offset and context from the ray record.

Ray phases
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Phase
     - Meaning
   * - IDLE
     - Slot not in flight.
   * - WRITE
     - Accepted, or parked at depth 8, and waiting for its ray-state write.
   * - LOOKUP
     - Next node address in ray state (new ray's root, deep park). Looked up
       by the ray-state look-up when its retry flag is set.
   * - POPWAIT
     - Next node on its stack, unresolved. Popped again when its retry flag
       is set.
   * - PARKED
     - Holds a reference on a pending slot; woken when that fill ends.
   * - READY
     - Holds a reference on a valid slot. With the pop flag the offset must
       be read from the stack, so the lane pops again before the start.
   * - ISSUED
     - In a lane pipeline, in the ray-state look-up or in a tile.
   * - DONE
     - Done flag set in the leaf queue.
   * - SENT
     - Done message left the port; an acknowledge returns the slot to IDLE.

The first flag is set at accept and cleared at the first start. A ray with a
queued leaf request is not started.

Formats
-------

Stack entry, 192 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:0]
     - node offset
   * - [122:96], [149:123]
     - treelet number of the child base, and that number plus one
   * - [169:150]
     - node index of each child, child base[4:0] plus its rank, 5 bits each
   * - [173:170]
     - carry of each of these additions into the treelet number
   * - [177:174]
     - internal hit mask
   * - [185:178]
     - result order
   * - [187:186]
     - consumed count of the entry below
   * - [191:188]
     - zero

The entry keeps every internal hit, and the consumed count in flops says how
many of them, in entry order, have been taken. A descend that finds its next
treelet resident pushes only when it has two or more internal hits (consumed
count 1); the entry is removed when the count reaches the number of hits.

Ray-state word: the feeder's record ([95:0] origin, [223:96] context,
[255:224] root address) until the first start; a deep park writes the next
node address into [255:224] and zeros below.

Waiting on a miss
-----------------

- A pop that misses leaves its entry where it is and waits as POPWAIT or
  PARKED with the pop flag, and pops again later. Nothing is written.
- A descend that misses below depth 8 has already written its entry with
  every internal hit. The depth is raised with a consumed count of 0, so the
  ray waits as a pop of its own entry. This uses the result's one stack
  access and never raises a false overflow, because a push at depth 8 would
  have overflowed anyway.
- A descend that misses at depth 8 (one internal hit) parks its next node
  address in ray state through the lane's park register. The offset stays in
  the tile, so the start after the fill has ``node_load_offset`` = 0. One node
  of a depth-8 ray is outstanding in each lane at a time, so the park
  register never overflows.

Arbitration
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Resource
     - Rule
   * - Tile start
     - Tile t starts on cycles with cycle[0] = t[0] (cycle[1:0] = t[1:0] at
       ``BOXES_PER_CYCLE`` = 1). The lane's fresh candidate comes first, then
       the stage-A candidate chosen in the last cycle by round robin among the
       tile's ready rays whose bank is not wanted by this cycle's candidates
       and not held by a fill beat.
   * - Node bank
     - Second beat first. A fill beat waiting four cycles blocks new reads on
       its bank and is written when the second beat is done. A start reads a
       bank for the highest-priority tile (rotating), and every tile of that
       cycle that wants the same node takes the same read. A fill beat
       otherwise writes a bank that no candidate of the cycle wants.
   * - Stack port
     - The lane's result of the cycle, then a deferred pop offered by the
       scheduler. A deferred pop that waits 32 cycles holds one start of each
       of the lane's tiles, which frees the port 19 cycles later.
   * - Ray-state port
     - First-issue read (reserved from the stage-A candidate), deep park
       write, look-up read, feeder record write.
   * - First issue
     - One a cycle; tiles of a start cycle take turns (cycle[2:1] = t[2:1]).
   * - Allocation
     - One a cycle, rotating over the five look-up ports; victim not pending,
       count zero, not hit in the same cycle; invalid slots first, then round
       robin.
   * - Leaf port
     - Round robin over the rays of a lane into its head register, then over
       the four lanes. A done message waits for the ray's leaf request.

Collisions
----------

- Leaf results of four lanes in one cycle go to four separate queues.
- A ray's leaf request and done message in one result: both queued, the done
  flag leaves after the request.
- 32 rays with a final leaf request and done message while ``leaf_ready`` is
  low: the done flags are outside the queue.
- Slot replacement under a ready or parked ray: impossible, the reference is
  held from resolution to the node's result. A result whose next node is in
  the same slot drops and takes the reference in one cycle.
- Two look-ups of one absent treelet in one cycle: one allocation, the other
  ray retries at once and finds the tag pending.
- Look-up in the cycle of a fill's last write: it parks and is woken, since
  the wake-up acts two cycles after the write.
- Count reaching zero or fill end while a ray stalls: every ray's retry flag
  is set two cycles after the event, over any clear made up to then.
- Fill write and read on one bank: never in one cycle (asserted).
- Tiles of one parity that want one node: one read.
- tmax update before a ray's first start: held at the port (``tmax_ready``
  falls through the skid buffer) until the first start, so the update reaches
  the tile together with beat 0 at the earliest and is applied on top.
- tmax update and done message in one cycle: both applied.
- Update for a slot not in flight, acknowledge before the done message left:
  dropped.
- Fill beat with no miss outstanding: dropped.

Reset
-----

The internal reset clears the ray table, the tags, counts, victim and miss
queue, the leaf queues and done flags, the depths and consumed counts, the
scheduler's pointers and all valid bits. Data registers and SRAM contents are
not reset.

Differences from the treelet protocol note
------------------------------------------

- A parked ray's next node is kept on its stack below depth 8 (as above) and
  in ray state only at depth 8; the offset is never written to ray state.
- The wake-up acts two cycles after the last fill write and the retry two
  cycles after a count reaches zero, one cycle later than the protocol's
  examples, because the look-up's ray update is registered. Both still reach
  every ray that parked or stalled up to then.
- A result whose next node is in the same slot keeps its reference across the
  result.

Results
-------

Measured in throw-away smoke runs against the reference model (Verilator,
stand-in tile that checks every node beat, offset, context and issue time,
and the landed tile and feeder for end-to-end runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Result to next beat 0, descend and pop, no contention
     - 6 cycles (8 at ``BOXES_PER_CYCLE`` = 1)
   * - Workload scene, each tile in its own bank, treelets resident
     - 4000 node tests per 1000 cycles, no idle start opportunity
   * - Synthesized cells (project flow, tiles as black boxes)
     - 108,742, of which 18,472 flops, 200 clock gates and 23,400 inverters
       and buffers
   * - Worst setup slack of that netlist at SS, ideal clock, no wires
     - 0 ps
