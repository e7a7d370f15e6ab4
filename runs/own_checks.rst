Own checks: flat timing, clock tree and SLVT share
==================================================

Three checks cover targets that the sign-off command does not measure. Each
writes a short report under ``build/checks/<name>/``, prints one summary line
with PASS or FAIL, and exits non-zero when it fails or cannot run.

.. list-table::
   :header-rows: 1

   * - target
     - judges
     - inputs (make variables)
   * - ``make check-flat-timing``
     - setup and hold slack of ``rbt_top`` with the tile linked under
       ``u_tile0`` to ``u_tile7``, modes func and shift, SS and FF
     - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_TILE_NETLIST``,
       ``FLAT_TILE_SPEF``
   * - ``make check-clock-tree``
     - insertion at most 595 ps and spread at most 100 ps over every flop of
       the block, from ``clk``, and 350 ps and 80 ps in the tile alone, at SS
     - the same four
   * - ``make check-slvt``
     - SLVT cells at most 35% of the standard cells at each level
     - ``SLVT_TILE``, ``SLVT_TOP``
   * - ``make check-views-flat``
     - the top's slow and fast Liberty views against flat timing with the
       routed tile: clock tree paths, and each interface's worst setup,
       hold and clock-to-output arc, within 1% of the view's figure
     - the four above, ``VIEWS_FLAT_SLOW``, ``VIEWS_FLAT_FAST``

The inputs default to ``6_final.v``, ``6_final.spef`` and ``6_final.odb``
under each level's ``base`` results (``FINAL_TILE``, ``FINAL_TOP``).
``OWN_CHECKS_TIMEOUT`` (3600 s) bounds each sta session.

How the timing checks read the design
-------------------------------------

Both timing checks run plain sta on four threads, one session for each mode
and corner. A session reads the Liberty that the level's flow names for the
corner (``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``, printed by the flow's
makefile), less the tile's own views. It then reads the top's and the tile's
netlists and links ``rbt_top`` with no black boxes, so that every path runs
through the tile's cells. The top's SPEF is read at the top and the tile's
SPEF once under each of the eight instances (``read_spef -path``). ASAP7
has one set of extraction rules, so both corners read the same SPEF.

The SDC of the level is then sourced with ``SIGNOFF_MODE`` set and the tree
taken as built, and clocks are propagated in an on-chip-variation analysis.
The derates are the SDC's own (5% on cells and nets, 10% on the
``fakeram*`` masters). Each session writes its constraints back out with
``write_sdc``, and the check fails if those derates are not there.

A session also fails on any warning in its log, on a driver that reaches a
load without parasitics (more than 10), and on a register whose clock pin
sees no active edge.

The clock tree check reads every register clock pin in mode func. A pin's
insertion is taken midway between its early and late arrival, which is the
arrival without the 5% derate, and the spread is the latest flop less the
earliest. SS is judged and FF reported. SRAM clock pins and clock gates are
listed apart and not judged, since the SRAMs may be clocked early for the
bank read.

The SLVT check reads each level's database with openroad and counts
masters. Taps, fill and decap are left out of the share and reported
beside it, because their number follows the empty area of the core rather
than the logic. At the top the tiles and SRAMs are not counted, and each
tile is counted at its own level.

What was run
------------

