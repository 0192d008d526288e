"""Bit-exact FP32 arithmetic of the dereverberator on uint32 bit patterns."""

import struct

MASK = 0xFFFFFFFF
SIGN = 0x80000000
MAXF = 0x7F7FFFFF
ZERO = 0x00000000
ONE = 0x3F800000


def f2b(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def b2f(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK))[0]


def _unpack(bits):
    # (sign, significand, exponent) with value = significand * 2**exponent, or None for zero and subnormal;
    # exponent 255 is an ordinary exponent
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return None
    return (bits >> 31) & 1, (bits & 0x7FFFFF) | 0x800000, exponent - 150


def _round(sign, significand, exponent, sticky=False):
    # value = (significand + tiny) * 2**exponent; sticky needs at least 26 significand bits.
    # Rounding uses an unbounded exponent, and only then is the result flushed to +0 or saturated.
    if significand == 0:
        return ZERO
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        shift = length - 24
        kept = significand << -shift
    biased = exponent + shift + 150
    if biased < 1:
        return ZERO
    if biased > 254:
        return (sign << 31) | MAXF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def neg(a):
    return (a ^ SIGN) & MASK


def fadd(a, b):
    x = _unpack(a)
    y = _unpack(b)
    if x is None and y is None:
        return ZERO
    if x is None:
        return _round(*y)
    if y is None:
        return _round(*x)
    base = min(x[2], y[2])
    total = (-1 if x[0] else 1) * (x[1] << (x[2] - base))
    total += (-1 if y[0] else 1) * (y[1] << (y[2] - base))
    if total == 0:
        return ZERO
    return _round(1 if total < 0 else 0, abs(total), base)


def fmul(a, b):
    x = _unpack(a)
    y = _unpack(b)
    if x is None or y is None:
        return ZERO
    return _round(x[0] ^ y[0], x[1] * y[1], x[2] + y[2])


def frecip(a):
    x = _unpack(a)
    if x is None:
        return MAXF
    # 2**50 / m has 27 or 28 bits, enough for the sticky rule of _round
    quotient, remainder = divmod(1 << 50, x[1])
    return _round(x[0], quotient, -50 - x[2], remainder != 0)


def _key(a):
    if (a >> 23) & 0xFF == 0:
        return 0
    magnitude = a & 0x7FFFFFFF
    return -magnitude if a & SIGN else magnitude


def fmax(a, b):
    return b if _key(b) > _key(a) else a


def q15_to_f32(sample):
    sample &= 0xFFFF
    if sample & 0x8000:
        sample -= 0x10000
    if sample == 0:
        return ZERO
    return _round(1 if sample < 0 else 0, abs(sample), -15)


def f32_to_q15(bits):
    x = _unpack(bits)
    if x is None:
        return 0
    sign, significand, exponent = x
    exponent += 15
    if exponent >= 0:
        magnitude = 1 << 16
    else:
        shift = -exponent
        if shift > 26:
            magnitude = 0
        else:
            magnitude = significand >> shift
            rest = significand & ((1 << shift) - 1)
            half = 1 << (shift - 1)
            if rest > half or (rest == half and magnitude & 1):
                magnitude += 1
    if sign:
        return max(-magnitude, -32768)
    return min(magnitude, 32767)


def conj(z):
    return (z[0], neg(z[1]))


def cadd(a, b):
    return (fadd(a[0], b[0]), fadd(a[1], b[1]))


def cmul(a, b):
    re = fadd(fmul(a[0], b[0]), neg(fmul(a[1], b[1])))
    im = fadd(fmul(a[0], b[1]), fmul(a[1], b[0]))
    return (re, im)


def scale(a, s):
    return (fmul(a[0], s), fmul(a[1], s))
