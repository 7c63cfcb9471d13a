import numpy as np
import pytest

import backend
import fft
from adc_source import tone_spectrum, sample_interleaved
from correction import Correction
from dbe_model import (FRAME_PAIRS, PATTERN_PAIRS, Settings, SliceModel, repeated_frames, samples_to_words,
                       strobe_spectra, words_to_samples)
from gen_cases import PATTERNS, TABLES, WEIGHTS, base_settings


def float_powers(a, b, weights):
    """Sideband powers of one frame in floating point, with the FFT's 1/32 scaling."""
    x = np.fft.fft(np.asarray(a, float) + 1j * np.asarray(b, float)) / 32
    k = np.arange(256)
    y = np.conj(x[(512 - k) % 512])
    spectrum_a = (x[:256] + y) / 2
    spectrum_b = (x[:256] - y) / 2j
    words = np.asarray(weights, dtype=np.uint64).astype(np.int64)
    parts = [((words >> (16 * i)) & 0xFFFF) for i in range(4)]
    parts = [np.where(p >= 0x8000, p - 0x10000, p) / 16384 for p in parts]
    upper = parts[0] + 1j * parts[1]
    lower = parts[2] + 1j * parts[3]
    return np.abs(spectrum_a + upper * spectrum_b) ** 2, np.abs(lower * spectrum_a + spectrum_b) ** 2


# ADC WORDS

def test_words_and_samples_round_trip():
    samples = np.array([0, 1, -1, 127, -128, 5, -6, 7])
    words = samples_to_words(samples)
    assert words == [0x7FFF0100, 0x07FA0580]
    assert words_to_samples(words).tolist() == samples.tolist()


def test_settings_fields():
    settings = Settings(gain_a=0x40C03F40, offset_a=0x0FD80018, coef_a=0xF4000900, est_control=0x6)
    channel = settings.channel("a")
    assert (channel["gain0"], channel["gain1"]) == (0x3F40, 0x40C0)
    assert (channel["offset0"], channel["offset1"]) == (24, -40)
    assert (channel["coef_bw"], channel["coef_skew"]) == (0x900, -3072)
    assert (channel["enable_bw"], channel["enable_skew"]) == (0, 1)
    assert settings.channel("b")["enable_bw"] == 1


# DATA PATH AGAINST FLOATING POINT

def test_pattern_powers_follow_floating_point():
    settings = Settings(est_control=0, weights=WEIGHTS["first"])
    model = SliceModel(settings)
    usb, lsb = model.pattern_table(*PATTERNS["base"])
    a = np.tile(16 * words_to_samples(PATTERNS["base"][0]), 8)
    b = np.tile(16 * words_to_samples(PATTERNS["base"][1]), 8)
    expected_usb, expected_lsb = float_powers(a, b, WEIGHTS["first"])
    strong = expected_usb > 1e5
    assert strong.sum() >= 4
    assert np.allclose(usb[0][strong], expected_usb[strong], rtol=0.02)
    strong = expected_lsb > 1e5
    assert np.allclose(lsb[0][strong], expected_lsb[strong], rtol=0.02)
    assert np.all(usb[0][expected_usb < 10] < 200)


def test_pattern_rows_are_alignments():
    settings = Settings(est_control=0, weights=WEIGHTS["second"])
    model = SliceModel(settings)
    usb, lsb = model.pattern_table(*PATTERNS["other"])
    stream_a = np.tile(16 * words_to_samples(PATTERNS["other"][0]), 24)
    stream_b = np.tile(16 * words_to_samples(PATTERNS["other"][1]), 24)
    for alignment in (0, 5, 31):
        first = 3 * PATTERN_PAIRS + alignment
        window = slice(2 * first, 2 * first + 512)
        direct = backend.frame_power(fft.fft512_frame(stream_a[window], stream_b[window]), WEIGHTS["second"])
        assert usb[alignment].tolist() == direct[0]
        assert lsb[alignment].tolist() == direct[1]


def test_correction_applies_coefficients():
    settings = Settings(est_control=0, coef_a=0x0C00F800)
    samples = words_to_samples(PATTERNS["base"][0] * 4)
    plain = SliceModel(Settings(est_control=0)).correct(samples, "a")
    corrected = SliceModel(settings).correct(samples, "a")
    assert np.array_equal(plain[0::2], corrected[0::2])
    assert np.any(plain[1::2] != corrected[1::2])


def test_correct_refuses_a_step():
    settings = Settings(est_control=0xF, est_threshold=0, est_step=100)
    samples = words_to_samples(PATTERNS["base"][0] * 4)
    with pytest.raises(ValueError):
        SliceModel(settings).correct(samples, "a")


# INTEGRATION

@pytest.mark.parametrize("shift", [0, 3, 7])
def test_repeated_frames_match_the_integrator(shift):
    rng = np.random.default_rng(shift)
    pairs = [((int(r0), int(i0)), (int(r1), int(i1))) for r0, i0, r1, i1 in rng.integers(-20000, 20000, (256, 4))]
    integrator = backend.BackEnd()
    integrator.integ_length = 12
    integrator.power_shift = shift
    integrator.banks[integrator.bank_select] = WEIGHTS["first"]
    packets = []
    for index in range(12):
        packets += integrator.frame(pairs, backend.INFO_SAMPLES | (backend.INFO_STROBE if index == 0 else 0), 77)
    assert len(packets) == 1
    a, b = backend.real_split(pairs)
    usb, lsb = backend.separate(a, b, WEIGHTS["first"])
    clipped = False
    for k in range(256):
        for part, value in ((0, usb[k]), (32, lsb[k])):
            total, clip = repeated_frames(value[0] ** 2 + value[1] ** 2, 12, shift)
            clipped |= clip
            assert packets[0][2 + k] >> part & 0xFFFFFFFF == total
    assert bool(packets[0][0] >> 50 & 1) == clipped
    assert clipped == (shift == 0)


