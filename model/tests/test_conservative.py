import math
import random
from dataclasses import dataclass, field
from fractions import Fraction

import pytest

from rbt import fp
from rbt.fp import f32_from_float as f32
from rbt.packets import clamp_time, ray_context
from rbt.scene import f16_round_down, f16_value, f32_value
from rbt.tile import KIND_EMPTY, KIND_INTERNAL, KIND_LEAF, Node, node_test

WIDENINGS = range(8)
ZERO_WORDS = (0, fp.F32_SIGN, 1, 0x807FFFFF, 0x00400000)
REPORTED_EXAMPLES = 6


# EXACT GEOMETRY

@dataclass
class Chain:
    nodes: list            # root first, child 0 of each node leads to the next
    corners: list = None   # exact world corner of each node

    def __post_init__(self):
        corner = [Fraction(0)] * 3
        self.corners = []
        for node in self.nodes:
            corner = [corner[axis] + f16_value(node.corner[axis]) for axis in range(3)]
            self.corners.append(corner)


@dataclass
class Probe:
    origin: list           # FP32 bits
    direction: list
    tmin: int = 0
    tmax: int = fp.F32_INF


def exact_ray(probe):
    origin = [f32_value(bits) for bits in probe.origin]
    direction = [f32_value(bits) for bits in probe.direction]
    tmin = f32_value(clamp_time(probe.tmin))
    tmax = f32_value(clamp_time(probe.tmax))
    return origin, direction, tmin, tmax


def child_box(node, corner, child):
    planes = node.planes[child]
    low = [corner[axis] + planes[axis] * Fraction(2) ** node.scale[axis] for axis in range(3)]
    high = [corner[axis] + planes[axis + 3] * Fraction(2) ** node.scale[axis] for axis in range(3)]
    return low, high


def crossing(origin, direction, tmin, tmax, low, high):
    # (entry, exit) of the ray within [tmin, tmax] through the closed box, or None; None is infinite
    entry, leave = tmin, tmax
    for axis in range(3):
        if low[axis] > high[axis]:
            return None
        if direction[axis] == 0:
            if not low[axis] <= origin[axis] <= high[axis]:
                return None
            continue
        first = (low[axis] - origin[axis]) / direction[axis]
        second = (high[axis] - origin[axis]) / direction[axis]
        entry = max(entry, min(first, second))
        if leave is None or max(first, second) < leave:
            leave = max(first, second)
    if leave is not None and entry > leave:
        return None
    return entry, leave


def inside_at(origin, direction, time, low, high):
    # the slab answer checked once more by the point itself
    return all(low[axis] <= origin[axis] + time * direction[axis] <= high[axis] for axis in range(3))


# MODEL AGAINST GEOMETRY

@dataclass
class Tally:
    scenes: int = 0
    rays: int = 0
    boxes: int = 0
    crossings: int = 0
    misses: int = 0
    by_widening: list = field(default_factory=lambda: [0] * 8)
    by_level: dict = field(default_factory=dict)
    unconfirmed: int = 0
    examples: list = field(default_factory=list)

    def summary(self, kind):
        levels = ", ".join("level %d: %d" % item for item in sorted(self.by_level.items()))
        return ("%s: %d scenes, %d rays, %d boxes crossed, %d crossings over widenings 0..7, %d missed"
                " (by widening %s%s)" % (kind, self.scenes, self.rays, self.boxes, self.crossings, self.misses,
                                         " ".join(str(count) for count in self.by_widening),
                                         "; " + levels if levels else ""))


