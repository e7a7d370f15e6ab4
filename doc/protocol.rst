Krazel-RBT treelet protocol
===========================

The treelet manager (``rbt_treelet``) decides which treelets of the BVH are
held in the node buffer and which rays may read them. The buffer holds 32
treelets, one in each slot. A tag table maps a treelet number to a slot, with
each slot invalid, pending (miss requested or queued, fill not finished) or
valid, and a reference count per slot. Misses go to the L1 over the miss port,
and the L1 returns whole treelets of 64 beats over the fill port. The
protocol is model-checked in Murphi with rumur, in two models.

Normal operation
----------------

A ray's next node comes from the feeder (the root), from a lane (the nearest
internal hit) or from a pop. The manager resolves the node's treelet:

- On a valid tag the ray takes a reference on the slot and becomes ready to
  issue.
- On a pending tag the ray takes a reference and parks on the slot.
- On no tag the manager allocates a victim, a slot that is not pending and
  has a count of zero. The slot becomes pending with the new tag, the ray
  takes a reference, a miss request is queued and the ray parks.

The reference is held from resolution until that node's result returns from
the tile, so a ray holds at most one reference, and a ray that is ready but
not yet issued keeps its treelet. A slot is replaced only at a count of zero.
A parked ray's next node never takes a stack entry of its own, so a miss
cannot overflow the stack. Below depth 8 the node is recovered from the entry
that its descend writes in any case, and at depth 8 it is kept in the ray's
ray-state word (the microarchitecture note gives the details).

Miss requests leave in queue order, and at most four misses are outstanding.
A miss counts against the four from its allocation until the last beat of its
fill is written. The L1 returns fills whole and in request order. Beats carry
no tag, so each beat is written into the slot of the oldest outstanding miss,
in arrival order. When the last beat is written the tag becomes valid and
every ray parked on the slot becomes ready. Its reference is already held, so
the wake-up reads nothing from the tag table.

A fill beat is written into its bank in a cycle in which no node read uses
that bank. A node read holds its bank for two cycles. A beat that has waited
four cycles takes priority, and the scheduler starts no new read on that bank
until the beat is written. A beat is therefore written at most five cycles
after it reaches the fill write register (four cycles of waiting and one for
the second beat of a read already under way).

A ray ends with a done message after its last leaf request. The primitive
tester acknowledges it after the ray's last tmax update, and only then is the
ray slot free for a new ray. The ray is in flight from its packet until that
acknowledge, so an update that arrives after the done message still belongs
to it. An update for a slot that is not in flight is dropped.

Retry and reset
---------------

A ray that finds no victim, or a full miss queue, parks unresolved. It holds
no reference and looks up again when a count reaches zero or a fill ends
(rule D2 below).

``rst_n`` is registered twice in the block. The L1 and the primitive tester
see it at once. On assertion the L1 cancels every request still owed and the
tester drops every update and acknowledge it owes. Both discard every request
that the block sends until its internal reset has taken effect. The internal
reset clears the tag table, the counts, the miss queue and the rays, and the
block accepts nothing while its logic is in reset (Krazel-RBT interface note,
Reset).

Decisions
---------

