#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy

import fbrx_model as fm
import fbrx_script as fs
import make_cases

failures = []
passes = [0]


def check(condition, message):
    if condition:
        passes[0] += 1
    else:
        failures.append(message)
    return condition


def angle_error(angle, real, imaginary):
    reference = math.atan2(imaginary, real) * 65536 / (2 * math.pi)
    return abs((angle - reference + 32768) % 65536 - 32768)


def round_sat_corners():
    corners = [
        ((1 << 14) - 1, 15, 0), (1 << 14, 15, 1), (-(1 << 14), 15, 0), (-(1 << 14) - 1, 15, -1),
        ((32767 << 15) + (1 << 14) - 1, 15, 32767), ((32767 << 15) + (1 << 14), 15, 32767),
        (-(32768 << 15) - (1 << 14), 15, -32768), (-(32768 << 15) - (1 << 14) - 1, 15, -32768),
        ((1 << 39) - 1, 21, 32767), (-(1 << 39), 21, -32768), (3 << 12, 13, 2), (-(3 << 12), 13, -1),
        (1 << 12, 13, 1), (-(1 << 12), 13, 0), ((1 << 12) - 1, 13, 0),
    ]
    for value, shift, expected in corners:
        check(fm.round_sat(value, shift) == expected,
              "round_sat(%d, %d) = %d, expected %d" % (value, shift, fm.round_sat(value, shift), expected))
    for result, reference, expected in [((32767, 32767), (23170, 23170), (32767, 0)),
                                        ((-32768, -32768), (23170, 23170), (-32768, 0)),
                                        ((-32768, 0), (-23170, -23170), (23170, -23170))]:
        check(fm.channel_sample(result, reference) == expected,
              "channel sample of %s and %s is %s" % (result, reference, fm.channel_sample(result, reference)))
    print("round_sat: %d corner values and 3 channel samples" % len(corners))


def cordic():
    # the specified table rounds each atan(2^-i) and stops after 16 steps, which leaves
    # up to 3.7 LSB against atan2, so the bound is 4 LSB rather than 2
    generator = random.Random(7)
    worst = 0.0
    for _ in range(4000):
        magnitude = 2 ** generator.uniform(14, 31)
        phase = generator.uniform(-math.pi, math.pi)
        real = max(-2 ** 31, min(2 ** 31 - 1, int(magnitude * math.cos(phase))))
        imaginary = max(-2 ** 31, min(2 ** 31 - 1, int(magnitude * math.sin(phase))))
        worst = max(worst, angle_error(fm.cordic_angle(real, imaginary), real, imaginary))
    for real, imaginary in [(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20)),
                            (-(1 << 31), 0), (-(1 << 31), -(1 << 31)), (2 ** 31 - 1, 2 ** 31 - 1),
                            (-(1 << 31), 2 ** 31 - 1), (-5000, -1)]:
        worst = max(worst, angle_error(fm.cordic_angle(real, imaginary), real, imaginary))
    check(worst <= 4.0, "cordic differs from atan2 by %.2f LSB" % worst)
    check(fm.cordic_angle(0, 0) == 18182, "cordic of a zero vector is not 18182")
    print("cordic: worst error against atan2 %.2f LSB (bound 4) over 4,009 vectors of 2^14 and more" % worst)


def coefficients():
    for bandwidth in fm.BANDWIDTHS.values():
        taps = fm.prototype_taps(bandwidth)
        check(len(taps) == 4 * bandwidth.m, "N = %d has %d taps" % (bandwidth.n, len(taps)))
        largest = max(sum(abs(taps[i]) for i in range(q, len(taps), bandwidth.n)) for q in range(bandwidth.n))
        check(largest < 32768, "N = %d polyphase sum %d reaches full scale" % (bandwidth.n, largest))
        check(taps == taps[::-1], "N = %d prototype is not symmetric" % bandwidth.n)
    image = fm.tap_image()
    check(sorted(image) == list(range(468)), "tap image does not fill words 0 to 467")
    check(fm.twiddle_value(0) == (32767, 0), "W(0) is not 32767")
    check(fm.twiddle_value(24) == (0, -32767), "W(24) is not -j")
    check(fm.twiddle_value(48) == (-32767, 0), "W(48) is not -1")
    check(fm.twiddle_value(72) == (0, 32767), "W(72) is not +j")
    for j in range(96):
        magnitude = abs(complex(*fm.twiddle_value(j)))
        check(abs(magnitude - 32767) < 1.0, "W(%d) magnitude %.2f" % (j, magnitude))
    for values in fm.reference_values():
        check(all(abs(a) == fm.UNIT_VALUE and abs(b) == fm.UNIT_VALUE for a, b in values),
              "sync or pilot value is not a unit QPSK point")
    print("coefficients: polyphase sums below full scale, twiddle axes and sync and pilot values")


