import pytest

from rbt import fp
from rbt.fp import f32_from_float as f32

KEY_ONE = 512 << 15


# FP16 WIDENING

@pytest.mark.parametrize("half, single", [
    (0x3C00, 0x3F800000),
    (0xC000, 0xC0000000),
    (0x7BFF, 0x477FE000),
    (0x0400, 0x38800000),
    (0x0001, 0x00000000),
    (0x83FF, 0x80000000),
    (0x8000, 0x80000000),
    (0x7C00, 0x7F800000),
    (0xFC00, 0xFF800000),
])
def test_f16_widening(half, single):
    assert fp.f16_to_f32(half) == single


def test_f16_nan_stays_nan():
    assert fp.f32_is_nan(fp.f16_to_f32(0x7E00))


# FP32 SUBTRACT

@pytest.mark.parametrize("a, b, result", [
    (f32(1.0), f32(0.5), f32(0.5)),
    (f32(0.5), f32(1.0), f32(-0.5)),
    (f32(3.0), f32(3.0), 0x00000000),
    (f32(-3.0), f32(-3.0), 0x00000000),
    (f32(1e10), f32(1.0), f32(1e10)),
    # ties to even at 2^24
    (f32(16777216.0), f32(-1.0), f32(16777216.0)),
    (f32(16777218.0), f32(-1.0), f32(16777220.0)),
    (f32(16777216.0), f32(1.0), f32(16777215.0)),
    # just above a tie rounds up
    (f32(16777216.0), f32(-1.0000001), f32(16777218.0)),
])
def test_f32_sub_rounding(a, b, result):
    assert fp.f32_sub(a, b) == result


@pytest.mark.parametrize("a, b, result", [
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, 0x00000000, 0x80000000),
    (0x80000000, 0x80000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    # denormal inputs read as zero of their own sign
    (0x80000001, 0x00000000, 0x80000000),
    (0x00000005, 0x80000000, 0x00000000),
    (0x807FFFFF, 0x80000000, 0x00000000),
    (0x00400000, f32(2.0), f32(-2.0)),
    (f32(2.0), 0x80400000, f32(2.0)),
])
def test_f32_sub_zeros(a, b, result):
    assert fp.f32_sub(a, b) == result


def test_f32_sub_denormal_result_flushes():
    # only reachable through f32_add on two normals one ulp apart at the bottom of the range
    assert fp.f32_sub(0x00800001, 0x00800000) == 0
    assert fp.f32_sub(0x00800000, 0x00800001) == 0


@pytest.mark.parametrize("a, b, result", [
    (0x7F800000, f32(1.0), 0x7F800000),
    (f32(1.0), 0x7F800000, 0xFF800000),
    (0xFF800000, 0x7F800000, 0xFF800000),
    (0x7F800000, 0x7F800000, fp.F32_NAN),
    (0x7F800001, f32(1.0), fp.F32_NAN),
    (f32(1.0), 0xFFC12345, fp.F32_NAN),
    (0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0x7F7FFFFF, 0xFF800000),
])
def test_f32_sub_special(a, b, result):
    assert fp.f32_sub(a, b) == result


def test_f32_sub_matches_hardware_float():
    import random
    import struct
    generator = random.Random(3)
    for _ in range(20000):
        a = generator.getrandbits(32)
        b = generator.getrandbits(32)
        if generator.random() < 0.5:
            b = (a & 0xFF800000) | generator.getrandbits(23)
        if (a >> 23) & 0xFF in (0, 255) or (b >> 23) & 0xFF in (0, 255):
            continue
        exact = fp.f32_to_float(a) - fp.f32_to_float(b)
        try:
            expected = struct.unpack("<I", struct.pack("<f", exact))[0]
        except OverflowError:
            expected = 0x7F800000 if exact > 0 else 0xFF800000
        if (expected >> 23) & 0xFF == 0:
            expected = 0
        assert fp.f32_sub(a, b) == expected, (hex(a), hex(b))


# RECIPROCAL

@pytest.mark.parametrize("direction, recip", [
    (f32(1.0), (128 << 12)),
    (f32(-1.0), (1 << 20) | (128 << 12)),
    (f32(2.0), (127 << 12)),
    (f32(0.5), (129 << 12)),
    (f32(3.0), (126 << 12) | 1365),
    (f32(-0.75), (1 << 20) | (128 << 12) | 1365),
    # 1/(1 + 2^-23) rounds up and carries into the exponent
    (0x3F800001, (128 << 12)),
    (0x3FFFFFFF, (127 << 12)),
    (0x3FAAAAAB, (127 << 12) | 2048),
    # zero and infinite reciprocals
    (0x00000000, (255 << 12)),
    (0x80000000, (1 << 20) | (255 << 12)),
    (0x00000001, (255 << 12)),
    (0x807FFFFF, (1 << 20) | (255 << 12)),
    (0x7F800000, 0),
    (0xFF800000, 1 << 20),
    (0x7FC00000, 0),
    # the top of the range
    (0x7F000000, (1 << 12)),
    (0x7F000001, (1 << 12)),
    (0x7F000800, 0),
    (0x7F7FFFFF, 0),
    (0x00800000, (254 << 12)),
])
def test_reciprocal(direction, recip):
    assert fp.reciprocal(direction) == recip


def test_reciprocal_error_is_half_ulp():
    import random
    from fractions import Fraction
    generator = random.Random(5)
    for _ in range(5000):
        direction = (generator.randint(1, 253) << 23) | generator.getrandbits(23)
        sign, exponent, mantissa = fp.recip_fields(fp.reciprocal(direction))
        approx = Fraction(4096 + mantissa, 4096) * Fraction(2) ** (exponent - 128)
        true = 1 / (Fraction((1 << 23) | (direction & 0x7FFFFF), 1 << 23) * Fraction(2) ** ((direction >> 23) - 127))
        ulp = Fraction(2) ** (exponent - 128 - 12)
        if approx == Fraction(2) ** (exponent - 128):
            ulp /= 2
        assert abs(approx - true) <= ulp / 2


# TIME KEYS

@pytest.mark.parametrize("value, low, high", [
    (0, 0, 0),
    (0x00000001, 0, 0),
    (0x007FFFFF, 0, 0),
    (f32(1.0), KEY_ONE, KEY_ONE),
    (0x3F800001, KEY_ONE, KEY_ONE + 1),
    (0x3F8000FF, KEY_ONE, KEY_ONE + 1),
    (0x3F800100, KEY_ONE + 1, KEY_ONE + 1),
    (0x3FFFFFFF, KEY_ONE + 0x7FFF, 513 << 15),
    (0x7F7FFFFF, (639 << 15) | 0x7FFF, 640 << 15),
    (0x7F800000, fp.KEY_INF, fp.KEY_INF),
    (0x7FC00000, fp.KEY_INF, fp.KEY_INF),
    (0x00800000, 386 << 15, 386 << 15),
])
def test_time_keys(value, low, high):
    assert fp.tmin_key(value) == low
    assert fp.tmax_key(value) == high


def test_key_bits_round_trip():
    for key in (0, 1, -1, fp.KEY_INF, -fp.KEY_INF, KEY_ONE, -KEY_ONE):
        assert fp.key_from_bits(fp.key_to_bits(key)) == key
    assert fp.key_to_bits(-fp.KEY_INF) == (1 << 25) + 1
