from rbt import fp, packets, tile
from rbt.fp import f16_from_float as f16
from rbt.fp import f32_from_float as f32
from rbt.packets import Done, Feeder, LeafRequest, config_packet, ray_packet
from rbt.scene import Scene
from rbt.tile import Node
from rbt.traversal import STACK_DEPTH, traverse

FULL = [0, 0, 0, 63, 63, 63]


def slab(low, high):
    # x slab in units of 2^-2 from the node corner, full on y and z
    return [low, 0, 0, high, 63, 63]


def ray(slot=9, start=(-1.0, 1.0, 1.0), direction=(1.0, 0.0, 0.0), tmax=fp.F32_INF, widening=0, root=0):
    feeder = Feeder()
    feeder.accept(config_packet(root, widening))
    return feeder.accept(ray_packet([f32(value) for value in start], [f32(value) for value in direction],
                                    0, tmax, slot))


def leaf_node(base):
    node = Node(scale=[-2, -2, -2], kinds=[2, 0, 0, 0], base=base)
    node.planes[0] = FULL
    return node


# ORDER OF MESSAGES

def test_leaf_descend_push_and_pop():
    # root: child 0 leaf, 1 internal far, 2 empty, 3 internal near; children at 8 and 9
    root = Node(scale=[-2, -2, -2], kinds=[2, 1, 0, 1], base=8)
    root.planes[0] = slab(20, 30)
    root.planes[1] = slab(40, 50)
    root.planes[3] = slab(4, 10)
    nodes = {0: root, 8: leaf_node(0x100), 9: leaf_node(0x200)}
    trace = traverse(Scene.from_nodes({address: node for address, node in nodes.items()}), ray())
    assert [step.address for step in trace.steps] == [0, 9, 8]
    assert [step.action for step in trace.steps] == ["descend", "pop", "done"]
    assert [step.load_offset for step in trace.steps] == [True, False, True]
    order = tile.order_list(trace.steps[0].result.order)
    assert order == [3, 0, 1, 2]
    assert trace.messages == [LeafRequest(9, 8, 0b0001, trace.steps[0].result.order),
                              LeafRequest(9, 0x200, 1, 0xE4), LeafRequest(9, 0x100, 1, 0xE4),
                              Done(9, packets.STATUS_NORMAL)]
    assert trace.node_tests == 3


def test_pop_restores_the_pushed_offset():
    root = Node(corner=[f16(1.0), 0, 0], scale=[-2, -2, -2], kinds=[1, 1, 1, 0], base=4)
    for child in range(3):
        root.planes[child] = slab(4 * child, 4 * child + 3)
    nodes = {0: root}
    for address in (4, 5, 6):
        nodes[address] = Node(corner=[f16(0.25 * address), 0, 0], scale=[-2, -2, -2])
    trace = traverse(Scene.from_nodes(nodes), ray(start=(-3.0, 1.0, 1.0)))
    assert [step.address for step in trace.steps] == [0, 4, 5, 6]
    node_offset = trace.steps[0].result.offset
    assert node_offset == [f32(-4.0), f32(1.0), f32(1.0)]
    assert all(step.parent_offset == node_offset for step in trace.steps[1:])


def test_overflow_after_eight_entries():
    # every node has two internal children, so each level pushes one entry
    nodes = {}
    for level in range(12):
        node = Node(scale=[-2, -2, -2], kinds=[1, 1, 0, 0], base=2 * level + 2)
        node.planes[0] = FULL
        node.planes[1] = FULL
        nodes[2 * level] = node
        nodes[2 * level + 1] = leaf_node(0x40)
    trace = traverse(Scene.from_nodes(nodes), ray())
    assert trace.status == packets.STATUS_OVERFLOW
    assert trace.node_tests == STACK_DEPTH + 1
    assert [step.address for step in trace.steps] == [2 * level for level in range(STACK_DEPTH + 1)]
    assert [step.depth for step in trace.steps] == list(range(STACK_DEPTH + 1))
    assert trace.steps[-1].action == "overflow"
    assert trace.messages == [Done(9, packets.STATUS_OVERFLOW)]


