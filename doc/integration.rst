Krazel-RBT integration notes
============================

Chip integration takes ``rbt_top``, the box-test array of one shader
multiprocessor, as a hard macro. The top holds eight copies of the hardened
tile ``rbt_tile`` and 18 SRAMs, so the tile's own views are needed only to
time or check the top flat. Both levels are built for 1.0 GHz in ASAP7 at
SS (0.63 V, 100 C) and are timed at FF and TT as well. The ports, formats and
behaviour are in the interface note (*Krazel-RBT interface*), and the
floorplan and clocking in the plan (*Krazel-RBT implementation plan*). These
notes give what a neighbour or the chip's floorplan needs beyond them.

The tile's views are the hand-off views. They come from the tile's
signed-off database, the ECO variant of its whole sign-off run (*rbt_tile:
route, ECO and the whole sign-off run*). The top's views come from its ECO
database (*rbt_top: repair ECO on the ninth run*): the ninth run's routed
top with the ECO stage's swaps and repairs and the whole die routed again.
The top is not signed off (its setup, hold, signal slew and clock-tree
figures miss, as ``signoff/pending`` lists), so its views are the best
routed ones and not final. ``make views-rbt_top`` built every file from that
database, ``make views-check-rbt_top`` passed on its abstract (557 signal
pins on their stated edges and layers, the supplies on M9), and its LEF and
Liberty are committed in ``views/rbt_top``, where the whole sign-off run's
``rebuilt`` check compares them with the built ones. ``make
check-views-flat`` reads its Liberty models against flat timing of the
routed top with the routed tile (see Views against flat timing).

Views
-----

``make views`` writes each level's views from its database as it stands,
and never runs the flow. The tile's database is
``build/rbt_tile/results/asap7/rbt_tile/eco/6_final.odb`` and the top's is
``build/rbt_top/results/asap7/rbt_top/eco/6_final.odb``. Another one can be
named with ``VIEWS_ODB_rbt_tile`` or ``VIEWS_ODB_rbt_top``. Every file lands
in ``build/views/LEVEL``, and the sessions run one at a time on three
threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The flow's merged GDS. The top's holds the tiles' layout. The kit's
       SRAMs have no layout and stay empty cells.
   * - ``LEVEL.lef``
     - Abstract with every pin, the supply pins, and obstructions on the
       routing layers that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing model at SS, FF and TT from extracted parasitics, with the
       clock pin's insertion delay
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Netlist without and with supply pins, physical-only cells left out
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - Parasitics. The kit has one extraction rule set, so the three files
       hold the same extraction.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The level's constraints in each mode, written out with every value
       resolved, times in ps as in the kit's Liberty

Each timing model is written in an OpenROAD session of its own corner,
because with several corners loaded every model gets the slow corner's
clock-to-output. The model sessions read the SDC without port drivers,
since ``write_timing_model`` counts the clock port's driver into every arc.
The hand-off SDC keeps the drivers, as sign-off times the block.

The LEF and Liberty files are also committed in ``views/LEVEL`` (copied
there by ``make views-update-LEVEL``). Sign-off compares the committed files
with the built ones, so a committed view that no longer matches its
database fails ``rebuilt``. Only the tile's are committed so far.
``make views-check`` reads each LEF into an empty OpenROAD database and
holds its pins to the interface note's edges and the planned layers.

Tile
----

Tile outline and pins
~~~~~~~~~~~~~~~~~~~~~

The tile is 84.996 x 153.36 um, with its core at (0.54, 1.08) to
(84.456, 152.28). All 556 signal pins are on the east edge, on M4 and M6,
and the top places the west column as is and the east column mirrored (MY),
so that every tile faces the spine with its pins. ``clk`` is on M4 at
y = 75.756 um, within 1 um of mid-height. The interface note gives the
tile's ports without an edge, so the views check takes the east edge from
the plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Layers
     - Extent (um)
   * - Signal pins
     - M4 (0.084 x 0.024) and M6 (0.069 x 0.032)
     - east edge (x = 84.996), y from 0.78 to 152.56
   * - Obstructions
     - M1 to M6
     - (0.54, 0.768) to (84.996, 152.573)
   * - Supply pins, VDD and VSS
     - M6
     - 28 horizontal straps of each net, 0.288 wide at a 5.4 pitch, from
       x = 0.54 to 84.456

M7 and above are free over the tile. The top routes signals on M7 across
it and drops its own M7 straps onto the tile's M6 straps.

Tile power
~~~~~~~~~~

