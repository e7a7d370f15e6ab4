from dataclasses import dataclass

from . import fp
from .tile import Context

STATUS_NORMAL = 0
STATUS_OVERFLOW = 1


# RAY AND CONFIGURATION PACKETS

@dataclass
class Ray:
    slot: int
    origin: list          # FP32 bits, the root's parent offset
    context: Context
    root: int


@dataclass
class Configuration:
    root: int = 0
    widening: int = 0


def ray_packet(origin, direction, tmin, tmax, slot):
    bits = 0
    for axis in range(3):
        bits |= (origin[axis] & 0xFFFFFFFF) << (32 * axis)
        bits |= (direction[axis] & 0xFFFFFFFF) << (96 + 32 * axis)
    bits |= (tmin & 0xFFFFFFFF) << 192
    bits |= (tmax & 0xFFFFFFFF) << 224
    bits |= (slot & 0x7F) << 256
    return bits


def config_packet(root, widening):
    return (1 << 263) | ((widening & 7) << 32) | (root & 0xFFFFFFFF)


def clamp_time(value):
    # a set sign bit reads as +0, NaN included
    return 0 if value >> 31 & 1 else value & 0x7FFFFFFF


def ray_context(direction, tmin, tmax, widening):
    return Context(recip=[fp.reciprocal(direction[axis]) for axis in range(3)],
                   tmin=clamp_time(tmin), tmax=clamp_time(tmax), widening=widening)


class Feeder:
    def __init__(self):
        self.config = Configuration()

    def reset(self):
        self.config = Configuration()

    def accept(self, packet):
        if packet >> 263 & 1:
            self.config = Configuration(root=packet & 0xFFFFFFFF, widening=(packet >> 32) & 7)
            return None
        origin = [(packet >> (32 * axis)) & 0xFFFFFFFF for axis in range(3)]
        direction = [(packet >> (96 + 32 * axis)) & 0xFFFFFFFF for axis in range(3)]
        tmin = (packet >> 192) & 0xFFFFFFFF
        tmax = (packet >> 224) & 0xFFFFFFFF
        slot = (packet >> 256) & 0x7F
        return Ray(slot, origin, ray_context(direction, tmin, tmax, self.config.widening),
                   self.config.root)


# LEAF PORT

@dataclass
class LeafRequest:
    slot: int
    base: int
    mask: int
    order: int

    def encode(self):
        return (self.slot & 0x7F) | ((self.base & 0xFFFFFFFF) << 8) | ((self.mask & 0xF) << 40) \
            | ((self.order & 0xFF) << 44)


@dataclass
class Done:
    slot: int
    status: int

    def encode(self):
        return (self.slot & 0x7F) | (1 << 7) | ((self.status & 1) << 8)


def leaf_decode(bits):
    slot = bits & 0x7F
    if bits >> 7 & 1:
        return Done(slot, (bits >> 8) & 1)
    return LeafRequest(slot, (bits >> 8) & 0xFFFFFFFF, (bits >> 40) & 0xF, (bits >> 44) & 0xFF)


# TMAX PORT

def tmax_word(value, slot, acknowledge=False):
    return (value & 0xFFFFFFFF) | ((slot & 0x7F) << 32) | (int(acknowledge) << 39)


def tmax_decode(bits):
    # (value without sign, slot, acknowledge)
    return clamp_time(bits & 0xFFFFFFFF), (bits >> 32) & 0x7F, bool(bits >> 39 & 1)


def tmax_apply(held, value):
    return min(held, clamp_time(value))
