#!/usr/bin/env python3
"""Run an OpenROAD-flow-scripts stage when the content of its inputs changes."""

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(PROJECT, "build", "flow")
RESULTS = os.path.join(BUILD, "results", "sky130hd", "pangani_prd", "base")
STAMPS = os.path.join(BUILD, "stamps")

CONSTRAINTS = ["constraints/*.sdc", "flow/pangani_prd.sdc"]
STAGES = {
    "synth": {
        "after": None,
        "inputs": ["flow/config.mk", "flow/synth.mk", "flow/synth.tcl", "flow/views.py"] + CONSTRAINTS,
        "targets": ["clean_synth", "synth"],
        "result": "1_synth.odb",
    },
    "floorplan": {
        "after": "synth",
        "inputs": ["flow/floorplan.mk", "flow/floorplan.tcl", "flow/macros.tcl", "flow/tapcell.tcl",
                   "flow/pdn.tcl", "flow/procs.tcl", "flow/wire_rc.tcl", "flow/check_floorplan_stage.tcl",
                   "flow/check_supplies.tcl", "flow/report_timing.tcl"] + CONSTRAINTS,
        "targets": ["clean_floorplan", "do-floorplan"],
        "result": "2_floorplan.odb",
    },
    "gp": {
        "after": "floorplan",
        "inputs": ["flow/place.mk", "flow/place_*.tcl", "flow/scan.tcl", "flow/pins.tcl", "flow/pins_release_1_0.csv",
                   "flow/padding.tcl",
                   "flow/procs.tcl", "flow/check_*_stage.tcl", "flow/report_timing.tcl"] + CONSTRAINTS,
        "targets": ["clean_place", "do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"],
        "result": "3_3_place_gp.odb",
    },
    "place": {
        "after": "gp",
        "inputs": [],
        "targets": ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"],
        "stale": ["3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
        "result": "3_place.odb",
    },
    "cts": {
        "after": "place",
        "inputs": ["flow/cts.mk", "flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/clock_procs.tcl",
                   "flow/clock_slew.tcl", "flow/padding.tcl"],
        "targets": ["clean_cts", "do-cts"],
        "result": "4_cts.odb",
    },
    "grt": {
        "after": "cts",
        "inputs": ["flow/route.mk", "flow/grt_pre.tcl", "flow/grt_post.tcl", "flow/clock_slew.tcl"],
        "targets": ["clean_route", "do-grt"],
        "result": "5_1_grt.odb",
    },
    "route": {
        "after": "grt",
        "inputs": [],
        "targets": ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
        "result": "5_route.odb",
    },
    "eco": {
        "after": "route",
        "inputs": ["flow/eco.tcl", "flow/padding.tcl", "flow/clock_procs.tcl", "flow/clock_slew.tcl"],
        "targets": None,
        "result": "5_4_eco.odb",
    },
    "antenna": {
        "after": "eco",
        "inputs": ["flow/antenna.tcl"],
        "targets": None,
        "result": "5_5_antenna.odb",
    },
    "skew": {
        "after": "antenna",
        "inputs": ["flow/port_skew.tcl"],
        "targets": None,
        "result": "5_6_port_skew.odb",
    },
    "slew": {
        "after": "skew",
        "inputs": ["flow/slew_fix.tcl", "flow/clock_procs.tcl", "flow/padding.tcl"],
        "targets": None,
        "result": "5_7_slew.odb",
    },
    "finish": {
        "after": "slew",
        "inputs": ["flow/finish.mk"],
        "targets": ["clean_finish", "do-finish", "do-gds"],
        "result": "6_final.gds",
    },
}
TIMED = ("floorplan", "gp", "place", "cts", "grt", "route", "eco")


def rtl_files():
    listed = os.environ.get("RTL_FILES")
    if listed:
        return sorted(listed.split())
    return sorted(glob.glob(os.path.join(PROJECT, "rtl", "*.sv")))


def stage_hash(name):
    stage = STAGES[name]
    digest = hashlib.sha256(name.encode())
    if stage["after"]:
        digest.update(stage_hash(stage["after"]).encode())
    files = []
    for pattern in stage["inputs"]:
        files += sorted(glob.glob(os.path.join(PROJECT, pattern)))
    if name == "synth":
        files += rtl_files()
    for path in files:
        digest.update(os.path.relpath(path, PROJECT).encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()


def orfs(targets, variables=()):
    # Drop the calling make's flags: under make -j its job server would run these targets side by side
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    command = ["make", "-C", environment["FLOW_HOME"],
               f"DESIGN_CONFIG={PROJECT}/flow/config.mk", f"WORK_HOME={BUILD}"]
    subprocess.run(command + list(variables) + targets, check=True, env=environment)


def report_timing(stage):
    for mode in ("func", "shift"):
        orfs(["run"], [f"RUN_SCRIPT={PROJECT}/flow/report_timing.tcl",
                       f"RUN_LOG_NAME_STEM=prd_timing_{stage}_{mode}",
                       f"PRD_TIMING_ODB={STAGES[stage]['result']}",
                       f"PRD_TIMING_SDC={PROJECT}/constraints/{mode}.sdc",
                       f"PRD_TIMING_REPORT=prd_timing_{stage}_{mode}.txt",
                       f"PRD_CLOCK_TREE_BUILT={int(stage not in ('floorplan', 'gp', 'place'))}"])


PATCHES = {"eco": ("eco.tcl", "5_4_eco"), "antenna": ("antenna.tcl", "5_5_antenna"),
           "skew": ("port_skew.tcl", "5_6_port_skew"), "slew": ("slew_fix.tcl", "5_7_slew")}


ACCESS_PINS = os.path.join(RESULTS, "prd_eco_access_pins.txt")
ACCESS_ATTEMPTS = 5


def access_pins(log):
    # Pins that the router stopped on for want of an access point (DRT-1231)
    if not os.path.exists(log):
        return []
    with open(log, errors="replace") as handle:
        return re.findall(r"DRT-1231\] Pin (\S+) does not have access point", handle.read())


def eco_with_access_retries(script, stem):
    # The ECO's router can stop on a pin of a net that the ECO did not touch.
    # Run the ECO again with that pin listed, so that its net's wires are taken
    # up too, and stop after a few attempts or on any other failure.
    if os.path.exists(ACCESS_PINS):
        os.remove(ACCESS_PINS)
    log = os.path.join(BUILD, "logs", "sky130hd", "pangani_prd", "base", f"{stem}.log")
    listed = []
    for attempt in range(1, ACCESS_ATTEMPTS + 1):
        try:
            orfs(["run"], [f"RUN_SCRIPT={PROJECT}/flow/{script}", f"RUN_LOG_NAME_STEM={stem}"])
            return
        except subprocess.CalledProcessError:
            pins = [pin for pin in access_pins(log) if pin not in listed]
            if not pins or attempt == ACCESS_ATTEMPTS:
                raise
            listed += pins
            with open(ACCESS_PINS, "w") as handle:
                handle.write("\n".join(listed) + "\n")
            print(f"stage: eco attempt {attempt} stopped on {' '.join(pins)} (DRT-1231); running it again",
                  flush=True)


def patch(stage):
    # Patch the routed database, then hand it to the finishing steps as the route result
    script, stem = PATCHES[stage]
    for suffix in ("odb", "sdc"):
        if os.path.exists(os.path.join(RESULTS, f"{stem}.{suffix}")):
            os.remove(os.path.join(RESULTS, f"{stem}.{suffix}"))
    if stage == "eco":
        # Extract the routed database again, since a later stage's timing report overwrites the
        # SPEF that the ECO reads, and a rerun of the ECO would otherwise time its own output
        orfs(["run"], [f"RUN_SCRIPT={PROJECT}/flow/report_timing.tcl",
                       "RUN_LOG_NAME_STEM=prd_timing_eco_input_func",
                       "PRD_TIMING_ODB=5_3_fillcell.odb",
                       f"PRD_TIMING_SDC={PROJECT}/constraints/func.sdc",
                       "PRD_TIMING_REPORT=prd_timing_eco_input_func.txt",
                       "PRD_CLOCK_TREE_BUILT=1"])
        eco_with_access_retries(script, stem)
    elif stage == "slew":
        # Extract the skew stage's database in a run of its own, whose SPEF the slew repair reads
        orfs(["run"], [f"RUN_SCRIPT={PROJECT}/flow/report_timing.tcl",
                       "RUN_LOG_NAME_STEM=prd_timing_slew_input_func",
                       "PRD_TIMING_ODB=5_6_port_skew.odb",
                       f"PRD_TIMING_SDC={PROJECT}/constraints/func.sdc",
                       "PRD_TIMING_REPORT=prd_timing_slew_input_func.txt",
                       "PRD_CLOCK_TREE_BUILT=1"])
        orfs(["run"], [f"RUN_SCRIPT={PROJECT}/flow/{script}", f"RUN_LOG_NAME_STEM={stem}"])
    else:
        orfs(["run"], [f"RUN_SCRIPT={PROJECT}/flow/{script}", f"RUN_LOG_NAME_STEM={stem}"])
    for suffix in ("odb", "sdc"):
        shutil.copyfile(os.path.join(RESULTS, f"{stem}.{suffix}"), os.path.join(RESULTS, f"5_route.{suffix}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=STAGES)
    args = parser.parse_args()
    stage = STAGES[args.stage]

    if stage["after"]:
        subprocess.run([sys.executable, __file__, stage["after"]], check=True)

    wanted = stage_hash(args.stage)
    stamp = os.path.join(STAMPS, args.stage)
    result = os.path.join(RESULTS, stage["result"])
    if os.path.exists(result) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage: {args.stage} is up to date ({wanted[:12]})")
                return

    if args.stage == "synth" and not rtl_files():
        sys.exit("stage: no RTL files found")
    print(f"stage: running {args.stage} ({wanted[:12]})")
    if os.path.exists(stamp):
        os.remove(stamp)
    for name in stage.get("stale", []):
        if os.path.exists(os.path.join(RESULTS, name)):
            os.remove(os.path.join(RESULTS, name))
    if args.stage in PATCHES:
        patch(args.stage)
    else:
        orfs(stage["targets"])
    if not os.path.exists(result):
        sys.exit(f"stage: {args.stage} left no {result}")
    if args.stage in TIMED:
        report_timing(args.stage)
    os.makedirs(STAMPS, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")


if __name__ == "__main__":
    main()
