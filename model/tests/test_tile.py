import pytest

from rbt import fp, tile
from rbt.fp import f16_from_float as f16
from rbt.fp import f32_from_float as f32
from rbt.tile import Context, Node, node_test

KEY_ONE = 512 << 15
RECIP_ONE = 128 << 12
RECIP_INF = 255 << 12
NEGATIVE = 1 << 20


def recip_of(value):
    return fp.reciprocal(f32(value))


def box_node(children, scale=(0, 0, 0), corner=(0, 0, 0), kinds=None, base=0):
    node = Node(corner=[f16(value) for value in corner], scale=list(scale), base=base)
    for child, planes in enumerate(children):
        node.planes[child] = list(planes)
        node.kinds[child] = tile.KIND_LEAF
    if kinds is not None:
        node.kinds = list(kinds)
    return node.encode()


def origin(x, y, z):
    return [f32(x), f32(y), f32(z)]


# NODE FORMAT

def test_node_fields():
    node = Node(corner=[0x1234, 0x5678, 0x9ABC], scale=[-1, 5, -128], kinds=[1, 2, 3, 0],
                base=0xDEADBEEF)
    node.planes[3] = [1, 2, 3, 4, 5, 63]
    bits = node.encode()
    assert bits & 0xFFFFFFFFFFFF == 0x9ABC56781234
    assert (bits >> 48) & 0xFFFFFF == 0x8005FF
    assert (bits >> 72) & 0xFF == 0b00111001
    assert (bits >> 80) & 0xFFFFFFFF == 0xDEADBEEF
    assert bits >> 220 == 1 | 2 << 6 | 3 << 12 | 4 << 18 | 5 << 24 | 63 << 30
    assert Node.decode(bits) == node
    assert node.refs() == (bits >> 72) & ((1 << 40) - 1)


def test_child_addresses_count_internal_children_only():
    node = Node(kinds=[2, 1, 0, 1], base=0xFFFFFFFF)
    assert node.child_address(1) == 0xFFFFFFFF
    assert node.child_address(3) == 0x00000000
    assert tile.child_address_from_refs(node.refs(), 3) == 0


def test_context_fields():
    context = Context(recip=[0x1FFFFF, 0, 0x12345], tmin=0x7FFFFFFF, tmax=1, widening=7)
    bits = context.encode()
    assert bits & 0x1FFFFF == 0x1FFFFF
    assert (bits >> 42) & 0x1FFFFF == 0x12345
    assert (bits >> 63) & 0x7FFFFFFF == 0x7FFFFFFF
    assert (bits >> 94) & 0x7FFFFFFF == 1
    assert bits >> 125 == 7
    assert Context.decode(bits) == context


# ALIGN

@pytest.mark.parametrize("offset, scale, value, saturated", [
    (f32(1.0), 0, 256, False),
    (f32(-2.0 ** -10), 0, -1, False),
    (f32(2.0 ** -9), 0, 0, False),
    (f32(4096 - 2.0 ** -8), 0, (1 << 20) - 1, False),
    (f32(4096.0), 0, 0, True),
    (f32(-4096.0), 0, -(1 << 20), False),
    (f32(-4096 - 2.0 ** -8), 0, 0, True),
    (f32(3.0), 2, 192, False),
    (f32(-3.0), 2, -192, False),
    (f32(1.0), -128, 0, True),
    (f32(1.0), 127, 0, False),
    (f32(-1.0), 127, -1, False),
    (0x80000000, -128, 0, False),
    (0x7F800000, 0, 0, True),
    (0xFF800000, 0, 0, True),
    (fp.F32_NAN, 0, 0, True),
])
def test_align(offset, scale, value, saturated):
    assert tile.align(offset, scale) == (value, saturated)


# PLANE DISTANCES AND PRODUCTS

def test_plane_distances_take_the_bound_outward():
    assert tile.plane_distances(10, 20, 1000, RECIP_ONE) == (2560 - 1000 - 2, 5120 - 1000 + 2)
    assert tile.plane_distances(10, 20, 1000, RECIP_ONE | NEGATIVE) == (5120 - 1000 + 2, 2560 - 1000 - 2)