def test_strobe_spectra_close_short_at_the_scan_end():
    settings = Settings(integ_length=8, est_control=0, weights=WEIGHTS["first"])
    model = SliceModel(settings)
    samples_a = np.tile(words_to_samples(PATTERNS["base"][0]), 100)
    samples_b = np.tile(words_to_samples(PATTERNS["base"][1]), 100)
    corrected_a = model.correct(samples_a, "a")
    corrected_b = model.correct(samples_b, "b")
    strobe_pair = 37
    last_pair = strobe_pair + 10 * FRAME_PAIRS + 100
    spectra = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair)
    headers = [(p[0] >> 48 & 0xFF, p[0] & 0xFFFFFFFF, p[1] >> 32, p[1] >> 16 & 0xFFFF) for p in spectra]
    assert headers == [(0, 8, 0, 37), (backend.FLAG_SHORT, 2, 8, 37)]
    usb, lsb = model.pattern_table(*PATTERNS["base"])
    row = strobe_pair % PATTERN_PAIRS
    assert [p & 0xFFFFFFFF for p in spectra[1][2:]] == [2 * value for value in usb[row]]


# ESTIMATORS ACROSS ZERO SAMPLES

def test_quarter_rate_tone_with_zero_stretches_moves_no_coefficient():
    pairs = 4096
    x0, x1, _ = sample_interleaved(tone_spectrum(pairs, pairs // 2, 90.0, 0.7), tau0=0.2, tau1=0.3)
    real = np.ones(pairs, dtype=bool)
    for start in (500, 1700, 3001):
        real[start:start + 37] = False
    x0 = np.where(real, x0, 0)
    x1 = np.where(real, x1, 0)
    result = Correction().run(x0, x1, real, threshold=0, step=512)
    assert not np.any(result.coef_bw) and not np.any(result.coef_skew)


# OVERFLOW FLAG

def pattern_streams(model, pattern, repeats=24):
    streams = [model.correct_marked(np.tile(words_to_samples(words), repeats), name)
               for words, name in zip(PATTERNS[pattern], "ab")]
    return streams[0][0], streams[1][0], streams[0][1] | streams[1][1]


@pytest.mark.parametrize("pattern, settings, expected", [
    ("base", base_settings("first"), set()),
    (*TABLES["base_gain_b"], {"correction"}),
    ("full", base_settings("first"), {"product"}),
    (*TABLES["strong_rich"], {"sum"}),
])
def test_each_place_sets_the_overflow_flag_alone(pattern, settings, expected):
    model = SliceModel(settings)
    corrected_a, corrected_b, clipped = pattern_streams(model, pattern)
    first = 3 * PATTERN_PAIRS + 27
    window = slice(2 * first, 2 * first + 2 * FRAME_PAIRS)
    sites = set()
    output = fft.fft512_frame(corrected_a[window], corrected_b[window], sites)
    backend.frame_power(output, settings.weights, sites)
    # sums are noted as (band, part, sign), the FFT's places as (place, kind, part, sign)
    found = {"sum" if len(site) == 3 else site[1] for site in sites}
    if np.any(clipped[first:first + FRAME_PAIRS]):
        found.add("correction")
    assert found == expected
    _, _, overflow = model.frame_results(corrected_a, corrected_b, [first], clipped)
    assert overflow.tolist() == [bool(expected)]


def test_strobe_spectra_carry_the_overflow_flag_of_their_alignment():
    pattern, settings = TABLES["strong_rich"]
    model = SliceModel(settings)
    _, _, overflow = model.pattern_tables(*PATTERNS[pattern])
    assert 0 < overflow.sum() < PATTERN_PAIRS
    corrected_a, corrected_b, clipped = pattern_streams(model, pattern, 80)
    for strobe_pair in (3 * PATTERN_PAIRS + 6, 3 * PATTERN_PAIRS + 27):
        spectra = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, strobe_pair + 8 * FRAME_PAIRS - 1,
                                 clipped)
        assert len(spectra) == 1
        assert bool(spectra[0][0] >> 48 & backend.FLAG_OVERFLOW) == overflow[strobe_pair % PATTERN_PAIRS]


def test_clipped_samples_reach_the_header():
    pattern, settings = TABLES["base_gain_b"]
    model = SliceModel(settings)
    corrected_a, corrected_b, clipped = pattern_streams(model, pattern, 80)
    strobe_pair = 3 * PATTERN_PAIRS + 5
    last_pair = strobe_pair + 8 * FRAME_PAIRS - 1
    marked = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped)
    plain = strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair)
    assert marked[0][0] >> 48 & 0xFF == backend.FLAG_OVERFLOW
    assert plain[0][0] >> 48 & 0xFF == 0
    assert marked[0][2:] == plain[0][2:]
