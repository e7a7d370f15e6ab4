rbt_top: band-local scheduling with the 6-cycle node loop
=========================================================

The first placement of the top at 1.0 GHz read a worst slack of -783.7 ps,
and every large failing group was a single-cycle loop through a unit that
spread over the whole 660 um spine: the scheduler's ray table and start
arbitration, the treelet tag match, and the ray-state arbiter. At ASAP7 SS a
buffered wire across the spine costs 600 to 700 ps, so such a loop cannot
close however the gates are sized. The registered look-up tried earlier met
those paths but made the loop 8 cycles. This run keeps the loop at 6 cycles
by moving the loop's logic into the four row bands and registering every
exchange with the ends of the spine.

What changed
------------

- The ray table is split into four ``rbt_sched_band``, one for each lane's 32
  rays, each with its own copy of the cycle count. ``rbt_sched`` keeps only
  the north end: the slot table (busy, sent, unstarted), tmax routing, the
  first issue read register and the ray-state look-up engine. Every event
  between the ends and the bands is registered at both ends.
- The start request is chosen in the look-up cycle and leaves the band from
  flops. Node i now lives in bank pair i[2:1], beat 0 in the even bank and
  beat 1 in the odd bank, so the two start parities never meet on a bank and
  stage A needs no view of the other bands. Each pair resolves its requests
  and keeps the read sharing. The grant returns a cycle later, qualifies
  ``node_valid``, and a refused ray goes back to READY.
- Each lane looks up treelets in its own copy of the tag table. A miss
  becomes a request to the treelet manager at the south end, which allocates,
  or hides a valid slot from every copy for four cycles before it reuses it,
  and then sends a retry event. References and drops reach the counts through
  registers.
- First issues are picked two cycles ahead, so the ray-state read leaves from
  a register at the north end. Deep parks are copied into an entry at the
  ray-state port. Fill beats wait in two entries (even and odd beats) and are
  written by the bank when it is idle. The leaf port is fed from a
  four-message buffer that promises room to one lane a cycle.
- A first issue, or a table ray passed over seven times, now goes ahead of
  the lane's candidate. Without it a tile that was full of lane candidates
  never started its last new rays, and the workload window did not open.

The Murphi model ``formal/treelet_pipeline.m`` was rewritten for the lane
copies, the hide, the request and retry path, the bank pairs and the two fill
entries (two rays, two slots, three treelets, one pair). ``make model``
passes (776,428 states in 60 s), and the model fails with a hide of two
cycles (a slot replaced while referenced) and with the wake-up one cycle
early (a parked ray never woken).

Timing
------

All runs are ``make top-place NUM_CORES=4`` on the designed floorplan, read
after detailed placement at SS with ideal clocks, 5% derates, 10% on the
SRAMs and 30 ps setup uncertainty. The tile views are the refreshed ones
(84.996 x 153.36 um), so the core is 208,427 um2 rather than the 223,587 um2
of the first placement.

.. list-table::
   :header-rows: 1

   * - Path group
     - Committed RTL (ps)
     - loop6 (ps)
     - loop6b (ps)
     - loop6c (ps)
     - loop6d (ps)
   * - scheduler and ray-state arbiter (cycle to phase)
     - -783.7
     - met
     - met
     - met
     - met
   * - start arbitration to bank address
     - -648.0
     - -232.7
     - -116.5
     - -30.4
     - met
   * - lane to tag match and back
     - -435.3
     - met
     - met
     - met
     - met
   * - lane look-up to start request (tag copy)
     - (in the above)
     - met
     - -113.1
     - -140.3
     - -60.4
   * - treelet counts, allocation and victim
     - -453.0
     - -221.1
     - -409.8
     - -236.7
     - met
   * - lane head to leaf port
     - -460.8
     - -139.7
     - -156.2
     - met
     - met
   * - leaf queue drain in the lane
     - not listed
     - met
     - met
     - -43.5
     - met
   * - scheduler to ray-state port
     - -352.5
     - met
     - met
     - met
     - met
   * - stack read to lane look-up
     - -303.2
     - -9.0
     - met
     - met
     - -108.8
   * - tmax port stage and scheduler
     - -257.0
     - met
     - -39.2
     - -31.3
     - met
   * - port stages to output pins
     - -107.4
     - -60.4
     - -128.7
     - met
     - -50.5
   * - tile scan_out to port
     - not listed
     - -220.5
     - -240.8
     - -210.3
     - -203.5
   * - WNS / TNS
     - -783.7 / -1,425,663
     - -232.7 / -47,646
     - -409.8 / -57,337
     - -236.7 / -12,535
     - -203.5 / -7,407
   * - synthesized cells
     - 112,244
     - 116,465
     - 117,488
     - 118,367
     - 120,303