def test_product_exact():
    assert tile.product_key(256, RECIP_ONE, 0, False) == KEY_ONE
    assert tile.product_key(-256, RECIP_ONE, 0, True) == -KEY_ONE
    assert tile.product_key(256, RECIP_ONE | NEGATIVE, 0, False) == -KEY_ONE
    assert tile.product_key(512, RECIP_ONE, -3, True) == 510 << 15
    # 3 * 5461 = 16383 is exact in 15 fraction bits
    assert tile.product_key(-3, recip_of(3.0), 0, False) == -((503 << 15) | 32764)


def test_product_directed_rounding():
    # 12345 * 5461 = 67416045 needs 27 bits, so the low 11 are cut
    recip = recip_of(3.0)
    magnitude = 12345 * 5461
    exponent = 26 + (126 + 0 - 148) + 512
    fraction = (magnitude >> 11) - (1 << 15)
    truncated = (exponent << 15) | fraction
    assert tile.product_key(12345, recip, 0, False) == truncated
    assert tile.product_key(12345, recip, 0, True) == truncated + 1
    assert tile.product_key(-12345, recip, 0, False) == -(truncated + 1)
    assert tile.product_key(-12345, recip, 0, True) == -truncated


def test_product_rounding_carries_into_exponent():
    # 131071 * 4096 has seventeen ones, so a far product rounds up to the next power of two
    assert tile.product_key(131071, RECIP_ONE, 0, False) == (520 << 15) | 0x7FFF
    assert tile.product_key(131071, RECIP_ONE, 0, True) == 521 << 15
    assert tile.product_key(-131071, RECIP_ONE, 0, False) == -(521 << 15)


def test_product_zero_and_infinite_reciprocals():
    # a zero reciprocal stands for 0 to 2^-127, so a positive far product is 5 * 2^-127 * 2^3 / 256
    zero = (1 << 20) | 0xABC
    assert tile.product_key(5, zero, 0, False) == 0
    assert tile.product_key(-5, zero, 3, True) == (382 << 15) | 0x2000
    assert tile.product_key(5, zero, 3, True) == 0
    infinite = RECIP_INF | 0x123
    assert tile.product_key(0, infinite, 0, False) == -fp.KEY_INF
    assert tile.product_key(0, infinite, 0, True) == fp.KEY_INF
    assert tile.product_key(-1, infinite, 0, True) == -fp.KEY_INF
    assert tile.product_key(-1, infinite | NEGATIVE, 0, False) == fp.KEY_INF
    assert tile.product_key(0, RECIP_ONE, 0, False) == 0


def test_widening_saturates():
    assert tile.widen(KEY_ONE, 7, False) == KEY_ONE - 7
    assert tile.widen(KEY_ONE, 7, True) == KEY_ONE + 7
    assert tile.widen(-fp.KEY_INF + 3, 7, False) == -fp.KEY_INF
    assert tile.widen(fp.KEY_INF - 3, 7, True) == fp.KEY_INF
    assert tile.widen(fp.KEY_INF, 7, False) == fp.KEY_INF - 7


# NODE TESTS

def test_unit_box_along_x():
    # box [1, 2] on x from origin 0 with direction +1: entry 1 - 2/256, exit 2 + 2/256, each
    # moved eight steps outward
    bits = box_node([(4, 0, 0, 8, 4, 4)], scale=(-2, -2, -2))
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF])
    result = node_test(bits, origin(0.0, 0.5, 0.5), context)
    assert result.hit == 0b0001
    assert result.entries[0] == (511 << 15) | 0x7F78
    assert result.exits[0] == (513 << 15) | 0x28
    assert result.order == 0xE4
    assert result.offset == origin(0.0, 0.5, 0.5)


def test_tmax_and_tmin_cut():
    bits = box_node([(4, 0, 0, 8, 4, 4)], scale=(-2, -2, -2))
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF], tmax=f32(0.9))
    assert node_test(bits, origin(0.0, 0.5, 0.5), context).hit == 0
    context.tmax = f32(1.0)
    assert node_test(bits, origin(0.0, 0.5, 0.5), context).hit == 1
    context.tmax = fp.F32_INF
    context.tmin = f32(2.1)
    assert node_test(bits, origin(0.0, 0.5, 0.5), context).hit == 0
    context.tmin = f32(2.0 + 2.0 ** -9)
    assert node_test(bits, origin(0.0, 0.5, 0.5), context).hit == 1


