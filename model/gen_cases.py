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

# N_CS values that no other case uses, and the settings of the censoring
# factor below 1
SWEEP_N_CS = (3, 4, 5, 7, 9, 11, 13, 14)
LOW_CENSOR_FACTOR = 0x00C0
LOW_CENSOR_DETECT = 0xFFFF

# A PDP of a few LSB, in which every one of the low bits of the censoring sums
# shows in the reports
SMALL_PDP_DETECT = 0x0600
SUM_BITS = 8


class Preamble:
    def __init__(self, slot, window, offset, snr_db):
        self.slot = slot
        self.window = window
        self.offset = offset
        self.snr_db = snr_db


class Occasion:
    def __init__(self, preambles=(), noise_rms=NOISE_RMS, full_scale_noise=False, stress=None,
                 settings=(), boundary=None, reported=True, cyclic_shift=False):
        self.preambles = list(preambles)
        self.cyclic_shift = cyclic_shift
        self.noise_rms = noise_rms
        self.full_scale_noise = full_scale_noise
        self.stress = stress
        self.settings = list(settings)
        self.boundary = boundary
        self.reported = reported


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


def shifted_response(root, n_cs, window, delay):
    """Return the subcarriers of x_u((n + v*N_CS) mod 139), delayed cyclically by delay samples."""
    n = numpy.arange(model.POINTS)
    shifted = (n + window * n_cs) % model.POINTS
    sequence = numpy.exp(-1j * math.pi * root * shifted * (shifted + 1) / model.POINTS)
    received = sequence[(n - delay) % model.POINTS]
    return numpy.fft.fft(received) / math.sqrt(model.POINTS)


def received_bins(rng, roots, n_cs, occasion):
    """Return four blocks of 139 quantized (I, Q) bins."""
    k = numpy.arange(model.POINTS)
    bins = numpy.zeros((model.ANTENNAS, model.POINTS), dtype=complex)

    # Add each preamble with its own channel
    for preamble in occasion.preambles:
        if occasion.cyclic_shift:
            response = shifted_response(roots[preamble.slot], n_cs, preamble.window, preamble.offset)
        else:
            delay = (preamble.offset - preamble.window * n_cs) % model.POINTS
            ramp = numpy.exp(-2j * math.pi * k * delay / model.POINTS)
            response = root_response(roots[preamble.slot]) * ramp
        amplitude = occasion.noise_rms * 10.0 ** (preamble.snr_db / 20.0)
        for antenna in range(model.ANTENNAS):
            gain = rng.uniform(0.6, 1.2) * numpy.exp(2j * math.pi * rng.uniform())
            bins[antenna] += amplitude * gain * response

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


def stress_bins(spectrum, twiddles, target, sign=1):
    """Return bins whose products saturate in phase with kernel row target,
    or against it for sign -1."""
    block = []
    for k in range(model.POINTS):
        if k == 0:
            wanted = (2047 * sign, 0)
        else:
            entry = twiddles[(k * target) % model.POINTS]
            wanted = (entry[0] * sign, -entry[1] * sign)

        # Turn two products by 90 degrees to give y a second component
        if k in (1, 2):
            wanted = (-wanted[1], wanted[0])
        direction = complex(*wanted) / abs(complex(*wanted))
        root = complex(*spectrum[k])
        value = 32767.0 * direction * root / abs(root)
        block.append((max(-32768, min(32767, int(round(value.real)))),
                      max(-32768, min(32767, int(round(value.imag))))))
    return [list(block) for _ in range(model.ANTENNAS)]


# Rounding boundaries

ROUNDING = 1 << 15
HALF_BELOW = ROUNDING // 2 - 1
HALF = ROUNDING // 2
TONE_AMPLITUDE = 95
SEARCH_RADIUS = 600
LOW_BIN_LIMIT = 1500


def boundary_bins(count):
    """Return the output bins of Rader positions 0..count-1, one per lane for L = 5 to 7."""
    return [pow(model.INVERSE_GENERATOR, position, model.POINTS) for position in range(count)]


