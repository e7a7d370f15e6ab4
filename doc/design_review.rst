Design review
=============

The plan was reviewed against the requirements before design work, and a
second time on the specification. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
The bench runs are those of the top-level testbench (``tb/rbt_top_tb.sv``,
selected by ``+test=NAME``) and of the tile testbench (``tb/rbt_tile_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Four rays of one ray-state macro return leaf hits in one cycle. One
       access a cycle takes one, the tiles cannot stall, and three leaf
       requests are lost.
     - serious
     - A leaf queue in flops in each lane, one entry per ray of the lane. A
       ray with a queued request is not issued. Ray state keeps only the
       record and the parked next node.
     - ``backpressure``
   * - A ray resolves its next node to a treelet slot, waits behind a held
       leaf port, and the slot is replaced under it.
     - serious
     - The reference is taken when the next node is resolved and dropped at
       that node's result.
     - Murphi model of the scheduler and fill pipeline, ``thrash``
   * - A reset in mid-fill leaves owed beats that are written as the next
       treelet.
     - serious
     - The L1 cancels owed requests when ``rst_n`` is asserted, and
       ``fill_ready`` is low during reset.
     - ``reset``
   * - A late tmax update for a finished ray reaches the next ray in its slot.
     - serious
     - The tester acknowledges each done message after the ray's last update,
       and the slot is freed only then.
     - ``tmax``, Murphi message model
   * - A distant origin clamps each axis by a different amount, and a child
       whose exact slabs overlap is missed.
     - serious
     - Each axis flags saturation, and a saturated node reports every
       non-empty child as hit in index order.
     - tile bench ``edge``, ``distant``
   * - A ray at depth 8 whose only hit is in an absent treelet pushes its next
       node and ends with a false overflow.
     - serious
     - The waiting next node is parked in ray state, never on the stack.
     - ``overflow``
   * - With a registered ``leaf_ready`` the output register has already chosen
       its next value when the block learns of a transfer, so a request is
       sent twice or the port runs at half rate.
     - serious
     - Output stages load on the ready taken straight from the pin, and a
       registered ready output has a two-entry skid buffer.
     - ``backpressure``, port timing at sign-off
   * - Four node tests a cycle take every bank word, so any collision or fill
       beat costs a start, and the rate had no measuring window.
     - serious
     - Fills take idle bank cycles, one read serves every tile of one parity
       that wants the node, and the workload is measured over at least 2,000
       cycles after warm-up.
     - ``workload``, ``random``
   * - A stack entry held the node's own address, so a pop had to read the
       node again after its treelet might be gone.
     - minor
     - The entry holds the node's child references.
     - ``thrash``
   * - The sizing rule could choose one box a cycle while two fit the limits.
     - minor
     - The rate limits follow the chosen ``BOXES_PER_CYCLE``.
     - first synthesis record in runs/
   * - The tile outline missed 60% utilization (3,900 um2 in 58 x 104 um is
       64.7%).
     - minor
     - About 60 x 108 um, so a column is about 470 um.
     - tile floorplan run, floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32 rays of one lane each end with a leaf request and a done message
       while ``leaf_ready`` is low. The queue holds 32 entries, so a done
       message would be lost and its slot never freed.
     - serious
     - A done-pending bit and status per ray, outside the queue. The done
       message is sent after the ray's leaf request has left.
     - ``backpressure``
   * - Two rules for where a ray waits on a miss: in ray state, or pushed on
       the stack. The second overflows a full stack and needs two stack
       accesses for one result.
     - serious
     - Below depth 8 the waiting node stays in the stack entry that its
       descend writes anyway, and at depth 8 its address is parked in ray
       state while the offset stays in the tile. A new ray waiting for its
       root keeps its record and root address in ray state.
     - ``overflow``, ``thrash``
   * - After a reset, an old tmax update or acknowledge acts on a new ray in
       the same slot. A miss accepted in the two cycles before the internal
       reset acts would be filled after it.
     - serious
     - The tester discards all earlier work at reset, and both neighbours
       discard requests accepted until the internal reset has taken effect.
     - ``reset``
   * - Rounding the aligned origin to nearest drops bits, so a child whose
       exit is at t = 1 is computed with an exit at t = 0 and missed.
     - serious
     - The aligned origin is rounded down, and each plane distance is moved
       two fixed-point units in the conservative direction before the
       multiply, in the RTL and the model.
     - model unit test of the worked case, tile bench ``edge``
   * - Fills that use only idle bank cycles can wait without limit under
       full-rate reads of one bank.
     - serious
     - A fill beat that has waited four cycles takes its bank, and its bank
       pair starts no new read until it is written.
     - ``fill_starve``, Murphi pipeline model

Band-local scheduling rework
----------------------------

The top was reworked so that the node loop stays inside the row bands, with
a scheduler band and a tag copy in each lane and the nodes in bank pairs. The
rework's own bench runs found the fault below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A tile whose starts all go to rays that its lane hands back as start
       candidates never starts the rays still waiting for their first issue.
       In the workload the last new rays never started, so the measuring
       window never opened.
     - serious
     - A first issue, or a table ray passed over seven times in a row, goes
       ahead of the lane's candidate.
     - ``workload`` (4000 node tests per 1000 cycles)

Physical implementation
-----------------------

The top's layout runs raised the cases below against the RTL and the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The stitch rewired each tile's ``scan_in[0]`` after synthesis, to put
       the top's share of flops ahead of the tile, so 8 of 5,722 macro inputs
       differed from the synthesized netlist and the equivalence check could
       not pair them.
     - moderate
     - Each chain runs as the RTL connects it, from ``scan_in[k]`` through a
       scan input register and tile k's two chains, then through the top's
       share of flops to ``scan_out[k]``. The stitch rewires only the top's
       flops and the ``scan_out`` ports.
     - ``equiv`` on the placed sixth run (``s3``, 6 of 6 items), ``make
       check-scan-top`` (``s3``, eight chains shifted through)
   * - With the tile pins connected straight to ``scan_in``, the path from
       the west edge to tile 1's ``scan_in[0]`` ran about 450 um inside the
       0.5 ns func budget and missed setup by 114.5 ps after placement.
     - moderate
     - A register behind each ``scan_in`` pin in the RTL, as for every other
       input. The flow keeps it off the chains, so in shift it passes the
       chain's data one cycle later.
     - ``make check-scan-top`` (``s3``, each chain starts at its
       register)
   * - The spine's logic channels, 10.8, 21.6 and 10.8 um wide, each faced
       two pin edges (tile and node bank, or both stack macros). Global
       route overflowed there (236 in the fifth run), and the third run's
       detailed route held 54 GB with 60,869 markers in the same channels.
     - serious
     - Channels of 16.2, 37.8 and 16.2 um, a spine of 137.08 um and a die of
       230,793 um2, inside the 233,000 um2 outline.
     - global route of the sixth run
