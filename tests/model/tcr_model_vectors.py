#!/usr/bin/env python3
# Writes tests/cases/tcr_model_vectors.svh, the expected values of the model check, from
# the Arithmetic section of the Andradite-TCR interface specification. Results are formed
# from exact fractions and truncated, rather than by the bit steps that the model uses.
# The reciprocal is the exception: it follows its bit steps, and each result is then held
# to the exact quotient.

import random
import sys
from fractions import Fraction
from pathlib import Path

NAN = 0x7FC00000
ONE = 0x3F800000


def exponent_field(value):
    return (value >> 23) & 0xFF


def is_zero(value):
    return exponent_field(value) == 0


def is_inf(value):
    return exponent_field(value) == 255 and value & 0x7FFFFF == 0


def is_nan(value):
    return exponent_field(value) == 255 and value & 0x7FFFFF != 0


def sign_of(value):
    return value >> 31


def magnitude(value):
    return value & 0x7FFFFFFF


def exact(value):
    number = Fraction(0x800000 | (value & 0x7FFFFF), 1 << 23)
    number *= Fraction(2) ** (exponent_field(value) - 127)
    return -number if sign_of(value) else number


def encode(sign, number):
    # truncated, with flush to zero and infinity
    if number == 0:
        return sign << 31
    power = number.numerator.bit_length() - number.denominator.bit_length()
    while Fraction(2) ** power > number:
        power -= 1
    while Fraction(2) ** (power + 1) <= number:
        power += 1
    biased = power + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    fraction = int((number / Fraction(2) ** power - 1) * (1 << 23))
    return (sign << 31) | (biased << 23) | fraction


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def entry(exponent, offset, slope_x, slope_y):
    return ((exponent & 0xFF) << 88) | ((slope_y & 0xFFFFFFF) << 60) | \
        ((slope_x & 0xFFFFFFF) << 32) | (offset & 0xFFFFFFFF)


def plane(packed, x, y):
    offset = signed(packed & 0xFFFFFFFF, 32)
    slope_x = signed((packed >> 32) & 0xFFFFFFF, 28)
    slope_y = signed((packed >> 60) & 0xFFFFFFF, 28)
    exponent = (packed >> 88) & 0xFF
    total = 2 * offset + slope_x * (2 * x + 1) + slope_y * (2 * y + 1)
    assert abs(total) < 1 << 35
    return encode(1 if total < 0 else 0, abs(Fraction(total)) * Fraction(2) ** (exponent - 152))


def rcp(value):
    sign = sign_of(value)
    if is_zero(value):
        return (sign << 31) | 0x7F800000
    if exponent_field(value) == 255:
        return sign << 31
    exponent = exponent_field(value)
    fraction = value & 0x7FFFFF
    significand = 0x800000 | fraction
    table = (1 << 21) // (513 + 2 * (fraction >> 15))
    assert 2050 <= table <= 4088
    difference = (1 << 36) - significand * table
    estimate = (table * (difference >> 11)) >> 12
    assert estimate < 1 << 24
    residual = (1 << 47) - significand * estimate
    assert 0 <= residual < 1 << 30
    assert residual == -(significand * estimate) % (1 << 30)
    correction = (estimate * (residual >> 12)) >> 31
    assert correction < 1 << 11
    rounded = (16 * estimate + correction + 8) >> 4
    assert 1 << 23 <= rounded <= 1 << 24
    if rounded == 1 << 24:
        assert fraction == 0
        fraction_out = 0
        biased = 254 - exponent
    else:
        fraction_out = rounded & 0x7FFFFF
        biased = 253 - exponent
    out = sign << 31
    if biased > 0:
        out |= (biased << 23) | fraction_out

    # the result is one of the two FP32 values nearest the exact quotient, and exact where
    # that is representable
    quotient = 1 / abs(exact(value))
    below = encode(0, quotient)
    if quotient < Fraction(1, 1 << 126):
        assert out == sign << 31, hex(value)
    elif exact(below) == quotient:
        assert out == (sign << 31) | below, hex(value)
    else:
        assert out in ((sign << 31) | below, (sign << 31) | (below + 1)), hex(value)
    return out


def mul(a, b):
    if is_nan(a) or is_nan(b):
        return NAN
    if (is_zero(a) and is_inf(b)) or (is_inf(a) and is_zero(b)):
        return NAN
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        return (sign << 31) | 0x7F800000
    if is_zero(a) or is_zero(b):
        return sign << 31
    return encode(sign, abs(exact(a) * exact(b)))