def test_tmin_equal_tmax_grazes():
    bits = box_node([(4, 0, 0, 8, 4, 4)], scale=(-2, -2, -2))
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF], tmin=f32(1.5), tmax=f32(1.5))
    assert node_test(bits, origin(0.0, 0.5, 0.5), context).hit == 1
    context.tmin = context.tmax = f32(3.0)
    assert node_test(bits, origin(0.0, 0.5, 0.5), context).hit == 0


def test_widening_turns_a_near_miss_into_a_hit():
    # entry on x at 1 - 2^-9 less eight ulps (2^-16 each) and tmax one ulp below it
    bits = box_node([(4, 0, 0, 8, 4, 4)], scale=(-2, -2, -2))
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF], tmax=f32(1 - 2.0 ** -9 - 9 * 2.0 ** -16))
    start = origin(0.0, 0.5, 0.5)
    assert node_test(bits, start, context).hit == 0
    context.widening = 1
    assert node_test(bits, start, context).hit == 1
    context.tmax = f32(1 - 2.0 ** -9 - 15 * 2.0 ** -16)
    context.widening = 6
    assert node_test(bits, start, context).hit == 0
    context.widening = 7
    assert node_test(bits, start, context).hit == 1


def test_zero_direction_outside_the_slab():
    bits = box_node([(0, 0, 0, 4, 4, 4)], scale=(-2, -2, -2))
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF], tmax=f32(100.0))
    assert node_test(bits, origin(-1.0, 0.5, 0.5), context).hit == 1
    assert node_test(bits, origin(-1.0, 1.5, 0.5), context).hit == 0
    assert node_test(bits, origin(-1.0, -0.5, 0.5), context).hit == 0
    # with every direction zero and an infinite tmax, the entry is +inf less eight steps and the exit +inf
    context = Context(recip=[RECIP_INF] * 3, tmax=fp.F32_INF)
    result = node_test(bits, origin(0.5, -0.5, 0.5), context)
    assert result.entries[0] == fp.KEY_INF - 8 and result.exits[0] == fp.KEY_INF and result.hit == 1
    assert node_test(bits, origin(0.5, 1.5, 0.5), context).hit == 0


def test_zero_reciprocal_gives_zero_products():
    bits = box_node([(0, 0, 0, 4, 4, 4)], scale=(-2, -2, -2))
    context = Context(recip=[0, 0, 0], tmin=0, tmax=f32(5.0))
    result = node_test(bits, origin(100.0, 100.0, 100.0), context)
    assert result.entries[0] == 0 and result.exits[0] == 8 and result.hit == 1
    context.tmin = f32(1.0)
    assert node_test(bits, origin(100.0, 100.0, 100.0), context).hit == 0


def test_sort_by_entry_ties_by_index():
    children = [(40, 0, 0, 50, 4, 4), (8, 0, 0, 12, 4, 4), (20, 0, 0, 30, 4, 4), (8, 0, 0, 20, 4, 4)]
    bits = box_node(children, scale=(-2, -2, -2))
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF])
    result = node_test(bits, origin(0.0, 0.5, 0.5), context)
    assert result.hit == 0b1111
    assert tile.order_list(result.order) == [1, 3, 2, 0]


def test_order_puts_misses_last_in_index_order():
    children = [(40, 0, 0, 50, 4, 4), (8, 8, 0, 12, 12, 4), (20, 0, 0, 30, 4, 4), (8, 0, 0, 20, 4, 4)]
    bits = box_node(children, scale=(-2, -2, -2), kinds=[2, 2, 0, 1])
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF])
    result = node_test(bits, origin(0.0, 0.5, 0.5), context)
    assert result.hit == 0b1001
    assert tile.order_list(result.order) == [3, 0, 1, 2]


