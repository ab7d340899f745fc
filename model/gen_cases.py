#!/usr/bin/env python3
"""Pangani-PRD test-vector generator"""

import math
import pathlib
import sys
import zlib

import numpy

# Keep bytecode caches out of the work tree
sys.dont_write_bytecode = True

import prd_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
CASES_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# CA-CFAR factors for the four-antenna PDP (Erlang, eight degrees of freedom):
# tau 3.25 rejects a noise sample with probability 1e-3 and alpha 5.0 gives
# about 4e-6 false alarms per sample against a reference of 139 samples.
CENSOR_FACTOR = 0x0340
DETECT_FACTOR = 0x0500
NOISE_FLOOR = 64
NOISE_RMS = 1300.0


class Preamble:
    def __init__(self, slot, window, offset, snr_db):
        self.slot = slot
        self.window = window
        self.offset = offset
        self.snr_db = snr_db


class Occasion:
    def __init__(self, preambles=(), noise_rms=NOISE_RMS, full_scale_noise=False, stress=None):
        self.preambles = list(preambles)
        self.noise_rms = noise_rms
        self.full_scale_noise = full_scale_noise
        self.stress = stress


class Case:
    def __init__(self, name, roots, n_cs, occasions, pdp_shift=2, floor=NOISE_FLOOR,
                 tau=CENSOR_FACTOR, alpha=DETECT_FACTOR, twiddles=None, exact=True):
        self.name = name
        self.roots = roots
        self.n_cs = n_cs
        self.occasions = occasions
        self.pdp_shift = pdp_shift
        self.floor = floor
        self.tau = tau
        self.alpha = alpha
        self.twiddles = twiddles
        self.exact = exact


# Signal synthesis

def root_response(root):
    n = numpy.arange(model.POINTS)
    sequence = numpy.exp(-1j * math.pi * root * n * (n + 1) / model.POINTS)
    return numpy.fft.fft(sequence) / math.sqrt(model.POINTS)


def received_bins(rng, roots, n_cs, occasion):
    """Return four blocks of 139 quantized (I, Q) bins."""
    k = numpy.arange(model.POINTS)
    bins = numpy.zeros((model.ANTENNAS, model.POINTS), dtype=complex)

    # Add each preamble with its own channel
    for preamble in occasion.preambles:
        delay = (preamble.offset - preamble.window * n_cs) % model.POINTS
        ramp = numpy.exp(-2j * math.pi * k * delay / model.POINTS)
        amplitude = occasion.noise_rms * 10.0 ** (preamble.snr_db / 20.0)
        for antenna in range(model.ANTENNAS):
            gain = rng.uniform(0.6, 1.2) * numpy.exp(2j * math.pi * rng.uniform())
            bins[antenna] += amplitude * gain * root_response(roots[preamble.slot]) * ramp

    # Add complex Gaussian noise
    if occasion.full_scale_noise:
        bins += rng.uniform(-32768, 32768, bins.shape) + 1j * rng.uniform(-32768, 32768, bins.shape)
    elif occasion.noise_rms > 0:
        scale = occasion.noise_rms / math.sqrt(2.0)
        bins += scale * (rng.standard_normal(bins.shape) + 1j * rng.standard_normal(bins.shape))

    # Quantize to 16 bits
    real = numpy.clip(numpy.round(bins.real), -32768, 32767).astype(int)
    imag = numpy.clip(numpy.round(bins.imag), -32768, 32767).astype(int)
    return [[(int(real[a, n]), int(imag[a, n])) for n in range(model.POINTS)]
            for a in range(model.ANTENNAS)]


def corner_twiddles():
    # Quantize every entry to the nearest corner (+-2047, +-2047), so that a
    # product of table entries can reach 2 * 2047^2 and the transform output
    # can exceed 16 bits.
    table = []
    for k in range(model.POINTS):
        angle = 2.0 * math.pi * k / model.POINTS + math.pi / 4.0
        table.append((2047 if math.cos(angle) >= 0 else -2047, 2047 if math.sin(angle) >= 0 else -2047))
    return table


