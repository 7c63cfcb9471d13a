import numpy as np

import fft

SAMPLE_MAX = 2047
SAMPLE_MIN = -2048


def product_input(w, target, scale, part, low=SAMPLE_MIN, high=SAMPLE_MAX):
    """A value z = scale * c, c a pair of integers from low to high, whose product with w has the given part
    ('re' or 'im') at target and the other part small."""
    wr, wi = w
    best = None
    for cr in range(low, high + 1):
        # solve rnd(scale (cr wr - ci wi), 14) or rnd(scale (cr wi + ci wr), 14) for ci around the exact value
        if part == "re":
            centre = (scale * cr * wr - target * (1 << fft.TWIDDLE_SHIFT)) / (scale * wi)
        else:
            centre = (target * (1 << fft.TWIDDLE_SHIFT) - scale * cr * wi) / (scale * wr)
        for ci in range(int(centre) - 2, int(centre) + 3):
            if not low <= ci <= high:
                continue
            real = fft.rnd(scale * (cr * wr - ci * wi), fft.TWIDDLE_SHIFT)
            imag = fft.rnd(scale * (cr * wi + ci * wr), fft.TWIDDLE_SHIFT)
            value, other = (real, imag) if part == "re" else (imag, real)
            if value == target and (best is None or abs(other) < best[0]):
                best = (abs(other), cr, ci)
    return best[1], best[2]


def split(value, parts):
    """parts samples that add up to value."""
    base = value // parts
    samples = [base] * parts
    samples[-1] += value - base * parts
    return samples


def stage_2_rotated(values):
    """Lane input whose stage 2 puts 16 c[n] through the twiddles of sub-block 2 (W64^2n), n = 0 .. 15, and passes
    nothing else. values maps n to the 12-bit pair c[n]."""
    lane = np.zeros((256, 2), dtype=np.int64)
    for n, c in values.items():
        for quarter, sign in enumerate((1, -1, 1, -1)):
            for copy in range(4):
                lane[n + 16 * quarter + 64 * copy] = (sign * c[0], sign * c[1])
    return lane


def stage_3_first(part):
    """Stage 3 BF-I: twiddle products 2^15 - 1 and -2^15, eight words apart, form a difference of 2^16 - 1."""
    high = product_input(fft.twiddle(4, 64), 32767, 16, part)
    low = product_input(fft.twiddle(20, 64), -32768, 16, part)
    return stage_2_rotated({2: high, 10: low})


def stage_3_second(part):
    """Stage 3 BF-II: two BF-I sums of 2^15 - 1 and of -2^15 four words apart."""
    values = {}
    for n, target in ((1, 32767), (9, 32767), (5, -32768), (13, -32768)):
        values[n] = product_input(fft.twiddle(2 * n, 64), target, 16, part)
    return stage_2_rotated(values)


def stage_4_first(part):
    """Stage 4 BF-I: stage 3 products 2^15 - 1 and -2^15 two words apart, from exact sums of a lane input that
    repeats every 16 samples."""
    high = product_input(fft.twiddle(2, 16), 32767, 1, part, 16 * SAMPLE_MIN, 16 * SAMPLE_MAX)
    low = product_input(fft.twiddle(6, 16), -32768, 1, part, 16 * SAMPLE_MIN, 16 * SAMPLE_MAX)
    lane = np.zeros((256, 2), dtype=np.int64)
    for n, value in ((1, high), (9, high), (5, (-high[0], -high[1])), (13, (-high[0], -high[1])),
                     (3, low), (11, low), (7, (-low[0], -low[1])), (15, (-low[0], -low[1]))):
        for part in range(2):
            lane[n::16, part] = split(value[part], 16)
    return lane


LANE_CASES = {
    "stage 3 BF-I": stage_3_first,
    "stage 3 BF-II": stage_3_second,
    "stage 4 BF-I": stage_4_first,
}


def halving_frame(case, lane="E", part="re"):
    """IF-A and IF-B samples of a frame that saturates the named halving butterfly of one lane in one part, and
    nothing else.

    A halved difference clips only for inputs 2^15 - 1 and -2^15, so each frame is built backwards from the
    butterfly: lane inputs that repeat every 16 or 64 samples pass the first stages as exact sums, and the one
    twiddle product ahead of the butterfly lands on the extreme value exactly, without clipping itself.
    """
    samples = LANE_CASES[case](part)
    assert samples.min() >= SAMPLE_MIN and samples.max() <= SAMPLE_MAX
    a = np.zeros(512, dtype=np.int64)
    b = np.zeros(512, dtype=np.int64)
    first = 0 if lane == "E" else 1
    a[first::2] = samples[:, 0]
    b[first::2] = samples[:, 1]
    return a, b
