from dataclasses import dataclass, field

from . import fp

KIND_EMPTY = 0
KIND_INTERNAL = 1
KIND_LEAF = 2
KIND_UNUSED = 3

ALIGN_LIMIT = 1 << 20
PLANE_BOUND = 2
MARGIN_LIMIT = 14      # a margin of 2^14 units or more saturates the axis
RECIPROCAL_STEPS = 8
ORDER_BY_INDEX = 0xE4


# NODE

@dataclass
class Node:
    corner: list = field(default_factory=lambda: [0, 0, 0])   # FP16 bits
    scale: list = field(default_factory=lambda: [0, 0, 0])    # signed exponents
    kinds: list = field(default_factory=lambda: [0, 0, 0, 0])
    base: int = 0
    planes: list = field(default_factory=lambda: [[0] * 6 for _ in range(4)])  # lo x y z, hi x y z

    def encode(self):
        bits = 0
        for axis in range(3):
            bits |= (self.corner[axis] & 0xFFFF) << (16 * axis)
            bits |= (self.scale[axis] & 0xFF) << (48 + 8 * axis)
        for child in range(4):
            bits |= (self.kinds[child] & 3) << (72 + 2 * child)
        bits |= (self.base & 0xFFFFFFFF) << 80
        for child in range(4):
            for plane in range(6):
                bits |= (self.planes[child][plane] & 0x3F) << (112 + 36 * child + 6 * plane)
        return bits

    @classmethod
    def decode(cls, bits):
        node = cls()
        for axis in range(3):
            node.corner[axis] = (bits >> (16 * axis)) & 0xFFFF
            scale = (bits >> (48 + 8 * axis)) & 0xFF
            node.scale[axis] = scale - 256 if scale & 0x80 else scale
        node.kinds = [(bits >> (72 + 2 * child)) & 3 for child in range(4)]
        node.base = (bits >> 80) & 0xFFFFFFFF
        node.planes = [[(bits >> (112 + 36 * child + 6 * plane)) & 0x3F for plane in range(6)]
                       for child in range(4)]
        return node

    def refs(self):
        return (self.encode() >> 72) & ((1 << 40) - 1)

    def child_address(self, child):
        rank = sum(1 for lower in range(child) if self.kinds[lower] == KIND_INTERNAL)
        return (self.base + rank) & 0xFFFFFFFF


def node_beats(bits):
    return bits & ((1 << 128) - 1), bits >> 128


def child_address_from_refs(refs, child):
    kinds = [(refs >> (2 * index)) & 3 for index in range(4)]
    base = (refs >> 8) & 0xFFFFFFFF
    rank = sum(1 for lower in range(child) if kinds[lower] == KIND_INTERNAL)
    return (base + rank) & 0xFFFFFFFF


# RAY CONTEXT

@dataclass
class Context:
    recip: list = field(default_factory=lambda: [128 << 12] * 3)
    tmin: int = 0       # FP32 without its sign
    tmax: int = fp.F32_INF
    widening: int = 0
    bound: list = field(default_factory=lambda: [0, 0, 0])   # offset error bound, not in the word

    def encode(self):
        bits = 0
        for axis in range(3):
            bits |= (self.recip[axis] & 0x1FFFFF) << (21 * axis)
        bits |= (self.tmin & 0x7FFFFFFF) << 63
        bits |= (self.tmax & 0x7FFFFFFF) << 94
        bits |= (self.widening & 7) << 125
        return bits

    @classmethod
    def decode(cls, bits):
        return cls(recip=[(bits >> (21 * axis)) & 0x1FFFFF for axis in range(3)],
                   tmin=(bits >> 63) & 0x7FFFFFFF,
                   tmax=(bits >> 94) & 0x7FFFFFFF,
                   widening=(bits >> 125) & 7)


def offset_encode(offset):
    return offset[0] | (offset[1] << 32) | (offset[2] << 64)


def offset_decode(bits):
    return [(bits >> (32 * axis)) & 0xFFFFFFFF for axis in range(3)]


# DATAPATH STEPS

def rebase(offset, corner):
    return fp.f32_sub(offset, fp.f16_to_f32(corner))


def rebase_error(offset, corner):
    # biased exponent of the exact difference when the rebase rounds, else None
    minuend = fp.f32_exact(offset)
    subtrahend = fp.f32_exact(fp.f16_to_f32(corner))
    if minuend is None or subtrahend is None:
        return None
    low = min(minuend[1], subtrahend[1])
    difference = (minuend[0] << (minuend[1] - low)) - (subtrahend[0] << (subtrahend[1] - low))
    if difference == 0:
        return None
    numerator, exponent = fp.f32_exact(rebase(offset, corner))
    common = min(low, exponent)
    if numerator << (exponent - common) == difference << (low - common):
        return None
    return abs(difference).bit_length() - 1 + low + 127


