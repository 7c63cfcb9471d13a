import pytest

from backend import (BackEnd, FLAG_ALARM, FLAG_CLIPPED, FLAG_OVERFLOW, FLAG_SHORT, INFO_ALARM, INFO_END,
                     INFO_OVERFLOW, INFO_SAMPLES, INFO_STROBE, MASK32, fft_pairs, frame_power, power_term, real_split, rnd, sat,
                     separate, split_order, weight_word)

UNITY = weight_word((0, 0), (0, 0))


def zero_frame():
    return [((0, 0), (0, 0)) for _ in range(256)]


def frame_with(values):
    """A frame of zeros with some X values set, values[n] = (re, im) of X[n], n = 0 .. 511."""
    pairs = [[(0, 0), (0, 0)] for _ in range(256)]
    for n, value in values.items():
        pairs[n % 256][n // 256] = value
    return [tuple(p) for p in pairs]


def header(packet):
    word0, word1 = packet[0], packet[1]
    return {
        "type": word0 >> 56,
        "flags": (word0 >> 48) & 0xFF,
        "shift": (word0 >> 40) & 0xFF,
        "added": word0 & MASK32,
        "frame_stamp": word1 >> 32,
        "sample_stamp": (word1 >> 16) & 0xFFFF,
        "dropped": word1 & 0xFFFF,
    }


# ARITHMETIC

def test_rounding():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-1, 1) == 0
    assert rnd(8192, 14) == 1
    assert rnd(8191, 14) == 0
    assert rnd(-8193, 14) == -1
    assert rnd(-8192, 14) == 0


def test_order():
    order = split_order()
    assert order[:6] == [0, 128, 1, 255, 2, 254]
    assert order[-2:] == [127, 129]
    assert sorted(order) == list(range(256))


def test_bin_0_and_128_pairing():
    pairs = frame_with({0: (100, 50), 256: (7, 9), 128: (10, 20), 384: (30, -4)})
    a, b = real_split(pairs)
    # bin 0 pairs X[0] with itself, X[256] is not used
    assert a[0] == (100, 0)
    assert b[0] == (50, 0)
    # bin 128 pairs X[128] with X[384], both from word 128
    assert a[128] == (20, 12)
    assert b[128] == (8, 10)


def test_bin_k_pairs_with_word_256_minus_k():
    # bin 1 takes Y = X[511], the upper half of word 255; bin 255 takes Y = X[257], the upper half of word 1
    pairs = frame_with({1: (40, 2), 511: (-20, 6), 255: (3, 3), 257: (5, -1)})
    a, b = real_split(pairs)
    assert a[1] == (10, -2)
    assert b[1] == (4, -30)
    assert a[255] == (4, 2)
    assert b[255] == (1, 1)


def test_real_split_saturation():
    # Re Y - Re X = 32767 + 32768 rounds to 32768, which clips
    pairs = frame_with({1: (-32768, 0), 511: (32767, 0)})
    a, b = real_split(pairs)
    assert b[1] == (0, 32767)
    assert a[1] == (0, 0)


def test_separation_unit_weights():
    one = 1 << 14
    a = [(1000, -2000)] * 256
    b = [(300, 400)] * 256
    words = [weight_word((one, 0), (0, one))] * 256
    usb, lsb = separate(a, b, words)
    # Wu = 1: USB = A + B; Wl = j: LSB = j A + B
    assert usb[5] == (1300, -1600)
    assert lsb[5] == (2000 + 300, 1000 + 400)


def test_separation_rounding_and_saturation():
    half = 1 << 13
    words = [weight_word((half, 0), (-(1 << 15), 0))] * 256
    a = [(32000, 3)] * 256
    b = [(32767, -3)] * 256
    usb, lsb = separate(a, b, words)
    # Wu = 0.5: 32767 / 2 rounds up to 16384, -3 / 2 rounds to -1
    assert usb[0] == (32767, 2)
    # Wl = -2: -64000 + 32767 and -6 - 3
    assert lsb[0] == (-31233, -9)