def boundary_patterns(pattern):
    # Pattern +1 puts I just below a rounding boundary and Q on it, so that an
    # error of +1 in I or -1 in Q changes y; pattern -1 swaps the components.
    if pattern > 0:
        return (HALF_BELOW, HALF)
    return (HALF, HALF_BELOW)


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def design_correlation(rng, twiddles, targets):
    """Return 139 correlator outputs z whose transform has Z[m] = t modulo 2^15
    for both (m, t) in targets, with a tone at each m, or None."""
    points = model.POINTS
    (first, first_target), (second, second_target) = targets
    inverse = pow(model.KERNEL_SCALE, -1, ROUNDING)

    # Put a tone of random phase on each target bin
    z = [[0, 0] for _ in range(points)]
    for m in (first, second):
        tone = TONE_AMPLITUDE * numpy.exp(2j * math.pi * rng.uniform())
        for n in range(points):
            value = complex(*twiddles[(n * m) % points]).conjugate() * tone / model.KERNEL_SCALE
            z[n][0] += int(round(value.real))
            z[n][1] += int(round(value.imag))

    # Two corrections d1, d2 at bins n1, n2 meet the second target once z[0]
    # has met the first; search them meet-in-the-middle
    n1, n2 = (int(n) for n in rng.choice(numpy.arange(1, points), 2, replace=False))
    base = model.rader_transform([tuple(v) for v in z], twiddles)
    step1 = tuple(twiddles[(n1 * second) % points][c] - twiddles[(n1 * first) % points][c] for c in range(2))
    step2 = tuple(twiddles[(n2 * second) % points][c] - twiddles[(n2 * first) % points][c] for c in range(2))
    goal = tuple((second_target[c] - base[second][c]) - (first_target[c] - base[first][c]) for c in range(2))
    span = numpy.arange(-SEARCH_RADIUS, SEARCH_RADIUS + 1)
    real, imag = (part.ravel() for part in numpy.meshgrid(span, span, indexing="ij"))
    left = (((real * step1[0] - imag * step1[1]) % ROUNDING) * ROUNDING
            + (real * step1[1] + imag * step1[0]) % ROUNDING)
    right = (((goal[0] - (real * step2[0] - imag * step2[1])) % ROUNDING) * ROUNDING
             + (goal[1] - (real * step2[1] + imag * step2[0])) % ROUNDING)
    order = numpy.argsort(left)
    keys = left[order]
    places = numpy.searchsorted(keys, right)
    for j in numpy.nonzero((places < len(keys)) & (keys[numpy.minimum(places, len(keys) - 1)] == right))[0]:
        i = order[places[j]]
        d1 = (int(real[i]), int(imag[i]))
        d2 = (int(real[j]), int(imag[j]))
        p1 = multiply(d1, twiddles[(n1 * first) % points])
        p2 = multiply(d2, twiddles[(n2 * first) % points])
        d0 = [((first_target[c] - base[first][c] - p1[c] - p2[c]) * inverse) % ROUNDING for c in range(2)]
        d0 = [v - ROUNDING if v >= ROUNDING // 2 else v for v in d0]
        if max(abs(v) for v in d0) > LOW_BIN_LIMIT:
            continue
        result = [list(v) for v in z]
        for n, d in ((n1, d1), (n2, d2), (0, d0)):
            result[n][0] += d[0]
            result[n][1] += d[1]
        if max(abs(v) for pair in result for v in pair) > 2047:
            continue
        return [tuple(v) for v in result]
    return None


def bins_for_products(spectrum, products):
    """Return 16-bit bins whose correlator outputs against spectrum are products."""
    block = []
    for (ri, rq), wanted in zip(spectrum, products):
        guess = complex(*wanted) * 8192 * complex(ri, rq) / (ri * ri + rq * rq)
        found = None
        for di in range(-4, 5):
            for dq in range(-4, 5):
                x = (int(round(guess.real)) + di, int(round(guess.imag)) + dq)
                if max(abs(v) for v in x) < 32768 and model.correlator([x], [(ri, rq)]) == [wanted]:
                    found = x
                    break
            if found:
                break
        if found is None:
            raise AssertionError("no 16-bit bin gives correlator output %s" % (wanted,))
        block.append(found)
    return block


def boundary_blocks(rng, detector, pattern):
    """Return four blocks that put the Rader outputs of positions 0 to 7 on
    rounding boundaries, two bins per antenna."""
    twiddles = detector.twiddles
    targets = boundary_bins(2 * model.ANTENNAS)
    wanted = boundary_patterns(pattern)
    blocks = []
    for antenna in range(model.ANTENNAS):
        pair = [(m, wanted) for m in targets[2 * antenna:2 * antenna + 2]]
        products = None
        while products is None:
            products = design_correlation(rng, twiddles, pair)
        blocks.append(bins_for_products(detector.spectra[0], products))
    return blocks


def boundary_changes(trace, settings, pattern):
    """Return the number of +-1 errors in a boundary component of Z that
    leave the report words unchanged (0 when every error shows)."""
    root = trace["roots"][0]
    transforms = [data["Z"] for data in root["antennas"]]

    def words(changed):
        profile = None
        for wide in changed:
            power = model.antenna_power(model.inverse_output(wide), settings["pdp_shift"])
            profile = model.accumulate(profile, power)
        return model.detect_root(profile, 0, settings)

    reference = words(transforms)
    hidden = 0
    targets = boundary_bins(2 * model.ANTENNAS)
    for antenna in range(model.ANTENNAS):
        for m in targets[2 * antenna:2 * antenna + 2]:
            for component in range(2):
                below = boundary_patterns(pattern)[component] == HALF_BELOW
                changed = [list(wide) for wide in transforms]
                value = list(changed[antenna][m])
                value[component] += 1 if below else -1
                changed[antenna][m] = tuple(value)
                if words(changed) == reference:
                    hidden += 1
    return hidden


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
        Case("saturate_negative", (40,), 10, [
            Occasion(stress=(0, 3, 2, -1)),
        ], pdp_shift=11, alpha=0x8000, twiddles=corner_twiddles(), exact=False),
        Case("settings", (25, 62), 6, settings_occasions()),
        Case("rounding", (25,), 2, [
            Occasion(boundary=1),
            Occasion(boundary=-1),
        ], pdp_shift=0, exact=False),
        Case("cyclic_shift", (7, 71), 15, [
            Occasion([Preamble(0, 1, 3, -5), Preamble(0, 4, 0, -5), Preamble(1, 5, 9, -5),
                      Preamble(1, 8, 14, -5)], cyclic_shift=True),
        ]),
        Case("held_settings", (25, 62), 15, held_settings_occasions()),
        Case("small_pdp", (25,), 10, [
            Occasion([Preamble(0, 3, 2, -16), Preamble(0, 8, 5, -14)]),
        ], pdp_shift=15, floor=0, alpha=SMALL_PDP_DETECT),
    ]


