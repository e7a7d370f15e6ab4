Release runs
============

``signoff run signoff/LEVEL.toml --release`` applies the release bars:
nothing may be open, and the recorded figures must agree with
``runs/signoff.csv``. This record gives each level's verdict and the commit
that it ran on.

rbt_tile
--------

Run on commit 3acc772 (signoff 1.6d, ``-j 7``, ``--out
build/signoff/rbt_tile_release``), on the ECO database of the tile's third
layout, the mended RTL (*rbt_tile: third layout, routed once*), and the
committed views in ``views/rbt_tile``:

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  slack        30 of 30 items passed, 323 s
   PASS  drc          3 of 3 items passed, 618 s
   PASS  clocks       10 of 10 items passed, 662 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rbt_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The tile passes the release bars. The earlier release run, on commit
2841474, was of the tile's layout of the RTL before the mends.

rbt_top
-------

Not run with ``--release``. The mended RTL's top has no finished layout
(*rbt_top: twelfth run*). The whole sign-off run on the ECO database of the
RTL before the mends (*rbt_top: repair ECO on the ninth run*, commit
c7ff027) ends
``27 passed; failed: clocks; open: slack, electrical``: setup -10.4 ps at SS
and hold -8.0 ps at FF, and 39 pins over the slew limit at SS, as
``signoff/pending`` lists (clocks failed only on its stale pending row, now
removed). The release bars allow nothing open, so the release run cannot
pass until slack and slew close. The project's
own clock-tree and flat timing checks also fail on that database. The top
is not released, and no ``v1.0`` tag is cut.