def test_negative_direction_uses_high_plane_as_near():
    bits = box_node([(4, 0, 0, 8, 4, 4)], scale=(-2, -2, -2))
    context = Context(recip=[RECIP_ONE | NEGATIVE, RECIP_INF, RECIP_INF], tmax=f32(1.0))
    assert node_test(bits, origin(3.0, 0.5, 0.5), context).hit == 1
    context.tmax = f32(0.9)
    assert node_test(bits, origin(3.0, 0.5, 0.5), context).hit == 0


def test_saturation_reports_every_nonempty_child():
    bits = box_node([(0, 0, 0, 1, 1, 1)] * 4, kinds=[1, 0, 3, 2])
    context = Context(recip=[RECIP_ONE] * 3)
    for axis in range(3):
        start = origin(0.5, 0.5, 0.5)
        start[axis] = f32(-5000.0)
        result = node_test(bits, start, context)
        assert result.saturated
        assert (result.hit, result.order) == (0b1001, 0xE4)
    start = origin(0.5, 0.5, 0.5)
    start[1] = fp.F32_NAN
    assert node_test(bits, start, context).hit == 0b1001


def test_rebase_rounds_and_returns_the_offset():
    bits = box_node([(0, 0, 0, 1, 1, 1)], corner=(1.0, -2.0, 0.0))
    result = node_test(bits, [f32(16777218.0), f32(-3.0), 0x80000001], Context())
    assert result.offset == [f32(16777216.0), f32(-1.0), 0x80000000]


# OFFSET ERROR BOUND

def test_bound_sums_round_up():
    assert fp.bound_add(0, 141) == 141 << 4
    assert fp.bound_add(141 << 4, 141) == 142 << 4
    assert fp.bound_add(141 << 4, 137) == (141 << 4) | 1
    # a term below the bound's step still raises it by one step
    assert fp.bound_add(141 << 4, 120) == (141 << 4) | 1
    assert fp.bound_add((141 << 4) | 15, 137) == 142 << 4
    assert fp.bound_add(141 << 4, None) == 141 << 4
    assert fp.bound_add((254 << 4) | 15, 254) == 255 << 4
    assert fp.bound_add(255 << 4, 1) == 255 << 4


def test_margin_covers_the_bound_in_node_units():
    # 2^-10 at scale -12 is 2^10 units of 2^-20
    assert tile.margin(141 << 4, -12) == (1 << 10, False)
    assert tile.margin((141 << 4) | 1, -12) == (1 << 11, False)
    assert tile.margin(141 << 4, 20) == (1, False)
    assert tile.margin(0, -12) == (0, False)
    assert tile.margin(141 << 4, -15) == (1 << 13, False)
    assert tile.margin(141 << 4, -16) == (0, True)
    assert tile.margin(255 << 4, 0) == (0, True)


def test_rebase_error_is_the_exponent_of_a_rounded_difference():
    assert tile.rebase_error(0x46800007, 0x1CC6) == 141
    assert tile.rebase_error(f32(16777218.0), f16(1.0)) == 151
    assert tile.rebase_error(f32(3.0), f16(1.0)) is None
    assert tile.rebase_error(f32(3.0), 0) is None
    assert tile.rebase_error(fp.F32_INF, f16(1.0)) is None


# WORKED CASES WHERE THE ALIGN STEP DROPS BITS

def test_far_plane_worked_case():
    # origin x = 10 - 2^-10 units with the high x plane at 10 and direction 2^-10, true exit t = 1.
    # floor moves the origin back to 2559/256, df = 2560 - 2559 + 2 = 3 and the far key is 12
    # and eight steps.
    bits = box_node([(0, 0, 0, 10, 4, 4)])
    context = Context(recip=[recip_of(2.0 ** -10), RECIP_INF, RECIP_INF], tmin=f32(1.0))
    result = node_test(bits, origin(10 - 2.0 ** -10, 1.0, 1.0), context)
    assert tile.align(f32(10 - 2.0 ** -10), 0) == (2559, False)
    assert result.exits[0] == (515 << 15 | 1 << 14) + 8
    assert result.hit == 1


