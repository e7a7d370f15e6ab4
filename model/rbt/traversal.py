from dataclasses import dataclass, field

from . import packets
from .packets import Done, LeafRequest, STATUS_NORMAL, STATUS_OVERFLOW
from .tile import KIND_INTERNAL, KIND_LEAF, child_address_from_refs, node_test, order_list

STACK_DEPTH = 8


@dataclass
class StackEntry:
    offset: list
    refs: int
    children: list       # remaining hit children, nearest first


@dataclass
class Step:
    address: int
    parent_offset: list
    load_offset: bool    # the tile takes the offset from the port (root or pop)
    result: object
    action: str          # descend, pop, done or overflow
    depth: int = 0       # stack entries when the node is tested


@dataclass
class Trace:
    messages: list = field(default_factory=list)
    steps: list = field(default_factory=list)
    status: int = STATUS_NORMAL

    @property
    def node_tests(self):
        return len(self.steps)

    def leaf_requests(self):
        return [message for message in self.messages if isinstance(message, LeafRequest)]


class Walker:
    def __init__(self, ray):
        self.ray = ray
        self.context = ray.context
        self.address = ray.root
        self.offset = list(ray.origin)
        self.load_offset = True
        self.stack = []
        self.finished = False
        self.trace = Trace()

    def next_node(self):
        return self.address, self.offset, self.load_offset

    def update_tmax(self, value):
        self.context.tmax = packets.tmax_apply(self.context.tmax, value)

    def take_result(self, result):
        # returns the messages that this result sends to the leaf port
        refs = result.refs
        kinds = [(refs >> (2 * child)) & 3 for child in range(4)]
        order = order_list(result.order)
        hit_children = [child for child in order if result.hit >> child & 1]
        internal = [child for child in hit_children if kinds[child] == KIND_INTERNAL]
        leaf_mask = sum(1 << child for child in hit_children if kinds[child] == KIND_LEAF)
        messages = []

        # leaf request
        if leaf_mask:
            base = (refs >> 8) & 0xFFFFFFFF
            messages.append(LeafRequest(self.ray.slot, base, leaf_mask, result.order))

        # descend, push or pop
        step = Step(self.address, list(self.offset), self.load_offset, result, "", len(self.stack))
        if internal:
            if len(internal) > 1 and len(self.stack) == STACK_DEPTH:
                step.action = "overflow"
                self.finish(STATUS_OVERFLOW, messages)
            else:
                if len(internal) > 1:
                    self.stack.append(StackEntry(list(result.offset), refs, internal[1:]))
                step.action = "descend"
                self.address = child_address_from_refs(refs, internal[0])
                self.offset = list(result.offset)
                self.load_offset = False
        elif self.stack:
            entry = self.stack[-1]
            child = entry.children.pop(0)
            if not entry.children:
                self.stack.pop()
            step.action = "pop"
            self.address = child_address_from_refs(entry.refs, child)
            self.offset = list(entry.offset)
            self.load_offset = True
        else:
            step.action = "done"
            self.finish(STATUS_NORMAL, messages)

        self.trace.steps.append(step)
        self.trace.messages.extend(messages)
        return messages

    def finish(self, status, messages):
        self.finished = True
        self.trace.status = status
        messages.append(Done(self.ray.slot, status))


def traverse(memory, ray, update=None, limit=100000):
    # memory(address) gives the node's 256 bits; update(leaf_request) may return a new FP32 tmax
    walker = Walker(ray)
    while not walker.finished:
        if walker.trace.node_tests >= limit:
            raise RuntimeError("traversal of slot %d passed %d node tests" % (ray.slot, limit))
        address, offset, _ = walker.next_node()
        result = node_test(memory(address), offset, walker.context)
        for message in walker.take_result(result):
            if update is not None and isinstance(message, LeafRequest):
                value = update(message)
                if value is not None:
                    walker.update_tmax(value)
    return walker.trace
