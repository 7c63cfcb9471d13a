WRITE = 0x01
READ = 0x02
WRITE_RESPONSE = 0x81
READ_RESPONSE = 0x82
SPECTRUM = 0x90

OK = 0x00
OPCODE = 0x01
LENGTH = 0x02
ADDRESS = 0x03
BUSY = 0x04
NOT_READY = 0x05

MAX_COUNT = 256
WORD_MASK = (1 << 64) - 1

# ADDRESS MAP
WINDOWS = {
    "registers": (0x0000, 0x10),
    "weights": (0x1000, 0x100),
    "capture_a": (0x2000, 0x100),
    "capture_b": (0x2100, 0x100),
}

ID = 0x0
STATUS = 0x1
COMMAND = 0x2
INTEG_LENGTH = 0x3
POWER_SHIFT = 0x4
GAIN_A = 0x5
OFFSET_A = 0x6
GAIN_B = 0x7
OFFSET_B = 0x8
EST_CONTROL = 0x9
EST_STEP = 0xA
EST_THRESHOLD = 0xB
COEF_A = 0xC
COEF_B = 0xD

REGISTER_RESET = {
    ID: 0xDBE50100,
    INTEG_LENGTH: 1024,
    POWER_SHIFT: 0,
    GAIN_A: 0x40004000,
    OFFSET_A: 0,
    GAIN_B: 0x40004000,
    OFFSET_B: 0,
    EST_CONTROL: 0xF,
    EST_STEP: 1,
    EST_THRESHOLD: 0x01000000,
    COEF_A: 0,
    COEF_B: 0,
}
LINK_REGISTERS = range(INTEG_LENGTH, EST_THRESHOLD + 1)
CORE_REGISTERS = (STATUS, COMMAND, COEF_A, COEF_B)

# STATUS BITS
STREAMS_ALIGNED = 1 << 0
RUNNING = 1 << 1
SWAP_PENDING = 1 << 2
CAPTURE_BUSY = 1 << 3
INTEGRATING = 1 << 4
OVERFLOW = 1 << 8
UNDERFLOW = 1 << 9
MISMATCH = 1 << 10
OVERFLOW_SEEN = 1 << 11
DROP_SEEN = 1 << 12
STATUS_LIVE = STREAMS_ALIGNED | RUNNING | SWAP_PENDING | CAPTURE_BUSY | INTEGRATING | OVERFLOW | UNDERFLOW | MISMATCH

# COMMAND BITS
SWAP = 1 << 0
START_CAPTURE = 1 << 1
CLEAR_ALARMS = 1 << 2

# SPECTRUM FLAGS
FLAG_ALARM = 1 << 0
FLAG_SHORT = 1 << 1
FLAG_CLIPPED = 1 << 2


def request_header(opcode, tag, count, address):
    return (opcode & 0xFF) << 56 | (tag & 0xFF) << 48 | (count & 0x1FF) << 32 | (address & 0xFFFFFFFF)


def write_request(tag, address, data):
    """Words of a write request as (word, last) pairs."""
    words = [(request_header(WRITE, tag, len(data), address), False)]
    words += [(value & WORD_MASK, index == len(data) - 1) for index, value in enumerate(data)]
    return words


def read_request(tag, address, count):
    return [(request_header(READ, tag, count, address), True)]


def response_header(kind, tag, status, address):
    return (kind & 0xFF) << 56 | (tag & 0xFF) << 48 | (status & 0xFF) << 40 | (address & 0xFFFFFFFF)


def parse_header(word):
    return {
        "opcode": word >> 56 & 0xFF,
        "tag": word >> 48 & 0xFF,
        "status": word >> 40 & 0xFF,
        "count": word >> 32 & 0x1FF,
        "address": word & 0xFFFFFFFF,
    }


def window_of(address, count):
    """Name of the window that holds the whole range, or None."""
    for name, (base, size) in WINDOWS.items():
        if base <= address < base + size:
            return name if address + count <= base + size else None
    return None


class Expected:
    """One expected response word: value, the bits that are compared, and tlast."""

    def __init__(self, value, mask=WORD_MASK, last=False):
        self.value = value & mask
        self.mask = mask
        self.last = last