The rules above leave the following open or do not hold as first stated. We
chose the smallest rule that the models accept. Each rule names the
counterexample that shows why it is needed.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - No.
     - Rule
     - Case
   * - D1
     - The reference is taken at resolution, also on a pending tag, and held
       while the ray is parked and ready. The wake-up only sets the ray's
       ready state. A reference taken at issue or at wake-up lets the slot be
       replaced under a ready ray.
     - M6, P8
   * - D2
     - An unresolved ray looks up again only when its retry flag is set. Any
       count that reaches zero and any fill end set the flag of every
       unresolved ray, including a ray that stalls in the same cycle as the
       event. The event may be applied one cycle late, provided it then
       reaches every ray that stalled up to the event's cycle.
     - M5, P6
   * - D3
     - At most one allocation is made in a cycle. A lookup that misses while
       another lookup of the same cycle allocates parks unresolved with its
       retry flag already set, and looks up again in the next cycle. If it
       wants the same treelet it then finds the tag pending.
     - P4, P5
   * - D4
     - The victim must be not pending, have a count of zero at the start of
       the cycle, and not be hit by any lookup of the same cycle. A count
       that drops to zero in the cycle does not make the slot a victim until
       the next cycle, and D2 sends a retry.
     - P2
   * - D5
     - The tag becomes valid when the last beat is written into its bank, not
       when it is taken from the port. Beats of a fill are written in arrival
       order, so the last write means every beat is in place.
     - P1
   * - D6
     - A lookup that meets the cycle of the last beat's write must end ready.
       Either the lookup sees the slot as valid in that cycle, or the wake-up
       is applied one cycle later to every ray parked on the slot by then.
     - P3
   * - D7
     - On ``rst_n`` the primitive tester drops every tmax update and done
       acknowledge that it still owes, in the same way as the L1 cancels its
       fills. The interface note states both.
     - M3
   * - D8
     - A tmax update for a ray that has sent its done message but is not yet
       acknowledged is applied to that ray. The tester acknowledges after the
       last update on the same port, and the port keeps order.
     - M4
   * - D9
     - In the models, a message that the receiver does not expect (a fill
       beat with no miss outstanding, an acknowledge for a ray that has not
       finished, a second done message) is an error, because the protocol
       never produces one. The block itself drops a stray update or
       acknowledge, as the interface note says.
     - M1 fails on such an error

The lane drops its reference at a node result and looks up the next node one
cycle later. A ray that stays in the same treelet can therefore lose its slot
in between, which costs a refill but never gives wrong data. An RTL that keeps
the reference for a next node in the same treelet closes that window and
stays inside the checked behaviour.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``formal/treelet_messages.m``
     - ``formal/treelet_pipeline.m``
   * - Level
     - Messages between rays, treelet manager, miss port, L1 and primitive
       tester, one atomic step at a time
     - Scheduler and fill pipeline, one rule per clock edge
   * - Sizes
     - 4 rays, 3 slots, 4 treelets, 2 misses outstanding, fills of 2 beats
     - 3 rays on 2 tiles, 2 slots, 3 treelets, 2 misses, 2 banks, fills of 4
       beats (node n in bank n, two beats a node)
   * - Contents
     - Lookup, allocation, references, miss queue and miss port, L1 with
       owed fills, fill beats, wake-up, retry, done message, acknowledge and
       late tmax update, reset with its two-cycle window
     - Bank occupancy, parity of tile starts, fill write register with its
       wait count and priority, tag table, counts, allocation, wake-up and
       retry, with every same-cycle path written out
   * - Leaves out
     - Cycle timing, the stack, pops, configuration, node contents and tmax
       values (only the ray that an update reaches is tracked), leaf requests
       before a ray's last node, back-pressure on the ray port
     - Reset, the miss port handshake (the L1 may start a fill any cycle after
       the allocation), the two-entry skid buffer in front of the fill write
       register, a read shared by several tiles, keeping a reference across
       results in one treelet, victim policies other than the lowest free slot

Rays, slots and treelets are scalarsets in the message model, so any victim
policy is covered there. The pipeline model ties ray r to tile r mod 2 and
beat b to bank b/2, so only treelets are symmetric. The tile returns its result
a fixed time after the node's second beat. With one tile of each parity at
most one result arrives in a cycle, but several lookups can still meet in one
cycle, because rays may be dispatched between any two clock edges. That
stands for lookups from several lanes and the feeder in one cycle. Every
unused field is undefined (an idle ray's treelet, bank and slot, a free queue
entry, an empty fill register), which keeps the state count down.

