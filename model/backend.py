"""Bit-exact model of the dbe_slice back end: real split, sideband separation, power integration.

The model starts from the FFT output and ends with the spectrum packets of the link. It works frame by frame and
says nothing about cycle timing.

Arithmetic functions
    ``rnd(v, s)`` and ``sat(v, w)`` as in the plan. ``real_split(pairs)`` takes one FFT frame, where ``pairs[k]``
    is ``((re, im) of X[k], (re, im) of X[k+256])`` for ``k = 0 .. 255``, and returns the lists ``a`` and ``b``
    of ``(re, im)`` per bin. ``separate(a, b, words)`` applies the weight words of one bank and returns ``usb`` and
    ``lsb``. ``power_term(value, shift)`` gives the shifted power of one bin. ``split_order()`` is the order in
    which bins leave the real split.

Integration
    ``BackEnd`` holds the weight banks, the integration state and the spectrum header state. Use it like this::

        backend = BackEnd()
        backend.integ_length = 8            # INTEG_LENGTH, taken when an integration starts
        backend.power_shift = 2             # POWER_SHIFT, taken when an integration starts
        backend.write_weight(k, word)       # shadow bank, returns False (busy) while a swap is pending
        backend.swap()                      # COMMAND bit 0
        packets = backend.frame(pairs, info, sample_stamp)

    ``frame`` takes each complete FFT frame in the order in which it reaches the integrator, with its frame_info
    (bit 0 samples, bit 1 alarm, bit 2 strobe, bit 3 a saturation in the correction or the FFT, bit 4 a scan end)
    and, for a strobe frame, the sample stamp of its strobe. It returns
    the spectra that close at this frame, each a list of 258 words (two header words, then word ``2 + k`` with the
    USB power of bin ``k`` in bits 31:0 and the LSB power in bits 63:32). Frames cut by a strobe never reach the
    integrator and are not given to the model.

    The link's state cannot be known here. Set ``backend.link_busy = True`` before the call in which a spectrum
    closes while the previous one is still being sent: that integration is then dropped and counted in the next
    header. A spectrum that a link reset cuts counts as sent.

    ``backend.overflow_seen`` is STATUS bit 11, ``backend.drop_seen`` is STATUS bit 12 and
    ``backend.clear_alarms()`` is COMMAND bit 2. The model has no cycles, so a clear acts after every spectrum and
    drop of the calls before it. A new BackEnd stands for a core reset.

Integration rules, as the RTL implements them
    * A frame takes a slot when it has samples or carries the alarm flag. An alarm frame is not added. Frames
      without a slot are skipped. The frame of a scan end carries neither samples nor the alarm flag.
    * After a reset or a scan end nothing is integrated until a strobe frame. A strobe in the frame of a scan end
      belongs to the scan that ends, so the model waits for the next strobe. After a strobe, frames without
      samples are skipped until the first slot, which opens the integration. Frames are counted from the strobe
      frame (index 0), and the frame stamp is the index of an integration's first slot.
    * INTEG_LENGTH (values below 8 act as 8) and POWER_SHIFT are taken when an integration opens.
    * The integration closes in full after INTEG_LENGTH slots, and the next one opens with the next slot frame.
      It closes short at a strobe frame or at the frame of a scan end, if it holds a slot. An integration that
      holds no slot when the scan ends, also one that a full close has just left empty, sends nothing.
    * The first frame added to an integration writes its terms, later ones add with saturation at 2^32 - 1. A
      spectrum without an added frame carries zero bins.
    * The overflow flag is set when a frame added to the integration, the first one included, carries bit 3 of
      its frame_info or saturates a separation sum.
    * STATUS bit 11 is set by every spectrum sent with the overflow flag, and a dropped integration sets nothing.
      It holds until a clear of the alarms or a core reset.
    * STATUS bit 12 is set by every integration that is dropped, also once the dropped count has saturated, and
      holds in the same way. A spectrum sent leaves it as it is.
    * A swap of the weight banks acts at once while no integration runs (waiting for a strobe, or between a strobe
      and the first slot). Otherwise it is pending until the next boundary: a full close (the next frame uses the
      new weights), a strobe frame, or a scan end.
"""

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

INFO_SAMPLES = 0x1
INFO_ALARM = 0x2
INFO_STROBE = 0x4
INFO_OVERFLOW = 0x8
INFO_END = 0x10

SPECTRUM_TYPE = 0x90
FLAG_ALARM = 0x1
FLAG_SHORT = 0x2
FLAG_CLIPPED = 0x4
FLAG_OVERFLOW = 0x8


