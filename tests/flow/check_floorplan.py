# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys

import odb

# The specification's targets
UTILIZATION_PCT = 45.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RANGE = (1.0, 1.5)
SPEC_PIN_EDGES = {
    "s_axis_tdata[0]": "west",
    "s_axis_tready": "west",
    "rpt_data[0]": "east",
    "rpt_ready": "east",
    "reg_rdata[0]": "east",
    "reg_req": "east",
    "clk_stream": "west",
    "clk_reg": "east",
    "clk_core": "south",
    "scan_en": "south",
}
MACRO_ROWS = {
    "north": ("MX", ["input_buffer.banks[0].", "input_buffer.banks[1].",
                     "input_buffer.banks[2].", "kernel_store."]),
    "south": ("R0", ["root_store.banks[0].", "root_store.banks[1].",
                     "accumulator.pdp0.", "accumulator.pdp1."]),
}
MACRO_SPACING_UM = 60.0
MACRO_EDGE_UM = 40.0
HALO_UM = 10.0
SPACING_TOLERANCE_UM = 7.0
CHAINS = 8
SIGNAL_LAYERS = ("met1", "met5")
GRID_LAYERS = ("met4", "met5")

passed = 0
failed = 0


def item(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def read_settings(path):
    # Follow the stage files that the flow settings include from their own folder
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as handle:
        for line in handle:
            included = re.match(r"\s*include\s+\$\(PRD_FLOW_DIR\)/(\S+)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(folder, included.group(1))))
                continue
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_edge(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins:
        return None
    box = pins[0].getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    return min(distances, key=distances.get)


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.isFiller():
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def check_floorplan(floorplan, settings):
    print("check_floorplan: floorplan", flush=True)
    target = float(settings.get("PRD_UTILIZATION", "nan"))
    item("utilization setting", target == UTILIZATION_PCT, f"{target}% against {UTILIZATION_PCT}%")
    measured = utilization(floorplan)
    item("utilization at the floorplan", abs(measured - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
         f"{measured:.1f}% of the core in cells, taps and macros")
    core = floorplan.getCoreArea()
    aspect = core.dx() / core.dy()
    item("aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
         f"width to height {aspect:.3f}, core {microns(floorplan, core.dx()):.1f} x "
         f"{microns(floorplan, core.dy()):.1f} um")


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[plain(inst.getName())] = inst
    return macros


def check_macros(block, settings):
    print("check_floorplan: macros", flush=True)
    macros = find_macros(block)
    core = block.getCoreArea()
    item("macro count", len(macros) == 8, f"{len(macros)} SRAM macros")
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    item("halo setting", all(abs(value - HALO_UM) < 1e-6 for value in halo), f"{halo} um")
    for row, (orientation, prefixes) in MACRO_ROWS.items():
        placed = []
        for prefix in prefixes:
            found = [inst for name, inst in macros.items() if name.startswith(prefix)]
            if len(found) != 1:
                item(f"macro {prefix}", False, f"{len(found)} instances match")
                continue
            inst = found[0]
            placed.append(inst)
            item(f"macro {prefix} orientation", inst.getOrient() == orientation,
                 f"{inst.getOrient()} in the {row} row")
            item(f"macro {prefix} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                 inst.getPlacementStatus())
        boxes = [inst.getBBox() for inst in placed]
        for west, east in zip(boxes, boxes[1:]):
            gap = microns(block, east.xMin() - west.xMax())
            item(f"{row} row spacing", abs(gap - MACRO_SPACING_UM) <= SPACING_TOLERANCE_UM and
                 west.yMin() == east.yMin(), f"{gap:.2f} um")
        if boxes:
            west_edge = microns(block, boxes[0].xMin() - core.xMin())
            if row == "north":
                outer = microns(block, core.yMax() - boxes[0].yMax())
            else:
                outer = microns(block, boxes[0].yMin() - core.yMin())
            for label, distance in (("west", west_edge), (row, outer)):
                item(f"{row} row to the {label} core edge",
                     abs(distance - MACRO_EDGE_UM) <= SPACING_TOLERANCE_UM, f"{distance:.2f} um")


def check_keepouts(block, legalized):
    print("check_floorplan: keep-outs", flush=True)
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    grown = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            grown.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    def inside(box):
        return any(box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()
                   for x1, y1, x2, y2 in grown)

    rows = [row for row in block.getRows() if inside(row.getBBox())]
    item("no row inside a macro halo", not rows, f"{len(rows)} rows")
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced() and inside(inst.getBBox())]
    if legalized:
        names = [inst.getName() for inst in cells]
        item("no cell inside a macro halo", not names, f"{len(names)} cells" + (f", first {names[0]}" if names else ""))
    else:
        # Before legalization a cell may still lie in a halo, and detailed placement
        # will move it onto a row. Only a fixed cell there would stay.
        names = [inst.getName() for inst in cells if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")]
        item("no fixed cell inside a macro halo", not names, f"{len(names)} cells" + (f", first {names[0]}" if names else ""))
        print(f"check_floorplan: {len(cells) - len(names)} movable cells in a halo before detailed placement",
              flush=True)
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    item("soft blockages over the macro channels", len(soft) >= 14, f"{len(soft)} blockages")


def check_pins(block, settings):
    print("check_floorplan: pins", flush=True)
    sides = {}
    for edge in ("west", "east", "south"):
        for pattern in settings.get(f"PRD_PINS_{edge.upper()}", "").split():
            sides[pattern] = edge
    for name, edge in SPEC_PIN_EDGES.items():
        setting = [side for pattern, side in sides.items() if fnmatch.fnmatchcase(name, pattern)]
        item(f"setting for {name}", setting == [edge], f"{setting} against the specification's {edge}")
    wrong = []
    unplaced = []
    unlisted = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for pattern, side in sides.items() if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
        if len(wanted) != 1:
            unlisted.append(name)
            continue
        edge = pin_edge(block, bterm)
        if edge is None:
            unplaced.append(name)
        elif edge != wanted[0]:
            wrong.append(f"{name} on {edge}, set {wanted[0]}")
    item("every port has one edge setting", not unlisted, ", ".join(unlisted[:5]))
    item("every port is placed", not unplaced, ", ".join(unplaced[:5]))
    item("pins on their edges", not wrong, "; ".join(wrong[:5]) if wrong else "all ports")
    clock = block.findBTerm("clk_core")
    gap = None
    macros = find_macros(block)
    left = [inst for name, inst in macros.items() if name.startswith("root_store.banks[1].")]
    right = [inst for name, inst in macros.items() if name.startswith("accumulator.pdp0.")]
    if clock and clock.getBPins() and left and right:
        x = clock.getBPins()[0].getBBox().xCenter()
        gap = left[0].getBBox().xMax() < x < right[0].getBBox().xMin()
    item("clk_core between RT1 and PDP0", bool(gap))


def clock_root(iterm):
    seen = 0
    while iterm is not None and seen < 100:
        seen += 1
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if "sdlclkp" in master:
            iterm = inst.findITerm("CLK")
        elif "buf" in master or "inv" in master:
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def is_buffer(inst):
    master = inst.getMaster().getName()
    return re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master) is not None


def sinks(net, depth=0):
    """The cell pins that a net reaches, through buffers."""
    found = []
    if net is None or depth > 20:
        return found
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            found += sinks(inst.findITerm("X").getNet(), depth + 1)
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        found.append(bterm)
    return found


def signal_source(net):
    """The flip-flop or port behind a net, through buffers."""
    for _ in range(100):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if "__sdf" in master or "__df" in master:
            return inst
        if is_buffer(inst):
            net = inst.findITerm("A").getNet()
            continue
        return None
    return None


def check_chains(block):
    print("check_floorplan: scan chains", flush=True)
    flops = [inst for inst in block.getInsts() if "__sdf" in inst.getMaster().getName()]
    plain_flops = [inst for inst in block.getInsts() if "__df" in inst.getMaster().getName()]
    item("every flip-flop is a scan flip-flop", not plain_flops and flops,
         f"{len(flops)} scan, {len(plain_flops)} plain")
    on_chain = {}
    for number in range(CHAINS):
        label = f"chain {number}"
        port = block.findBTerm(f"scan_in[{number}]")
        net = port.getNet() if port else None
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            reached = sinks(net)
            scan_inputs = [iterm for iterm in reached if isinstance(iterm, odb.dbITerm) and
                           iterm.getMTerm().getName() == "SCD" and "__sdf" in iterm.getInst().getMaster().getName()]
            ports = [bterm.getName() for bterm in reached if isinstance(bterm, odb.dbBTerm)]
            if ports:
                end = ports[0]
            if len(scan_inputs) != 1:
                break
            inst = scan_inputs[0].getInst()
            members.append(inst)
            net = inst.findITerm("Q").getNet()
        item(f"{label} reaches scan_out[{number}]", end == f"scan_out[{number}]" and bool(members),
             f"{len(members)} flip-flops, ends at {end}")
        roots = {clock_root(inst.findITerm("CLK")) for inst in members}
        item(f"{label} within one clock domain", len(roots) == 1, ", ".join(sorted(map(str, roots))))
        for inst in members:
            on_chain[inst.getName()] = on_chain.get(inst.getName(), 0) + 1
    missing = [inst.getName() for inst in flops if on_chain.get(inst.getName()) != 1]
    item("every scan flip-flop on exactly one chain", not missing, f"{len(missing)} not" if missing else "")

    # A synchronizer's first stage takes a foreign signal and feeds only its second
    # stage, so in the chain it must be followed by that stage and never end a chain
    first_stages = 0
    broken = []
    for inst in flops:
        source = signal_source(inst.findITerm("D").getNet())
        if not isinstance(source, odb.dbInst):
            continue
        domain = clock_root(inst.findITerm("CLK"))
        if clock_root(source.findITerm("CLK")) == domain:
            continue
        reached = sinks(inst.findITerm("Q").getNet())
        functional = [iterm for iterm in reached
                      if not isinstance(iterm, odb.dbITerm) or iterm.getMTerm().getName() != "SCD"]
        if len(functional) != 1 or not isinstance(functional[0], odb.dbITerm):
            continue
        stage = functional[0].getInst()
        if functional[0].getMTerm().getName() != "D" or clock_root(stage.findITerm("CLK")) != domain:
            continue
        first_stages += 1
        chained = [iterm.getInst().getName() for iterm in reached if iterm not in functional]
        if chained != [stage.getName()]:
            broken.append(f"{plain(inst.getName())} then {', '.join(map(plain, chained)) or 'scan_out'}")
    item("synchronizer first stages feed only their second stage in the chains", not broken,
         f"{first_stages} first stages" + (f"; {', '.join(broken[:5])}" if broken else ""))


def check_layers(block, settings):
    print("check_floorplan: layers", flush=True)
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    item("signal routing layers", layers == SIGNAL_LAYERS, f"{layers[0]} to {layers[1]}")
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                length = microns(block, max(wire.getDX(), wire.getDY()))
                if wire.isVia() or length < 10.0:
                    continue
                layer = wire.getTechLayer().getName()
                straps[layer] = straps.get(layer, 0) + 1
    item("power straps on met4 and met5", all(straps.get(layer) for layer in GRID_LAYERS),
         ", ".join(f"{layer} {count}" for layer, count in sorted(straps.items())))
    item("no power straps on met2 or met3", not straps.get("met2") and not straps.get("met3"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("config")
    parser.add_argument("placed", nargs="?")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    arguments = parser.parse_args()
    placed_path = arguments.placed or f"{arguments.results}/3_place.odb"
    stage = "global" if arguments.global_placement else "detailed"
    print(f"check_floorplan: {arguments.results} and {os.path.basename(placed_path)} ({stage} placement) "
          f"against {arguments.config}", flush=True)
    settings = read_settings(arguments.config)
    floorplan = read_block(f"{arguments.results}/2_floorplan.odb")
    check_floorplan(floorplan, settings)
    placed = read_block(placed_path)
    check_macros(placed, settings)
    check_keepouts(placed, not arguments.global_placement)
    check_pins(placed, settings)
    check_chains(placed)
    check_layers(placed, settings)
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"check_floorplan: crashed: {error!r}", flush=True)
    print(f"{passed} passed, {failed + 1} failed", flush=True)
    sys.exit(1)
