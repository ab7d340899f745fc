#!/usr/bin/env python3
"""Write the hand-off views of the final layout, one OpenROAD session per corner."""

import os
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(PROJECT, "build", "flow", "results", "sky130hd", "pangani_prd", "base")
OUT = os.path.join(PROJECT, "build", "handoff")
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = os.path.join(PDK, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
RULES = os.path.join(PDK, "sky130A", "libs.tech", "openlane")
SRAM_LIB = os.path.join(PROJECT, "build", "flow", "views", "sky130_sram_1kbyte_1rw1r_32x256_8.lib")

# One session per corner, so that no view takes another corner's delays
CORNERS = {
    "typical": ("sky130_fd_sc_hd__tt_025C_1v80.lib", "rules.openrcx.sky130A.nom.calibre"),
    "slow": ("sky130_fd_sc_hd__ss_100C_1v60.lib", "rules.openrcx.sky130A.max.calibre"),
    "fast": ("sky130_fd_sc_hd__ff_n40C_1v95.lib", "rules.openrcx.sky130A.min.calibre"),
}


def main():
    for name in ("6_final.odb", "6_final.gds"):
        if not os.path.exists(os.path.join(RESULTS, name)):
            sys.exit(f"handoff: FAIL {name} is missing; run 'make finish' first")
    if not os.path.exists(SRAM_LIB):
        sys.exit(f"handoff: FAIL {SRAM_LIB} is missing; run 'make views' first")
    os.makedirs(OUT, exist_ok=True)

    shutil.copyfile(os.path.join(RESULTS, "6_final.gds"), os.path.join(OUT, "pangani_prd.gds"))
    print("handoff: pangani_prd.gds", flush=True)

    # Resolve each mode's port budgets at the slow corner, where they are timed
    for mode in ("func", "shift"):
        session("sdc", mode, *CORNERS["slow"])
    for corner, (cells, rules) in CORNERS.items():
        session("corner", corner, cells, rules)

    missing = [name for name in expected() if not os.path.exists(os.path.join(OUT, name))]
    if missing:
        sys.exit(f"handoff: FAIL missing {' '.join(missing)}")
    print(f"handoff: PASS {len(expected())} views in {OUT}")


def session(task, name, cells, rules):
    print(f"handoff: {task} {name}", flush=True)
    env = dict(os.environ,
               PRD_PROJECT_DIR=PROJECT, PRD_RESULTS_DIR=RESULTS, PRD_HANDOFF_DIR=OUT,
               PRD_HANDOFF_TASK=task, PRD_HANDOFF_NAME=name,
               PRD_HANDOFF_LIBS=f"{os.path.join(CELLS, cells)} {SRAM_LIB}",
               PRD_HANDOFF_RULES=os.path.join(RULES, rules))
    subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4",
                    os.path.join(PROJECT, "flow", "handoff.tcl")], env=env, check=True)


def expected():
    names = ["pangani_prd.gds", "pangani_prd.lef", "pangani_prd.v",
             "pangani_prd.func.sdc", "pangani_prd.shift.sdc"]
    for corner in CORNERS:
        names += [f"pangani_prd.{corner}.spef", f"pangani_prd.{corner}.lib"]
    return names


if __name__ == "__main__":
    main()
