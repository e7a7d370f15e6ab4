rbt_top: stack read fix and trials after the third run
======================================================

The third run (runs/rbt_top_route.rst) placed the top with a worst slack of
-180.8 ps and built a tree whose registers arrive at 633.1 ps. This record
covers the changes made from its reports and the trials run beside its
detailed route. Every trial started from the RTL of commit d271627 unless
it says otherwise, and ran with ``NUM_CORES=4`` or fewer beside the route.

Stack read into the tag match
-----------------------------

Path groups of the third run's placement (SS, ideal clocks)::

    -180.8 ps  128 ends  lane[*].u_stack/u_high rd_out -> lane[*].u_lane/op3_match
    -139.2 ps  108 ends  lane[*].u_stack/u_high rd_out -> lane[*].u_lane/op3_treelet
     -13.8 ps    8 ends  lane[*].u_lane/depth -> scan_out
     -12.5 ps    8 ends  leaf_queue/pending -> band[*].u_band/request_pair

The child of a popped entry comes from the stack read, and its choice
between the two treelet numbers then selected 32 match bits and 27 treelet
bits in the same cycle. Commit d271627 registers both candidates with the
choice and applies it after the register, where the paths from ``op3_match``
had 120 ps of slack. The top bench, coverage and mutants pass on it.

Placed again with it (variant ``fix``), no path from the stack fails and TNS
fell from -8,643 to -571 ps. The worst slack is -173.2 ps on a new path::

    -173.2 ps   20 ends  tmax_data -> u_tmax_port/spare_data
    -157.3 ps   20 ends  tmax_data -> u_tmax_port/out_data
      -3.3 ps    6 ends  leaf_queue/entry_data -> scan_out

The placer drew the tmax port's registers towards their loads in the
scheduler, down to y = 5.9 um, 740 um from their pins on the north edge. In
the third run the same registers sat between y = 374 and 737 um and met
timing. The ray, fill, miss and leaf stages are spread in the same way.

Port stages at their edges (not adopted)
----------------------------------------

Two ways of holding the port stages at their edges were tried, and both were
taken out again:

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - An exclusive fence for each port's cells in a 6.5 um strip along its
       edge, sized at 40% utilisation
     - macro placement stopped (``GPL-0304``) on the tmax and the miss fence,
       each tried alone; with one fence for each edge the global placement
       without pins diverged (``GPL-0307``, ``Divergence occured in 1
       regions``)
   * - The stages moved into a 13 um strip along their edges after global
       placement, keeping x, then legalised
     - placed WNS -687.7 ps, TNS -142,082 ps, from the ports' own control
       flops and from the stage registers to the scheduler

Clock gates of the output ports
-------------------------------

The output ports' skid buffers load their data on the port's ready, so their
clock gates take the enable from a pin. After the third run's tree this gave
the worst setup path (-682.7 ps, ``miss_ready`` into a clone of the miss
port's gate). Synthesis now leaves those registers with a mux
(``RBT_CLOCK_GATE_EXCLUDE``). Patterns of cell names had no effect, because
the top is synthesized with its modules kept. Patterns of the kept modules
(``*.u_miss_port``, ``*.u_leaf_port``) took the gates from 343 to 341. The
effect after the tree has not been measured yet.

A top without clock gates (not adopted)
---------------------------------------

The tree builder takes the top's 343 clock gates for macros and balances
them with delay buffers (below), so a top synthesized without gates was
placed (variant ``nogate``): WNS -411.8 ps and TNS -163,278 ps. The enables
then reach every register's mux, and the treelet manager's tag table paths
(``u_treelet/tag`` to ``u_treelet/tag``) fail by up to 412 ps. The gates
stay.

Clock tree trials
-----------------

Both trials built the tree on the ``fix`` placement and stopped before timing
repair (``RBT_CTS_TRIAL=1``). Arrivals are the flow's mean figures at SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers / tile flops
     - Delay buffers
     - Hold below zero before repair
     - Worst setup before repair
   * - stock, as in the third run
     - 797.2 / 797.2 ps
     - 12 on the tile trunk, 11 at the root of the register tree, chains
       of up to 15 in the gates' tree
     - 14,471 endpoints, worst -221.0 ps
     - -905.3 ps, register to clock gate
   * - ``-no_insertion_delay``
     - 568.7 / 583.8 ps
     - none
     - 10,155 endpoints, worst -385.0 ps
     - -1,189.3 ps, register to clock gate

A stock register path of the first trial::

    38.8    38.8 ^ clk (in)
    45.2    84.0 ^ delaybuf_183_clk/Y (BUFx24_ASAP7_75t_L)
    ...            ten more delay buffers, 27 ps each
    26.6   380.3 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
    ...            eleven tree levels, 29 to 40 ps each
    77.9   852.6 ^ clkbuf_leaf_148_clk_regs/Y (BUFx24_ASAP7_75t_L)

The builder balances the register tree against the gates' tree, whose sinks
it takes as macros with the latency of their own subtrees, and the gates'
tree against itself. The same builder on the third run's placement had
needed three delay buffers at the root, so its result swings by about
160 ps between two placements of nearly the same netlist. Without the
insertion delays it adds no delay buffers and the registers meet 595 ps,
but the gated registers then arrive up to about 385 ps after the ungated
ones. Neither tree was adopted. The next step is to build the gated
branches so that the gated registers arrive with the ungated ones, from an
earlier tap of the register tree, before any hold repair.

Placement of the committed flow
-------------------------------

The RTL of d271627 with the output ports' muxes (variant ``run4``, commit
2bea6b4, scan stitch before 79f57a9) was placed again from its floorplan at
four threads. Path groups at SS, ideal clocks::

    -76.3 ps    3 ends  u_treelet/engine_held -> u_treelet/miss_count
    -75.3 ps   64 ends  u_treelet/engine_held -> u_treelet/state
    -67.2 ps    1 end   u_treelet/engine_held -> u_treelet clock gate
    -64.5 ps    9 ends  band[*].u_band/cycle -> band[*].u_band/request_row

WNS -76.3 ps and TNS -6,541 ps, against about -50 ps. The tmax port's
registers stayed near their pins in this placement, so its paths met timing,
which shows how far the port stages depend on the placer. The treelet
manager's engine state fans out to its 32 slot states and clock gates and
is the next path to shorten.

The same placement went on through the stock tree and its repair
(``do-cts``, four threads)::

    clock trunk: 5 delay buffers; registers at 679.6 ps, tile flops at 678.3 ps at SS
    max census before repair: register -> clock gate   78 endpoints, worst -1129.3 ps
    min census before repair: 12692 endpoints below 0 ps, worst -132.0 ps
    Inserted 14179 hold buffers.
    worst slack max -491.93 / worst slack min -72.17 / tns max -18166.85
    max census after repair: register -> clock gate    63 endpoints, worst -491.9 ps

No path from a port into a clock gate is left, so the output ports' muxes
did what they were for. The worst paths now run from registers into clock
gates, which the tree clocks ahead of
their registers, and the registers arrive at 679.6 ps, above 595 ps. The
tree, not the logic, is the next fix at the top.
