import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import backend  # noqa: E402

CASES = ROOT / "tests" / "cases" / "backend"

# OPERATIONS
END = 0x00
FRAME = 0x01
DATA = 0x02
IDLE = 0x03
CONFIG = 0x04
TABLE_WRITE = 0x05
TABLE_READ = 0x06
SWAP = 0x07
CHECK = 0x08
READY = 0x09
LINK_RESET = 0x0A
CLOCK = 0x0B

READY_ALWAYS = 0
READY_RANDOM = 1
READY_LOW = 2

SAMPLES = backend.INFO_SAMPLES
ALARM = backend.INFO_ALARM
STROBE = backend.INFO_STROBE
OVERFLOW = backend.INFO_OVERFLOW
SCAN_END = backend.INFO_END

# Frames at the split input reach the integrator about 270 cycles after their end, so this gap empties the path.
DRAIN = 320

# A readout with ready at random half the time takes about 800 cycles. Closes that are sent come further apart,
# unless the bench holds ready low on purpose.
READOUT_CYCLES = 1100

# Cycles that the bench spends on each operation
OP_CYCLES = {CONFIG: 1, TABLE_WRITE: 2, TABLE_READ: 4, SWAP: 3, CHECK: 1, READY: 1, LINK_RESET: 1, CLOCK: 2}


class Vectors:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = backend.BackEnd()
        self.ops = []
        self.expected = []
        self.cut_next = None
        self.time = 0
        self.last_close = None
        self.ready_held = False
        self.headers = []

    # STIMULUS

    def op(self, code, payload=0, aux=0):
        self.ops.append((code << 72) | (aux << 64) | (payload & backend.MASK64))
        self.time += OP_CYCLES.get(code, 0)

    def pairs(self, scale=6000, loud=()):
        """One FFT frame of random bins; the bins in loud get full-scale values."""
        result = []
        for k in range(256):
            if k in loud:
                value = [self.random.choice((-32768, 32767)) for _ in range(4)]
            else:
                value = [self.random.randint(-scale, scale) for _ in range(4)]
            result.append(((value[0], value[1]), (value[2], value[3])))
        return result

    def emit_frame(self, pairs, info, cut, stamp):
        self.op(FRAME, (stamp << 32) | (cut << 8) | info)
        for k in range(256):
            (lo_re, lo_im), (hi_re, hi_im) = pairs[k]
            word = (hi_im & 0xFFFF) << 48 | (hi_re & 0xFFFF) << 32 | (lo_im & 0xFFFF) << 16 | (lo_re & 0xFFFF)
            self.op(DATA, word)

    def frame(self, info, pairs=None, stamp=0, link_busy=False):
        pairs = pairs or self.pairs()
        start = self.time
        self.emit_frame(pairs, info, 0, stamp)
        self.time += 256
        self.model.link_busy = link_busy
        for packet in self.model.frame(pairs, info, stamp):
            short = (packet[0] >> 48) & backend.FLAG_SHORT
            self.close_at(start if short else self.time)
            self.packet(packet)
        self.model.link_busy = False

    def close_at(self, time):
        if self.last_close is not None and not self.ready_held:
            assert time - self.last_close >= READOUT_CYCLES, f"close at {time} too soon after {self.last_close}"
        self.last_close = time
        self.ready_held = False

    def cut_frame(self, length):
        self.emit_frame(self.pairs(), self.random.randrange(16), length, 0)
        self.time += length

    def packet(self, words):
        self.headers.append(words[0])
        if self.cut_next is not None:
            words = words[:self.cut_next]
            self.cut_next = None
            for word in words:
                self.expected.append(word)
            return
        for index, word in enumerate(words):
            self.expected.append(word | ((1 << 64) if index == len(words) - 1 else 0))

    def idle(self, cycles):
        self.op(IDLE, cycles)
        self.time += cycles

    def config(self, length, shift):
        self.op(CONFIG, (shift << 24) | length)
        self.model.integ_length = length
        self.model.power_shift = shift

    def write_weight(self, k, word):
        accepted = self.model.write_weight(k, word)
        assert accepted, "the bench writes weights only while no swap is pending"
        self.op(TABLE_WRITE, word, k)

    def read_weight(self, k):
        self.op(TABLE_READ, self.model.read_weight(k), k)

    def swap(self):
        self.op(SWAP)
        self.model.swap()

    def check(self):
        status = (self.model.bank_select << 2) | (self.model.swap_pending << 1) | self.model.integrating
        self.op(CHECK, status)

    def ready(self, mode):
        self.op(READY, mode)
        self.ready_held |= mode == READY_LOW

    def link_reset(self, words):
        self.op(LINK_RESET, words)
        self.cut_next = words

    def clock(self, running):
        self.op(CLOCK, int(running))

    def weights(self):
        words = []
        for _ in range(256):
            parts = [self.random.randint(-(1 << 15), (1 << 15) - 1) for _ in range(4)]
            words.append(backend.weight_word((parts[0], parts[1]), (parts[2], parts[3])))
        return words

    # FILES

    def write(self):
        CASES.mkdir(parents=True, exist_ok=True)
        self.op(END)
        note = "// generated by tests/unit/backend/gen_vectors.py from model/backend.py, do not edit\n"
        with open(CASES / "stimulus.hex", "w") as out:
            out.write(note)
            for word in self.ops:
                out.write(f"{word:020x}\n")
        with open(CASES / "expected.hex", "w") as out:
            out.write(note)
            for word in self.expected:
                out.write(f"{word:017x}\n")
        with open(CASES / "counts.hex", "w") as out:
            out.write(note)
            out.write(f"{len(self.ops):08x}\n{len(self.expected):08x}\n")