def check(chain, probe, tally):
    origin, direction, tmin, tmax = exact_ray(probe)
    crossed = []
    for node, corner in zip(chain.nodes, chain.corners):
        entries = []
        for child in range(4):
            time = None
            if node.kinds[child] in (KIND_INTERNAL, KIND_LEAF):
                low, high = child_box(node, corner, child)
                interval = crossing(origin, direction, tmin, tmax, low, high)
                time = interval[0] if interval else None
            entries.append(time)
            tally.boxes += time is not None
        crossed.append(entries)
    tally.rays += 1

    # the offset chain of a descend, as the top feeds it
    encoded = [node.encode() for node in chain.nodes]
    for widening in WIDENINGS:
        context = ray_context(probe.direction, probe.tmin, probe.tmax, widening)
        offset = list(probe.origin)
        for level, bits in enumerate(encoded):
            result = node_test(bits, offset, context)
            for child in range(4):
                time = crossed[level][child]
                if time is None:
                    continue
                tally.crossings += 1
                if result.hit >> child & 1:
                    continue
                tally.misses += 1
                tally.by_widening[widening] += 1
                tally.by_level[level] = tally.by_level.get(level, 0) + 1
                low, high = child_box(chain.nodes[level], chain.corners[level], child)
                if not inside_at(origin, direction, time, low, high):
                    tally.unconfirmed += 1
                if len(tally.examples) < REPORTED_EXAMPLES:
                    tally.examples.append(
                        "level %d child %d widening %d: origin %s direction %s tmin %08x tmax %08x entry %.9g" % (
                            level, child, widening, " ".join("%08x" % word for word in probe.origin),
                            " ".join("%08x" % word for word in probe.direction), probe.tmin, probe.tmax,
                            float(time)))
            offset = result.offset


# SCENE PARTS

def planes_within(generator, low=0, high=63, width=1):
    planes = []
    for _ in range(3):
        first = generator.randint(low, high - width)
        planes.append((first, generator.randint(first + width, high)))
    return [planes[0][0], planes[1][0], planes[2][0], planes[0][1], planes[1][1], planes[2][1]]


def leaf_children(generator, node, first=0):
    for child in range(first, 4):
        node.kinds[child] = generator.choice((KIND_LEAF, KIND_LEAF, KIND_LEAF, KIND_INTERNAL, KIND_EMPTY))
        node.planes[child] = planes_within(generator)


def world_point(chain, level, units):
    node = chain.nodes[level]
    corner = chain.corners[level]
    return [float(corner[axis]) + units[axis] * 2.0 ** node.scale[axis] for axis in range(3)]


def point_in_child(generator, node, child):
    planes = node.planes[child]
    return [generator.uniform(planes[axis], planes[axis + 3]) for axis in range(3)]


def near_plane(generator, node, child, axis, spread):
    planes = node.planes[child]
    return generator.choice((planes[axis], planes[axis + 3])) + generator.uniform(-spread, spread)


def nudge(word, generator, steps=2):
    # a few FP32 ulps either way, keeping the sign
    if word & 0x7FFFFFFF == 0:
        return word
    moved = word + generator.randint(-steps, steps)
    return moved if (moved ^ word) >> 31 == 0 else word


def timing(generator, probe, speed):
    if generator.random() < 0.25:
        probe.tmax = f32(generator.uniform(0.3, 3.0) / speed)
    if generator.random() < 0.2:
        probe.tmin = f32(generator.uniform(0.0, 1.0) / speed)
    return probe


def aimed_probe(generator, chain, level, zero_axes, spread=0.02):
    # origin in or near the node at level, aimed at one of its children
    node = chain.nodes[level]
    targets = [child for child in range(4) if node.kinds[child] != KIND_EMPTY] or [0]
    child = generator.choice(targets)
    units = []
    for axis in range(3):
        if axis in zero_axes or generator.random() < 0.3:
            units.append(near_plane(generator, node, child, axis, spread))
        else:
            units.append(generator.uniform(-8.0, 72.0))
    origin = world_point(chain, level, units)
    target = world_point(chain, level, point_in_child(generator, node, child))
    speed = 2.0 ** generator.uniform(-8, 8)
    direction = [f32((target[axis] - origin[axis]) * speed) for axis in range(3)]
    for axis in zero_axes:
        direction[axis] = generator.choice(ZERO_WORDS)
    if all(word & 0x7F800000 == 0 for word in direction):
        direction[generator.randrange(3)] = f32(speed)
    return timing(generator, Probe([f32(value) for value in origin], direction), speed)


def skewed_component(generator, rounded_up, tries=32):
    # a value in [0.05, 1) whose 12-bit reciprocal is off by nearly the most, upward or downward
    best, best_error = None, None
    for _ in range(tries):
        value = fp.f32_to_float(f32(generator.uniform(0.05, 1.0)))
        _, exponent, mantissa = fp.recip_fields(fp.reciprocal(f32(value)))
        error = (4096 + mantissa) * 2.0 ** (exponent - 140) * value - 1
        if not rounded_up:
            error = -error
        if best_error is None or error > best_error:
            best, best_error = value, error
    return best