The figures below were taken before the top was routed, from a stand-in:
the netlist of ``3_place.odb`` with parasitics estimated by placement
(``estimate_parasitics -placement -spef_file``). It has no clock tree, so
``clk`` reaches about 20,000 flops, 18 SRAMs and the eight tile pins on one
net, and the flat figures only show that the design links and times.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - clock tree, tile
     - routed tile, ``base/6_final`` (extracted SPEF)
     - SS 259.6 to 303.3 ps, spread 43.8 ps, PASS; FF 159.3 to 203.7 ps,
       spread 44.4 ps
   * - clock tree, tile
     - ``stitch/5_1_grt.odb``, parasitics estimated from global routing
     - SS 249.0 to 345.8 ps, spread 96.8 ps, FAIL
   * - SLVT, tile
     - ``base/6_final.odb``
     - 7,659 of 59,068 cells, 13.0% (12.6% with 53,589 taps, fill and
       decap, of which 6,505 are SLVT)
   * - SLVT, top
     - ``3_place.odb``
     - 18,341 of 136,197 cells, 13.5%
   * - flat timing
     - top ``3_place`` with the routed tile under all eight instances
     - about 609,000 cells, 90,616 registers, every driver with a load
       annotated and every register clocked. Setup WNS -44,118 ps and hold
       WNS -47,347 ps at SS in func, from the unbuffered top clock
   * - clock tree, block
     - the same
     - SS 7,829 to 51,199 ps, FAIL, from the unbuffered top clock

On the global-route database the tile's spread came from one flop,
``g_box[0].u_slab/magnitude_2[4][20]``, which sits two buffers behind
clock gate ``g_box[0].u_slab/_24518_`` on the first leaf of the tree, 28 ps
ahead of the next flop. In the routed tile that flop arrives at 274.1 ps,
inside the spread of the others.

Run time
--------

On four threads, with other flows running beside it:

- ``check-slvt``: 2 s for both levels.
- ``check-clock-tree``: 0.5 min a corner for the tile alone, 6 min a corner
  flat.
- ``check-flat-timing``: 7 to 11 min a session flat, 37 min for the four.
  Each session held about 13.5 GB. Reading the libraries, netlists and
  SPEFs took about a minute, and the rest went to two full timing updates,
  one when the SDC measures the mean clock arrival for the port budgets
  (about 3.5 min) and one for the reports (about 3 min). The unbuffered top
  clock makes both slow, so the routed top should take less.

Bad inputs
----------

Each check was run on inputs broken on purpose, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - flat timing, tile SPEF deleted
     - ``missing or empty: .../deleted.spef``, ``check-flat-timing: FAIL no session ran``
   * - flat timing, tile netlist with ``clkbuf_0_clk`` as ``BUFx24_ASAP7_75t_Q``
     - ``module BUFx24_ASAP7_75t_Q not found for instance clkbuf_0_clk``,
       ``Error: 1570 No network has been linked.``, FAIL
   * - flat timing, top SPEF without 40 of its nets
     - ``func slow: 40 drivers with loads and no parasitics, at most 10``, FAIL
   * - flat timing, a session limited to 60 s
     - ``sta timed out after 60 s``, FAIL
   * - flat timing, tile netlist with ``active_late[10]`` clocked from a tie cell
     - ``func slow: 8 registers see no clock edge`` (one a copy) and 16 SPEF
       warnings, FAIL
   * - flat timing, the placed top (no tree)
     - ``func slow: setup WNS -44118.0 ps``, ``hold WNS -47346.9 ps``, FAIL
   * - clock tree, tile with ``clkbuf_leaf_0_clk_regs`` as ``HB4xp67``
     - ``insertion 423.4 ps at group_planes[19]$_DFF_P_/CLK, above 350 ps``,
       ``spread 163.9 ps (259.6 to 423.4), above 80 ps``, FAIL
   * - clock tree, tile limits set to 300 ps and 120 ps (global-route tile)
     - ``insertion 345.8 ps at u_context/reciprocal_entry[1][434]$_DFFE_PP_/CLK, above 300 ps``, FAIL
   * - clock tree, tile with ``active_late[10]`` clocked from a tie cell
     - ``clock pins without a clock: 1, first active_late[10]$_SDFF_PN0_/CLK``
       and the SPEF's warning that the pin left ``clknet_leaf_0_clk_regs``, FAIL
   * - clock tree, tile SPEF deleted
     - ``missing or empty``, ``check-clock-tree: FAIL at slow: nothing measured``
   * - SLVT, tile netlist with 14,000 LVT cells swapped to SLVT
     - ``rbt_tile: SLVT share 36.7%, above 35%``, FAIL
   * - views against flat timing, the fast view's ``fill_data[119]`` hold
       fall arc raised by 5% (262.46 to 275.59 ps)
     - ``func fast: fill hold view 275.59 ps, flat 262.46 ps``,
       ``check-views-flat: FAIL 8 of 44 figures outside 1% of the view``
   * - SLVT, limit set to 12%
     - ``rbt_tile: SLVT share 13.0%, above 12%``, FAIL
   * - SLVT, tile database cut to 1 MB
     - ``openroad could not read .../truncated.odb``, FAIL
   * - floorplan and scan targets (``make check-floorplan-final``), the
       routed top's ECO database with the ``SI`` pin of
       ``band[0].u_band/accepted[10]`` disconnected
     - ``scan:chains: 8 chains of [138, 3181, ...] flops``, ``chain 0 forks
       or stops after 138 (0 next)``, ``scan:complete: 3043 scan flops on no
       chain``, ``scan:balance``, ``check_floorplan rbt_top: 3 failed``