def stress_bins(spectrum, twiddles, target):
    """Return bins whose products saturate in phase with kernel row target."""
    block = []
    for k in range(model.POINTS):
        if k == 0:
            wanted = (2047, 0)
        else:
            entry = twiddles[(k * target) % model.POINTS]
            wanted = (entry[0], -entry[1])

        # Turn two products by 90 degrees to give y a second component
        if k in (1, 2):
            wanted = (-wanted[1], wanted[0])
        direction = complex(*wanted) / abs(complex(*wanted))
        root = complex(*spectrum[k])
        value = 32767.0 * direction * root / abs(root)
        block.append((max(-32768, min(32767, int(round(value.real)))),
                      max(-32768, min(32767, int(round(value.imag))))))
    return [list(block) for _ in range(model.ANTENNAS)]


# Case list

def case_list():
    return [
        Case("workload", (25, 62, 100), 6, [
            Occasion([Preamble(0, 3, 2, -6), Preamble(1, 10, 0, -8), Preamble(2, 17, 5, -5),
                      Preamble(2, 19, 1, -3)]),
            Occasion([Preamble(0, 5, 1, -7), Preamble(0, 12, 4, -4), Preamble(1, 0, 0, -6)]),
            Occasion(),
            Occasion([Preamble(0, 22, 0, -5), Preamble(1, 22, 5, -7), Preamble(2, 0, 3, -6)]),
        ]),
        Case("ncs2_root1", (33,), 2, [
            Occasion([Preamble(0, 63, 1, -6), Preamble(0, 0, 1, -7)]),
            Occasion([Preamble(0, 30, 0, -5), Preamble(0, 63, 0, -6), Preamble(0, 66, 1, -4)]),
        ]),
        Case("ncs15_root3", (7, 71, 129), 15, [
            Occasion([Preamble(2, 8, 14, -6), Preamble(0, 1, 7, -7)]),
            Occasion([Preamble(2, 0, 0, -5), Preamble(1, 4, 3, -8)]),
        ], pdp_shift=1),
        Case("root1_last", (54,), 10, [
            Occasion([Preamble(0, 2, 1, -6)]),
            Occasion([Preamble(0, 12, 9, -7)]),
        ]),
        Case("noise", (25, 62, 100), 10, [
            Occasion(noise_rms=0.0),
            Occasion(noise_rms=0.3 * math.sqrt(2.0)),
            Occasion(),
        ], floor=0),
        Case("zero_delay", (25,), 12, [
            Occasion([Preamble(0, 0, 0, -6), Preamble(0, 5, 11, -6)]),
            Occasion([Preamble(0, 0, 0, -8)]),
        ], pdp_shift=0),
        Case("roots_1_25_138", (1, 25, 138), 8, [
            Occasion([Preamble(0, 4, 2, -6), Preamble(1, 9, 0, -6), Preamble(2, 12, 7, -6)]),
        ]),
        Case("saturate", (40, 97), 10, [
            Occasion([Preamble(0, 2, 3, 25.3), Preamble(1, 6, 0, 20.0)]),
            Occasion(full_scale_noise=True),
        ], pdp_shift=3, exact=False),
        Case("saturate_table", (40,), 10, [
            Occasion(stress=(0, 3, 2)),
        ], pdp_shift=0, alpha=0x8000, twiddles=corner_twiddles(), exact=False),
    ]


# Case writing

def config_words(case):
    twiddles = case.twiddles or model.nominal_twiddles()
    writes = [(k, model.pack_twiddle(i, q)) for k, (i, q) in enumerate(twiddles)]
    writes.append((model.ADDR_ROOT_COUNT, len(case.roots)))
    for slot, root in enumerate(case.roots):
        writes.append((model.ADDR_ROOT_U[slot], root))
    writes.append((model.ADDR_N_CS, case.n_cs))
    writes.append((model.ADDR_CENSOR_FACTOR, case.tau))
    writes.append((model.ADDR_DETECT_FACTOR, case.alpha))
    writes.append((model.ADDR_NOISE_FLOOR, case.floor))
    writes.append((model.ADDR_PDP_SHIFT, case.pdp_shift))
    return writes


