"""Bit-exact reference model of the dereverberator.

Values are FP32 bit patterns and complex values are (re, im) tuples of them.
"""

import math
import struct
from collections import deque
from dataclasses import dataclass

import numpy

from fp32 import (ONE, ZERO, b2f, cadd, cmul, conj, f32_to_q15, fadd, fmax, fmul, frecip, neg,
                  q15_to_f32, scale)

BANDS = 32
CHANNELS = 4
DELAYS = 4
TAPS = CHANNELS * DELAYS
OUTPUTS = 2
FRAME_BEATS = BANDS * CHANNELS
HISTORY_FRAMES = 6

P0 = ONE
HALF = 0x3F000000
LIMIT = 2.0 ** 20
HOLD_THRESHOLD = 0x49000000  # 2^19
DIAGONAL_FLOOR = 0x35800000  # 2^-20
GAIN_MARGIN = 0x3B800000  # 2^-8
OFF_DIAGONAL_FACTOR = 0x3F7FF000  # 1 - 2^-12

DEFAULT_LAMBDA = 0x3F7F7CEE
DEFAULT_FLOOR = 0x35800000
LAMBDA_RANGE = (0x3F000000, 0x3F800000)
FLOOR_RANGE = (0x21800000, 0x40800000)

NEAR_ROWS = tuple(i for i in range(TAPS) if i % CHANNELS in (0, 2))
FAR_ROWS = tuple(i for i in range(TAPS) if i % CHANNELS in (1, 3))

# upper triangle storage, row by row
UPPER = tuple((i, j) for i in range(TAPS) for j in range(i, TAPS))
SLOT = {pair: n for n, pair in enumerate(UPPER)}
DIAGONAL = tuple(SLOT[i, i] for i in range(TAPS))
READ = tuple(tuple((SLOT[min(i, j), max(i, j)], i > j) for j in range(TAPS)) for i in range(TAPS))

COMPLEX_ZERO = (ZERO, ZERO)
RESET_P = tuple((P0, ZERO) if i == j else COMPLEX_ZERO for i, j in UPPER)
RESET_G = (tuple([COMPLEX_ZERO] * TAPS),) * OUTPUTS
NO_HOLD = (False,) * TAPS

_unpack_p = struct.Struct("<%df" % (2 * len(UPPER))).unpack
_pack_p = struct.Struct("<%dI" % (2 * len(UPPER))).pack


class ModelCheckError(AssertionError):
    pass


def legal_lambda(bits):
    return LAMBDA_RANGE[0] <= bits <= LAMBDA_RANGE[1]


def legal_floor(bits):
    return FLOOR_RANGE[0] <= bits <= FLOOR_RANGE[1]


def sample_to_complex(word):
    return (q15_to_f32(word & 0xFFFF), q15_to_f32((word >> 16) & 0xFFFF))


def complex_to_sample(z):
    return ((f32_to_q15(z[1]) & 0xFFFF) << 16) | (f32_to_q15(z[0]) & 0xFFFF)


def full_matrix(p):
    """Stored upper triangle as a 16x16 list of Python complex numbers."""
    matrix = [[0j] * TAPS for _ in range(TAPS)]
    for (i, j), (re, im) in zip(UPPER, p):
        value = complex(b2f(re), b2f(im))
        matrix[i][j] = value
        matrix[j][i] = value.conjugate()
    return matrix


ROWS = numpy.array([i for i, j in UPPER])
COLUMNS = numpy.array([j for i, j in UPPER])


def cholesky_margin(p, values=None):
    """Smallest pivot of a float64 Cholesky factorization, relative to its diagonal element.

    1.0 for a diagonal matrix, towards 0 as P nears singular, and <= 0 once it is not
    positive definite. values may give P already unpacked as floats (re, im, re, im, ...).
    """
    if values is None:
        values = _unpack_p(_pack_p(*(part for v in p for part in v)))
    parts = numpy.array(values)
    upper = parts[0::2] + 1j * parts[1::2]
    matrix = numpy.empty((TAPS, TAPS), complex)
    matrix[COLUMNS, ROWS] = upper.conjugate()
    matrix[ROWS, COLUMNS] = upper
    try:
        factor = numpy.linalg.cholesky(matrix)
    except numpy.linalg.LinAlgError:
        return _cholesky_margin_exact(p)
    margin = float(numpy.min(factor.diagonal().real ** 2 / matrix.diagonal().real))
    return min(margin, 1.0) if margin > 0.0 else _cholesky_margin_exact(p)


def _cholesky_margin_exact(p):
    # first non-positive pivot in plain Python, for the report of an indefinite P
    a = full_matrix(p)
    factor = [[0j] * TAPS for _ in range(TAPS)]
    margin = 1.0
    for j in range(TAPS):
        pivot = a[j][j].real - sum(abs(factor[j][m]) ** 2 for m in range(j))
        ratio = pivot / a[j][j].real
        margin = min(margin, ratio)
        if pivot <= 0.0:
            return margin
        root = math.sqrt(pivot)
        factor[j][j] = root
        for i in range(j + 1, TAPS):
            total = a[i][j] - sum(factor[i][m] * factor[j][m].conjugate() for m in range(j))
            factor[i][j] = total / root
    return margin


