#!/usr/bin/env python3
"""Read the hand-off views back with the tools that take them at chip level."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff  # noqa: E402

DESIGN = "pangani_prd"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd.tlef")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LIBERTY = os.path.join(handoff.PDK, "sky130A", "libs.ref", "sky130_sram_macros", "lib", f"{SRAM}_TT_1p8V_25C.lib")
SRAM_INSTANCES = 8
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}

# The mode each corner's netlist session reads; every SDC and SPEF is read at least once
MODES = {"typical": "func", "slow": "func", "fast": "shift"}

LEF_SESSION = r"""
read_lef {%(tech)s}
puts "STEP lef BEGIN"
set status [catch {read_lef {%(lef)s}} message]
puts "STEP lef END $status $message"
set master [[ord::get_db] findMaster %(design)s]
if {$master eq "NULL"} {
  puts "MISSING master"
} else {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "MASTER %%s %%.3f %%.3f" [$master getType] [expr {double([$master getWidth]) / $units}] \
    [expr {double([$master getHeight]) / $units}]]
  foreach mterm [$master getMTerms] {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] }
      }
    }
    puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] $shapes [lsort -unique $layers]"
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    puts [format "OBSTRUCTION %%s %%.3f %%.3f %%.3f %%.3f" [[$box getTechLayer] getName] \
      [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  }
}
puts "DONE"
"""

NETLIST_SESSION = r"""
read_liberty {%(cells)s}
read_liberty {%(sram)s}
puts "STEP netlist BEGIN"
set status [catch {read_verilog {%(netlist)s}; link_design %(design)s} message]
puts "STEP netlist END $status $message"
if {!$status} {
  puts "COUNT [llength [get_ports *]] [llength [get_cells *]]"
  puts "STEP spef BEGIN"
  set status [catch {read_spef {%(spef)s}} message]
  puts "STEP spef END $status $message"
  puts "STEP sdc BEGIN"
  set status [catch {read_sdc {%(sdc)s}} message]
  puts "STEP sdc END $status $message"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  foreach line [split $annotation "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] != 1} continue
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    puts "UNANNOTATED [get_full_name $pin] $loads"
  }
  foreach clock [all_clocks] {
    puts [format "CLOCK %%s %%.3f" [get_name $clock] [get_property $clock period]]
  }
  report_worst_slack -max
  report_worst_slack -min
}
puts "DONE"
"""

LIBERTY_SESSION = r"""
puts "STEP liberty BEGIN"
set status [catch {read_liberty {%(liberty)s}} message]
puts "STEP liberty END $status $message"
if {!$status} {
  puts "STEP wrapper BEGIN"
  set status [catch {read_verilog {%(wrapper)s}; link_design handoff_top} message]
  puts "STEP wrapper END $status $message"
}
if {!$status} {
  foreach pin [get_lib_pins -of_objects [get_lib_cells */%(design)s]] {
    puts "LIBPIN [get_full_name $pin] [get_property $pin direction]"
  }
  %(clocks)s
  set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
  set_output_delay 0 -clock clk_core [all_outputs]
  puts "ARCS [llength [[get_lib_cells */%(design)s] timing_arc_sets]]"
  puts "PATHS [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1]]"
}
puts "DONE"
"""

GDS_READER = r"""
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
print("TOPS " + " ".join(cell.name for cell in tops))
if len(tops) == 1:
    top = tops[0]
    box = top.dbbox()
    print("BBOX %.4f %.4f %.4f %.4f" % (box.left, box.bottom, box.right, box.top))
    sram = layout.cell(sys.argv[2])
    if sram is None:
        print("SRAM none")
    else:
        shapes = sum(sram.shapes(layer).size() for layer in layout.layer_indexes())
        instances = sum(1 for inst in top.each_inst() if inst.cell.name == sys.argv[2])
        print("SRAM %d %d" % (instances, shapes))
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    print("LABELS " + " ".join(sorted(labels)))
    print("CELLS %d" % layout.cells())