class LinkModel:
    """Responses to a stream of request words, for requests whose outcome the data path cannot change.

    A read of STATUS, which the core changes on its own, is compared only in the bits of known_bits. Bits 11 and
    12 are known: they read overflow_seen and drop_seen, which no spectrum or drop sets here and a clear of the
    alarms clears. A request with several faults takes the first of opcode, length, address, not ready and busy.
    """

    def __init__(self, weights=None):
        self.registers = dict(REGISTER_RESET)
        self.weights = list(weights) if weights is not None else [None] * 256
        self.core_in_reset = False
        self.swap_pending = False
        self.capture_busy = False
        self.overflow_seen = False
        self.drop_seen = False
        self.known_bits = {STATUS: WORD_MASK ^ STATUS_LIVE}

    # REQUEST STREAM
    def respond(self, words):
        """Responses, in order, to a list of (word, last) pairs that starts with a header."""
        responses = []
        index = 0
        while index < len(words):
            word, last = words[index]
            fields = parse_header(word)
            opcode, count = fields["opcode"], fields["count"]
            end = index
            while not words[end][1]:
                end += 1
            body = words[index + 1:end + 1]
            if opcode not in (WRITE, READ):
                status = OPCODE
            elif count == 0 or count > MAX_COUNT:
                status = LENGTH
            elif opcode == READ and not last:
                status = LENGTH
            elif opcode == WRITE and len(body) != count:
                status = LENGTH
            else:
                status = None
            if status is None:
                status = self.check_access(opcode, fields["address"], count)
            responses.append(self.answer(opcode, fields, status, [value for value, _ in body]))
            index = end + 1
        return responses

    def check_access(self, opcode, address, count):
        window = window_of(address, count)
        if window is None:
            return ADDRESS
        if window.startswith("capture") and opcode == WRITE:
            return ADDRESS
        if self.touches_core(window, address, count) and self.core_in_reset:
            return NOT_READY
        if window == "weights" and opcode == WRITE and self.swap_pending:
            return BUSY
        if window.startswith("capture") and self.capture_busy:
            return BUSY
        return OK

    @staticmethod
    def touches_core(window, address, count):
        if window != "registers":
            return True
        return any(address <= register < address + count for register in CORE_REGISTERS)

    def answer(self, opcode, fields, status, data):
        tag, address, count = fields["tag"], fields["address"], fields["count"]
        if opcode not in (WRITE, READ):
            return [Expected(response_header(0x80 | opcode & 0x7F, tag, status, address), last=True)]
        if opcode == WRITE:
            if status == OK:
                self.write(address, data)
            return [Expected(response_header(WRITE_RESPONSE, tag, status, address), last=True)]
        header = response_header(READ_RESPONSE, tag, status, address)
        if status != OK:
            return [Expected(header, last=True)]
        packet = [Expected(header)]
        for offset in range(count):
            value, mask = self.read(address + offset)
            packet.append(Expected(value, mask, last=offset == count - 1))
        return packet

    # STORAGE
    def write(self, address, data):
        for offset, value in enumerate(data):
            target = address + offset
            if target < 0x10:
                if target in LINK_REGISTERS or target in (COEF_A, COEF_B):
                    self.registers[target] = value & 0xFFFFFFFF
                elif target == COMMAND and value & CLEAR_ALARMS:
                    self.overflow_seen = False
                    self.drop_seen = False
            elif WINDOWS["weights"][0] <= target < WINDOWS["weights"][0] + 0x100:
                self.weights[target - WINDOWS["weights"][0]] = value & WORD_MASK

    def read(self, address):
        if address < 0x10:
            if address in self.known_bits:
                mask = self.known_bits[address]
                value = self.registers.get(address, 0)
                if address == STATUS:
                    value = (OVERFLOW_SEEN if self.overflow_seen else 0) | (DROP_SEEN if self.drop_seen else 0)
                return value & mask, mask
            if address == COMMAND:
                return 0, 0
            return self.registers.get(address, 0), WORD_MASK
        base = WINDOWS["weights"][0]
        if base <= address < base + 0x100:
            value = self.weights[address - base]
            return (0, 0) if value is None else (value, WORD_MASK)
        return 0, 0