The message model sizes are the smallest that give every resolution outcome
with two fills outstanding. With 4 rays and 3 slots, three rays can hold every slot while the
fourth misses, and with 3 slots and 2 misses the queue can be full while a
victim is free. The pipeline model at 3 slots and 4 treelets did not finish in
15 minutes, so it keeps 2 slots. There a full miss queue always coincides
with no free victim.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Property
     - Check
     - Model
   * - Ownership
     - Each count equals the number of rays that hold the slot. No slot is
       allocated while referenced or pending. A treelet is in at most one
       slot. Pending slots and miss queue entries match one to one.
     - both
   * - Beat placement and order
     - Each beat carries the treelet and slot of its request as ghost data,
       and must land in the slot of the oldest sent miss with the next beat
       index.
     - messages
   * - Data
     - A parked ray's slot is pending with its treelet. A ready, reading or
       issued ray's slot is valid with its treelet. Each read beat checks that
       both beats of its node are written.
     - both
   * - Bank use
     - No two reads and no read and fill write meet on one bank in one cycle.
       A beat waits at most five cycles.
     - pipeline
   * - tmax updates
     - Each ray carries a ghost generation bit that flips with every new ray
       in the slot. An update that reaches a ray of another generation fails.
     - messages
   * - Lost retry
     - An unresolved ray without its retry flag must have no free victim (or
       a full queue) and no valid tag for its treelet.
     - both
   * - Deadlock
     - rumur's deadlock check, which fails on a state whose every move leads
       back to itself or that has no move at all.
     - messages
   * - Progress
     - Liveness (a state where the property holds must stay reachable). In
       the message model every ray finishes and is acknowledged, every parked
       ray is woken and every unresolved ray resolves. In the pipeline model
       every ray finishes and every miss is filled.
     - both

Liveness in rumur means that a good state stays reachable, with no fairness
assumed. A reset or a new ray could always rescue a stuck one, so both models
have a rule that stops new rays (and, in the message model, resets) for good,
and every liveness property is checked only after it has fired. From then on
the block must drain without outside help. In the message model a fully
drained block may start traffic again, so the deadlock check stays
meaningful. The pipeline model's clock always ticks, so there its liveness
properties are the deadlock check.

Results
-------

``make model`` builds and runs both models (rumur 2025.02.02, C compiled with
``cc -O2 -mcx16 -pthread``, 4 threads, 5-minute limit each).

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Run time
   * - ``treelet_messages``
     - pass
     - 1,540,496
     - 10,728,366
     - 140 s
   * - ``treelet_pipeline``
     - pass
     - 728,488
     - 2,897,688
     - 56 s

Most of each run is the liveness proof, which rumur does after the search
(about 37 s and 11 s of search). Run times vary by about 10% from run to run
on a shared machine.

Counterexamples
---------------

Each case below is the model run with one rule removed or replaced by its
first, simpler form. The trace is the shortest one (one thread). The bench
scenario reproduces it at the ports of ``rbt_top``. Node index bits [2:0]
select the bank, and beats 62 and 63 of a fill are node 31 in bank 7.

.. list-table::
   :header-rows: 1
   :widths: 8 37 35 20

   * - Case
     - Rule removed
     - Failing check
     - Bench run
   * - M1
     - L1 cancels owed fills at reset
     - fill beat with no miss outstanding
     - ``reset``
   * - M2
     - L1 discards requests sent before the internal reset acts
     - beat written into a slot that did not request it
     - ``reset``
   * - M3
     - Tester drops owed updates at reset (D7)
     - update reached the next ray in its slot
     - ``reset``
   * - M4
     - Acknowledge after the last update (D8)
     - update reached the next ray in its slot
     - ``tmax``
   * - M5
     - Retry when a count reaches zero (D2)
     - lost retry
     - ``thrash``
   * - M6
     - Reference held while ready (D1)
     - ready ray holds a slot of another treelet
     - ``thrash``
   * - P1
     - Tag valid at the last beat's write (D5)
     - node read from a slot in mid-fill
     - ``fill_starve``
   * - P2
     - Victim not hit in the same cycle (D4)
     - slot replaced while referenced
     - ``thrash``
   * - P3
     - Same-cycle lookup ends ready (D6)
     - parked ray waits on a valid slot
     - ``backpressure``
   * - P4
     - One allocation a cycle (D3)
     - treelet in two slots
     - ``thrash``
   * - P5
     - Immediate retry of a lost allocation (D3)
     - lost retry
     - ``thrash``
   * - P6
     - Retry for a ray that stalls in the event's cycle (D2)
     - lost retry
     - ``thrash``
   * - P7
     - Fill priority after four cycles
     - fill beat starved
     - ``fill_starve``
   * - P8
     - Reference held while ready (D1)
     - ray holds a slot of another treelet
     - ``thrash``