def negate(value):
    return value ^ 0x80000000


def clear_sign(value):
    return value & 0x7FFFFFFF


def face_axes(face, s, t, r):
    table = {
        0: (negate(r), negate(t), clear_sign(s)),
        1: (r, negate(t), clear_sign(s)),
        2: (s, r, clear_sign(t)),
        3: (s, negate(r), clear_sign(t)),
        4: (s, negate(t), clear_sign(r)),
        5: (negate(s), negate(t), clear_sign(r)),
    }
    return table[face]


def cube_select(s, t, r):
    if magnitude(r) >= magnitude(s) and magnitude(r) >= magnitude(t):
        face = 4 + sign_of(r)
    elif magnitude(t) >= magnitude(s):
        face = 2 + sign_of(t)
    else:
        face = sign_of(s)
    return (face,) + face_axes(face, s, t, r)


def cube_coord(u):
    if is_nan(u):
        u = 0
    elif magnitude(u) > ONE:
        u = (u & 0x80000000) | ONE
    number = 0 if is_zero(u) else exact(u)
    fixed = int(number * (1 << 30))
    whole = fixed + (1 << 30)
    assert 0 <= whole <= 1 << 31
    return encode(0, Fraction(whole, 1 << 31))


def lod_level(values, size, cube):
    largest_exponent = max(exponent_field(value) for value in values)
    integers = []
    for value in values:
        shift = largest_exponent - exponent_field(value)
        if is_zero(value) or shift >= 24:
            integers.append(0)
        else:
            integer = (0x800000 | (value & 0x7FFFFF)) >> shift
            integers.append(-integer if sign_of(value) else integer)
    levels = []
    for difference in (integers[1] - integers[0], integers[2] - integers[0]):
        if difference == 0:
            continue
        top = abs(difference).bit_length() - 1
        if top >= 4:
            low = (abs(difference) >> (top - 4)) & 15
        else:
            low = (abs(difference) << (4 - top)) & 15
        levels.append(16 * (top + largest_exponent - 150 + size - cube) + low)
    return levels


