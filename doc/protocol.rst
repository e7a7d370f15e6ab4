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
no tag, so each beat belongs to the slot of the oldest outstanding miss, in
arrival order. When every beat of the fill is written the tag becomes valid
and every ray parked on the slot becomes ready. Its reference is already
held, so the wake-up reads nothing from the tag table.

A node is split over a bank pair, beat 0 in the even bank and beat 1 in the
odd bank, and a node read uses the even bank in its first cycle and the odd
bank in its second. Fill beats wait in two entries, one for even beats and one
for odd beats, and a beat is written in a cycle in which its bank reads
nothing. A beat that has waited four cycles takes priority, and its pair
starts no new read until the beat is written. An even beat is therefore
written at the latest in its fifth cycle in the entry, and an odd beat in its
sixth, because the second beat of a read already under way still holds the
odd bank.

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
     - The tag becomes valid when every beat of the fill is written into its
       bank, not when the last beat is taken from the port. The two fill
       entries can write an even and an odd beat out of arrival order, so the
       writes are counted.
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
     - Lane tag copies, treelet manager, bank pair and fill entries, one rule
       per clock edge, with the rules of the microarchitecture note
   * - Sizes
     - 4 rays, 3 slots, 4 treelets, 2 misses outstanding, fills of 2 beats
     - 2 rays (ray r on tile r), 2 slots, 3 treelets, 2 misses, 1 bank pair,
       fills of 2 beats (one node, beat 0 in the even bank and beat 1 in the
       odd bank)
   * - Contents
     - Lookup, allocation, references, miss queue and miss port, L1 with
       owed fills, fill beats, wake-up, retry, done message, acknowledge and
       late tmax update, reset with its two-cycle window
     - Parity of tile starts, beat 0 read at the start and beat 1 in the next
       cycle, the two fill entries with their wait counts, the hold on the
       pair and the write report a cycle later, the tag table and a lane copy
       that follows it through two registers, a look-up's outcome written
       into the ray table a cycle later from the lane's update register,
       references and drops through two registers each, one request chosen a
       cycle and served in the next, allocation of an invalid slot, the hide
       of a valid slot (``HIDE_CYCLES`` = 4) and its show, fill end, the
       wake-up through a shift register whose last stage is the band's wake
       register (``WAKE_DELAY`` = 4), and retry events through the manager's
       and the band's retry registers, with one more register after a
       release. Every same-cycle path is written out, and ray table writes
       keep the RTL's priority (a look-up's outcome over the wake-up, a
       retry flag over a clear)
   * - Leaves out
     - Cycle timing, the stack, pops, configuration, node contents and tmax
       values (only the ray that an update reaches is tracked), leaf requests
       before a ray's last node, back-pressure on the ray port
     - Reset, the miss port handshake (the L1 may start a fill any cycle after
       the allocation), the fill port's skid buffer, the ray-state look-up
       (a new ray looks up its root in the lane copy), stacks, pops and deep
       parks, a second ray on a tile and so a read shared by several tiles,
       more than one bank pair, keeping a reference across results in one
       treelet, the order in which waiting requests are chosen (any one may
       be served), victim policies other than invalid slots first and then
       the lowest free slot, the two-cycle lag of the candidate and victim
       registers (a slot is free in the model for a request served in the
       first cycle its count reads zero)

Rays, slots and treelets are scalarsets in the message model, so any victim
policy is covered there. The pipeline model ties ray r to tile r and beat b
to the even or odd bank of its one pair, so only treelets are symmetric. The
tile returns its result a fixed time after the node's second beat. With one
tile of each parity at most one result arrives in a cycle, but both rays can
still look up in one cycle, because rays may be dispatched between any two
clock edges. That stands for lookups from several lanes and the ray-state
look-up in one cycle. Every unused field is undefined (an idle ray's treelet,
pair and slot, a free queue entry, an empty fill entry, an empty copy
update), which keeps the state count down.

