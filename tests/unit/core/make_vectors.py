#!/usr/bin/env python3
"""Band-level vectors for the core testbench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from dereverb_model import BANDS, CHANNELS, DEFAULT_FLOOR, DEFAULT_LAMBDA, Band, sample_to_complex  # noqa: E402
from fp32 import frecip  # noqa: E402

LAMBDAS = (DEFAULT_LAMBDA, 0x3F733333, 0x3F000000, 0x3F800000, 0x3F7AE148)


def random_sample(rng, level):
    if level == 0:
        return 0
    re = max(-32768, min(32767, int(rng.gauss(0, level))))
    im = max(-32768, min(32767, int(rng.gauss(0, level))))
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def mixed_case(rng, frames):
    """Random levels per band and frame, band resets and lambda changes."""
    plan = []
    for t in range(frames):
        lam = LAMBDAS[t % len(LAMBDAS)] if t >= 2 else DEFAULT_LAMBDA
        floor = (0x3A800000, DEFAULT_FLOOR)[t % 2]
        reset = 0
        if t == 3:
            reset = 0x80010005
        if t == frames - 2:
            reset = 0xFFFFFFFF
        samples = []
        for b in range(BANDS):
            level = rng.choice((0, 40, 400, 4000, 12000)) if rng.random() < 0.9 else 0
            samples += [random_sample(rng, level) for _ in range(CHANNELS)]
        if t == 1:
            samples[4 * 7:4 * 8] = [0x7FFF8000, 0x80007FFF, 0x7FFF7FFF, 0x80008000]
        plan.append((lam, floor, reset, samples))
    return plan


def hold_case(rng, frames):
    """Far channels dropped at a small lambda, so the far rows reach the hold."""
    plan = []
    for t in range(frames):
        samples = []
        for b in range(BANDS):
            for c in range(CHANNELS):
                far = c in (1, 3)
                samples.append(0 if far and 2 <= t < frames - 3 else random_sample(rng, 3000))
        plan.append((0x3F000000, DEFAULT_FLOOR, 0, samples))
    return plan


def complex_hex(z):
    return "%08x%08x" % (z[1], z[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("mixed", "hold"))
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-at", type=int, default=-1, help="core reset ahead of frame RESET_AT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    plan = (mixed_case if args.case == "mixed" else hold_case)(rng, args.frames)
    os.makedirs(args.out, exist_ok=True)

    bands = [Band() for _ in range(BANDS)]
    history = []
    held = 0
    with open(os.path.join(args.out, "frames.hex"), "w") as frames_file, \
            open(os.path.join(args.out, "hist.hex"), "w") as hist_file, \
            open(os.path.join(args.out, "expect.hex"), "w") as expect_file:
        for t, (lam, floor, reset, samples) in enumerate(plan):
            core_reset = t == args.reset_at
            if core_reset:
                bands = [Band() for _ in range(BANDS)]
                history = [[(0, 0)] * (BANDS * CHANNELS)] * t
            history.append([sample_to_complex(word) for word in samples])
            sinv = frecip(lam)
            for b in range(BANDS):
                if reset >> b & 1:
                    bands[b].pending = True
            for b in range(BANDS):
                base = CHANNELS * b

                def channel(delay, c):
                    s = t - delay
                    return history[s][base + c] if s >= 0 else (0, 0)

                x = [channel(2 + k, c) for k in range(4) for c in range(CHANNELS)]
                y = (channel(0, 0), channel(0, 1))
                for idx in range(8):
                    k, pair = divmod(idx, 2)
                    first = channel(2 + k, 2 * pair)
                    second = channel(2 + k, 2 * pair + 1)
                    hist_file.write(complex_hex(second) + complex_hex(first) + "\n")
                hist_file.write(complex_hex(y[1]) + complex_hex(y[0]) + "\n")
                z0, z1 = bands[b].update(x, y, lam, floor, sinv)
                expect_file.write(complex_hex(z0) + "\n" + complex_hex(z1) + "\n")
            on_hold = sum(1 for band in bands if band.hold_mask)
            held = max(held, on_hold)
            frames_file.write("%08x\n%08x\n%08x\n%08x\n%08x\n" % (lam, floor, reset, int(core_reset), int(on_hold > 0)))
    with open(os.path.join(args.out, "count.hex"), "w") as handle:
        handle.write("%08x\n" % len(plan))
    print("%s: %d frames, at most %d bands on hold" % (args.case, len(plan), held))


if __name__ == "__main__":
    main()
