#!/usr/bin/env python3
"""Reference model tests"""

import math
import pathlib
import random
import sys
import traceback

import numpy

# Import the model from its folder without leaving bytecode caches there
ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.dont_write_bytecode = True

import gen_cases  # noqa: E402
import prd_model as model  # noqa: E402

P = model.POINTS


def random_complex(rng, bits, count=P):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(count)]


def configured(roots, n_cs=6, pdp_shift=2, tau=gen_cases.CENSOR_FACTOR, alpha=gen_cases.DETECT_FACTOR,
               floor=gen_cases.NOISE_FLOOR, lanes=6):
    detector = model.PreambleDetector(lanes)
    case = gen_cases.Case("test", roots, n_cs, [], pdp_shift=pdp_shift, floor=floor, tau=tau, alpha=alpha)
    for address, data in gen_cases.config_words(case):
        detector.write(address, data)
    detector.write(model.ADDR_CONTROL, 1)
    return detector


def detections(reports):
    return {model.report_fields(word)[:2] for last, word in reports if not last}


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Transform schedule

def test_rader_matches_direct_sum():
    rng = random.Random(7)
    twiddles = model.nominal_twiddles()
    kernels = [("random table", random_complex(rng, 12)),
               ("nominal inverse", model.transform_kernel(twiddles, False)),
               ("nominal forward", model.transform_kernel(twiddles, True))]
    extreme = [(-2048, -2048)] * P
    for lanes in (5, 6, 7):
        for name, kernel in kernels:
            for trial in range(2):
                samples = random_complex(rng, 12)
                order = []
                got = model.rader_transform(samples, kernel, lanes, order)
                want = model.direct_transform(samples, kernel)
                expect(got == want, "L=%d %s trial %d differs from the direct sum" % (lanes, name, trial))
                expect(len(order) == P and sorted(order) == list(range(P)),
                       "L=%d gave %d outputs, %d distinct" % (lanes, len(order), len(set(order))))
                lane_order = [pow(model.INVERSE_GENERATOR, p, P) for p in range(model.ORDER)]
                expect(order[:-1] == lane_order and order[-1] == 0, "L=%d lanes finish out of order" % lanes)

        # Full-scale operands must not overflow the lane accumulators
        for kernel in (extreme, model.transform_kernel(extreme, True)):
            got = model.rader_transform(extreme, kernel, lanes)
            expect(got == model.direct_transform(extreme, kernel), "L=%d full-scale sum differs" % lanes)
        print("  L=%d: 139 outputs, each once, equal to the direct sum" % lanes)


def test_lane_count_range():
    for lanes in (4, 8):
        try:
            model.PreambleDetector(lanes)
        except ValueError:
            continue
        raise AssertionError("L=%d accepted" % lanes)


# Integer chain against floating point

def test_root_spectrum_against_float():
    twiddles = model.nominal_twiddles()
    for root in (1, 25, 70, 138):
        spectrum = numpy.array([complex(*value) for value in model.root_spectrum(twiddles, root)])
        n = numpy.arange(P)
        ideal = numpy.fft.fft(numpy.exp(-1j * math.pi * root * n * (n + 1) / P)) * 2047.0 * 2047.0 / 32768.0
        error = numpy.concatenate([(spectrum - ideal).real, (spectrum - ideal).imag])

        # Quantized x_u and kernel give at most 139 * 2 * 0.71 * 2047 / 2^15 plus the final rounding
        bound = P * 2 * 0.7072 * 2047.0 / 32768.0 + 0.5
        rms = math.sqrt(numpy.mean(error ** 2))
        expect(numpy.max(numpy.abs(error)) <= bound, "u=%d spectrum error %.2f above %.2f"
               % (root, numpy.max(numpy.abs(error)), bound))
        expect(rms < 1.0, "u=%d spectrum rms error %.3f" % (root, rms))
        print("  u=%d: spectrum error max %.2f, rms %.3f LSB" % (root, numpy.max(numpy.abs(error)), rms))


