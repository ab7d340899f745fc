#!/usr/bin/env python3
"""Pangani-PRD reference model

Bit-accurate model of pangani_prd, from the register writes and the
received bins of an occasion to its report words. The datapath uses
integers only.

Command line, from the repository root:

    python3 model/prd_model.py --case workload
        Runs every occasion of tests/cases/workload.*.hex and compares the
        report words with workload.exp.hex (exit status 1 on a mismatch).

    python3 model/prd_model.py --case workload --dump [--occasion 1]
            [--root 0] [--antenna 2] [--lanes 5]
        Prints the intermediate values of one occasion: the twiddle table,
        root sequences and root spectra, the correlator output z, the
        transform output y, the antenna powers p, the PDP of each root, the
        censoring passes (n, S), the threshold terms of every window and the
        report words. --root and --antenna limit the per-correlation tables.
"""

import argparse
import math
import pathlib
import sys

POINTS = 139
ORDER = 138
INVERSE_GENERATOR = 70
KERNEL_SCALE = 2047
PDP_MAX = (1 << 32) - 1
PEAK_MAX = (1 << 22) - 1
MAX_INDEX = 64
CENSOR_PASSES = 8

ANTENNAS = 4
BEATS_PER_OCCASION = ANTENNAS * POINTS

ADDR_TWIDDLE_LAST = 0x8A
ADDR_ID = 0xC0
ADDR_CONTROL = 0xC1
ADDR_STATUS = 0xC2
ADDR_ROOT_COUNT = 0xC3
ADDR_ROOT_U = (0xC4, 0xC5, 0xC6)
ADDR_N_CS = 0xC7
ADDR_CENSOR_FACTOR = 0xC8
ADDR_DETECT_FACTOR = 0xC9
ADDR_NOISE_FLOOR = 0xCA
ADDR_PDP_SHIFT = 0xCB
ADDR_OCCASIONS = 0xCC

ID_VALUE = 0x50524401

POWERS_OF_TWO = [pow(2, q, POINTS) for q in range(ORDER)]


# Arithmetic helpers

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def conjugate(entry):
    return (entry[0], -entry[1])


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# Word formats

def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_twiddle(i, q):
    return ((q & 0xFFF) << 16) | (i & 0xFFF)


def unpack_twiddle(word):
    return (to_signed(word, 12), to_signed(word >> 16, 12))