**M1, owed fill across reset.** Ray A misses treelet T, the miss is sent,
``rst_n`` falls before any beat, the internal reset clears the miss queue,
and after reset the L1 sends beat 0 of T. In the bench, one ray with a root in
an absent treelet is dispatched and ``rst_n`` falls after its miss transfer,
before beat 0 (and in a second reset at beat 20). In the first cycle that
``ray_ready`` is high, a ray with a root in another absent treelet follows.
The L1 model cancels, and the second ray's messages must match the model with
the new treelet content.

**M2, miss sent in the reset window.** Rays A and B miss treelets T and U. A's
miss is sent, ``rst_n`` falls, and B's miss goes out in the two cycles before
the internal reset acts. An L1 that takes it returns U's beats, which land in
A's slot. In the bench, A and B are dispatched back to back with absent
roots, ``miss_ready`` is held low after A's miss and raised in the cycle that
``rst_n`` falls. The L1 model drops B's request and sends no beat of U, and
the first ray after reset must see correct data.

**M3, owed update across reset.** Ray r ends with a leaf request and its
done message, the tester queues an update, ``rst_n`` falls, and after reset a
new ray is dispatched into slot r and the old update reaches it. In the
bench, the tester holds the update for slot r across a reset and then drops
it, and a new ray for slot r is offered in the first cycle that ``ray_ready``
is high. Its results must follow its own tmax.

**M4, acknowledge ahead of the last update.** Ray r ends, the tester
acknowledges and then sends the update, the slot is freed at the
acknowledge, and a new ray in slot r has its tmax cut by the update. In the
bench, the tester holds the last update for up to 120 cycles and sends the
acknowledge after it, while the dispatch unit offers the next packet for slot
r at once. The packet must be held until the acknowledge, and the new ray's
results must not see the update.

