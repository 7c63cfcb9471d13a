from dataclasses import dataclass, field

import numpy as np

import backend
import fft
import packets
from correction import Correction

FRAME_PAIRS = 256
PATTERN_WORDS = 16                 # period of a repeating ADC pattern
PATTERN_PAIRS = 2 * PATTERN_WORDS
CORRECTION_TAPS = 9                # the RTL's CORRECTION_TAPS
CEILING = (1 << 32) - 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


@dataclass
class Settings:
    """Register values and the weight bank that the data path uses."""

    integ_length: int = 1024
    power_shift: int = 0
    gain_a: int = 0x40004000
    offset_a: int = 0
    gain_b: int = 0x40004000
    offset_b: int = 0
    est_control: int = 0xF
    est_step: int = 1
    est_threshold: int = 0x01000000
    coef_a: int = 0
    coef_b: int = 0
    weights: list = field(default_factory=lambda: [0] * 256)

    def register_writes(self):
        """(address, value) pairs that load these settings, link registers first."""
        return [
            (packets.INTEG_LENGTH, self.integ_length),
            (packets.POWER_SHIFT, self.power_shift),
            (packets.GAIN_A, self.gain_a),
            (packets.OFFSET_A, self.offset_a),
            (packets.GAIN_B, self.gain_b),
            (packets.OFFSET_B, self.offset_b),
            (packets.EST_CONTROL, self.est_control),
            (packets.EST_STEP, self.est_step),
            (packets.EST_THRESHOLD, self.est_threshold),
            (packets.COEF_A, self.coef_a),
            (packets.COEF_B, self.coef_b),
        ]

    def channel(self, name):
        gain, offset, coef = {
            "a": (self.gain_a, self.offset_a, self.coef_a),
            "b": (self.gain_b, self.offset_b, self.coef_b),
        }[name]
        enable = self.est_control >> (0 if name == "a" else 2) & 3
        return {
            "gain0": gain & 0xFFFF,
            "gain1": gain >> 16 & 0xFFFF,
            "offset0": signed(offset, 12),
            "offset1": signed(offset >> 16, 12),
            "coef_bw": signed(coef, 16),
            "coef_skew": signed(coef >> 16, 16),
            "enable_bw": enable & 1,
            "enable_skew": enable >> 1 & 1,
        }


# ADC WORDS

def words_to_samples(words):
    words = np.asarray(words, dtype=np.int64)
    samples = np.stack([(words >> (8 * i)) & 0xFF for i in range(4)], axis=1).reshape(-1)
    return np.where(samples >= 128, samples - 256, samples)


def samples_to_words(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4) & 0xFF
    return (samples[:, 0] | samples[:, 1] << 8 | samples[:, 2] << 16 | samples[:, 3] << 24).tolist()


# DATA PATH

