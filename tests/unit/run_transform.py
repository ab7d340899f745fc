#!/usr/bin/env python3
"""Transform unit test at L = 5, 6 and 7"""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
BUILD = pathlib.Path("build") / "unit"
SOURCES = ["rtl/prd_lane.sv", "rtl/prd_transform.sv", "tests/unit/prd_transform_tb.sv"]
LANES = (5, 6, 7)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    return result.returncode


def main():
    passed = 0
    failed = 0
    for lanes in LANES:
        folder = BUILD / ("transform_L%d" % lanes)
        (ROOT / folder).mkdir(parents=True, exist_ok=True)

        # Build with the lane count as a parameter
        print("L=%d: building" % lanes, flush=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                   "--top-module", "prd_transform_tb", "-GL=%d" % lanes,
                   "--Mdir", str(folder / "obj"), "-o", "../simv"] + SOURCES
        if run(command, ROOT / folder / "build.log") != 0:
            print("FAIL L=%d: build failed, see %s" % (lanes, folder / "build.log"))
            failed += 1
            continue

        # Run and count the correlations
        print("L=%d: running" % lanes, flush=True)
        log = ROOT / folder / "run.log"
        status = run([str(folder / "simv")], log)
        text = log.read_text()
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL")) or line.startswith("  "):
                print(line)
        summary = re.search(r"^L=%d: (\d+) passed, (\d+) failed$" % lanes, text, re.M)
        if status != 0 or summary is None:
            print("FAIL L=%d: no result (exit status %d), see %s" % (lanes, status, log.relative_to(ROOT)))
            failed += 1
            continue
        passed += int(summary.group(1))
        failed += int(summary.group(2))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