**M5, no retry at a count of zero.** Rays A, B and C take the three slots
(C's fill still owed), D misses with no free slot and stalls, and A's result
drops the last reference to its slot without telling D. In the bench, 32 rays
each hold one treelet. Each root node has a leaf hit and an internal hit in
its own treelet, and ``leaf_ready`` is low, so no ray issues again. A 33rd
ray's root is in a further treelet. Then ``leaf_ready`` rises and no other
traffic follows, and the 33rd ray must finish.

**M6 and P8, slot replaced under a ready ray.** Ray A is woken ready on slot
S but, in the variant, holds no reference. Ray B misses treelet U and takes S
as its victim, after the wake-up (M6) or in the very cycle that A issues
(P8), so A reads a slot that is being refilled with U. In the bench, ray A's
next node lies in treelet T and its leaf request is held by ``leaf_ready``
low. The other rays of T finish, and more than 32 other treelets are then
requested. When ``leaf_ready`` rises, A's next node must be tested against T.

**P1, tag valid at the port.** Ray 0 parks on node 1 of treelet T (bank 1).
The last beat is taken from the port in cycle 8, the tag becomes valid and
the ray wakes, and in cycle 9 its read takes bank 1 ahead of the waiting
write. In the bench, the root is node 31 of an absent treelet, in a slot that
held another treelet before, and rays of a tile of the other parity read
bank 7 at full rate while the 64 beats arrive back to back. The ray's first
message must come from the new node 31.

**P2, victim hit in the same cycle.** Ray 1 is the last user of slot 0
(treelet T, valid), and its result names a next node in T, so the count drops
to zero. In the next cycle ray 0's root lookup misses on U and takes slot 0,
the lowest free slot, while ray 1's lookup hits slot 0. Ray 1 is then ready
on a slot that waits for U. In the bench, 31 slots are held as in M5, ray A
walks several nodes inside treelet T with no leaf hit, and ray B with a root
in an absent treelet is dispatched at each offset over one of A's node
periods (about 22 cycles). A's messages must match the model.

**P3, lookup in the cycle of the last write.** Ray 0 misses T. In the cycle
that T's last beat is written, ray 1 with a root in T looks up, finds T
pending and parks. The wake-up only covers ray 0, so ray 1 waits on a valid
slot for good. In the bench, two rays have roots in one absent treelet, and
the second is dispatched at each offset from 8 cycles before to 4 cycles
after beat 63 is sent. Both rays must finish.

**P4 and P5, two misses on one treelet in one cycle.** Rays 0 and 1 look up
the same absent treelet T in one cycle. With two allocations a cycle T is
placed in both slots (P4). With one allocation but no immediate retry, ray 1
stalls with its flag clear while a slot is free (P5). In the bench, rays on
tiles 0 and 2 (lanes 0 and 1) start in the same cycle on nodes whose nearest
hits lie in the same absent treelet, and no other traffic follows. Exactly
one miss request for T may be sent, and both rays must finish.

**P6, stall in the cycle of a release.** Ray 1 holds slot 0 and ray 0 parks
on slot 1. Ray 1's result drops the last reference to slot 0 in the same
cycle in which ray 2's root lookup finds no victim and stalls, so ray 2 misses
the event. In the bench, 31 slots are held as in M5 and one more by a ray
whose last node result comes at a known cycle. A ray with a root in a further
treelet is dispatched at each offset around that result, no other traffic
follows, and the last ray must finish.

**P7, fill starved.** Rays 0 and 2 run on tile 0 and read bank 0 back to
back. A beat of slot 1 for bank 0 waits until its count passes five. In the
bench, this is the ``fill_starve`` run, with every bank read at full rate by
rays of one tile parity while four roots are filled. Every fill must finish,
and each parked ray must wake.

Running the models
------------------

``make model`` prints one line for each model and fails if either model
fails, does not build, or is stopped at its five-minute limit (reported as
undecided). It fails at once, before building, if rumur is not installed (the
Debian package ``rumur``). Logs and traces are kept in ``build/model``.

The target was seen to fail on a planted fault. A copy of the pipeline model
in ``build/model/planted``, with the fill priority removed, was run with
``make model MODEL_SOURCES=build/model/planted MODEL_BUILD=build/model/planted``
and gave::

   treelet_messages: pass, 1540496 states in 129 s
   treelet_pipeline: FAIL, Assertion failed: .../treelet_pipeline.m:247.7-55: fill beat starved (see ...)

With rumur missing from ``PATH`` it printed ``model: FAIL, rumur is not
installed`` and with ``MODEL_TIMEOUT=5`` both models were reported as
undecided. The deadlock check failed as intended on a message model whose
tester never acknowledges, and on one whose L1 stops while two fills are
owed. The pipeline liveness check failed on a model that sets no retry when a
count reaches zero and has the lost-retry invariant turned off.

Not checked
-----------

- The RTL itself. The models check the rules, and the cases above become
  bench runs against the RTL.
- Reset in the pipeline model, and any cycle timing in the message model.
- Sizes above those given. The pipeline model has only 2 slots, so the miss
  queue is never full while a victim is free at cycle level.
- Liveness under fairness. A ray that loses every allocation to other rays
  forever is not found, because only reachability of a good state is
  checked.
- A lost retry in the pipeline model does not lead to a permanent hang at
  these sizes, because a later release always comes. The lost-retry invariant
  is what fails (P6).
