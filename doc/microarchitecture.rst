Krazel-RBT top microarchitecture
================================

The top runs 128 rays over eight fixed-latency tiles. Slot s always runs on
tile s[2:0] as tile ray s[6:3], and traversal lane k serves tiles 2k and 2k+1,
so a lane owns the 32 rays with s[2:1] = k. We name a ray inside its lane by
q = {s[6:3], s[0]}. All ray bookkeeping is in flops except three things that
live in SRAM: the ray record and the deep park (ray state), the stack entries
(one bank a lane) and the nodes (node buffer).

The spine is built in four row bands, and the logic follows them. Band k
holds lane k, its scheduler band with the table of its 32 rays, its copy of
the treelet tags, stack bank k, node bank pair k and the launch registers of
tiles 2k and 2k+1. The feeder, ray state, the slot table and the tmax routing
sit at the north end, and the treelet manager with the miss and fill logic at
the south end. Every path in the node loop stays inside a band except the
bank request and the bank data, which cross the spine once each, from flops.
Everything between a band and an end of the spine is registered at both ends
and takes extra cycles, which only the miss, fill, first issue, tmax and done
paths see.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``rbt_top``
     - Port stages (five ``rbt_skid_buffer``), ``rbt_reset_sync``, the feeder,
       the units below, four scheduler bands, eight tiles ``u_tile0`` to
       ``u_tile7``, scan wiring, and the register that sees a done message
       leave the leaf port.
   * - ``rbt_sched``
     - North end: slot table (busy, sent, unstarted for each of the 128
       slots), tmax routing and acknowledges, the first issue read register,
       the ray-state look-up engine, and the registers that carry accept,
       record and refused look-up events to the bands.
   * - ``rbt_sched_band`` (four)
     - Ray table of one lane (phase, first, pop, retry, treelet slot, node
       index), the start request, stage A, the first issue pick, deferred
       pops, the look-up offer, grants and lost starts. Its own copy of the
       cycle count.
   * - ``rbt_trav`` and four ``rbt_trav_lane``
     - Result decode, stack access, next-child selection, the look-up in the
       lane's tag copy, depth and consumed count for each ray, the candidate
       for the next start, the deep park register, the leaf queue; ``rbt_trav``
       adds a four-message buffer ahead of the leaf port stage.
   * - ``rbt_leaf_queue``
     - One 44-bit entry (base, leaf mask, order) and one done flag with status
       for each ray of the lane, a round-robin drain into a head register.
   * - ``rbt_treelet``
     - Tag table (invalid, pending, valid), 8-bit reference counts, the
       updates of the lane copies, one miss request served a cycle, the hide
       before a valid slot is reused, four-entry miss queue, two fill entries,
       fill end, wake-up and retry events.
   * - ``rbt_nodebuf``
     - Four bank pairs of two ``rbt_sram_256x128`` each. The pair resolves the
       start requests of the cycle, reads beat 1 in its odd bank, and writes
       fill beats into idle banks.
   * - ``rbt_xbar``
     - Bank select and the launch register of each tile, one offset register
       for each lane and one context register for all tiles.
   * - ``rbt_raystate``
     - Two ``rbt_sram_64x256`` (slot[6] selects, slot[5:0] addresses), one
       park entry for each lane, and the port arbiter.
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
At ``BOXES_PER_CYCLE`` = 1 a tile starts every fourth cycle, so the lane
holds each result two cycles before its result register, every step below
comes two cycles later, and beat 0 is on the pins in cycle r+8.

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
       The tags of the lane's copy are matched against both treelet numbers
       of the entry, or the descend's one. Both results and the child's
       choice between them are registered.
   * - r+3
     - Look-up: the chosen match with the copy's pending and valid bits. The
       choice comes after the register because the child is known only late
       in r+2, from the stack read. The ray's
       new state and depth are registered, and so are its reference and, on
       a miss, its request to the treelet manager. The scheduler band chooses
       the start request of r+4 from the look-up's answer and stage A, and
       registers it.
   * - r+4
     - Start: the request leaves the band, the bank pair resolves it and
       reads beat 0 in its even bank; the ray becomes ISSUED and the lane's
       update lands in the ray table.
   * - r+5
     - Bank data through the crossbar into the launch register; the pair's
       grant reaches the band and qualifies ``node_valid``; the lane's offset
       register and the context register are loaded; beat 1 is read in the
       odd bank.
   * - r+6
     - Beat 0 on ``node_*``; beat 1 follows in r+7. The band registers the
       grant for the lane, which commits a pop's consumed count, or returns
       a refused ray to READY.

