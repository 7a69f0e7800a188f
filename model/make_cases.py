#!/usr/bin/env python3
import argparse
import os
import sys
import zlib

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy

import fbrx_model as fm
import fbrx_script as fs

RING_ACCESS_CYCLES = 150
PASS_FILL_CYCLES = 20
TRAILER_CYCLES = 40
CLEAR_CYCLES = 1024
FULL_SCALE = 8191
PEAK = 4096
SNR_DB = 30.0


def pass_cycles(bandwidth):
    n, m = bandwidth.n, bandwidth.m
    return 4 * m + n // 2 + n * (n + 1) + PASS_FILL_CYCLES


# transmitted signal

def prototype_envelope(position, m):
    centre = (4 * m - 1) / 2.0
    inside = (position >= -0.5) & (position <= 4 * m - 0.5)
    return numpy.array([fm.root_raised_cosine((p - centre) / m) if ok else 0.0
                        for p, ok in zip(position, inside)])


def reference_symbols():
    return [numpy.array([complex(*value) for value in values]) / (fm.UNIT_VALUE * numpy.sqrt(2))
            for values in fm.reference_values()]


def data_symbols(rng, n, modulation):
    if modulation == "qpsk":
        levels = numpy.array([-1.0, 1.0])
    else:
        levels = numpy.array([-3.0, -1.0, 1.0, 3.0])
    values = rng.choice(levels, n) + 1j * rng.choice(levels, n)
    return values / numpy.sqrt(numpy.mean(numpy.abs(levels) ** 2) * 2)


def symbol_values(rng, n, modulation, frame):
    index, phase, parity = frame
    sync0, sync1, pilot = reference_symbols()
    if index == 0:
        return sync0[:n]
    if index == 1:
        return sync1[:n]
    values = data_symbols(rng, n, modulation)
    if index >= 2 and index % 5 == phase:
        values[parity::2] = pilot[parity:n:2]
    return values


def carrier_waveform(bandwidth, frames, samples, rng, modulation, timing, frequency):
    # the window read at start j holds the pulse that begins at sample (j - 5) M, and its
    # carrier phase is referenced to the index n that the block gives start j
    n, m = bandwidth.n, bandwidth.m
    signal = numpy.zeros(samples, dtype=complex)
    positions = numpy.arange(samples)
    subcarriers = numpy.arange(n)
    for j, frame in enumerate(frames, start=1):
        values = symbol_values(rng, n, modulation, frame)
        start = (j - 5) * m
        low = max(0, start - 1)
        high = min(samples, start + 4 * m + 1)
        if low >= high:
            continue
        offset = positions[low:high] - timing - start
        phases = numpy.exp(2j * numpy.pi * numpy.outer(offset + frame[0] * m, subcarriers) / n)
        signal[low:high] += prototype_envelope(offset, m) * (phases @ values)
    return signal * numpy.exp(2j * numpy.pi * frequency * positions)


def quantize(signal, peak=PEAK):
    largest = max(numpy.max(numpy.abs(signal.real)), numpy.max(numpy.abs(signal.imag)), 1e-12)
    scaled = signal * peak / largest
    real = numpy.clip(numpy.floor(scaled.real + 0.5), -8192, 8191).astype(int)
    imaginary = numpy.clip(numpy.floor(scaled.imag + 0.5), -8192, 8191).astype(int)
    return [(int(a), int(b)) for a, b in zip(real, imaginary)]


