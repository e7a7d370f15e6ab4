rbt_top: fifth run, placement within the margin
===============================================

The committed flow's placement of the fourth run (variant ``run4``,
runs/rbt_top_fourth_run.rst) missed the placed-slack margin of about
-50 ps by two path groups. This record covers the RTL change made from its
report and the placement that followed (variant ``run5``, commit 8070076,
``make top-place FLOW_VARIANT=run5 NUM_CORES=8``).

The two paths
-------------

Both came from one register that drives many loads far away, so the
placer's buffer tree took most of the cycle before any logic::

    u_treelet/engine_held -> u_treelet/miss_count[1]      -76.3 ps
       engine_held QN                      57.7
       four buffers (fan-out 2, 3, 7, 18)  321.1   the look-up's valid, to 32 slot matches
       hidden slot's match, allocation    1018.3   arrival, against 942.0 required

    band[2].u_band/cycle[0] -> band[2].u_band/request_row[4]   -64.5 ps
       cycle[0] QN                          62.9
       three buffers                       263.6   the tile select of every table entry
       eligibility, round robin, take     1011.1   arrival, against 946.6 required

* Treelet manager: at a hide's end the allocation asked whether the
  ray-state look-up of that cycle matched the hidden slot, by selecting
  ``engine_match[hidden_slot]`` from the whole table's match. During a hide
  no slot is allocated and the hidden slot stays valid with its tag, so the
  check now compares a copy of the look-up, loaded only while the hide is
  on, with the hidden slot's tag, registered when the hide starts. An
  assertion in the RTL checks that the two agree at every hide's end; with
  the check cut to the copy's valid bit, the top bench fails it in
  ``thrash``, ``overflow``, ``races`` and ``edge``.
* Scheduler bands: stage A selected the starting tile's half of the ray
  table with ``cycle[0]`` before its round robin. Each band now picks for
  both tiles side by side and selects the result with ``cycle[0]``.

The top bench (node tests 4000 and 2642 per 1000 cycles, unchanged),
coverage and mutants (``signoff run signoff/rbt_top.toml --only
lock,design,bench,coverage,mutants``: pass, the same five survivors) were
run on the change.

Placement
---------

Synthesis gave 125,491 cells (123,893 in ``run4``): the second round robin
and take in each band. Detailed placement at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - TNS (ps)
     - Design area (um2)
   * - ``run4``, commit 2bea6b4
     - -76.3
     - -6,541
     - 147,330
   * - ``run5``, commit 8070076
     - -37.3
     - -101
     - 147,461 (71%)

Worst endpoints of ``run5`` (one path an endpoint)::

    -37.3 ps  u_miss_port/out_data[29] -> miss_data[29] (output)
    -28.8 ps  u_miss_port/out_data[31] -> miss_data[31] (output)
    -18.7 ps  u_nodebuf/bank[0] rd_out[38] -> u_xbar/node_data[294]
     -8.7 ps  lane[3] leaf_queue/entry_data[366] -> scan_out[6] (output)
     -7.6 ps  u_miss_port/out_data[0] -> miss_data[0] (output)

Nothing else fails. The worst path is an output port register placed away
from its pin, which is what the placer did to the tmax port in the ``fix``
variant; it is within the margin here and depends on the placement.

Equivalence, retried
--------------------

The equivalence check's open item (the tiles' ``scan_in[0]`` pins, rewired
by the specified chain order) was tried again under signoff 1.6d with
``u_tile0/scan_in[0]`` listed under ``[[inserted]]`` ports, on the third
run's final netlist (``signoff run ... --only equiv``): it stops with
"matches no port of the final netlist", as before. The item stays open as a
fault of the command.

Clock tree on the fifth placement
---------------------------------

The committed flow went on through the stock tree and its repair
(``do-cts`` on ``run5``, six threads). Arrivals are the flow's mean figures
at SS; censuses are the flow's own (flow/rbt_top/hold_census.tcl)::

    clock: ungated registers at 723.9 ps, 53 buffers added
    clock trunk: 8 delay buffers; registers at 734.8 ps, tile flops at 727.8 ps at SS
    max census before repair: register -> clock gate   45 endpoints, worst -341.9 ps
    min census before repair: 12665 endpoints below 0 ps, worst -166.3 ps
    Inserted 15019 hold buffers.
    worst slack max -171.54 / worst slack min -131.27 / tns max -6694.62
    max census after repair: register -> clock gate   45 endpoints, worst -171.5 ps
    min census after repair: register -> register   1287 endpoints, worst -131.3 ps

Setup after repair is better than the fourth run's (-491.9 ps), since the
treelet's allocation no longer reaches its clock gates late; the registers
still arrive far above 595 ps, and hold repair still takes 15,019 buffers.

The worst hold paths before repair are scan links, a register's QN straight
into the next register's SI, between registers of different clock branches::

    u_fill_port/spare_data[69] (clock 678.4 ps) -> u_treelet/fill_data[153] SI (clock 866.4 ps)   -166.3 ps
    u_ray_port/out_data[81]    (clock 670.0 ps) -> u_feeder/u_recip/sign[11] SI (clock 866.6 ps) -158.6 ps

The top's chains were stitched by location only, so nearly every link
crosses from one clock branch to another. The tile's chains run through one
clock gate's registers at a time (``RBT_SCAN_BY_GATE``), which there took
the hold buffers away. The top's stitch now has the same option
(flow/rbt_top/scan_stitch.tcl); with it the fifth run's netlist has 428
links between branches in its eight chains.

