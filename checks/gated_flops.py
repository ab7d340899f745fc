# Share of flip-flops behind a clock gate

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metric  # noqa: E402

TARGET_PCT = 90.0
FLOP = re.compile(r"__(sdf|sedf|edf|df)[a-z]*_\d+$")
GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)_\d+$")
CLOCK_PINS = ("CLK", "CLK_N")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEFS = [
    f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    f"{FLOW_HOME}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

# OpenROAD frees a block whose session objects go out of scope
sessions = []

measurement = metric.Measurement("gated_flops", "%", f"at least {TARGET_PCT}% of flip-flops behind a clock gate")


def read_design(path, top):
    import odb
    from openroad import Design, Tech
    if not os.path.isfile(path):
        raise metric.Miss(f"no design {path}")
    if path.endswith(".odb"):
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        block = database.getChip().getBlock() if database.getChip() else None
    else:
        for lef in LEFS:
            if not os.path.isfile(lef):
                raise metric.Miss(f"no LEF {lef}")
        tech = Tech()
        design = Design(tech)
        for lef in LEFS:
            design.evalTclString(f"read_lef {{{lef}}}")
        design.evalTclString("suppress_message ORD 2011")
        design.evalTclString(f"read_verilog {{{path}}}")
        design.evalTclString(f"link_design {top}")
        block = design.getBlock()
        sessions.append((tech, design))
    if block is None:
        raise metric.Miss(f"{path} holds no block")
    return block


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def gate_enabled(inst):
    """False when the gate's enable is a constant, so the gate never stops its clock."""
    pin = inst.findITerm("GATE")
    net = pin.getNet() if pin else None
    if net is None:
        return False
    if net.getBTerms():
        return True
    source = driver(net)
    if source is None:
        return False
    return "__conb_" not in source.getInst().getMaster().getName()


def trace(iterm):
    """Follow a clock pin back to its port: (port, gates passed, tied gates passed, stop reason)."""
    gates = 0
    tied = 0
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return None, gates, tied, "unconnected clock pin"
        if net.getBTerms():
            return net.getBTerms()[0].getName(), gates, tied, ""
        source = driver(net)
        if source is None:
            return None, gates, tied, f"net {net.getName()} has no single driver"
        inst = source.getInst()
        master = inst.getMaster().getName()
        if GATE.search(master):
            if gate_enabled(inst):
                gates += 1
            else:
                tied += 1
            iterm = inst.findITerm("CLK")
        elif BUFFER.search(master):
            iterm = inst.findITerm("A")
        else:
            return None, gates, tied, f"clock passes {master.replace('sky130_fd_sc_hd__', '')}"
        if iterm is None:
            return None, gates, tied, f"no input pin on {master}"
    return None, gates, tied, "clock path longer than 200 cells"


def body(arguments):
    measurement.note(f"reading {arguments.design}")
    block = read_design(arguments.design, arguments.top)
    flops = [inst for inst in block.getInsts() if FLOP.search(inst.getMaster().getName())]
    if not flops:
        raise metric.Miss("no flip-flops in the design")
    measurement.note(f"{len(flops)} flip-flops, tracing their clock pins")

    per_port = {}
    unreached = {}
    gated = 0
    tied_only = 0
    for inst in flops:
        pins = [inst.findITerm(name) for name in CLOCK_PINS if inst.findITerm(name) is not None]
        if len(pins) != 1:
            raise metric.Miss(f"{inst.getName()} ({inst.getMaster().getName()}) has no single clock pin")
        port, gates, tied, reason = trace(pins[0])
        if port is None:
            unreached[reason] = unreached.get(reason, 0) + 1
            continue
        counts = per_port.setdefault(port, {"flops": 0, "gated": 0})
        counts["flops"] += 1
        if gates:
            counts["gated"] += 1
            gated += 1
        elif tied:
            tied_only += 1

    for port, counts in sorted(per_port.items()):
        share = 100.0 * counts["gated"] / counts["flops"]
        measurement.note(f"{port}: {counts['gated']} of {counts['flops']} flip-flops gated ({share:.1f}%)")
    for reason, count in sorted(unreached.items()):
        measurement.note(f"{count} flip-flops not traced to a port: {reason}")
    if tied_only:
        measurement.note(f"{tied_only} flip-flops pass only gates whose enable is a constant")

    share = 100.0 * gated / len(flops)
    measurement.details.update({
        "flops": len(flops),
        "gated": gated,
        "behind_constant_gates_only": tied_only,
        "not_traced": unreached,
        "per_port": per_port,
    })
    figure = f"{share:.1f}%"
    measurement.note(f"{gated} of {len(flops)} flip-flops behind a clock gate")
    measurement.finish(share >= TARGET_PCT, figure, f"below {TARGET_PCT}%")


measurement_parser = metric.parser_for("Count the flip-flops whose clock passes a clock gate.")
measurement_parser.add_argument("design", help="database (.odb) or netlist (.v)")
measurement_parser.add_argument("--top", default="pangani_prd", help="top module of a netlist")

if __name__ == "__main__":
    metric.relaunch_in_openroad(measurement, 900)
    metric.run(measurement, measurement_parser, body)