def main():
    v = Vectors(seed=7)
    v.ready(READY_RANDOM)
    v.config(8, 0)

    # weights in both banks, the second set through a swap while nothing integrates
    first_set = v.weights()
    for k in range(256):
        v.write_weight(k, first_set[k])
    v.swap()
    v.check()
    second_set = v.weights()
    for k in range(256):
        v.write_weight(k, second_set[k])
    for k in (0, 1, 128, 129, 255):
        v.read_weight(k)

    # frames before the first strobe are not integrated
    v.frame(SAMPLES)
    v.frame(SAMPLES)

    # a full integration from a strobe, and a continuous one with alarm frames as its first slot and inside
    v.frame(SAMPLES | STROBE, stamp=0x1234)
    for _ in range(7):
        v.frame(SAMPLES)
    v.frame(ALARM)
    for n in range(7):
        v.frame(SAMPLES | (ALARM if n == 3 else 0))
    v.idle(DRAIN)
    v.check()

    # a swap while integrating waits for the full close and acts on the very next frame
    v.frame(SAMPLES)
    v.frame(SAMPLES)
    v.idle(DRAIN)
    v.swap()
    v.check()
    for _ in range(6):
        v.frame(SAMPLES)
    for _ in range(4):
        v.frame(SAMPLES)
    v.idle(DRAIN)
    v.check()

    # a swap while integrating waits for a strobe, which here follows the previous frame directly
    v.swap()
    v.check()
    v.frame(SAMPLES)
    v.frame(SAMPLES | STROBE, stamp=0x2222)
    v.idle(DRAIN)
    v.check()
    for k in (0, 128, 7):
        v.read_weight(k)

    # a strobe that cuts a frame closes the integration short
    for _ in range(4):
        v.frame(SAMPLES)
    v.cut_frame(100)
    v.frame(SAMPLES | STROBE, stamp=0x3333)
    for _ in range(4):
        v.frame(SAMPLES)

    # scan end: the frame of the scan end closes short and nothing more is integrated
    v.frame(SCAN_END)
    v.frame(0)
    v.frame(SAMPLES)
    v.idle(DRAIN)
    v.check()

    # strobe in idle with a new length and shift: frames without samples are skipped but counted
    v.idle(1500)
    v.config(9, 3)
    v.frame(STROBE, stamp=0x4444)
    v.frame(0)
    for _ in range(9):
        v.frame(SAMPLES)
    for _ in range(5):
        v.frame(SAMPLES)
    v.frame(SCAN_END)

    # an integration of alarm frames only gives zero bins
    v.idle(1500)
    v.config(8, 0)
    v.frame(ALARM | STROBE, stamp=0x5555)
    v.frame(ALARM)
    v.frame(SCAN_END)

    # a frame without samples that holds no scan end is skipped and the integration runs on
    v.idle(1500)
    v.frame(SAMPLES | STROBE, stamp=0x5656)
    for _ in range(3):
        v.frame(SAMPLES)
    v.frame(0)
    for _ in range(4):
        v.frame(SAMPLES)

    # a strobe in the frame of a scan end closes the integration before it and integrates nothing after it
    for _ in range(5):
        v.frame(SAMPLES)
    v.frame(STROBE | SCAN_END, stamp=0x5757)
    for _ in range(10):
        v.frame(SAMPLES)
    v.idle(DRAIN)
    v.check()

    # bit 3 of a frame's information marks the integration that adds the frame, its first frame included; an
    # alarm frame adds nothing, and a mark in a cut frame is lost with it
    v.idle(1500)
    v.frame(SAMPLES | STROBE | OVERFLOW, stamp=0x5a5a)
    for _ in range(7):
        v.frame(SAMPLES)
    for n in range(8):
        v.frame(SAMPLES | (ALARM | OVERFLOW if n == 2 else 0))
    for n in range(7):
        v.frame(SAMPLES | (OVERFLOW if n == 6 else 0))
    v.cut_frame(200)
    v.frame(SAMPLES | STROBE, stamp=0x5b5b)
    for _ in range(7):
        v.frame(SAMPLES)

    # saturation in the real split, the separation and the accumulators
    v.idle(1500)
    loud = set(range(0, 256, 3))
    v.frame(SAMPLES | STROBE, pairs=v.pairs(scale=30000, loud=loud), stamp=0x6666)
    for _ in range(7):
        v.frame(SAMPLES, pairs=v.pairs(scale=30000, loud=loud))

    # the link holds the first spectrum, so the second integration is dropped and counted
    v.idle(1500)
    v.ready(READY_LOW)
    for _ in range(8):
        v.frame(SAMPLES)
    for n in range(8):
        v.frame(SAMPLES, link_busy=(n == 7))
    v.idle(DRAIN)
    v.ready(READY_RANDOM)
    for _ in range(8):
        v.frame(SAMPLES)

    # a link reset drops the spectrum being read out
    v.idle(1500)
    v.link_reset(50)
    for _ in range(8):
        v.frame(SAMPLES)
    v.idle(1500)
    for _ in range(8):
        v.frame(SAMPLES)

    # scan end, then the data path clock stops: the readout finishes and a swap acts at once
    for _ in range(5):
        v.frame(SAMPLES)
    v.frame(SCAN_END)
    v.idle(40)
    v.clock(False)
    v.idle(1500)
    v.check()
    v.swap()
    v.check()
    for k in (0, 128, 200):
        v.read_weight(k)
    third_set = v.weights()
    for k in range(256):
        v.write_weight(k, third_set[k])
    v.read_weight(3)
    v.clock(True)

    # the new weights from the next strobe on, read out at the full rate
    v.ready(READY_ALWAYS)
    v.frame(SAMPLES | STROBE, stamp=0x7777)
    for _ in range(7):
        v.frame(SAMPLES)
    v.idle(DRAIN)
    v.check()

    # a strobe right after a full close sends nothing for the empty integration
    v.config(8, 16)
    v.frame(SAMPLES | STROBE, stamp=0x8888)
    for _ in range(7):
        v.frame(SAMPLES)
    v.frame(SAMPLES | STROBE, stamp=0x9999)
    for _ in range(7):
        v.frame(SAMPLES)

    # a scan end right after a full close sends nothing either, and a pending swap acts at a scan end
    v.frame(SCAN_END)
    v.idle(DRAIN)
    v.check()
    v.config(8, 31)
    v.frame(SAMPLES | STROBE, stamp=0xaaaa)
    for _ in range(4):
        v.frame(SAMPLES)
    v.idle(DRAIN)
    v.swap()
    v.check()
    v.frame(SCAN_END)
    v.idle(DRAIN)
    v.check()

    # loud frames with weights that leave one sideband's sums clear, first the upper and then the lower
    for upper, lower in (((0, 0), (32767, -32768)), ((-32768, 32767), (0, 0))):
        v.idle(1500)
        for k in range(256):
            v.write_weight(k, backend.weight_word(upper, lower))
        v.swap()
        v.check()
        loud = set(range(0, 256, 5))
        v.frame(SAMPLES | STROBE, pairs=v.pairs(scale=20000, loud=loud), stamp=0xbbbb)
        for _ in range(7):
            v.frame(SAMPLES, pairs=v.pairs(scale=20000, loud=loud))
        v.frame(SCAN_END)
        v.idle(DRAIN)
        v.check()

    # Every header flag must be seen set and clear
    for flag in (backend.FLAG_ALARM, backend.FLAG_SHORT, backend.FLAG_CLIPPED, backend.FLAG_OVERFLOW):
        assert {bool(word >> 48 & flag) for word in v.headers} == {False, True}, flag

    v.write()
    print(f"{len(v.ops)} operations, {len(v.expected)} spectrum words")


if __name__ == "__main__":
    main()