A descend starts with ``node_load_offset`` = 0, since the tile keeps the
node's offset. A pop loads the offset from the stack entry, and a first issue
loads offset and context from the ray record.

Ray phases
----------

Each band keeps the phase of its 32 rays.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Phase
     - Meaning
   * - IDLE
     - Slot not in flight, or the ray's done flag is set.
   * - WRITE
     - Accepted, or parked at depth 8, and waiting for its ray-state write.
   * - LOOKUP
     - Next node address in ray state (new ray's root, deep park). Offered to
       the look-up engine when its retry flag is set.
   * - POPWAIT
     - Next node on its stack, unresolved. Popped again when its retry flag
       is set.
   * - PARKED
     - Holds a reference on a pending slot; woken when that fill ends.
   * - READY
     - Holds a reference on a valid slot. With the pop flag the offset must
       be read from the stack, so the lane pops again before the start. That
       pop takes no new reference and is resolved on the slot the ray holds,
       even while a hide shows the slot invalid in the lane's copy.
   * - ISSUED
     - Requested for a start, or in a lane pipeline, in the ray-state
       look-up or in a tile.

The first flag is set at accept, cleared at the start request and set again
if the start is refused. A ray with a queued leaf request is not started.

The north slot table keeps what the ports need: busy from accept to
acknowledge (``slot_busy`` for the feeder), sent once the done message has
left, and unstarted until the band reports a granted first issue.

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

Node i of the treelet in slot s lives in bank pair p = i[2:1] at row
{s, i[4:3], i[0]}, with beat 0 in bank 2p and beat 1 in bank 2p+1. A start
reads beat 0 and the pair reads beat 1 in the next cycle, so the starts of
one parity never meet the second beats of the other.

Ray-state word: the feeder's record ([95:0] origin, [223:96] context,
[255:224] root address) until the first start; a deep park writes the next
node address into [255:224] and zeros below.

Tag copies
----------

Each lane looks up its rays' next treelets in its own copy of the tag table
(tag, pending, valid for each of the 32 slots). The treelet manager sends
every change to all four copies through two registers, so a copy follows the
table two cycles late:

- an allocation writes the tag and marks it pending;
- a fill end marks it valid;
- a hide marks a valid slot invalid, and a show undoes the hide.

The tags are matched a cycle ahead of the look-up, and a slot whose tag the
copy rewrites at the end of that cycle is left out, so the look-up sees the
copy as it is in its own cycle. A hit takes a reference, which reaches the
counts through two registers. A miss in the copy is registered as a request
to the manager, and the ray waits as on a failed look-up with its retry flag
clear.

The manager chooses one request a cycle in turn over the four lanes and the
ray-state look-up, and serves it in the next cycle:

- if the table holds the treelet, the copies are about to show it;
- if an invalid slot is free, it is allocated at once;
- if only a valid slot without references is free, it is hidden first. The
  hide reaches the copies two cycles later, and a reference taken by a
  look-up in the meantime reaches the counts two cycles after that. After
  ``HIDE_CYCLES`` = 4 cycles (3 is the least that is safe) the slot is
  allocated if its count is still zero, or shown again. Requests that arrive
  during a hide are dropped. At the hide's end the ray-state look-up of that
  cycle is compared with the hidden slot's tag alone, from a copy of the
  look-up loaded only while the hide is on, rather than through the whole
  table's match; the two agree there, which an assertion in the RTL checks.

A served or dropped request is followed by a retry event, which the lanes see
after the copies hold the answer. A request that finds neither a free slot
nor room in the miss queue waits for the next count release or fill end.

