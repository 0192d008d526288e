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

sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tests"))
import gen_cases  # noqa: E402

LAMBDA_HALF = 0x3F000000
LAMBDA_THREE_QUARTERS = 0x3F400000
LAMBDA_ONE = 0x3F800000
LAMBDA_FIFTEEN_SIXTEENTHS = 0x3F700000
FLOOR_SMALLEST = 0x21800000

# full size: MODEL_SEARCH=full in the environment, or --full on the command line
FULL_SEARCH = os.environ.get("MODEL_SEARCH") == "full"
SEARCH_JOBS = max(1, min(4, int(os.environ.get("MODEL_SEARCH_JOBS", "1"))))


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
    rex = max(sum((x[i].conjugate() * u[i]).real for i in range(dm.TAPS)), 0.0)
    a = max(lam * weight, rex * b2f(dm.GAIN_MARGIN)) + rex
    k = [ui / a for ui in u]
    e = [y[d] - sum(g[d][j].conjugate() * x[j] for j in range(dm.TAPS)) for d in range(2)]
    for d in range(2):
        g[d] = [g[d][j] + k[j] * e[d].conjugate() for j in range(dm.TAPS)]
    # the FP32 scale factors themselves, so that their rounding does not drift the off-diagonal part
    sinv = frecip(f2b(lam))
    scales = (b2f(fmul(sinv, dm.OFF_DIAGONAL_FACTOR)), b2f(sinv))
    for i in range(dm.TAPS):
        for j in range(dm.TAPS):
            p[i][j] = (p[i][j] - k[i] * u[j].conjugate()) * scales[i == j]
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
    print("  worst relative output error %.3g" % worst)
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
    reduced_value = None
    for t in range(7):
        model.process_frame(impulse if t == 0 else silence, LAMBDA_ONE, FLOOR_SMALLEST)
        reduced = {dm.CHANNELS * k + channel for k in range(max(0, min(t - 1, dm.DELAYS)))}
        if reduced and reduced_value is None:
            # the gain margin g leaves g / (1 + g) of the excited diagonal
            reduced_value = model.bands[band_index].diagonal()[channel]
            margin = b2f(dm.GAIN_MARGIN)
            assert abs(b2f(reduced_value) / (margin / (1.0 + margin)) - 1.0) < 0.02, b2f(reduced_value)
        for b, band in enumerate(model.bands):
            expected = [reduced_value if b == band_index and i in reduced else ONE for i in range(dm.TAPS)]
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


def check_far_hold(lam, limit, after, near_free=True):
    band, signal, steps, _ = run_far_silent(lam, limit)
    sinv = frecip(lam)
    near_held = 0
    for _ in range(after):
        trace = {}
        band.update(*signal.step(), lam, dm.DEFAULT_FLOOR, sinv, trace)
        assert all(trace["hold_used"][i] for i in dm.FAR_ROWS)
        near_held += sum(band.hold[i] for i in dm.NEAR_ROWS)
        assert not (near_free and near_held)
        assert not dm.row_scaling_errors(band, trace, sinv)
    near = max(b2f(band.p[dm.DIAGONAL[i]][0]) for i in dm.NEAR_ROWS)
    return steps, near, near_held


def test_far_hold_fast():
    # at 0.5 the near rows of this signal reach H in some updates, and the rule then holds them too
    steps, near, near_held = check_far_hold(LAMBDA_HALF, 40, after=10, near_free=False)
    assert steps == 19, steps
    print("  far rows held after %d updates at 0.5, largest near diagonal %.6g, near rows held in %d row updates"
          % (steps, near, near_held))


def test_far_hold_long():
    # at 0.998 the far diagonal needs log(2^19) / log(1 / 0.998), about 6,580 updates
    started = time.time()
    steps, near, _ = check_far_hold(dm.DEFAULT_LAMBDA, 8000, after=20)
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


def saturated(word):
    return any(part in (0x7FFF, 0x8000) for part in (word & 0xFFFF, word >> 16))