def test_near_plane_worked_case():
    # low x plane at 10 and origin 10 - 2^-10: true entry t = 1, tmax = 1. Without the bound
    # dn = 1 would give an entry of 4 and a miss; with it dn = -1 and the entry is -4.
    bits = box_node([(10, 0, 0, 20, 4, 4)])
    context = Context(recip=[recip_of(2.0 ** -10), RECIP_INF, RECIP_INF], tmax=f32(1.0))
    result = node_test(bits, origin(10 - 2.0 ** -10, 1.0, 1.0), context)
    assert result.entries[0] == 0
    assert tile.product_key(-1, recip_of(2.0 ** -10), 0, False) == -(514 << 15)
    assert tile.product_key(1, recip_of(2.0 ** -10), 0, False) > fp.tmax_key(f32(1.0))
    assert result.hit == 1


def test_far_plane_negative_direction_worked_case():
    # low x plane at 10 is the far plane of a ray going -x from 10 + 2^-10: true exit t = 1 and
    # floor puts the origin on the plane, so only the bound (df = -2, t = 8) keeps tmin = 1 inside.
    bits = box_node([(10, 0, 0, 20, 4, 4)])
    context = Context(recip=[recip_of(-(2.0 ** -10)), RECIP_INF, RECIP_INF], tmin=f32(1.0))
    result = node_test(bits, origin(10 + 2.0 ** -10, 1.0, 1.0), context)
    assert tile.align(f32(10 + 2.0 ** -10), 0) == (2560, False)
    assert result.exits[0] == (515 << 15) + 8
    assert result.hit == 1


# TILE PORTS

def simple_node():
    return box_node([(0, 0, 0, 63, 63, 63), (0, 0, 0, 4, 4, 4)], scale=(0, 0, 0), corner=(1.0, 1.0, 1.0))


def test_ports_result_offset_feeds_the_next_node():
    ports = tile.TilePorts()
    bits = simple_node()
    beat0, beat1 = tile.node_beats(bits)
    start = origin(2.5, 2.5, 2.5)
    context = Context(recip=[RECIP_ONE] * 3).encode()
    assert ports.step(0, node=(3, beat0, True, True, start, context)) is None
    ports.step(1, beat1=(3, beat1))
    for cycle in range(2, 16):
        assert ports.step(cycle) is None
    first = ports.step(16)
    assert first.slot == 3 and first.offset == origin(1.5, 1.5, 1.5)
    for cycle in range(17, 22):
        ports.step(cycle)
    ports.step(22, node=(3, beat0, False, False, origin(100.0, 0.0, 0.0), 0))
    ports.step(23, beat1=(3, beat1))
    for cycle in range(24, 38):
        ports.step(cycle)
    second = ports.step(38)
    assert second.offset == origin(0.5, 0.5, 0.5)


def test_ports_rejects_an_early_issue():
    ports = tile.TilePorts()
    beat0, beat1 = tile.node_beats(simple_node())
    ports.step(0, node=(1, beat0, True, True, origin(0.0, 0.0, 0.0), Context().encode()))
    ports.step(1, beat1=(1, beat1))
    for cycle in range(2, 17):
        ports.step(cycle)
    with pytest.raises(AssertionError):
        ports.step(21, node=(1, beat0, False, True, origin(0.0, 0.0, 0.0), 0))


def test_ports_tmax_update_with_first_issue():
    # the node may use either tmax, the context keeps the smaller
    ports = tile.TilePorts()
    bits = box_node([(8, 0, 0, 16, 63, 63)], scale=(0, 0, 0))
    beat0, beat1 = tile.node_beats(bits)
    context = Context(recip=[RECIP_ONE, RECIP_INF, RECIP_INF], tmax=f32(100.0)).encode()
    ports.step(0, node=(5, beat0, True, True, origin(0.0, 1.0, 1.0), context), tmax=(5, f32(4.0)))
    ports.step(1, beat1=(5, beat1))
    for cycle in range(2, 16):
        ports.step(cycle)
    result = ports.step(16)
    assert (result.hit, result.alternatives) == (1, [(0, 0xE4)])
    assert ports.contexts[5].tmax == f32(4.0)
    ports.step(30, tmax=(5, f32(50.0)))
    assert ports.contexts[5].tmax == f32(4.0)