def planted(case, occasion):
    windows = model.window_count(case.n_cs)
    found = set()
    if occasion.stress:
        slot, window, offset = occasion.stress
        found.add((slot * windows + window, offset))
    for preamble in occasion.preambles:
        index = preamble.slot * windows + preamble.window
        if index < model.MAX_INDEX:
            found.add((index, preamble.offset))
    return found


def build_case(case, lanes=6):
    """Return (config writes, input beats, expected words, summary lines)."""
    writes = config_words(case)
    detector = model.PreambleDetector(lanes)
    for address, data in writes:
        detector.write(address, data)
    detector.write(model.ADDR_CONTROL, 1)

    rng = numpy.random.default_rng(zlib.crc32(case.name.encode()))
    beats = []
    expected = []
    lines = []
    for number, occasion in enumerate(case.occasions):
        if occasion.stress:
            slot, window, offset = occasion.stress
            target = model.window_bins(window, case.n_cs)[offset]
            blocks = stress_bins(detector.spectra[slot], detector.twiddles, target)
        else:
            blocks = received_bins(rng, case.roots, case.n_cs, occasion)
        beats.extend(model.occasion_beats(blocks))
        reports = detector.run_occasion(blocks)
        expected.extend(reports)

        # Check the planted preambles against the reports
        seen = {model.report_fields(word)[:2] for last, word in reports if not last}
        wanted = planted(case, occasion)
        if case.exact and seen != wanted:
            raise AssertionError("%s occasion %d: reported %s, planted %s"
                                 % (case.name, number, sorted(seen), sorted(wanted)))
        if not wanted <= seen:
            raise AssertionError("%s occasion %d: planted %s not all reported in %s"
                                 % (case.name, number, sorted(wanted), sorted(seen)))
        lines.append((number, len(reports) - 1, sorted(seen)))
    return writes, beats, expected, lines, detector.counters


def main():
    CASES_FOLDER.mkdir(parents=True, exist_ok=True)
    total = 0
    for case in case_list():
        writes, beats, expected, lines, counters = build_case(case)

        # Check that the saturation cases reach their corners
        if case.name == "saturate" and not (counters.correlator and counters.peak):
            raise AssertionError("saturate: correlator %d, peak %d" % (counters.correlator, counters.peak))
        if case.name == "saturate_table" and not (counters.output and counters.pdp):
            raise AssertionError("saturate_table: output %d, pdp %d" % (counters.output, counters.pdp))

        model.write_hex(CASES_FOLDER / (case.name + ".cfg.hex"), 40,
                        [(address << 32) | data for address, data in writes], GENERATOR)
        model.write_hex(CASES_FOLDER / (case.name + ".in.hex"), 35, beats, GENERATOR)
        model.write_hex(CASES_FOLDER / (case.name + ".exp.hex"), 33,
                        [(last << 32) | word for last, word in expected], GENERATOR)
        size = sum((CASES_FOLDER / (case.name + suffix)).stat().st_size
                   for suffix in (".cfg.hex", ".in.hex", ".exp.hex"))
        total += size
        print("%-15s %d occasions, %d report words, %d bytes" % (case.name, len(lines), len(expected), size))
        for number, count, seen in lines:
            print("  occasion %d: %d detections %s" % (number, count, " ".join("%d/%d" % item for item in seen)))
        print("  saturations: correlator %d, spectrum %d, output %d, pdp %d, peak field %d"
              % (counters.correlator, counters.spectrum, counters.output, counters.pdp, counters.peak))
    print("total %d bytes in %s" % (total, CASES_FOLDER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
