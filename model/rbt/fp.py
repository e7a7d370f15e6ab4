import struct

F32_SIGN = 0x80000000
F32_INF = 0x7F800000
F32_NAN = 0x7FC00000  # every NaN result is this one

KEY_INF = (1 << 25) - 1
KEY_FRACTION_BITS = 15
KEY_BIAS = 512

RECIP_ZERO_EXP = 0
RECIP_INF_EXP = 255

BOUND_FRACTION_BITS = 4
BOUND_UNBOUNDED = 255


# FP32 FIELDS

def f32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def f32_is_nan(bits):
    _, exponent, mantissa = f32_fields(bits)
    return exponent == 255 and mantissa != 0


def f32_flush_input(bits):
    sign, exponent, _ = f32_fields(bits)
    if exponent == 0:
        return sign << 31
    return bits & 0xFFFFFFFF


def f32_from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def f16_from_float(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def f16_to_float(bits):
    return struct.unpack("<e", struct.pack("<H", bits & 0xFFFF))[0]


# FP16 WIDENING

def f16_to_f32(half):
    sign = (half >> 15) & 1
    exponent = (half >> 10) & 0x1F
    mantissa = half & 0x3FF
    if exponent == 0:
        return sign << 31
    if exponent == 31:
        return (sign << 31) | F32_INF | (mantissa << 13)
    return (sign << 31) | ((exponent + 112) << 23) | (mantissa << 13)


# FP32 SUBTRACT

def f32_pack_rounded(sign, magnitude, scale):
    # value = magnitude * 2^scale, rounded to nearest even
    if magnitude == 0:
        return 0
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length
    exponent = scale + 150
    if exponent >= 255:
        return (sign << 31) | F32_INF
    if exponent <= 0:
        return 0
    return (sign << 31) | (exponent << 23) | (kept & 0x7FFFFF)


def f32_add(a, b):
    a = f32_flush_input(a)
    b = f32_flush_input(b)
    sign_a, exp_a, man_a = f32_fields(a)
    sign_b, exp_b, man_b = f32_fields(b)

    if f32_is_nan(a) or f32_is_nan(b):
        return F32_NAN
    if exp_a == 255 and exp_b == 255:
        return a if sign_a == sign_b else F32_NAN
    if exp_a == 255:
        return a
    if exp_b == 255:
        return b

    if exp_a == 0 and exp_b == 0:
        return a if sign_a == sign_b else 0
    if exp_b == 0:
        return a
    if exp_a == 0:
        return b

    low = min(exp_a, exp_b)
    value_a = (man_a | 0x800000) << (exp_a - low)
    value_b = (man_b | 0x800000) << (exp_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return f32_pack_rounded(1 if total < 0 else 0, abs(total), low - 150)


def f32_sub(a, b):
    return f32_add(a, (b ^ F32_SIGN) & 0xFFFFFFFF)


# EXACT VALUES

def f32_exact(bits):
    # (numerator, exponent) with value = numerator * 2^exponent, None for inf and NaN
    bits = f32_flush_input(bits)
    sign, exponent, mantissa = f32_fields(bits)
    if exponent == 255:
        return None
    if exponent == 0:
        return 0, 0
    value = mantissa | 0x800000
    return (-value if sign else value), exponent - 150


# OFFSET ERROR BOUND

def bound_add(code, exponent):
    # code + 2^(exponent - 151), rounded up; exponent None adds nothing
    bound_exp = code >> BOUND_FRACTION_BITS
    if exponent is None or bound_exp == BOUND_UNBOUNDED:
        return code
    unit = 1 << BOUND_FRACTION_BITS
    low = min(bound_exp, exponent)
    total = unit << (exponent - low)
    if bound_exp:
        total += (unit | (code & (unit - 1))) << (bound_exp - low)

    shift = total.bit_length() - BOUND_FRACTION_BITS - 1
    kept = total >> shift
    if total & ((1 << shift) - 1):
        kept += 1
    if kept == 2 * unit:
        kept = unit
        shift += 1
    result_exp = low + shift
    if result_exp >= BOUND_UNBOUNDED:
        return BOUND_UNBOUNDED << BOUND_FRACTION_BITS
    return (result_exp << BOUND_FRACTION_BITS) | (kept - unit)


# RECIPROCAL

def reciprocal(direction):
    sign, exponent, mantissa = f32_fields(direction)
    if exponent == 255:
        return sign << 20
    if exponent == 0:
        return (sign << 20) | (RECIP_INF_EXP << 12)
    if mantissa == 0:
        return (sign << 20) | ((255 - exponent) << 12)

    # 2^36 / (2^23 + f) lies in (4096, 8192)
    divisor = (1 << 23) | mantissa
    quotient, remainder = divmod(1 << 36, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    result_exp = 254 - exponent
    if quotient == 8192:
        quotient = 4096
        result_exp += 1
    if result_exp <= 0:
        return sign << 20
    return (sign << 20) | (result_exp << 12) | (quotient - 4096)


def recip_fields(recip):
    return (recip >> 20) & 1, (recip >> 12) & 0xFF, recip & 0xFFF


# DISTANCE KEYS

def key_to_bits(key):
    return key & ((1 << 26) - 1)


def key_from_bits(bits):
    bits &= (1 << 26) - 1
    return bits - (1 << 26) if bits >> 25 else bits


def key_magnitude(magnitude, scale, round_up):
    # code for magnitude * 2^scale with the fraction rounded toward zero or away from it
    length = magnitude.bit_length()
    if length > 16:
        shift = length - 16
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
    else:
        kept = magnitude << (16 - length)
        rest = 0
    if round_up and rest:
        kept += 1
    exponent = length - 1 + scale + KEY_BIAS
    if kept == 1 << 16:
        kept = 1 << 15
        exponent += 1

    # products and times stay within 249 <= E <= 779, so the format never clamps
    assert 1 <= exponent < 1023
    return (exponent << KEY_FRACTION_BITS) | (kept & 0x7FFF)


def key_value(key):
    # (numerator, exponent) of a finite key, None for infinity
    magnitude = abs(key)
    if magnitude == KEY_INF:
        return None
    if magnitude == 0:
        return 0, 0
    exponent = magnitude >> KEY_FRACTION_BITS
    fraction = magnitude & 0x7FFF
    numerator = (1 << 15) | fraction
    return (-numerator if key < 0 else numerator), exponent - KEY_BIAS - 15


def time_key(value31, round_up):
    exponent = (value31 >> 23) & 0xFF
    mantissa = value31 & 0x7FFFFF
    if exponent == 255:
        return KEY_INF
    if exponent == 0:
        return 0
    return key_magnitude((1 << 23) | mantissa, exponent - 150, round_up)


def tmin_key(value31):
    return time_key(value31, False)


def tmax_key(value31):
    return time_key(value31, True)
