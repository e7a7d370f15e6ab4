rbt_top: seventh run, the committed flow from a clean build
==========================================================

This run builds the top from an empty ``build/`` with the flow of commit
8e0dbcb (the sixth run's ``s5``), reads where its clock tree loses time,
and takes the design through global route into detailed routing. Figures
are the flow's own at SS unless a sign-off check is named. The tile's
views are those committed under ``views/`` (the routed tile's ECO
database), read by the top as ``RBT_TILE_VIEWS``, while the tile's own flow
runs again beside it.

Reproduction
------------

The committed flow repeats ``s5``: after detailed placement -9.66 ps
(TNS -175.41 ps), and the tree's log lines are the same::

    [INFO FLW-0994] port registers: 636 placed at their edges (0 under their module's middle), at most 4.8 um from the pin row; 632 of their gates beside them, 0 left to the placer
    [INFO FLW-0932] clock: ungated registers at 564.8 ps, 751 buffers added
    [INFO FLW-0984] clock trunk: 5 delay buffers; tile pins 346.3 to 346.8 ps, registers 537.4 to 699.0 ps (mean 604.1), every flop 537.4 to 699.0 ps at SS
    after repair: worst slack max -56.84, min -65.42, tns max -2659.65

Run times on 8 threads (minutes): synthesis and floorplan 16, global
placement 34, resize and detailed placement 18, clock tree with its repair
38, global route 94 (pin access 14, routing 52 with four rounds of extra
iterations, each ending by dropping the trunk's spacing rule on one band
net, GRT-0273, then repair).

Where the tree loses time
-------------------------

``make top-clock-report`` (``flow/rbt_top/clock_arrivals.tcl``,
``scripts/clock_arrivals.py``) on ``4_0_tree.odb``, before repair::

    all           25459 registers  535.0 to  696.6 ps, mean  601.7
    root          12285 registers  535.0 to  696.6 ps, mean  596.7
      north end    1126 registers  628.2 to  696.6 ps, mean  672.4
      tile rows   10962 registers  535.0 to  692.8 ps, mean  588.3
      south end     197 registers  599.1 to  655.3 ps, mean  627.6
    gated         13174 registers  586.9 to  666.3 ps, mean  606.5
      north end    1082 registers  588.9 to  610.5 ps, mean  599.6
      tile rows   11487 registers  586.9 to  666.3 ps, mean  607.4
      south end     605 registers  588.1 to  610.6 ps, mean  601.0
    u_ray_port      531 registers  588.9 to  693.6 ps, mean  633.3
    u_leaf_port     131 registers  633.7 to  693.6 ps, mean  674.8
    u_tmax_port      83 registers  607.2 to  693.2 ps, mean  651.9
    u_fill_port     259 registers  588.1 to  655.3 ps, mean  611.6
    u_miss_port      67 registers  637.9 to  639.3 ps, mean  638.8

The gated branches are held together by the balance step (within 80 ps),
but the ungated registers of the north end strip arrive 73 ps after the
gated ones beside them, and the port stages, which hold both kinds, spread
over 105 ps. ``flow/rbt_top/clock_paths.tcl`` walks the clock path of four
registers back to ``clk``. Every ungated register shares this root (SS)::

     83.5 ps  wire44131             BUFx6f_ASAP7_75t_SL  (61.0, 373.8)   placement's repair buffer on clk
    123.0 ps  delaybuf_63_clk       BUFx24_ASAP7_75t_L   (70.9, 373.8)   five delay buffers of the
    ...                                                                   tree builder's latency balance
    223.1 ps  delaybuf_67_clk       BUFx24_ASAP7_75t_L   (107.4, 373.5)
    247.7 ps  clkbuf_regs_0_clk     BUFx24_ASAP7_75t_L   (116.5, 373.3)
    274.7 ps  clkbuf_0_clk_regs     BUFx24_ASAP7_75t_L   (118.5, 372.7)   root of the register H-tree

and a north-end register (``u_feeder/u_recip/quotient[11][9]``, 696.6 ps)
hangs from the H-tree's sixth level at y = 569 um through a long-wire
repair buffer 115 um north and a leaf 58 um further::

    538.0 ps  clkbuf_6_43__f_clk_regs   (143.7, 569.3)
    592.4 ps  wire44138                 (145.2, 683.5)
    692.0 ps  clkbuf_leaf_155_clk_regs  (136.2, 741.6), 28 registers

The tree builder's normalized sink region for the registers is 550 units
high on a 746 um die, and its last branch points stop short of the end
strips. So the end strips' ungated registers, among them most of the port
stages' spare entries, are clocked 70 to 100 ps late, and the tile pins,
centred on the whole window, come out at 346 ps instead of the trunk
trials' 287.

What that costs, from the flow's worst paths after the tree's repair
(``4_cts.odb``, placement parasitics):

- Hold, ``u_feeder/entry_tmin[0][15]`` to ``u_raystate/port[0].u_sram``
  ``wd_in[174]``, -65.4 ps at FF: the SRAM's clock pin joins the nearest
  ungated leaf (``clkbuf_leaf_155``, the late north-end leaf, 517 ps at FF)
  while the launching register sits behind a feeder gate at 362 ps.
- Setup, ``ray_data[73]`` to ``u_ray_port/out_data[73]``, -46.2 ps: the pin
  feeds the gated output register (548.7 ps) and the ungated spare register
  of the north end (about 690 ps). Hold repair for the late spare register
  put four HB4 cells and an HB3 on the shared input, 450 ps at SS, which the
  early output register's setup cannot pay.

These are one cause: the end strips' ungated leaves. The next tree gives
the end strips branch points of their own at the register mean (from the
tile trunk's root, on M6 and M7, as the trunk does for the tile pins), and
hangs each SRAM clock on a leaf near the register mean rather than the
nearest one. Not built in this run.

Global route
------------

As in ``s5``: no overflow at 24.95% usage (16,799,495 resources), WNS
-55.31 ps, TNS -1,706.15 ps, 140 setup and 54 hold violations, 56 slew and
no capacitance misses (``5_global_route.rpt``). The worst paths:

- setup -55.31 ps at SS: ``u_feeder/read_pointer[0]`` to
  ``u_raystate/port[1].u_sram``;
- hold -37.46 ps at FF: ``tmax_data[3]`` to ``u_tmax_port/spare_data[3]``,
  an ungated spare register of the north end;
- hold -17.56 ps at FF: ``u_feeder/entry_tmin[3][21]`` to
  ``u_raystate/port[0].u_sram``.

The repair at global route took 47 minutes (2,794 s) and stopped on both
(RSZ-0062, RSZ-0064) after 33 hold buffers. This run starts detailed
routing from here, although timing is not nearly met, so that the routed
top's sign-off items (routing, DRC, LVS, IR, electrical, extracted timing)
are read once with the present design; the tree's cause above is the fix
for the run after.

Detailed route
--------------

Detailed routing started at 06:38 on 10 threads from the global route
above. Its first iteration, as the router reported it::

    Completing 10% with 0 violations.      elapsed 00:02:34, memory 16,688 MB
    Completing 30% with 14055 violations.  elapsed 00:15:42, memory 38,504 MB
    Completing 60% with 26084 violations.  elapsed 00:39:03, memory 40,188 MB
    Completing 80% with 36935 violations.  elapsed 01:02:16, memory 45,359 MB
    Completing 100% with 45317 violations. elapsed 01:33:08, memory 45,999 MB
    [INFO DRT-0199]   Number of violations = 60541.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    603      0    957      0    137      0     19      0
    EOL                  0   3297      0    832      0    316      0     43      0     20      0      0
    Metal Spacing       71   1432      0   3876      0    770      0    565      0     55      0      0
    Recheck             52   8066      0   5013      0   1511      0    491      0     86      0      5
    Short                0   5501    228   2040     51    561    141    881     41    295      0     16
    eolKeepOut           0  17940      0   2802      0   1490      0    261      0     75      0      0
    [INFO DRT-0267] cpu time = 14:22:32, elapsed time = 01:33:21, memory = 43505.79 (MB), peak = 47772.69 (MB)
    Total wire length = 2418021 um.

The router's size rose to 45 GB by 80% of the first iteration, with the
machine's 48 GB full and up to 18 GB in swap files that no committed file
makes. The tile's detailed route, first paused (SIGSTOP) to leave the top
the memory, was stopped at 08:10 in its third iteration (3,084 violations
after the second); the tile is to be routed again on its own. The first
iteration ended with 60,541 violations, as many as the third run's 60,869,
though global route now has no overflow (the third run's spine was 27 um
narrower). Two thirds of them are on M2 and M3 (end-of-line keep-out
17,940 and shorts 5,501 on M2; spacing 3,876 on M3), which points at pin
access and local density in the logic channels rather than at the spine's
global capacity. The second iteration read 45,389 violations at 30%, after 37 minutes,
and stops with the session before it ends, so this run leaves no routed
database. The router does not write the first iteration's markers
(the flow reports them every fifth iteration), so where they lie was not
read in this run; the next run writes them after the first iteration
(``-drc_report_iter_step 1``) and is judged on that map before it goes on. The route had not ended when this
record was written, so the routed top's counts, extracted timing, IR, DRC
and LVS are not in it.