def occasion_settings(n_cs, tau=CENSOR_FACTOR, alpha=DETECT_FACTOR, floor=NOISE_FLOOR, pdp_shift=2):
    return [(model.ADDR_N_CS, n_cs), (model.ADDR_CENSOR_FACTOR, tau), (model.ADDR_DETECT_FACTOR, alpha),
            (model.ADDR_NOISE_FLOOR, floor), (model.ADDR_PDP_SHIFT, pdp_shift)]


def settings_occasions():
    occasions = []

    # Last window and offset of root 0, and the last examined window of root 1
    for n_cs in SWEEP_N_CS:
        windows = model.window_count(n_cs)
        last_examined = min(windows, model.MAX_INDEX - windows) - 1
        occasions.append(Occasion([Preamble(0, windows - 1, n_cs - 1, -4),
                                   Preamble(1, last_examined, (3 * last_examined) % n_cs, -4)],
                                  settings=occasion_settings(n_cs)))

    # A censoring factor below 1 empties the kept set within the eight passes,
    # and the largest detection factor just reaches the preamble over the
    # reference of the last pass that kept a sample
    occasions.append(Occasion([Preamble(0, 4, 2, -5)],
                              settings=occasion_settings(6, tau=LOW_CENSOR_FACTOR, alpha=LOW_CENSOR_DETECT)))

    # A reference of n times 2^31 at a factor of 2 saturates the detection level
    occasions.append(Occasion([Preamble(0, 7, 1, 3)], reported=False,
                              settings=occasion_settings(6, alpha=0x0200, floor=0x8000_0000)))
    return occasions