The floorplan check's chain tracer first read the routed top's ECO
database as eight chains of no flops: it stepped only through scan flops'
``SI`` pins, buffers and the tiles, and the register that stands behind
each ``scan_in`` pin since commit c3514bc is a plain flop. It now steps
through a plain flop's ``D`` pin before a chain's first scan flop, without
counting it. On that database both levels then pass: the tile's two chains
of 4,407 flops and the top's eight of 3,181 or 3,182 (25,451 scan flops,
none off a chain); the cut stitch above makes it fail.

Tool limits
-----------

- The kit's clock gates carry their falling output arc under the condition
  ``ENA + !ENA * SE``, and OpenSTA drops the rising arc too once that
  condition is constant. In shift mode 8,221 of the tile's 8,814 registers
  then saw no rising clock edge (``figure untimed_registers 8221``). The
  sessions read copies of the SEQ Liberty without the condition, written in
  the check's build folder, and shift mode then times every register.
- ``all_registers -rise_clock`` leaves out a register that no clock reaches,
  so the checks test every register's clock pin and take the falling edge
  only for those that ``-fall_clock`` lists.
- ``report_parasitic_annotation`` counts drivers that reach nothing: in the
  tile 534 dummy loads of the tree builder, 8 unused input ports and 2 tie
  cells, and 4,304 such drivers flat. The checks count only drivers with a
  load.
- The flat session counted the SDC's port budgets from the mean arrival
  over every register, tile flops included, while the sign-off command
  times the top with the tile's Liberty view and counts the top's
  registers only. On the routed ECO database that put the reference on a
  tile flop at 642.4 ps and failed the fill and tmax inputs by up to
  87.4 ps. The SDC now asks the flat session for its reference
  (``::rbt_flat_reference`` in ``scripts/timing_session.tcl``), which
  applies the same rule to the registers outside the tiles and the SRAMs:
  25,459 registers, mean 511.6 ps at SS and 348.7 ps at FF, and the input
  ports then pass. The report names the reference of each session.

Not checked
-----------

How much a tile's inputs read worse flat than through the tile's Liberty
view was measured on a few paths of the routed ECO database only: hold 7 to
20 ps worse (``u_tile4/tmax_valid``: +2.37 ps with the view, -17.30 ps
flat), setup 44 to 85 ps worse where a long wire reaches a tile pin with a
slow slew (``u_tile7/node_ctx[34]``: +10.56 ps against -36.76 ps, 120.8 ps
of slew at the pin). The view's arcs are scalar, written without a driver
at the tile's inputs, so the slew-dependent delay of the tile's input hold
buffers is not in them.

The routed top's figures from the same checks are in rbt_top_eco_run.rst
and rbt_top_eco2_run.rst.