def rnd(v, s):
    """Round half up and shift right by s (s > 0)."""
    return (v + (1 << (s - 1))) >> s


def sat(v, w):
    """Clip v to a signed w-bit value."""
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return max(low, min(high, v))


def to_signed(v, w):
    v &= (1 << w) - 1
    return v - (1 << w) if v >> (w - 1) else v


def bitrev8(p):
    return int(f"{p:08b}"[::-1], 2)


def split_order():
    """Bins in the order in which the real split sends them: 0, 128, 1, 255, 2, 254, ..., 127, 129."""
    order = [0, 128]
    for k in range(1, 128):
        order += [k, 256 - k]
    return order


# REAL SPLIT

def real_split(pairs):
    """A[k] and B[k] of one frame, from pairs[k] = (X[k], X[k+256])."""
    a = []
    b = []
    for k in range(256):
        xr, xi = pairs[k][0]
        if k == 0:
            yr, yi = pairs[0][0]
        elif k == 128:
            yr, yi = pairs[128][1]
        else:
            yr, yi = pairs[(256 - k) % 256][1]
        a.append((sat(rnd(xr + yr, 1), 16), sat(rnd(xi - yi, 1), 16)))
        b.append((sat(rnd(xi + yi, 1), 16), sat(rnd(yr - xr, 1), 16)))
    return a, b


# SIDEBAND SEPARATION

def weight_word(wu, wl):
    """Pack the complex weights Wu and Wl, each (re, im) in signed Q2.14, into one table word."""
    fields = [wu[0], wu[1], wl[0], wl[1]]
    word = 0
    for i, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * i)
    return word


def weight_fields(word):
    """Wu and Wl of one table word."""
    values = [to_signed(word >> (16 * i), 16) for i in range(4)]
    return (values[0], values[1]), (values[2], values[3])


def complex_product(w, z):
    tr = rnd(w[0] * z[0] - w[1] * z[1], 14)
    ti = rnd(w[0] * z[1] + w[1] * z[0], 14)
    return tr, ti


def note_sum(sites, band, values):
    if sites is None:
        return
    for part, value in zip(("re", "im"), values):
        if value > 32767:
            sites.add((band, part, "high"))
        elif value < -32768:
            sites.add((band, part, "low"))


def separate(a, b, words, sites=None):
    """USB = A + Wu B and LSB = Wl A + B for every bin, with the 256 weight words of the active bank.

    A set given as sites collects the sums that saturate as (band, part, sign), band 'usb' or 'lsb'.
    """
    usb = []
    lsb = []
    for k in range(256):
        wu, wl = weight_fields(words[k])
        tr, ti = complex_product(wu, b[k])
        total = (a[k][0] + tr, a[k][1] + ti)
        note_sum(sites, "usb", total)
        usb.append((sat(total[0], 16), sat(total[1], 16)))
        tr, ti = complex_product(wl, a[k])
        total = (tr + b[k][0], ti + b[k][1])
        note_sum(sites, "lsb", total)
        lsb.append((sat(total[0], 16), sat(total[1], 16)))
    return usb, lsb


# POWER

def power_term(value, shift):
    """re^2 + im^2 of one bin, shifted right by shift with rounding."""
    power = value[0] * value[0] + value[1] * value[1]
    if shift == 0:
        return power
    return rnd(power, shift)


def fft_pairs(output):
    pairs = [None] * 256
    for k, low_re, low_im, high_re, high_im in output:
        pairs[k] = ((int(low_re), int(low_im)), (int(high_re), int(high_im)))
    return pairs


def frame_power(output, words, sites=None):
    """USB and LSB powers re^2 + im^2 of one FFT frame, indexed by bin, with the weight words of the active bank."""
    a, b = real_split(fft_pairs(output))
    usb, lsb = separate(a, b, words, sites)
    return [power_term(v, 0) for v in usb], [power_term(v, 0) for v in lsb]


def spectrum_header(flags, shift, frames_added, frame_stamp, sample_stamp, dropped):
    word0 = (SPECTRUM_TYPE << 56) | (flags << 48) | (shift << 40) | (frames_added & MASK32)
    word1 = ((frame_stamp & MASK32) << 32) | ((sample_stamp & 0xFFFF) << 16) | (dropped & 0xFFFF)
    return [word0, word1]


