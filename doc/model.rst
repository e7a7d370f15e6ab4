Reference model
===============

The reference model in ``model/rbt`` follows the tile datapath and the
traversal of the Krazel-RBT interface note step by step, in integer
arithmetic. It is the source of the tile vectors and the expected results of
the top-level bench. It needs Python 3.11 and nothing outside the standard
library; its unit tests run under pytest (``make model-test``).

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``fp``
     - FP32 subtract, FP16 widening, reciprocal, distance keys
   * - ``tile``
     - node and context formats, the node test, the tile's port behaviour
   * - ``packets``
     - ray and configuration packets, leaf messages, tmax words
   * - ``traversal``
     - one ray through a BVH, with stack, leaf requests and done status
   * - ``scene``
     - BVH builder and treelet memory images

Using it from a bench
---------------------

A scene is built from boxes or from a recipe, and then serves as the node
memory. Boxes are given as pairs of corners, and each becomes one leaf child.

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   from rbt import Feeder, Scene, config_packet, f32_from_float, ray_packet, traverse

   scene = Scene.random(200, seed=1, extent=64, root=0)     # or Scene.from_boxes([...]), Scene.grid(6)
   image = scene.image()                                    # {treelet: [64 beats of 128 bits]}

   feeder = Feeder()
   feeder.accept(config_packet(root=0, widening=2))
   packet = ray_packet([f32_from_float(v) for v in (-5.0, 3.0, 3.0)],
                       [f32_from_float(v) for v in (1.0, 0.25, 0.5)],
                       0, f32_from_float(1000.0), slot=17)
   ray = feeder.accept(packet)
   trace = traverse(scene, ray)
   trace.messages        # LeafRequest and Done objects in the order the leaf port sends them
   trace.node_tests      # number of node tests
   trace.steps           # each node test: address, result, action, stack depth
   trace.status          # 0 normal, 1 stack overflow

The feeder keeps the configuration, so packets are passed to it in stream
order. ``LeafRequest.encode()`` and ``Done.encode()`` give ``leaf_data``, and
``scene.leaf_boxes(request)`` lists the boxes behind a request, which
``scene.exact_hits`` finds by an exact slab test for a closest-hit stand-in.
``traverse`` takes an ``update`` function that is called with every leaf
request and may return a new FP32 tmax. The new value is then used from the
next node test on, which is the earliest that the block can apply it, so a
bench that answers later must accept the leaf requests of either timing.

Treelet beats follow the fill order, with beat 2i + b holding beat b of node
i. Node slots that a treelet does not use are zero, which is a node with four
empty children. ``Scene.from_nodes`` takes hand-built ``Node`` objects by
address for stack-overflow and treelet-crossing cases.

Tile vectors
------------

``tests/gen_tile_vectors.py`` (``make vectors``) drives ``TilePorts``, the
model of the tile's ports, one cycle at a time. For each bench run it writes
``tests/cases/tile_RUN.stim.hex``, with every tile input for each cycle, and
``tile_RUN.expect.hex``, with the outputs due in that cycle. Cycles before the
first reset and the first cycle of each reset are not judged. The model test
fails when the committed files differ from what the generator writes. Nodes
are two cycles apart, and ``--boxes-per-cycle 1`` makes them four.

- ``edge`` has the special values on each axis (denormal, zero, infinite and
  NaN offsets, corners and reciprocals), saturation limits, rebase ties, scale
  limits, widening 0 to 7, every kinds byte, timed tmax updates on every
  slot, and tmin, tmax or a tmax update placed exactly on a product key and
  one ulp beyond it, for every axis, sign, plane and child.
- ``random`` has rays aimed through random nodes, chains that mix the context
  offset and ``node_load_offset``, random tmax updates, random data on unused
  inputs, and resets in mid-traffic with a node in the first cycle after each.
- ``stream`` is a traversal workload through a built scene, one node every
  second cycle, driven by the results as the top drives it, with a
  2,000-cycle measuring window.

The bench ``tb/rbt_tile_tb.sv`` takes ``+test=edge``, ``+test=random`` or
``+test=stream`` and ``+period_ns``. It checks ``res_valid`` in every judged
cycle and every result field bit-exactly. The stream run prints ``FIGURE node_tests_per_kcycle``. A
node that is in the tile when a tmax update for its ray arrives may use either
value, so the vectors carry both results for it and the bench accepts either.

Readings of the interface note
------------------------------

Where the interface note leaves a choice, the model takes the reading below.

- A NaN from the rebase is the quiet NaN ``0x7FC00000``, whatever the inputs.
- A zero from the rebase follows IEEE 754 for round to nearest. It is +0
  after cancellation, and -0 only for -0 minus +0.
- A tmax or tmin that is denormal reads as zero before it becomes a key.
- Widening is a saturating integer step on the key, infinities included. The
  outcome is the same as holding infinities, because a finite key never
  reaches within fifteen of infinity, the widening and the reciprocal margin together.
- The reciprocal of a direction whose reciprocal rounds up to 2^-127 is
  2^-127 (e = 1), since the test against 2^-127 follows the rounding.
  Zero and infinite reciprocals have a zero mantissa. The tile ignores the
  mantissa when e is 0 or 255.
- The negative test for tmin and tmax is the sign bit, so a NaN with the sign
  set reads as +0.
- A tmax update on the tile port in cycle t is seen by every node whose beat 0
  is in cycle t + 1 or later. A first issue takes its offset from
  ``node_offset``, and the vectors always assert ``node_load_offset`` with
  ``node_first``.
- A result writes the context offset in time for the ray's next beat 0 six
  cycles later. The vectors never start a ray's node earlier than that.
- A synchronous reset of the tile drops every node in flight. ``res_valid``
  is low from the cycle after reset is first sampled, and a node in the first
  cycle after reset is accepted.
- ``res_slot``, ``res_hit``, ``res_order``, ``res_refs`` and ``res_offset``
  are not judged while ``res_valid`` is low.