The message model sizes are the smallest that give every resolution outcome
with two fills outstanding. With 4 rays and 3 slots, three rays can hold every slot while the
fourth misses, and with 3 slots and 2 misses the queue can be full while a
victim is free. The first pipeline model, without lane copies, did not finish
in 15 minutes at 3 slots and 4 treelets, so the pipeline model keeps 2 slots.
There a full miss queue always coincides with no free victim. With a third
ray (two rays on one tile) the present pipeline model passed 8.88 million
states on 2 threads with about 960,000 still queued and was stopped at the
five-minute limit, so it keeps one ray a tile.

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
     - A parked ray's slot is pending with its treelet, or in the pipeline
       model has a wake-up on its way. In the message model a ready or issued
       ray's slot is valid with its treelet. In the pipeline model every ray
       that holds a reference holds a slot of its own treelet, each read beat
       finds its slot valid with the ray's treelet and the beat written, and
       a lane copy shows a slot only with the table's tag. No slot is given to
       a new treelet while a copy shows it.
     - both
   * - Bank use
     - No two reads meet on one bank in one cycle, and a fill beat is written
       only into a bank that reads nothing. A beat is passed over by reads at
       most six times, two more than the four that give it priority.
     - pipeline
   * - tmax updates
     - Each ray carries a ghost generation bit that flips with every new ray
       in the slot. An update that reaches a ray of another generation fails.
     - messages
   * - Lost retry
     - An unresolved ray without its retry flag must have no free victim (or
       a full queue) and no valid tag for its treelet.
     - messages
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
``cc -O2 -mcx16 -pthread``, 4 threads, 5-minute limit each). The figures below
are from a run of its commands by hand on the present models, with rumur's
``--threads 2`` in place of 4. Each verifier printed ``No error found.``, and
the table gives the counts and time of its last line.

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
     - 194 s
   * - ``treelet_pipeline``
     - pass
     - 598,768
     - 1,346,850
     - 59 s

Most of each run is the liveness proof, which rumur does after the search
(79 s and 14 s of search in this run). State and rule counts do not depend on
the number of threads, but run times do, and they also vary from run to run
on a shared machine.

Counterexamples
---------------

Each case below is a model run with one rule removed or replaced by its
first, simpler form. The trace is the shortest one (one thread). M1 to M6
come from the message model. P1 to P8 were found on the first pipeline model,
which resolved every lookup in the tag table itself and held node n in bank
n, and were then re-created on copies of the present pipeline model (see
below). P9 and P10 come from the present pipeline model. The copies are
written by ``formal/pipeline_cases.py``. Every pipeline case
was run again on the model as it is now, with the RTL's registers on its
look-up outcome, wake-up and retry paths. A named bench scenario reproduces
its case at the ports of ``rbt_top``. In the bench, node index bits [2:1]
select the bank pair, and beats 62 and 63 of a fill are node 31 in banks 6
and 7.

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
   * - P9
     - Hide of a valid slot for ``HIDE_CYCLES`` = 4, cut to 2
     - slot replaced while referenced
     - ``races`` (last phase)
   * - P10
     - Wake-up four cycles after the fill end, cut to three
     - parked ray waits on a pending slot or a wake-up on its way
     - none aimed at it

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
held another treelet before, and rays of tiles 6 and 7 read pair 3 (banks 6
and 7) at full rate while the 64 beats arrive back to back. The ray's first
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
bench, this is the ``fill_starve`` run, with every bank pair read at full rate
by the two tiles of its lane while four roots are filled. Every fill must
finish, and each parked ray must wake.

**P9, hide too short.** A valid slot without references is hidden for a
request. With a hide of two cycles the slot is given to the new treelet while
a reference that a lookup took in the lane copy, before the hide reached the
copy, is still on its way to the counts. The model stops at the assertion
that a slot is replaced while referenced. With a hide of three cycles the
model passes (622,264 states), so ``HIDE_CYCLES`` = 4 keeps one cycle of
margin. The failing lookup hits the slot in the cycle in which its lane copy
applies the hide. ``thrash`` and the phases of ``races`` before its last
replace valid slots while other rays look up, and the probe below found none
of their lookups in that cycle. The last phase of ``races`` is aimed at it.

**P10, early wake-up.** The last lookup that finds the slot pending is made
in the cycle in which its lane copy applies the fill end, the second after
the fill end. Its parked outcome reaches the ray table at the end of the
third, through the lane's update register. With the wake-up in that third
cycle (``WAKE_DELAY`` = 3) the wake-up does not find the ray parked, the
outcome written in the same cycle leaves it parked, and the ray waits on a
valid slot for good. ``races`` sweeps second rays from 8 cycles before to 3
cycles after a treelet's last beat, and ``backpressure`` wakes several rays
together, but no bench run is aimed at this cycle. The probe below found it
once each in ``config``, ``overflow`` and ``fill_starve``, and never in
``races``.