def test_power_term():
    assert power_term((3, 4), 0) == 25
    assert power_term((3, 4), 1) == 13
    assert power_term((3, 4), 2) == 6
    assert power_term((-32768, -32768), 0) == 1 << 31
    assert power_term((-32768, -32768), 31) == 1


def test_frame_power_takes_fft_output():
    pairs = frame_with({1: (40, 2), 511: (-20, 6)})
    output = [(k, pairs[k][0][0], pairs[k][0][1], pairs[k][1][0], pairs[k][1][1]) for k in reversed(range(256))]
    assert fft_pairs(output) == pairs
    usb, lsb = frame_power(output, [UNITY] * 256)
    # zero weights: USB = A = (10, -2), LSB = B = (4, -30)
    assert usb[1] == 104
    assert lsb[1] == 916


# INTEGRATION

def loud_frame():
    """A frame whose bins separate to nearly full-scale powers with zero weights."""
    return [((-32768, -32768), (-32768, 32767)) for _ in range(256)]


def test_full_integration_and_saturation():
    backend = BackEnd()
    backend.integ_length = 3
    for k in range(256):
        backend.write_weight(k, UNITY)
    packets = []
    for n in range(8):
        info = INFO_SAMPLES | (INFO_STROBE if n == 0 else 0)
        packets += backend.frame(loud_frame(), info, sample_stamp=0x1234)
    assert len(packets) == 1
    fields = header(packets[0])
    assert fields["type"] == 0x90
    assert fields["added"] == 8
    assert fields["flags"] == FLAG_CLIPPED
    assert fields["frame_stamp"] == 0
    assert fields["sample_stamp"] == 0x1234
    # bin 1: A = (-32768, -32767), whose power 2^31 - 2^16 + 1 saturates in the third frame
    a, b = real_split(loud_frame())
    assert a[1] == (-32768, -32767)
    assert power_term(a[1], 0) == (1 << 31) - (1 << 16) + 1
    assert packets[0][3] & MASK32 == MASK32


def test_first_frame_writes():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (8, 6)})
    packets = []
    for n in range(8):
        info = INFO_SAMPLES | (INFO_STROBE if n == 0 else 0)
        packets += backend.frame(pairs, info)
    # bin 0: A = (8, 0), B = (6, 0), zero weights, so USB power 64 and LSB power 36 per frame
    assert packets[0][2] == (36 * 8 << 32) | (64 * 8)
    assert header(packets[0])["flags"] == 0


def test_strobe_cut_integration():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (4, 0)})
    packets = []
    packets += backend.frame(pairs, INFO_SAMPLES | INFO_STROBE, sample_stamp=10)
    packets += backend.frame(pairs, INFO_SAMPLES)
    packets += backend.frame(pairs, INFO_SAMPLES)
    assert packets == []
    # the strobe closes the first integration after three frames and starts the next one
    packets += backend.frame(pairs, INFO_SAMPLES | INFO_STROBE, sample_stamp=20)
    assert len(packets) == 1
    fields = header(packets[0])
    assert fields["flags"] == FLAG_SHORT
    assert fields["added"] == 3
    assert fields["sample_stamp"] == 10
    assert packets[0][2] == 3 * 16
    for _ in range(7):
        packets += backend.frame(pairs, INFO_SAMPLES)
    fields = header(packets[1])
    assert fields["flags"] == 0
    assert fields["frame_stamp"] == 0
    assert fields["sample_stamp"] == 20


def test_alarm_frame_takes_a_slot():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    packets = backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
    packets += backend.frame(pairs, INFO_SAMPLES | INFO_ALARM)
    packets += backend.frame(pairs, INFO_ALARM)
    for _ in range(5):
        packets += backend.frame(pairs, INFO_SAMPLES)
    assert len(packets) == 1
    fields = header(packets[0])
    assert fields["flags"] == FLAG_ALARM
    assert fields["added"] == 6
    assert packets[0][2] == 6 * 4


