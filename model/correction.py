from dataclasses import dataclass
from fractions import Fraction

import numpy as np

COEF_MAX = 32767
COEF_MIN = -32768


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return np.clip(value, -top - 1, top) if isinstance(value, np.ndarray) else max(-top - 1, min(top, value))


def round_half_away(value):
    magnitude = int(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def differentiator_taps(taps=11):
    """Taps h1[0..H] and h2[0..H] of the two fixed FIRs, scaled by 64."""
    half = (taps - 1) // 2
    first = [0] + [round_half_away(Fraction(64 * (-1) ** m, m)) for m in range(1, half + 1)]
    second = [0] + [round_half_away(Fraction(128 * (-1) ** (m + 1), m * m)) for m in range(1, half + 1)]
    second[0] = -2 * sum(second[1:])
    return first, second


class Timing:
    """Cycle offsets of the hardware, counted from the cycle in which pair k is at the unit's inputs.

    The gain path takes three register stages (offset, product, round), the centre pair then waits until the
    window's last pair has arrived, the FIRs take two stages, the products one and the final sum one. The
    coefficient registers drive the product stage directly, so a step is used by the products formed in the
    next cycle. Each estimator takes three stages (notch, squares, difference) before its integrator, and the
    skew term waits one pair more for n0[k+1].
    """

    def __init__(self, taps=11):
        half = (taps - 1) // 2
        self.ahead = (half + 1) // 2          # pairs after the centre pair in the FIR window
        self.behind = half // 2               # pairs before it
        self.product = 5 + self.ahead         # products of pair k are formed in cycle k + product
        self.latency = 7 + self.ahead         # y0[k], y1[k] at the outputs in cycle k + latency
        self.bandwidth_term = self.latency + 3
        self.skew_term = self.latency + 4


class Estimator:
    def __init__(self):
        self.acc = 0
        self.hi = False
        self.lo = False
        self.decided_step = 0
        self.coef = 0

    def advance(self, valid, term, enable, threshold, step, write):
        """One cycle. A step is decided against the threshold in one valid cycle and made in the next one, with
        the step register of the deciding cycle."""
        coef = self.coef
        if not enable:
            self.acc = 0
            self.hi = False
            self.lo = False
        elif valid:
            step_now = self.hi or self.lo
            if self.hi:
                coef = min(coef + self.decided_step, COEF_MAX)
            elif self.lo:
                coef = max(coef - self.decided_step, COEF_MIN)
            acc = self.acc
            self.acc = term if step_now else acc + term
            self.hi = not step_now and acc > threshold
            self.lo = not step_now and acc < -threshold
        if valid:
            self.decided_step = step
        if write is not None:
            coef = write
        self.coef = coef


@dataclass
class Result:
    y0: np.ndarray            # pairs 0 .. K-1, where K = pairs - timing.ahead
    y1: np.ndarray            # exact from pair timing.behind on, earlier pairs assume zero samples before reset
    real: np.ndarray          # real flag at the outputs, cleared for the first timing.behind pairs after reset
    coef_bw: np.ndarray       # coefficient held in cycle n, n = 0 .. cycles
    coef_skew: np.ndarray
    coef_bw_used: np.ndarray  # coefficient that formed the products of pair k
    coef_skew_used: np.ndarray
    d1: np.ndarray            # differentiator outputs of pair k
    d2: np.ndarray
    timing: Timing
    saturated: np.ndarray     # v0, v1 or y1 of pair k clipped
    clipped: np.ndarray       # the unit's saturation mark of pair k: saturated and real


def frame_marks(clipped, start):
    """Bit 3 of the unit's frame information at each output pair: the marks since the last frame start, that
    pair's own included. Pairs before the first start take the marks since the reset."""
    marks = np.zeros(len(clipped), dtype=bool)
    running = False
    for k, (mark, first) in enumerate(zip(clipped, start)):
        running = bool(mark) or (running and not first)
        marks[k] = running
    return marks


def per_cycle(value, cycles):
    values = np.asarray(value, dtype=np.int64)
    if values.ndim == 0:
        return np.full(cycles, int(values), dtype=np.int64)
    if len(values) >= cycles:
        return values[:cycles]
    return np.concatenate([values, np.full(cycles - len(values), values[-1], dtype=np.int64)])


class Correction:
    """Bit-exact model of tiadc_correct with its two mismatch_est units closing the loop.

    Cycle 0 is the first cycle after reset, with pair 0 at the inputs, and pair n arrives in cycle n. Register
    values are scalars or per-cycle arrays (the offsets and gains are taken in the pair's arrival cycle, the
    estimator registers in the integrating cycle). Coefficient writes are dictionaries from cycle to value.
    """

    def __init__(self, taps=11):
        self.taps = taps
        self.half = (taps - 1) // 2
        self.h1, self.h2 = differentiator_taps(taps)
        self.timing = Timing(taps)

    def gain_offset(self, x, gain, offset):
        u = 16 * x - offset
        return sat(rnd(u * gain, 14), 12)

    def gain_clipped(self, x, gain, offset):
        level = rnd((16 * x - offset) * gain, 14)
        return (level > 2047) | (level < -2048)

    def run(self, x0, x1, real, gain0=16384, gain1=16384, offset0=0, offset1=0, threshold=0, step=0,
            enable_bw=1, enable_skew=1, writes_bw=None, writes_skew=None):
        timing = self.timing
        x0 = np.asarray(x0, dtype=np.int64)
        x1 = np.asarray(x1, dtype=np.int64)
        pairs = len(x0)
        count = pairs - timing.ahead
        cycles = count + timing.product
        writes_bw = writes_bw or {}
        writes_skew = writes_skew or {}

        # GAIN AND OFFSET
        gains = per_cycle(gain0, pairs), per_cycle(gain1, pairs)
        offsets = per_cycle(offset0, pairs), per_cycle(offset1, pairs)
        v0 = self.gain_offset(x0, gains[0], offsets[0])
        v1 = self.gain_offset(x1, gains[1], offsets[1])
        saturated = (self.gain_clipped(x0, gains[0], offsets[0]) | self.gain_clipped(x1, gains[1], offsets[1]))[:count]

        # DIFFERENTIATORS
        # Samples before reset are taken as zero, so the first timing.behind pairs of y1 are not exact
        lead = 2 * timing.behind
        z = np.zeros(lead + 2 * pairs, dtype=np.int64)
        z[lead::2] = v0
        z[lead + 1::2] = v1
        centre = lead + 1 + 2 * np.arange(count)
        d1 = np.zeros(count, dtype=np.int64)
        d2 = self.h2[0] * z[centre]
        for m in range(1, self.half + 1):
            d1 += self.h1[m] * (z[centre - m] - z[centre + m])
            d2 += self.h2[m] * (z[centre - m] + z[centre + m])

        # REAL FLAGS
        # The hardware clears the flags of the first pairs after reset, whose FIR window reaches back before it
        flags = np.asarray(real, dtype=bool)[:count].copy()
        flags[:timing.behind] = False

        # LOOP
        enable_bw = per_cycle(enable_bw, cycles)
        enable_skew = per_cycle(enable_skew, cycles)
        threshold = per_cycle(threshold, cycles)
        step = per_cycle(step, cycles)
        y0 = v0[:count].tolist()
        y1 = [0] * count
        saturated = saturated.tolist()
        v1_list = v1.tolist()
        d1_list = d1.tolist()
        d2_list = d2.tolist()
        flag_list = flags.tolist()
        bandwidth = Estimator()
        skew = Estimator()
        history_bw = [0] * (cycles + 1)
        history_skew = [0] * (cycles + 1)
        for n in range(cycles):
            history_bw[n] = bandwidth.coef
            history_skew[n] = skew.coef

            k = n - timing.product
            if 0 <= k < count:
                correction = rnd(bandwidth.coef * d2_list[k] + skew.coef * d1_list[k], 21)
                y1[k] = sat(v1_list[k] - correction, 12)
                saturated[k] = saturated[k] or y1[k] != v1_list[k] - correction

            k = n - timing.bandwidth_term
            valid = 1 <= k < count and flag_list[k - 1] and flag_list[k]
            term = 0
            if valid:
                n0 = y0[k] + y0[k - 1]
                n1 = y1[k] + y1[k - 1]
                term = n0 * n0 - n1 * n1
            bandwidth.advance(valid, term, enable_bw[n], int(threshold[n]), int(step[n]), writes_bw.get(n))

            k = n - timing.skew_term
            valid = 1 <= k < count - 1 and flag_list[k - 1] and flag_list[k] and flag_list[k + 1]
            term = 0
            if valid:
                n0 = y0[k] + y0[k - 1]
                n1 = y1[k] + y1[k - 1]
                n0_next = y0[k + 1] + y0[k]
                p = n1 - n0
                q = n0_next - n1
                term = p * p - q * q
            skew.advance(valid, term, enable_skew[n], int(threshold[n]), int(step[n]), writes_skew.get(n))
        history_bw[cycles] = bandwidth.coef
        history_skew[cycles] = skew.coef

        history_bw = np.array(history_bw, dtype=np.int64)
        history_skew = np.array(history_skew, dtype=np.int64)
        used = np.arange(count) + timing.product
        saturated = np.array(saturated, dtype=bool)
        return Result(
            y0=np.array(y0, dtype=np.int64),
            y1=np.array(y1, dtype=np.int64),
            real=flags,
            coef_bw=history_bw,
            coef_skew=history_skew,
            coef_bw_used=history_bw[used],
            coef_skew_used=history_skew[used],
            d1=d1,
            d2=d2,
            timing=timing,
            saturated=saturated,
            clipped=saturated & flags,
        )