def test_correlation_against_float():
    twiddles = model.nominal_twiddles()
    kernel = model.transform_kernel(twiddles, False)
    rng = numpy.random.default_rng(11)
    for root, shift in ((25, 0), (138, 2)):
        spectrum = model.root_spectrum(twiddles, root)
        occasion = gen_cases.Occasion([gen_cases.Preamble(0, 4, 3, -3)])
        blocks = gen_cases.received_bins(rng, (root,), 6, occasion)
        for antenna in range(model.ANTENNAS):
            bins = blocks[antenna]
            products = model.correlator(bins, spectrum)
            outputs = model.inverse_output(model.rader_transform(products, kernel))
            power = model.antenna_power(outputs, shift)

            x = numpy.array([complex(*value) for value in bins])
            r = numpy.array([complex(*value) for value in spectrum])
            z = x * numpy.conj(r) / 8192.0
            ideal = numpy.fft.ifft(z) * P * 2047.0 / 32768.0
            y = numpy.array([complex(*value) for value in outputs])

            # Check each rounding stage alone for size and bias
            product = numpy.array([complex(*value) for value in products])
            stage = numpy.concatenate([(product - z).real, (product - z).imag])
            expect(numpy.max(numpy.abs(stage)) <= 0.5 and abs(numpy.mean(stage)) < 0.15,
                   "u=%d antenna %d z rounding error max %.3f mean %.3f"
                   % (root, antenna, numpy.max(numpy.abs(stage)), numpy.mean(stage)))
            exact = numpy.fft.ifft(product) * P * 2047.0 / 32768.0
            stage = numpy.concatenate([(y - exact).real, (y - exact).imag])
            expect(abs(numpy.mean(stage)) < 0.15, "u=%d antenna %d y rounding bias %.3f"
                   % (root, antenna, numpy.mean(stage)))
            error = numpy.concatenate([(y - ideal).real, (y - ideal).imag])

            # Bound z rounding, twiddle rounding and the final rounding
            magnitude = numpy.abs(numpy.array([complex(*value) for value in products]))
            bound = (P * 0.7072 * 2047.0 + numpy.sum(magnitude) * 0.7072) / 32768.0 + 0.5
            expect(numpy.max(numpy.abs(error)) <= bound, "u=%d antenna %d y error %.2f above %.2f"
                   % (root, antenna, numpy.max(numpy.abs(error)), bound))
            rms = math.sqrt(numpy.mean(error ** 2))
            expect(rms < 1.0, "u=%d antenna %d y rms error %.3f" % (root, antenna, rms))

            # Power within the propagated bound, less the shift truncation
            ideal_power = numpy.abs(ideal) ** 2 / 2 ** shift
            slack = (2.0 * numpy.abs(ideal) * bound * 1.4143 + 2.0 * bound * bound) / 2 ** shift + 1.0
            expect(numpy.all(numpy.abs(numpy.array(power) - ideal_power) <= slack),
                   "u=%d antenna %d power outside the bound" % (root, antenna))
        print("  u=%d PDP_SHIFT %d: y within %.2f LSB of the float correlation" % (root, shift, bound))


def test_lane_count_does_not_change_results():
    rng = numpy.random.default_rng(5)
    occasion = gen_cases.Occasion([gen_cases.Preamble(0, 2, 1, -6), gen_cases.Preamble(1, 7, 4, -6)])
    blocks = gen_cases.received_bins(rng, (25, 62), 6, occasion)
    results = {lanes: configured((25, 62), lanes=lanes).run_occasion(blocks) for lanes in (5, 6, 7)}
    expect(results[5] == results[6] == results[7], "report words depend on L")


# Detection

def test_planted_preambles_found():
    rng = numpy.random.default_rng(21)
    roots = (25, 62, 100)
    plans = [
        (6, [gen_cases.Preamble(0, 1, 2, -6), gen_cases.Preamble(1, 14, 5, -6), gen_cases.Preamble(2, 3, 0, -6)]),
        (6, [gen_cases.Preamble(0, 8, 3, -7), gen_cases.Preamble(0, 9, 3, -7)]),
        (10, [gen_cases.Preamble(2, 12, 9, -6), gen_cases.Preamble(1, 0, 0, -6)]),
        (13, [gen_cases.Preamble(0, 6, 12, -8)]),
    ]
    for n_cs, preambles in plans:
        detector = configured(roots, n_cs=n_cs)
        occasion = gen_cases.Occasion(preambles)
        reports = detector.run_occasion(gen_cases.received_bins(rng, roots, n_cs, occasion))
        windows = model.window_count(n_cs)
        wanted = {(p.slot * windows + p.window, p.offset) for p in preambles}
        expect(detections(reports) == wanted, "N_CS %d: reported %s, planted %s"
               % (n_cs, sorted(detections(reports)), sorted(wanted)))
        count, occasion_number = model.summary_fields(reports[-1][1])
        expect(reports[-1][0] == 1 and count == len(wanted) and occasion_number == 0, "bad summary word")
        print("  N_CS %2d: found %s" % (n_cs, " ".join("%d/%d" % item for item in sorted(wanted))))