def tone_checks():
    twiddle = fm.twiddle_value
    for bandwidth in fm.BANDWIDTHS.values():
        n, m = bandwidth.n, bandwidth.m
        taps = fm.prototype_taps(bandwidth)
        worst_phase = 0.0
        worst_leak = -200.0
        peak = 0
        tones = 0
        misplaced = 0
        for k0 in range(0, n, max(1, n // 8)) if n > 8 else range(n):
            for index in (0, 1, 5, 13):
                # full-scale tone, phase-referenced to sample index n M + i as the rotation assumes
                window = []
                for i in range(4 * m):
                    value = 8191 * cmath.exp(2j * math.pi * k0 * (i + index * m) / n)
                    window.append((fm.round_half_up(value.real), fm.round_half_up(value.imag)))
                folded = fm.fold(window, taps, n)
                result = fm.transform(folded, twiddle, bandwidth, (index * m) % n)
                magnitudes = [abs(complex(*z)) for z in result]
                found = max(range(n), key=lambda k: magnitudes[k])
                tones += 1
                if not check(found == k0, "N = %d tone at %d shows up at %d" % (n, k0, found)):
                    misplaced += 1
                phase = abs(math.degrees(cmath.phase(complex(*result[k0]))))
                worst_phase = max(worst_phase, phase)
                others = max(magnitudes[k] for k in range(n) if k != k0)
                worst_leak = max(worst_leak, 20 * math.log10(max(others, 0.5) / max(magnitudes[k0], 0.5)))
                peak = max(peak, magnitudes[k0])
        expected = sum(taps) / 8192 * 8191 / 2 ** bandwidth.shift
        check(worst_phase < 0.5, "N = %d tone phase off by %.2f degrees" % (n, worst_phase))
        check(abs(peak - expected) < 0.01 * expected, "N = %d tone magnitude %.0f, expected %.0f" % (n, peak, expected))
        print("tone N = %2d: %d of %d tones at their own k, phase within %.2f degrees, magnitude %.0f "
              "(%.3f of full scale), largest other subcarrier %.1f dB"
              % (n, tones - misplaced, tones, worst_phase, peak, peak / 32768, worst_leak))


def against_float():
    generator = random.Random(11)
    for bandwidth in fm.BANDWIDTHS.values():
        n, m = bandwidth.n, bandwidth.m
        taps = fm.prototype_taps(bandwidth)
        worst = 0.0
        for trial in range(4):
            window = [(generator.randint(-8192, 8191), generator.randint(-8192, 8191)) for _ in range(4 * m)]
            rotation = generator.randrange(n)
            result = fm.transform(fm.fold(window, taps, n), fm.twiddle_value, bandwidth, rotation)
            samples = numpy.array([complex(*x) for x in window])
            folded = [numpy.sum(samples[q::n] * numpy.array(taps[q::n])) / 2 ** 13 for q in range(n)]
            for k in range(n):
                value = sum(folded[q] * complex(*fm.twiddle_value(bandwidth.step * ((k * (q + rotation)) % n)))
                            for q in range(n)) / 2 ** (15 + bandwidth.shift)
                value = complex(max(-32768, min(32767, value.real)), max(-32768, min(32767, value.imag)))
                worst = max(worst, abs(value.real - result[k][0]), abs(value.imag - result[k][1]))
        check(worst <= 2.0, "N = %d integer transform differs from floating point by %.2f LSB" % (n, worst))
        print("float N = %2d: integer fold and transform within %.2f LSB of floating point" % (n, worst))


def demodulation():
    for bandwidth in fm.BANDWIDTHS.values():
        n, m = bandwidth.n, bandwidth.m
        rng = numpy.random.default_rng(3)
        frames = [((j + 3) % 256, 7, 0) for j in range(20)]
        waveform = make_cases.carrier_waveform(bandwidth, frames, 16 * m, rng, "qpsk", 0.0, 0.0)
        rng = numpy.random.default_rng(3)
        sent = [make_cases.symbol_values(rng, n, "qpsk", frame) for frame in frames]
        samples = make_cases.quantize(waveform)
        taps = fm.prototype_taps(bandwidth)
        errors = 0
        power = 0.0
        distortion = 0.0
        for start in range(6, 15):
            window = samples[(start - 5) * m:(start - 1) * m]
            index = frames[start - 1][0]
            result = fm.transform(fm.fold(window, taps, n), fm.twiddle_value, bandwidth, (index * m) % n)
            received = numpy.array([complex(*z) for z in result])
            gain = numpy.vdot(sent[start - 1], received) / numpy.vdot(sent[start - 1], sent[start - 1])
            decided = numpy.sign(received.real) + 1j * numpy.sign(received.imag)
            expected = numpy.sign(sent[start - 1].real) + 1j * numpy.sign(sent[start - 1].imag)
            errors += int(numpy.sum(decided != expected))
            power += numpy.sum(abs(gain * sent[start - 1]) ** 2)
            distortion += numpy.sum(abs(received - gain * sent[start - 1]) ** 2)
        check(errors == 0, "N = %d QPSK demodulation has %d symbol errors" % (n, errors))
        print("fbmc N = %2d: 9 symbols of QPSK through the prototype, %d decision errors, error vector %.1f dB"
              % (n, errors, 10 * math.log10(distortion / power)))


def registers():
    model = fm.Fbrx(4)
    check(model.ring_read(fm.ID) == (fm.DONE, 0x46420401), "ID with LANES = 4")
    check(fm.Fbrx(3).ring_read(fm.ID)[1] == 0x46420301, "ID with LANES = 3")
    check(model.ring_write(fm.ID, 1) == fm.NO_ADDRESS, "write to ID is not refused")
    check(model.ring_read(0x0007)[0] == fm.NO_ADDRESS, "unmapped address answers")
    model.ring_write(fm.BANDWIDTH, 0x1)
    model.ring_write(fm.BURST, 4 | 2 << 8)
    model.ring_write(fm.NEXT_SYMBOL, 0x100 | 2)
    model.ring_write(fm.APPLY, 0x10002)
    model.beat(0, 0x20)
    check(model.ring_read(fm.ACTIVE_BANDWIDTH)[1] == 0, "configuration applied one start early")
    check(model.dropped, "beat of an off stream not dropped")
    model.ring_write(fm.STATUS, 2)
    model.preload()
    model.beat(0, 0x20)
    check(model.ring_read(fm.ACTIVE_BANDWIDTH)[1] == 1, "configuration not applied at the armed count")
    check(model.ring_read(fm.APPLY)[1] == 2, "APPLY.armed not cleared")
    check(model.ring_read(fm.SYMBOL_INDEX)[1] == 0x102, "NEXT_SYMBOL not loaded")
    check(model.ring_read(fm.STATUS)[1] == 0, "framing checked at an applied start")
    for _ in range(8):
        model.beat(0, 0)
    model.beat(0, 0x20)
    check(model.ring_read(fm.SYMBOL_INDEX)[1] == 0x103 and len(model.output) == 8 + 1,
          "symbol 3 of a burst of 4 did not end with a trailer")
    model.beat(0, 0x20)
    check(model.ring_read(fm.STATUS)[1] == 1, "short symbol not flagged")
    model.stalled = True
    check(model.ring_write(fm.TAPS + 500, 0x1234) == fm.DONE, "tap write refused")
    check(model.ring_read(fm.TAPS + 500)[0] == fm.BUSY, "second memory access not busy")
    check(model.ring_read(fm.STATUS)[1] & 4, "pending request not shown")
    model.stalled = False
    check(model.ring_read(fm.TAPS + 500) == (fm.DONE, 0), "deferred read not taken")
    model.settle()
    check(model.ring_read(fm.STATUS)[1] & 0xC == 8, "read data valid not set")
    check(model.ring_read(fm.MEM_READ_DATA)[1] == 0x1234, "deferred read data wrong")
    model.ring_write(fm.NODE_STATUS, 1)
    model.assert_core_reset()
    check(model.ring_read(fm.BURST)[0] == fm.IN_RESET, "core access during reset not refused")
    check(model.ring_read(fm.NODE_STATUS) == (fm.DONE, 3), "NODE_STATUS during core reset")
    model.release_core_reset()
    check(model.ring_read(fm.BURST) == (fm.DONE, 0), "BURST not cleared by core reset")
    check(model.tap_memory[500] == 0x1234, "core reset cleared the tap memory")
    model.ring_write(fm.BANDWIDTH + 1, 0x10)
    model.ring_write(fm.APPLY, 0x10001)
    model.beat(0x3FFF2000, 0x29)
    model.beat(0x00011FFF, 0x09)
    check(model.bank_word(1, 120) == 0x0001_1FFF_FFFF_E000, "bank word of slot 1 is 0x%016x" % model.bank_word(1, 120))
    print("registers: ID, APPLY, NEXT_SYMBOL, STATUS, memory request register, resets")


def cases(folder, lanes):
    names = [function.__name__ for function in make_cases.CASES]
    for name in names:
        script_path = os.path.join(folder, name, "script.hex")
        expected_path = os.path.join(folder, name, "expected.hex")
        if not check(os.path.exists(script_path) and os.path.exists(expected_path), "case %s is missing" % name):
            continue
        for path in (script_path, expected_path):
            with open(path) as handle:
                check(handle.readline().rstrip("\n") == fs.HEADER, "%s has no generated header" % path)
        model, errors = fs.replay(fs.read_hex(script_path), lanes)
        for error in errors[:5]:
            failures.append("case %s: %s" % (name, error))
        expected = fs.read_hex(expected_path)
        produced = [fs.expected_word(beat) for beat in model.output]
        if not check(expected == produced, "case %s: expected.hex differs from the model" % name):
            for i, (a, b) in enumerate(zip(expected, produced)):
                if a != b:
                    failures.append("case %s: first difference at beat %d" % (name, i))
                    break
        print("case %-10s %5d beats replayed, %d script errors" % (name, len(expected), len(errors)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--lanes", type=int, default=3)
    arguments = parser.parse_args()

    round_sat_corners()
    cordic()
    coefficients()
    tone_checks()
    against_float()
    demodulation()
    registers()
    cases(arguments.cases, arguments.lanes)

    for message in failures:
        print("FAIL: " + message)
    print("%d passed, %d failed" % (passes[0], len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