Bench reach of P9 and P10
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench sees only the ports, so we put a probe into an uncommitted copy of
the RTL. In every lane it printed each lookup that hit the lane's tag copy
(ready or parked), and each hide and fill end that the copy applied. The
table counts the lookups that fall on the cycles of the two cases, over every
run and, in ``races``, over the phases before its last. All of these passed
with the probe (1 ns clock). A hide and a fill end are counted once, although
every lane copy applies them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 14 36

   * - Run
     - Hides
     - Ready hits 0 to 8 cycles before a hide of the slot
     - Parked hits
     - Parked hits 0 cycles before the fill end of the slot
   * - ``thrash``
     - 18
     - 0
     - 96
     - 0
   * - ``config``
     - 0
     - 0
     - 25
     - 1 (lane 0, slot 2, 256 ns)
   * - ``overflow``
     - 222
     - 0
     - 143
     - 1 (lane 3, slot 5, 769 ns)
   * - ``fill_starve``
     - 4
     - 0
     - 314
     - 1 (lane 3, slot 16, 1,209 ns)
   * - ``races``
     - 261
     - 0
     - 0
     - 0
   * - ``edge``
     - 90
     - 0
     - 67
     - 0

The other six runs have no hide and no parked hit in the cycle of a fill
end. So the cycle of P9 is reached by none of these runs, and no lookup in
them hits a slot in the eight cycles before its hide reaches the lane copy.
The cycle of P10 is reached three times, in runs that are not aimed at it,
and each of those rays was woken (the runs end with every ray
finished). The P3 sweep in ``races`` never parks a lookup in a lane copy. Its
second rays are new rays, and a new ray's root is resolved by the ray-state
look-up in the treelet manager's own table.

Cases on the present pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of P1 to P8 was re-created on a copy of ``formal/treelet_pipeline.m``
in which the present form of the rule was put back into its faulty form.
The copies were built with the same rumur and cc options as ``make model``
and run on one thread. States are counted up to the failure, or over the
whole search. The copies for P9 and P10 were run in the same way. With
``HIDE_CYCLES`` = 2 the copy fails after 127,692 states and with 3 it passes
with 622,264 states. With ``WAKE_DELAY`` = 3 it fails after 21,031 states,
and with 2 after 15,800.

.. list-table::
   :header-rows: 1
   :widths: 7 43 35 15

   * - Case
     - Faulty form in the copy
     - Result
     - States
   * - P1
     - Fill end (tag valid, queue entry retired, wake-up and copy update
       started) at the port's last beat. The first beat of a new fill waits
       while a fill end is on its way to the lane copy, because the model
       keeps one fill end on that path at a time.
     - fails, "fill entries hold the oldest miss"
     - 923
   * - P1
     - The same, with that invariant removed
     - pass
     - 541,864
   * - P2
     - A slot is free in the cycle in which its count reaches zero, for the
       victim choice and at the end of a hide
     - fails, "slot replaced while referenced"
     - 395,292
   * - P2
     - The same, with the replacement check made on the rays that hold the
       slot instead of on the counts
     - pass
     - 589,360
   * - P2
     - A valid victim allocated when the request is served, without a hide
     - fails, "slot replaced while a lane copy shows it"
     - 74,738
   * - P3
     - The wake-up reaches only the rays parked on the slot before the fill
       end's cycle
     - fails, "parked ray waits on a pending slot or a wake-up on its way"
     - 21,279
   * - P4
     - A served request allocates without looking for its treelet in the
       table
     - fails, "a treelet is held in at most one slot"
     - 955
   * - P4
     - Every request of a cycle served in the next, each against the table
       as it was at the start of that cycle
     - fails, "a treelet is held in at most one slot"
     - 586
   * - P5
     - No retry event for a request that is not chosen
     - pass
     - 588,460
   * - P6
     - A retry event reaches only the rays that stalled before its cycle
     - pass
     - 387,688
   * - P7
     - No fill priority
     - pass
     - 598,768
   * - P8
     - The reference is taken at issue, so a parked or ready ray holds none
     - fails, "ray holds a slot of its own treelet"
     - 166,019

P3, P4 and P8 fail as they did on the first model. In P8 the ray hits the
slot in its lane copy in the cycle that applies the hide, holds no reference,
and the hide ends with an allocation in the cycle in which the ray issues. In
P3 the ray that requested the treelet is itself the one that is missed. Its
lookup in the cycle before the fill end finds the slot pending, and the
parked outcome reaches the ray table in the fill end's own cycle, so the
present pipeline reaches the case with a single ray.

In the present pipeline the hide does the work of D4. A slot freed in the
cycle in which its count reaches zero is caught only by the count check in
the allocation, and with a check on the rays that hold the slot the copy
passes, so no ray reads a replaced slot. A valid slot given away without a
hide fails at once.

P1 is caught only by a bookkeeping invariant. The lane copy shows the fill
end at the end of the second cycle after it and the wake-up acts in the
fourth, and with one ray a tile a bank is read in at most two cycles of six,
so the last beat is always written before a woken ray reads it. A beat that
waits longer needs more readers on the pair than the model has.