def test_wear():
    # without the gain margin, rounding in the downdate of frame 4 leaves P indefinite and 1/lambda grows it
    words = gen_cases.wear_words(random.Random(gen_cases.CASES["wear"][1]))
    model = dm.Dereverb()
    band = model.bands[0]
    clipped = []
    widened = 0
    for t, frame in enumerate(words):
        try:
            out = model.process_frame(frame, LAMBDA_HALF, dm.DEFAULT_FLOOR)
        except dm.ModelCheckError as error:
            raise AssertionError("frame %d: %s" % (t, error))
        margin = dm.cholesky_margin(band.p)
        assert margin > 0.0, "frame %d: P of band 0 not positive definite (%g)" % (t, margin)
        clipped += [t for word in out[:2] if saturated(word)]
        widened += getattr(band, "widened", False)
    assert not clipped, "saturated band 0 words in frames %s" % clipped
    print("  band 0: gain margin in %d of %d updates, final Cholesky pivot ratio %.3g"
          % (widened, len(words), dm.cholesky_margin(band.p)))


FULL_SCALE_PARTS = (0x7FFF, 0x8000, 0x8001, 0x4000, 0xC000, 0x0000, 0x0001, 0xFFFF)


def hostile_frame(rng):
    """Channels 0 to 3 of one frame: silent, full scale, small or near -12 dBFS, with some channels zero."""
    kind = rng.randrange(4)
    words = []
    for _ in range(dm.CHANNELS):
        if kind == 0 or rng.random() < 0.25:
            words.append(0)
        elif kind == 1:
            words.append(rng.choice(FULL_SCALE_PARTS) | rng.choice(FULL_SCALE_PARTS) << 16)
        elif kind == 2:
            words.append((rng.randint(-64, 64) & 0xFFFF) | (rng.randint(-64, 64) & 0xFFFF) << 16)
        else:
            radius = 8192.0 * (0.9 + 0.2 * rng.random())
            phase = 2.0 * math.pi * rng.random()
            re, im = round(radius * math.cos(phase)), round(radius * math.sin(phase))
            words.append((re & 0xFFFF) | (im & 0xFFFF) << 16)
    return words


def check_update(band, trace):
    """Every state bound of the last update, and positive definiteness; returns the failures and the pivot ratio."""
    lam_l, a = b2f(trace["lam_l"]), b2f(trace["a"])
    errors = []
    if not lam_l > 0.0:
        errors.append("lambda L = %r" % lam_l)
    if not a >= lam_l:
        errors.append("a = %r below lambda L = %r" % (a, lam_l))
    for (i, j), (re, im) in zip(dm.UPPER, band.p):
        value = complex(b2f(re), b2f(im))
        if not abs(value) <= dm.LIMIT:
            errors.append("|P[%d][%d]| = %r" % (i, j, abs(value)))
        if i == j and not value.real >= b2f(dm.DIAGONAL_FLOOR):
            errors.append("P[%d][%d] = %r below D" % (i, i, value.real))
    margin = dm.cholesky_margin(band.p)
    if not margin > 0.0:
        errors.append("Cholesky pivot ratio %r" % margin)
    return errors, margin


def run_sequence(job):
    """One band driven by hostile frames; returns (failure or None, updates, margin updates, min pivot ratio)."""
    seed, lam, floor, frames = job
    rng = random.Random(seed)
    band, sinv = dm.Band(), frecip(lam)
    history = [[dm.COMPLEX_ZERO] * dm.CHANNELS] * dm.HISTORY_FRAMES
    widened, lowest = 0, 1.0
    for t in range(frames):
        current = [dm.sample_to_complex(word) for word in hostile_frame(rng)]
        history = history[1:] + [current]
        x = [history[-3 - k][c] for k in range(dm.DELAYS) for c in range(dm.CHANNELS)]
        trace = {}
        try:
            band.update(x, (current[0], current[1]), lam, floor, sinv, trace)
        except dm.ModelCheckError as error:
            return "seed %d frame %d: %s" % (seed, t, error), t + 1, widened, lowest
        errors, margin = check_update(band, trace)
        if errors:
            return "seed %d frame %d: %s" % (seed, t, "; ".join(errors)), t + 1, widened, lowest
        widened += trace.get("m", trace["lam_l"]) != trace["lam_l"]
        lowest = min(lowest, margin)
    return None, frames, widened, lowest


SEARCH_CONFIGS = (
    # lambda, floor, frames, sequences in the full and the default run
    (LAMBDA_HALF, dm.DEFAULT_FLOOR, 300, 200, 4),
    (LAMBDA_HALF, FLOOR_SMALLEST, 300, 200, 4),
    (LAMBDA_FIFTEEN_SIXTEENTHS, dm.DEFAULT_FLOOR, 300, 200, 4),
    (LAMBDA_FIFTEEN_SIXTEENTHS, FLOOR_SMALLEST, 300, 200, 4),
    (dm.DEFAULT_LAMBDA, FLOOR_SMALLEST, 300, 200, 4),
    (dm.DEFAULT_LAMBDA, dm.DEFAULT_FLOOR, 1000, 100, 1),
)