def element(p, i, j):
    slot, lower = READ[i][j]
    return conj(p[slot]) if lower else p[slot]


def row_scaling_errors(band, trace, sinv):
    """Off-diagonal elements of the last update that took the wrong scale factor.

    The factor is sinv * beta where neither row was held and beta otherwise.
    """
    hold = trace["hold_used"]
    k, u = trace["k"], trace["u"]
    sinv_beta = fmul(sinv, OFF_DIAGONAL_FACTOR)
    errors = []
    for (i, j), stored in zip(UPPER, band.p):
        if i == j:
            continue
        v = cadd(element(trace["p_before"], i, j), cmul((neg(k[i][0]), neg(k[i][1])), conj(u[j])))
        if stored != scale(v, OFF_DIAGONAL_FACTOR if hold[i] or hold[j] else sinv_beta):
            errors.append((i, j))
    return errors


class Band:
    """State of one band and its update."""

    __slots__ = ("p", "g", "hold", "pending", "largest", "margin", "cholesky", "widened")

    def __init__(self):
        self.reset()

    def reset(self):
        self.p = RESET_P
        self.g = RESET_G
        self.hold = NO_HOLD
        self.pending = True
        self.largest = 0.0
        self.margin = math.inf
        self.cholesky = 1.0
        self.widened = False

    @property
    def hold_mask(self):
        return sum(1 << i for i in range(TAPS) if self.hold[i])

    def diagonal(self):
        return [self.p[slot][0] for slot in DIAGONAL]

    def update(self, x, y, lam, floor, sinv, trace=None):
        """One update with 16 x values and y_0, y_1; returns (z_0, z_1)."""
        if self.pending:
            p, g, hold = RESET_P, RESET_G, NO_HOLD
        else:
            p, g, hold = self.p, self.g, self.hold

        # power weight
        (y0_re, y0_im), (y1_re, y1_im) = y
        power_0 = fadd(fmul(y0_re, y0_re), fmul(y0_im, y0_im))
        power_1 = fadd(fmul(y1_re, y1_re), fmul(y1_im, y1_im))
        weight = fmax(fmul(fadd(power_0, power_1), HALF), floor)
        lam_l = fmul(lam, weight)

        # u = P x
        u = []
        for row in READ:
            acc = COMPLEX_ZERO
            for (slot, lower), xj in zip(row, x):
                stored = p[slot]
                acc = cadd(acc, cmul(conj(stored) if lower else stored, xj))
            u.append(acc)

        # a priori errors
        e = []
        for d in range(OUTPUTS):
            acc = y[d]
            for (tap_re, tap_im), xj in zip(g[d], x):
                acc = cadd(acc, cmul((neg(tap_re), tap_im), xj))
            e.append(acc)

        # gain
        terms = [fadd(fmul(xi[0], ui[0]), fmul(xi[1], ui[1])) for xi, ui in zip(x, u)]
        partial = [fadd(fadd(fadd(terms[m], terms[m + 4]), terms[m + 8]), terms[m + 12])
                   for m in range(4)]
        rex = fmax(fadd(fadd(partial[0], partial[1]), fadd(partial[2], partial[3])), ZERO)
        m = fmax(lam_l, fmul(rex, GAIN_MARGIN))
        a = fadd(m, rex)
        r = frecip(a)
        k = [scale(ui, r) for ui in u]

        # taps
        g_new = tuple(tuple(cadd(tap, cmul(kj, conj(e[d]))) for tap, kj in zip(g[d], k))
                      for d in range(OUTPUTS))

        # inverse correlation, scaled by sinv only where neither row is held, off the diagonal also by beta
        minus_k = [(neg(re), neg(im)) for re, im in k]
        u_conj = [conj(uj) for uj in u]
        sinv_beta = fmul(sinv, OFF_DIAGONAL_FACTOR)
        p_new = []
        for (i, j), stored in zip(UPPER, p):
            v = cadd(stored, cmul(minus_k[i], u_conj[j]))
            if i == j:
                v = (fmax(fmul(v[0], ONE if hold[i] else sinv), DIAGONAL_FLOOR), ZERO)
            else:
                v = scale(v, OFF_DIAGONAL_FACTOR if hold[i] or hold[j] else sinv_beta)
            p_new.append(v)
        p_new = tuple(p_new)
        hold_new = tuple(p_new[slot][0] >= HOLD_THRESHOLD for slot in DIAGONAL)

        # output
        w = fmul(lam_l, r)
        z = (scale(e[0], w), scale(e[1], w))

        self._check(a, lam_l, p_new)
        self.widened = m != lam_l
        if trace is not None:
            trace.update(lam_l=lam_l, rex=rex, m=m, a=a, r=r, u=u, e=e, k=k, w=w,
                         hold_used=hold, p_before=p, g_before=g)

        self.p, self.g, self.hold, self.pending = p_new, g_new, hold_new, False
        return z

    def _check(self, a, lam_l, p_new):
        a_value, lam_l_value = b2f(a), b2f(lam_l)
        if not lam_l_value > 0.0:
            raise ModelCheckError("lambda * L = %r is not positive" % lam_l_value)
        if not a_value >= lam_l_value:
            raise ModelCheckError("a = %r is below lambda * L = %r" % (a_value, lam_l_value))
        values = _unpack_p(_pack_p(*(part for v in p_new for part in v)))
        largest = 0.0
        for n in range(0, len(values), 2):
            re, im = values[n], values[n + 1]
            modulus = math.hypot(re, im)
            if abs(re) > LIMIT or abs(im) > LIMIT or modulus > LIMIT:
                i, j = UPPER[n // 2]
                raise ModelCheckError("|P[%d][%d]| = %r exceeds C" % (i, j, modulus))
            largest = max(largest, modulus)
        floor = b2f(DIAGONAL_FLOOR)
        for i, slot in enumerate(DIAGONAL):
            if not values[2 * slot] >= floor:
                raise ModelCheckError("P[%d][%d] = %r is below D" % (i, i, values[2 * slot]))
        cholesky = cholesky_margin(p_new, values)
        if not cholesky > 0.0:
            raise ModelCheckError("P is not positive definite, Cholesky pivot ratio %r" % cholesky)
        self.largest = largest
        self.margin = a_value / lam_l_value
        self.cholesky = cholesky


@dataclass
class FrameReport:
    index: int
    hold_masks: list
    largest: float
    margin: float
    cholesky: float = None
    widened: int = 0

    @property
    def held_bands(self):
        return sum(1 for mask in self.hold_masks if mask)

    @property
    def held_rows(self):
        return sum(bin(mask).count("1") for mask in self.hold_masks)


class Dereverb:
    """All 32 bands with their six-frame history."""

    def __init__(self, cholesky=False, trace_band=None):
        self.cholesky = cholesky
        self.trace_band = trace_band
        self.trace = None
        self.z = []
        self.reports = []
        self.core_reset()

    def core_reset(self):
        self.bands = [Band() for _ in range(BANDS)]
        zero_frame = (COMPLEX_ZERO,) * FRAME_BEATS
        self.history = deque([zero_frame] * HISTORY_FRAMES, maxlen=HISTORY_FRAMES)
        self.frame_index = 0

    def process_frame(self, samples, lam=DEFAULT_LAMBDA, floor=DEFAULT_FLOOR, band_reset=0):
        """One frame of 128 input words; returns its 64 output words."""
        if len(samples) != FRAME_BEATS:
            raise ValueError("a frame has %d samples" % FRAME_BEATS)
        if not legal_lambda(lam) or not legal_floor(floor):
            raise ValueError("illegal configuration %08x %08x" % (lam, floor))

        # configuration snapshot
        sinv = frecip(lam)
        for b in range(BANDS):
            if band_reset >> b & 1:
                self.bands[b].pending = True

        frame = tuple(sample_to_complex(word) for word in samples)
        self.history.append(frame)
        words = []
        self.z = []
        cholesky = 1.0 if self.cholesky else None
        for b, band in enumerate(self.bands):
            base = CHANNELS * b
            x = [self.history[-3 - k][base + c] for k in range(DELAYS) for c in range(CHANNELS)]
            y = (frame[base], frame[base + 1])
            trace = {"sinv": sinv} if b == self.trace_band else None
            z0, z1 = band.update(x, y, lam, floor, sinv, trace)
            if trace is not None:
                self.trace = trace
            words += [complex_to_sample(z0), complex_to_sample(z1)]
            self.z += [z0, z1]
            if self.cholesky:
                cholesky = min(cholesky, band.cholesky)

        self.reports.append(FrameReport(
            index=self.frame_index,
            hold_masks=[band.hold_mask for band in self.bands],
            largest=max(band.largest for band in self.bands),
            margin=min(band.margin for band in self.bands),
            cholesky=cholesky,
            widened=sum(1 for band in self.bands if band.widened)))
        self.frame_index += 1
        return words


@dataclass
class Frame:
    samples: list
    taken: int
    beats: int
    error: bool


def split_frames(beats):
    """Cut a stream of (tlast, tdata) beats into frames.

    A frame ends at its 128th beat or at tlast. Missing samples of an early frame are
    zero. After a 128th beat without tlast the beats up to and including the next
    tlast are dropped and counted with that frame.
    """
    frames = []
    current = []
    dropping = False
    for tlast, data in beats:
        if dropping:
            frames[-1].beats += 1
            dropping = not tlast
            continue
        current.append(data)
        if tlast or len(current) == FRAME_BEATS:
            taken = len(current)
            error = not (tlast and taken == FRAME_BEATS)
            samples = current + [0] * (FRAME_BEATS - taken)
            frames.append(Frame(samples, taken, taken, error))
            dropping = not tlast
            current = []
    if current:
        raise ValueError("stream ends inside a frame after %d beats" % len(current))
    return frames