loop6 had the band split, bank pairs, tag copies and fill entries. Its worst
path was the start request, built in the start cycle from the lane's
registers, crossing the spine to the pair and on to the SRAM address::

    band[0].u_band/cycle[0]  ->  request_valid[0]      425 ps in the band
    u_nodebuf (pair logic)   ->  bank_addr[0]          525 ps with wire
    bank[0].u_sram/u_macro/addr_in[0]                 -232.7 ps

loop6b registered the request a cycle ahead, served one miss a cycle in two
stages and took the ray-state look-up's miss through a register. Its worst
path was new: the ray-state look-up's tag match feeding the reference count
it takes, the free vector and the victim's round robin in one cycle
(-409.8 ps). loop6c registers that reference too, and replaces the leaf
port's round robin over the four lanes, whose take went back to every lane
in the same cycle, with the buffer and its promise. That brought the TNS to
-12,535 ps, with two RTL groups left::

    u_treelet/take_held_slot[18] -> free -> victim round robin -> victim[1]    -236.7
    u_trav/lane[0].u_lane/op3_treelet[12] -> 32 tag compares -> lookup_ready
        -> band[0] choice of candidate -> request_row[5]                       -140.3

loop6d registers the victim's candidates, so the victim is chosen from the
free slots of the cycle before and checked against the current ones when it
is used. It also matches the copy's tags in the cycle before the look-up:
both treelet numbers of the popped entry, or the descend's one, straight
from the stack macro's output, with the child choosing the result (64
comparators a lane instead of 32). A slot whose tag the copy rewrites at the
end of that cycle is masked, so the look-up still sees the copy of its own
cycle. loop6d is the last trial and the RTL in the tree::

    u_trav/lane[3].u_stack/u_high rd_out[49] -> child -> carry -> tag compare
        -> op3_match[10]                                                      -108.8
    u_trav/lane[0].u_lane/u_leaf_queue/pending[0] -> stage A round robin
        -> band[0] request_pair[1]                                             -60.4

Synthesis shared the two compares of the popped entry behind one operand
chosen by the child, so the stack macro's 240 ps, the child and its carry
(320 ps) and the compare are in series again. Keeping the two compares
apart (or registering the stack word's two treelet numbers and the child's
carry, and comparing in the look-up cycle against only the slots that
changed) is the next step there. The request flop of band 0 now sits 116 ps
of wire towards the pairs, and the start request to the bank address meets
timing. Every group that crossed the spine in one cycle in the committed RTL
now meets timing at placement.

The tile's scan_out pins reach the top's scan_out ports through a bare wire
from the tile column to the west edge, with the port budget of the flow's
mode. That group is not RTL, and the port stages' output paths depend on
where the placer puts them without fences.

Bench
-----

``signoff run signoff/rbt_top.toml --only lock,design,bench`` passes all 12
runs before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed RTL
     - loop6d RTL
   * - node_tests_per_kcycle (workload)
     - 4000 (window 3106 to 7393 ns)
     - 4000 (window 2917 to 9586 ns)
   * - random_node_tests_per_kcycle
     - 2390
     - 2642
   * - result to next beat 0, workload scene
     - 6 cycles
     - 6 cycles for 26,853 nodes, 8 to 14 for 22 nodes under contention

The workload window has no idle start opportunity. Its figure moves by one
or two either side of 4000 with the window's edges, because the bench
interpolates each ray's progress at the edges. One intermediate RTL read 3999
with no idle start, and another 4002. The random scene gains from the bank
pairs, which remove the collisions between a start and the other parity's
second beats.

Not run or not checked
----------------------

- The clock tree, timing repair after placement, hold, routing and IR drop.
- The scan checks (``make check-scan-top``), which belong to the scan flow.
- The RTL assertions do not run in the sign-off bench. They ran in a
  Verilator build with assertions on, over the same 12 runs, without a
  failure. The bank assertion was seen to fail on a copy of the RTL whose
  even banks took fill beats over reads.
- Top mutants (``--only mutants``) pass. Six survivors are in the top's own
  files: the order of the four bands' first-issue reports (equivalent), the
  preference for invalid victims, a deep flag stuck at 1, the deep flag of a
  stage-A request inverted, the done update of a lane stuck at 0 (the slot
  table frees the slot either way) and one write enable bit of a lane's tag
  copy stuck at 1.
- ``BOXES_PER_CYCLE`` = 1 was linted but not simulated, because
  no bench run uses it.
