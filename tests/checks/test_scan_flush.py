#!/usr/bin/env python3
"""Scan flush check on bad inputs"""

import argparse
import os
import pathlib
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "checks"))

import scan_flush  # noqa: E402
from bad_inputs import ROOT, expect, fake_tool, instance_blocks, run_check, set_pin  # noqa: E402

RESULTS = ROOT / "build/flow/results/sky130hd/pangani_prd/base"
REPORTS = ROOT / "build/flow/reports/sky130hd/pangani_prd/base"
SCRIPT = "checks/scan_flush.py"
BROKEN_CHAIN = 3
BROKEN_FLOP = 300
SWAPPED_CHAIN = 7


def main():
    parser = argparse.ArgumentParser(description="Show that the scan flush check fails on bad inputs")
    parser.add_argument("netlist", nargs="?", type=pathlib.Path, default=RESULTS / "3_place.odb")
    parser.add_argument("chains", nargs="?", type=pathlib.Path, default=REPORTS / "prd_scan_chains.txt")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/sims/tests/scan_flush")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    results = []

    # Take a Verilog netlist and the report to break copies of
    try:
        chains = scan_flush.read_chains(arguments.chains)
        netlist = arguments.netlist.resolve()
        if netlist.suffix == ".odb":
            if not netlist.is_file():
                raise scan_flush.CheckError("database %s is missing" % netlist)
            print("test: writing the netlist of %s" % netlist.name, flush=True)
            netlist = scan_flush.netlist_from_database(netlist, work, 600)
        elif not netlist.is_file():
            raise scan_flush.CheckError("netlist %s is missing" % netlist)
    except scan_flush.CheckError as error:
        print("FAIL cannot run: %s" % error)
        print("0 passed, 1 failed")
        return 1
    report_lines = arguments.chains.read_text().splitlines()

    # Missing netlist
    status, last, _ = run_check(SCRIPT, [work / "absent.v", arguments.chains, "--work", work / "absent"])
    expect(results, "missing netlist", status, last, ["is missing"])

    # Report line that does not parse
    garbled = work / "garbled_chains.txt"
    garbled.write_text("\n".join(report_lines[:3] + ["chain seven clk_reg 85"] + report_lines[3:]) + "\n")
    status, last, _ = run_check(SCRIPT, [netlist, garbled, "--work", work / "garbled"])
    expect(results, "unparsed report line", status, last, ["cannot be parsed"])

    # Report whose chain 7 lists one flip-flop fewer than it states
    short = work / "short_chains.txt"
    short.write_text("\n".join(report_lines[:-1]) + "\n")
    status, last, _ = run_check(SCRIPT, [netlist, short, "--work", work / "short"])
    expect(results, "report length mismatch", status, last, ["states", "lists"])

    # No simulator on PATH
    empty = work / "empty_path"
    empty.mkdir()
    status, last, _ = run_check(SCRIPT, [netlist, arguments.chains, "--work", work / "nosim"], path=str(empty))
    expect(results, "simulator missing", status, last, ["not on PATH"])

    # Time-out
    status, last, _ = run_check(SCRIPT, [netlist, arguments.chains, "--work", work / "timeout", "--timeout", "2"])
    expect(results, "time-out", status, last, ["did not finish within 2 s"])

    # Simulator that crashes
    tools = fake_tool(work / "crash_tools", "vvp", "kill -SEGV $$")
    status, last, _ = run_check(SCRIPT, [netlist, arguments.chains, "--work", work / "crash"],
                                path="%s:%s" % (tools, os.environ["PATH"]))
    expect(results, "simulator crash", status, last, ["simulate exited with status"])

    # Simulator that stops early without an error
    tools = fake_tool(work / "short_tools", "vvp", "printf 'PHASE clk_core 724\\nO 0 xxxxxxxx\\n' > trace.txt")
    status, last, _ = run_check(SCRIPT, [netlist, arguments.chains, "--work", work / "truncated"],
                                path="%s:%s" % (tools, os.environ["PATH"]))
    expect(results, "truncated trace", status, last, ["stops before its end"])

    # Chain broken in the netlist: one flip-flop's scan input tied low
    chain = chains[BROKEN_CHAIN]
    target = chain["flops"][BROKEN_FLOP]
    lines = netlist.read_text().splitlines()
    tied = False
    for cell, name, start, end in instance_blocks(lines):
        if name == target:
            tied = set_pin(lines, start, end, "SCD", "1'b0")
            break
    if tied:
        broken = work / "broken_chain.v"
        broken.write_text("\n".join(lines) + "\n")
        print("test: chain %d, SCD of %s tied low" % (BROKEN_CHAIN, target), flush=True)
        status, last, _ = run_check(SCRIPT, [broken, arguments.chains, "--work", work / "broken"])
        expect(results, "broken chain", status, last, ["chains shift wrongly (%d)" % BROKEN_CHAIN])
    else:
        print("MISS broken chain: no SCD pin found on %s" % target)
        results.append(False)

    # Report whose order differs from the netlist: two flip-flops of chain 7 swapped
    swapped = list(report_lines)
    header = report_lines.index(next(line for line in report_lines if line.startswith("chain %d " % SWAPPED_CHAIN)))
    swapped[header + 11], swapped[header + 13] = swapped[header + 13], swapped[header + 11]
    order = work / "swapped_chains.txt"
    order.write_text("\n".join(swapped) + "\n")
    print("test: chain %d, flip-flops 10 and 12 swapped in the report" % SWAPPED_CHAIN, flush=True)
    status, last, _ = run_check(SCRIPT, [netlist, order, "--work", work / "swapped"])
    expect(results, "report order differs", status, last, ["chains shift wrongly (%d)" % SWAPPED_CHAIN])

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
