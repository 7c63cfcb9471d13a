import math

TWIDDLE_ONE = 16384
TWIDDLE_SHIFT = 14
LANE_POINTS = 256
FRAME_CYCLES = 256

# Butterfly widths and scaling of each lane stage, as (input width, scale) for BF-I and BF-II
LANE_STAGES = [
    (256, (12, 0), (13, 0)),
    (64, (14, 0), (15, 0)),
    (16, (16, 1), (16, 1)),
    (4, (16, 1), (16, 1)),
]
CROSS_WIDTH = 16
STAGE_OF_SPAN = {256: 1, 64: 2, 16: 3, 4: 4}


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle(exponent, points):
    """W_points^exponent as the integer pair (wr, wi) in units of 1/16384."""
    theta = 2 * math.pi * exponent / points
    return (round_half_away(TWIDDLE_ONE * math.cos(theta)), round_half_away(-TWIDDLE_ONE * math.sin(theta)))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def lane_twiddle_exponent(position, span):
    """Exponent of W_span applied to the BF-II output at this position within a block of span points."""
    quarter = span // 4
    k1 = position // (span // 2)
    k2 = (position // quarter) % 2
    n3 = position % quarter
    return n3 * (k1 + 2 * k2)


def cross_twiddle(position):
    return twiddle(bitrev(position, 8), 512)


def note_saturation(sites, place, kind, values, width):
    """Adds (place, kind, part, 'high' or 'low') to sites for each part of values outside the width."""
    if sites is None:
        return
    top = (1 << (width - 1)) - 1
    for part, value in zip(("re", "im"), values):
        if value > top:
            sites.add((place, kind, part, "high"))
        elif value < -top - 1:
            sites.add((place, kind, part, "low"))


def twiddle_product(z, w, width, sites=None, place="product"):
    zr, zi = z
    wr, wi = w
    real = rnd(zr * wr - zi * wi, TWIDDLE_SHIFT)
    imag = rnd(zr * wi + zi * wr, TWIDDLE_SHIFT)
    note_saturation(sites, place, "product", (real, imag), width)
    return (sat(real, width), sat(imag, width))


def butterfly(a, b, width, scale, sites=None, place="butterfly"):
    """Sum and difference of two values of the given width, with rnd(., 1) and sat(., 16) when scaled."""
    total = (a[0] + b[0], a[1] + b[1])
    difference = (a[0] - b[0], a[1] - b[1])
    if scale:
        total = tuple(rnd(part, 1) for part in total)
        difference = tuple(rnd(part, 1) for part in difference)
        note_saturation(sites, place, "halving", total, width)
        note_saturation(sites, place, "halving", difference, width)
        total = tuple(sat(part, width) for part in total)
        difference = tuple(sat(part, width) for part in difference)
    return total, difference


def minus_j(z, width, sites=None, place="butterfly"):
    note_saturation(sites, place, "negation", (0, -z[0]), width)
    return (z[1], sat(-z[0], width))


def lane_stage(block, bf1, bf2, last, sites=None, place="lane"):
    span = len(block)
    half = span // 2
    quarter = span // 4
    width1, scale1 = bf1
    width2, scale2 = bf2
    out1 = width1 + 1 - scale1
    out2 = width2 + 1 - scale2
    place = f"{place} stage {STAGE_OF_SPAN.get(span, span)}"

    # BF-I and the trivial factor
    u = {}
    for n2 in range(2):
        for n3 in range(quarter):
            first = block[quarter * n2 + n3]
            second = block[half + quarter * n2 + n3]
            total, difference = butterfly(first, second, width1, scale1, sites, f"{place} BF-I")
            u[n2, n3, 0] = total
            u[n2, n3, 1] = minus_j(difference, out1, sites, f"{place} BF-I") if n2 == 1 else difference

    # BF-II and the twiddle, in SDF output order
    output = []
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(quarter):
                total, difference = butterfly(u[0, n3, k1], u[1, n3, k1], width2, scale2, sites, f"{place} BF-II")
                value = difference if k2 else total
                if not last:
                    exponent = lane_twiddle_exponent(half * k1 + quarter * k2 + n3, span)
                    value = twiddle_product(value, twiddle(exponent, span), out2, sites, place)
                output.append(value)
    return output


def lane_fft(samples, sites=None, place="lane"):
    """One 256-point lane: samples in natural order, bins in SDF output order (bin bitrev8(p) at position p)."""
    stream = [tuple(sample) for sample in samples]
    for index, (span, bf1, bf2) in enumerate(LANE_STAGES):
        last = index == len(LANE_STAGES) - 1
        stream = [value for start in range(0, LANE_POINTS, span)
                  for value in lane_stage(stream[start:start + span], bf1, bf2, last, sites, place)]
    return stream


def fft512_frame(a, b, sites=None):
    """One frame of 512 samples of IF-A (a) and IF-B (b), returned in output order.

    Each entry is (k, Re X[k], Im X[k], Re X[k+256], Im X[k+256]) for output positions p = 0 .. 255. A set given
    as sites collects the saturations of the frame as (place, kind, part, sign): place 'lane E stage s', 'lane O
    stage s' or 'cross', kind 'product', 'halving' or 'negation'. The frame carries the FFT's saturation mark when
    the set is not empty.
    """
    assert len(a) == 512 and len(b) == 512
    even = lane_fft([(int(a[2 * m]), int(b[2 * m])) for m in range(FRAME_CYCLES)], sites, "lane E")
    odd = lane_fft([(int(a[2 * m + 1]), int(b[2 * m + 1])) for m in range(FRAME_CYCLES)], sites, "lane O")
    output = []
    for position in range(FRAME_CYCLES):
        product = twiddle_product(odd[position], cross_twiddle(position), CROSS_WIDTH, sites, "cross")
        low, high = butterfly(even[position], product, CROSS_WIDTH, 1, sites, "cross")
        output.append((bitrev(position, 8), low[0], low[1], high[0], high[1]))
    return output