The tile's grid has rails on M1 and M2 and straps on M5 and M6, and it ends
in the M6 straps, which are its supply pins. Its static IR drop is
0.43% (3.02 mV, VSS) against its share of 0.5%, in the whole sign-off run
of its third layout, fed over those pins at TT with the activity of the
tile's stream workload. The tile draws 30.6 mW on that workload in the same
run.

Top
---

Top outline and pins
~~~~~~~~~~~~~~~~~~~~

With the present flow the top is 309.258 x 746.28 um (230,793 um2), with a
spine of 137.08 um (``s3`` of the sixth run); the pin extents below are from
the earlier trial on the 282.258 um outline. ``flow/rbt_top/outline.tcl``
derives the outline from the tile's and from the widths of the spine's
logic channels, so the final top is as wide as the channels in its flow
configuration make it. The west column holds tiles 0, 2, 4 and 6
from north to south and the east column tiles 1, 3, 5 and 7, with channels
of 5.424 um between them in the trial and a spine of the SRAMs and their
logic between the columns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
     - Extent in the trial (um)
   * - ray dispatch, leaf requests, tmax updates
     - north
     - M5, M7
     - x from 79.5 to 155.3
   * - node fill, miss requests
     - south
     - M5, M7
     - x from 105.7 to 218.0
   * - ``clk``, ``rst_n``, ``scan_*``
     - west
     - M4, M6
     - y from 371.1 to 375.4, ``clk`` at 373.548

The west pins sit in the channel between tile rows 1 and 2, where the clock
tree's trunk enters. ``flow/rbt_top/pins.tcl`` gives each group a region
of its edge, and the pin placer chooses the places within it in each run,
so the final top's pins can lie elsewhere on the same edges. Obstructions
cover M1 to M9 over the whole block apart from a strip of 1.08 um at the
east edge.

Top power
~~~~~~~~~

The top's grid continues the tile's rails and M5 and M6 straps, with M5
straps just inside the row ends of every logic channel, ties them on M7
(0.544 um wide, at 10.8 um over the spine and 5.4 um over the tiles) to the
power-only layers, and ends in its M9 straps, which are the supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M8
     - horizontal
     - 2.0 um wide, 6 um pitch for each net, VDD and VSS alternating every 3 um, centred on the core
   * - M9
     - vertical
     - the same, VSS first

The IR figures assume bumps on a 40 um grid centred on the die, 16 um pads,
VDD and VSS in a checkerboard. A bump feeds each M9 strap of its own net
that runs under its pad, at points 6 um apart, which gives 597 VDD and 597
VSS feed points on the present outline. ``flow/rbt_top/power_sources.py`` writes these points
from the floorplan, and the top's sign-off configuration holds its output,
which must be written again whenever the outline changes. A chip bump plan
with fewer or other points must be checked again.

The top's IR share is 1.5%. The routed third run, built from the frozen RTL,
read 2.16% on VSS and 1.66% on VDD (*rbt_top: first whole sign-off run*).
With the present grid rebuilt on that database the check read 1.01% and
0.95% (*rbt_top: sixth run*), which a routed top with the grid has yet to
confirm. The drops of the two levels add, which is why
the 2% per rail is split into 0.5% for a tile and 1.5% for the top.

Clock
-----

``clk`` is the only clock, with a period of 1.0 ns in ``func`` and 10 ns in
``shift``. A view's clock pin carries ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, the earliest and the latest arrival at the
level's registers, for the rising and the falling edge apart. Every register
is clocked on the rising edge, so the table gives the rising figures. The
falling ones reach 345.8 ps in the tile at SS.

At the top the latest sinks are the tiles' registers. ``write_timing_model``
chooses such a sink by its latency through the tile's own tree, but writes
only the arrival at the tile's clock pin (340.9 ps at SS on the routed
ninth run, for 632.1 ps). The views script therefore writes both figures
again from ``report_clock_latency`` with the tiles' internal latency,
without derates like the rest of the model. On the routed ninth run the
top's clock pin then read 423.4 to 632.1 ps at SS, 298.6 to 463.3 ps at FF
and 344.4 to 522.9 ps at TT; on the ECO database, whose views are
committed, it reads 427.9 to 637.8 ps at SS, 301.8 to 465.3 ps at FF and
348.0 to 528.1 ps at TT (*rbt_top: repair ECO on the ninth run*). The latest
figure is above the specification's 595 ps, and the spread above its
100 ps; both stay open.

