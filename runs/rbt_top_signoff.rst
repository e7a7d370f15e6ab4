rbt_top: first whole sign-off run
=================================

The routed third run (runs/rbt_top_route.rst, commit 4e6d2f5, frozen RTL) was
judged by ``signoff run signoff/rbt_top.toml -j 8 --record`` from a checkout
of that commit, with the tile's views and GDS of its signed-off ECO run. The
own checks ran beside it on the same files (``make check-flat-timing``,
``make check-clock-tree``, ``make check-slvt``).

Results
-------

The verdict was ``SIGNOFF FAIL`` after 82 minutes: 9 checks passed, 12 were
open (every miss on a pending row) and 10 failed. Each of the 10 failed only
because a pending row of the earlier list still said "not run" where nothing
failed any more, and those rows have been removed, so the list now matches
the run. The run has not been repeated with the new list.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the routed third run
   * - lock, design, bench, coverage, mutants, constrained, sdc, exceptions
     - pass
   * - gatesim, placement, crossings, power, grid, parasitics, corners,
       antenna
     - pass; each failed only on its pending row, which said "not run" and
       has been removed
   * - size
     - 112,260 cells, buffers and ties aside, against 54,000
   * - structure
     - 8 nets with drivers that can fight, ``scan_out[0]`` to ``[7]``
   * - equiv
     - 8 of 5,722 macro inputs differ, the tiles' ``scan_in[0]``
   * - rtl
     - 3,366 of 24,914 registers and 466 of 5,722 macro inputs not shown
       equal to the RTL
   * - ir
     - 2.16% on VSS, 1.66% on VDD, against 1.5%
   * - electrical
     - 685 pins over the slew limit at SS, 36 over the capacitance limit
   * - slack
     - setup -674.4 ps at SS, hold -114.4 ps at SS and -125.7 ps at FF
   * - clocks
     - port register skew 106.1 ps against 50, clock slew 381.8 ps at TT
       against 60
   * - macros
     - pass; failed only on its pending row, removed
   * - lvs
     - 25 shorts, from the routing's 91 shorts (no device is extracted on
       ASAP7, and the SRAMs and tiles are taken as their LEF pins)
   * - routing
     - 344 violations in 25 of 29 rules (metal spacing 122, shorts 91,
       end-of-line keep-out 77, end-of-line spacing 29, cut spacing 25)
   * - levels
     - the tile's whole run had judged an earlier write of its GDS: the
       tile's ECO stage was run again after that run
   * - goals
     - pass
   * - record
     - failed only on its pending row, removed; 16 figures written to
       runs/signoff.csv, among them power 187.3 mW over the workload
       window, in which the tiles and SRAMs count only what their Liberty
       and the 4 mW for each SRAM state (an estimate)
   * - drc
     - 22 markers in 8 rules that stock blocks do not break (M4 to M6 bends
       and spacing, V4 and V5 spacing), on 435 of the die's 2,175 windows;
       305,330 markers in 19 rules that stock blocks break too are not judged

The scan-out fault is the stitch's: after it moved the port to the last top
flop, the tile's scan-out net kept the port's name, and the netlist that is
written from the database joins that net to the port again. The same nets
are the 16 drivers without parasitics in the flat timing check, and they
break every chain in the scan shift check (``make check-scan-top`` on the
final databases): each of the eight chains stops after 11,939 or 11,940
flops, at the tile's ``scan_out[1]``, whose net reaches both the port and
the last top flop. Each tile's own two chains trace whole (4,407 flops
each). The stitch
renames the net from commit 79f57a9, which the top has not been rerun with.

The equivalence check compares the tiles' input pins as outputs of the top.
The plan's chain order, the top's share of flops first and then the tile's
two chains, rewires each tile's ``scan_in[0]`` after synthesis, and
``[[inserted]]`` takes ports only: a trial with ``u_tile*/scan_in*`` in its
list stopped with "matches no port of the final netlist". This stays open as
a fault of the command.

Most of the registers that the rtl check could not match are arrays that
synthesis turned into flops (the bands' ``ray_slot``, ``index`` and
``phase``, the lanes' ``depth`` and ``consumed``), and the macro inputs are
those of one ray-state SRAM. They were not traced in this round.

Timing, flat
------------

``make check-flat-timing`` read the top's final netlist and SPEF with the
routed tile's under all eight instances::

    func slow: setup WNS -704.0 ps, TNS -89716.1 ps
    func slow: hold WNS -114.4 ps, TNS -5441.8 ps
    func fast: setup WNS -485.5 ps, TNS -1519.3 ps
    func fast: hold WNS -125.7 ps, TNS -35501.6 ps
    shift slow: hold WNS -114.4 ps, TNS -5437.7 ps
    shift fast: hold WNS -125.7 ps, TNS -35491.3 ps

The worst setup path is the same as sign-off's, ``miss_ready`` into the miss
port's clock gate, which synthesis no longer inserts (commit 2bea6b4). The
worst hold path, at both corners, is also sign-off's: the scheduler's tmax
value into a crossbar flop's scan input.

``make check-slvt``: the top 15.5% (22,943 of 147,755 cells), the tile 13.0%.

The floorplan check on the final databases (the two commands of
``make check-floorplan-final``) fails nothing at either level: the tile's
core is 83.92 x 151.20 um (1.802:1), its synthesized cells fill 59.6% of it
and its placed cells 69.7% of the free core; the top's placed cells fill
27.7% of its free core, and the channels between tiles are 5.42 um.

The tile's whole run was repeated on its present files
(``signoff run signoff/rbt_tile.toml -j 12 --record``): SIGNOFF PASS, 27
passed, with the same figures in runs/signoff.csv. The top's rows there
were written by this run, in the checkout of commit 4e6d2f5, and copied.

With the repeated tile run in place and the pending list as it now stands,
the checks that had failed on stale rows were run again on the same top
(``--only levels,gatesim,crossings,placement,macros,grid,antenna,power,corners,parasitics``):
all pass, levels included, and antenna has nothing to judge. With the
tiles' own runs counted, the top's power over the workload window reads
413.6 mW (187.3 mW without them). The whole run itself was not repeated.
