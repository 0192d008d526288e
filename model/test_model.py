#!/usr/bin/env python3
"""Checks of the reference model. Runs under pytest or as a plain script."""

import cmath
import math
import os
import random
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import dereverb_model as dm  # noqa: E402
from fp32 import ONE, ZERO, b2f, f2b, fmul, frecip  # noqa: E402

LAMBDA_HALF = 0x3F000000
LAMBDA_THREE_QUARTERS = 0x3F400000
LAMBDA_ONE = 0x3F800000
FLOOR_SMALLEST = 0x21800000


def value(z):
    return complex(b2f(z[0]), b2f(z[1]))


def bits(v):
    return (f2b(v.real), f2b(v.imag))


def quantised(v):
    word = dm.complex_to_sample(bits(v))
    return dm.sample_to_complex(word)


class BandSignal:
    """Inputs of one band: a white source through a short tail to each microphone, plus noise."""

    def __init__(self, seed, far_present=False, noise=0.01, level=0.2):
        self.rng = random.Random(seed)
        self.far_present = far_present
        self.noise = noise
        self.level = level
        self.frames = []
        self.tails = [[self.gauss() * (0.5 ** k if k else 1.0) for k in range(4)] for _ in range(dm.CHANNELS)]
        self.source = [0j] * 4

    def gauss(self):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.rng.random()))
        return radius * cmath.exp(2j * math.pi * self.rng.random()) / math.sqrt(2.0)

    def step(self):
        """Returns (x, y) of the next frame as FP32 tuples."""
        self.source = [self.gauss()] + self.source[:-1]
        channels = []
        for c in range(dm.CHANNELS):
            if c in (1, 3) and not self.far_present:
                channels.append(dm.COMPLEX_ZERO)
                continue
            mixed = sum(h * s for h, s in zip(self.tails[c], self.source)) + self.noise * self.gauss()
            channels.append(quantised(0.25 * self.level * mixed))
        self.frames.insert(0, channels)
        history = self.frames + [[dm.COMPLEX_ZERO] * dm.CHANNELS] * dm.HISTORY_FRAMES
        x = [history[2 + k][c] for k in range(dm.DELAYS) for c in range(dm.CHANNELS)]
        del self.frames[dm.HISTORY_FRAMES:]
        return x, (channels[0], channels[1])


def far_diagonal(band):
    return max(b2f(band.p[dm.DIAGONAL[i]][0]) for i in dm.FAR_ROWS)


# float64 reference of the algorithm, without FP32 rounding

def reference_update(state, x, y, lam, floor):
    p, g = state
    x = [value(v) for v in x]
    y = [value(v) for v in y]
    weight = max(0.5 * (abs(y[0]) ** 2 + abs(y[1]) ** 2), floor)
    u = [sum(p[i][j] * x[j] for j in range(dm.TAPS)) for i in range(dm.TAPS)]
    a = lam * weight + max(sum((x[i].conjugate() * u[i]).real for i in range(dm.TAPS)), 0.0)
    k = [ui / a for ui in u]
    e = [y[d] - sum(g[d][j].conjugate() * x[j] for j in range(dm.TAPS)) for d in range(2)]
    for d in range(2):
        g[d] = [g[d][j] + k[j] * e[d].conjugate() for j in range(dm.TAPS)]
    for i in range(dm.TAPS):
        for j in range(dm.TAPS):
            p[i][j] = (p[i][j] - k[i] * u[j].conjugate()) / lam
    return [lam * weight / a * e[d] for d in range(2)]


def test_first_update_by_hand():
    band = dm.Band()
    x = [dm.COMPLEX_ZERO] * dm.TAPS
    y = ((0x3F000000, ZERO), dm.COMPLEX_ZERO)
    trace = {}
    z0, z1 = band.update(x, y, LAMBDA_HALF, dm.DEFAULT_FLOOR, frecip(LAMBDA_HALF), trace)
    assert trace["lam_l"] == 0x3D800000  # 0.5 * 0.5 * 0.25
    assert trace["r"] == 0x41800000
    assert trace["w"] == ONE
    assert z0 == (0x3F000000, ZERO) and z1 == dm.COMPLEX_ZERO
    assert band.diagonal() == [0x40000000] * dm.TAPS
    assert all(band.p[slot] == dm.COMPLEX_ZERO for slot, (i, j) in enumerate(dm.UPPER) if i != j)
    assert not band.pending and band.hold_mask == 0