def test_cyclic_shift_maps_to_window():
    # A preamble x_u((n + v*N_CS) mod 139) received with delay d peaks in window v at offset d
    rng = numpy.random.default_rng(5)
    roots = (7, 71)
    for n_cs, slot, window, delay in ((15, 0, 1, 3), (15, 1, 5, 9), (12, 0, 10, 11), (2, 0, 63, 1), (13, 1, 0, 0)):
        detector = configured(roots, n_cs=n_cs)
        occasion = gen_cases.Occasion([gen_cases.Preamble(slot, window, delay, 0)], noise_rms=200.0,
                                      cyclic_shift=True)
        reports = detector.run_occasion(gen_cases.received_bins(rng, roots, n_cs, occasion))
        wanted = {(slot * model.window_count(n_cs) + window, delay)}
        expect(detections(reports) == wanted, "N_CS %d, v %d, d %d: reported %s, expected %s"
               % (n_cs, window, delay, sorted(detections(reports)), sorted(wanted)))
        print("  N_CS %2d, root slot %d, v %2d, d %2d: reported %d/%d" % ((n_cs, slot, window, delay) + min(wanted)))


def test_noise_only_gives_no_report():
    rng = numpy.random.default_rng(31)
    roots = (25, 62, 100)
    detector = configured(roots, n_cs=2)
    false_reports = 0
    occasions = 16
    for number in range(occasions):
        reports = detector.run_occasion(gen_cases.received_bins(rng, roots, 2, gen_cases.Occasion()))
        false_reports += len(reports) - 1
        expect(model.summary_fields(reports[-1][1]) == (len(reports) - 1, number), "bad summary word")
    expect(false_reports == 0, "%d false reports in %d noise-only occasions" % (false_reports, occasions))
    print("  %d noise-only occasions, 3 roots, 64 windows each: no report" % occasions)


def test_zero_and_sub_lsb_give_summary_only():
    rng = numpy.random.default_rng(41)
    for floor in (0, 1, 64):
        detector = configured((25, 62, 100), n_cs=10, floor=floor)
        for name, noise in (("all-zero", 0.0), ("sub-LSB", 0.3 * math.sqrt(2.0))):
            blocks = gen_cases.received_bins(rng, (25, 62, 100), 10, gen_cases.Occasion(noise_rms=noise))
            trace = {}
            reports = detector.run_occasion(blocks, trace)
            expect(len(reports) == 1 and reports[0][0] == 1, "%s floor %d gave %d words" % (name, floor, len(reports)))
            for root in trace["roots"]:
                expect(root["S_ref"] == P * max(floor, 1), "%s floor %d: S_ref %d" % (name, floor, root["S_ref"]))
    print("  all-zero and sub-LSB occasions give only the summary word")


def test_censoring_rules():
    # Keep the set before a pass that empties it
    profile = [100] * 100 + [10] * 39
    count, total, passes = model.censor(profile, 0x0080)
    expect((count, total) == (39, 390), "tau 0.5 gave n %d S %d" % (count, total))
    expect([item[1] for item in passes] == [39, 0], "tau 0.5 passes %s" % passes)
    settings = {"n_cs": 2, "tau": 0x0080, "alpha": 0x0900, "floor": 1}
    words = model.detect_root(profile, 0, settings)
    wanted = [v for v in range(64) if min(model.window_bins(v, 2)) < 100]
    expect([model.report_fields(word)[0] for word in words] == wanted,
           "tau 0.5 profile reported %d windows, expected %d" % (len(words), len(wanted)))

    # Stop when the set no longer changes
    profile = [5] * 130 + [1000] * 9
    count, total, passes = model.censor(profile, 0x0400)
    expect((count, total) == (130, 650) and len(passes) == 2, "stable set gave %s" % passes)

    # Stop after eight passes
    profile = [1] * 107 + [1 << i for i in range(32)]
    count, total, passes = model.censor(profile, 0x3C00)
    expect(len(passes) == 8 and (count, total) == (131, 107 + (1 << 24) - 1),
           "eight-pass limit: %s" % passes)

    # Compare strictly
    profile = [10] * 139
    profile[1] = 100
    count, total, passes = model.censor(profile, 0x0400)
    settings = {"n_cs": 2, "tau": 0x0400, "floor": 1}
    threshold_alpha = 100 * count * 256 * 1.0 / total
    alpha = int(threshold_alpha)
    expect(alpha == threshold_alpha, "strict test needs an exact alpha")
    settings["alpha"] = alpha
    expect(model.detect_root(profile, 0, settings) == [], "peak equal to the threshold was reported")
    settings["alpha"] = alpha - 1
    expect(len(model.detect_root(profile, 0, settings)) == 1, "peak above the threshold was missed")


