#!/usr/bin/env python3
"""Compare model/fp32.py with numpy float32 arithmetic and directed cases."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import fp32  # noqa: E402

TINY = 2.0 ** -126
failures = []


def check(name, got, want, *operands):
    if got != want:
        failures.append((name, [hex(x) for x in operands], hex(got), hex(want)))


def random_bits(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def near(rng, a):
    # second operand with a close exponent, for cancellation and ties
    exponent = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-25, 25)))
    mantissa = a & 0x7FFFFF
    if rng.random() < 0.5:
        mantissa = (mantissa + rng.randint(-4, 4)) & 0x7FFFFF
    else:
        mantissa = rng.getrandbits(23)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | mantissa


def ieee(value):
    # numpy's float32 result, or None where the contract departs from IEEE
    value = np.float32(value)
    if not np.isfinite(value) or (value != 0 and abs(float(value)) < TINY):
        return None
    if value == 0:
        return 0
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def as_f32(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 200000
    compared = 0

    with np.errstate(all="ignore"):
        for index in range(count):
            a = random_bits(rng, 20, 234)
            b = near(rng, a) if index % 2 else random_bits(rng, 20, 234)
            want = ieee(as_f32(a) + as_f32(b))
            if want is not None:
                check("fadd", fp32.fadd(a, b), want, a, b)
                compared += 1
            a = random_bits(rng, 64, 190)
            b = random_bits(rng, 64, 190)
            want = ieee(as_f32(a) * as_f32(b))
            if want is not None:
                check("fmul", fp32.fmul(a, b), want, a, b)
                compared += 1
            a = random_bits(rng, 2, 252)
            want = ieee(np.float32(1.0) / as_f32(a))
            if want is not None:
                check("frecip", fp32.frecip(a), want, a)
                compared += 1
            sample = rng.randint(-32768, 32767)
            want = ieee(np.float32(sample) / np.float32(32768))
            check("q15_to_f32", fp32.q15_to_f32(sample), want if sample else 0, sample & 0xFFFF)
            a = random_bits(rng, 100, 130)
            value = float(as_f32(a)) * 32768.0
            want = max(-32768, min(32767, round(value)))
            check("f32_to_q15", fp32.f32_to_q15(a) & 0xFFFF, want & 0xFFFF, a)
            compared += 2

    directed(rng)
    print("model compared %d results, %d directed" % (compared, DIRECTED[0]))
    for item in failures[:20]:
        print("MISMATCH", *item)
    print("model check %s" % ("PASS" if not failures else "FAIL (%d)" % len(failures)))
    return 1 if failures else 0


DIRECTED = [0]


def expect(name, got, want):
    DIRECTED[0] += 1
    if got != want:
        failures.append((name, [], hex(got), hex(want)))


def directed(rng):
    f = fp32
    b = fp32.f2b
    min_normal = 0x00800000
    expect("sub operand add", f.fadd(0x00400000, b(1.5)), b(1.5))
    expect("neg zero add", f.fadd(0x80000000, 0x80000000), 0)
    expect("sub plus sub", f.fadd(0x00000001, 0x00000001), 0)
    expect("x minus x", f.fadd(b(3.25), b(-3.25)), 0)
    expect("neg x minus x", f.fadd(b(-3.25), b(3.25)), 0)
    expect("zero times neg", f.fmul(0, b(-2.0)), 0)
    expect("sub times big", f.fmul(0x00000010, 0x7F000000), 0)
    expect("mul flush", f.fmul(b(2.0 ** -70), b(2.0 ** -70)), 0)
    expect("mul saturate", f.fmul(b(2.0 ** 70), b(-(2.0 ** 70))), 0x80000000 | fp32.MAXF)
    expect("add saturate", f.fadd(fp32.MAXF, fp32.MAXF), fp32.MAXF)
    expect("add saturate neg", f.fadd(0xFF7FFFFF, 0xFF7FFFFF), 0xFF7FFFFF)
    expect("add max plus half ulp", f.fadd(fp32.MAXF, 0x73000000), fp32.MAXF)
    # 1.5 * 2**-127 is below 2**-126: flushed, not subnormal
    expect("mul below normal", f.fmul(b(0.75), 0x00800000), 0)
    expect("mul to normal", f.fmul(b(0.5), 0x01000000), min_normal)
    # (2 - 2**-45) * 2**-127 rounds up to 2**-126 with an unbounded exponent
    expect("mul rounds up to normal", f.fmul(0x1F800001, 0x207FFFFE), min_normal)
    expect("mul just below normal", f.fmul(0x1F800000, 0x207FFFFE), 0)
    expect("sub result flush", f.fadd(0x00C00000, 0x80A00000), 0)
    expect("sub result min normal", f.fadd(0x01400000, 0x81000000), min_normal)
    expect("exp 255 operand", f.fmul(0x7F800000, b(0.5)), 0x7F000000)
    expect("exp 255 saturate", f.fadd(0x7FC00000, 0x7FC00000), fp32.MAXF)
    expect("tie even down", f.fadd(b(1.0), b(2.0 ** -24)), b(1.0))
    expect("tie even up", f.fadd(0x3F800001, b(2.0 ** -24)), 0x3F800002)
    expect("tie sticky", f.fadd(b(1.0), 0x33800001), 0x3F800001)
    expect("cancel", f.fadd(0x3F800001, 0xBF800000), 0x34000000)
    expect("recip zero", f.frecip(0), fp32.MAXF)
    expect("recip neg zero", f.frecip(0x80000000), fp32.MAXF)
    expect("recip sub", f.frecip(0x80000001), fp32.MAXF)
    expect("recip two", f.frecip(b(2.0)), b(0.5))
    expect("recip max", f.frecip(fp32.MAXF), 0)
    expect("recip 2**127", f.frecip(0x7F000000), 0)
    expect("recip 2**126", f.frecip(0x7E800000), 0x00800000)
    expect("recip near 2**-126", f.frecip(0x7E800001), 0)
    expect("recip min normal", f.frecip(0x00800000), 0x7E800000)
    expect("recip above min", f.frecip(0x00800001), 0x7E7FFFFE)
    expect("recip 2**-127 exp255", f.frecip(0x7F800000), 0)
    expect("recip neg three", f.frecip(b(-3.0)), 0xBEAAAAAB)
    expect("max zeros", f.fmax(0x80000000, 0), 0x80000000)
    expect("max zero first", f.fmax(0, 0x80000000), 0)
    expect("max neg", f.fmax(b(-1.0), b(-2.0)), b(-1.0))
    expect("max sign", f.fmax(b(-1.0), b(0.5)), b(0.5))
    expect("max sub is zero", f.fmax(0x80400000, 0x00000001), 0x80400000)
    expect("max neg vs zero", f.fmax(b(-1.0), 0), 0)
    expect("max pos vs zero", f.fmax(0, b(1e-30)), b(1e-30))
    expect("neg", f.neg(b(1.0)), b(-1.0))
    expect("q15 zero", f.q15_to_f32(0), 0)
    expect("q15 min", f.q15_to_f32(0x8000), b(-1.0))
    expect("q15 max", f.q15_to_f32(32767), b(32767 / 32768))
    expect("q15 lsb", f.q15_to_f32(1), b(2.0 ** -15))
    expect("to q15 one", f.f32_to_q15(b(1.0)), 32767)
    expect("to q15 minus one", f.f32_to_q15(b(-1.0)), -32768)
    expect("to q15 big", f.f32_to_q15(fp32.MAXF), 32767)
    expect("to q15 big neg", f.f32_to_q15(0xFF7FFFFF), -32768)
    expect("to q15 half lsb", f.f32_to_q15(b(2.0 ** -16)), 0)
    expect("to q15 1.5 lsb", f.f32_to_q15(b(1.5 * 2.0 ** -15)), 2)
    expect("to q15 2.5 lsb", f.f32_to_q15(b(-2.5 * 2.0 ** -15)), -2)
    expect("to q15 tiny", f.f32_to_q15(b(2.0 ** -40)), 0)
    expect("to q15 sub", f.f32_to_q15(0x00000123), 0)
    expect("to q15 round to min", f.f32_to_q15(b(-32768.4 / 32768)), -32768)
    expect("to q15 round to max", f.f32_to_q15(b(32767.4 / 32768)), 32767)
    expect("to q15 tie to sat", f.f32_to_q15(b(32767.5 / 32768)), 32767)
    expect("cmul", f.cmul((b(1.0), b(2.0)), (b(3.0), b(4.0))), (b(-5.0), b(10.0)))
    expect("cadd", f.cadd((b(1.0), b(2.0)), (b(3.0), b(-2.0))), (b(4.0), 0))
    expect("scale", f.scale((b(1.0), b(-2.0)), b(0.5)), (b(0.5), b(-1.0)))


if __name__ == "__main__":
    sys.exit(main())
