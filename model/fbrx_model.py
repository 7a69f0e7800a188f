import math
import random
from collections import namedtuple

Bandwidth = namedtuple("Bandwidth", "code n m tap_base shift step")

BANDWIDTHS = {
    1: Bandwidth(1, 8, 9, 0, 3, 12),
    2: Bandwidth(2, 16, 18, 36, 4, 6),
    3: Bandwidth(3, 32, 36, 108, 5, 3),
    4: Bandwidth(4, 48, 54, 252, 6, 2),
}

RING_SIZE = 240
TAP_WORDS = 512
COEFFICIENT_WORDS = 256
PILOT_WORDS = 1024
TWIDDLE_BASE = 0
SYNC_BASE = (96, 144)
PILOT_BASE = 192
ROLLOFF = 0.2
PROTOTYPE_PEAK = 0.97
UNIT_VALUE = 23170
VALUE_SEED = 2400

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

ID_VALUE = 0x46420001
ACCUMULATOR_BITS = 40
CORDIC_BITS = 34

# register addresses
ID = 0x0000
STATUS = 0x0001
SYMBOL_COUNT = 0x0002
SYMBOL_INDEX = 0x0003
APPLY = 0x0004
BURST = 0x0005
NEXT_SYMBOL = 0x0006
BANDWIDTH = 0x0008
MEM_READ_DATA = 0x0010
ACTIVE_BURST = 0x0015
ACTIVE_BANDWIDTH = 0x0018
TAPS = 0x1000
COEFFICIENTS = 0x2000
NODE_STATUS = 0xFF00

# ring response status
DONE = 0
BUSY = 1
IN_RESET = 2
NO_ADDRESS = 3

BURST_MASK = 0x000017FF
NEXT_SYMBOL_MASK = 0x000001FF
BANDWIDTH_MASK = 0x77777777
APPLY_MASK = 0x0001FFFF


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(value):
    real, imaginary = value
    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


def saturate(value):
    return max(-32768, min(32767, value))


def round_sat(value, shift):
    return saturate((value + (1 << (shift - 1))) >> shift)


def accumulate_check(value):
    if not -(1 << (ACCUMULATOR_BITS - 1)) <= value < (1 << (ACCUMULATOR_BITS - 1)):
        raise ModelError("accumulator overflow: %d" % value)
    return value