def test_zero_delay_preamble_zero():
    peaks = []
    for window, offset in ((0, 0), (0, 5), (3, 0)):
        detector = configured((25,), n_cs=12)
        occasion = gen_cases.Occasion([gen_cases.Preamble(0, window, offset, -6)])
        trace = {}
        reports = detector.run_occasion(gen_cases.received_bins(numpy.random.default_rng(51), (25,), 12, occasion), trace)
        expect(detections(reports) == {(window, offset)}, "window %d offset %d: reported %s"
               % (window, offset, sorted(detections(reports))))
        peaks.append(max(trace["roots"][0]["pdp"]))
    ratio = peaks[0] / peaks[1]
    expect(0.5 < ratio < 2.0, "PDP at lag 0 is %.3g times that at lag 5" % ratio)
    print("  preamble 0 at delay 0 found, PDP[0] peak %.3g times the lag-5 peak" % ratio)


def test_window_limits():
    expect(model.window_bins(0, 6) == [0, 1, 2, 3, 4, 5], "window 0 bins")
    expect(model.window_bins(1, 6) == [133, 134, 135, 136, 137, 138], "window 1 bins")
    profile = [1] * P
    settings = {"n_cs": 6, "tau": 0x0400, "alpha": 0x0100, "floor": 1}
    for slot, last in ((0, 22), (2, 63)):
        for v in range(model.window_count(6)):
            profile = [1] * P
            profile[model.window_bins(v, 6)[2]] = 1 << 30
            words = model.detect_root(profile, slot, settings)
            index = slot * 23 + v
            if index <= last and index < model.MAX_INDEX:
                expect([model.report_fields(w) for w in words] == [(index, 2, model.PEAK_MAX)],
                       "slot %d window %d gave %s" % (slot, v, words))
            else:
                expect(words == [], "index %d reported" % index)


def test_summary_occasion_wraps():
    detector = configured((25,), n_cs=10)
    detector.occasions = 255
    zero = [[(0, 0)] * P for _ in range(model.ANTENNAS)]
    first = detector.run_occasion(zero)
    second = detector.run_occasion(zero)
    expect(first == [(1, 255 << 16)] and second == [(1, 0)], "summary words %s %s" % (first, second))
    expect(detector.read(model.ADDR_OCCASIONS) == 1, "OCCASIONS read %d" % detector.read(model.ADDR_OCCASIONS))


def test_pdp_saturation():
    counters = model.Counters()
    profile = model.accumulate(None, [1 << 31, 5])
    for _ in range(3):
        profile = model.accumulate(profile, [(1 << 31) - 1, 5], counters)
    expect(profile == [model.PDP_MAX, 20] and counters.pdp == 2, "PDP sum %s" % profile)
    expect(model.antenna_power([(-32768, -32768)], 0) == [1 << 31], "full-scale power")
    expect(model.antenna_power([(300, 400)], 3) == [250000 >> 3], "shifted power")


# Registers

