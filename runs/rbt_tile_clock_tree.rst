rbt_tile: clock tree and gated branches
=======================================

The tile's tree is built by the stock ``clock_tree_synthesis`` with the
clock wires estimated on M5. Timing repair then runs in the level's ECO script
after the SDC is read again with ``::clock_tree_built`` set, so that the port
budgets count from the mean arrival at the registers.

First tree
----------

The first tree, with all 92 clock gates from synthesis, failed in the ECO
script::

    worst slack max -140.04
    worst slack min -71.05
    [INFO RSZ-0046] Found 10917 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12949 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The registers' mean arrival at SS, grouped by the clock gate in front of
them, showed the cause: the 422 ungated registers (and the context table's
gates) arrived at about 316 ps, while the pipeline's gates in the rebase,
align, multiplier and slab units arrived 40 to 50 ps earlier::

     mean    min    max  regs  gate
    265.9  259.2  275.6   212  _11309_
    270.7  264.8  277.6   275  _11314_
    277.7  273.3  282.6   164  g_box[0].u_slab/_24052_
    315.9  302.9  330.1   422  clk (no gate)

The tree builder had put five delay buffers (130 ps) ahead of the register
tree to balance the largest gated branches, and left the small ones early.
The hold repair then buffered almost every scan shift path, whose launch and
capture flops sit next to each other.

Two alternatives were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - SS arrival spread (ps)
     - setup WNS (ps)
     - hold WNS (ps)
     - cell area
   * - all 92 gates, stock tree
     - 259 to 330
     - -140.0
     - -71.1
     - 8,404 um2
   * - context table gated only (49 gates)
     - 247 to 278
     - -46.8
     - -43.7
     - 9,504 um2
   * - all 92 gates, gated branches balanced
     - 302 to 337
     - -120.0
     - -50.6
     - 8,404 um2

Gating only the context table gives the best tree, but every ungated pipeline
register takes a load-enable mux, which added 13% of cell area and would grow
the tile to about 94 x 169 um at 60%. We keep every gate and balance the gated
branches instead: ``flow/clock_balance.tcl`` measures each gate's registers
with signoff's own arrival procedure and puts one BUFx2 in front of the gate
for every 18 ps that they are early (85 buffers here). It runs in the ECO
script before repair. Hold repair now leaves 6 ps of margin and may use the
HB delay cells.

Remaining setup misses are the slab paths of the first placement. The launch
register ``active[8]`` is an ungated register late in the tree, and the
product registers sit behind the slab's gates, so those paths lose a further
60 ps to the tree and to its 5% derate.

Tree with balanced gates
------------------------

The stage then ran again on the next RTL revision's placement (10,055 flops,
all 92 gates), with the balancing, hold repair at 6 ps of margin and the HB
cells free::

    worst slack max -56.12                 (tree as built)
    [INFO FLW-0932] clock: ungated registers at 316.5 ps, 51 buffers added
    worst slack max -45.29                 (gates balanced)
    [INFO RSZ-0046] Found 8635 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7153 hold buffers.
    worst slack max -13.44
    worst slack min 2.10

At SS the registers' arrivals lie between 301 and 342 ps (41 ps apart, mean
321 ps), and at FF between 183 and 219 ps. After repair the only misses are
four bits of ``corner_1`` into ``g_axis[*].u_rebase/near_magnitude_1`` (-13.4 ps,
TNS -35.8 ps). The tile holds 68,129 cells in 10,068 um2 (72% of the core),
with 9.6% SLVT. The stage took 5:19 on 8 threads.

With the ports at 600 ps outside the tile, the same database misses on the
port registers, which sit late in the tree and carry the inputs' hold
buffers::

    worst ps    tns ps  ends  from -> to
       -32.8    -193.5    15  node_offset[*] -> input_offset[*]
       -26.8    -124.9    10  node_data[*] -> input_data[*]
       -22.4     -33.7     3  res_offset[*] -> res_offset[*]

The tile's ports now take 550 ps outside and leave 420 ps inside, which
clears them.

Not checked here: timing after routing, and sign-off's own reading of the
tree (clock slew, port skew), which needs the routed tile.
