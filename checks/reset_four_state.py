#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import pathlib
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from scan_flush import (KIT, ROOT, SRAM_MODELS, CheckError, netlist_from_database,  # noqa: E402
                        prepare_netlist, run_step)

BENCH = ROOT / "checks/reset_four_state_tb.sv"
RTL = sorted((ROOT / "rtl").glob("*.sv"))
PHASES = ("power_up", "core", "stream", "reg", "registers")
CONTROL_OUTPUTS = ("s_axis_tready", "rpt_valid", "rpt_last", "reg_ack")


def log(message):
    print("reset: " + message, flush=True)


def read_log(path, label):
    problems = []
    samples = {}
    reads = []
    point = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["POINT"] and len(fields) == 6:
            point = dict(zip(CONTROL_OUTPUTS, fields[2:]))
        elif fields[:1] == ["UNKNOWN"] and len(fields) == 5:
            problems.append("%s is %s at %s ps in phase %s" % (fields[3], fields[4], fields[1], fields[2]))
        elif fields[:1] == ["SAMPLES"] and len(fields) == 6 and all(field.isdigit() for field in fields[2:]):
            samples[fields[1]] = [int(field) for field in fields[2:]]
        elif fields[:1] == ["READ"] and len(fields) == 5:
            reads.append(fields[1:])
        elif fields == ["END"]:
            ended = True
        elif re.match(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$", line):
            pass
        else:
            raise CheckError("%s: simulation log line %d cannot be parsed: %r" % (label, number, line))
    if not ended:
        raise CheckError("%s: the simulation stopped before its end" % label)
    if point is None:
        raise CheckError("%s: the simulation gave no value for the outputs in reset" % label)

    # Outputs with every reset asserted and no clock edge yet
    unknown = [name for name, value in point.items() if value not in ("0", "1")]
    if unknown:
        problems.append("%s unknown with every reset asserted" % ", ".join(unknown))
    else:
        log("%s: in reset before the first clock edge, %s" % (
            label, ", ".join("%s=%s" % item for item in point.items())))

    # Outputs at every falling clock edge of each phase
    for phase in PHASES:
        if phase not in samples:
            problems.append("phase %s has no samples" % phase)
            continue
        core, stream, register, unknowns = samples[phase]
        if min(core, stream, register) == 0:
            problems.append("phase %s sampled a clock domain no time" % phase)
        if unknowns:
            problems.append("phase %s: %d unknown samples" % (phase, unknowns))
        else:
            log("%s: phase %s, %d core, %d stream and %d register samples, none unknown"
                % (label, phase, core, stream, register))

    # Register reads after each reset and at the end
    wrong = []
    for phase, address, value, expected in reads:
        if value == "none":
            wrong.append("read of 0x%s in phase %s got no acknowledge" % (address, phase))
        elif not re.fullmatch(r"[0-9a-f]{8}", value):
            wrong.append("read of 0x%s in phase %s returned %s" % (address, phase, value))
        elif value != expected:
            wrong.append("read of 0x%s in phase %s returned 0x%s, reset value 0x%s"
                         % (address, phase, value, expected))
    if len(reads) != 16:
        wrong.append("%d register reads instead of 16" % len(reads))
    if not wrong:
        log("%s: ID read back after each reset, 12 registers read at their reset values" % label)
    return problems + wrong


def simulate(label, sources, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log("%s: compiling with Icarus" % label)
    models = [KIT / "primitives.v", KIT / "sky130_fd_sc_hd.v"] + SRAM_MODELS
    _, seconds = run_step("compile", ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
                                      "-s", "reset_four_state_tb", "-o", "reset.vvp"]
                          + [str(path) for path in models + sources + [BENCH]], folder, timeout)
    log("%s: compiled in %.0f s, simulating" % (label, seconds))
    logfile, seconds = run_step("simulate", ["vvp", "-n", "reset.vvp"], folder, timeout)
    log("%s: simulated in %.0f s" % (label, seconds))
    return read_log(logfile, label)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("netlists", nargs="*", type=pathlib.Path,
                        help="gate-level netlists, or OpenROAD databases")
    parser.add_argument("--rtl", action="store_true", help="also simulate the RTL")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/sims/reset_four_state")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each tool")
    arguments = parser.parse_args()

    designs = []
    failures = []
    try:
        if not arguments.netlists and not arguments.rtl:
            raise CheckError("no design given")
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError("%s is not on PATH" % tool)
        for path in [KIT / "primitives.v", KIT / "sky130_fd_sc_hd.v", BENCH] + SRAM_MODELS:
            if not path.is_file():
                raise CheckError("%s is missing" % path)
        if not SRAM_MODELS or not RTL:
            raise CheckError("the SRAM model or the RTL is missing")
        work = arguments.work.resolve()
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)

        # Simulate the RTL
        if arguments.rtl:
            designs.append("rtl")
            problems = simulate("rtl", RTL, work / "rtl", arguments.timeout)
            for problem in problems:
                log("rtl: %s" % problem)
            if problems:
                failures.append("rtl")

        # Simulate each netlist with the kit's cell models, every flip-flop starting unknown
        for index, netlist in enumerate(arguments.netlists):
            label = netlist.name
            designs.append(label)
            folder = work / ("netlist%d" % index)
            folder.mkdir(parents=True)
            source = netlist.resolve()
            if source.suffix == ".odb":
                if not source.is_file():
                    raise CheckError("database %s is missing" % source)
                source = netlist_from_database(source, folder, arguments.timeout)
            cells, _ = prepare_netlist(source, folder / "netlist.v")
            log("%s: %d cells" % (label, len(cells)))
            problems = simulate(label, [folder / "netlist.v"], folder, arguments.timeout)
            for problem in problems:
                log("%s: %s" % (label, problem))
            if problems:
                failures.append(label)
    except CheckError as error:
        print("FAIL reset four-state: %s" % error, flush=True)
        return 1

    if failures:
        print("FAIL reset four-state: unknown or wrong values after reset in %s" % ", ".join(failures))
        return 1
    print("PASS reset four-state: no control output unknown after any reset in %s" % ", ".join(designs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
