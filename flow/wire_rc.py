#!/usr/bin/env python3
"""Placement wire model fit"""

import argparse
import os
import statistics
import subprocess
import sys
import tempfile

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SS_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIBERTY = os.path.join(FLOW_DIR, "..", "build", "flow", "views",
                            "sky130_sram_1kbyte_1rw1r_32x256_8.lib")
LONG_NET = 100.0
MIN_NETS = 1000

# The estimate runs with 1 kohm/um and 1 pF/um, so its wire capacitance in pF
# reads as Steiner length in um. Clock nets get twice the resistance, so that
# the split between clock and signal is the one estimate_parasitics makes.
ESTIMATE_TCL = """\
read_liberty {ss_liberty}
read_liberty {sram_liberty}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 2 -capacitance 1
estimate_parasitics -placement -spef_file {spef}
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fit the placement wire model to extracted wires")
    parser.add_argument("--results", required=True, help="results directory of a routed build")
    parser.add_argument("--odb", default="5_4_eco.odb")
    parser.add_argument("--sdc", default="5_4_eco.sdc")
    parser.add_argument("--spef", default="prd_timing_slow.spef")
    parser.add_argument("--platform-rc", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "setRC.tcl"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--work", default=None, help="directory for the estimate")
    parser.add_argument("--output", default=os.path.join(FLOW_DIR, "wire_rc.tcl"))
    parser.add_argument("--label", required=True, help="name of the build in the file header")
    return parser.parse_args()


def read_spef(path):
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}
    name_map = {}
    nets = {}
    cap_unit = res_unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * scale[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * scale[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                name_map[key] = fields[1]
            elif key == "*D_NET":
                name = name_map.get(fields[1], fields[1]).replace("\\", "")
                net = {"cap": float(fields[2]) * cap_unit, "res": 0.0, "pins": set()}
                nets[name] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                pin = fields[1]
                if ":" in pin:
                    instance, _, port = pin.rpartition(":")
                    pin = name_map.get(instance, instance) + "/" + port
                else:
                    pin = name_map.get(pin, pin)
                net["pins"].add(pin.replace("\\", ""))
            elif net is not None and section == "*RES" and len(fields) == 4:
                net["res"] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None:
        raise SystemExit(f"wire_rc: {path} has no SPEF units")
    return nets


def read_platform_layers(path):
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("set_layer_rc"):
                lines.append(line.rstrip())
    return lines


def fit_through_origin(pairs):
    numerator = sum(x * y for x, y in pairs)
    denominator = sum(x * x for x, _ in pairs)
    return numerator / denominator


def describe(label, values):
    values = sorted(values)
    if not values:
        return f"{label}: no nets"
    low = values[len(values) // 10]
    high = values[(len(values) * 9) // 10]
    return f"{label}: {len(values)} nets, median {statistics.median(values):.3f}, 10-90% {low:.3f} to {high:.3f}"


def main():
    args = parse_arguments()
    odb = os.path.join(args.results, args.odb)
    sdc = os.path.join(args.results, args.sdc)
    extracted_spef = os.path.join(args.results, args.spef)
    for path in (odb, sdc, extracted_spef, args.platform_rc):
        if not os.path.isfile(path):
            raise SystemExit(f"wire_rc: missing {path}")
    work = args.work or tempfile.mkdtemp(prefix="wire_rc.")
    os.makedirs(work, exist_ok=True)

    # Estimate Steiner lengths on the routed placement
    estimate_spef = os.path.join(work, "steiner.spef")
    script = os.path.join(work, "steiner.tcl")
    with open(script, "w") as stream:
        stream.write(ESTIMATE_TCL.format(ss_liberty=os.path.join(args.pdk_root, SS_LIBERTY),
                                         sram_liberty=os.path.abspath(SRAM_LIBERTY),
                                         odb=odb, sdc=sdc, spef=estimate_spef))
    print(f"wire_rc: estimating Steiner lengths on {odb}", flush=True)
    with open(os.path.join(work, "steiner.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(estimate_spef):
        raise SystemExit(f"wire_rc: estimate failed, see {work}/steiner.log")

    # Match nets by name and connection
    print(f"wire_rc: reading {estimate_spef}", flush=True)
    estimated = read_spef(estimate_spef)
    print(f"wire_rc: reading {extracted_spef}", flush=True)
    extracted = read_spef(extracted_spef)
    matched = {"signal": [], "clock": []}
    for name, estimate in estimated.items():
        route = extracted.get(name)
        length = estimate["cap"]
        if route is None or route["pins"] != estimate["pins"] or length <= 0.0:
            continue
        kind = "clock" if estimate["res"] > 1.5 * length else "signal"
        matched[kind].append((length, route["cap"], route["res"]))
    print(f"wire_rc: {len(estimated)} estimated nets, {len(extracted)} extracted, "
          f"{len(matched['signal'])} signal and {len(matched['clock'])} clock matched", flush=True)
    if len(matched["signal"]) < MIN_NETS or not matched["clock"]:
        raise SystemExit(f"wire_rc: too few matched nets to fit (need {MIN_NETS} signal and some clock)")

    # Fit capacitance and resistance per um of Steiner length
    fitted = {}
    for kind, nets in matched.items():
        capacitance = fit_through_origin([(length, cap) for length, cap, _ in nets])
        resistance = fit_through_origin([(length, res) for length, _, res in nets])
        fitted[kind] = (resistance, capacitance)
        print(f"wire_rc: {kind} fit {resistance:.4e} kohm/um {capacitance:.4e} pF/um", flush=True)
        for label, low, high in (("short", 0.0, LONG_NET), ("long", LONG_NET, float("inf"))):
            group = [net for net in nets if low <= net[0] < high]
            print("wire_rc:   " + describe(f"{kind} {label} fF/um", [1e3 * cap / length for length, cap, _ in group]))
            print("wire_rc:   " + describe(f"{kind} {label} ohm/um", [1e3 * res / length for length, _, res in group]))

    # Reject an implausible fit
    for kind, (resistance, capacitance) in fitted.items():
        if not (1e-4 < capacitance < 1e-3 and 1e-5 < resistance < 1e-2):
            raise SystemExit(f"wire_rc: {kind} fit {resistance:.3e} kohm/um {capacitance:.3e} pF/um is implausible")

    # Write the wire model
    layers = read_platform_layers(args.platform_rc)
    if not layers:
        raise SystemExit(f"wire_rc: no set_layer_rc lines in {args.platform_rc}")
    with open(args.output, "w") as stream:
        stream.write("# Placement wire model\n")
        stream.write(f"# Generated by flow/wire_rc.py from {args.label}\n")
        stream.write(f"# ({args.odb} with {os.path.basename(args.spef)}, OpenRCX max rules at ss). Do not edit by hand.\n")
        stream.write("# Wire R and C per um are least-squares fits through the origin of extracted R and C\n")
        stream.write(f"# against the placement Steiner length, over {len(matched['signal'])} signal "
                     f"and {len(matched['clock'])} clock nets.\n\n")
        stream.write("# Layer RC of the platform\n")
        stream.write("\n".join(layers) + "\n\n")
        stream.write("# Wire RC per um of Steiner length\n")
        for kind in ("signal", "clock"):
            resistance, capacitance = fitted[kind]
            stream.write(f"set_wire_rc -{kind} -resistance {resistance:.4e} -capacitance {capacitance:.4e}\n")
    print(f"wire_rc: wrote {args.output}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