def test_against_float64():
    lam, floor = 0x3F7AE148, dm.DEFAULT_FLOOR  # 0.98
    signal = BandSignal(seed=1, far_present=True, noise=0.05)
    truth = [signal.gauss() * 0.3 for _ in range(dm.TAPS)]
    band = dm.Band()
    state = ([[complex(i == j) for j in range(dm.TAPS)] for i in range(dm.TAPS)], [[0j] * dm.TAPS for _ in range(2)])
    sinv = frecip(lam)
    worst = 0.0
    residual = predicted = 0.0
    for step in range(60):
        x, (y0, _) = signal.step()
        # y_1 is a fixed filter of x, so channel 1 must be predicted away
        y1 = bits(sum(t.conjugate() * value(v) for t, v in zip(truth, x)))
        z = band.update(x, (y0, y1), lam, floor, sinv)
        want = reference_update(state, x, (y0, y1), b2f(lam), b2f(floor))
        for got, expected in zip(z, want):
            worst = max(worst, abs(value(got) - expected) / max(abs(expected), 1e-3))
        if step >= 50:
            residual += abs(value(z[1])) ** 2
            predicted += abs(value(y1)) ** 2
    assert worst < 1e-4, worst
    assert residual < 1e-2 * predicted, residual / predicted
    p64, g64 = state
    p32 = dm.full_matrix(band.p)
    largest = max(abs(v) for row in p64 for v in row)
    assert max(abs(p32[i][j] - p64[i][j]) for i in range(dm.TAPS) for j in range(dm.TAPS)) < 1e-4 * largest
    for d in range(2):
        taps = [value(v) for v in band.g[d]]
        assert max(abs(t - r) for t, r in zip(taps, g64[d])) < 1e-4 * max(abs(r) for r in g64[d])


def test_history_order():
    model = dm.Dereverb()
    band_index, channel = 7, 2
    impulse = [0] * dm.FRAME_BEATS
    impulse[dm.CHANNELS * band_index + channel] = 0x4000
    silence = [0] * dm.FRAME_BEATS
    for t in range(7):
        model.process_frame(impulse if t == 0 else silence, LAMBDA_ONE, FLOOR_SMALLEST)
        floored = {dm.CHANNELS * k + channel for k in range(max(0, min(t - 1, dm.DELAYS)))}
        for b, band in enumerate(model.bands):
            expected = [dm.DIAGONAL_FLOOR if b == band_index and i in floored else ONE for i in range(dm.TAPS)]
            assert band.diagonal() == expected, (t, b)


def test_framer():
    def good(fill):
        return [(n == 127, fill + n) for n in range(128)]

    stream = good(0x1000)
    for last in (0, 59, 126):
        stream += [(n == last, 0x2000 + n) for n in range(last + 1)]
    stream += [(False, 0x3000 + n) for n in range(128)]
    stream += [(False, 0xDEAD0000 + n) for n in range(4)] + [(True, 0xBEEF0000)]
    stream += good(0x4000)
    frames = dm.split_frames(stream)
    assert [(f.taken, f.beats, f.error) for f in frames] == [
        (128, 128, False), (1, 1, True), (60, 60, True), (127, 127, True), (128, 133, True), (128, 128, False)]
    assert frames[2].samples == [0x2000 + n for n in range(60)] + [0] * 68
    assert frames[3].samples[126:] == [0x2000 + 126, 0]
    assert frames[4].samples == [0x3000 + n for n in range(128)]
    assert frames[5].samples == [0x4000 + n for n in range(128)]
    try:
        dm.split_frames(good(0)[:50])
    except ValueError:
        pass
    else:
        raise AssertionError("a stream ending inside a frame was accepted")


def test_resets():
    rng = random.Random(5)
    frames = [[rng.getrandbits(32) & 0x0FFF0FFF for _ in range(dm.FRAME_BEATS)] for _ in range(6)]

    # band reset: the band restarts, the others go on
    first, second = dm.Dereverb(), dm.Dereverb()
    for t, words in enumerate(frames):
        out_first = first.process_frame(words, band_reset=(1 << 5) if t == 3 else 0)
        out_second = second.process_frame(words)
        if t < 3:
            assert out_first == out_second
        else:
            assert out_first[:10] == out_second[:10] and out_first[12:] == out_second[12:]
    assert first.bands[5].p != second.bands[5].p

    # core reset: history and state start again
    model = dm.Dereverb()
    for words in frames[:3]:
        model.process_frame(words)
    model.core_reset()
    restarted = [model.process_frame(words) for words in frames[3:]]
    clean = dm.Dereverb()
    assert restarted == [clean.process_frame(words) for words in frames[3:]]


def test_band_reset_equals_new_band():
    signal = BandSignal(seed=2, far_present=True)
    band, sinv = dm.Band(), frecip(dm.DEFAULT_LAMBDA)
    for _ in range(5):
        band.update(*signal.step(), dm.DEFAULT_LAMBDA, dm.DEFAULT_FLOOR, sinv)
    band.pending = True
    fresh = dm.Band()
    x, y = signal.step()
    assert band.update(x, y, dm.DEFAULT_LAMBDA, dm.DEFAULT_FLOOR, sinv) == \
        fresh.update(x, y, dm.DEFAULT_LAMBDA, dm.DEFAULT_FLOOR, sinv)
    assert (band.p, band.g, band.hold) == (fresh.p, fresh.g, fresh.hold)