def held_settings_occasions():
    # Occasion 1 streams in while the reports of occasion 0 are held, and its
    # writes come before they are released; the index of every report
    # depends on N_CS, and root 1 of occasion 0 has a window to examine after
    # its first report
    return [
        Occasion([Preamble(0, 8, 14, -5), Preamble(1, 1, 5, -5), Preamble(1, 6, 10, -5)],
                 settings=occasion_settings(15)),
        Occasion([Preamble(0, 10, 11, -5), Preamble(1, 2, 7, -5)],
                 settings=occasion_settings(12, tau=0x0300, alpha=0x0600, floor=100, pdp_shift=3)),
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


def occasion_writes(case):
    """Return the register writes made before each occasion as (occasion, address, data)."""
    return [(number, address, data) for number, occasion in enumerate(case.occasions)
            for address, data in occasion.settings]


def bin_window(m, n_cs):
    for v in range(model.window_count(n_cs)):
        bins = model.window_bins(v, n_cs)
        if m in bins:
            return v, bins.index(m)
    return None


def planted(occasion, n_cs):
    windows = model.window_count(n_cs)
    found = set()
    if not occasion.reported:
        return found
    if occasion.stress:
        slot, window, offset = occasion.stress[:3]
        found.add((slot * windows + window, offset))
    if occasion.boundary:
        for m in boundary_bins(2 * model.ANTENNAS):
            found.add(bin_window(m, n_cs))
    for preamble in occasion.preambles:
        index = preamble.slot * windows + preamble.window
        if index < model.MAX_INDEX:
            found.add((index, preamble.offset))
    return found


def build_case(case, lanes=6, traces=None):
    """Return (config writes, input beats, expected words, summary lines,
    saturation counters); traces, when a list, receives each occasion's trace."""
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
        for address, data in occasion.settings:
            detector.write(address, data)
        n_cs = detector.n_cs
        if occasion.stress:
            slot, window, offset = occasion.stress[:3]
            sign = occasion.stress[3] if len(occasion.stress) > 3 else 1
            target = model.window_bins(window, n_cs)[offset]
            blocks = stress_bins(detector.spectra[slot], detector.twiddles, target, sign)
        elif occasion.boundary:
            blocks = boundary_blocks(rng, detector, occasion.boundary)
        else:
            blocks = received_bins(rng, case.roots, n_cs, occasion)
        beats.extend(model.occasion_beats(blocks))
        trace = {} if traces is not None else None
        reports = detector.run_occasion(blocks, trace)
        expected.extend(reports)
        if traces is not None:
            traces.append(trace)

        # Check the planted preambles against the reports
        seen = {model.report_fields(word)[:2] for last, word in reports if not last}
        wanted = planted(occasion, n_cs)
        if (case.exact or not occasion.reported) and seen != wanted:
            raise AssertionError("%s occasion %d: reported %s, planted %s"
                                 % (case.name, number, sorted(seen), sorted(wanted)))
        if not wanted <= seen:
            raise AssertionError("%s occasion %d: planted %s not all reported in %s"
                                 % (case.name, number, sorted(wanted), sorted(seen)))
        lines.append((number, len(reports) - 1, sorted(seen)))
    return writes, beats, expected, lines, detector.counters


# Corner checks

def level_saturated(root, settings):
    return settings["alpha"] * root["S_ref"] >= (root["n"] * 256) << 32


def negative_output_shows(trace):
    """Check that y = -32768 in place of -32767 changes the report words."""
    settings = trace["settings"]
    for slot, root in enumerate(trace["roots"]):
        outputs = [data["y"] for data in root["antennas"]]
        if not any(-32768 in value for y in outputs for value in y):
            continue
        words = []
        for clipped in (False, True):
            profile = None
            for y in outputs:
                if clipped:
                    y = [tuple(max(v, -32767) for v in value) for value in y]
                profile = model.accumulate(profile, model.antenna_power(y, settings["pdp_shift"]))
            words.append(model.detect_root(profile, slot, settings))
        if words[0] != words[1]:
            return True
    return False


def window_words(profile, slot, settings, count, total):
    """Return the report words of a root whose censoring ended with count samples of sum total."""
    level = settings["alpha"] * max(total, count * max(settings["floor"], 1))
    words = []
    for v in range(model.window_count(settings["n_cs"])):
        index = slot * model.window_count(settings["n_cs"]) + v
        if index >= model.MAX_INDEX:
            break
        values = [profile[b] for b in model.window_bins(v, settings["n_cs"])]
        peak = max(values)
        if peak * count * 256 > level:
            words.append((index << 26) | (values.index(peak) << 22) | min(peak, model.PEAK_MAX))
    return words


def reference_matters(root, slot, settings):
    """Check that the reference of any other censoring pass changes the reports of a root."""
    profile = root["pdp"]
    words = model.detect_root(profile, slot, settings)
    for _, count, total in [(0, model.POINTS, sum(profile))] + root["passes"]:
        if count == 0 or (count, total) == (root["n"], root["S"]):
            continue
        if window_words(profile, slot, settings, count, total) == words:
            return False
    return True


def hidden_sum_bits(root, slot, settings):
    """Return the bits that, inverted in every sample added to the censoring
    sums, leave the reports of a root unchanged."""
    profile = root["pdp"]
    words = model.detect_root(profile, slot, settings)
    hidden = []
    for bit in range(SUM_BITS):
        count = len(profile)
        total = sum(x ^ (1 << bit) for x in profile)
        for _ in range(model.CENSOR_PASSES):
            kept = [x for x in profile if x * count * 256 <= settings["tau"] * total]
            if not kept:
                break
            finished = len(kept) == count
            count = len(kept)
            total = sum(x ^ (1 << bit) for x in kept)
            if finished:
                break
        if window_words(profile, slot, settings, count, total) == words:
            hidden.append(bit)
    return hidden


def check_corners(case, traces):
    """Raise when a case no longer reaches the corner that it is there for."""
    if case.name == "saturate_negative" and not negative_output_shows(traces[0]):
        raise AssertionError("saturate_negative: no reported peak depends on y = -32768")
    if case.name == "settings":
        used = {trace["settings"]["n_cs"] for trace in traces}
        if not set(SWEEP_N_CS) <= used:
            raise AssertionError("settings: N_CS %s not all used" % (SWEEP_N_CS,))
        roots = [(slot, root, trace["settings"]) for trace in traces for slot, root in enumerate(trace["roots"])]
        if not any(root["passes"][-1][1] == 0 and reference_matters(root, slot, settings)
                   for slot, root, settings in roots):
            raise AssertionError("settings: no root whose reports show the reference of a pass before an empty one")
        if not any(level_saturated(root, settings) for _, root, settings in roots):
            raise AssertionError("settings: the detection level never saturates")
    if case.name == "held_settings":
        for number, trace in enumerate(traces):
            other = traces[1 - number]["settings"]
            for slot, root in enumerate(trace["roots"]):
                if model.detect_root(root["pdp"], slot, other) == model.detect_root(root["pdp"], slot, trace["settings"]):
                    raise AssertionError("held_settings occasion %d root %d: the other occasion's settings give "
                                         "the same reports" % (number, slot))
    if case.name == "small_pdp":
        hidden = hidden_sum_bits(traces[0]["roots"][0], 0, traces[0]["settings"])
        if hidden:
            raise AssertionError("small_pdp: bits %s of the censoring sums leave the reports unchanged" % (hidden,))
    if case.name == "rounding":
        for number, (occasion, trace) in enumerate(zip(case.occasions, traces)):
            hidden = boundary_changes(trace, trace["settings"], occasion.boundary)
            if hidden:
                raise AssertionError("rounding occasion %d: %d errors of one LSB leave the reports unchanged"
                                     % (number, hidden))


# Replay of a case

def check_files(name):
    """Run the case files, with the per-occasion writes, through the model."""
    folder = CASES_FOLDER
    detector = model.PreambleDetector()
    for address, data in model.config_writes(model.read_hex(folder / (name + ".cfg.hex"))):
        detector.write(address, data)
    detector.write(model.ADDR_CONTROL, 1)
    settings = []
    if (folder / (name + ".occ.hex")).exists():
        settings = [(word >> 40, (word >> 32) & 0xFF, word & 0xFFFFFFFF)
                    for word in model.read_hex(folder / (name + ".occ.hex"))]
    reports = []
    for number, blocks in enumerate(model.split_occasions(model.read_hex(folder / (name + ".in.hex")))):
        for occasion, address, data in settings:
            if occasion == number:
                detector.write(address, data)
        print("occasion %d" % number)
        words = detector.run_occasion(blocks)
        for last, word in words:
            print("  " + model.report_text(last, word))
        reports.extend(words)
    expected = [((word >> 32) & 1, word & 0xFFFFFFFF) for word in model.read_hex(folder / (name + ".exp.hex"))]
    if expected != reports:
        print("MISMATCH with %s.exp.hex" % name)
        return 1
    print("%d report words match %s.exp.hex" % (len(reports), name))
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        return check_files(sys.argv[2])
    if len(sys.argv) != 1:
        print("usage: gen_cases.py [--check NAME]")
        return 2

    CASES_FOLDER.mkdir(parents=True, exist_ok=True)
    total = 0
    for case in case_list():
        traces = []
        writes, beats, expected, lines, counters = build_case(case, traces=traces)

        # Check that the saturation cases reach their corners
        if case.name == "saturate" and not (counters.correlator and counters.peak):
            raise AssertionError("saturate: correlator %d, peak %d" % (counters.correlator, counters.peak))
        if case.name == "saturate_table" and not (counters.output and counters.pdp):
            raise AssertionError("saturate_table: output %d, pdp %d" % (counters.output, counters.pdp))
        check_corners(case, traces)

        suffixes = [".cfg.hex", ".in.hex", ".exp.hex"]
        model.write_hex(CASES_FOLDER / (case.name + ".cfg.hex"), 40,
                        [(address << 32) | data for address, data in writes], GENERATOR)
        model.write_hex(CASES_FOLDER / (case.name + ".in.hex"), 35, beats, GENERATOR)
        model.write_hex(CASES_FOLDER / (case.name + ".exp.hex"), 33,
                        [(last << 32) | word for last, word in expected], GENERATOR)
        settings = occasion_writes(case)
        if settings:
            model.write_hex(CASES_FOLDER / (case.name + ".occ.hex"), 48,
                            [(number << 40) | (address << 32) | data for number, address, data in settings],
                            GENERATOR)
            suffixes.append(".occ.hex")
        size = sum((CASES_FOLDER / (case.name + suffix)).stat().st_size for suffix in suffixes)
        total += size
        print("%-17s %d occasions, %d report words, %d bytes" % (case.name, len(lines), len(expected), size))
        for number, count, seen in lines:
            print("  occasion %d: %d detections %s" % (number, count, " ".join("%d/%d" % item for item in seen)))
        print("  saturations: correlator %d, spectrum %d, output %d, pdp %d, peak field %d"
              % (counters.correlator, counters.spectrum, counters.output, counters.pdp, counters.peak))
    print("total %d bytes in %s" % (total, CASES_FOLDER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
