# Outline, utilization and pin edges

import fnmatch
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metric  # noqa: E402

UTILIZATION_PCT = 45.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RANGE = (1.0, 1.5)
PIN_EDGES = [
    ("s_axis_*", "west"),
    ("clk_stream", "west"),
    ("rst_stream_n", "west"),
    ("rpt_*", "east"),
    ("reg_*", "east"),
    ("clk_reg", "east"),
    ("rst_reg_n", "east"),
    ("clk_core", "south"),
    ("rst_core_n", "south"),
    ("scan_en", "south"),
    ("test_mode", "south"),
    ("scan_in*", "south"),
    ("scan_out*", "south"),
]

measurement = metric.Measurement("outline", "%", f"utilization {UTILIZATION_PCT}% at the floorplan, "
                                 f"aspect {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")


def read_block(path):
    import odb
    if not os.path.isfile(path):
        raise metric.Miss(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise metric.Miss(f"{path} holds no block")
    return chip.getBlock()


def area_um2(block, dx, dy):
    return dx * dy / block.getDbUnitsPerMicron() ** 2


def used_area(block):
    """Cells, taps and macros, as the sign-off placement figure counts them."""
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        else:
            cells += size
    return area_um2(block, cells, 1), area_um2(block, macros, 1)


def outline(block, label):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise metric.Miss(f"{label} database has no core area")
    cells, macros = used_area(block)
    core_area = area_um2(block, core.dx(), core.dy())
    figures = {
        "die_width_um": die.dx() / units,
        "die_height_um": die.dy() / units,
        "die_area_mm2": area_um2(block, die.dx(), die.dy()) / 1e6,
        "core_width_um": core.dx() / units,
        "core_height_um": core.dy() / units,
        "core_area_mm2": core_area / 1e6,
        "cell_area_mm2": cells / 1e6,
        "macro_area_mm2": macros / 1e6,
        "utilization_pct": 100.0 * (cells + macros) / core_area,
        "die_aspect": die.dx() / die.dy(),
        "core_aspect": core.dx() / core.dy(),
        "margin_um": [(core.xMin() - die.xMin()) / units, (core.yMin() - die.yMin()) / units,
                      (die.xMax() - core.xMax()) / units, (die.yMax() - core.yMax()) / units],
    }
    measurement.note(f"{label}: die {figures['die_width_um']:.2f} x {figures['die_height_um']:.2f} um "
                     f"({figures['die_area_mm2']:.3f} mm2), core {figures['core_width_um']:.2f} x "
                     f"{figures['core_height_um']:.2f} um, cells {figures['cell_area_mm2']:.3f} mm2, "
                     f"macros {figures['macro_area_mm2']:.3f} mm2, utilization {figures['utilization_pct']:.2f}%")
    return figures


def rectangle(block):
    polygon = getattr(block, "getDieAreaPolygon", None)
    if polygon is None:
        return True
    points = polygon().getPoints()
    return len(points) in (4, 5)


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


def check_pins(block):
    wrong = []
    unplaced = []
    unlisted = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
        if len(wanted) != 1:
            unlisted.append(name)
            continue
        edge = pin_edge(block, bterm)
        if edge is None:
            unplaced.append(name)
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if edge != wanted[0]:
            wrong.append(f"{name} on the {edge} edge")
    measurement.note("ports per edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    problems = []
    if unlisted:
        problems.append(f"{len(unlisted)} ports without an edge in the specification ({', '.join(unlisted[:3])})")
    if unplaced:
        problems.append(f"{len(unplaced)} ports not placed ({', '.join(unplaced[:3])})")
    if wrong:
        problems.append(f"{len(wrong)} ports on the wrong edge ({', '.join(wrong[:3])})")
    if not counts:
        problems.append("no ports")
    return problems


def freeze_outline(floorplan):
    """The die that gives exactly the target utilization at the floorplan's aspect and margins."""
    used = (floorplan["cell_area_mm2"] + floorplan["macro_area_mm2"]) * 1e6
    core_area = used / (UTILIZATION_PCT / 100.0)
    aspect = floorplan["core_aspect"]
    width = math.sqrt(core_area * aspect)
    height = core_area / width
    west, south, east, north = floorplan["margin_um"]
    die_width = width + west + east
    die_height = height + south + north
    return {
        "core_width_um": round(width, 2),
        "core_height_um": round(height, 2),
        "die_width_um": round(die_width, 2),
        "die_height_um": round(die_height, 2),
        "die_area_mm2": round(die_width * die_height / 1e6, 4),
    }


def body(arguments):
    problems = []
    measurement.note(f"floorplan {arguments.floorplan}")
    floorplan_block = read_block(arguments.floorplan)
    floorplan = outline(floorplan_block, "floorplan")
    measurement.details["floorplan"] = floorplan
    utilization = floorplan["utilization_pct"]
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        problems.append(f"utilization {utilization:.2f}% at the floorplan, target {UTILIZATION_PCT}% "
                        f"within {UTILIZATION_TOLERANCE_PCT}")

    freeze = freeze_outline(floorplan)
    measurement.details["outline_at_target"] = freeze
    measurement.note(f"outline at {UTILIZATION_PCT}%: die {freeze['die_width_um']:.2f} x "
                     f"{freeze['die_height_um']:.2f} um, {freeze['die_area_mm2']:.3f} mm2")

    later_block = floorplan_block
    if arguments.later:
        measurement.note(f"later database {arguments.later}")
        later_block = read_block(arguments.later)
        later = outline(later_block, "later")
        measurement.details["later"] = later
        if later["die_width_um"] != floorplan["die_width_um"] or later["die_height_um"] != floorplan["die_height_um"]:
            problems.append("the later database has another die")

    for label, block in (("floorplan", floorplan_block), ("later", later_block)):
        if not rectangle(block):
            problems.append(f"{label} die is not a rectangle")
    aspect = floorplan["die_aspect"]
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        problems.append(f"aspect {aspect:.3f} outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    measurement.note("pin edges")
    problems += check_pins(later_block)

    figure = f"{utilization:.2f}%"
    if arguments.later:
        figure += f"/{measurement.details['later']['utilization_pct']:.2f}%"
    measurement.details["aspect"] = aspect
    measurement.finish(not problems, figure, "; ".join(problems))


measurement_parser = metric.parser_for("Measure the outline, utilization and pin edges of a placed block.")
measurement_parser.add_argument("floorplan", help="floorplan database (2_floorplan.odb)")
measurement_parser.add_argument("later", nargs="?", help="placed or final database, for pins and the final figure")

if __name__ == "__main__":
    metric.relaunch_in_openroad(measurement, 600)
    metric.run(measurement, measurement_parser, body)