Fill end and release timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We count from the manager's event cycle. For a fill that is cycle F, in which
the bank reports the last beat written (``fill_last``) and at whose end the
table marks the slot valid. For a release it is the first cycle in which a
count reads zero. Every later step passes through registers, and a ray table
entry changes at the end of the cycle named.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - F
     - Last beat written. The table shows the slot valid from F+1.
   * - F+1
     - The retry event and the copy update leave the manager.
   * - F+2
     - Every band sets the retry flag of each of its rays. Every lane copy
       marks the slot valid.
   * - F+3
     - A look-up in a copy sees the slot valid. The manager's ``wake_valid``
       is high.
   * - F+4
     - The band's wake register is high, and every PARKED ray on the slot
       becomes READY.

A release sets the retry flags in the same way, at the end of the second
cycle after the event. A look-up in F+2 is the last that sees the slot
pending. Its PARKED update lands at the end of F+3, so the band's wake-up
in F+4 finds it, with no cycle to spare. A probe that printed these signals
in an uncommitted copy of the top-level testbench saw this order for the
last fill of ``overflow`` and for the retries after count releases in
``random``. It also saw a look-up in F+2 woken in F+4, once each in
``config``, ``overflow`` and ``fill_starve``.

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
  register and its entry at the ray-state port never overflow.

Arbitration
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Resource
     - Rule
   * - Tile start
     - Tile t starts on cycles with cycle[0] = t[0] (cycle[1:0] = t[1:0] at
       ``BOXES_PER_CYCLE`` = 1). The request is registered a cycle ahead. The
       lane's candidate comes first, then the stage-A candidate: the first
       issue offered for the tile, or a ready ray by round robin. A first
       issue, or a stage-A candidate passed over seven times in a row, goes
       ahead of the lane's candidate, so that a tile busy with lane
       candidates still starts new rays. Stage A picks for both of the
       band's tiles side by side, and the cycle count chooses between the
       two results.
   * - Bank pair
     - One read of the even bank a cycle, for the band with the highest
       rotating priority, and every band of that cycle that wants the same
       node takes the same read. A refused start returns the ray to READY
       two cycles later.
   * - Fill write
     - Even beats into even banks and odd beats into odd banks, each from its
       own entry, in a cycle in which the bank reads nothing. A beat that has
       waited four cycles holds new reads off its pair until it is written.
   * - Stack port
     - The lane's result of the cycle, then a deferred pop offered by the
       band. A deferred pop that waits 32 cycles holds one start of each of
       the lane's tiles, which frees the port 19 cycles later (21 at
       ``BOXES_PER_CYCLE`` = 1).
   * - Ray-state port
     - First issue read, deep park write, look-up read, feeder record write.
   * - First issue
     - One a cycle; tiles take turns (cycle[2:1] = t[2:1]), and the band picks
       the ray two cycles ahead of the start.
   * - Look-up offer
     - One band a cycle in turn (cycle[1:0] = k), from a register.
   * - Miss request
     - One a cycle, rotating over the four lanes and the ray-state look-up.
   * - Leaf port
     - Round robin over the rays of a lane into its head register. A lane
       hands its head to the buffer ahead of the port stage in a cycle that
       the buffer promised to it two cycles before, one lane a cycle in turn,
       while the buffer holds at most two messages. A done message waits for
       the ray's leaf request.

Collisions
----------

- Leaf results of four lanes in one cycle go to four separate queues.
- A ray's leaf request and done message in one result: both queued, the done
  flag leaves after the request.
- 32 rays with a final leaf request and done message while ``leaf_ready`` is
  low: the done flags are outside the queue.
- Slot replacement under a ready or parked ray: impossible, the reference is
  held from resolution to the node's result, and a valid slot is given away
  only after a hide with no reference arriving.
- A result whose next node is in the same slot drops and takes the reference
  in one cycle.
- Two misses on one absent treelet: one allocation, the other request finds
  the tag in the table and its ray retries.
- Look-up in a copy that still shows a finished fill as pending: the ray
  parks and is woken, since the wake-up acts four cycles after the fill end
  and the copy changes two cycles after it (Fill end and release timing).