def margin(bound, scale):
    # (units of 2^(scale - 8) that cover the bound, rounded up to a power of two; saturated)
    bound_exp = bound >> fp.BOUND_FRACTION_BITS
    if bound_exp == 0:
        return 0, False
    if bound_exp == fp.BOUND_UNBOUNDED:
        return 0, True
    fraction = bound & ((1 << fp.BOUND_FRACTION_BITS) - 1)
    shift = bound_exp + (1 if fraction else 0) - 143 - scale
    if shift >= MARGIN_LIMIT:
        return 0, True
    return 1 << max(shift, 0), False


def align(offset, scale):
    # (n, saturated)
    exact = fp.f32_exact(offset)
    if exact is None:
        return 0, True
    numerator, exponent = exact
    shift = exponent + 8 - scale
    if numerator == 0:
        value = 0
    elif shift >= 0:
        if shift > 64:
            return 0, True
        value = numerator << shift
    else:
        value = numerator >> -shift
    if value < -ALIGN_LIMIT or value >= ALIGN_LIMIT:
        return 0, True
    return value, False


def plane_distances(low, high, position, recip, extra=0):
    sign = (recip >> 20) & 1
    if sign:
        near, far, step = high, low, -1
    else:
        near, far, step = low, high, 1
    near_distance = 256 * near - position - (PLANE_BOUND + extra) * step
    far_distance = 256 * far - position + (PLANE_BOUND + extra) * step
    return near_distance, far_distance


def product_key(distance, recip, scale, is_far):
    sign, exponent, mantissa = fp.recip_fields(recip)
    negative = (distance < 0) != bool(sign)
    if exponent == fp.RECIP_ZERO_EXP:
        # 1/d lies in [0, 2^-127], so only a positive far product is taken, at 2^-127
        if not is_far or negative or distance == 0:
            return 0
        exponent, mantissa = 1, 0
    if exponent == fp.RECIP_INF_EXP:
        if distance == 0:
            return fp.KEY_INF if is_far else -fp.KEY_INF
        return -fp.KEY_INF if negative else fp.KEY_INF
    if distance == 0:
        return 0

    # |d| * (4096 + m) * 2^(e - 140 + scale - 8)
    round_up = is_far != negative
    code = fp.key_magnitude(abs(distance) * (4096 + mantissa), exponent + scale - 148, round_up)
    return -code if negative else code


def widen(key, widening, is_far):
    if is_far:
        return min(key + widening, fp.KEY_INF)
    return max(key - widening, -fp.KEY_INF)


def sort_order(hit, entries):
    hits = sorted((entries[child], child) for child in range(4) if hit >> child & 1)
    ordered = [child for _, child in hits] + [child for child in range(4) if not hit >> child & 1]
    order = 0
    for rank, child in enumerate(ordered):
        order |= child << (2 * rank)
    return order


def order_list(order):
    return [(order >> (2 * rank)) & 3 for rank in range(4)]


# NODE TEST

@dataclass
class Result:
    hit: int
    order: int
    refs: int
    offset: list
    saturated: bool = False
    entries: list = None
    exits: list = None
    bound: list = None


def node_test(node_bits, parent_offset, context):
    node = Node.decode(node_bits)
    refs = (node_bits >> 72) & ((1 << 40) - 1)
    nonempty = 0
    for child in range(4):
        if node.kinds[child] in (KIND_INTERNAL, KIND_LEAF):
            nonempty |= 1 << child

    # rebase and align
    offset = [rebase(parent_offset[axis], node.corner[axis]) for axis in range(3)]
    position = []
    extra = []
    saturated = False
    for axis in range(3):
        value, clipped = align(offset[axis], node.scale[axis])
        units, unbounded = margin(context.bound[axis], node.scale[axis])
        position.append(value)
        extra.append(units)
        saturated |= clipped or unbounded

    # The result's bound becomes the ray's, as in the tile's context
    bound = [fp.bound_add(context.bound[axis], rebase_error(parent_offset[axis], node.corner[axis]))
             for axis in range(3)]
    context.bound = list(bound)

    if saturated:
        return Result(nonempty, ORDER_BY_INDEX, refs, offset, True, bound=bound)

    # slab test
    entry_floor = fp.tmin_key(context.tmin)
    exit_ceiling = fp.tmax_key(context.tmax)
    entries = []
    exits = []
    hit = 0
    for child in range(4):
        planes = node.planes[child]
        entry = entry_floor
        leave = exit_ceiling
        for axis in range(3):
            recip = context.recip[axis]
            near_distance, far_distance = plane_distances(planes[axis], planes[axis + 3],
                                                          position[axis], recip, extra[axis])
            near = widen(product_key(near_distance, recip, node.scale[axis], False),
                         RECIPROCAL_STEPS + context.widening, False)
            far = widen(product_key(far_distance, recip, node.scale[axis], True),
                        RECIPROCAL_STEPS + context.widening, True)
            entry = max(entry, near)
            leave = min(leave, far)
        entries.append(entry)
        exits.append(leave)
        if nonempty >> child & 1 and entry <= leave:
            hit |= 1 << child

    return Result(hit, sort_order(hit, entries), refs, offset, False, entries, exits, bound)