class Traffic:
    def __init__(self, name, codes, frames, periods, junk=False):
        self.rng = numpy.random.default_rng(zlib.crc32(name.encode()))
        self.codes = dict(codes)
        self.junk = junk
        self.samples = {}
        self.cursor = {}
        carriers = {}
        for stream, code in sorted(self.codes.items()):
            carriers.setdefault((code, stream % 8), []).append(stream)
        for key, members in sorted(carriers.items()):
            bandwidth = fm.BANDWIDTHS[key[0]]
            for first in range(0, len(members), 2):
                branches = members[first:first + 2]
                self._carrier(bandwidth, branches, frames, periods)

    def _carrier(self, bandwidth, branches, frames, periods):
        total = (periods + 2) * bandwidth.m
        modulation = "qpsk" if branches[0] % 2 == 0 else "qam16"
        timing = self.rng.uniform(-0.6, 0.6)
        frequency = self.rng.uniform(0.15, 0.45) / (2 * numpy.pi * 5 * bandwidth.m) * self.rng.choice((-1, 1))
        plan = [tuple(frame) for frame in frames]
        while len(plan) < periods + 6:
            index, phase, parity = plan[-1]
            plan.append(((index + 1) % 256, phase, parity))
        waveform = carrier_waveform(bandwidth, plan, total, self.rng, modulation, timing, frequency)
        power = numpy.sqrt(numpy.mean(numpy.abs(waveform) ** 2))
        for stream in branches:
            gain = self.rng.uniform(0.6, 1.0) * numpy.exp(2j * numpy.pi * self.rng.uniform())
            noise = (self.rng.normal(size=total) + 1j * self.rng.normal(size=total)) / numpy.sqrt(2)
            branch = gain * waveform + noise * power * 10 ** (-SNR_DB / 20)
            self.samples[stream] = quantize(branch)
            self.cursor[stream] = 0

    def full_scale(self, stream, first, count, value=(FULL_SCALE, FULL_SCALE)):
        if stream not in self.samples:
            return
        for i in range(first, first + count):
            self.samples[stream][i] = value

    def overdrive(self, stream, start, index, k, reference=(32767, 0)):
        # full-scale samples signed to match the taps, twiddles and reference value of
        # output k at this start, which drives that one result past full scale
        if stream not in self.samples:
            return
        bandwidth = fm.BANDWIDTHS[self.codes[stream]]
        n, m = bandwidth.n, bandwidth.m
        taps = fm.prototype_taps(bandwidth)
        rotation = (index * m) % n
        for i in range(4 * m):
            twiddle = fm.twiddle_value(bandwidth.step * ((k * (i % n + rotation)) % n))
            weight = complex(*twiddle) * complex(reference[0], -reference[1]) * taps[i]
            real = FULL_SCALE if weight.real >= 0 else -8192
            imaginary = -8192 if weight.imag >= 0 else FULL_SCALE
            self.samples[stream][(start - 5) * m + i] = (real, imaginary)

    def period(self, counts=None, extra=()):
        counts = counts or {}
        entries = []
        for stream in sorted(self.samples):
            total = counts.get(stream, fm.BANDWIDTHS[self.codes[stream]].m)
            for i in range(total):
                entries.append((i / total, stream, self.samples[stream][self.cursor[stream] + i]))
            self.cursor[stream] += total
        for position, stream, sample in extra:
            entries.append((position, stream, sample))
        entries.sort(key=lambda entry: (entry[0], entry[1]))
        beats = []
        for number, (_, stream, sample) in enumerate(entries):
            tdata = (sample[0] & 0x3FFF) | (sample[1] & 0x3FFF) << 16
            if self.junk:
                tdata |= int(self.rng.integers(4)) << 14 | int(self.rng.integers(4)) << 30
            beats.append((tdata, stream | (0x20 if number == 0 else 0)))
        return beats


