rbt_top: registering the treelet look-up (not adopted)
=====================================================

The first global placement of the top at 1.0 GHz read a worst slack of
-888 ps. The worst path runs from lane 3's result decode through about 200 ps
of long-wire buffers into the treelet manager's tag match and allocation at
the south end of the spine, and back into the lane's consumed count, all in
one cycle::

    Startpoint: u_trav/lane[3].u_lane/op3_kind[0]$_DFF_P_
    Endpoint: u_trav/lane[3].u_lane/consumed[40]$_SDFF_PN0_
       ... place64334 ... place64325 (BUFx10, BUFx6f x3, BUFx3, BUFx5)
       u_treelet/_22130_ (AND5x1) ... u_treelet/_26775_ (AOI221x1)

A trial RTL registered the look-up and the reference drop where they enter
the treelet manager and the answer where it leaves, registered the first-issue
pick, gave each lane's deep park a holding register in ray state, and
registered the leaf-port take. It was placed with the same flow settings
(SS, 5% derates, 30 ps setup uncertainty, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Path group
     - Committed RTL (ps)
     - Trial (ps)
   * - lane to tag match and back
     - -888
     - met
   * - scheduler and ray state
     - -609
     - met
   * - deep park handshake
     - -470
     - met
   * - leaf head and leaf port
     - -522
     - -408
   * - start arbitration to bank address and crossbar select
     - below the above
     - -695 (now worst)
   * - treelet counts
     - -363
     - -285

The round trip to the south end costs two cycles in the node loop, because a
tile starts only on cycles of its own parity, so the loop from a result to
the ray's next first beat grew from 6 to 8 cycles. The specification allows
at most 6, and the design still missed timing by 695 ps, in the start
arbitration that collects candidates from every band. The trial was
therefore not adopted. The committed RTL keeps the 6-cycle loop.

The next attempt has to keep the loop at 6 cycles: a read-only copy of the
tag table in each band for the look-up, with allocation and counts a stage
later at the south end, and start arbitration split by band so that no cycle
crosses the spine twice. Not run: clock tree, routing, hold.