class SliceModel:
    """dbe_slice from the ADC samples to integrated spectra, for stretches in which the settings hold still.

    The coefficients are loaded by a write before the first pair and the estimators must not step during the
    stretch, because the cycle of a step's first use belongs to the correction unit's pipeline and is not seen at
    the ports. correct() raises an error when a step would occur.
    """

    def __init__(self, settings, taps=CORRECTION_TAPS):
        self.settings = settings
        self.correction = Correction(taps)

    def correct(self, samples, name):
        """Corrected full-rate stream of one IF, for samples that start right after zero samples."""
        return self.correct_marked(samples, name)[0]

    def correct_marked(self, samples, name):
        """Corrected stream of one IF and the saturation mark of each pair.

        Every pair of the stream is a sample, so the marks of the first pairs are not held back as in the unit
        after a reset.
        """
        options = self.settings.channel(name)
        samples = np.asarray(samples, dtype=np.int64)
        ahead = self.correction.timing.ahead
        x0 = np.concatenate([samples[0::2], np.zeros(ahead, dtype=np.int64)])
        x1 = np.concatenate([samples[1::2], np.zeros(ahead, dtype=np.int64)])
        result = self.correction.run(
            x0, x1, np.ones(len(x0)),
            gain0=options["gain0"], gain1=options["gain1"],
            offset0=options["offset0"], offset1=options["offset1"],
            threshold=self.settings.est_threshold, step=self.settings.est_step,
            enable_bw=options["enable_bw"], enable_skew=options["enable_skew"],
            writes_bw={0: options["coef_bw"]}, writes_skew={0: options["coef_skew"]})
        if np.any(result.coef_bw[1:] != options["coef_bw"]) or np.any(result.coef_skew[1:] != options["coef_skew"]):
            raise ValueError(f"IF-{name.upper()} estimator steps within the stretch")
        stream = np.empty(2 * len(result.y0), dtype=np.int64)
        stream[0::2] = result.y0
        stream[1::2] = result.y1
        return stream, result.saturated

    def frame_power(self, corrected_a, corrected_b):
        """Power of each bin in one frame of 512 corrected samples per IF, as (USB, LSB) lists."""
        output = fft.fft512_frame(corrected_a, corrected_b)
        return backend.frame_power(output, self.settings.weights)

    def frame_result(self, corrected_a, corrected_b, corrected_clipped=False):
        """Power of each bin in one frame, as (USB, LSB, overflow). The overflow flag is set when the FFT or a
        separation sum saturates, or corrected_clipped tells of a saturation in the correction."""
        sites = set()
        output = fft.fft512_frame(corrected_a, corrected_b, sites)
        usb, lsb = backend.frame_power(output, self.settings.weights, sites)
        return usb, lsb, bool(corrected_clipped) or bool(sites)

    def frame_powers(self, corrected_a, corrected_b, first_pairs):
        usb, lsb, _ = self.frame_results(corrected_a, corrected_b, first_pairs)
        return usb, lsb

    def frame_results(self, corrected_a, corrected_b, first_pairs, clipped=None):
        """Powers and overflow flags of the frames whose first pairs are given; clipped marks the pairs whose
        correction saturated."""
        usb = np.zeros((len(first_pairs), FRAME_PAIRS), dtype=np.int64)
        lsb = np.zeros((len(first_pairs), FRAME_PAIRS), dtype=np.int64)
        overflow = np.zeros(len(first_pairs), dtype=bool)
        for index, pair in enumerate(first_pairs):
            window = slice(2 * pair, 2 * pair + 2 * FRAME_PAIRS)
            marked = clipped is not None and np.any(clipped[pair:pair + FRAME_PAIRS])
            usb[index], lsb[index], overflow[index] = self.frame_result(corrected_a[window], corrected_b[window],
                                                                        marked)
        return usb, lsb, overflow

    def pattern_table(self, pattern_a, pattern_b):
        """Frame power for each alignment of a repeating pattern of PATTERN_WORDS words per IF.

        Row alignment holds the frame whose first pair has a pair count equal to alignment modulo PATTERN_PAIRS.
        """
        usb, lsb, _ = self.pattern_tables(pattern_a, pattern_b)
        return usb, lsb

    def pattern_tables(self, pattern_a, pattern_b):
        """As pattern_table, with the overflow flag of each alignment's frame as a third array."""
        periods = 2 * FRAME_PAIRS // PATTERN_PAIRS + 4
        corrected = []
        clipped = None
        for pattern, name in ((pattern_a, "a"), (pattern_b, "b")):
            samples = np.tile(words_to_samples(pattern), periods)
            stream, marks = self.correct_marked(samples, name)
            corrected.append(stream)
            clipped = marks if clipped is None else clipped | marks
        first = 2 * PATTERN_PAIRS            # leaves the zero samples ahead of the stream out of the FIR window
        return self.frame_results(corrected[0], corrected[1], [first + alignment for alignment in range(PATTERN_PAIRS)],
                                  clipped)


# SPECTRA

def strobe_spectra(model, corrected_a, corrected_b, strobe_pair, last_pair, clipped=None, overflow_seen=None,
                   drop_seen=None):
    """Spectra that follow one strobe in a scan whose pairs 0 .. last_pair are samples, with no alarm.

    The scan ends after last_pair, and the frame in which it ends closes the last integration short. clipped
    marks the pairs whose correction saturated, on either IF. Lists given as overflow_seen and drop_seen take
    STATUS bits 11 and 12 after each spectrum.
    """
    integrator = backend.BackEnd()
    integrator.integ_length = model.settings.integ_length
    integrator.power_shift = model.settings.power_shift
    integrator.banks[integrator.bank_select] = list(model.settings.weights)
    spectra = []
    first = strobe_pair
    while first <= last_pair:
        info = backend.INFO_STROBE if first == strobe_pair else 0
        pairs = None
        if first + FRAME_PAIRS - 1 <= last_pair:
            info |= backend.INFO_SAMPLES
            window = slice(2 * first, 2 * first + 2 * FRAME_PAIRS)
            sites = set()
            pairs = backend.fft_pairs(fft.fft512_frame(corrected_a[window], corrected_b[window], sites))
            if sites or (clipped is not None and np.any(clipped[first:first + FRAME_PAIRS])):
                info |= backend.INFO_OVERFLOW
        else:
            info |= backend.INFO_END
        closed = integrator.frame(pairs, info, strobe_pair)
        spectra += closed
        if overflow_seen is not None:
            overflow_seen += [integrator.overflow_seen] * len(closed)
        if drop_seen is not None:
            drop_seen += [integrator.drop_seen] * len(closed)
        first += FRAME_PAIRS
    return spectra


def repeated_frames(power, frames, shift):
    """Accumulator and clipped flag after the same frame power is added frames times, as the bench computes it."""
    term = power if shift == 0 else (power + (1 << (shift - 1))) >> shift
    total = term * frames
    return min(total, CEILING), total > CEILING
