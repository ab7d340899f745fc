#!/usr/bin/env python3
"""Hand-off read-back on bad inputs"""

import argparse
import os
import pathlib
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))

from bad_inputs import ROOT, expect, run_check  # noqa: E402

SCRIPT = "flow/handoff_readback.py"
VIEWS = ROOT / "build/handoff"


def copy_views(views, folder, changed=()):
    """Link every view into a new folder, except the ones a case rewrites or drops."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in sorted(views.iterdir()):
        if path.name not in changed:
            (folder / path.name).symlink_to(path)
    return folder


def run_case(results, title, views, work, words, path=None):
    print("test: %s" % title, flush=True)
    status, last, output = run_check(SCRIPT, ["--views", views, "--work", work / "logs"], path=path)
    expect(results, title, status, last, words, output)


def main():
    parser = argparse.ArgumentParser(description="Show that the hand-off read-back fails on bad inputs")
    parser.add_argument("--views", type=pathlib.Path, default=VIEWS)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/tests/handoff_readback")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    views = arguments.views.resolve()
    if not (views / "pangani_prd.v").is_file():
        print("FAIL cannot run: no hand-off views in %s; run 'make handoff' first" % views)
        print("0 passed, 1 failed")
        return 1
    results = []

    # The views as written, which must pass, so that each case below fails for its own fault
    print("test: views as written", flush=True)
    status, last, _ = run_check(SCRIPT, ["--views", views, "--work", work / "good" / "logs"])
    good = status == 0 and last.startswith("PASS handoff_readback")
    results.append(good)
    print("%s views as written: exit %d, %s" % ("ok  " if good else "MISS", status, last), flush=True)

    # Liberty cut off in the middle of a group
    case = work / "truncated_liberty"
    folder = copy_views(views, case / "views", ["pangani_prd.slow.lib"])
    text = (views / "pangani_prd.slow.lib").read_text()
    (folder / "pangani_prd.slow.lib").write_text(text[:len(text) // 2])
    run_case(results, "truncated Liberty", folder, case, ["pangani_prd.slow.lib"])

    # One corner's SPEF missing
    case = work / "missing_spef"
    folder = copy_views(views, case / "views", ["pangani_prd.fast.spef"])
    run_case(results, "missing SPEF", folder, case, ["pangani_prd.fast.spef missing"])

    # LEF without the pin of one port
    case = work / "lef_pin"
    folder = copy_views(views, case / "views", ["pangani_prd.lef"])
    text = (views / "pangani_prd.lef").read_text()
    cut, count = re.subn(r"\n\s*PIN rpt_last\n.*?\n\s*END rpt_last", "", text, flags=re.DOTALL)
    if count != 1:
        print("MISS LEF pin: no PIN rpt_last block in the LEF", flush=True)
        results.append(False)
    else:
        (folder / "pangani_prd.lef").write_text(cut)
        run_case(results, "LEF without a pin", folder, case, ["pangani_prd.lef", "have no LEF pin"])

    # SDC that names a port the block does not have
    case = work / "sdc_port"
    folder = copy_views(views, case / "views", ["pangani_prd.func.sdc"])
    text = (views / "pangani_prd.func.sdc").read_text()
    (folder / "pangani_prd.func.sdc").write_text(
        text + "set_input_delay 1.0 -clock clk_core [get_ports {rpt_spare}]\n")
    run_case(results, "SDC with an unknown port", folder, case, ["pangani_prd.func.sdc", "read_sdc"])

    # GDS cut short
    case = work / "truncated_gds"
    folder = copy_views(views, case / "views", ["pangani_prd.gds"])
    data = (views / "pangani_prd.gds").read_bytes()
    (folder / "pangani_prd.gds").write_bytes(data[:len(data) // 3])
    run_case(results, "truncated GDS", folder, case, ["pangani_prd.gds", "GDS reader failed"])

    # No sta on PATH, with openroad and the Python of KLayout still found
    case = work / "no_sta"
    tools = case / "bin"
    tools.mkdir(parents=True)
    for tool in ("openroad", "openroad.bin"):
        found = shutil.which(tool)
        if found:
            (tools / tool).symlink_to(found)
    run_case(results, "no sta", views, case, ["sta is not on PATH"], path=str(tools))

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed), flush=True)
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
