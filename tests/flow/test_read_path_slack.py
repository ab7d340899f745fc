#!/usr/bin/env python3
"""Read-path slack report, pin map and pin holding on bad inputs"""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))

from bad_inputs import ROOT, expect, fake_tool, run_check  # noqa: E402

RESULTS = ROOT / "build/flow/results/sky130hd/pangani_prd/base"
SLACK = "flow/read_path_slack.py"
PIN_MAP = "flow/pin_map.py"
RELEASE_PINS = ROOT / "flow/pins_release_1_0.csv"
HOLD_TCL = """read_db {floorplan}
if {{[catch {{source {pins}}} message]}} {{
  puts "FAIL pins: $message"
  exit 1
}}
puts "PASS pins"
"""


def hold_pins(floorplan, positions, work):
    script = work / "hold.tcl"
    script.write_text(HOLD_TCL.format(floorplan=floorplan, pins=ROOT / "flow/pins.tcl"))
    environment = dict(os.environ, PRD_PIN_POSITIONS=str(positions))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=work,
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    lines = [line for line in result.stdout.strip().splitlines() if line.startswith(("PASS", "FAIL"))]
    return result.returncode, lines[-1] if lines else "", result.stdout


def main():
    parser = argparse.ArgumentParser(description="Show that the read-path slack report and the pin map fail "
                                                 "on bad inputs")
    parser.add_argument("placed", nargs="?", type=pathlib.Path, default=RESULTS / "3_place.odb")
    parser.add_argument("--floorplan", type=pathlib.Path, default=RESULTS / "2_floorplan.odb")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/tests/read_path_slack")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for database in (arguments.placed, arguments.floorplan):
        if not database.is_file():
            print("FAIL cannot run: database %s is missing" % database)
            print("0 passed, 1 failed")
            return 1
    placed = arguments.placed.resolve()
    results = []

    # The placed database as it is, which must give a figure for every stage
    status, last, output = run_check(SLACK, [placed, "--work", work / "placed"])
    good = status == 0 and last.startswith("PASS read_path_slack") and output.count("read_path_slack: stage ") == 6
    results.append(good)
    print("%s placed database: exit %d, %s" % ("ok  " if good else "MISS", status, last), flush=True)

    # Missing database
    status, last, _ = run_check(SLACK, [work / "absent.odb", "--work", work / "absent"])
    expect(results, "missing database", status, last, ["no file"])

    # Constraints without clocks leave every stage unconstrained
    unclocked = work / "unclocked.sdc"
    unclocked.write_text("set_max_transition 0.5 [current_design]\n")
    status, last, _ = run_check(SLACK, [placed, "--sdc", unclocked, "--work", work / "unclocked"])
    expect(results, "constraints without clocks", status, last, ["stage 1 has no constrained path",
                                                                 "no constrained path from an SRAM pin"])

    # A session that runs past its time limit
    status, last, _ = run_check(SLACK, [placed, "--timeout", "2", "--work", work / "slow"])
    expect(results, "time-out", status, last, ["timed out after 2 s"])

    # An OpenROAD that crashes
    crash = fake_tool(work / "crash", "openroad", "echo 'Signal 11 received'; exit 139")
    status, last, _ = run_check(SLACK, [placed, "--work", work / "crash_run"], path="%s:/usr/bin:/bin" % crash)
    expect(results, "crashing openroad", status, last, ["the session failed"])

    # Pin map of a floorplan, whose pins are not placed yet
    status, last, _ = run_check(PIN_MAP, [arguments.floorplan.resolve(), "--pins", work / "pins.rst",
                                          "--macros", work / "macros.rst"])
    expect(results, "pin map of a floorplan", status, last, ["not placed"])

    # Every pin of the floorplan held at release 1.0's position, and the placed database compared with it
    floorplan = arguments.floorplan.resolve()
    status, last, output = hold_pins(floorplan, RELEASE_PINS, work)
    good = status == 0 and last == "PASS pins" and "171 pins placed and fixed" in output
    results.append(good)
    print("%s release 1.0 pins held on the floorplan: exit %d, %s" % ("ok  " if good else "MISS", status, last),
          flush=True)
    status, last, _ = run_check(PIN_MAP, [placed, "--pins", work / "release_pins.rst",
                                          "--macros", work / "release_macros.rst", "--compare", RELEASE_PINS])
    good = status == 0 and last.startswith("PASS pin_map")
    results.append(good)
    print("%s placed pins against release 1.0: exit %d, %s" % ("ok  " if good else "MISS", status, last),
          flush=True)

    # Pin lists that lack a port, name a port that the block lacks, or cannot be read
    lines = RELEASE_PINS.read_text().splitlines()
    row = next(number for number, line in enumerate(lines) if not line.startswith("#"))
    cases = (
        ("held pins without one port", lines[:row] + lines[row + 1:], ["no position for 1 ports"]),
        ("held pins with an unknown port", lines + ["spare_in,input,west,met3,900.000,0.80,0.30"],
         ["names spare_in"]),
        ("held pins with a short line", lines + ["scan_en,input,south"], ["cannot read line"]),
        ("held pins on an unknown edge", lines[:row] + [lines[row].replace(",west,", ",top,")] + lines[row + 1:],
         ["unknown edge top"]),
    )
    for name, text, words in cases:
        positions = work / (name.replace(" ", "_") + ".csv")
        positions.write_text("\n".join(text) + "\n")
        status, last, _ = hold_pins(floorplan, positions, work)
        expect(results, name, status, last, words)
    status, last, _ = hold_pins(floorplan, work / "absent.csv", work)
    expect(results, "held pins from a missing list", status, last, ["absent.csv"])

    # Pin map of a missing database
    status, last, _ = run_check(PIN_MAP, [work / "absent.odb", "--pins", work / "pins.rst",
                                          "--macros", work / "macros.rst"])
    expect(results, "pin map of a missing database", status, last, ["no database"])

    # Pin positions read back from the placed database's own pin map, which must compare clean
    status, last, _ = run_check(PIN_MAP, [placed, "--pins", work / "placed_pins.rst",
                                          "--macros", work / "placed_macros.rst"])
    positions = work / "placed_pins.csv"
    written = subprocess.run([sys.executable, str(ROOT / "flow/pin_positions.py"), "--rst",
                              str(work / "placed_pins.rst"), "--out", str(positions)],
                             capture_output=True, text=True)
    if status != 0 or written.returncode != 0:
        print("MISS pin positions of the placed database: pin map exit %d, positions exit %d" %
              (status, written.returncode), flush=True)
        results.append(False)
    else:
        status, last, _ = run_check(PIN_MAP, [placed, "--pins", work / "pins.rst", "--macros", work / "macros.rst",
                                              "--compare", positions])
        good = status == 0 and last.startswith("PASS pin_map")
        results.append(good)
        print("%s pin map against its own positions: exit %d, %s" % ("ok  " if good else "MISS", status, last),
              flush=True)

        # One pin listed two tracks away from where it lies
        lines = positions.read_text().splitlines()
        row = next(number for number, line in enumerate(lines) if not line.startswith("#"))
        fields = lines[row].split(",")
        fields[4] = "%.3f" % (float(fields[4]) + 1.36)
        lines[row] = ",".join(fields)
        moved = work / "moved_pin.csv"
        moved.write_text("\n".join(lines) + "\n")
        status, last, _ = run_check(PIN_MAP, [placed, "--pins", work / "pins.rst", "--macros", work / "macros.rst",
                                              "--compare", moved])
        expect(results, "pin map against a moved pin", status, last, ["1 of", "pins differ"])

        # A list without one of the ports
        short = work / "short.csv"
        short.write_text("\n".join(lines[:row] + lines[row + 1:]) + "\n")
        status, last, _ = run_check(PIN_MAP, [placed, "--pins", work / "pins.rst", "--macros", work / "macros.rst",
                                              "--compare", short])
        expect(results, "pin map against a list without one port", status, last, ["pins differ"])

    # Pin positions read from a pin map that lacks its pin table, and from an unknown commit
    broken = work / "no_table.rst"
    broken.write_text("Every signal pin\n   * - ``scan_en``\n     - input\n")
    for name, source in (("pin positions from a broken table", ["--rst", str(broken)]),
                         ("pin positions from an unknown commit", ["--commit", "0000000"])):
        written = subprocess.run([sys.executable, str(ROOT / "flow/pin_positions.py")] + source +
                                 ["--out", str(work / "broken.csv")], capture_output=True, text=True)
        lines = written.stdout.strip().splitlines()
        expect(results, name, written.returncode, lines[-1] if lines else "", ["FAIL pin_positions"])

    # Pin positions that are missing
    status, last, _ = run_check(PIN_MAP, [placed, "--pins", work / "pins.rst", "--macros", work / "macros.rst",
                                          "--compare", work / "absent.csv"])
    expect(results, "pin map against missing positions", status, last, ["no pin positions"])

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed), flush=True)
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