def test_only_alarm_frames_give_zero_bins():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    packets = backend.frame(pairs, INFO_ALARM | INFO_STROBE)
    packets += backend.frame(zero_frame(), INFO_END)
    assert len(packets) == 1
    assert header(packets[0])["added"] == 0
    assert header(packets[0])["flags"] == FLAG_ALARM | FLAG_SHORT
    assert all(word == 0 for word in packets[0][2:])


def test_scan_end_short_integration():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    # strobe in idle: frames without samples are skipped until the first slot, but counted
    packets = backend.frame(zero_frame(), INFO_STROBE, sample_stamp=5)
    packets += backend.frame(zero_frame(), 0)
    for _ in range(10):
        packets += backend.frame(pairs, INFO_SAMPLES)
    assert len(packets) == 1
    assert header(packets[0])["frame_stamp"] == 2
    assert backend.integrating
    # the data stops: the second integration closes short with two frames, then nothing is integrated
    packets += backend.frame(zero_frame(), INFO_END)
    assert len(packets) == 2
    fields = header(packets[1])
    assert fields["flags"] == FLAG_SHORT
    assert fields["added"] == 2
    assert fields["frame_stamp"] == 10
    assert not backend.integrating
    packets += backend.frame(pairs, INFO_SAMPLES)
    assert len(packets) == 2


def test_frame_without_samples_in_a_scan_is_skipped():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    packets = backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
    packets += backend.frame(zero_frame(), 0)
    for _ in range(7):
        packets += backend.frame(pairs, INFO_SAMPLES)
    assert len(packets) == 1
    fields = header(packets[0])
    assert fields["flags"] == 0
    assert fields["added"] == 8
    assert backend.integrating


def test_strobe_in_the_frame_of_a_scan_end_belongs_to_that_scan():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    packets = backend.frame(pairs, INFO_SAMPLES | INFO_STROBE, sample_stamp=3)
    for _ in range(9):
        packets += backend.frame(pairs, INFO_SAMPLES)
    assert len(packets) == 1
    # the strobe closes the second integration short and its own integration ends with the scan
    packets += backend.frame(zero_frame(), INFO_STROBE | INFO_END, sample_stamp=9)
    assert len(packets) == 2
    assert header(packets[1])["flags"] == FLAG_SHORT
    assert header(packets[1])["added"] == 2
    assert not backend.integrating
    for _ in range(20):
        packets += backend.frame(pairs, INFO_SAMPLES)
    assert len(packets) == 2


def test_drop_is_counted():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    packets = backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
    for _ in range(7):
        packets += backend.frame(pairs, INFO_SAMPLES)
    backend.link_busy = True
    for _ in range(8):
        packets += backend.frame(pairs, INFO_SAMPLES)
    backend.link_busy = False
    for _ in range(8):
        packets += backend.frame(pairs, INFO_SAMPLES)
    assert len(packets) == 2
    assert header(packets[1])["dropped"] == 1
    assert header(packets[1])["frame_stamp"] == 16


def test_swap_at_once_and_pending():
    backend = BackEnd()
    backend.integ_length = 8
    assert backend.write_weight(3, 111)
    backend.swap()
    assert backend.bank_select == 1 and not backend.swap_pending
    backend.frame(zero_frame(), INFO_SAMPLES | INFO_STROBE)
    backend.swap()
    assert backend.swap_pending
    assert not backend.write_weight(3, 222)
    for _ in range(7):
        backend.frame(zero_frame(), INFO_SAMPLES)
    assert backend.bank_select == 0 and not backend.swap_pending
    assert backend.read_weight(3) == 111


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__]))


# OVERFLOW FLAG

def test_overflow_marks_the_integration_that_adds_the_frame():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    infos = [INFO_SAMPLES | INFO_STROBE | INFO_OVERFLOW] + [INFO_SAMPLES] * 7
    infos += [INFO_SAMPLES] * 3 + [INFO_ALARM | INFO_OVERFLOW] + [INFO_SAMPLES] * 4
    infos += [INFO_SAMPLES] * 7 + [INFO_SAMPLES | INFO_OVERFLOW]
    packets = []
    for info in infos:
        packets += backend.frame(pairs, info)
    assert [header(packet)["flags"] for packet in packets] == [FLAG_OVERFLOW, FLAG_ALARM, FLAG_OVERFLOW]


