#!/usr/bin/env python3
"""Write test vectors for the FP unit testbenches, with results from model/fp32.py."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import fp32  # noqa: E402

EDGE_EXPONENTS = [0, 1, 2, 3, 24, 25, 26, 100, 126, 127, 128, 150, 229, 230, 252, 253, 254, 255]


def pack(sign, exponent, mantissa):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (mantissa & 0x7FFFFF)


def mantissa(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return 0
    if kind == 1:
        return 0x7FFFFF
    if kind == 2:
        return 1 << rng.randrange(23)
    if kind == 3:
        # few significant bits, so that sums and products land on ties
        return rng.getrandbits(rng.randint(1, 12)) << rng.randint(0, 11)
    if kind == 4:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    return rng.getrandbits(23)


def operand(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return pack(rng.getrandbits(1), rng.choice(EDGE_EXPONENTS), mantissa(rng))
    if kind == 2:
        return pack(rng.getrandbits(1), rng.randint(1, 254), mantissa(rng))
    return pack(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23))


def add_pair(rng):
    kind = rng.randrange(8)
    a = operand(rng)
    if kind <= 1:
        return a, operand(rng)
    exponent = (a >> 23) & 0xFF
    if kind == 2:
        return a, a ^ 0x80000000
    if kind == 3:
        # cancellation: same or neighbouring exponent, opposite signs
        delta = rng.randint(-2, 2)
        near = (a & 0x7FFFFF) + rng.randint(-64, 64) if rng.random() < 0.5 else rng.getrandbits(23)
        return a, pack(~a >> 31, exponent + delta, near)
    if kind == 4:
        # half an ulp and its neighbours, for ties and sticky bits
        delta = rng.randint(22, 28)
        return a, pack(rng.getrandbits(1), exponent - delta, mantissa(rng))
    if kind == 5:
        # results near the smallest normal
        return pack(rng.getrandbits(1), rng.randint(1, 4), mantissa(rng)), pack(rng.getrandbits(1), rng.randint(1, 4), mantissa(rng))
    if kind == 6:
        # results near the largest finite value
        return pack(rng.getrandbits(1), rng.randint(252, 255), mantissa(rng)), pack(rng.getrandbits(1), rng.randint(240, 255), mantissa(rng))
    return a, pack(rng.getrandbits(1), exponent + rng.randint(-30, 30), rng.getrandbits(23))


def mul_pair(rng):
    kind = rng.randrange(6)
    if kind <= 1:
        return operand(rng), operand(rng)
    a_exp = rng.randint(1, 255)
    if kind == 2:
        # exponent sum near the flush boundary
        b_exp = 127 - a_exp + rng.randint(-2, 2)
    elif kind == 3:
        # exponent sum near saturation
        b_exp = 127 + 254 - a_exp + rng.randint(-2, 2)
    elif kind == 4:
        b_exp = 127 - a_exp + rng.randint(-2, 2) if rng.random() < 0.5 else rng.randint(1, 254)
        return pack(rng.getrandbits(1), a_exp, rng.getrandbits(23)), pack(rng.getrandbits(1), b_exp, 0x7FFFFF - rng.getrandbits(4))
    else:
        b_exp = rng.randint(100, 154)
        a_exp = rng.randint(100, 154)
    b_exp = min(255, max(0, b_exp))
    return pack(rng.getrandbits(1), a_exp, mantissa(rng)), pack(rng.getrandbits(1), b_exp, mantissa(rng))


def recip_operand(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return operand(rng)
    if kind == 1:
        return pack(rng.getrandbits(1), rng.choice([0, 1, 2, 125, 126, 127, 128, 251, 252, 253, 254, 255]), mantissa(rng))
    return pack(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))


def q15_operand(rng):
    kind = rng.randrange(5)
    if kind == 0:
        return operand(rng)
    if kind == 1:
        # exact halves of the last place
        exponent = rng.randint(105, 128)
        return pack(rng.getrandbits(1), exponent, mantissa(rng))
    return pack(rng.getrandbits(1), rng.randint(104, 128), rng.getrandbits(23))


DIRECTED_ADD = [
    (0x00400000, 0x3FC00000), (0x80000000, 0x80000000), (0x00000001, 0x00000001), (0x40500000, 0xC0500000),
    (0xC0500000, 0x40500000), (0x7F7FFFFF, 0x7F7FFFFF), (0xFF7FFFFF, 0xFF7FFFFF), (0x7F7FFFFF, 0x73000000),
    (0x7F7FFFFF, 0x72FFFFFF), (0x7F7FFFFF, 0x73000001), (0x00C00000, 0x80A00000), (0x01400000, 0x81000000),
    (0x7FC00000, 0x7FC00000), (0x3F800000, 0x33800000), (0x3F800001, 0x33800000), (0x3F800000, 0x33800001),
    (0x3F800001, 0xBF800000), (0x00800000, 0x80800001), (0x00800001, 0x80800000), (0x3F800000, 0x00000000),
    (0x00000000, 0xBF800000), (0x3F800000, 0xB3800000), (0x3F800000, 0xB3000000), (0x3F800000, 0xB3000001),
    (0x4B7FFFFF, 0x3F000000), (0x4B7FFFFF, 0x3F000001), (0x3FFFFFFF, 0x34000000), (0x00000000, 0x00000000),
]

DIRECTED_MUL = [
    (0x00000000, 0xC0000000), (0x00000010, 0x7F000000), (0x1F800000, 0x1F800000), (0x5F800000, 0xDF800000),
    (0x1F800001, 0x207FFFFE), (0x1F800000, 0x207FFFFE), (0x3F400000, 0x00800000), (0x3F000000, 0x01000000),
    (0x7F800000, 0x3F000000), (0x7F7FFFFF, 0x3F800000), (0x7F7FFFFF, 0x3F800001), (0x3F800000, 0x3F800000),
    (0x3FFFFFFF, 0x3FFFFFFF), (0x3F7FFFFF, 0x3F800001), (0x00800000, 0x3F800000), (0x00800000, 0x3F7FFFFF),
    (0x807FFFFF, 0x7F7FFFFF), (0x7FFFFFFF, 0x7FFFFFFF), (0x3F800000, 0x80000001),
]

DIRECTED_RECIP = [
    0x00000000, 0x80000000, 0x80000001, 0x007FFFFF, 0x40000000, 0x7F7FFFFF, 0x7F000000, 0x7E800000, 0x7E800001,
    0x00800000, 0x00800001, 0x7F800000, 0xFF800000, 0xC0400000, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF,
    0x3F7F7CEE, 0x3F000000, 0x7E7FFFFF, 0x7E800000 | 0x7FFFFF,
]

DIRECTED_TO_Q15 = [
    0x00000000, 0x80000000, 0x00000123, 0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x37800000, 0x37C00000,
    0xB8200000, 0x38400000, 0x2D800000, 0x3F7FFF00, 0xBF800080, 0xBF800100, 0x3F7FFF80, 0x3F7FFF7F, 0xBF7FFF80,
    0x36FFFFFF, 0x37000000, 0x37000001, 0xB7000001, 0x7F800000,
]

DIRECTED_MAX = [
    (0x80000000, 0x00000000), (0x00000000, 0x80000000), (0xBF800000, 0xC0000000), (0xBF800000, 0x3F000000),
    (0x80400000, 0x00000001), (0xBF800000, 0x00000000), (0x00000000, 0x0DA24260), (0x3F800000, 0x3F800000),
    (0xBF800000, 0xBF800000), (0x00000001, 0x80000002), (0x35800000, 0x357FFFFF), (0x357FFFFF, 0x35800000),
    (0xFF7FFFFF, 0x7F7FFFFF), (0x7F800000, 0x7F7FFFFF),
]


def write(path, rows, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for row in rows:
            handle.write("%0*x\n" % (digits, row))
    with open(path.replace(".hex", "_count.hex"), "w") as handle:
        handle.write("%08x\n" % len(rows))


def join(*fields):
    # fields as (value, width), first one ends up most significant
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def binary_vectors(rng, count, directed, pair, function):
    rows = [join((a, 32), (b, 32), (function(a, b), 32)) for a, b in directed]
    rows += [join((b, 32), (a, 32), (function(b, a), 32)) for a, b in directed]
    for _ in range(count):
        a, b = pair(rng)
        rows.append(join((a, 32), (b, 32), (function(a, b), 32)))
    return rows


def mac_vectors(rng, cycles):
    """Cycle-by-cycle stimulus for mac_lane with three interleaved sums."""
    diag_floor = 0x35800000
    stimulus = []
    for _ in range(cycles + 16):
        garbage = [rng.getrandbits(32) for _ in range(7)]
        stimulus.append([0, rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1)] + garbage)
    expected = []
    slots = [None, None, None]

    def value(rng):
        kind = rng.randrange(10)
        if kind == 0:
            return operand(rng)
        if kind == 1:
            return 0
        return pack(rng.getrandbits(1), rng.randint(110, 140), rng.getrandbits(23))

    for cycle in range(cycles):
        slot = cycle % 3
        if slots[slot] is None:
            if rng.random() < 0.15:
                continue
            length = rng.choice([1, 1, 1, 2, 3, 5, 16, 16, rng.randint(1, 20)])
            identity = rng.random() < 0.3
            diag = rng.random() < 0.3
            preload = (value(rng), value(rng))
            if diag and rng.random() < 0.5:
                preload = (pack(rng.getrandbits(1), rng.randint(100, 110), rng.getrandbits(23)), value(rng))
            slots[slot] = {"left": length, "first": True, "acc": preload, "identity": identity, "diag": diag}
            stimulus[cycle + 6][8] = preload[0]
            stimulus[cycle + 6][9] = preload[1]
        state = slots[slot]
        a = (value(rng), value(rng))
        b = (fp32.ONE, 0) if state["identity"] and rng.random() < 0.5 else (value(rng), value(rng))
        last = state["left"] == 1
        row = stimulus[cycle]
        row[0:4] = [1, 1 if state["first"] else 0, 1 if last else 0, 1 if (state["diag"] or not last) and rng.random() < 0.5 else 0]
        if last:
            row[3] = 1 if state["diag"] else 0
        row[4:8] = [a[0], a[1], b[0], b[1]]
        state["acc"] = fp32.cadd(state["acc"], fp32.cmul(a, b))
        state["first"] = False
        state["left"] -= 1
        if last:
            if state["identity"] and rng.random() < 0.5:
                factor = fp32.ONE
            else:
                factor = value(rng)
            stimulus[cycle + 9][10] = factor
            result = fp32.scale(state["acc"], factor)
            if state["diag"]:
                result = (fp32.fmax(result[0], diag_floor), 0)
            expected.append(join((cycle + 13, 32), (result[0], 32), (result[1], 32)))
            slots[slot] = None
    rows = []
    for row in stimulus:
        flags = (row[0] << 3) | (row[1] << 2) | (row[2] << 1) | row[3]
        rows.append(join((flags, 4), *[(word, 32) for word in row[4:11]]))
    return rows, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the .hex files")
    parser.add_argument("--count", type=int, default=250000)
    parser.add_argument("--mac-cycles", type=int, default=120000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", default="", help="flip one expected result of this unit")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    files = {}
    files["fp_add"] = (binary_vectors(rng, args.count, DIRECTED_ADD, add_pair, fp32.fadd), 96)
    files["fp_mul"] = (binary_vectors(rng, args.count, DIRECTED_MUL, mul_pair, fp32.fmul), 96)
    files["fp_max"] = (binary_vectors(rng, args.count, DIRECTED_MAX, add_pair, fp32.fmax), 96)
    recip = DIRECTED_RECIP + [recip_operand(rng) for _ in range(args.count)]
    files["fp_recip"] = ([join((a, 32), (fp32.frecip(a), 32)) for a in recip], 64)
    to_q15 = DIRECTED_TO_Q15 + [q15_operand(rng) for _ in range(args.count)]
    files["fp_to_q15"] = ([join((a, 32), (fp32.f32_to_q15(a), 16)) for a in to_q15], 48)
    files["fp_from_q15"] = ([join((q, 16), (fp32.q15_to_f32(q), 32)) for q in range(65536)], 48)
    stimulus, expected = mac_vectors(rng, args.mac_cycles)
    files["mac_lane_in"] = (stimulus, 228)
    files["mac_lane_out"] = (expected, 96)

    for name, (rows, width) in files.items():
        if name == args.corrupt or (args.corrupt == "mac_lane" and name == "mac_lane_out"):
            index = len(rows) // 2
            rows[index] ^= 1
        write(os.path.join(args.out, name + ".hex"), rows, width)
        print("%-12s %7d rows" % (name, len(rows)))


if __name__ == "__main__":
    main()
