import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

sys.path.insert(0, str(Path(__file__).resolve().parent))

from model.fft import bitrev, fft512_frame, lane_twiddle_exponent, twiddle  # noqa: E402
from model.saturation_frames import LANE_CASES, halving_frame  # noqa: E402

# A twiddle can raise a component by up to sqrt(2), and lane stages 1 and 2 keep their width across it, so
# frames for the accuracy checks keep each part within 2^11 / sqrt(2).
UNCLIPPED = 1448

# Rounding of the twiddles and of the five scaled butterflies, in output LSB
MAX_ERROR = 3.0
RMS_ERROR = 1.5


def errors(a, b, output):
    reference = np.fft.fft(np.asarray(a) + 1j * np.asarray(b)) / 32
    found = np.zeros(512, dtype=complex)
    for k, lo_re, lo_im, hi_re, hi_im in output:
        found[k] = complex(lo_re, lo_im)
        found[k + 256] = complex(hi_re, hi_im)
    return found - reference


def assert_close(a, b):
    difference = errors(a, b, fft512_frame(a, b))
    assert np.abs(difference.real).max() <= MAX_ERROR
    assert np.abs(difference.imag).max() <= MAX_ERROR
    assert np.sqrt(np.mean(np.abs(difference) ** 2)) <= RMS_ERROR


def test_twiddle_values():
    assert twiddle(0, 512) == (16384, 0)
    assert twiddle(64, 512) == (11585, -11585)
    assert twiddle(128, 512) == (0, -16384)
    assert twiddle(3, 16) == (6270, -15137)
    assert twiddle(9, 16) == (-15137, 6270)


def test_lane_twiddle_exponents():
    # Position 0b010011 of a block of 64 is k1 = 0, k2 = 1, n3 = 3
    assert lane_twiddle_exponent(0b010011, 64) == 6
    assert lane_twiddle_exponent(0b110011, 64) == 9
    assert lane_twiddle_exponent(0b100011, 64) == 3
    assert max(lane_twiddle_exponent(p, 256) for p in range(256)) == 63 * 3


def test_output_order():
    rng = np.random.default_rng(7)
    output = fft512_frame(rng.integers(-2048, 2048, 512), rng.integers(-2048, 2048, 512))
    bins = [entry[0] for entry in output]
    assert bins == [bitrev(p, 8) for p in range(256)]
    assert sorted(bins) == list(range(256))
    assert bins[:4] == [0, 128, 64, 192]


@pytest.mark.parametrize("seed", [1, 2, 3, 4, 5])
def test_random_frames(seed):
    rng = np.random.default_rng(seed)
    assert_close(rng.integers(-UNCLIPPED, UNCLIPPED + 1, 512), rng.integers(-UNCLIPPED, UNCLIPPED + 1, 512))


@pytest.mark.parametrize("frequency", [1.0, 37.3, 100.5, 255.0, 256.0, 300.7, -3.0])
def test_tones(frequency):
    x = 2047 * np.exp(2j * np.pi * frequency * np.arange(512) / 512)
    a = np.clip(np.round(x.real), -2048, 2047).astype(int)
    b = np.clip(np.round(x.imag), -2048, 2047).astype(int)
    assert_close(a, b)


def test_tone_lands_in_its_bin():
    x = 1000 * np.exp(2j * np.pi * 300 * np.arange(512) / 512)
    output = fft512_frame(np.round(x.real).astype(int), np.round(x.imag).astype(int))
    power = {k: lo_re ** 2 + lo_im ** 2 for k, lo_re, lo_im, _, _ in output}
    power.update({k + 256: hi_re ** 2 + hi_im ** 2 for k, _, _, hi_re, hi_im in output})
    assert max(power, key=power.get) == 300
    assert abs(np.sqrt(power[300]) - 16000) <= MAX_ERROR


def test_full_scale_constant():
    output = fft512_frame(np.full(512, 2047), np.full(512, -2048))
    assert output[0] == (0, 32752, -32768, 0, 0)
    assert all(entry[1:] == (0, 0, 0, 0) for entry in output[1:])


# SATURATION MARK

def square_frame(bin, phase):
    angle = 2 * np.pi * bin * np.arange(512) / 512 + phase
    return np.where(np.cos(angle) >= 0, 2047, -2048), np.where(np.sin(angle) >= 0, 2047, -2048)


def test_quiet_frames_carry_no_mark():
    rng = np.random.default_rng(11)
    for _ in range(4):
        sites = set()
        fft512_frame(rng.integers(-UNCLIPPED, UNCLIPPED + 1, 512), rng.integers(-UNCLIPPED, UNCLIPPED + 1, 512), sites)
        assert sites == set()


def test_marks_leave_the_bins_unchanged():
    a, b = square_frame(37, 0.3)
    sites = set()
    assert fft512_frame(a, b, sites) == fft512_frame(a, b)
    places = {place for place, kind, _, _ in sites if kind == "product"}
    assert {"lane E stage 1", "lane O stage 1", "lane E stage 2", "lane E stage 3"} <= places


def test_cross_stage_product_saturates():
    sites = set()
    fft512_frame(*square_frame(64, 0.3), sites)
    assert ("cross", "product") in {(place, kind) for place, kind, _, _ in sites}


@pytest.mark.parametrize("case", list(LANE_CASES))
@pytest.mark.parametrize("lane", ["E", "O"])
@pytest.mark.parametrize("part", ["re", "im"])
def test_halving_saturates_alone(case, lane, part):
    sites = set()
    fft512_frame(*halving_frame(case, lane, part), sites)
    assert sites == {(f"lane {lane} {case}", "halving", part, "high")}


def test_negation_never_saturates():
    rng = np.random.default_rng(5)
    frames = [square_frame(bin, phase) for bin in (1, 37, 64, 128, 216, 255) for phase in (0.3, 1.5)]
    frames += [(rng.choice([-2048, 2047], 512), rng.choice([-2048, 2047], 512)) for _ in range(6)]
    frames += [halving_frame(case) for case in LANE_CASES]
    for a, b in frames:
        sites = set()
        fft512_frame(a, b, sites)
        assert "negation" not in {kind for _, kind, _, _ in sites}
