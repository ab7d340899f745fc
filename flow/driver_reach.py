#!/usr/bin/env python3
"""Driver reach at a slew target"""

import argparse
import collections
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", re.M)
CELL = re.compile(r'cell \("(sky130_fd_sc_hd__\w+)"\)')
TRANSITION = re.compile(r'(?:rise|fall)_transition\s*\("[^"]*"\)\s*\{(.*?)\}', re.S)


def fail(text):
    print(f"FAIL driver_reach {text}", flush=True)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(xs, ys, x):
    if x <= xs[0]:
        return ys[0]
    for index in range(len(xs) - 1):
        if xs[index] <= x <= xs[index + 1]:
            return ys[index] + (ys[index + 1] - ys[index]) * (x - xs[index]) / (xs[index + 1] - xs[index])
    return ys[-1]


def reach(body, target, input_slew):
    # Smallest load at which any output transition arc of the cell reaches the target
    worst = None
    for table in TRANSITION.finditer(body):
        text = table.group(1)
        try:
            slews = numbers(re.search(r'index_1\s*\("([^"]+)"\)', text).group(1))
            loads = numbers(re.search(r'index_2\s*\("([^"]+)"\)', text).group(1))
            rows = [numbers(row) for row in re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\);", text,
                                                                                re.S).group(1))]
        except (AttributeError, ValueError):
            fail("a transition table does not parse")
        column = [interpolate(slews, [row[index] for row in rows], input_slew) for index in range(len(loads))]
        if column[0] > target:
            load = 0.0
        else:
            load = loads[-1]
            for index in range(len(loads) - 1):
                if column[index] <= target < column[index + 1]:
                    load = loads[index] + (loads[index + 1] - loads[index]) * (target - column[index]) / (
                        column[index + 1] - column[index])
                    break
        worst = load if worst is None else min(worst, load)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Load that each cell of a netlist drives within a slew target")
    parser.add_argument("netlist")
    parser.add_argument("--target", type=float, action="append", help="slew target in ns (repeatable)")
    parser.add_argument("--input-slew", type=float, default=0.1)
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--buffer", default="sky130_fd_sc_hd__clkbuf_1")
    arguments = parser.parse_args()
    targets = arguments.target or [0.5, 0.375]

    for path in (arguments.netlist, arguments.liberty):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    print(f"driver_reach: reading {arguments.liberty}", flush=True)
    with open(arguments.liberty) as handle:
        library = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(library)]
    if not starts:
        fail("the Liberty file has no cells")
    bodies = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(library)
        bodies[name] = library[start:end]

    # Input of the repeater that repair_design inserts first
    body = bodies.get(arguments.buffer)
    pin = re.search(r'pin \("A"\)\s*\{(.*?)\}', body, re.S) if body else None
    capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin.group(1)) if pin else None
    if not capacitance:
        fail(f"no input capacitance of {arguments.buffer}")
    smallest = float(capacitance.group(1))
    print(f"driver_reach: {arguments.buffer} input {smallest * 1000:.2f} fF", flush=True)

    print(f"driver_reach: reading {arguments.netlist}", flush=True)
    with open(arguments.netlist) as handle:
        used = collections.Counter(INSTANCE.findall(handle.read()))
    if not used:
        fail(f"no sky130_fd_sc_hd instance in {arguments.netlist}")
    for target in targets:
        short = []
        for name, count in sorted(used.items()):
            if name not in bodies or re.search(r"__(fill|tap|decap|diode)", name):
                continue
            load = reach(bodies[name], target, arguments.input_slew)
            if load is not None and load < smallest:
                short.append((load, name, count))
        print(f"driver_reach: {len(short)} cell types, {sum(entry[2] for entry in short)} instances, "
              f"reach {target:.3f} ns at ss below the buffer input (input slew {arguments.input_slew} ns)",
              flush=True)
        for load, name, count in sorted(short):
            print(f"  {name:34s} {load * 1000:5.2f} fF  {count} instances", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