def zero_axes_of(generator, probability):
    axes = tuple(axis for axis in range(3) if generator.random() < probability)
    return axes if len(axes) < 3 else axes[:2]


def scale_to_cover(extent):
    # smallest scale whose 63 units reach extent
    return math.ceil(math.log2(extent / 63))


# SCENE CLASSES

def reported_two_level():
    root = Node(corner=[0x1CC6, 0, 0], scale=[9, -12, 0], kinds=[KIND_INTERNAL, 0, 0, 0], base=0x41)
    root.planes[0] = [0, 0, 0, 63, 63, 63]
    fine = Node(corner=[0x7400, 0, 0], scale=[-12, -12, 0], kinds=[KIND_LEAF, 0, 0, 0], base=0xF0000010)
    fine.planes[0] = [0, 0, 0, 37, 63, 63]
    probe = Probe([0x46800007, f32(0.001), f32(-1.0)], [0, 0, f32(1.0)])
    return Chain([root, fine]), [probe]


def reported_reciprocal():
    node = Node(kinds=[KIND_LEAF, 0, 0, 0], base=0xF0000020)
    node.planes[0] = [40, 0, 0, 63, 63, 20]
    probe = Probe([0xC57A075B, 0x41F00000, 0xC579362A], [0x3F7E8A25, 0, 0x3F7C74BD])
    return Chain([node]), [probe]


def two_level_scene(generator):
    # a coarse root near the world origin and a fine child far from it
    root = Node(kinds=[KIND_INTERNAL, 0, 0, 0], base=1)
    fine = Node(kinds=[KIND_LEAF, 0, 0, 0], base=2)
    root.planes[0] = [0, 0, 0, 63, 63, 63]
    fine.planes[0] = planes_within(generator)
    leaf_children(generator, fine, 1)
    for axis in range(3):
        roll = generator.random()
        if roll < 0.4:
            start = generator.uniform(-2.0 ** -4, 2.0 ** -4)
        elif roll < 0.7:
            start = 0.0
        else:
            start = -generator.uniform(2.0 ** 6, 2.0 ** 15)
        root.corner[axis] = f16_round_down(Fraction(start))[0]
        if generator.random() < 0.7:
            reach = 2.0 ** generator.uniform(6, 15.9)
            fine.corner[axis], value = f16_round_down(Fraction(reach))
            magnitude = abs(float(f16_value(root.corner[axis]) + value))
            fine.scale[axis] = math.floor(math.log2(max(magnitude, 1.0))) - 23 + generator.randint(-4, 6)
        else:
            fine.corner[axis], value = f16_round_down(Fraction(generator.uniform(0.0, 2.0 ** -3)))
            fine.scale[axis] = generator.randint(-14, -6)
        extent = float(value) + 64 * 2.0 ** fine.scale[axis]
        root.scale[axis] = max(-16, scale_to_cover(extent)) + generator.randint(0, 2)
    for child in range(1, 4):
        root.kinds[child] = generator.choice((KIND_EMPTY, KIND_LEAF, KIND_INTERNAL))
        root.planes[child] = planes_within(generator)
    chain = Chain([root, fine])
    return chain, [aimed_probe(generator, chain, 1, zero_axes_of(generator, 0.45)) for _ in range(4)]


