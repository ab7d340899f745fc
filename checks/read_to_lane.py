# Read-to-lane latency from an RTL simulation

import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metric  # noqa: E402

TARGET_CYCLES = 6
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROBE = os.path.join(PROJECT, "checks", "read_to_lane_probe.sv")
KIT_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")

measurement = metric.Measurement("read_to_lane", "cycles", f"at most {TARGET_CYCLES} core cycles")


def run_logged(command, log_path, timeout_s, cwd):
    measurement.note(f"running {os.path.basename(command[0])}, log {log_path}")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout_s)
        except subprocess.TimeoutExpired:
            raise metric.Miss(f"{os.path.basename(command[0])} timed out after {timeout_s} s")
        except OSError as error:
            raise metric.Miss(f"cannot run {command[0]}: {error.strerror}")
    with open(log_path) as log:
        return result.returncode, log.read()


def build(work, design, rtl, threads):
    sources = [os.path.join(KIT_VERILOG, "primitives.v"), os.path.join(KIT_VERILOG, "sky130_fd_sc_hd.v")]
    sources += [os.path.join(rtl, "models/sky130_sram_1kbyte_1rw1r_32x256_8.v")]
    sources += [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
    sources += [os.path.join(PROJECT, path) for path in design["bench"]["files"]]
    sources += [PROBE]
    for path in sources:
        if not os.path.isfile(path):
            raise metric.Miss(f"no source {path}")
    includes = [f"-I{os.path.join(PROJECT, path)}" for path in design["bench"]["inc"] + design["inc"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "-j", str(threads), "--timescale", "1ns/1ps",
               "--top-module", "read_to_lane_probe", "--Mdir", os.path.join(work, "obj"),
               "-o", os.path.join(work, "probe")] + includes + sources
    status, log = run_logged(command, os.path.join(work, "build.log"), 1800, work)
    if status != 0 or not os.path.isfile(os.path.join(work, "probe")):
        errors = [line for line in log.splitlines() if line.startswith("%Error")]
        raise metric.Miss(f"build failed: {errors[0] if errors else 'status ' + str(status)}")


def parse(log):
    figures = {}
    hits = {}
    for line in log.splitlines():
        if not line.startswith("PROBE "):
            continue
        words = line.split()
        if len(words) == 3 and words[2].isdigit():
            figures[words[1]] = int(words[2])
        elif re.fullmatch(r"PROBE cycles \d+ product \d+ kernel \d+", line.strip()):
            hits[int(words[2])] = (int(words[4]), int(words[6]))
        else:
            raise metric.Miss(f"unparsed probe line: {line.strip()}")
    for key in ("lane_loads", "product_reads", "kernel_reads"):
        if key not in figures:
            raise metric.Miss(f"probe printed no {key}")
    if not hits:
        raise metric.Miss("probe printed no matches")
    return figures, hits


def latency(hits, column, loads, label):
    """The one distance at which every lane load matches its read."""
    complete = [cycles for cycles, counts in sorted(hits.items()) if counts[column] == loads]
    best = max(hits, key=lambda cycles: hits[cycles][column])
    measurement.note(f"{label}: best match {hits[best][column]} of {loads} lane loads at {best} cycles")
    if len(complete) != 1:
        raise metric.Miss(f"{label} path: {len(complete)} distances match every lane load")
    others = max((counts[column] for cycles, counts in hits.items() if cycles != complete[0]), default=0)
    measurement.note(f"{label}: next best distance matches {others} of {loads}")
    return complete[0]


def body(arguments):
    with open(os.path.join(PROJECT, "design.json")) as handle:
        design = json.load(handle)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    measurement.note("building the testbench with the probe")
    rtl = os.path.abspath(arguments.rtl)
    measurement.note(f"RTL from {rtl}")
    build(work, design, rtl, arguments.threads)

    measurement.note(f"simulating +{arguments.test}")
    command = [os.path.join(work, "probe"), f"+{arguments.test}", "+period_ns=12.5"]
    status, log = run_logged(command, os.path.join(work, "simulation.log"), 900, PROJECT)
    verdicts = [line.strip() for line in log.splitlines() if line.startswith("BENCH ")]
    if verdicts[-1:] != ["BENCH PASS"]:
        raise metric.Miss(f"the testbench did not pass (status {status})")

    figures, hits = parse(log)
    loads = figures["lane_loads"]
    measurement.note(f"{loads} lane loads, {figures['product_reads']} input and root reads, "
                     f"{figures['kernel_reads']} kernel reads")
    if loads < 138:
        raise metric.Miss(f"only {loads} lane loads, less than one window")
    product = latency(hits, 0, loads, "product")
    kernel = latency(hits, 1, loads, "kernel")
    measurement.details.update({"lane_loads": loads, "product_cycles": product, "kernel_cycles": kernel,
                                "matches": {str(cycles): list(counts) for cycles, counts in hits.items()},
                                "test": arguments.test})
    worst = max(product, kernel)
    measurement.finish(worst <= TARGET_CYCLES, worst, f"above {TARGET_CYCLES} cycles")


measurement_parser = metric.parser_for("Measure the read-to-lane latency in an RTL simulation.")
measurement_parser.add_argument("--work", default="/tmp/read_to_lane", help="build and log folder")
measurement_parser.add_argument("--rtl", default=os.path.join(PROJECT, "rtl"), help="RTL folder")
measurement_parser.add_argument("--test", default="test=zero_delay", help="testbench run")
measurement_parser.add_argument("--threads", type=int, default=2)

if __name__ == "__main__":
    metric.run(measurement, measurement_parser, body)
