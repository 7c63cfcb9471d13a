import numpy as np
import pytest

from adc_source import band_spectrum, image_ratio_db, sample_interleaved, tone_spectrum
from correction import Correction, Estimator, differentiator_taps, frame_marks

BAND_LOW = 0.04
BAND_HIGH = 0.2


def cancelling_coefficients(model, result, x1, ideal1):
    """Least-squares cb and cs that bring sub-ADC 1 onto a matched sub-ADC's samples."""
    count = len(result.y1)
    v1 = model.gain_offset(x1[:count], 16384, 0).astype(float)
    basis = np.stack([result.d2, result.d1], axis=1)[16:] / 2.0 ** 21
    error = v1[16:] - 16 * ideal1[16:count]
    return np.linalg.lstsq(basis, error, rcond=None)[0]


# TAPS AND ARITHMETIC

def test_taps_for_eleven():
    first, second = differentiator_taps(11)
    assert first[1:] == [-64, 32, -21, 16, -13]
    assert second == [-214, 128, -32, 14, -8, 5]


@pytest.mark.parametrize("taps", [7, 9, 11, 13, 15])
def test_second_derivative_has_no_dc(taps):
    _, second = differentiator_taps(taps)
    assert second[0] + 2 * sum(second[1:]) == 0


def test_gain_offset_rounds_half_up_and_saturates():
    model = Correction()
    x = np.array([1, -1, 127, -128, 0])
    assert model.gain_offset(x, 16384, 0).tolist() == [16, -16, 2032, -2048, 0]
    assert model.gain_offset(x, 24576, 8).tolist() == [12, -36, 2047, -2048, -12]
    assert model.gain_offset(np.array([0]), 16384 + 8192, 1).tolist() == [-1]
    assert model.gain_offset(np.array([0]), 16384 + 8192, -1).tolist() == [2]


# ESTIMATOR RULES

def test_step_follows_threshold_within_two_terms():
    estimator = Estimator()
    for _ in range(3):
        estimator.advance(True, 40, True, 100, 5, None)
    assert (estimator.acc, estimator.hi, estimator.coef) == (120, False, 0)
    estimator.advance(True, 40, True, 100, 5, None)
    assert estimator.hi
    estimator.advance(True, -7, True, 100, 5, None)
    assert (estimator.acc, estimator.hi, estimator.coef) == (-7, False, 5)


def test_write_drops_step_and_disable_holds():
    estimator = Estimator()
    estimator.hi = True
    estimator.acc = 1000
    estimator.advance(True, 3, True, 100, 5, -20)
    assert (estimator.coef, estimator.acc, estimator.hi) == (-20, 3, False)
    estimator.hi = True
    estimator.advance(True, 3, False, 100, 5, None)
    assert (estimator.coef, estimator.acc, estimator.hi) == (-20, 0, False)


def test_step_is_the_one_of_the_deciding_cycle():
    estimator = Estimator()
    estimator.acc = 120
    estimator.advance(True, 0, True, 100, 5, None)
    assert estimator.hi
    estimator.advance(True, 0, True, 1000, 9, None)
    assert estimator.coef == 5


def test_coefficient_saturates():
    estimator = Estimator()
    estimator.coef = 32700
    estimator.hi = True
    estimator.decided_step = 65535
    estimator.advance(True, 0, True, 0, 1, None)
    assert estimator.coef == 32767


# TONE AT FS/4

@pytest.mark.parametrize("tau1, delay1", [(0.2, 0.0), (0.3, 0.0), (0.3, 0.15)])
@pytest.mark.parametrize("phase", [0.3, 1.1, 2.6])
def test_quarter_rate_tone_moves_no_coefficient(tau1, delay1, phase):
    pairs = 1 << 14
    spectrum = tone_spectrum(pairs, pairs // 2, 100.0, phase)
    x0, x1, _ = sample_interleaved(spectrum, tau0=0.2, tau1=tau1, delay1=delay1)
    assert np.all(x0[1:] == -x0[:-1]) and np.abs(x0).max() > 20

    result = Correction().run(x0, x1, np.ones(pairs), threshold=0, step=1024)

    assert np.all(result.coef_bw == 0)
    assert np.all(result.coef_skew == 0)


# MISMATCHED SUB-ADC 1

@pytest.fixture(scope="module")
def late_and_slow():
    pairs = 1 << 18
    spectrum = band_spectrum(pairs, BAND_LOW, BAND_HIGH, 34.0, seed=7)
    x0, x1, ideal1 = sample_interleaved(spectrum, tau0=0.2, tau1=0.3, delay1=0.15)
    model = Correction()
    real = np.ones(pairs)
    adapted = model.run(x0, x1, real, threshold=1 << 24, step=32)
    fixed = model.run(x0, x1, real, enable_bw=0, enable_skew=0)
    target = cancelling_coefficients(model, fixed, x1, ideal1)
    return adapted, fixed, target


def test_mismatch_coefficients_converge(late_and_slow):
    adapted, _, target = late_and_slow
    assert target[0] > 300 and target[1] > 1000
    settled = len(adapted.coef_bw) // 2
    bandwidth = adapted.coef_bw[settled:].mean()
    skew = adapted.coef_skew[settled:].mean()
    assert abs(bandwidth - target[0]) < 0.1 * target[0]
    assert abs(skew - target[1]) < 0.1 * target[1]


def test_mismatch_image_falls(late_and_slow):
    adapted, fixed, _ = late_and_slow
    settled = len(adapted.y0) // 2
    before = image_ratio_db(fixed.y0[settled:], fixed.y1[settled:], BAND_LOW, BAND_HIGH)
    after = image_ratio_db(adapted.y0[settled:], adapted.y1[settled:], BAND_LOW, BAND_HIGH)
    assert before > -36
    assert after < before - 8


# SATURATION MARK

def test_gain_and_corrected_samples_mark_their_pairs():
    model = Correction()
    count = 40
    x0 = np.zeros(count, dtype=np.int64)
    x1 = np.zeros(count, dtype=np.int64)
    x0[10] = 127
    x1[20] = -100
    real = np.ones(count)
    plain = model.run(x0, x1, real, gain0=16384 + 300, gain1=16384 + 300, enable_bw=0, enable_skew=0)
    assert plain.saturated.nonzero()[0].tolist() == [10]
    # A skew coefficient at its end stop drives the corrected sample of a steep edge past full scale, while
    # its gain stage stays clear
    x1[20] = 120
    x0[21] = -120
    steep = model.run(x0, x1, real, enable_bw=0, enable_skew=0, writes_skew={0: 32767})
    assert np.all(model.gain_clipped(x1, 16384, 0) == 0)
    assert 20 in steep.saturated.nonzero()[0].tolist()
    assert np.any(np.abs(steep.y1) == 2047) or np.any(steep.y1 == -2048)


def test_marks_need_real_pairs():
    model = Correction()
    x = np.full(32, -128)
    real = np.ones(32, dtype=bool)
    real[12:16] = False
    result = model.run(x, x, real, gain0=20000, gain1=20000, enable_bw=0, enable_skew=0)
    assert np.all(result.saturated)
    assert result.clipped.tolist() == result.real.tolist()


def test_frame_marks_restart_at_each_frame():
    clipped = np.array([0, 1, 0, 0, 0, 0, 1, 0], dtype=bool)
    start = np.array([1, 0, 0, 1, 0, 0, 0, 0], dtype=bool)
    assert frame_marks(clipped, start).tolist() == [False, True, True, False, False, False, True, True]