def multiply(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def multiply_conjugate(a, b):
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def fold(window, taps, n):
    folded = []
    for q in range(n):
        real = 0
        imaginary = 0
        for i in range(q, len(window), n):
            real += window[i][0] * taps[i]
            imaginary += window[i][1] * taps[i]
        folded.append((round_sat(accumulate_check(real), 13),
                       round_sat(accumulate_check(imaginary), 13)))
    return folded


def transform_sums(folded, twiddle, bandwidth, rotation):
    n = bandwidth.n
    sums = []
    for k in range(n):
        real = 0
        imaginary = 0
        for q in range(n):
            product = multiply(folded[q], twiddle(bandwidth.step * ((k * (q + rotation)) % n)))
            real += product[0]
            imaginary += product[1]
        sums.append((accumulate_check(real), accumulate_check(imaginary)))
    return sums


def transform(folded, twiddle, bandwidth, rotation):
    shift = 15 + bandwidth.shift
    return [(round_sat(real, shift), round_sat(imaginary, shift))
            for real, imaginary in transform_sums(folded, twiddle, bandwidth, rotation)]


def channel_sample(result, reference):
    real, imaginary = multiply_conjugate(result, reference)
    return round_sat(real, 15), round_sat(imaginary, 15)


def correlation_term(a, b):
    real, imaginary = multiply_conjugate(a, b)
    return real >> 15, imaginary >> 15


def cordic_angle(real, imaginary):
    x = signed(real, 32)
    y = signed(imaginary, 32)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        if max(abs(x), abs(y)) >= 1 << (CORDIC_BITS - 1):
            raise ModelError("cordic overflow")
    return angle % 65536


def round_half_up(value):
    return int(math.floor(value + 0.5))


def root_raised_cosine(t, rolloff=ROLLOFF):
    if abs(t) < 1e-12:
        return 1.0 - rolloff + 4.0 * rolloff / math.pi
    if abs(abs(t) - 1.0 / (4.0 * rolloff)) < 1e-9:
        return rolloff / math.sqrt(2.0) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                           + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
    numerator = math.sin(math.pi * t * (1 - rolloff)) + 4 * rolloff * t * math.cos(math.pi * t * (1 + rolloff))
    return numerator / (math.pi * t * (1 - (4 * rolloff * t) ** 2))


def prototype_shape(bandwidth, offset=0.0):
    m = bandwidth.m
    centre = (4 * m - 1) / 2.0
    return [root_raised_cosine((i - offset - centre) / m) for i in range(4 * m)]


def prototype_taps(bandwidth):
    # normalization: the largest polyphase sum of |h[lN + q]| is set to 0.97 of full scale,
    # so no fold output can saturate for any full-scale input
    shape = prototype_shape(bandwidth)
    n = bandwidth.n
    largest = max(sum(abs(shape[i]) for i in range(q, len(shape), n)) for q in range(n))
    scale = PROTOTYPE_PEAK * 32768 / largest
    taps = [round_half_up(value * scale) for value in shape]
    for q in range(n):
        if sum(abs(taps[i]) for i in range(q, len(taps), n)) >= 32768:
            raise ModelError("prototype polyphase sum reaches full scale")
    return taps


def tap_image():
    image = {}
    for bandwidth in BANDWIDTHS.values():
        for i, tap in enumerate(prototype_taps(bandwidth)):
            image[bandwidth.tap_base + i] = tap & 0xFFFF
    return image


def twiddle_value(j):
    angle = 2 * math.pi * j / 96
    return round_half_up(32767 * math.cos(angle)), round_half_up(-32767 * math.sin(angle))


def reference_values(seed=VALUE_SEED):
    generator = random.Random(seed)
    sets = []
    for _ in range(3):
        sets.append([(generator.choice((-UNIT_VALUE, UNIT_VALUE)), generator.choice((-UNIT_VALUE, UNIT_VALUE)))
                     for _ in range(48)])
    return sets


def coefficient_image(seed=VALUE_SEED):
    image = {}
    for j in range(96):
        image[TWIDDLE_BASE + j] = pack(twiddle_value(j))
    sync0, sync1, pilot = reference_values(seed)
    for k in range(48):
        image[SYNC_BASE[0] + k] = pack(sync0[k])
        image[SYNC_BASE[1] + k] = pack(sync1[k])
        image[PILOT_BASE + k] = pack(pilot[k])
    return image


class Fbrx:
    def __init__(self, lanes=3):
        if lanes not in (3, 4):
            raise ModelError("LANES must be 3 or 4")
        self.lanes = lanes
        self.streams = 8 * lanes
        self.tap_memory = [None] * TAP_WORDS
        self.coefficient_memory = [None] * COEFFICIENT_WORDS
        self.tap_reads = set()
        self.coefficient_reads = set()
        self.output = []
        self.saturations = 0
        self.stalled = False
        self.in_reset = False
        self.node_status = 1
        self._clear_core()

    # core reset

    def _clear_core(self):
        self.burst = 0
        self.next_symbol = 0
        self.active_next_symbol = 0
        self.bandwidth = [0, 0, 0, 0]
        self.apply = 0
        self.active_burst = 0
        self.active_bandwidth = [0, 0, 0, 0]
        self.framing = False
        self.dropped = False
        self.read_valid = False
        self.symbol_count = 0
        self.symbol_index = 0
        self.started = False
        self.memory_read_data = 0
        self.memory_request = None
        self.rings = [[(0, 0)] * RING_SIZE for _ in range(self.streams)]
        self.write_position = [0] * self.streams
        self.arrivals = [0] * self.streams
        self.pilot_memory = [0] * PILOT_WORDS
        self.folded = [[(0, 0)] * 48 for _ in range(self.lanes)]

    def assert_core_reset(self):
        self.in_reset = True
        self.node_status |= 1
        self._clear_core()

    def release_core_reset(self):
        self.in_reset = False

    def core_reset(self):
        self.assert_core_reset()
        self.release_core_reset()

    def ring_reset(self):
        self.node_status |= 1

    # memories

    def preload(self):
        for address, word in tap_image().items():
            self.tap_memory[address] = word
        for address, word in coefficient_image().items():
            self.coefficient_memory[address] = word

    def tap(self, address):
        word = self.tap_memory[address]
        if word is None:
            raise ModelError("tap word %d read before it was written" % address)
        self.tap_reads.add(address)
        return signed(word, 16)

    def coefficient(self, address):
        word = self.coefficient_memory[address]
        if word is None:
            raise ModelError("coefficient word %d read before it was written" % address)
        self.coefficient_reads.add(address)
        return unpack(word)

    def settle(self):
        if self.memory_request is None or self.stalled or self.in_reset:
            return
        kind, memory, address, data = self.memory_request
        target = self.tap_memory if memory == "taps" else self.coefficient_memory
        if kind == "write":
            target[address] = data
        else:
            self.memory_read_data = 0 if target[address] is None else target[address]
            self.read_valid = True
        self.memory_request = None

    # configuration

    def code(self, stream, bandwidth=None):
        if stream >= self.streams:
            return 0
        words = self.active_bandwidth if bandwidth is None else bandwidth
        code = (words[stream // 8] >> (4 * (stream % 8))) & 7
        return code if code in BANDWIDTHS else 0

    def enabled(self):
        return [s for s in range(self.streams) if self.code(s)]

    def burst_length(self):
        length = self.active_burst & 0xFF
        return length if length else 256

    def status_word(self):
        return (int(self.framing) | int(self.dropped) << 1
                | int(self.memory_request is not None) << 2 | int(self.read_valid) << 3)

    # ring accesses

    def ring_write(self, address, data):
        self.settle()
        data &= 0xFFFFFFFF
        if address == NODE_STATUS:
            if data & 1:
                self.node_status &= ~1
            return DONE
        if not self._mapped(address):
            return NO_ADDRESS
        if self.in_reset:
            return IN_RESET
        if address == STATUS:
            if data & 1:
                self.framing = False
            if data & 2:
                self.dropped = False
        elif address == APPLY:
            self.apply = data & APPLY_MASK
        elif address == BURST:
            self.burst = data & BURST_MASK
        elif address == NEXT_SYMBOL:
            self.next_symbol = data & NEXT_SYMBOL_MASK
        elif BANDWIDTH <= address < BANDWIDTH + 4:
            self.bandwidth[address - BANDWIDTH] = data & BANDWIDTH_MASK
        elif TAPS <= address < TAPS + TAP_WORDS or COEFFICIENTS <= address < COEFFICIENTS + COEFFICIENT_WORDS:
            return self._memory_request("write", address, data)
        else:
            return NO_ADDRESS
        return DONE

    def ring_read(self, address):
        self.settle()
        if address == NODE_STATUS:
            return DONE, (self.node_status & 1) | int(self.in_reset) << 1
        if not self._mapped(address):
            return NO_ADDRESS, 0
        if self.in_reset:
            return IN_RESET, 0
        if TAPS <= address < TAPS + TAP_WORDS or COEFFICIENTS <= address < COEFFICIENTS + COEFFICIENT_WORDS:
            return self._memory_request("read", address, 0), 0
        values = {
            ID: ID_VALUE | self.lanes << 8,
            STATUS: self.status_word(),
            SYMBOL_COUNT: self.symbol_count,
            SYMBOL_INDEX: self.symbol_index | int(self.started) << 8,
            APPLY: self.apply,
            BURST: self.burst,
            NEXT_SYMBOL: self.next_symbol,
            MEM_READ_DATA: self.memory_read_data,
            ACTIVE_BURST: self.active_burst,
        }
        for j in range(4):
            values[BANDWIDTH + j] = self.bandwidth[j]
            values[ACTIVE_BANDWIDTH + j] = self.active_bandwidth[j]
        return DONE, values[address]

    def _mapped(self, address):
        return (address in (ID, STATUS, SYMBOL_COUNT, SYMBOL_INDEX, APPLY, BURST, NEXT_SYMBOL,
                            MEM_READ_DATA, ACTIVE_BURST)
                or BANDWIDTH <= address < BANDWIDTH + 4
                or ACTIVE_BANDWIDTH <= address < ACTIVE_BANDWIDTH + 4
                or TAPS <= address < TAPS + TAP_WORDS
                or COEFFICIENTS <= address < COEFFICIENTS + COEFFICIENT_WORDS)

    def _memory_request(self, kind, address, data):
        if self.memory_request is not None:
            return BUSY
        if address >= COEFFICIENTS:
            self.memory_request = (kind, "coefficients", address - COEFFICIENTS, data)
        else:
            self.memory_request = (kind, "taps", address - TAPS, data)
        if kind == "read":
            self.read_valid = False
        return DONE

    # sample intake

    def beat(self, tdata, tuser):
        if self.in_reset:
            raise ModelError("beat offered while the core is in reset")
        self.settle()
        stream = tuser & 0x1F
        if tuser & 0x20:
            self._symbol_start()
        if not self.code(stream):
            self.dropped = True
            return
        sample = (signed(tdata, 14), signed(tdata >> 16, 14))
        self.rings[stream][self.write_position[stream]] = sample
        self.write_position[stream] = (self.write_position[stream] + 1) % RING_SIZE
        self.arrivals[stream] += 1

    def window(self, stream):
        size = 4 * BANDWIDTHS[self.code(stream)].m
        start = (self.write_position[stream] - size) % RING_SIZE
        return [self.rings[stream][(start + i) % RING_SIZE] for i in range(size)]

    # symbol start

    def _symbol_start(self):
        before = list(self.active_bandwidth)
        self.symbol_count = (self.symbol_count + 1) & 0xFFFF
        applied = bool(self.apply & 0x10000) and self.symbol_count == self.apply & 0xFFFF
        if applied:
            self.active_burst = self.burst
            self.active_bandwidth = list(self.bandwidth)
            self.active_next_symbol = self.next_symbol
            self.apply &= 0xFFFF

        if self.started and not applied:
            for stream in range(self.streams):
                code = self.code(stream, before)
                if code and self.code(stream) and self.arrivals[stream] != BANDWIDTHS[code].m:
                    self.framing = True

        if applied and self.active_next_symbol & 0x100:
            index = self.active_next_symbol & 0xFF
        elif not self.started:
            index = 0
        else:
            index = (self.symbol_index + 1) % self.burst_length()
        self.symbol_index = index
        self.started = True

        self._process(index)
        if index == self.burst_length() - 1:
            self._trailer()
        self.arrivals = [0] * self.streams

    def pilot_symbol(self, index):
        return index >= 2 and index % 5 == (self.active_burst >> 8) & 7

    def _round_count(self, value, shift):
        result = round_sat(value, shift)
        if result != (value + (1 << (shift - 1))) >> shift:
            self.saturations += 1
        return result

    def _process(self, index):
        for group in range(8):
            streams = [8 * lane + group for lane in range(self.lanes) if self.code(8 * lane + group)]
            for code in sorted({self.code(s) for s in streams}, reverse=True):
                members = [s for s in streams if self.code(s) == code]
                results = {s: self._process_stream(s, index) for s in members}
                n = BANDWIDTHS[code].n
                for pair in range(n // 2):
                    for stream in members:
                        values, channel = results[stream]
                        tdata = pack(values[2 * pair]) | pack(values[2 * pair + 1]) << 32
                        tuser = stream | int(channel[2 * pair]) << 5 | int(channel[2 * pair + 1]) << 6
                        self.output.append((int(pair == n // 2 - 1), tuser, tdata))

    def _process_stream(self, stream, index):
        bandwidth = BANDWIDTHS[self.code(stream)]
        n = bandwidth.n
        taps = [self.tap(bandwidth.tap_base + i) for i in range(4 * bandwidth.m)]
        folded = fold(self.window(stream), taps, n)
        self.folded[stream // 8] = folded + [(0, 0)] * (48 - n)

        rotation = (index * bandwidth.m) % n
        shift = 15 + bandwidth.shift
        sums = transform_sums(folded, lambda j: self.coefficient(TWIDDLE_BASE + j), bandwidth, rotation)
        values = [(self._round_count(re, shift), self._round_count(im, shift)) for re, im in sums]
        channel = [False] * n

        if index in (0, 1):
            positions = range(n)
            base = SYNC_BASE[index]
        elif self.pilot_symbol(index):
            positions = range((self.active_burst >> 12) & 1, n, 2)
            base = PILOT_BASE
        else:
            positions = ()
            base = None
        for k in positions:
            product = multiply_conjugate(values[k], self.coefficient(base + k))
            values[k] = (self._round_count(product[0], 15), self._round_count(product[1], 15))
            channel[k] = True

        sums_base = 32 * stream + 24
        if index == 0:
            for i in range(4):
                self.pilot_memory[sums_base + i] = 0
        if index in (0, 1):
            for k in range(1, n):
                self._add_sum(sums_base + 2, correlation_term(values[k], values[k - 1]))
        elif base == PILOT_BASE:
            for k in positions:
                word = 32 * stream + k // 2
                if index >= 7:
                    self._add_sum(sums_base, correlation_term(values[k], unpack(self.pilot_memory[word])))
                self.pilot_memory[word] = pack(values[k])
        return values, channel

    def _add_sum(self, word, term):
        for i in range(2):
            self.pilot_memory[word + i] = (self.pilot_memory[word + i] + term[i]) & 0xFFFFFFFF

    def correlation_sums(self, stream):
        words = self.pilot_memory[32 * stream + 24:32 * stream + 28]
        return (signed(words[0], 32), signed(words[1], 32)), (signed(words[2], 32), signed(words[3], 32))

    def _trailer(self):
        for stream in self.enabled():
            frequency, timing = self.correlation_sums(stream)
            tdata = cordic_angle(*frequency) | cordic_angle(*timing) << 16
            self.output.append((1, stream | 0x80, tdata))

    # debug views of the internal memories

    def bank_word(self, lane, address):
        if address < 960:
            slot, offset = divmod(address, 120)
            ring = self.rings[8 * lane + slot]
            return pack(ring[2 * offset]) | pack(ring[2 * offset + 1]) << 32
        if address < 984:
            q = 2 * (address - 960)
            return pack(self.folded[lane][q]) | pack(self.folded[lane][q + 1]) << 32
        return 0