.. list-table::
   :header-rows: 1

   * - Level, run
     - SS (ps)
     - FF (ps)
     - TT (ps)
   * - tile, third layout's ECO database (whole sign-off run passed)
     - 227.7 to 322.5
     - 148.5 to 219.8
     - 177.2 to 257.0
   * - top, ECO database (routed, not signed off)
     - 427.9 to 637.8
     - 301.8 to 465.3
     - 348.0 to 528.1
   * - top, trial on ``run7``, estimated parasitics
     - 619.3 to 846.8
     - 436.1 to 656.2
     - 503.0 to 724.9

The tile's clock pin loads 11.6 fF at SS. The specification allows 595 ps from
the top's clock pin to any flop and 350 ps inside a tile. The flow's own
reading of ``run7`` after its tree, with the tile's views as given, put the
top's registers at 606.1 ps (*rbt_top: fifth run, placement within the
margin*).

Port timing
-----------

Port budgets count from the clock arrival at one register of the level, the
one nearest the mean arrival of all its registers, which each mode's SDC
names as the reference pin. In the tile that mean is 287.5 ps at SS and
172.5 ps at FF in ``func`` (``make views`` on the third layout's ECO
database). The
trial gives 715.0 ps at SS and 513.7 ps at FF for the top, against the
606.1 ps that the flow read for the top's registers on the same tree. The
difference has not been traced. The external delay of every port is 0 ps
for hold and its budget for setup, with BUFx4_ASAP7_75t_L driving the inputs
and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Level
     - Interface
     - ``func`` (ps)
     - ``shift`` (ps)
   * - top
     - ray dispatch (``ray_*``)
     - 450
     - 3000
   * - top
     - leaf requests (``leaf_*``)
     - 400
     - 3000
   * - top
     - tmax updates (``tmax_*``)
     - 550
     - 3000
   * - top
     - node fill (``fill_*``)
     - 500
     - 3000
   * - top
     - miss requests (``miss_*``)
     - 450
     - 3000
   * - top
     - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 500
     - 3000
   * - tile
     - every port
     - 550
     - 3000

A budget covers both directions of an interface, so a ready output has the
budget of its data. The leaf and miss output registers load on the
neighbour's ready straight from the pin, which leaves 570 ps for
``leaf_ready`` and 520 ps for ``miss_ready`` inside the top.

The tile's Liberty gives the requirement at its own clock pin. At SS its
inputs need a hold of up to 187 ps after the pin's edge (``node_data``) and
its outputs change 428 to 587 ps after it at 5 fF (``res_refs`` latest).
At FF the hold is up to 131 ps and the outputs take 250 to 340 ps. The hold
figures are large because the tile's own tree delays its capture registers,
and the top's hold repair works against them through the model.

On the top's ECO database the project's flat timing check, with the routed
tile under all eight instances, reads -36.8 ps of setup at SS on the node
context inputs of tiles 6 and 7 (8 of 12 failing endpoints) and -17.3 ps of
hold at FF from the scheduler's tmax registers into tile 4 (119
endpoints). The same paths read +10.56 ps and +2.37 ps through the tile's
Liberty view. The view is written with an ideal edge at the tile's clock
pin and no driver at its inputs, and its arcs are scalar. At the top, tile
4's clock pin sees a 145 ps edge at SS (tiles 0 to 7: 69 to 145 ps), which
delays the tile's own tree by about 28 ps, and a long crossbar wire reaches
``u_tile7/node_ctx[34]`` with 120.8 ps of slew, which slows the tile's
input hold buffer (155.5 ps for its HB4xp67). A neighbour that reads the
tile's view should leave that margin until the views carry the slews.

Views against flat timing
-------------------------

``make check-views-flat`` times the top flat with the routed tile, in the
conditions of ``write_timing_model`` (no derates, no uncertainty, no port
drivers, every input at the clock edge), and compares the clock tree paths
and each interface's worst arcs with the slow and fast views. On the ECO
database every setup and hold arc agrees to 0.01 ps. Three figures do not:

.. list-table::
   :header-rows: 1

   * - figure
     - SS view / flat (ps)
     - FF view / flat (ps)
     - cause
   * - ``max_clock_tree_path``, rise
     - 637.84 / 665.65
     - 465.32 / 480.53
     - the tile's internal 291.14 ps is measured with an ideal edge at its
       clock pin; tile 4's pin sees 145 ps of slew at SS, and the tile alone
       with a 148.5 ps edge reads 319.45 ps
   * - ``ray`` clock-to-output
     - 639.67 / 650.37
     - 414.81 / 420.22
     - the output table is indexed by the whole net's capacitance, so read
       at the SDC's 5 fF it leaves out the top's own wire to the pin
       (1.48 fF on an HB3xp67 for ``ray_ready``, 12.1 ps)
   * - ``leaf`` clock-to-output
     - 744.99 / 752.63
     - 488.31 / 492.51
     - as above

