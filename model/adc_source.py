import numpy as np


def channel_response(frequency, tau, delay=0.0):
    """First-order input filter with time constant tau, sampled delay samples late (both in full-rate samples)."""
    return np.exp(2j * np.pi * frequency * delay) / (1 + 2j * np.pi * frequency * tau)


def sample_interleaved(spectrum, tau0=0.0, tau1=0.0, delay1=0.0, scale=1.0):
    """Two sub-ADC sample streams of one periodic input given by its real-FFT spectrum.

    The input has 2 * (len(spectrum) - 1) full-rate samples. Sub-ADC 0 takes the even samples through its
    filter, sub-ADC 1 the odd ones through its own filter and delay1 late. Returns the quantized 8-bit streams
    and, in LSB, sub-ADC 1's samples as a matched sub-ADC 1 would see them.
    """
    length = 2 * (len(spectrum) - 1)
    frequency = np.fft.rfftfreq(length)
    stream0 = np.fft.irfft(spectrum * channel_response(frequency, tau0), length) * scale
    stream1 = np.fft.irfft(spectrum * channel_response(frequency, tau1, delay1), length) * scale
    x0 = np.clip(np.round(stream0[0::2]), -128, 127).astype(np.int64)
    x1 = np.clip(np.round(stream1[1::2]), -128, 127).astype(np.int64)
    return x0, x1, stream0[1::2]


def band_spectrum(pairs, low, high, rms, seed):
    """Random spectrum filling the band low .. high (cycles per full-rate sample) at an rms level in LSB."""
    length = 2 * pairs
    rng = np.random.default_rng(seed)
    frequency = np.fft.rfftfreq(length)
    inside = (frequency >= low) & (frequency <= high)
    spectrum = np.zeros(len(frequency), dtype=complex)
    spectrum[inside] = rng.normal(size=inside.sum()) + 1j * rng.normal(size=inside.sum())
    level = np.sqrt(np.mean(np.fft.irfft(spectrum, length) ** 2))
    return spectrum * rms / level


def tone_spectrum(pairs, bin_index, amplitude, phase):
    """Spectrum of amplitude * cos(2 pi bin_index n / (2 pairs) + phase)."""
    length = 2 * pairs
    spectrum = np.zeros(pairs + 1, dtype=complex)
    spectrum[bin_index] = amplitude * length / 2 * np.exp(1j * phase)
    return spectrum


def image_ratio_db(y0, y1, low, high, segment=1024):
    """Power of the image band (0.5 - high .. 0.5 - low) against the signal band, over the full-rate stream."""
    stream = np.empty(2 * len(y0))
    stream[0::2] = y0
    stream[1::2] = y1
    frames = len(stream) // segment
    window = np.hanning(segment)
    power = np.zeros(segment // 2 + 1)
    for index in range(frames):
        block = stream[index * segment:(index + 1) * segment]
        power += np.abs(np.fft.rfft((block - block.mean()) * window)) ** 2
    frequency = np.fft.rfftfreq(segment)
    signal = power[(frequency >= low) & (frequency <= high)].sum()
    image = power[(frequency >= 0.5 - high) & (frequency <= 0.5 - low)].sum()
    return 10 * np.log10(image / signal)