print("DONE")
"""


class View:
    def __init__(self, name, tool):
        self.name = name
        self.tool = tool
        self.facts = []
        self.problems = []
        self.read = False


def note(text):
    print(f"handoff_readback: {text}", flush=True)


def run_tool(command, log_path, timeout_s):
    """Run a tool, keep its log, and return its status and output; None for a tool that can't run."""
    note(f"running {' '.join(os.path.basename(word) if index == 0 else word for index, word in enumerate(command))}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s)
    except FileNotFoundError:
        return None, f"{command[0]} is not on PATH"
    except subprocess.TimeoutExpired:
        return None, f"{os.path.basename(command[0])} timed out after {timeout_s} s"
    with open(log_path) as log:
        return result.returncode, log.read()


def steps(text):
    """Each STEP's status, message and the warnings and errors printed inside it."""
    found = {}
    current = None
    lines = []
    for line in text.splitlines():
        match = re.match(r"STEP (\w+) (BEGIN|END)(?: (\d+) ?(.*))?$", line)
        if match and match.group(2) == "BEGIN":
            current, lines = match.group(1), []
        elif match and current == match.group(1):
            noise = [entry for entry in lines if re.search(r"warning|error", entry, re.IGNORECASE)]
            found[current] = (int(match.group(3)), match.group(4), noise)
            current = None
        elif current:
            lines.append(line)
    return found


def judge_step(view, found, step, what):
    if step not in found:
        view.problems.append(f"{what} did not finish")
        return False
    status, message, noise = found[step]
    if status:
        view.problems.append(f"{what} failed: {message.strip() or 'no message'}")
        return False
    if noise:
        view.problems.append(f"{what} printed {len(noise)} warnings or errors, first: {noise[0].strip()}")
        return False
    return True


def netlist_ports(path):
    """Port names, bit by bit, and their directions from the module header of a netlist."""
    ports = {}
    buses = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*(wire|endmodule|sky130_)", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                buses[name] = (int(high), int(low), direction)
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports, buses


def write_wrapper(path, buses, ports):
    scalars = [name for name in ports if "[" not in name]
    names = scalars + list(buses)
    lines = [f"module handoff_top ({', '.join(names)});"]
    for name in scalars:
        lines.append(f"  {ports[name]} {name};")
    for name, (high, low, direction) in buses.items():
        lines.append(f"  {direction} [{high}:{low}] {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {DESIGN} block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def sdc_clocks(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
    return clocks


def read_lef(arguments, ports):
    view = View(f"{DESIGN}.lef", "openroad")
    path = os.path.join(arguments.views, view.name)
    script = os.path.join(arguments.work, "lef.tcl")
    with open(script, "w") as handle:
        handle.write(LEF_SESSION % {"tech": TECH_LEF, "lef": path, "design": DESIGN})
    status, text = run_tool(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                            os.path.join(arguments.work, "lef.log"), arguments.timeout)
    if status is None:
        view.problems.append(text)
        return view, None
    if status != 0 or "DONE" not in text.splitlines():
        view.problems.append(f"openroad ended with status {status}")
    if not judge_step(view, steps(text), "lef", "read_lef"):
        return view, None
    master = re.search(r"^MASTER (\S+) ([\d.]+) ([\d.]+)$", text, re.MULTILINE)
    if not master:
        view.problems.append(f"no macro named {DESIGN}")
        return view, None
    view.read = True
    size = (float(master.group(2)), float(master.group(3)))
    if master.group(1) != "BLOCK":
        view.problems.append(f"class {master.group(1)}, not BLOCK")
    pins = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "PIN":
            if len(words) < 5:
                view.problems.append(f"unparsed line: {line}")
                continue
            pins[words[1]] = (words[2], words[3].lower(), int(words[4]), words[5:])
    obstructions = {}
    for layer, *corners in re.findall(r"^OBSTRUCTION (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.MULTILINE):
        corners = [float(value) for value in corners]
        if layer in obstructions:
            known = obstructions[layer]
            corners = [min(known[0], corners[0]), min(known[1], corners[1]),
                       max(known[2], corners[2]), max(known[3], corners[3])]
        obstructions[layer] = corners
    signal = {name: pin for name, pin in pins.items() if pin[0] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing:
        view.problems.append(f"{len(missing)} netlist ports have no LEF pin, first {missing[0]}")
    if extra:
        view.problems.append(f"{len(extra)} LEF pins are no netlist port, first {extra[0]}")
    turned = [name for name in signal if name in ports and signal[name][1] != ports[name]]
    if turned:
        view.problems.append(f"{len(turned)} LEF pins differ in direction from the netlist, first {turned[0]}")
    empty = [name for name, pin in pins.items() if pin[2] == 0]
    if empty:
        view.problems.append(f"{len(empty)} LEF pins have no shape, first {empty[0]}")
    for supply, use in SUPPLIES.items():
        if supply not in pins or pins[supply][0] != use:
            view.problems.append(f"no {use.lower()} pin {supply}")
    layers = sorted({layer for pin in signal.values() for layer in pin[3]})
    supply_layers = sorted({layer for name in SUPPLIES if name in pins for layer in pins[name][3]})
    view.facts.append(f"macro {DESIGN} {size[0]:.3f} x {size[1]:.3f} um, {len(signal)} signal pins on "
                      f"{', '.join(layers)}, supplies on {', '.join(supply_layers)}")
    extents = {}
    for layer, corners in obstructions.items():
        extents.setdefault("%.3f, %.3f to %.3f, %.3f um" % tuple(corners), []).append(layer)
    for extent, names in extents.items():
        view.facts.append(f"obstructions on {', '.join(names)} over {extent}")
    return view, size


def read_gds(arguments, ports, size):
    view = View(f"{DESIGN}.gds", "klayout")
    path = os.path.join(arguments.views, view.name)
    script = os.path.join(arguments.work, "gds.py")
    with open(script, "w") as handle:
        handle.write(GDS_READER)
    python = os.environ.get("PYTHON_EXE", sys.executable)
    status, text = run_tool([python, script, path, SRAM], os.path.join(arguments.work, "gds.log"), arguments.timeout)
    if status is None:
        view.problems.append(text)
        return view
    if status != 0 or "DONE" not in text.splitlines():
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        view.problems.append(f"the GDS reader failed: {errors[-1].strip() if errors else 'status ' + str(status)}")
        return view
    view.read = True
    tops = re.search(r"^TOPS ?(.*)$", text, re.MULTILINE).group(1).split()
    if tops != [DESIGN]:
        view.problems.append(f"top cells {', '.join(tops) or 'none'}, expected {DESIGN} alone")
        return view
    left, bottom, right, top = (float(word) for word in re.search(r"^BBOX (.*)$", text, re.MULTILINE).group(1).split())
    view.facts.append(f"top cell {DESIGN}, extent {left:.3f}, {bottom:.3f} to {right:.3f}, {top:.3f} um")
    if size is None:
        view.problems.append("no LEF outline to compare the extent with")
    elif left < -0.005 or bottom < -0.005 or right > size[0] + 0.005 or top > size[1] + 0.005:
        view.problems.append(f"the extent leaves the LEF outline of {size[0]:.3f} x {size[1]:.3f} um")
    sram = re.search(r"^SRAM (.*)$", text, re.MULTILINE).group(1).split()
    if sram == ["none"]:
        view.problems.append(f"no {SRAM} cell")
    else:
        instances, shapes = int(sram[0]), int(sram[1])
        view.facts.append(f"{instances} {SRAM} instances, {shapes} shapes in the macro cell")
        if instances != SRAM_INSTANCES:
            view.problems.append(f"{instances} SRAM instances, expected {SRAM_INSTANCES}")
        if shapes == 0:
            view.problems.append("the SRAM cell is empty")
    labels = set(re.search(r"^LABELS ?(.*)$", text, re.MULTILINE).group(1).split())
    wanted = set(ports) | set(SUPPLIES)
    unlabelled = sorted(wanted - labels)
    view.facts.append(f"{len(wanted) - len(unlabelled)} of {len(wanted)} ports labelled in the top cell")
    if unlabelled:
        view.problems.append(f"{len(unlabelled)} ports have no label, first {unlabelled[0]}")
    return view


def read_netlist(arguments, corner):
    """One corner's netlist session: the netlist with its SPEF and one mode's SDC."""
    mode = MODES[corner]
    netlist = View(f"{DESIGN}.v", "sta")
    spef = View(f"{DESIGN}.{corner}.spef", "sta")
    sdc = View(f"{DESIGN}.{mode}.sdc", "sta")
    cells = os.path.join(handoff.CELLS, handoff.CORNERS[corner][0])
    script = os.path.join(arguments.work, f"netlist_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(NETLIST_SESSION % {
            "cells": cells, "sram": SRAM_LIBERTY, "design": DESIGN,
            "netlist": os.path.join(arguments.views, netlist.name),
            "spef": os.path.join(arguments.views, spef.name),
            "sdc": os.path.join(arguments.views, sdc.name),
        })
    status, text = run_tool(["sta", "-no_splash", "-exit", script],
                            os.path.join(arguments.work, f"netlist_{corner}.log"), arguments.timeout)
    views = (netlist, spef, sdc)
    if status is None:
        for view in views:
            view.problems.append(text)
        return views
    if status != 0 or "DONE" not in text.splitlines():
        netlist.problems.append(f"sta ended with status {status} in the {corner} session")
    found = steps(text)
    if not judge_step(netlist, found, "netlist", f"read_verilog and link_design with the {corner} cells"):
        return views
    netlist.read = True
    count = re.search(r"^COUNT (\d+) (\d+)$", text, re.MULTILINE)
    if count:
        netlist.facts.append(f"{corner}: {count.group(1)} ports, {count.group(2)} cells linked")

    if judge_step(spef, found, "spef", "read_spef"):
        spef.read = True
        unannotated = re.search(r"Found (\d+) unannotated drivers", text)
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        if not unannotated or not partial:
            spef.problems.append("no annotation report")
        else:
            listed = re.findall(r"^UNANNOTATED (\S+) (\d+)$", text, re.MULTILINE)
            loaded = [pin for pin, loads in listed if int(loads)]
            spef.facts.append(f"{unannotated.group(1)} unannotated drivers, {len(loaded)} of them with a load, "
                              f"{partial.group(1)} partially annotated")
            if int(unannotated.group(1)) != len(listed):
                spef.problems.append(f"{int(unannotated.group(1)) - len(listed)} unannotated drivers not found again")
            if loaded or int(partial.group(1)):
                spef.problems.append(f"{len(loaded)} drivers with a load have no parasitics and {partial.group(1)} "
                                     f"have some" + (f", first {loaded[0]}" if loaded else ""))

    if judge_step(sdc, found, "sdc", f"read_sdc in the {corner} session"):
        sdc.read = True
        clocks = re.findall(r"^CLOCK (\S+) ([\d.]+)$", text, re.MULTILINE)
        sdc.facts.append(f"{corner}: clocks " + ", ".join(f"{name} {float(period):g} ns" for name, period in clocks))
        if sorted(name for name, _ in clocks) != ["clk_core", "clk_reg", "clk_stream"]:
            sdc.problems.append(f"clocks {', '.join(name for name, _ in clocks) or 'none'}")
        slacks = re.findall(r"^worst slack (max|min) (\S+)$", text, re.MULTILINE)
        if len(slacks) != 2:
            sdc.problems.append("no worst slack reported")
        else:
            sdc.facts.append(f"{corner}: worst setup slack {slacks[0][1]} ns, hold {slacks[1][1]} ns (not judged here)")
    return views


def read_liberty(arguments, corner, ports, buses, clocks):
    view = View(f"{DESIGN}.{corner}.lib", "sta")
    path = os.path.join(arguments.views, view.name)
    wrapper = os.path.join(arguments.work, f"wrapper_{corner}.v")
    write_wrapper(wrapper, buses, ports)
    create = "\n  ".join(f"create_clock -name {name} -period {period} [get_ports {name}]"
                         for name, period in sorted(clocks.items()))
    script = os.path.join(arguments.work, f"liberty_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(LIBERTY_SESSION % {"liberty": path, "wrapper": wrapper, "design": DESIGN,
                                        "clocks": create})
    status, text = run_tool(["sta", "-no_splash", "-exit", script],
                            os.path.join(arguments.work, f"liberty_{corner}.log"), arguments.timeout)
    if status is None:
        view.problems.append(text)
        return view
    if status != 0 or "DONE" not in text.splitlines():
        view.problems.append(f"sta ended with status {status}")
    found = steps(text)
    if not judge_step(view, found, "liberty", "read_liberty"):
        return view
    view.read = True
    if not judge_step(view, found, "wrapper", f"linking an instance of {DESIGN} against it"):
        return view

    # The corner the model was written at, against the cells' Liberty of that corner
    with open(path) as handle:
        head = handle.read(4000)
    kit = re.search(r"_(n?\d+)C_(\d)v(\d+)\.lib$", handoff.CORNERS[corner][0])
    temperature = float(kit.group(1).replace("n", "-"))
    voltage = float(f"{kit.group(2)}.{kit.group(3)}")
    nominal_t = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
    nominal_v = re.search(r"nom_voltage\s*:\s*([-\d.]+)", head)
    if not nominal_t or not nominal_v:
        view.problems.append("no nominal temperature or voltage")
    elif abs(float(nominal_t.group(1)) - temperature) > 0.01 or abs(float(nominal_v.group(1)) - voltage) > 0.001:
        view.problems.append(f"written at {nominal_v.group(1)} V and {nominal_t.group(1)} C, "
                             f"expected {voltage} V and {temperature:g} C")

    pins = dict(re.findall(r"^LIBPIN (?:\S+/)?(\S+) (\S+)$", text, re.MULTILINE))
    bits = {name: direction for name, direction in pins.items() if name not in buses}
    missing = sorted(set(ports) - set(bits))
    extra = sorted(set(bits) - set(ports) - set(SUPPLIES))
    if missing:
        view.problems.append(f"{len(missing)} netlist ports are no pin of the model, first {missing[0]}")
    if extra:
        view.problems.append(f"{len(extra)} model pins are no netlist port, first {extra[0]}")
    turned = [name for name in bits if name in ports and bits[name] != ports[name]]
    if turned:
        view.problems.append(f"{len(turned)} model pins differ in direction from the netlist, first {turned[0]}")
    arcs = re.search(r"^ARCS (\d+)$", text, re.MULTILINE)
    paths = re.search(r"^PATHS (\d+)$", text, re.MULTILINE)
    if not arcs or not paths:
        view.problems.append("no timing arc count")
    else:
        view.facts.append(f"written at {voltage} V and {temperature:g} C, {len(bits)} pins, {arcs.group(1)} timing arc sets, "
                          f"{paths.group(1)} constrained endpoints in a wrapper with the hand-off clocks")
        if int(arcs.group(1)) == 0 or int(paths.group(1)) == 0:
            view.problems.append("the model has no timing arc or no constrained path")
    return view


def merge(views):
    """One entry per file, facts and problems of every session that read it."""
    merged = {}
    for view in views:
        entry = merged.setdefault(view.name, View(view.name, view.tool))
        entry.read = entry.read or view.read
        entry.facts += view.facts
        entry.problems += view.problems
    return merged


def main():
    parser = argparse.ArgumentParser(description="Read each hand-off view back with the tool that takes it.")
    parser.add_argument("--views", default=handoff.OUT, help="hand-off folder")
    parser.add_argument("--work", help="script and log folder (default: a new temporary folder)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")
    arguments = parser.parse_args()
    arguments.work = arguments.work or tempfile.mkdtemp(prefix="handoff_readback_")
    os.makedirs(arguments.work, exist_ok=True)
    note(f"views in {arguments.views}, logs in {arguments.work}")

    expected = handoff.expected()
    present = set(os.listdir(arguments.views)) if os.path.isdir(arguments.views) else set()
    missing = [name for name in expected if name not in present]
    for name in missing:
        note(f"{name}: missing")
    if f"{DESIGN}.v" in missing:
        print(f"FAIL handoff_readback no netlist, so no view can be checked; missing {' '.join(missing)}", flush=True)
        sys.exit(1)

    ports, buses = netlist_ports(os.path.join(arguments.views, f"{DESIGN}.v"))
    if not ports:
        print(f"FAIL handoff_readback no port in the module header of {DESIGN}.v", flush=True)
        sys.exit(1)
    note(f"{DESIGN}.v declares {len(ports)} port bits")
    clocks = {}
    if f"{DESIGN}.func.sdc" in present:
        clocks = sdc_clocks(os.path.join(arguments.views, f"{DESIGN}.func.sdc"))

    # Read every view, two sessions at a time
    views = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = []
        lef_job = None
        if f"{DESIGN}.lef" not in missing:
            lef_job = pool.submit(read_lef, arguments, ports)
        for corner in handoff.CORNERS:
            names = (f"{DESIGN}.{corner}.spef", f"{DESIGN}.{MODES[corner]}.sdc")
            if not any(name in missing for name in names):
                jobs.append(pool.submit(read_netlist, arguments, corner))
            if f"{DESIGN}.{corner}.lib" not in missing and clocks:
                jobs.append(pool.submit(read_liberty, arguments, corner, ports, buses, clocks))
        size = None
        if lef_job:
            lef, size = lef_job.result()
            views.append(lef)
        if f"{DESIGN}.gds" not in missing:
            jobs.append(pool.submit(read_gds, arguments, ports, size))
        for job in jobs:
            result = job.result()
            views += list(result) if isinstance(result, tuple) else [result]

    # What was read and what was not
    merged = merge(views)
    failures = []
    note("view, tool, result")
    for name in expected:
        if name in missing:
            failures.append(f"{name} missing")
            continue
        view = merged.get(name)
        if view is None:
            note(f"{name}: not read, because a view it is read with is missing")
            failures.append(f"{name} not read")
            continue
        state = "read" if view.read else "not read"
        note(f"{name}: {view.tool}: {state}" + (f", {'; '.join(view.facts)}" if view.facts else ""))
        for problem in view.problems:
            note(f"{name}: problem: {problem}")
        if view.problems or not view.read:
            failures.append(f"{name}: {view.problems[0] if view.problems else 'not read'}")
    for name in sorted(present - set(expected)):
        note(f"{name}: not a hand-off view, not read")

    if failures:
        print(f"FAIL handoff_readback {len(failures)} of {len(expected)} views: {'; '.join(failures)}", flush=True)
        sys.exit(1)
    print(f"PASS handoff_readback {len(expected)} views read", flush=True)


if __name__ == "__main__":
    main()
