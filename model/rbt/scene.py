import random
from dataclasses import dataclass, field
from fractions import Fraction

from . import fp
from .tile import KIND_INTERNAL, KIND_LEAF, Node

TREELET_NODES = 32
TREELET_BEATS = 64
LEAF_BASE = 0xF0000000
PLANE_MAX = 63
FP16_MAX = Fraction(65504)
FP16_MIN_NORMAL = Fraction(1, 1 << 14)


# EXACT FP16

def exponent_of(value):
    # floor(log2(value)) for value > 0
    estimate = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** estimate > value:
        estimate -= 1
    while Fraction(2) ** (estimate + 1) <= value:
        estimate += 1
    return estimate


def f16_value(bits):
    sign = -1 if bits >> 15 & 1 else 1
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction(1024 + mantissa) * Fraction(2) ** (exponent - 25)


def f16_round_down(value):
    # largest normal FP16 or zero not above value, as (bits, exact value)
    value = Fraction(value)
    if value >= FP16_MAX:
        return 0x7BFF, FP16_MAX
    if value < -FP16_MAX:
        raise ValueError("corner %s is below the FP16 range" % float(value))
    if 0 <= value < FP16_MIN_NORMAL:
        return 0, Fraction(0)
    if -FP16_MIN_NORMAL <= value < 0:
        return 0x8400, -FP16_MIN_NORMAL
    magnitude = abs(value)
    exponent = exponent_of(magnitude)
    step = Fraction(2) ** (exponent - 10)
    if value > 0:
        mantissa = magnitude // step
    else:
        mantissa = -((-magnitude) // step)
    if mantissa == 2048:
        mantissa = 1024
        exponent += 1
    bits = ((exponent + 15) << 10) | (int(mantissa) - 1024)
    if value < 0:
        bits |= 0x8000
    return bits, f16_value(bits)


def f32_value(bits):
    exact = fp.f32_exact(bits)
    if exact is None:
        return None
    numerator, exponent = exact
    return Fraction(numerator) * Fraction(2) ** exponent


# BOXES

@dataclass
class Box:
    low: list
    high: list
    ident: int = 0

    @classmethod
    def of(cls, low, high, ident=0):
        return cls([Fraction(value) for value in low], [Fraction(value) for value in high], ident)


def union(boxes):
    return Box([min(box.low[axis] for box in boxes) for axis in range(3)],
               [max(box.high[axis] for box in boxes) for axis in range(3)])


def ray_hits_box(origin, direction, tmin, tmax, box):
    entry, leave = tmin, tmax
    for axis in range(3):
        if direction[axis] == 0:
            if not box.low[axis] <= origin[axis] <= box.high[axis]:
                return False
            continue
        first = (box.low[axis] - origin[axis]) / direction[axis]
        second = (box.high[axis] - origin[axis]) / direction[axis]
        entry = max(entry, min(first, second))
        leave = min(leave, max(first, second))
    return entry <= leave


# BVH BUILD

@dataclass
class BuildNode:
    node: Node
    corner: list                                   # exact world corner
    children: list = field(default_factory=list)   # BuildNode, list of boxes, or None
    address: int = 0


def split(boxes, parts):
    if parts == 1 or len(boxes) <= 1:
        return [boxes]
    whole = union(boxes)
    axis = max(range(3), key=lambda index: whole.high[index] - whole.low[index])
    ordered = sorted(boxes, key=lambda box: (box.low[axis] + box.high[axis], box.ident))
    half = (len(ordered) + 1) // 2
    return split(ordered[:half], parts // 2) + split(ordered[half:], parts // 2)


def scale_for(extent):
    scale = -20
    while extent > PLANE_MAX * Fraction(2) ** scale:
        scale += 1
    return scale


def build_node(boxes, parent_corner, leaf_size):
    whole = union(boxes)
    node = Node()
    corner = []
    for axis in range(3):
        bits, value = f16_round_down(whole.low[axis] - parent_corner[axis])
        node.corner[axis] = bits
        corner.append(parent_corner[axis] + value)

    # scales from the widest axis keep flat axes from saturating
    scales = [scale_for(whole.high[axis] - corner[axis]) for axis in range(3)]
    widest = max(scales)
    node.scale = [max(scale, widest - 6) for scale in scales]

    groups = [group for group in split(boxes, 4) if group] if len(boxes) > 4 else [[box] for box in boxes]
    built = BuildNode(node, corner)
    for child, group in enumerate(groups):
        bound = union(group)
        unit = [Fraction(2) ** node.scale[axis] for axis in range(3)]
        low = [int((bound.low[axis] - corner[axis]) // unit[axis]) for axis in range(3)]
        high = [-int((corner[axis] - bound.high[axis]) // unit[axis]) for axis in range(3)]
        assert all(0 <= low[axis] <= high[axis] <= PLANE_MAX for axis in range(3))
        node.planes[child] = low + high
        if len(group) <= leaf_size:
            node.kinds[child] = KIND_LEAF
            built.children.append(group)
        else:
            node.kinds[child] = KIND_INTERNAL
            built.children.append(build_node(group, corner, leaf_size))
    return built


class Scene:
    def __init__(self, root=0):
        self.root = root
        self.nodes = {}
        self.leaves = {}
        self.boxes = []

    # memory view
    def __call__(self, address):
        return self.node_bits(address)

    def node_bits(self, address):
        if address >> 5 not in self.treelets():
            raise KeyError("treelet %d is not in the scene" % (address >> 5))
        node = self.nodes.get(address)
        return node.encode() if node is not None else 0

    def treelets(self):
        return sorted({address >> 5 for address in self.nodes})

    def treelet_image(self, treelet):
        beats = []
        for index in range(TREELET_NODES):
            node = self.nodes.get((treelet << 5) | index)
            bits = node.encode() if node is not None else 0
            beats += [bits & ((1 << 128) - 1), bits >> 128]
        return beats

    def image(self):
        return {treelet: self.treelet_image(treelet) for treelet in self.treelets()}

    def leaf_boxes(self, request):
        found = []
        for child in range(4):
            if request.mask >> child & 1:
                found += self.leaves.get((request.base, child), [])
        return found

    def exact_hits(self, origin, direction, tmin, tmax):
        # origin and direction as FP32 bits, tmin and tmax as non-negative FP32 bits
        origin_value = [f32_value(bits) for bits in origin]
        direction_value = [f32_value(bits) for bits in direction]
        low, high = f32_value(tmin), f32_value(tmax)
        if high is None:
            high = float("inf")
        return {box.ident for box in self.boxes
                if ray_hits_box(origin_value, direction_value, low, high, box)}

    @classmethod
    def from_boxes(cls, boxes, root=0, leaf_size=1):
        scene = cls(root)
        scene.boxes = [box if isinstance(box, Box) else Box.of(box[0], box[1], ident)
                       for ident, box in enumerate(boxes)]
        top = build_node(scene.boxes, [Fraction(0)] * 3, leaf_size)

        # addresses, with each node's internal children in one block
        top.address = root
        next_free = [root + 1]
        next_leaf_base = [LEAF_BASE]

        def place(built):
            internal = [child for child in built.children if isinstance(child, BuildNode)]
            if internal:
                built.node.base = next_free[0]
                next_free[0] += len(internal)
                for rank, child in enumerate(internal):
                    child.address = built.node.base + rank
            else:
                built.node.base = next_leaf_base[0]
                next_leaf_base[0] += 1
            scene.nodes[built.address] = built.node
            for index, child in enumerate(built.children):
                if not isinstance(child, BuildNode):
                    scene.leaves[(built.node.base, index)] = [box.ident for box in child]
            for child in internal:
                place(child)

        place(top)
        return scene

    @classmethod
    def from_nodes(cls, nodes, root=0):
        scene = cls(root)
        scene.nodes = dict(nodes)
        return scene

    @classmethod
    def random(cls, count, seed=1, extent=64, size=(1, 8), root=0, leaf_size=1):
        generator = random.Random(seed)
        boxes = []
        for _ in range(count):
            low = [Fraction(generator.randint(0, extent * 16), 16) for _ in range(3)]
            width = [Fraction(generator.randint(size[0] * 16, size[1] * 16), 16) for _ in range(3)]
            boxes.append((low, [low[axis] + width[axis] for axis in range(3)]))
        return cls.from_boxes(boxes, root, leaf_size)

    @classmethod
    def grid(cls, count, spacing=4, size=3, root=0, leaf_size=1):
        boxes = []
        for x in range(count):
            for y in range(count):
                for z in range(count):
                    low = [Fraction(x * spacing), Fraction(y * spacing), Fraction(z * spacing)]
                    boxes.append((low, [value + size for value in low]))
        return cls.from_boxes(boxes, root, leaf_size)