def pack_spectrum(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def report_fields(word):
    return (word >> 26, (word >> 22) & 0xF, word & PEAK_MAX)


def summary_fields(word):
    return (word >> 24, (word >> 16) & 0xFF)


# Twiddle table and root sequence

def nominal_twiddles():
    table = []
    for k in range(POINTS):
        angle = 2.0 * math.pi * k / POINTS
        table.append((math.floor(2047.0 * math.cos(angle) + 0.5),
                      math.floor(2047.0 * math.sin(angle) + 0.5)))
    return table


def root_sequence(twiddles, root):
    """Return x_u(n) as written to the input buffer (Q may reach +2048)."""
    sequence = []
    index = 0
    for n in range(POINTS):
        sequence.append(conjugate(twiddles[index]))
        index = (index + root * (n + 1)) % POINTS
    return sequence


def transform_kernel(twiddles, forward):
    # The lanes conjugate inside the multiplier, so a loaded Q of -2048 acts
    # as +2048 in forward mode.
    if forward:
        return [conjugate(entry) for entry in twiddles]
    return list(twiddles)


# Transform engine

def lane_count_check(lanes):
    if not 5 <= lanes <= 7:
        raise ValueError("lane count must be 5, 6 or 7, got %d" % lanes)


def rader_transform(samples, kernel, lanes=6, finish_order=None):
    """Return Z[0..138] of the Rader engine as (I, Q) integer pairs.

    samples hold 139 (I, Q) pairs of 12-bit integers and kernel 139 pairs
    of 12-bit integers or their conjugates; kernel[0] is never read. When
    finish_order is a list, the output indices are appended to it in the
    order in which the lanes finish, with DC last.
    """
    lane_count_check(lanes)
    groups = -(-ORDER // lanes)
    stream_length = ORDER * groups
    last_output = ORDER - 1
    last_cycle = ORDER * (last_output // lanes) + last_output % lanes + ORDER - 1

    # Keep bin 0 ahead of the stream
    bin0 = samples[0]
    dc_i = bin0[0]
    dc_q = bin0[1]

    window = [None] * lanes
    accumulators = [[0, 0] for _ in range(lanes)]
    outputs = [None] * POINTS
    written = 0

    for s in range(last_cycle + 1):
        operand = samples[POWERS_OF_TWO[s % ORDER]]
        if s < ORDER:
            dc_i += operand[0]
            dc_q += operand[1]

        # Shift the kernel window by one lane
        if s < stream_length:
            exponent = (s - (s // ORDER) * lanes) % ORDER
            entry = kernel[POWERS_OF_TWO[exponent]]
        else:
            entry = None
        window = [entry] + window[:-1]

        # Accumulate in every lane that is inside its span
        for lane in range(lanes):
            start = s - lane
            if start < 0:
                continue
            group, step = divmod(start, ORDER)
            position = group * lanes + lane
            if position >= ORDER:
                continue
            weight = window[lane]
            real = operand[0] * weight[0] - operand[1] * weight[1]
            imag = operand[0] * weight[1] + operand[1] * weight[0]
            accumulator = accumulators[lane]
            if step == 0:
                accumulator[0] = real
                accumulator[1] = imag
            else:
                accumulator[0] += real
                accumulator[1] += imag
            if not (-(1 << 31) <= accumulator[0] < (1 << 31) and -(1 << 31) <= accumulator[1] < (1 << 31)):
                raise OverflowError("lane %d accumulator exceeds 32 bits" % lane)
            if step == ORDER - 1:
                index = pow(INVERSE_GENERATOR, position, POINTS)
                if outputs[index] is not None:
                    raise RuntimeError("output %d written twice" % index)
                outputs[index] = (accumulator[0] + KERNEL_SCALE * bin0[0],
                                  accumulator[1] + KERNEL_SCALE * bin0[1])
                written += 1
                if finish_order is not None:
                    finish_order.append(index)

    outputs[0] = (KERNEL_SCALE * dc_i, KERNEL_SCALE * dc_q)
    written += 1
    if finish_order is not None:
        finish_order.append(0)

    if written != POINTS or None in outputs:
        raise RuntimeError("transform wrote %d outputs" % written)
    for value in outputs:
        for part in value:
            if not -(1 << 32) <= part < (1 << 32):
                raise OverflowError("transform output exceeds 33 bits")
    return outputs


def direct_transform(samples, kernel):
    """Direct integer sum with bin 0 and DC scaled by 2047."""
    weights = list(kernel)
    weights[0] = (KERNEL_SCALE, 0)
    outputs = []
    for m in range(POINTS):
        real = 0
        imag = 0
        for n in range(POINTS):
            product = complex_multiply(samples[n], weights[(n * m) % POINTS])
            real += product[0]
            imag += product[1]
        outputs.append((real, imag))
    return outputs


# Correlation chain

class Counters:
    def __init__(self):
        self.correlator = 0
        self.spectrum = 0
        self.output = 0
        self.pdp = 0
        self.peak = 0


def root_spectrum(twiddles, root, lanes=6, counters=None):
    # Pass the sequence through the correlator, which saturates a +2048
    sequence = [(saturate(i, 12), saturate(q, 12)) for i, q in root_sequence(twiddles, root)]
    transformed = rader_transform(sequence, transform_kernel(twiddles, True), lanes)
    spectrum = []
    for real, imag in transformed:
        value = (saturate(round_shift(real, 15), 12), saturate(round_shift(imag, 15), 12))
        if counters is not None and value != (round_shift(real, 15), round_shift(imag, 15)):
            counters.spectrum += 1
        spectrum.append(value)
    return spectrum


def correlator(bins, spectrum, counters=None):
    products = []
    for (xi, xq), (ri, rq) in zip(bins, spectrum):
        real = round_shift(xi * ri + xq * rq, 13)
        imag = round_shift(xq * ri - xi * rq, 13)
        value = (saturate(real, 12), saturate(imag, 12))
        if counters is not None and value != (real, imag):
            counters.correlator += 1
        products.append(value)
    return products


def inverse_output(transformed, counters=None):
    outputs = []
    for real, imag in transformed:
        value = (saturate(round_shift(real, 15), 16), saturate(round_shift(imag, 15), 16))
        if counters is not None and value != (round_shift(real, 15), round_shift(imag, 15)):
            counters.output += 1
        outputs.append(value)
    return outputs


def antenna_power(outputs, shift):
    return [(i * i + q * q) >> shift for i, q in outputs]


def accumulate(profile, power, counters=None):
    if profile is None:
        return list(power)
    total = []
    for old, new in zip(profile, power):
        value = old + new
        if value > PDP_MAX:
            value = PDP_MAX
            if counters is not None:
                counters.pdp += 1
        total.append(value)
    return total


# Detector

def censor(profile, tau):
    """Return (n, S, passes); passes lists (pass, n_p, S_p) as computed."""
    count = len(profile)
    total = sum(profile)
    passes = []
    for number in range(1, CENSOR_PASSES + 1):
        kept = [x for x in profile if x * count * 256 <= tau * total]
        kept_count = len(kept)
        kept_total = sum(kept)
        passes.append((number, kept_count, kept_total))
        if kept_count == 0:
            break
        if kept_count == count:
            count = kept_count
            total = kept_total
            break
        count = kept_count
        total = kept_total
    return count, total, passes


def window_count(n_cs):
    return POINTS // n_cs


def window_bins(v, n_cs):
    return [(POINTS - v * n_cs + o) % POINTS for o in range(n_cs)]


def detect_root(profile, slot, settings, trace=None):
    """Return the report words of one root's PDP."""
    count, total, passes = censor(profile, settings["tau"])
    floor = max(settings["floor"], 1)
    reference = max(total, count * floor)
    if trace is not None:
        trace["passes"] = passes
        trace["n"] = count
        trace["S"] = total
        trace["S_ref"] = reference
        trace["windows"] = []

    n_cs = settings["n_cs"]
    windows = window_count(n_cs)
    words = []
    for v in range(windows):
        index = slot * windows + v
        if index >= MAX_INDEX:
            break
        values = [profile[b] for b in window_bins(v, n_cs)]
        peak = max(values)
        offset = values.index(peak)
        detected = peak * count * 256 > settings["alpha"] * reference
        if trace is not None:
            trace["windows"].append((index, v, offset, peak, detected))
        if detected:
            words.append((index << 26) | (offset << 22) | min(peak, PEAK_MAX))
    return words


# Block model

class PreambleDetector:
    """Register file, configure command and occasion processing."""

    def __init__(self, lanes=6):
        lane_count_check(lanes)
        self.lanes = lanes
        self.twiddles = [None] * POINTS
        self.counters = Counters()
        self.reset()

    def reset(self):
        # Twiddle SRAM keeps its contents through a reset
        self.root_count = 1
        self.root_u = [1, 1, 1]
        self.n_cs = 2
        self.censor_factor = 0x0400
        self.detect_factor = 0x0A00
        self.noise_floor = 1
        self.pdp_shift = 0
        self.occasions = 0
        self.roots_valid = False
        self.active_roots = []
        self.spectra = []

    def write(self, address, data):
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address <= ADDR_TWIDDLE_LAST:
            self.twiddles[address] = unpack_twiddle(data)
            self.roots_valid = False
        elif address == ADDR_CONTROL:
            if data & 1:
                self.configure()
        elif address == ADDR_ROOT_COUNT:
            self.root_count = (data & 3) or 1
            self.roots_valid = False
        elif address in ADDR_ROOT_U:
            value = data & 0xFF
            if value >= POINTS:
                value -= POINTS
            self.root_u[ADDR_ROOT_U.index(address)] = value
            self.roots_valid = False
        elif address == ADDR_N_CS:
            value = data & 0xF
            self.n_cs = value if value >= 2 else 2
        elif address == ADDR_CENSOR_FACTOR:
            self.censor_factor = data & 0xFFFF
        elif address == ADDR_DETECT_FACTOR:
            self.detect_factor = data & 0xFFFF
        elif address == ADDR_NOISE_FLOOR:
            self.noise_floor = data
        elif address == ADDR_PDP_SHIFT:
            self.pdp_shift = data & 0x1F

    def read(self, address):
        address &= 0xFF
        if address == ADDR_ID:
            return ID_VALUE
        # Give roots_valid only, because the model has no stream, busy or error state
        if address == ADDR_STATUS:
            return 1 if self.roots_valid else 0
        if address == ADDR_ROOT_COUNT:
            return self.root_count
        if address in ADDR_ROOT_U:
            return self.root_u[ADDR_ROOT_U.index(address)]
        if address == ADDR_N_CS:
            return self.n_cs
        if address == ADDR_CENSOR_FACTOR:
            return self.censor_factor
        if address == ADDR_DETECT_FACTOR:
            return self.detect_factor
        if address == ADDR_NOISE_FLOOR:
            return self.noise_floor
        if address == ADDR_PDP_SHIFT:
            return self.pdp_shift
        if address == ADDR_OCCASIONS:
            return self.occasions & 0xFF
        return 0

    def configure(self):
        if None in self.twiddles:
            raise RuntimeError("configure with twiddle entries never written")
        self.active_roots = self.root_u[:self.root_count]
        self.spectra = [root_spectrum(self.twiddles, u, self.lanes, self.counters)
                        for u in self.active_roots]
        self.roots_valid = True

    def settings(self):
        return {"n_cs": self.n_cs, "tau": self.censor_factor, "alpha": self.detect_factor,
                "floor": self.noise_floor, "pdp_shift": self.pdp_shift}

    def run_occasion(self, blocks, trace=None):
        """Process four blocks of 139 (I, Q) bins; return [(last, word)]."""
        if not self.roots_valid:
            raise RuntimeError("occasion started without valid root spectra")
        settings = self.settings()
        kernel = transform_kernel(self.twiddles, False)
        if trace is not None:
            trace["settings"] = settings
            trace["roots"] = []

        reports = []
        for slot, spectrum in enumerate(self.spectra):
            profile = None
            root_trace = None
            if trace is not None:
                root_trace = {"slot": slot, "u": self.active_roots[slot], "antennas": []}
                trace["roots"].append(root_trace)
            for antenna in range(ANTENNAS):
                products = correlator(blocks[antenna], spectrum, self.counters)
                order = [] if trace is not None else None
                transformed = rader_transform(products, kernel, self.lanes, order)
                outputs = inverse_output(transformed, self.counters)
                power = antenna_power(outputs, settings["pdp_shift"])
                profile = accumulate(profile, power, self.counters)
                if root_trace is not None:
                    root_trace["antennas"].append({"z": products, "Z": transformed, "y": outputs,
                                                   "p": power, "pdp": list(profile), "order": order})
            if root_trace is not None:
                root_trace["pdp"] = profile
            words = detect_root(profile, slot, settings, root_trace)
            self.counters.peak += sum(1 for word in words if word & PEAK_MAX == PEAK_MAX)
            reports.extend((0, word) for word in words)

        summary = (len(reports) << 24) | ((self.occasions & 0xFF) << 16)
        reports.append((1, summary))
        self.occasions += 1
        return reports


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count word %s does not match %d entries"
                         % (path, words[0] if words else None, len(words) - 1))
    return words[1:]


def write_hex(path, bits, words, generator):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % generator)
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def config_writes(words):
    return [((word >> 32) & 0xFF, word & 0xFFFFFFFF) for word in words]


def split_occasions(words):
    if len(words) % BEATS_PER_OCCASION:
        raise ValueError("input length %d is not a whole number of occasions" % len(words))
    occasions = []
    for start in range(0, len(words), BEATS_PER_OCCASION):
        blocks = []
        for antenna in range(ANTENNAS):
            beats = words[start + antenna * POINTS:start + (antenna + 1) * POINTS]
            for k, beat in enumerate(beats):
                last = (beat >> 34) & 1
                tag = (beat >> 32) & 3
                if tag != antenna or last != (k == POINTS - 1):
                    raise ValueError("beat %d of occasion %d has tag %d, last %d"
                                     % (k, start // BEATS_PER_OCCASION, tag, last))
            blocks.append([unpack_sample(beat & 0xFFFFFFFF) for beat in beats])
        occasions.append(blocks)
    return occasions


def occasion_beats(blocks):
    beats = []
    for antenna, block in enumerate(blocks):
        for k, (i, q) in enumerate(block):
            last = 1 if k == POINTS - 1 else 0
            beats.append((last << 34) | (antenna << 32) | pack_sample(i, q))
    return beats


def report_text(last, word):
    if last:
        count, occasion = summary_fields(word)
        return "%09x  summary  count %d  occasion %d" % ((1 << 32) | word, count, occasion)
    index, offset, peak = report_fields(word)
    return "%09x  report   index %2d  offset %2d  peak %d" % (word, index, offset, peak)


# Debug dump

def print_dump(model, trace, root_filter, antenna_filter):
    out = sys.stdout
    out.write("twiddle table (k, I, Q, word)\n")
    for k, (i, q) in enumerate(model.twiddles):
        out.write("  %3d %6d %6d  %08x\n" % (k, i, q, pack_twiddle(i, q)))

    for slot, u in enumerate(model.active_roots):
        if root_filter is not None and slot != root_filter:
            continue
        out.write("root slot %d, u = %d: n, x_u(n) I, Q, input-buffer word %d+n\n" % (slot, u, 556))
        for n, (i, q) in enumerate(root_sequence(model.twiddles, u)):
            out.write("  %3d %6d %6d  %08x\n" % (n, i, q, pack_sample(i, q)))
        out.write("root slot %d spectrum: k, R I, Q, {Q,I} 24-bit, root-store word\n" % slot)
        for k, (i, q) in enumerate(model.spectra[slot]):
            out.write("  %3d %6d %6d  %06x  %3d\n" % (k, i, q, pack_spectrum(i, q), slot * POINTS + k))

    settings = trace["settings"]
    out.write("settings: N_CS %d  tau 0x%04x  alpha 0x%04x  floor %d  PDP_SHIFT %d  lanes %d\n"
              % (settings["n_cs"], settings["tau"], settings["alpha"], settings["floor"],
                 settings["pdp_shift"], model.lanes))

    for root in trace["roots"]:
        slot = root["slot"]
        if root_filter is not None and slot != root_filter:
            continue
        for antenna, data in enumerate(root["antennas"]):
            if antenna_filter is not None and antenna != antenna_filter:
                continue
            out.write("root %d antenna %d: k/m, z I, z Q, Z I, Z Q, y I, y Q, p, PDP so far\n" % (slot, antenna))
            for m in range(POINTS):
                z = data["z"][m]
                wide = data["Z"][m]
                y = data["y"][m]
                out.write("  %3d %6d %6d %11d %11d %7d %7d %10d %10d\n"
                          % (m, z[0], z[1], wide[0], wide[1], y[0], y[1], data["p"][m], data["pdp"][m]))
            out.write("root %d antenna %d output order: %s\n"
                      % (slot, antenna, " ".join(str(m) for m in data["order"])))

        out.write("root %d PDP (m, value)\n" % slot)
        for m, value in enumerate(root["pdp"]):
            out.write("  %3d %10d\n" % (m, value))
        out.write("root %d censoring: start n %d S %d\n" % (slot, POINTS, sum(root["pdp"])))
        for number, count, total in root["passes"]:
            out.write("  pass %d  n %3d  S %d\n" % (number, count, total))
        out.write("root %d reference: n %d  S %d  S_ref %d\n" % (slot, root["n"], root["S"], root["S_ref"]))
        out.write("root %d windows: index, v, offset, peak, peak*n*256, alpha*S_ref, detected\n" % slot)
        for index, v, offset, peak, detected in root["windows"]:
            out.write("  %2d %2d %2d %10d %16d %16d %s\n"
                      % (index, v, offset, peak, peak * root["n"] * 256,
                         settings["alpha"] * root["S_ref"], "yes" if detected else "no"))


def main():
    parser = argparse.ArgumentParser(description="Pangani-PRD reference model")
    parser.add_argument("--case", required=True, help="case name in the cases folder")
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"),
                        help="folder of the case files")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--dump", action="store_true", help="print intermediate values of one occasion")
    parser.add_argument("--occasion", type=int, default=0)
    parser.add_argument("--root", type=int)
    parser.add_argument("--antenna", type=int)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.cases)
    model = PreambleDetector(arguments.lanes)
    for address, data in config_writes(read_hex(folder / (arguments.case + ".cfg.hex"))):
        model.write(address, data)
    model.write(ADDR_CONTROL, 1)
    occasions = split_occasions(read_hex(folder / (arguments.case + ".in.hex")))

    # Print one occasion in detail
    if arguments.dump:
        if not 0 <= arguments.occasion < len(occasions):
            parser.error("occasion %d not in 0..%d" % (arguments.occasion, len(occasions) - 1))
        for blocks in occasions[:arguments.occasion]:
            model.run_occasion(blocks)
        trace = {}
        reports = model.run_occasion(occasions[arguments.occasion], trace)
        print_dump(model, trace, arguments.root, arguments.antenna)
        print("report words of occasion %d" % arguments.occasion)
        for last, word in reports:
            print("  " + report_text(last, word))
        return 0

    # Run every occasion and compare
    reports = []
    for number, blocks in enumerate(occasions):
        print("occasion %d" % number)
        words = model.run_occasion(blocks)
        for last, word in words:
            print("  " + report_text(last, word))
        reports.extend(words)

    expected_path = folder / (arguments.case + ".exp.hex")
    if not expected_path.exists():
        print("no %s to compare with" % expected_path.name)
        return 1
    expected = [((word >> 32) & 1, word & 0xFFFFFFFF) for word in read_hex(expected_path)]
    if expected != reports:
        print("MISMATCH with %s: %d words expected, %d computed" % (expected_path.name, len(expected), len(reports)))
        for number, (want, got) in enumerate(zip(expected, reports)):
            if want != got:
                print("  first difference at word %d: expected %s, computed %s"
                      % (number, report_text(*want), report_text(*got)))
                break
        return 1
    print("%d report words match %s" % (len(reports), expected_path.name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