Read at each net's own capacitance the views agree with flat timing within
0.8 ps on every interface's worst output. The largest single port is
``scan_out[4]`` (33 fF of wire on a BUFx6f, 34.5 ps at SS).

Reset
-----

``rst_n`` is active low and synchronous, and it is timed as an ordinary
input with the control budget. The top registers it twice in
``rbt_reset_sync``, and each tile's ``rst_n`` is the top's synchronized
reset. The five port stages take a third register of the wrapper, which
falls with the first stage and rises with the second, so they are cleared
one edge ahead of the logic behind them and leave reset at the same edge.

With ``rst_n`` first sampled low at edge j of ``clk`` and first sampled high
again at edge k, the block behaves as follows (*Krazel-RBT interface*,
Reset).

- Transfers at edges j and j+1 are void.
- Every ready and every valid output is low at each edge from j+2 to k+2.
- ``ray_ready``, ``tmax_ready`` and ``fill_ready`` are high at edge k+3, and
  a transfer offered there is taken.

A neighbour must follow three rules around a reset, because beats and
responses carry no tag that would let the block tell a stale one.

- The L1 cancels every treelet request that it took at or before edge j+1
  and sends no beat for it after that edge.
- The primitive tester discards every leaf request and done message that it
  took at or before edge j+1 and sends no update or acknowledge for them
  after that edge.
- The dispatch unit sends a ray taken at edge j or j+1 again after reset.

The three reset registers are scan flops. In a capture cycle the port
stages take their reset from the loaded value of the early register and the
rest of the logic from that of the second stage, so a pattern can reset
them apart. The stitch never ends a chain with one of these registers.

Scan
----

Scan shift is the ``shift`` mode, at 100 MHz with ``scan_en`` high. The top
has eight chains, ``scan_in[k]`` to ``scan_out[k]``, and each tile two.
Chain k runs from ``scan_in[k]`` through a register behind the pin (not a
scan flop, it shifts with every clock), tile k's chain 0, then its chain 1,
then the top's share of flops near tile k, and ends at ``scan_out[k]``. The
last flop of each share is the one nearest the port on the west edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Database
   * - tile chain 0 or 1
     - 4,407
     - the tile's routed database
   * - top share of chain k, with the input register
     - 3,182 or 3,183
     - ``s3``, placed
   * - top chain k
     - 11,996 or 11,997
     - both

A whole load takes 11,997 shift cycles, about 120 us at 100 MHz. Within a
share or a tile's chain the flops are taken one clock branch at a time, in
rows of 5 um, serpentine, so the order follows the placement and changes
with every run. Each link runs from a flop's QN to the next flop's SI, so a
bit is inverted at every flop, and the scan shift simulations
(``make check-scan-tile``, ``make check-scan-top``) trace each chain
through the netlist. Note that ``run7`` and the routed third run were
stitched with the top's share ahead of the tile's chains and had no input
register, so their chains differ from the order above.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1

   * - View
     - Process, supply, temperature
     - Kit Liberty
   * - ``slow``
     - SS, 0.63 V, 100 C
     - ASAP7 SS NLDM, LVT and SLVT
   * - ``fast``
     - FF, 0.77 V, 0 C
     - ASAP7 FF NLDM, LVT and SLVT
   * - ``typical``
     - TT, 0.70 V, 25 C
     - ASAP7 TT NLDM, LVT and SLVT

The timing models carry no derate. The SDC's 5% early and late derates on
cells and nets are read in the model sessions, but ``write_timing_model``
leaves them out. A tile model written in a trial session with derates of 0.5
and 1.5 gave the same figures as the committed one. The top's SDC applies
its 5% to the tile's model arcs as to any cell, and 10% to the SRAMs, so a
user of the top's model must add the chip's own derate. Setup uncertainty is
30 ps and hold uncertainty 10 ps in both modes. The models are of ``func``,
so shift paths are timed only with the netlist and the shift SDC.

Estimates
---------

- The kit's SRAMs (fakeram_256x128, fakeram_256x64 and fakeram7_64x256)
  have typical views only, which every corner reads. Top timing through an
  SRAM is therefore an estimate, with 10% derate in place of corner data.
- Each SRAM is taken as 4 mW at 1 GHz, an estimate from its abstract
  model. The top's power and IR figures count the 18 SRAMs that way, so
  they are estimates too.
- The top's views in these notes come from a database before routing, with
  estimated parasitics. They show that the top's part of ``make views``
  runs, and are not a hand-off.