# TILE PORTS

LATENCY = 16
RESULT_TO_ISSUE = 6


@dataclass
class Flight:
    slot: int
    issue: int
    beat0: int
    parent_offset: list
    context: Context
    tmax_values: list
    beat1: int = None


@dataclass
class Expected:
    slot: int
    hit: int
    order: int
    refs: int
    offset: list
    alternatives: list   # other (hit, order) pairs that the port rules allow
    entries: list = None


class TilePorts:
    # port-level behaviour of rbt_tile, one call of step() per cycle
    def __init__(self):
        self.reset()

    def reset(self):
        self.contexts = [None] * 16
        self.offsets = [None] * 16
        self.flights = []
        self.last_result = [-RESULT_TO_ISSUE] * 16

    def step(self, cycle, rst_n=1, node=None, beat1=None, tmax=None):
        # node = (slot, beat0, first, load_offset, offset, context bits); beat1 = (slot, data);
        # tmax = (slot, value); returns the Expected result on res_* in this cycle, or None
        due = [flight for flight in self.flights if flight.issue + LATENCY == cycle]
        self.flights = [flight for flight in self.flights if flight.issue + LATENCY != cycle]
        expected = None
        for flight in due:
            expected = self.finish(flight)

        if not rst_n:
            self.reset()
            return expected

        if node is not None:
            slot, beat0, first, load_offset, offset, context_bits = node
            assert all(flight.slot != slot for flight in self.flights), "slot %d in flight" % slot
            assert cycle >= self.last_result[slot] + RESULT_TO_ISSUE, "slot %d issued early" % slot
            if first:
                self.contexts[slot] = Context.decode(context_bits)
                self.offsets[slot] = list(offset)
            assert self.contexts[slot] is not None, "slot %d has no context" % slot
            parent = list(offset) if (load_offset or first) else list(self.offsets[slot])
            context = self.contexts[slot]
            snapshot = Context(list(context.recip), context.tmin, context.tmax, context.widening,
                               list(context.bound))
            self.flights.append(Flight(slot, cycle, beat0, parent, snapshot, [context.tmax]))

        if tmax is not None:
            slot, value = tmax
            if self.contexts[slot] is not None:
                held = min(self.contexts[slot].tmax, value & 0x7FFFFFFF)
                self.contexts[slot].tmax = held
                for flight in self.flights:
                    if flight.slot == slot and held not in flight.tmax_values:
                        flight.tmax_values.append(held)

        if beat1 is not None:
            slot, data = beat1
            flight = [flight for flight in self.flights if flight.issue == cycle - 1]
            assert len(flight) == 1 and flight[0].slot == slot, "beat 1 without beat 0"
            flight[0].beat1 = data
        return expected

    def finish(self, flight):
        bits = flight.beat0 | (flight.beat1 << 128)
        outcomes = []
        for value in flight.tmax_values:
            context = Context(flight.context.recip, flight.context.tmin, value, flight.context.widening,
                              list(flight.context.bound))
            result = node_test(bits, flight.parent_offset, context)
            outcomes.append(result)
        first = outcomes[0]
        alternatives = []
        for result in outcomes[1:]:
            pair = (result.hit, result.order)
            if pair != (first.hit, first.order) and pair not in alternatives:
                alternatives.append(pair)
        self.offsets[flight.slot] = list(first.offset)
        self.contexts[flight.slot].bound = list(first.bound)
        self.last_result[flight.slot] = flight.issue + LATENCY
        return Expected(flight.slot, first.hit, first.order, first.refs, first.offset, alternatives,
                        first.entries)