def test_overflow_keeps_the_leaf_request():
    nodes = {}
    for level in range(10):
        node = Node(scale=[-2, -2, -2], kinds=[1, 1, 2, 0], base=2 * level + 2)
        for child in range(3):
            node.planes[child] = FULL
        nodes[2 * level] = node
        nodes[2 * level + 1] = Node()
    trace = traverse(Scene.from_nodes(nodes), ray())
    assert isinstance(trace.messages[-2], LeafRequest) and trace.messages[-2].base == 18
    assert trace.messages[-1] == Done(9, packets.STATUS_OVERFLOW)


def test_seven_entries_then_pops_finish_normally():
    nodes = {}
    for level in range(8):
        node = Node(scale=[-2, -2, -2], kinds=[1, 1, 0, 0], base=2 * level + 2)
        node.planes[0] = FULL
        node.planes[1] = FULL
        nodes[2 * level] = node
        nodes[2 * level + 1] = Node()
    nodes[16] = Node()
    nodes[17] = Node()
    trace = traverse(Scene.from_nodes(nodes), ray())
    assert trace.status == packets.STATUS_NORMAL
    assert trace.node_tests == 9 + 8


def test_update_cuts_later_leaves():
    root = Node(scale=[-2, -2, -2], kinds=[2, 1, 0, 0], base=1)
    root.planes[0] = slab(4, 8)
    root.planes[1] = slab(40, 60)
    far = leaf_node(0x300)
    far.corner = [f16(10.0), 0, 0]
    scene = Scene.from_nodes({0: root, 1: far})
    assert len(traverse(scene, ray()).leaf_requests()) == 2
    trace = traverse(scene, ray(), update=lambda request: f32(2.0))
    assert len(trace.leaf_requests()) == 1


# PACKETS

def test_negative_times_read_as_zero():
    feeder = Feeder()
    start = [f32(0.0)] * 3
    direction = [f32(1.0), f32(-2.0), 0x80000000]
    traced = feeder.accept(ray_packet(start, direction, f32(-1.0), 0xFFC00000, 5))
    assert traced.context.tmin == 0 and traced.context.tmax == 0
    assert traced.context.recip == [128 << 12, (1 << 20) | (127 << 12), (1 << 20) | (255 << 12)]
    traced = feeder.accept(ray_packet(start, direction, 0x80000000, f32(3.0), 5))
    assert traced.context.tmin == 0 and traced.context.tmax == f32(3.0)


def test_configuration_applies_to_later_rays():
    feeder = Feeder()
    start = [0] * 3
    first = feeder.accept(ray_packet(start, start, 0, 0, 1))
    assert (first.root, first.context.widening) == (0, 0)
    assert feeder.accept(config_packet(0x1234, 5) | (0x55 << 40)) is None
    second = feeder.accept(ray_packet(start, start, 0, 0, 2))
    assert (second.root, second.context.widening) == (0x1234, 5)
    assert (first.root, first.context.widening) == (0, 0)
    feeder.reset()
    assert feeder.accept(ray_packet(start, start, 0, 0, 3)).root == 0


def test_ray_packet_layout():
    bits = ray_packet([1, 2, 3], [4, 5, 6], 7, 8, 0x7F)
    assert [(bits >> (32 * word)) & 0xFFFFFFFF for word in range(8)] == [1, 2, 3, 4, 5, 6, 7, 8]
    assert bits >> 256 == 0x7F


def test_leaf_message_layout():
    assert LeafRequest(0x45, 0xDEADBEEF, 0xA, 0x1B).encode() == 0x1BADEADBEEF45
    assert Done(0x45, 1).encode() == 0x1C5
    assert packets.leaf_decode(0x1BADEADBEEF45) == LeafRequest(0x45, 0xDEADBEEF, 0xA, 0x1B)
    assert packets.leaf_decode(0x1C5) == Done(0x45, 1)


def test_tmax_port():
    assert packets.tmax_decode(packets.tmax_word(f32(-2.0), 3)) == (0, 3, False)
    assert packets.tmax_decode(packets.tmax_word(0, 3, True)) == (0, 3, True)
    assert packets.tmax_apply(f32(5.0), f32(7.0)) == f32(5.0)
    assert packets.tmax_apply(f32(5.0), f32(-7.0)) == 0