class BackEnd:
    """Weight banks, integration state and spectrum headers of one slice; see the module text."""

    WAIT = "wait"
    START = "start"
    RUN = "run"

    def __init__(self):
        self.integ_length = 1024
        self.power_shift = 0
        self.link_busy = False
        self.banks = [[0] * 256, [0] * 256]
        self.bank_select = 0
        self.swap_pending = False
        self.state = self.WAIT
        self.frame_index = 0
        self.sample_stamp = 0
        self.dropped = 0
        self.overflow_seen = False
        self.drop_seen = False
        self._open = False

    # WEIGHT TABLES

    @property
    def integrating(self):
        return self.state == self.RUN

    def write_weight(self, k, word):
        if self.swap_pending:
            return False
        self.banks[1 - self.bank_select][k] = word & MASK64
        return True

    def read_weight(self, k):
        return self.banks[1 - self.bank_select][k]

    def swap(self):
        if self.swap_pending:
            return
        if self.integrating:
            self.swap_pending = True
        else:
            self.bank_select ^= 1

    def _boundary(self):
        if self.swap_pending:
            self.bank_select ^= 1
            self.swap_pending = False

    # STATUS

    def clear_alarms(self):
        self.overflow_seen = False
        self.drop_seen = False

    # INTEGRATION

    def _begin(self, frame_index):
        self._open = True
        self.slots = 0
        self.length = max(self.integ_length & 0xFFFFFF, 8)
        self.shift = self.power_shift & 0x1F
        self.frames_added = 0
        self.alarm = False
        self.clipped = False
        self.overflow = False
        self.first_frame = frame_index
        self.usb_sum = [0] * 256
        self.lsb_sum = [0] * 256

    def _close(self, short):
        """Closes the open integration; returns its packet, or None when it is dropped."""
        self._open = False
        if self.link_busy:
            self.dropped = min(self.dropped + 1, 0xFFFF)
            self.drop_seen = True
            return None
        flags = (FLAG_ALARM if self.alarm else 0) | (FLAG_SHORT if short else 0) | (FLAG_CLIPPED if self.clipped else 0)
        flags |= FLAG_OVERFLOW if self.overflow else 0
        words = spectrum_header(flags, self.shift, self.frames_added, self.first_frame, self.sample_stamp,
                                self.dropped)
        self.overflow_seen |= self.overflow
        self.dropped = 0
        for k in range(256):
            usb = self.usb_sum[k] if self.frames_added else 0
            lsb = self.lsb_sum[k] if self.frames_added else 0
            words.append((lsb << 32) | usb)
        return words

    def _add(self, pairs, overflow):
        a, b = real_split(pairs)
        sites = set()
        usb, lsb = separate(a, b, self.banks[self.bank_select], sites)
        self.overflow |= overflow or bool(sites)
        first = self.frames_added == 0
        for k in range(256):
            for sums, value in ((self.usb_sum, usb[k]), (self.lsb_sum, lsb[k])):
                term = power_term(value, self.shift)
                if first:
                    sums[k] = term
                elif sums[k] + term > MASK32:
                    sums[k] = MASK32
                    self.clipped = True
                else:
                    sums[k] += term
        self.frames_added += 1

    def frame(self, pairs, info, sample_stamp=0):
        """Integrates one complete frame; returns the list of packets that close with it."""
        packets = []
        samples = bool(info & INFO_SAMPLES)
        alarm = bool(info & INFO_ALARM)
        strobe = bool(info & INFO_STROBE)
        ended = bool(info & INFO_END)
        slot = samples or alarm
        assert not (ended and slot), "frame control marks the frame of a scan end with neither samples nor alarm"

        # boundaries at the frame start
        if strobe:
            if self._open and self.slots > 0:
                packets.append(self._close(short=True))
            self._open = False
            self._boundary()
            self.state = self.START
            self.frame_index = 0
            self.sample_stamp = sample_stamp & 0xFFFF
        elif self.state == self.RUN and ended:
            if self._open and self.slots > 0:
                packets.append(self._close(short=True))
            self._open = False
            self._boundary()
        if ended:
            self.state = self.WAIT

        index = self.frame_index
        self.frame_index = (self.frame_index + 1) & MASK32
        if self.state == self.WAIT or not slot:
            return [p for p in packets if p is not None]

        # a slot of the open integration
        if not self._open:
            self._begin(index)
        self.state = self.RUN
        self.slots += 1
        if alarm:
            self.alarm = True
        else:
            self._add(pairs, bool(info & INFO_OVERFLOW))

        # full close at the frame end
        if self.slots == self.length:
            packets.append(self._close(short=False))
            self._boundary()
        return [p for p in packets if p is not None]