def test_separation_sums_set_the_overflow_flag():
    # X[3] and X[509] give A[3] = B[3] = 20000, so USB = A + B with a unit weight
    pairs = frame_with({3: (20000, 20000), 509: (20000, 20000)})
    a, b = real_split(pairs)
    assert a[3] == (20000, 0) and b[3] == (20000, 0)
    sites = set()
    usb, _ = separate(a, b, [weight_word((16384, 0), (0, 0))] * 256, sites)
    assert usb[3] == (32767, 0)
    assert sites == {("usb", "re", "high")}
    for weights, flags in ((weight_word((16384, 0), (0, 0)), FLAG_OVERFLOW), (UNITY, 0)):
        backend = BackEnd()
        backend.integ_length = 8
        backend.power_shift = 4
        backend.banks[backend.bank_select] = [weights] * 256
        packets = []
        for n in range(8):
            packets += backend.frame(pairs, INFO_SAMPLES | (INFO_STROBE if n == 0 else 0))
        assert header(packets[0])["flags"] == flags


# STATUS BIT 11

def test_overflow_seen_follows_the_spectra_sent():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    infos = [INFO_SAMPLES | INFO_STROBE] + [INFO_SAMPLES] * 7
    infos += [INFO_SAMPLES | INFO_OVERFLOW] + [INFO_SAMPLES] * 7
    infos += [INFO_SAMPLES] * 8
    seen = []
    for info in infos:
        if backend.frame(pairs, info):
            seen.append(backend.overflow_seen)
    assert seen == [False, True, True]
    backend.clear_alarms()
    assert not backend.overflow_seen


def test_dropped_integration_leaves_overflow_seen_clear():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    infos = [INFO_SAMPLES | INFO_STROBE | INFO_OVERFLOW] + [INFO_SAMPLES] * 7
    for index, info in enumerate(infos):
        backend.link_busy = index == len(infos) - 1
        assert backend.frame(pairs, info) == []
    assert backend.dropped == 1
    assert not backend.overflow_seen


# STATUS BIT 12

def test_drop_seen_set_by_each_drop_and_cleared_with_the_alarms():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    infos = [INFO_SAMPLES | INFO_STROBE] + [INFO_SAMPLES] * 15
    seen = []
    for index, info in enumerate(infos):
        backend.link_busy = index == 15
        backend.frame(pairs, info)
        seen.append(backend.drop_seen)
    assert seen == [False] * 15 + [True]
    assert backend.dropped == 1
    backend.clear_alarms()
    assert not backend.drop_seen


def test_short_close_dropped_sets_drop_seen():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
    backend.link_busy = True
    assert backend.frame(pairs, INFO_SAMPLES | INFO_STROBE) == []
    assert backend.drop_seen


def test_drop_seen_once_the_dropped_count_saturates():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    backend.link_busy = True
    backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)

    # Alarm frames take their slot without being added, which keeps the loop short
    for _ in range(0xFFFF):
        backend.frame(pairs, INFO_ALARM | INFO_STROBE)
    assert backend.dropped == 0xFFFF
    backend.clear_alarms()
    backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
    assert backend.dropped == 0xFFFF
    assert backend.drop_seen
    backend.link_busy = False
    packets = backend.frame(pairs, INFO_SAMPLES | INFO_STROBE)
    assert header(packets[0])["dropped"] == 0xFFFF
    assert backend.drop_seen


def test_sent_spectra_leave_drop_seen_clear():
    backend = BackEnd()
    backend.integ_length = 8
    pairs = frame_with({0: (2, 0)})
    infos = [INFO_SAMPLES | INFO_STROBE] + [INFO_SAMPLES] * 23
    sent = sum(len(backend.frame(pairs, info)) for info in infos)
    assert sent == 3
    assert not backend.drop_seen
