import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import backend  # noqa: E402
import fft  # noqa: E402
from correction import Correction  # noqa: E402
from saturation_frames import LANE_CASES, halving_frame  # noqa: E402

FULL_SCALE = 128.0                 # amplitude of a 0 dBFS sine at the 8-bit ADC, in LSB
SINE_RMS = FULL_SCALE / np.sqrt(2)
CHUNK = 1024                       # frames computed together
SITES = ["correction", "stage 1 product", "stage 2 product", "stage 3 product", "halving", "cross product",
         "real split", "separation sum"]

# Unit weights in the phase that adds the two IFs of a quadrature tone in both sidebands, the worst case for the sums
WEIGHT_UPPER = (0, 16384)
WEIGHT_LOWER = (0, -16384)


# BIT-EXACT ARITHMETIC ON MANY FRAMES
# The same steps as fft.py and backend.py, on arrays whose first axis is the frame; counts[site] gets the number of
# operations per frame that saturate there.

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    return np.clip(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def count(counts, site, parts, width):
    over = np.zeros(parts[0].shape, dtype=bool)
    for part in parts:
        over |= (part > (1 << (width - 1)) - 1) | (part < -(1 << (width - 1)))
    counts[site] = counts.get(site, 0) + over.reshape(len(over), -1).sum(axis=1)


def product(z, w, width, counts, site):
    real = rnd(z[0] * w[0] - z[1] * w[1], fft.TWIDDLE_SHIFT)
    imag = rnd(z[0] * w[1] + z[1] * w[0], fft.TWIDDLE_SHIFT)
    count(counts, site, (real, imag), width)
    return sat(real, width), sat(imag, width)


def butterfly(a, b, width, scale, counts):
    total = (a[0] + b[0], a[1] + b[1])
    difference = (a[0] - b[0], a[1] - b[1])
    if scale:
        total = (rnd(total[0], 1), rnd(total[1], 1))
        difference = (rnd(difference[0], 1), rnd(difference[1], 1))
        count(counts, "halving", total + difference, width)
        total = (sat(total[0], width), sat(total[1], width))
        difference = (sat(difference[0], width), sat(difference[1], width))
    return total, difference


def lane(z, counts):
    frames = len(z[0])
    for index, (span, bf1, bf2) in enumerate(fft.LANE_STAGES):
        half = span // 2
        quarter = span // 4
        blocks = [part.reshape(frames, -1, span) for part in z]
        out = [np.empty_like(blocks[0]), np.empty_like(blocks[1])]
        u = {}
        for n2 in range(2):
            first = [part[:, :, quarter * n2:quarter * (n2 + 1)] for part in blocks]
            second = [part[:, :, half + quarter * n2:half + quarter * (n2 + 1)] for part in blocks]
            u[n2, 0], difference = butterfly(first, second, bf1[0], bf1[1], counts)
            if n2 == 1:
                # the -j factor never clips, so it is a plain swap and negation here
                difference = (difference[1], -difference[0])
            u[n2, 1] = difference
        for k1 in range(2):
            total, difference = butterfly(u[0, k1], u[1, k1], bf2[0], bf2[1], counts)
            for k2, value in ((0, total), (1, difference)):
                if index < len(fft.LANE_STAGES) - 1:
                    w = np.array([fft.twiddle(n3 * (k1 + 2 * k2), span) for n3 in range(quarter)]).T
                    value = product(value, w, bf2[0] + 1 - bf2[1], counts, f"stage {index + 1} product")
                position = slice(half * k1 + quarter * k2, half * k1 + quarter * (k2 + 1))
                out[0][:, :, position] = value[0]
                out[1][:, :, position] = value[1]
        z = [part.reshape(frames, -1) for part in out]
    return z


def back_end(a, b, counts):
    """Corrected samples a and b (frames x 512) to the separation sums; returns USB and LSB by bin."""
    even = lane([a[:, 0::2], b[:, 0::2]], counts)
    odd = lane([a[:, 1::2], b[:, 1::2]], counts)
    w = np.array([fft.cross_twiddle(p) for p in range(256)]).T
    twisted = product(odd, w, fft.CROSS_WIDTH, counts, "cross product")
    low, high = butterfly(even, twisted, fft.CROSS_WIDTH, 1, counts)
    order = np.argsort([fft.bitrev(p, 8) for p in range(256)])
    x = [part[:, order] for part in low]
    x_high = [part[:, order] for part in high]

    # real split: Y is X[0] for bin 0 and X[512 - k] otherwise
    partner = np.array([0] + [256 - k for k in range(1, 256)])
    y = [part[:, partner] for part in x_high]
    y[0][:, 0] = x[0][:, 0]
    y[1][:, 0] = x[1][:, 0]
    parts = [rnd(x[0] + y[0], 1), rnd(x[1] - y[1], 1), rnd(x[1] + y[1], 1), rnd(y[0] - x[0], 1)]
    count(counts, "real split", parts, 16)
    spectrum_a = (sat(parts[0], 16), sat(parts[1], 16))
    spectrum_b = (sat(parts[2], 16), sat(parts[3], 16))

    # separation
    sums = []
    for weight, z, x_value in ((WEIGHT_UPPER, spectrum_b, spectrum_a), (WEIGHT_LOWER, spectrum_a, spectrum_b)):
        real = rnd(weight[0] * z[0] - weight[1] * z[1], 14) + x_value[0]
        imag = rnd(weight[0] * z[1] + weight[1] * z[0], 14) + x_value[1]
        count(counts, "separation sum", (real, imag), 16)
        sums.append((sat(real, 16), sat(imag, 16)))
    return sums


def corrected(samples):
    """The correction at unity gain, zero offset and coefficients, which is 16 x exactly and never clips."""
    return 16 * samples


def run(a, b):
    """Saturation counts per frame and site for ADC samples a and b (frames x 512)."""
    counts = {site: [] for site in SITES}
    for start in range(0, len(a), CHUNK):
        part = {site: np.zeros(len(a[start:start + CHUNK]), dtype=np.int64) for site in SITES}
        back_end(corrected(a[start:start + CHUNK]), corrected(b[start:start + CHUNK]), part)
        for site in SITES:
            counts[site].append(part[site])
    return {site: np.concatenate(values) for site, values in counts.items()}


# CHECK AGAINST THE MODEL

def site_of(place, kind):
    """This script's name of a place that fft.py notes, such as 'lane E stage 1' and 'product'."""
    if kind == "halving":
        return "halving"
    if place == "cross":
        return "cross product"
    return place.split(" ", 2)[2] + " product"


def check_against_model():
    rng = np.random.default_rng(3)
    frames = [halving_frame(case, lane_name, part)
              for case in LANE_CASES for lane_name in "EO" for part in ("re", "im")]
    angle = 2 * np.pi * 37 * np.arange(512) / 512 + 0.3
    frames.append((np.where(np.cos(angle) >= 0, 2047, -2048), np.where(np.sin(angle) >= 0, 2047, -2048)))
    frames += [(rng.integers(-2048, 2048, 512), rng.integers(-2048, 2048, 512)) for _ in range(3)]
    frames += [(rng.choice([-2048, 2047], 512), rng.choice([-2048, 2047], 512)) for _ in range(3)]
    words = [backend.weight_word(WEIGHT_UPPER, WEIGHT_LOWER)] * 256
    for a, b in frames:
        counts = {}
        usb, lsb = back_end(np.array([a]), np.array([b]), counts)
        sites = set()
        output = fft.fft512_frame(a, b, sites)
        spectrum_a, spectrum_b = backend.real_split(backend.fft_pairs(output))
        sums = set()
        model_usb, model_lsb = backend.separate(spectrum_a, spectrum_b, words, sums)
        assert [(int(r), int(i)) for r, i in zip(usb[0][0], usb[1][0])] == model_usb
        assert [(int(r), int(i)) for r, i in zip(lsb[0][0], lsb[1][0])] == model_lsb
        found = {site for site in SITES if np.any(counts.get(site, 0))} - {"real split"}
        expected = {site_of(place, kind) for place, kind, _, _ in sites} | ({"separation sum"} if sums else set())
        assert found == expected, (found, expected)

    # unity gain and zero coefficients pass 16 x
    x = np.arange(-128, 128)
    result = Correction(9).run(x, x[::-1], np.ones(256), enable_bw=0, enable_skew=0)
    assert np.array_equal(result.y0, 16 * x[:len(result.y0)]) and not np.any(result.saturated)


# STIMULUS

def adc(wave):
    return np.clip(np.round(wave), -128, 127).astype(np.int64)


def tone_onsets(levels, bins, phases, offset):
    """Lowest level in dBFS at which each site saturates, over tones at the given bins (cycles per 512 samples) and
    phases, with IF-B offset radians ahead of IF-A."""
    n = np.arange(512)
    amplitude = FULL_SCALE * 10 ** (np.asarray(levels)[:, None] / 20)
    onset = {site: None for site in SITES}
    for frequency in bins:
        for phase in phases:
            angle = 2 * np.pi * frequency * n / 512 + phase
            counts = run(adc(amplitude * np.cos(angle)), adc(amplitude * np.cos(angle + offset)))
            for site, values in counts.items():
                hits = np.nonzero(values)[0]
                if len(hits) and (onset[site] is None or levels[hits[0]] < onset[site]):
                    onset[site] = levels[hits[0]]
    return onset


def noise_rates(level, frames, seed):
    """Saturations per frame at each site for independent Gaussian noise on the two IFs at level dBFS rms."""
    rng = np.random.default_rng(seed)
    sigma = SINE_RMS * 10 ** (level / 20)
    counts = run(adc(sigma * rng.normal(size=(frames, 512))), adc(sigma * rng.normal(size=(frames, 512))))
    return {site: float(np.mean(values)) for site, values in counts.items()}


def crossing(points, target):
    """Level at which the rate first reaches target, interpolated in log rate; points is [(level, rate)]."""
    for (low, rate_low), (high, rate_high) in zip(points, points[1:]):
        if rate_high >= target > rate_low:
            if rate_low == 0:
                return high
            return low + (high - low) * np.log(target / rate_low) / np.log(rate_high / rate_low)
    return None


def lowest_clipping_gain(sample):
    """Smallest gain in Q2.14 at which the gain stage clips a sample at zero offset."""
    gains = np.arange(16384, 32768)
    return int(gains[np.argmax(Correction(9).gain_clipped(np.full(len(gains), sample), gains, 0))])


def describe(level):
    return "not reached" if level is None else f"{level + 0.0:+.2f} dBFS"


def main():
    parser = argparse.ArgumentParser(description="Input levels at which the data path starts to saturate.")
    parser.add_argument("--frames", type=int, default=10000, help="noise frames per level")
    options = parser.parse_args()

    check_against_model()
    print("0 dBFS is a sine of amplitude 128 LSB at the 8-bit ADC. The correction runs at unity gain with zero")
    print("offsets and coefficients, where it passes 16 x and never clips. Its gain stage clips a sample of -128")
    print(f"from a gain of {lowest_clipping_gain(-128)}/16384 and one of +127 from {lowest_clipping_gain(127)}/16384.")
    phases = np.linspace(0, np.pi / 2, 4, endpoint=False)
    levels = np.round(np.arange(-6.0, 3.0 + 1e-9, 0.02), 2)

    # QUADRATURE TONE
    # IF-B is sin, a quarter period behind IF-A, so the frame holds one complex exponential
    bins = [37, 72, 100, 130, 166, 181]
    aligned = tone_onsets(levels, bins, phases, -np.pi / 2)
    between = tone_onsets(levels, [f + 0.5 for f in bins], phases, -np.pi / 2)
    print("Quadrature tone (IF-A cos, IF-B sin), lowest level that saturates, over six bins:")
    print(f"  {'site':16s} {'on a bin':>12s} {'between bins':>14s}")
    for site in SITES:
        print(f"  {site:16s} {describe(aligned[site]):>12s} {describe(between[site]):>14s}")

    # SAME TONE ON BOTH IFS
    # Its two exponentials meet in one sub-block of lane stage s when the lane bin is 2 modulo 4 (stage 1), 8
    # modulo 16 (stage 2) or 32 modulo 64 (stage 3), and add there after the rotation
    print("The same tone on both IFs (IF-A = IF-B), lowest level that saturates:")
    print(f"  {'bin':>5s} " + " ".join(f"{site.replace(' product', ''):>12s}" for site in SITES[1:]))
    for frequency in (6, 40, 96, 128, 37):
        onset = tone_onsets(levels, [frequency], phases, 0.0)
        shown = [describe(onset[site]).replace("not reached", "-") for site in SITES[1:]]
        print(f"  {frequency:5d} " + " ".join(f"{value:>12s}" for value in shown))

    # GAUSSIAN NOISE
    print(f"Independent Gaussian noise on the two IFs, {options.frames} frames a level, saturations per frame:")
    points = {site: [] for site in SITES}
    for index, level in enumerate(np.arange(-6.0, 6.0 + 1e-9, 1.0)):
        rates = noise_rates(level, options.frames, seed=index)
        for site in SITES:
            points[site].append((level, rates[site]))
        shown = ", ".join(f"{site} {rates[site]:.4f}" for site in SITES if rates[site] > 0)
        print(f"  {level:+5.1f} dBFS rms: {shown or 'none'}")
    print(f"  {'site':16s} {'1 in 1,000':>12s} {'1 a frame':>12s}")
    for site in SITES:
        rare, frequent = crossing(points[site], 1e-3), crossing(points[site], 1.0)
        print(f"  {site:16s} {describe(rare):>12s} {describe(frequent):>12s}")


if __name__ == "__main__":
    main()
