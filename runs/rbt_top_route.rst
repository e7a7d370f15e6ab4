rbt_top: clock tree and global route
====================================

The top RTL of commit 339921d was taken through the clock tree to global
route with ``make top-grt NUM_CORES=8``. Global route did not converge and
the run was stopped, so the top has no detailed route, GDS or sign-off run.

Tile views used
---------------

The tile was still being routed when the top started, so the top ran on
stand-in views. Synthesis and placement read the placeholder abstract with
the pins copied from the tile's placed database (``TILE_PINS_ODB``,
``flow/rbt_top/tile_abstract.tcl``); its signal pins match the final abstract
pin for pin. From the clock tree on, the top read views written from the
tile's global-route database (``make tile-views TILE_VIEW_STAGE=5_1_grt
TILE_VIEW_VARIANT=base``, kept as ``build/rbt_tile/views_grt``), whose
internal insertion is 252 to 326 ps at SS. Every figure below rests on those
views.

Placement
---------

The scan chains now end on the top flop nearest each ``scan_out`` port. The
path from a tile's ``scan_out[1]`` in the spine to the west edge had read
-203.5 ps in the 0.5 ns port budget; it no longer appears. Detailed
placement read::

    worst slack max -106.80    (stack read to lane tag match, op3_match)
    tns max -9165.13
    Design area 146676 um^2 70% utilization.    (tiles and SRAMs included)

Clock tree
----------

The tiles' clock pins are on their own trunk (``clock_trunk.tcl``); the
register tree, 207 clock gates and the SRAMs are on the tree builder's net::

    [INFO CTS-0036]  inserted 106 delay buffers
    [INFO FLW-0984] clock trunk: 0 delay buffers; registers at 620.1 ps, tile pins at 327.1 ps,
      tile flops at 616.3 ps (289.2 inside) at SS

The tile flops arrive with the top's registers, within 4 ps on average. The
registers' mean insertion, 620.1 ps, is above the 595 ps limit: the tree is
about 14 buffer levels deep, and the builder put three latency-balancing
buffers (about 100 ps) at its root. In the tree step's report one leaf
buffer's output reaches 665.6 ps.

Repair after the tree::

    worst slack max -367.02 / worst slack min -159.53     (before repair)
    [INFO RSZ-0051] Resized 3811 instances: 683 up, 0 up match, 0 down, 3128 VT
    [INFO RSZ-0032] Inserted 15725 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -221.17 / worst slack min -117.48 / tns max -14377.24

Setup and hold repair took 22 minutes. The 15,725 hold buffers took the
design area to 147,936 um2 (71%) and the instance count to 163,559.

Global route
------------

Global routing on M2 to M7 overflowed and did not converge in its extra
iterations. After 25 of them (1 h 30 min) 746 grid cells were still over,
430 horizontal and 316 vertical, nearly all by one track, in the spine
between x = 50 and 200 um and y = 200 and 450 um, the two middle row bands.
The router then dropped a clock net's non-default rule and began again,
and the run was stopped there.

Open
----

- Setup -221 ps and hold -117 ps after the tree, with hold repair adding
  15,725 buffers. Where those buffers went was not analysed. Hold at the
  tile pins follows from the tile's view, so the figures must be read again
  on the final views.
- The register tree's insertion (620 ps against 595 ps).
- Congestion in the middle bands of the spine, which the hold buffers add
  to. Detailed route, GDS and the whole sign-off run of the top have not
  been done.

Outline
-------

Core 280.098 x 744.120 um, die 282.258 x 746.280 um
(``[INFO FLW-0942]``). Macros take 127,055 um2 of the 208,427 um2 core;
standard cells took 19,621 um2 after placement and 20,881 um2 after the tree,
25.7% of the rest.