- Count reaching zero or fill end while a ray stalls: every ray's retry flag
  is set two cycles after the event, over any clear made up to then.
- Fill write and read on one bank: never in one cycle, the bank decides
  (asserted).
- Tiles of one parity that want one node: one read.
- Start refused at the pair: the ray returns to READY with its first flag.
- tmax update before a ray's first start: held at the port (``tmax_ready``
  falls through the skid buffer) until the band reports the first issue
  granted, so the update reaches the tile after beat 0 and is applied on top.
- tmax update and done message in one cycle: both applied.
- Update for a slot not in flight, acknowledge before the done message left:
  dropped.
- Fill beat with no miss outstanding: dropped.

Reset
-----

The internal reset clears the ray tables, the slot table, the tags, counts,
lane copies, victim, hide and miss queue, the fill entries, the leaf queues
and done flags, the depths and consumed counts, the scheduler's pointers and
cycle counts, and all valid bits. Data registers and SRAM contents are not
reset. The five port stages take an early copy of the reset from a third
register in ``rbt_reset_sync``, which falls with the synchronizer's first
stage and rises with its second, so their ready and valid registers clear one
edge ahead of the logic behind them (edges in the interface note, Reset).

Differences from the treelet protocol note
------------------------------------------

- A parked ray's next node is kept on its stack below depth 8 (as above) and
  in ray state only at depth 8; the offset is never written to ray state.
- Lanes resolve look-ups in their own copies of the tag table. A miss is not
  allocated in the look-up cycle; it becomes a request to the manager, and
  the ray waits for the retry event that follows the request. The ray that
  caused an allocation takes its reference when it looks up again.
- A valid slot is reused only after it has been hidden from every copy for
  ``HIDE_CYCLES`` cycles.
- The wake-up acts four cycles after the fill end and the retry two cycles
  after a count first reads zero, later than the protocol's examples,
  because the copies and the ray tables see both through registers. Both
  still reach every ray that parked or stalled up to then.
- A result whose next node is in the same slot keeps its reference across the
  result.

The Murphi model ``formal/treelet_pipeline.m`` (``make model``) follows these
rules with two rays, two slots, three treelets and one bank pair. Its look-up
outcome reaches the ray table a cycle after the look-up, through the lane's
update register, and its wake-up and retry pass through the bands' registers,
so its wake-up acts in F+4 (``WAKE_DELAY`` = 4) and its retry flags are set
in F+2 and two cycles after a release, as above. On these paths only the
victim choice comes sooner than in the RTL. A slot is free for a request
served in the first cycle its count reads zero, where the RTL's candidate
and victim registers make that two cycles later. Run by hand with the commands
of ``make model`` and two threads, the model passes with 598,768 states in
63 s. It fails with ``HIDE_CYCLES`` = 2 (a slot is replaced while
referenced) and with ``WAKE_DELAY`` = 3 (a parked ray is never woken), and
passes with ``HIDE_CYCLES`` = 3.

Results
-------

The rates are from the bench step of ``signoff run signoff/rbt_top.toml
--only lock,design,bench`` on this RTL, where every run drives the whole top
with its eight tiles. The loop figures are the result-to-beat-0 times counted
over the workload scene for the run record of the band-local scheduling
rework, and the cell count is from ``make top-place`` (variant loop6d).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Result to next beat 0, descend and pop, no contention
     - 6 cycles (26,853 nodes), 8 to 14 cycles for 22 nodes under contention
   * - Workload scene, each tile's nodes at index[2:0] = t, treelets resident
     - 4000 node tests per 1000 cycles (26,682 in 6,669 cycles), no idle start
       opportunity
   * - Random scene
     - 2642 node tests per 1000 cycles (5,015 in 1,898 cycles)
   * - Synthesized cells (project flow, tiles as black boxes)
     - 120,303, of which 25,013 flops

At ``BOXES_PER_CYCLE`` = 1 the start cycles give 8 cycles from a result to the
next beat 0 on both paths. No run of the sign-off bench uses that setting.
The top-level testbench built with it passes its twelve runs, with 2020 node
tests per 1000 cycles in the workload scene and 1738 in the random scene.