def deep_scene(generator):
    # three to five levels, each finer, with the deepest ones far from the world origin
    levels = generator.randint(3, 5)
    nodes = []
    for level in range(levels):
        node = Node(base=level + 1)
        if level == 0:
            for axis in range(3):
                roll = generator.random()
                if roll < 0.4:
                    start = generator.choice((-1, 1)) * generator.uniform(2.0 ** 8, 2.0 ** 15)
                elif roll < 0.8:
                    start = generator.uniform(-2.0 ** -4, 2.0 ** -4)
                else:
                    start = 0.0
                node.corner[axis] = f16_round_down(Fraction(start))[0]
            coarse = generator.randint(4, 9)
            node.scale = [coarse + generator.randint(-1, 0) for _ in range(3)]
        else:
            parent = nodes[-1]
            planes = parent.planes[0]
            for axis in range(3):
                unit = 2.0 ** parent.scale[axis]
                low, high = planes[axis], planes[axis + 3]
                reach = generator.uniform(low, max(low, high - 2)) * unit
                node.corner[axis] = f16_round_down(Fraction(reach))[0]
                room = (high - low + 1) * unit
                node.scale[axis] = scale_to_cover(room) - generator.randint(2, 6)
        if level < levels - 1:
            node.kinds[0] = KIND_INTERNAL
            node.planes[0] = planes_within(generator, width=4)
            leaf_children(generator, node, 1)
        else:
            node.kinds[0] = KIND_LEAF
            node.planes[0] = planes_within(generator)
            leaf_children(generator, node, 1)
        nodes.append(node)
    chain = Chain(nodes)
    probes = []
    for _ in range(4):
        level = levels - 1 if generator.random() < 0.75 else generator.randrange(levels)
        probes.append(aimed_probe(generator, chain, level, zero_axes_of(generator, 0.25)))
    return chain, probes


def grazing_scene(generator):
    # rays aimed at a face, edge or corner of child 0 from 2^3 to 2^13 units away
    scale = generator.randint(-2, 5)
    node = Node(scale=[scale + generator.randint(-1, 1) for _ in range(3)], kinds=[KIND_LEAF, 0, 0, 0], base=2)
    node.planes[0] = planes_within(generator, width=2)
    leaf_children(generator, node, 1)
    nodes = [node]
    for axis in range(3):
        start = generator.choice((0.0, generator.uniform(-2.0 ** 10, 2.0 ** 10)))
        node.corner[axis] = f16_round_down(Fraction(start))[0]
    if generator.random() < 0.3:
        root = Node(kinds=[KIND_INTERNAL, 0, 0, 0], base=1)
        root.planes[0] = [0, 0, 0, 63, 63, 63]
        for axis in range(3):
            corner = f16_value(node.corner[axis])
            root.corner[axis], value = f16_round_down(min(corner, Fraction(0)) - Fraction(2) ** 13)
            node.corner[axis] = f16_round_down(corner - value)[0]
            root.scale[axis] = scale_to_cover(float(corner - value) + 2.0 ** 15)
        nodes.insert(0, root)
    chain = Chain(nodes)
    level = len(nodes) - 1

    planes = node.planes[0]
    fixed = generator.sample(range(3), generator.choice((1, 2, 2, 3, 3)))
    skewed = generator.random() < 0.5
    target = []
    heading = []
    for axis in range(3):
        sign = generator.choice((-1, 1))
        leaving = generator.getrandbits(1)
        if axis in fixed:
            high = generator.getrandbits(1)
            target.append(float(planes[axis + 3] if high else planes[axis]))

            # entering on the first fixed axis and leaving on the others gives a thin crossing
            if generator.random() < 0.7:
                leaving = axis != fixed[0]
                sign = 1 if leaving == bool(high) else -1
        else:
            target.append(generator.uniform(planes[axis], planes[axis + 3]))
        if skewed:
            heading.append(sign * skewed_component(generator, not leaving))
        else:
            heading.append(sign * generator.uniform(0.05, 1.0))

    # a power-of-two speed keeps the chosen mantissas
    distance = 2.0 ** generator.uniform(3, 13) / max(abs(value) for value in heading)
    units = [target[axis] - distance * heading[axis] for axis in range(3)]
    speed = 2.0 ** generator.randint(-6, 6)
    origin = [f32(value) for value in world_point(chain, level, units)]
    direction = [f32(heading[axis] * 2.0 ** node.scale[axis] * speed) for axis in range(3)]
    probe = Probe(origin, direction)

    # tmax on the entry or tmin on the exit, to the nearest FP32 value and a few ulps off
    roll = generator.random()
    if roll < 0.35:
        low, high = child_box(node, chain.corners[level], 0)
        interval = crossing(*exact_ray(probe), low, high)
        if interval and roll < 0.25:
            probe.tmax = nudge(f32(float(interval[0])), generator)
        elif interval and interval[1] is not None:
            probe.tmin = nudge(f32(float(interval[1])), generator)
    return chain, [probe]