P7's copy explores exactly the states of the present model, so no fill beat
ever waits the four cycles that give it priority. A ray starts at most every
sixth cycle (start, second beat, result, lookup, update register, and a
cycle to come back to its tile's parity), so starving a beat takes two rays
on each tile. With three rays a bank is still read in at most three cycles
of six. We did not run a model with three or four rays for P7.

P5 and P6 pass because, at these sizes, a served request that does not find
its treelet in the table always finds a free slot and room in the miss queue.
A copy with an assertion on that outcome passed with 598,768 states. Every
request is then answered by its own retry event, and the retry at a count of
zero or a fill end is never needed. Copies without the retry at a count of
zero and without the retry at a fill end also passed (231,904 and 608,296
states) with the following invariant added. An unresolved ray whose retry
flag is clear, with no request, service, hide or retry event on its way,
must find its treelet neither in the table nor in its lane copy, and must
find no free slot or a full miss queue. That invariant passes on the present
model (598,768 states) and on the copies of P5 and P6 (588,460 and 387,688
states). On copies with three rays (rays 0 and 2 on tile 0) it catches P5
after 391,860 states. There ray 1's retry looks up in the cycle in which its
lane copy writes ray 1's pending treelet, and so misses. Its new request is
passed over while ray 2's finds a full queue, and ray 1 waits on a treelet
that its lane copy shows. It also catches the copy without the retry at a
count of zero after 2,909,151 states. The three-ray copy of P6 and the
three-ray model with the invariant and no fault were not run on the present
model. Before its look-up, wake-up and retry paths were given the RTL's
registers, they reached 15.3 and 16.6 million states without a failure and
were stopped after 20 minutes.

Running the models
------------------

``make model`` prints one line for each model and fails if either model
fails, does not build, or is stopped at its five-minute limit (reported as
undecided). It fails at once, before building, if rumur is not installed (the
Debian package ``rumur``). Logs and traces are kept in ``build/model``.

The target was seen to fail on a planted fault. A copy of the first pipeline
model in ``build/model/planted``, with the fill priority removed, was run with
``make model MODEL_SOURCES=build/model/planted MODEL_BUILD=build/model/planted``
and gave::

   treelet_messages: pass, 1540496 states in 129 s
   treelet_pipeline: FAIL, Assertion failed: .../treelet_pipeline.m:247.7-55: fill beat starved (see ...)

With rumur missing from ``PATH`` it printed ``model: FAIL, rumur is not
installed`` and with ``MODEL_TIMEOUT=5`` both models were reported as
undecided. The deadlock check failed as intended on a message model whose
tester never acknowledges, and on one whose L1 stops while two fills are
owed. The pipeline liveness check failed on a copy of the first pipeline
model that sets no retry when a count reaches zero and has the lost-retry
invariant turned off. The same fault in the present pipeline model passes
(see above).

Cases P9 and P10 were run on copies of the present pipeline model with
``HIDE_CYCLES`` = 2 and with ``WAKE_DELAY`` = 3, built with the same rumur and
cc options and run on one thread. They stopped with::

   Assertion failed: treelet_pipeline.m:251.3-94: slot replaced while referenced
   invariant "parked ray waits on a pending slot or a wake-up on its way" failed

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
- D5 (P1) and the fill priority (P7) in the present pipeline model. With one
  ray a tile no fill beat waits long enough for either to matter, so their
  faulty forms pass, or fail only on bookkeeping.
- D2 and the retry of a request that is not chosen (P5, P6) in the present
  pipeline model. At two rays and two slots a served request that misses the
  table always finds a free slot and room, so these retries are never
  needed. The model has no lost-retry invariant, so a retry that comes late
  but comes is not found. The invariant given above catches P5 with three
  rays, but three-ray runs do not finish in five minutes (see Models), so it
  is not in the model. The first pipeline model had one, and it is what
  failed in P6.
- The victim choice at RTL timing. The pipeline model frees a slot for a
  request served in the first cycle its count reads zero, and the RTL's
  candidate and victim registers free it two cycles later. A request served
  in between finds a victim in the model and none in the RTL, so its wait
  for the next retry is not checked at cycle level.
- The deferred pop of a ready ray (the band's held look-up) in the pipeline
  model, which has no held look-up. The race of P9, a held look-up
  while a hide of the ray's slot is on its way to the lane copy, is checked
  only by the last phase of ``races`` and by the lane's assertions.
- A bench run aimed at the cycle of P10. It is reached only by runs that are
  not aimed at it, and the ``races`` sweep reaches no lane copy at all.