def search(jobs):
    if SEARCH_JOBS > 1:
        from multiprocessing import Pool
        with Pool(SEARCH_JOBS) as pool:
            return pool.map(run_sequence, jobs, chunksize=1)
    return [run_sequence(job) for job in jobs]


def test_random_sequences():
    failures = []
    for n, (lam, floor, frames, full, default) in enumerate(SEARCH_CONFIGS):
        started = time.time()
        count = full if FULL_SEARCH else default
        jobs = [(1000 * n + seed, lam, floor, frames) for seed in range(count)]
        results = search(jobs)
        broken = [result[0] for result in results if result[0]]
        failures += broken
        print("  lambda %08x floor %08x: %d of %d sequences of %d frames broke a bound, gain margin in %d of %d "
              "updates, min Cholesky pivot ratio %.3g (%.0f s)"
              % (lam, floor, len(broken), count, frames, sum(r[2] for r in results), sum(r[1] for r in results),
                 min(r[3] for r in results), time.time() - started))
        for line in broken[:3]:
            print("    " + line)
    assert not failures, "%d sequences broke a bound, first %s" % (len(failures), failures[0])


def tone_frames(omega, gains, frames):
    """A steady tone in band 0 with a fixed gain and phase per channel, as 4 words a frame."""
    result = []
    for t in range(frames):
        rotation = cmath.exp(1j * omega * t)
        result.append([gen_cases.pack(gain * rotation) for gain in gains])
    return result


STEADY_INPUTS = (
    # lambda, floor, channel gains, tone frequency in radians a frame, frames in the default and the full run
    (dm.DEFAULT_LAMBDA, dm.DEFAULT_FLOOR, (0, 0, 0.5 + 0.5j, 0.5 + 0.5j), 0.0, 150, 2000),
    (LAMBDA_HALF, FLOOR_SMALLEST, (0, 0, 0.3 + 0.1j, -0.2 + 0.2j), 0.3, 150, 3000),
    (dm.DEFAULT_LAMBDA, dm.DEFAULT_FLOOR, (0.2, 0.12 + 0.05j, -0.1 + 0.1j, 0.05 - 0.08j), 0.3, 0, 9000),
)


def test_steady_excitation():
    # a direction excited on every update drives the condition number of P up until rounding breaks it
    failures = []
    for lam, floor, gains, omega, default, full in STEADY_INPUTS:
        frames = full if FULL_SEARCH else default
        if not frames:
            continue
        band, sinv = dm.Band(), frecip(lam)
        history = [[dm.COMPLEX_ZERO] * dm.CHANNELS] * dm.HISTORY_FRAMES
        lowest, failure = 1.0, None
        for t, words in enumerate(tone_frames(omega, gains, frames)):
            current = [dm.sample_to_complex(word) for word in words]
            history = history[1:] + [current]
            x = [history[-3 - k][c] for k in range(dm.DELAYS) for c in range(dm.CHANNELS)]
            trace = {}
            try:
                band.update(x, (current[0], current[1]), lam, floor, sinv, trace)
                errors, margin = check_update(band, trace)
            except dm.ModelCheckError as error:
                errors = [str(error)]
            if errors:
                failure = "lambda %08x floor %08x tone %g: frame %d: %s" % (lam, floor, omega, t, "; ".join(errors))
                break
            lowest = min(lowest, margin)
        print("  lambda %08x floor %08x tone %g, %d frames: %s" % (
            lam, floor, omega, frames, failure or "min Cholesky pivot ratio %.3g" % lowest))
        if failure:
            failures.append(failure)
    assert not failures, failures


def test_cases_current():
    for name in ("stalls", "framing", "regs", "singular"):
        _, text, _ = gen_cases.run_case(name)
        for file_name, content in text.items():
            with open(os.path.join(os.path.dirname(HERE), "tests", "cases_fix", name, file_name)) as handle:
                assert handle.read() == content, (name, file_name)


def main():
    global FULL_SEARCH
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    selected = [word for word in sys.argv[1:] if word != "--full"]
    FULL_SEARCH = FULL_SEARCH or "--full" in sys.argv[1:]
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