def zero_direction_scene(generator):
    # one or two zero, signed zero or denormal components with the origin on a plane of child 0
    node = Node(kinds=[KIND_LEAF, 0, 0, 0], base=2)
    node.planes[0] = planes_within(generator)
    leaf_children(generator, node, 1)
    for axis in range(3):
        start = generator.choice((0.0, generator.uniform(-2.0 ** 12, 2.0 ** 12)))
        node.corner[axis], value = f16_round_down(Fraction(start))
        if abs(value) >= 1:
            node.scale[axis] = math.floor(math.log2(abs(value))) - 23 + generator.randint(-4, 8)
        else:
            node.scale[axis] = generator.randint(-10, 6)
    nodes = [node]
    if generator.random() < 0.6:
        root = Node(kinds=[KIND_INTERNAL, 0, 0, 0], base=1)
        root.planes[0] = [0, 0, 0, 63, 63, 63]
        for axis in range(3):
            corner = f16_value(node.corner[axis])
            below = Fraction(generator.uniform(0.0, 2.0 ** -3))
            root.corner[axis], value = f16_round_down(min(corner, Fraction(0)) - below)
            node.corner[axis] = f16_round_down(corner - value)[0]
            root.scale[axis] = scale_to_cover(float(corner - value) + 2.0 ** (node.scale[axis] + 7))
        nodes.insert(0, root)
    chain = Chain(nodes)
    level = len(nodes) - 1

    probes = []
    for _ in range(2):
        zero_axes = tuple(generator.sample(range(3), generator.randint(1, 2)))
        planes = node.planes[0]
        units = []
        for axis in range(3):
            if axis in zero_axes:
                units.append(float(generator.choice((planes[axis], planes[axis + 3]))))
            else:
                units.append(generator.uniform(planes[axis], planes[axis + 3])
                             - generator.choice((-1, 1)) * 2.0 ** generator.uniform(0, 12))
        origin = [f32(value) for value in world_point(chain, level, units)]
        for axis in zero_axes:
            if generator.random() < 0.6:
                origin[axis] = nudge(origin[axis], generator)
        aim = world_point(chain, level, point_in_child(generator, node, 0))
        speed = 2.0 ** generator.uniform(-6, 6)
        direction = [f32((aim[axis] - fp.f32_to_float(origin[axis])) * speed) for axis in range(3)]
        for axis in zero_axes:
            direction[axis] = generator.choice(ZERO_WORDS)
        probes.append(timing(generator, Probe(origin, direction), speed))
    return chain, probes


def random_scene(generator):
    # a node near its parent offset, as in the tile's random vectors
    scale = generator.randint(-12, 12)
    node = Node(scale=[scale + generator.randint(-2, 2) for _ in range(3)], base=2)
    leaf_children(generator, node)
    for child in range(4):
        if generator.random() < 0.05:
            node.planes[child] = [generator.randint(0, 63) for _ in range(6)]
    for axis in range(3):
        node.corner[axis] = f16_round_down(Fraction(generator.uniform(-2.0 ** 15, 2.0 ** 15)
                                                    * 2.0 ** min(0, scale)))[0]
    chain = Chain([node])
    return chain, [aimed_probe(generator, chain, 0, zero_axes_of(generator, 0.1), spread=2.0) for _ in range(2)]


CLASSES = {
    # class: (directed scenes, builder, scene count, seed)
    "two-level": ([reported_two_level], two_level_scene, 260, 11),
    "deep": ([], deep_scene, 200, 12),
    "grazing": ([reported_reciprocal], grazing_scene, 900, 13),
    "zero-direction": ([], zero_direction_scene, 400, 14),
    "random": ([], random_scene, 400, 15),
}


@pytest.mark.parametrize("kind", list(CLASSES))
def test_every_exactly_crossed_box_is_hit(kind, capsys):
    directed, build, count, seed = CLASSES[kind]
    generator = random.Random(seed)
    scenes = [scene() for scene in directed] + [build(generator) for _ in range(count)]
    tally = Tally()
    for chain, probes in scenes:
        tally.scenes += 1
        for probe in probes:
            check(chain, probe, tally)
    with capsys.disabled():
        print("\n" + tally.summary(kind))

    assert tally.unconfirmed == 0, "%d misses whose entry point lies outside the box" % tally.unconfirmed
    assert tally.crossings > 0
    assert tally.misses == 0, "\n".join([tally.summary(kind)] + tally.examples)