def test_checks_fire():
    x = [dm.COMPLEX_ZERO] * dm.TAPS
    y = (dm.COMPLEX_ZERO, dm.COMPLEX_ZERO)
    band = dm.Band()
    band.pending = False
    band.p = tuple((f2b(2.0 ** 20), ZERO) if (i, j) == (0, 5) else v for (i, j), v in zip(dm.UPPER, dm.RESET_P))
    try:
        band.update(x, y, LAMBDA_HALF, dm.DEFAULT_FLOOR, frecip(LAMBDA_HALF))
    except dm.ModelCheckError as error:
        assert "P[0][5]" in str(error)
    else:
        raise AssertionError("an element above C passed")


def test_rex_clamp():
    # an indefinite P (not reachable from reset) gives x^H P x < 0, which must not lower a
    band = dm.Band()
    band.pending = False
    band.p = tuple((f2b(-1e-3), ZERO) if (i, j) == (0, 0) else v for (i, j), v in zip(dm.UPPER, dm.RESET_P))
    x = [(ONE, ZERO)] + [dm.COMPLEX_ZERO] * (dm.TAPS - 1)
    y = ((f2b(1e-3), ZERO), dm.COMPLEX_ZERO)
    trace = {}
    band.update(x, y, LAMBDA_ONE, FLOOR_SMALLEST, ONE, trace)
    assert trace["rex"] == ZERO and trace["a"] == trace["lam_l"]
    assert band.diagonal()[0] == dm.DIAGONAL_FLOOR


def run_far_silent(lam, limit, seed=3):
    """Updates one band with the far pair silent until every far row is held."""
    band, sinv = dm.Band(), frecip(lam)
    signal = BandSignal(seed)
    for step in range(limit):
        trace = {}
        band.update(*signal.step(), lam, dm.DEFAULT_FLOOR, sinv, trace)
        if all(band.hold[i] for i in dm.FAR_ROWS):
            return band, signal, step + 1, trace
        assert not any(band.hold), step
    raise AssertionError("far rows not held after %d updates" % limit)


def check_far_hold(lam, limit, after):
    band, signal, steps, _ = run_far_silent(lam, limit)
    sinv = frecip(lam)
    for _ in range(after):
        trace = {}
        band.update(*signal.step(), lam, dm.DEFAULT_FLOOR, sinv, trace)
        assert all(trace["hold_used"][i] for i in dm.FAR_ROWS)
        assert not any(band.hold[i] for i in dm.NEAR_ROWS)
        assert not dm.row_scaling_errors(band, trace, sinv)
    near = max(b2f(band.p[dm.DIAGONAL[i]][0]) for i in dm.NEAR_ROWS)
    return steps, near


def test_far_hold_fast():
    steps, near = check_far_hold(LAMBDA_HALF, 40, after=10)
    assert steps == 19, steps
    print("  far rows held after %d updates at 0.5, largest near diagonal %.6g" % (steps, near))


def test_far_hold_long():
    # at 0.998 the far diagonal needs log(2^19) / log(1 / 0.998), about 6,580 updates
    started = time.time()
    steps, near = check_far_hold(dm.DEFAULT_LAMBDA, 8000, after=20)
    assert 6500 < steps < 6700, steps
    assert near < 1.0, near
    print("  far rows held after %d updates at 0.998, largest near diagonal %.6g (%.0f s)"
          % (steps, near, time.time() - started))


def test_lambda_step_near_threshold():
    # 0.75 until the far diagonal is within one step of H, below or just past it, then 0.5
    sinv = frecip(LAMBDA_THREE_QUARTERS)
    crossing = 0
    diagonal = ONE
    while diagonal < dm.HOLD_THRESHOLD:
        diagonal, crossing = fmul(diagonal, sinv), crossing + 1
    for steady in (crossing - 2, crossing - 1, crossing, crossing + 1):
        band = dm.Band()
        signal = BandSignal(seed=4)
        for _ in range(steady):
            band.update(*signal.step(), LAMBDA_THREE_QUARTERS, dm.DEFAULT_FLOOR, sinv)
        held = any(band.hold)
        before = far_diagonal(band)
        for _ in range(3):
            band.update(*signal.step(), LAMBDA_HALF, dm.DEFAULT_FLOOR, frecip(LAMBDA_HALF))
            assert far_diagonal(band) <= dm.LIMIT
            assert all(band.hold[i] for i in dm.FAR_ROWS)
        assert held == (steady >= crossing), steady
        print("  %d updates at 0.75: far diagonal %.6g, after the step %.6g" % (steady, before, far_diagonal(band)))


def test_cases_current():
    sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tests"))
    import gen_cases
    for name in ("stalls", "framing", "regs", "singular"):
        _, text, _ = gen_cases.run_case(name)
        for file_name, content in text.items():
            with open(os.path.join(os.path.dirname(HERE), "tests", "cases", name, file_name)) as handle:
                assert handle.read() == content, (name, file_name)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    selected = sys.argv[1:]
    passed = failed = 0
    for name, test in tests:
        if selected and not any(word in name for word in selected):
            continue
        started = time.time()
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("ok   %s (%.1f s)" % (name, time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