def lod(a, b, log2_width, log2_height, cube, bias, offset):
    if any(exponent_field(value) == 255 for value in a + b):
        return 127
    levels = lod_level(a, log2_width, cube) + lod_level(b, log2_height, cube)
    if not levels:
        return 0x80
    total = 16 * max(levels) + signed(bias, 14) + 32 * signed(offset, 8)
    return max(-128, min(127, total // 32)) & 0xFF


def request(tag=0, buffer=0, primitive=0, mode=0, slot_s=0, slot_t=1, slot_r=2, slot_q=3,
            quad_x=0, quad_y=0, log2_width=0, log2_height=0, bias=0):
    fields = [(tag, 0, 12), (buffer, 12, 1), (primitive, 13, 7), (mode, 20, 2),
              (slot_s, 22, 3), (slot_t, 25, 3), (slot_r, 28, 3), (slot_q, 31, 3),
              (quad_x, 34, 4), (quad_y, 38, 4), (log2_width, 42, 4), (log2_height, 46, 4),
              (bias, 50, 14)]
    word = 0
    for value, low, width in fields:
        word |= (value & ((1 << width) - 1)) << low
    return word


def banks_read(req):
    mode = (req >> 20) & 3
    banks = (1 << ((req >> 22) & 7)) | (1 << ((req >> 25) & 7))
    if mode == 1:
        banks |= 1 << ((req >> 31) & 7)
    if mode == 2:
        banks |= 1 << ((req >> 28) & 7)
    return banks


def resolve_quad(req, entry_s, entry_t, entry_r, entry_q, seamless, offset):
    mode = (req >> 20) & 3
    quad_x = (req >> 34) & 15
    quad_y = (req >> 38) & 15
    pixels = []
    replays = 0
    reference = None
    for pixel in range(4):
        x = 2 * quad_x + pixel % 2
        y = 2 * quad_y + pixel // 2
        s = plane(entry_s, x, y)
        t = plane(entry_t, x, y)
        if mode == 1:
            inverse = rcp(plane(entry_q, x, y))
            out_s, out_t = mul(s, inverse), mul(t, inverse)
            pixels.append((out_s, out_t, 7, out_s, out_t))
        elif mode == 2:
            r = plane(entry_r, x, y)
            face, sc, tc, ma = cube_select(s, t, r)
            inverse = rcp(ma)
            u, v = mul(sc, inverse), mul(tc, inverse)
            if pixel == 0:
                reference = face
            if seamless and face != reference:
                replays += 1
                sc, tc, ma = face_axes(reference, s, t, r)
                component = (s, t, r)[reference // 2]
                if is_zero(component) or sign_of(component) != reference % 2:
                    lod_u = 0 if is_zero(sc) else (sc & 0x80000000) | ONE
                    lod_v = 0 if is_zero(tc) else (tc & 0x80000000) | ONE
                else:
                    lod_u, lod_v = mul(sc, rcp(ma)), mul(tc, rcp(ma))
            else:
                lod_u, lod_v = u, v
            pixels.append((cube_coord(u), cube_coord(v), face, lod_u, lod_v))
        else:
            pixels.append((s, t, 7, s, t))
    level = lod([p[3] for p in pixels[:3]], [p[4] for p in pixels[:3]],
                (req >> 42) & 15, (req >> 46) & 15, 1 if mode == 2 else 0, (req >> 50) & 0x3FFF, offset)
    result = ((req & 0xFFF) << 276) | (level << 268)
    nonfinite = 0
    for pixel, (out_s, out_t, face, _, _) in enumerate(pixels):
        result |= ((face << 64) | (out_t << 32) | out_s) << (67 * pixel)
        if exponent_field(out_s) == 255 or exponent_field(out_t) == 255:
            nonfinite = 1
    return result, replays, nonfinite


def f32(number):
    return encode(1 if number < 0 else 0, abs(Fraction(number)))


def hex_literal(width, value):
    return f"{width}'h{value:0{(width + 3) // 4}X}"


cases = {}


def emit(kind, name, *fields):
    width = 0
    word = 0
    for field_width, value in fields:
        assert 0 <= value < 1 << field_width
        word = (word << field_width) | value
        width += field_width
    cases.setdefault(kind, []).append((name, width, word))


def hand(got, want, name):
    if got != want:
        sys.exit(f"hand value differs in {name}: {got:#x} against {want:#x}")


# plane evaluation

def case_plane(name, packed, x, y, want=None):
    result = plane(packed, x, y)
    if want is not None:
        hand(result, want, name)
    emit("plane", name, (96, packed), (8, x), (8, y), (32, result))


case_plane("plane zero entry", entry(127, 0, 0, 0), 3, 4, 0x00000000)
case_plane("plane cancels to zero", entry(127, -3, 2, 0), 1, 9, 0x00000000)
case_plane("plane half", entry(127, 1 << 23, 0, 0), 0, 0, 0x3F000000)
case_plane("plane minus half", entry(127, -(1 << 23), 0, 0), 5, 5, 0xBF000000)
case_plane("plane pixel centre", entry(127, 0, 1 << 24, 0), 3, 0, 0x40600000)
case_plane("plane slope y", entry(127, 0, 0, -(1 << 24)), 0, 31, 0xC1FC0000)
case_plane("plane small pads", entry(127, 5, 0, 0), 0, 0, 0x34A00000)
case_plane("plane long truncates", entry(127, 0x7FFFFFFF, 0, 0), 0, 0, 0x42FFFFFF)
case_plane("plane overflow", entry(255, 1 << 30, 0, 0), 0, 0, 0x7F800000)
case_plane("plane overflow negative", entry(255, -(1 << 30), 0, 0), 0, 0, 0xFF800000)
case_plane("plane exponent 254", entry(255, 1 << 23, 0, 0), 0, 0, 0x7F000000)
case_plane("plane underflow", entry(0, 1, 0, 0), 0, 0, 0x00000000)
case_plane("plane underflow negative", entry(0, -1, 0, 0), 0, 0, 0x80000000)
case_plane("plane exponent 1", entry(0, 1 << 25, 0, 0), 0, 0, 0x00800000)
case_plane("plane exponent 0", entry(0, 1 << 24, 0, 0), 0, 0, 0x00000000)
case_plane("plane largest", entry(127, -(1 << 31), -(1 << 27), -(1 << 27)), 31, 31)
case_plane("plane mixed signs", entry(140, 0x12345678, -0x0ABCDEF, 0x7FFFFFF), 17, 30)

# reciprocal

def case_rcp(name, value, want=None):
    result = rcp(value)
    if want is not None:
        hand(result, want, name)
    emit("rcp", name, (32, value), (32, result))


case_rcp("rcp one", 0x3F800000, 0x3F800000)
case_rcp("rcp two", 0x40000000, 0x3F000000)
case_rcp("rcp half", 0x3F000000, 0x40000000)
case_rcp("rcp minus one", 0xBF800000, 0xBF800000)
case_rcp("rcp eighth", 0x3E000000, 0x41000000)
case_rcp("rcp 2^5", 0x42000000, 0x3D000000)
case_rcp("rcp minus 2^-20", 0xB5800000, 0xC9800000)
case_rcp("rcp just above one", 0x3F800001)
case_rcp("rcp largest fraction", 0x3FFFFFFF)
case_rcp("rcp near two", 0x3FFFFFF0)
case_rcp("rcp table step", 0x3F808000)
case_rcp("rcp three", 0x40400000)
case_rcp("rcp exponent 1", 0x00800000, 0x7E800000)
case_rcp("rcp exponent 1 largest", 0x00FFFFFF)
case_rcp("rcp exponent 252 upper", 0x7E000000, 0x01000000)
case_rcp("rcp exponent 252 lower", 0x7E7FFFFF)
case_rcp("rcp exponent 253", 0x7E800000, 0x00800000)
case_rcp("rcp exponent 253 with fraction", 0x7E800001, 0x00000000)
case_rcp("rcp exponent 253 negative", 0xFEFFFFFF, 0x80000000)
case_rcp("rcp exponent 254 negative", 0xFF000000, 0x80000000)
case_rcp("rcp zero", 0x00000000, 0x7F800000)
case_rcp("rcp minus zero", 0x80000000, 0xFF800000)
case_rcp("rcp zero with fraction", 0x00000001, 0x7F800000)
case_rcp("rcp infinity", 0x7F800000, 0x00000000)
case_rcp("rcp minus infinity", 0xFF800000, 0x80000000)
case_rcp("rcp exponent 255 with fraction", 0xFF800001, 0x80000000)

# multiplication

def case_mul(name, a, b, want=None):
    result = mul(a, b)
    if want is not None:
        hand(result, want, name)
    emit("mul", name, (32, a), (32, b), (32, result))


case_mul("mul zero infinity", 0x00000000, 0x7F800000, NAN)
case_mul("mul infinity minus zero", 0xFF800000, 0x80000000, NAN)
case_mul("mul nan", 0x7FC00000, 0x3F800000, NAN)
case_mul("mul other nan", 0x3F800000, 0xFF800001, NAN)
case_mul("mul infinity two", 0x7F800000, 0x40000000, 0x7F800000)
case_mul("mul infinity minus half", 0x7F800000, 0xBF000000, 0xFF800000)
case_mul("mul minus infinity squared", 0xFF800000, 0xFF800000, 0x7F800000)
case_mul("mul infinity tiny", 0x00800000, 0xFF800000, 0xFF800000)
case_mul("mul zero five", 0x00000000, 0x40A00000, 0x00000000)
case_mul("mul minus zero five", 0x80000000, 0x40A00000, 0x80000000)
case_mul("mul zero minus five", 0x00000000, 0xC0A00000, 0x80000000)
case_mul("mul zero with fraction", 0x00000001, 0x40000000, 0x00000000)
case_mul("mul exact", 0x40400000, 0x40A00000, 0x41700000)
case_mul("mul carry", 0x3FC00000, 0x3FC00000, 0x40100000)
case_mul("mul truncates", 0x3F800001, 0x3F800001, 0x3F800002)
case_mul("mul truncates negative", 0xBF800001, 0x3F800001, 0xBF800002)
case_mul("mul largest significands", 0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFE)
case_mul("mul overflow", 0x7F000000, 0x40000000, 0x7F800000)
case_mul("mul overflow negative", 0xFF000000, 0x40000000, 0xFF800000)
case_mul("mul carry to exponent 254", 0x7EC00000, 0x3FC00000, 0x7F100000)
case_mul("mul overflow by carry", 0x7F400000, 0x3FC00000, 0x7F800000)
case_mul("mul exponent 254", 0x7E800000, 0x40000000, 0x7F000000)
case_mul("mul underflow", 0x00800000, 0x3F000000, 0x00000000)
case_mul("mul underflow negative", 0x0D800000, 0x8D800000, 0x80000000)
case_mul("mul exponent 1 from a third", 0x00C00000, 0x3F2AAAAB)
case_mul("mul underflow without carry", 0x00800000, 0x3F7FFFFF, 0x00000000)
case_mul("mul largest below exponent 1", 0x00FFFFFF, 0x3F7FFFFF, 0x00FFFFFE)

# cube face selection

def case_cube(name, s, t, r, want_face=None):
    face, sc, tc, ma = cube_select(s, t, r)
    if want_face is not None:
        hand(face, want_face, name)
    emit("cube", name, (32, s), (32, t), (32, r), (3, face), (32, sc), (32, tc), (32, ma))


case_cube("face +x", f32(2), f32(1), f32(-1), 0)
case_cube("face -x", f32(-2), f32(1), f32(1), 1)
case_cube("face +y", f32(1), f32(2), f32(-1), 2)
case_cube("face -y", f32(-1), f32(-2), f32(1), 3)
case_cube("face +z", f32(1), f32(-1), f32(2), 4)
case_cube("face -z", f32(-1), f32(1), f32(-2), 5)
case_cube("tie of three takes z", f32(-3), f32(3), f32(-3), 5)
case_cube("tie of z and x takes z", f32(3), f32(1), f32(3), 4)
case_cube("tie of z and y takes z", f32(1), f32(-3), f32(3), 4)
case_cube("tie of y and x takes y", f32(-3), f32(-3), f32(1), 3)
case_cube("zero length", 0x00000000, 0x00000000, 0x00000000, 4)
case_cube("zero length minus z", 0x80000000, 0x00000000, 0x80000000, 5)
case_cube("zero length mixed", 0x80000000, 0x80000000, 0x00000000, 4)
case_cube("infinite axis", 0xFF800000, f32(1), f32(2), 1)
case_cube("one ulp apart", 0x3F800001, 0x3F800000, 0x3F800000, 0)

# face-local coordinate

def case_coord(name, u, want=None):
    result = cube_coord(u)
    if want is not None:
        hand(result, want, name)
    emit("coord", name, (32, u), (32, result))


case_coord("coord zero", 0x00000000, 0x3F000000)
case_coord("coord minus zero", 0x80000000, 0x3F000000)
case_coord("coord one", 0x3F800000, 0x3F800000)
case_coord("coord minus one", 0xBF800000, 0x00000000)
case_coord("coord half", 0x3F000000, 0x3F400000)
case_coord("coord minus half", 0xBF000000, 0x3E800000)
case_coord("coord clamps high", 0x40000000, 0x3F800000)
case_coord("coord clamps low", 0xC0000000, 0x00000000)
case_coord("coord just above one", 0x3F800001, 0x3F800000)
case_coord("coord infinity", 0x7F800000, 0x3F800000)
case_coord("coord minus infinity", 0xFF800000, 0x00000000)
case_coord("coord nan", NAN, 0x3F000000)
case_coord("coord below one", 0x3F7FFFFF, 0x3F7FFFFF)
case_coord("coord tiny", 0x2B800000, 0x3F000000)
case_coord("coord minus lsb", 0xB0800000, 0x3EFFFFFF)
case_coord("coord below lsb", 0x30000000, 0x3F000000)
case_coord("coord zero with fraction", 0x80000001, 0x3F000000)
case_coord("coord third", 0x3EAAAAAB)

# level of detail

def case_lod(name, a, b, log2_width=0, log2_height=0, cube=0, bias=0, offset=0, want=None):
    result = lod(a, b, log2_width, log2_height, cube, bias & 0x3FFF, offset & 0xFF)
    if want is not None:
        hand(result, want & 0xFF, name)
    emit("lod", name, *[(32, value) for value in a + b], (4, log2_width), (4, log2_height),
         (1, cube), (14, bias & 0x3FFF), (8, offset & 0xFF), (8, result))


step = 0x3B800000
case_lod("lod equal inputs", [ONE] * 3, [f32(2)] * 3, 5, 5, want=-128)
case_lod("lod all zero", [0] * 3, [0x80000000] * 3, want=-128)
case_lod("lod all zero with bias", [0] * 3, [0] * 3, bias=0x1000, offset=100, want=-128)
case_lod("lod infinity", [0, step, 0], [0, 0, 0x7F800000], want=127)
case_lod("lod minus infinity", [0xFF800000, ONE, ONE], [ONE] * 3, want=127)
case_lod("lod nan", [ONE] * 3, [NAN, 0, 0], want=127)
case_lod("lod one texel", [0, step, 0], [0] * 3, 8, want=0)
case_lod("lod one texel cube", [0, step, 0], [0] * 3, 8, cube=1, want=-8)
case_lod("lod eight texels", [0, step, 0], [0] * 3, 11, want=24)
case_lod("lod linear mantissa", [0, 0x3BC00000, 0], [0] * 3, 8, want=4)
case_lod("lod height", [0] * 3, [0, 0, step], 0, 9, want=8)
case_lod("lod largest wins", [0, step, 0], [0, 0, step], 8, 10, want=16)
case_lod("lod negative difference", [step, 0, step], [0] * 3, 8, want=0)
case_lod("lod bias floor", [0, step, 0], [0] * 3, 8, bias=-1, want=-1)
case_lod("lod bias below step", [0, step, 0], [0] * 3, 8, bias=31, want=0)
case_lod("lod bias step", [0, step, 0], [0] * 3, 8, bias=32, want=1)
case_lod("lod bias minus step", [0, step, 0], [0] * 3, 8, bias=-32, want=-1)
case_lod("lod bias minus step and one", [0, step, 0], [0] * 3, 8, bias=-33, want=-2)
case_lod("lod offset", [0, step, 0], [0] * 3, 8, offset=-1, want=-1)
case_lod("lod offset positive", [0, step, 0], [0] * 3, 8, offset=12, want=12)
case_lod("lod saturates high", [0, 0x71800000, 0], [0] * 3, 15, want=127)
case_lod("lod saturates by offset", [0, step, 0], [0] * 3, 8, offset=127, bias=0x1FFF, want=127)
case_lod("lod saturates low", [0, 0x00800000, 0], [0] * 3, want=-128)
case_lod("lod saturates low by bias", [0, step, 0], [0] * 3, 8, bias=-0x2000, offset=-128, want=-128)
case_lod("lod at low limit", [0, step, 0], [0] * 3, 8, offset=-128, want=-128)
case_lod("lod above low limit", [0, step, 0], [0] * 3, 8, offset=-127, want=-127)
case_lod("lod at high limit", [0, step, 0], [0] * 3, 8, bias=31, offset=127, want=127)
case_lod("lod shift of 24", [ONE, 0x33800000, ONE], [0] * 3, want=0)
case_lod("lod shift of 23", [ONE, 0x34000000, ONE], [0] * 3, want=-1)
case_lod("lod short difference", [ONE, 0x3F800005, ONE], [0] * 3, 15, want=(16 * (2 + 127 - 150 + 15) + 4) // 2)
case_lod("lod mixed exponents", [0x3F123456, 0xC0ABCDEF, 0x3E000001], [0x42000000, 0x41FFFFFF, 0xBD000000], 7, 3, 1, 77, -9)

# banks and quads

def case_banks(name, req, want=None):
    result = banks_read(req)
    if want is not None:
        hand(result, want, name)
    emit("banks", name, (64, req), (8, result))


case_banks("banks 2d", request(mode=0, slot_s=1, slot_t=6, slot_r=2, slot_q=3), 0x42)
case_banks("banks projective", request(mode=1, slot_s=1, slot_t=6, slot_r=2, slot_q=3), 0x4A)
case_banks("banks cube", request(mode=2, slot_s=1, slot_t=6, slot_r=2, slot_q=3), 0x46)
case_banks("banks reserved", request(mode=3, slot_s=5, slot_t=5, slot_r=2, slot_q=3), 0x20)
case_banks("banks slot named twice", request(mode=2, slot_s=7, slot_t=0, slot_r=7, slot_q=7), 0x81)


def case_quad(name, req, entries, seamless=1, offset=0, want_replays=None, want_lod=None):
    result, replays, nonfinite = resolve_quad(req, *entries, seamless, offset & 0xFF)
    if want_replays is not None:
        hand(replays, want_replays, name)
    if want_lod is not None:
        hand((result >> 268) & 0xFF, want_lod & 0xFF, name)
    emit("quad", name, (64, req), *[(96, value) for value in entries], (1, seamless),
         (8, offset & 0xFF), (288, result), (4, replays), (1, nonfinite))


unit = 1 << 24
along_x = entry(127, 0, unit, 0)
along_y = entry(127, 0, 0, unit)
constant_two = entry(127, 1 << 25, 0, 0)
constant_one = entry(127, 1 << 24, 0, 0)
quarter = entry(127, 1 << 22, 0, 0)
nothing = entry(0, 0, 0, 0)
four_x = entry(127, -(1 << 25), 4 * unit, 0)
falling_r = entry(127, 3 << 23, -unit, 0)
crossing_r = entry(127, 1 << 24, -unit, 0)

case_quad("quad 2d", request(tag=0xABC, quad_x=1, quad_y=2, log2_width=3), (along_x, along_y, nothing, nothing),
          want_lod=24)
case_quad("quad reserved mode", request(tag=0x123, mode=3, log2_height=2, bias=-0x80),
          (along_x, along_y, nothing, nothing), want_lod=12)
case_quad("quad projective", request(tag=7, mode=1, quad_x=15, quad_y=15, log2_width=6, log2_height=6),
          (along_x, along_y, nothing, constant_two))
case_quad("quad projective zero q", request(mode=1), (along_x, nothing, nothing, nothing), want_lod=127)
case_quad("quad projective overflow", request(mode=1), (entry(248, 1 << 30, 0, 0), along_y, nothing, quarter))
case_quad("quad 2d infinite", request(), (entry(255, 1 << 30, 0, 0), along_y, nothing, nothing), want_lod=127)
case_quad("quad cube on +z", request(tag=0x800, mode=2, quad_x=3, log2_width=9, log2_height=9),
          (entry(120, 0, unit, 0), entry(120, 0, 0, -unit), constant_one, nothing), want_replays=0)
case_quad("quad cube spans +x", request(mode=2, log2_width=8, log2_height=8), (four_x, quarter, constant_one, nothing),
          want_replays=2, want_lod=72)
case_quad("quad cube spans without seamless", request(mode=2, log2_width=8, log2_height=8),
          (four_x, quarter, constant_one, nothing), seamless=0, want_replays=0, want_lod=40)
case_quad("quad replay zero component", request(mode=2, log2_width=4), (four_x, quarter, falling_r, nothing),
          want_replays=2, want_lod=24)
case_quad("quad replay wrong sign", request(mode=2, log2_width=4, log2_height=8), (four_x, nothing, crossing_r, nothing),
          want_replays=2, want_lod=24)
case_quad("quad replay negative side", request(mode=2, log2_width=4),
          (entry(127, 1 << 25, -4 * unit, 0), quarter, falling_r, nothing), want_replays=2)
case_quad("quad replay zero sc", request(mode=2, log2_width=6), (nothing, four_x, falling_r, nothing), want_replays=2)
case_quad("quad replay onto -x", request(mode=2, log2_width=5, log2_height=5),
          (entry(128, -(1 << 25), 0, 0), nothing, entry(128, -3 << 24, 1 << 26, 0), nothing), want_replays=2)
case_quad("quad replay mixed", request(mode=2, quad_y=1, log2_height=5, bias=0x40),
          (entry(127, 0, 3 * unit, 0), entry(127, 3 << 24, 0, -unit), entry(127, 0, 0, unit), nothing), offset=-3)
case_quad("quad zero direction", request(mode=2), (nothing, nothing, nothing, nothing), want_replays=0, want_lod=127)


# A projective quad whose q is a power of two returns s and t scaled exactly, and
# unchanged for q = 1.

def constant(value):
    offset = 0x800000 | (value & 0x7FFFFF)
    return entry(exponent_field(value) + 1, -offset if sign_of(value) else offset, 0, 0)


def scaled(value, power):
    sign = value & 0x80000000
    if is_zero(value) or exponent_field(value) == 255:
        return value
    biased = exponent_field(value) + power
    if biased >= 255:
        return sign | 0x7F800000
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (value & 0x7FFFFF)


for name, q, power in (("one", ONE, 0), ("two", 0x40000000, -1), ("half", 0x3F000000, 1),
                       ("eighth", 0x3E000000, 3), ("2^5", 0x42000000, -5), ("minus one", 0xBF800000, 0)):
    planes = (entry(127, 0x12345, 3 * unit + 77, -unit + 5), entry(131, -0x7654321, 12345, 0x7FFFFFF),
              nothing, constant(q))
    req = request(tag=0x51, mode=1, quad_x=9, quad_y=4, log2_width=7, log2_height=7)
    case_quad(f"quad projective q {name}", req, planes)
    result, _, _ = resolve_quad(req, *planes, 1, 0)
    for pixel in range(4):
        x, y = 18 + pixel % 2, 8 + pixel // 2
        for plane_entry, low in ((planes[0], 0), (planes[1], 32)):
            want = scaled(plane(plane_entry, x, y), power)
            if sign_of(q):
                want ^= 0x80000000
            hand((result >> (67 * pixel + low)) & 0xFFFFFFFF, want, f"quad projective q {name}")

# random cases

generator = random.Random(20240611)


def random_float():
    choice = generator.random()
    if choice < 0.05:
        return generator.choice([0, 0x80000000, 0x7F800000, 0xFF800000, NAN, 0x00000001, 0x80000001])
    if choice < 0.25:
        exponent = generator.choice([1, 2, 125, 126, 127, 128, 129, 252, 253, 254])
    else:
        exponent = generator.randint(1, 254)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def random_near_one():
    return (generator.getrandbits(1) << 31) | (generator.randint(100, 130) << 23) | generator.getrandbits(23)


def random_entry():
    return entry(generator.getrandbits(8), generator.getrandbits(32),
                 generator.getrandbits(28) >> generator.randint(0, 27),
                 generator.getrandbits(28) >> generator.randint(0, 27))


def moderate_entry():
    def signed_bits(low, high):
        return generator.choice([-1, 1]) * generator.getrandbits(generator.randint(low, high))
    return entry(generator.randint(124, 130), signed_bits(22, 27), signed_bits(14, 25), signed_bits(14, 25))


for index in range(150):
    case_plane(f"plane random {index}", (generator.getrandbits(96)), generator.randint(0, 31),
               generator.randint(0, 31))
for index in range(150):
    value = random_float()
    while is_nan(value):
        value = random_float()
    case_rcp(f"rcp random {index}", value)
for index in range(250):
    case_mul(f"mul random {index}", random_float(), random_float())
for index in range(100):
    case_cube(f"cube random {index}", random_near_one(), random_near_one(), random_near_one())
for index in range(150):
    case_coord(f"coord random {index}", random_near_one() if index % 4 else random_float())
for index in range(150):
    values = [random_near_one() if index % 8 else random_float() for _ in range(6)]
    case_lod(f"lod random {index}", values[:3], values[3:], generator.randint(0, 15), generator.randint(0, 15),
             generator.getrandbits(1), signed(generator.getrandbits(14), 14), signed(generator.getrandbits(8), 8))
for index in range(50):
    case_banks(f"banks random {index}", generator.getrandbits(64))
for index in range(200):
    req = generator.getrandbits(64)
    if index < 150:
        req = (req & ~(3 << 20)) | ((index % 3) << 20)
    offset = generator.getrandbits(8)
    if index % 5:
        entries = tuple(moderate_entry() for _ in range(4))
        req = (req & ((1 << 50) - 1)) | ((generator.randint(-1024, 1023) & 0x3FFF) << 50)
        offset = generator.randint(-32, 31)
    else:
        entries = tuple(random_entry() for _ in range(4))
    case_quad(f"quad random {index}", req, entries, generator.getrandbits(1), offset)

for index in range(60):
    req = (generator.getrandbits(64) & ~(3 << 20) & ~(0xFF << 34) & ((1 << 50) - 1)) | (2 << 20)
    entries = tuple(entry(127, generator.randint(-1 << 22, 1 << 22), generator.randint(-1 << 25, 1 << 25),
                          generator.randint(-1 << 25, 1 << 25)) for _ in range(4))
    case_quad(f"quad seam random {index}", req, entries, 1, 0)

# reciprocals of operands near a power of two and at the ends of the exponent range
for index in range(120):
    fraction = generator.getrandbits(generator.randint(1, 8))
    if index % 2:
        fraction = 0x7FFFFF - fraction
    exponent = generator.choice([1, 2, 126, 127, 128, 252, 253, 254, generator.randint(1, 254)])
    case_rcp(f"rcp near a power of two {index}", (generator.getrandbits(1) << 31) | (exponent << 23) | fraction)

text = ["// generated by tests/model/tcr_model_vectors.py, do not edit"]
for kind, entries in cases.items():
    prefix = kind.upper()
    width = entries[0][1]
    text.append(f"localparam int {prefix}_COUNT = {len(entries)};")
    text.append(f"localparam logic [{width - 1}:0] {prefix}_CASES [{prefix}_COUNT] = '{{")
    text.append(",\n".join(f"  {hex_literal(width, word)}" for _, _, word in entries))
    text.append("};")
    text.append(f"localparam string {prefix}_NAMES [{prefix}_COUNT] = '{{")
    text.append(",\n".join(f'  "{name}"' for name, _, _ in entries))
    text.append("};")

output = Path(__file__).resolve().parents[1] / "cases" / "tcr_model_vectors.svh"
output.write_text("\n".join(text) + "\n")
print(f"{sum(len(entries) for entries in cases.values())} cases written to {output}")