def bandwidth_words(codes):
    words = [0, 0, 0, 0]
    for stream, code in codes.items():
        words[stream // 8] |= code << (4 * (stream % 8))
    return words


def frames_for(indices, phase, parity):
    return [(index, phase, parity) for index in indices]


def burst_indices(first, length, count):
    return [(first + i) % length for i in range(count)]


# case builder

class Case:
    def __init__(self, name, lanes, memory_words=None):
        self.name = name
        self.lanes = lanes
        self.model = fm.Fbrx(lanes)
        self.memory_words = memory_words
        self.script = []
        self.beats = 0
        self.accesses = 0
        self.starts = 0
        self.processing = 0
        self.other_cycles = 0
        self.hold = 0
        self.pending_marks = []
        self.comment = ""

    def write(self, address, data):
        status = self.model.ring_write(address, data)
        self.script.append(fs.ring_write(address, data, status))
        self.accesses += 1
        return status

    def read(self, address, check=True):
        status, data = self.model.ring_read(address)
        self.script.append(fs.ring_read(address, status, data, check))
        self.accesses += 1
        return data

    def send(self, beats):
        for tdata, tuser in beats:
            before = len(self.model.output)
            self.model.beat(tdata, tuser)
            self.script.append(fs.beat(tdata, tuser))
            self.beats += 1
            if tuser & 0x20:
                self.starts += 1
                self.processing += self._symbol_cycles(len(self.model.output) - before)
                for position in self.pending_marks:
                    self.script[position] = fs.mark(1, len(self.model.output) - 1)
                self.pending_marks = []

    def _symbol_cycles(self, beats):
        cycles = 0
        for group in range(8):
            codes = {self.model.code(8 * lane + group) for lane in range(self.lanes)} - {0}
            cycles += sum(pass_cycles(fm.BANDWIDTHS[code]) for code in codes)
        trailer = sum(1 for beat in self.model.output[-beats:] if beat[1] & 0x80) if beats else 0
        return cycles + TRAILER_CYCLES * trailer

    def stalled(self, on):
        # mark 2 tells the replay that the testbench holds ready low around these accesses
        self.model.stalled = on
        self.script.append(fs.mark(2, int(on)))

    def mark_next_start(self):
        self.pending_marks.append(len(self.script))
        self.script.append(fs.mark(1, 0))

    def wait_beats(self, count=None):
        count = len(self.model.output) if count is None else count
        self.model.settle()
        self.script.append(fs.wait_beats(count))

    def wait_idle(self, cycles=1000):
        self.model.settle()
        self.script.append(fs.wait_idle(cycles))
        self.other_cycles += cycles

    def wait_cycles(self, cycles):
        self.model.settle()
        self.script.append(fs.wait_cycles(cycles))
        self.other_cycles += cycles

    def core_reset(self, hold=16):
        self.script.append(fs.core_reset(hold, len(self.model.output)))
        self.model.core_reset()
        self.other_cycles += hold + CLEAR_CYCLES

    def ring_reset(self, hold=4):
        self.script.append(fs.ring_reset(hold))
        self.model.ring_reset()
        self.other_cycles += hold * 5

    def load_memories(self):
        if self.memory_words is None:
            self.model.preload()
            return
        taps = fm.tap_image()
        coefficients = fm.coefficient_image()
        tap_words, coefficient_words = self.memory_words
        for address in sorted(tap_words):
            self.write(fm.TAPS + address, taps[address])
        for address in sorted(coefficient_words):
            self.write(fm.COEFFICIENTS + address, coefficients[address])

    def configure(self, codes, length, phase, parity, next_index=None):
        burst = (length & 0xFF) | phase << 8 | parity << 12
        self.write(fm.BURST, burst)
        if next_index is not None:
            self.write(fm.NEXT_SYMBOL, next_index | 0x100)
        words = bandwidth_words(codes)
        for j in range(4):
            if words[j] or self.model.bandwidth[j]:
                self.write(fm.BANDWIDTH + j, words[j])
        self.read(fm.BURST)
        count = self.read(fm.SYMBOL_COUNT)
        self.write(fm.APPLY, ((count + 1) & 0xFFFF) | 0x10000)

    def finish(self):
        self.script.append(fs.end())
        if self.pending_marks:
            raise fm.ModelError("mark without a following symbol start")

    def estimate(self):
        return (self.accesses * RING_ACCESS_CYCLES + self.beats + self.processing
                + self.other_cycles + self.hold)


def build(function, lanes):
    dry = Case(function.__name__, lanes)
    function(dry)
    dry.finish()
    words = (dry.model.tap_reads, dry.model.coefficient_reads)
    case = Case(function.__name__, lanes, words)
    function(case)
    case.finish()
    return case


def group_streams(case, group):
    return [8 * lane + group for lane in range(case.lanes)]


# cases

def workload(case):
    codes = {s: 4 for s in range(case.model.streams)}
    indices = burst_indices(3, 256, 5)
    traffic = Traffic(case.name, codes, frames_for(indices, 2, 0), 6)
    traffic.full_scale(5, 2 * 54 + 10, 2 * 54)
    traffic.full_scale(12, 3 * 54 + 7, 1, (-8192, -8192))
    traffic.full_scale(20, 3 * 54 + 20, 1, (FULL_SCALE, -8192))
    case.load_memories()
    case.configure(codes, 0, 2, 0, next_index=3)
    for period in range(5):
        if period == 4:
            case.mark_next_start()
        case.send(traffic.period())
    case.comment = "all %d streams at N = 48, symbols 3 to 7 (7 is a pilot symbol), mark on the fifth" % len(codes)


def mixed48(case):
    codes = {}
    for group in range(8):
        for lane, stream in enumerate(group_streams(case, group)):
            codes[stream] = 3 if group == 7 and lane >= case.lanes - 2 else 4
    traffic = Traffic(case.name, codes, frames_for([0, 1], 2, 0), 3)
    traffic.full_scale(23, 20, 34)
    case.load_memories()
    case.configure(codes, 2, 2, 0, next_index=0)
    case.send(traffic.period())
    case.mark_next_start()
    case.send(traffic.period())
    case.comment = "groups 0 to 6 and the first lanes of group 7 at N = 48, its last two lanes at N = 32, burst of 2 with trailers, mark on the last"


def mixed8(case):
    codes = {}
    for group in range(8):
        for lane, stream in enumerate(group_streams(case, group)):
            codes[stream] = 4 if group == 7 and lane < 2 else 1
    traffic = Traffic(case.name, codes, frames_for(burst_indices(0, 3, 4), 2, 1), 4)
    traffic.full_scale(6, 9, 9, (-8192, 8191))
    case.load_memories()
    case.configure(codes, 3, 2, 1, next_index=0)
    for period in range(3):
        case.send(traffic.period())
    case.comment = "lanes 0, 1 of group 7 at N = 48, all other streams at N = 8, burst of 3 with a pilot symbol and trailers"


def burst(case):
    # groups 0 and 1 mix N = 16 and N = 8 on opposite lanes, and the first four starts
    # close an earlier burst so that both whole bursts read windows full of signal
    codes = {0: 2, 8: 2, 16: 1, 24: 1, 1: 1, 9: 1, 17: 2, 25: 2}
    codes = {s: c for s, c in codes.items() if s < case.model.streams}
    indices = burst_indices(10, 14, 32)
    traffic = Traffic(case.name, codes, frames_for(indices, 2, 1), 33)
    traffic.overdrive(1, 19, indices[18], 0, fm.reference_values()[0][0])
    traffic.overdrive(17, 13, indices[12], 1)
    traffic.overdrive(16, 24, indices[23], 1, (-32767, 0))
    traffic.full_scale(8, 25 * 18 + 3, 36)
    traffic.full_scale(24, 28 * 9, 2, (-8192, -8192))
    case.load_memories()
    case.configure(codes, 14, 2, 1, next_index=10)
    for period in range(32):
        case.send(traffic.period())
    case.comment = "streams 0, 8, 17, 25 at N = 16 and 1, 9, 16, 24 at N = 8 (groups 0 and 1), bursts of 14, phase 2, parity 1"


def rearm(case):
    codes = {s: 1 for s in (0, 8, 16, 24, 1, 9, 17, 25) if s < case.model.streams}
    indices = burst_indices(26, 30, 40)
    traffic = Traffic(case.name, codes, frames_for(indices, 2, 0), 41)
    case.load_memories()
    case.read(fm.NODE_STATUS)
    case.write(fm.NODE_STATUS, 1)
    case.read(fm.NODE_STATUS)
    case.configure(codes, 30, 2, 0, next_index=26)
    for period in range(24):
        case.send(traffic.period())
    beats = traffic.period()
    case.send(beats[:20])
    case.core_reset(16)

    case.wait_cycles(2000)
    case.read(fm.NODE_STATUS)
    case.write(fm.NODE_STATUS, 1)
    case.read(fm.NODE_STATUS)
    case.read(fm.SYMBOL_COUNT)
    case.read(fm.ACTIVE_BANDWIDTH)
    case.configure(codes, 30, 2, 0, next_index=21)
    for period in range(25, 35):
        case.send(traffic.period())
    case.wait_idle()
    case.read(fm.STATUS)
    case.read(fm.SYMBOL_INDEX)
    case.comment = "8 streams at N = 8, burst of 30, core reset after the start of symbol 20, re-armed at symbol 21"


def ringstall(case):
    # run with +ready=hold_low_3000: the accesses after the first result fall inside the stall,
    # so the tap write waits in the request register and the next memory access answers busy
    codes = {s: 1 for s in group_streams(case, 0)}
    later = dict(codes)
    later.update({3: 2, 11: 2})
    indices = [0, 1] + burst_indices(0, 6, 6)
    frames = [(index, 2 if i < 2 else 4, 0 if i < 2 else 1) for i, index in enumerate(indices)]
    traffic = Traffic(case.name, later, frames, 9)
    case.hold = 3000
    case.load_memories()
    case.configure(codes, 0, 2, 0, next_index=0)
    first = traffic.period()
    early = [beat for beat in first if beat[1] & 0x1F not in (3, 11)]
    case.send(early[:1])
    case.wait_cycles(300)

    case.stalled(True)
    case.write(fm.TAPS + 500, 0x00007A5C)
    case.write(fm.TAPS + 501, 0x00001234)
    case.read(fm.ID)
    case.read(fm.SYMBOL_COUNT)
    case.read(fm.SYMBOL_INDEX)
    case.read(fm.STATUS)
    case.stalled(False)
    case.read(fm.ACTIVE_BURST)
    case.write(fm.BURST, 6 | 4 << 8 | 1 << 12)
    case.read(fm.BURST)
    words = bandwidth_words(later)
    case.write(fm.BANDWIDTH + 0, words[0])
    case.write(fm.BANDWIDTH + 1, words[1])
    case.read(fm.BANDWIDTH + 0)
    case.read(fm.BANDWIDTH + 1)
    case.write(fm.NEXT_SYMBOL, 0x100)
    case.read(fm.NEXT_SYMBOL)
    count = case.read(fm.SYMBOL_COUNT)
    case.write(fm.APPLY, ((count + 2) & 0xFFFF) | 0x10000)
    case.read(fm.APPLY)
    case.read(fm.ACTIVE_BANDWIDTH + 0)
    case.write(fm.ID, 0)
    case.write(fm.SYMBOL_COUNT, 0)
    case.read(0x0007, check=False)
    case.read(0x1200, check=False)

    case.send(early[1:])
    second = traffic.period()
    case.send([beat for beat in second if beat[1] & 0x1F not in (3, 11)])
    for period in range(6):
        case.send(traffic.period())
    case.wait_idle()
    case.read(fm.APPLY)
    case.read(fm.ACTIVE_BURST)
    case.read(fm.ACTIVE_BANDWIDTH + 0)
    case.read(fm.ACTIVE_BANDWIDTH + 1)
    case.read(fm.SYMBOL_COUNT)
    case.read(fm.SYMBOL_INDEX)
    case.read(fm.TAPS + 500)
    case.wait_cycles(200)
    case.read(fm.STATUS)
    case.read(fm.MEM_READ_DATA)
    case.comment = "group 0 at N = 8, register and tap accesses after the first result, streams 3, 11 at N = 16 applied at count 3"


def malformed(case):
    codes = {s: 1 for s in group_streams(case, 0)}
    codes.update({5: 2, 13: 2})
    traffic = Traffic(case.name, codes, frames_for(burst_indices(0, 256, 7), 2, 0), 8, junk=True)
    case.load_memories()
    case.configure(codes, 0, 2, 0, next_index=0)
    case.send(traffic.period())
    case.send(traffic.period(counts={8: 8}))
    before = len(case.model.output)
    case.send(traffic.period())
    case.wait_beats(before + 1)
    case.read(fm.STATUS)
    case.write(fm.STATUS, 1)
    case.read(fm.STATUS)

    extra = [(0.5, 30, (100, -100))]
    if case.lanes == 3:
        extra.append((0.6, 27, (-100, 100)))
    case.send(traffic.period(counts={16: 11}, extra=extra))
    before = len(case.model.output)
    case.send(traffic.period())
    case.wait_beats(before + 1)
    case.read(fm.STATUS)
    case.write(fm.STATUS, 3)
    case.read(fm.STATUS)
    for period in range(2):
        case.send(traffic.period())
    case.wait_idle()
    case.read(fm.STATUS)
    case.comment = "group 0 at N = 8 and streams 5, 13 at N = 16; stream 8 one short, stream 16 two over, a beat for off stream 30"


def resets(case):
    codes = {s: 1 for s in group_streams(case, 2) + group_streams(case, 7)}
    indices = burst_indices(0, 10, 14)
    traffic = Traffic(case.name, codes, frames_for(indices, 3, 0), 15)
    case.load_memories()
    case.write(fm.NODE_STATUS, 1)
    case.read(fm.NODE_STATUS)
    case.configure(codes, 10, 3, 0)
    case.send(traffic.period())
    beats = traffic.period()
    case.send(beats[:30])
    case.write(fm.BANDWIDTH + 1, 0x12341234)
    case.read(fm.ID)
    case.send(beats[30:50])
    case.read(fm.BANDWIDTH + 1)
    case.read(fm.ACTIVE_BURST)
    case.send(beats[50:])

    beats = traffic.period()
    case.send(beats[:25])
    case.ring_reset(4)
    case.read(fm.BANDWIDTH + 1)
    case.send(beats[25:])
    case.read(fm.NODE_STATUS)
    case.write(fm.NODE_STATUS, 1)
    case.read(fm.NODE_STATUS)
    for period in range(3):
        case.send(traffic.period())

    beats = traffic.period()
    case.send(beats[:12])
    case.core_reset(20)
    case.read(fm.ID)
    case.send([(0x00010001, min(codes))])
    case.wait_cycles(1500)
    case.read(fm.NODE_STATUS)
    case.write(fm.NODE_STATUS, 1)
    case.read(fm.STATUS)
    case.write(fm.STATUS, 3)
    case.read(fm.STATUS)
    case.read(fm.BANDWIDTH + 1)
    case.configure(codes, 10, 3, 0, next_index=7)
    for period in range(7, 14):
        case.send(traffic.period())
    case.wait_idle()
    case.read(fm.STATUS)
    case.comment = "groups 2 and 7 at N = 8, burst of 10; ring reset in symbol 2, core reset after the start of symbol 6, re-armed at 7"


def longstall(case):
    # one stream in each group, on every lane in turn, meant for +ready=hold_low_30000
    streams = [8 * (group % case.lanes) + group for group in range(8)]
    codes = {s: 4 for s in streams}
    traffic = Traffic(case.name, codes, frames_for([3, 4], 2, 0), 3)
    case.load_memories()
    case.configure(codes, 0, 2, 0, next_index=3)
    for period in range(2):
        case.send(traffic.period())
    case.hold = 30000
    case.comment = "streams %s at N = 48, two symbols" % ", ".join(str(s) for s in streams)


CASES = [workload, mixed48, mixed8, burst, rearm, ringstall, malformed, resets, longstall]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    selected = [c for c in CASES if not arguments.cases or c.__name__ in arguments.cases]
    total = 0
    for function in selected:
        case = build(function, arguments.lanes)
        folder = os.path.join(arguments.out, case.name)
        os.makedirs(folder, exist_ok=True)
        fs.write_hex(os.path.join(folder, "script.hex"), case.script, 16)
        fs.write_hex(os.path.join(folder, "expected.hex"), [fs.expected_word(b) for b in case.model.output], 19)
        estimate = case.estimate()
        total += estimate
        print("%-10s %5d commands %5d beats in %4d ring accesses %5d expected beats %2d starts "
              "%4d saturated  about %6d cycles  %s"
              % (case.name, len(case.script), case.beats, case.accesses, len(case.model.output),
                 case.starts, case.model.saturations, estimate, case.comment))
    print("all cases: about %d cycles" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
