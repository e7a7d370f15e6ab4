import random
from fractions import Fraction

import pytest

from rbt import fp, scene
from rbt.fp import f32_from_float as f32
from rbt.packets import ray_context, Ray
from rbt.scene import Scene
from rbt.tile import Node
from rbt.traversal import traverse


@pytest.mark.parametrize("value, bits", [
    (1.0, 0x3C00), (1.00048828125, 0x3C00), (1.0009765625, 0x3C01), (-1.00048828125, 0xBC01),
    (0.0, 0x0000), (2.0 ** -20, 0x0000), (-(2.0 ** -20), 0x8400), (70000.0, 0x7BFF), (-3.0, 0xC200),
])
def test_f16_round_down(value, bits):
    assert scene.f16_round_down(Fraction(value))[0] == bits
    assert scene.f16_round_down(Fraction(value))[1] <= Fraction(value)


def test_treelet_image_beats():
    node = Node(kinds=[1, 0, 0, 0], base=0x12345678)
    node.planes[0] = [1, 2, 3, 4, 5, 6]
    built = Scene.from_nodes({(7 << 5) | 3: node})
    image = built.image()
    assert list(image) == [7]
    beats = image[7]
    assert len(beats) == 64
    assert beats[6] | (beats[7] << 128) == node.encode()
    assert all(beat == 0 for index, beat in enumerate(beats) if index not in (6, 7))
    assert built(7 << 5) == 0
    with pytest.raises(KeyError):
        built(8 << 5)


def test_built_scene_is_well_formed():
    built = Scene.random(120, seed=4)
    for address, node in built.nodes.items():
        for child in range(4):
            if node.kinds[child] == 1:
                assert node.child_address(child) in built.nodes
            if node.kinds[child] == 2:
                assert (node.base, child) in built.leaves
    covered = sorted(ident for idents in built.leaves.values() for ident in idents)
    assert covered == list(range(120))


def test_traversal_finds_every_exact_hit():
    generator = random.Random(9)
    built = Scene.random(150, seed=2, extent=80, size=(1, 12))
    exact_total = 0
    for trial in range(150):
        start = [generator.uniform(-40.0, 120.0) for _ in range(3)]
        target = [generator.uniform(0.0, 90.0) for _ in range(3)]
        direction = [target[axis] - start[axis] for axis in range(3)]
        if trial % 5 == 0:
            direction[trial % 3] = 0.0
        start_bits = [f32(value) for value in start]
        direction_bits = [f32(value) for value in direction]
        tmax = f32(generator.choice([0.5, 1.0, 3.0, float("inf")]))
        exact = built.exact_hits(start_bits, direction_bits, 0, tmax)
        exact_total += len(exact)
        for widening in (0, 7):
            trace = traverse(built, Ray(0, start_bits, ray_context(direction_bits, 0, tmax, widening), 0))
            found = {ident for request in trace.leaf_requests() for ident in built.leaf_boxes(request)}
            assert exact <= found
    assert exact_total > 50


def test_grid_scene_crosses_treelets():
    built = Scene.grid(6)
    assert len(built.treelets()) > 1
    spans = [node for node in built.nodes.values()
             if any(node.kinds[child] == 1 for child in range(4))
             and node.base >> 5 != node.child_address(max(c for c in range(4) if node.kinds[c] == 1)) >> 5]
    assert spans