Gate taps (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~

Two trials built the tree without insertion delays
(``CTS_ARGS=-sink_clustering_enable -repair_clock_nets -no_insertion_delay``)
on the ``run5`` placement and moved each late clock gate's clock pin up its
branch of the register tree (flow/rbt_top/gate_taps.tcl, ``RBT_GATE_TAPS=1``),
stopping before repair (``RBT_CTS_TRIAL=1``). Before the move, gates'
registers arrived up to about 300 ps after the ungated registers (the port
stages' and the treelet's fill registers, spread over 330 to 510 um of the
spine).

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Hold below zero before repair
     - Worst setup before repair
   * - stock (above)
     - 723.9 ps
     - 12,665 endpoints, worst -166.3 ps
     - -341.9 ps, register to clock gate
   * - taps, one pass, each gate as high as it stays no earlier than its
       lateness allows
     - 553.7 ps; 330 gates still more than 10 ps late, by up to 86.1 ps
     - 11,783, worst -167.2 ps
     - -337.8 ps to a clock gate, -176.0 ps register to register
   * - taps, three passes, each gate to the level nearest its lateness
       (the script as committed)
     - 573.8 ps, all registers 493.2 to 809.7 ps; 143 gates still late, by
       up to 108.2 ps
     - 14,318, worst -255.8 ps
     - -325.5 ps to a clock gate, -280.6 ps register to register

The gates taken up the tree load its upper nets, which slows everything
below them, and the passes chase that. The paths into clock gates stay
about as bad, since a gate clocked early by its lateness takes that much off
its enable's cycle: the worst, ``u_tmax_port/out_data[32]`` into the
scheduler's gate ``u_sched/_6651_``, launches at 690.0 ps and is captured at
308.9 ps. Neither trial was adopted.

Scan by clock branch and split gates
------------------------------------

The ``run5`` netlist was placed again from its floorplan with the chains
stitched by clock branch (variant ``run6``, ``RBT_SCAN_BY_GATE=1``, eight
threads): WNS -17.9 ps, TNS -31.6 ps at detailed placement. Two trees were
then built on that placement with their repair (``do-cts``):

* ``run6``: the stock tree, as committed before (eight threads);
* ``split6``: the same with each clock gate whose registers span more than
  40 um of height copied for each further strip of at least 8 registers
  before the tree is built (flow/rbt_top/gate_split.tcl,
  ``RBT_GATE_SPLIT_UM=40 RBT_GATE_SPLIT_MIN=8``, six threads): 96 gates
  split, 99 copies. A first trial on the ``run5`` placement, at 60 um
  without a least strip, made copies for single registers and took the
  registers from 723.9 to 617.6 ps before repair.

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS unless named)
     - ``run5`` stock, by location
     - ``run6`` stock, by branch
     - ``split6`` split gates, by branch
   * - Registers / tile flops
     - 734.8 / 727.8 ps
     - 650.7 / 657.8 ps
     - 606.1 / 603.0 ps
   * - Hold below zero before repair
     - 12,665, worst -166.3 ps
     - 4,491, worst -122.9 ps
     - 4,330, worst -75.3 ps
   * - Setup before repair
     - -341.9 ps into a clock gate
     - -263.5 ps into a clock gate
     - -321.7 ps into a clock gate
   * - Hold buffers
     - 15,019
     - 1,290
     - 935
   * - Setup after repair (WNS / TNS)
     - -171.5 / -6,694.6 ps
     - -48.5 / -2,666.6 ps
     - -5.7 / -5.9 ps
   * - Hold after repair
     - -131.3 ps, 1,287 endpoints
     - +3.3 ps
     - -7.0 ps, 1 endpoint (register to SRAM)

Both changes are adopted in flow/rbt_top/config.mk. The registers still
arrive 11 ps above the block's 595 ps at SS in the flow's estimate, before
routing; the routed third run's tree came out about 50 ps later than its
estimate.

The committed flow from synthesis
---------------------------------

With both changes in flow/rbt_top/config.mk, ``make top-cts
FLOW_VARIANT=run7 NUM_CORES=8`` (commit ce104e1) ran the top from synthesis
through the tree and its repair. It gave the same figures as the stages run
by hand: placed WNS -17.87 ps and TNS -31.58 ps; 428 links between branches;
96 gates split into 99 copies; registers at 606.1 ps and tile flops at
603.0 ps; 935 hold buffers; after repair setup -5.74 ps (TNS -5.93 ps) and
hold -6.96 ps.

Global route (``split6``)
-------------------------

``do-5_1_grt`` on ``split6`` (four threads, 39 minutes; no repair at this
stage, as configured)::

    Total   13856600  4254128  30.70%   7 / 9 / 236   (overflow, max H / max V / total)
    Total wirelength: 2787213 um
    worst slack max -197.01 / tns max -11151.79
    max slew violation count 576 / max cap violation count 9

The worst path at global route runs from a lane's leaf queue
(``lane[1].u_leaf_queue/pending[27]``, clocked at 699.8 ps) into
``band[1].u_band/request_pair[1]`` (610.8 ps): the routed wires of the
parasitic estimate add about 200 ps to a path that met timing after the
tree. The overflow is 236 against 193 cells left in the third run. Detailed
routing was not started; the path and the overflow are the next things to
read.