def test_register_stored_values():
    detector = model.PreambleDetector()
    cases = [
        (model.ADDR_ROOT_COUNT, 0, 1), (model.ADDR_ROOT_COUNT, 3, 3), (model.ADDR_ROOT_COUNT, 6, 2),
        (model.ADDR_ROOT_U[0], 138, 138), (model.ADDR_ROOT_U[1], 139, 0), (model.ADDR_ROOT_U[2], 255, 116),
        (model.ADDR_ROOT_U[0], 0x1FF, 116), (model.ADDR_ROOT_U[1], 0, 0),
        (model.ADDR_N_CS, 0, 2), (model.ADDR_N_CS, 1, 2), (model.ADDR_N_CS, 15, 15), (model.ADDR_N_CS, 0x13, 3),
        (model.ADDR_CENSOR_FACTOR, 0x12345, 0x2345), (model.ADDR_DETECT_FACTOR, 0xFFFF, 0xFFFF),
        (model.ADDR_NOISE_FLOOR, 0, 0), (model.ADDR_NOISE_FLOOR, 0xFFFFFFFF, 0xFFFFFFFF),
        (model.ADDR_PDP_SHIFT, 33, 1), (model.ADDR_PDP_SHIFT, 31, 31),
    ]
    for address, data, stored in cases:
        detector.write(address, data)
        expect(detector.read(address) == stored, "0x%02x written 0x%x reads 0x%x, expected 0x%x"
               % (address, data, detector.read(address), stored))
    expect(detector.read(model.ADDR_ID) == 0x50524401, "ID")
    for address in (0x00, 0x8A, 0x8B, 0xBF, model.ADDR_CONTROL, 0xCE, 0xFF):
        expect(detector.read(address) == 0, "0x%02x reads nonzero" % address)

    # Check the reset values
    detector = model.PreambleDetector()
    resets = {model.ADDR_ROOT_COUNT: 1, model.ADDR_ROOT_U[0]: 1, model.ADDR_N_CS: 2,
              model.ADDR_CENSOR_FACTOR: 0x0400, model.ADDR_DETECT_FACTOR: 0x0A00,
              model.ADDR_NOISE_FLOOR: 1, model.ADDR_PDP_SHIFT: 0, model.ADDR_STATUS: 0}
    for address, value in resets.items():
        expect(detector.read(address) == value, "reset value of 0x%02x" % address)


def test_roots_valid_rules():
    detector = configured((25, 62))
    expect(detector.read(model.ADDR_STATUS) & 1, "roots_valid after configure")
    for address, data in ((0x10, 0), (model.ADDR_ROOT_COUNT, 1), (model.ADDR_ROOT_U[2], 5)):
        detector.write(model.ADDR_CONTROL, 1)
        detector.write(address, data)
        expect(not detector.read(model.ADDR_STATUS) & 1, "0x%02x write left roots_valid set" % address)
    detector.write(model.ADDR_CONTROL, 1)
    detector.write(model.ADDR_N_CS, 4)
    expect(detector.read(model.ADDR_STATUS) & 1, "N_CS write cleared roots_valid")


def test_root_sequence_incremental_index():
    twiddles = model.nominal_twiddles()
    for root in (1, 25, 138):
        sequence = model.root_sequence(twiddles, root)
        for n in range(P):
            entry = twiddles[(root * n * (n + 1) // 2) % P]
            expect(sequence[n] == (entry[0], -entry[1]), "u=%d n=%d" % (root, n))


def test_loaded_minus_2048():
    twiddles = model.nominal_twiddles()
    twiddles[1] = (0, -2048)
    twiddles[3] = (-2048, -2048)
    sequence = model.root_sequence(twiddles, 1)
    expect(sequence[1] == (0, 2048) and sequence[2] == (-2048, 2048), "root sequence words %s" % sequence[:3])
    passed = [(model.saturate(i, 12), model.saturate(q, 12)) for i, q in sequence]
    kernel = [(i, -q) for i, q in twiddles]
    wide = model.direct_transform(passed, kernel)
    want = [(model.saturate(model.round_shift(i, 15), 12), model.saturate(model.round_shift(q, 15), 12))
            for i, q in wide]
    expect(model.root_spectrum(twiddles, 1) == want, "spectrum with a loaded -2048 differs")


# Case files

def test_case_files_current():
    for case in gen_cases.case_list():
        writes, beats, expected, lines, counters = gen_cases.build_case(case)
        folder = gen_cases.CASES_FOLDER
        stored_config = model.read_hex(folder / (case.name + ".cfg.hex"))
        stored_beats = model.read_hex(folder / (case.name + ".in.hex"))
        stored_expected = model.read_hex(folder / (case.name + ".exp.hex"))
        expect(stored_config == [(a << 32) | d for a, d in writes], "%s.cfg.hex is stale" % case.name)
        expect(stored_beats == beats, "%s.in.hex is stale" % case.name)
        expect(stored_expected == [(last << 32) | word for last, word in expected], "%s.exp.hex is stale" % case.name)
        with open(folder / (case.name + ".in.hex")) as handle:
            expect(handle.readline().startswith("// generated by model/gen_cases.py"), "%s header" % case.name)
        print("  %s: %d occasions, %d report words, files current" % (case.name, len(lines), len(expected)))


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = 0
    failed = 0
    for name, function in tests:
        print("RUN  %s" % name, flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
