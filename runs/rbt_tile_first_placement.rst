rbt_tile: first placement at 1.0 GHz
====================================

The tile ran from synthesis through detailed placement (``make tile-place``)
on the 88.2 x 158.8 um core, with the flops swapped for SDFH after the
floorplan, two scan chains stitched after the first global placement and
every signal pin on the east edge. Timing is at SS and FF in one session,
with ideal clocks, 5% derates and the flow's own mode (func, with scan_en free).

Scan enable
-----------

The first placement read a worst slack of -58.6 ps and a TNS of -7,048 ps. Of
the 523 failing endpoints, 447 were scan enable pins, reached from the
scan_en port in the 370 ps that a functional input has inside the tile::

    scan_en (input)   u_context/tmin_entry[15][20]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)  -37.09
    scan_en (input)   u_context/offset_entry[...]                          (134 ends)  -21.9

scan_en changes only around shift, which runs at 100 MHz, and sign-off holds
it by case analysis in both modes. The flow's mode now gives its paths ten
functional cycles (a multicycle of 10 for setup, 9 for hold, in the flow's
mode only), so that no buffer tree is built for 1 GHz.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
   * - before, scan_en at 1 GHz
     - -58.6
     - -7,048
     - 65,439
     - 66%
   * - after, scan_en multicycle
     - -62.3
     - -2,322
     - 65,448
     - 66%

Worst paths
-----------

Every remaining failure starts at the pipeline's stage valid ``active[7]`` or
``active[8]`` (rbt_tile.sv, section SLAB TEST) and ends in a slab unit::

    worst ps    tns ps  ends  from -> to
       -58.6   -1444.0    55  active[*] -> g_box[*].u_slab/plane_product_1[*][*]
       -33.7    -341.3    21  active[*] -> g_box[*].u_slab/shift_1[*]

``distance_group`` is decoded from ``active[7 +: GROUPS]`` and picks the
child (``planes_pipe[6][36 * child +: 36]``) in the same cycle as the six plane
times reciprocal products and the leading-zero count. After placement
``active[8]`` drives about 40 loads through three buffers, and the select
arrives 260 ps after the clock, ahead of the mux and a 19-bit product. Registering the child's planes (or
a one-hot child select) a stage earlier removes it; the rebase and align
units meet timing.

Run times on 8 threads: synthesis 2:49, floorplan 1:18, global placement
without pins 0:27, pin placement 0:07, global placement 3:24, repair 1:30,
detailed placement 1:39 (minutes). SLVT was 8.9% of cells.

Not checked here: setup after the clock tree, hold, and routing.
