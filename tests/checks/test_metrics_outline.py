# Bad inputs for the outline measurement

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metrics_test import RESULTS, BadInputTest  # noqa: E402

# Move one stream pin from the west edge to the east edge
MOVE_PIN = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
pin = block.findBTerm("s_axis_tvalid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBox.destroy(box)
odb.dbBox_create(pin, layer, die.xMax() - height, box.yMin(), die.xMax(), box.yMin() + width)
odb.write_db(database, sys.argv[2])
"""

# Add a ninth SRAM macro, unplaced, to the floorplan
ADD_MACRO = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
odb.dbInst_create(block, macro.getMaster(), "extra_sram")
odb.write_db(database, sys.argv[2])
"""

test = BadInputTest("test_metrics_outline")
floorplan = os.path.join(RESULTS, "2_floorplan.odb")
placed = sys.argv[1] if len(sys.argv) > 1 else os.path.join(RESULTS, "3_place.odb")

# Missing database
test.expect_fail("missing database", "outline.py", [test.path("none.odb")], "no database")

if test.require(floorplan, placed):
    # Ninth macro in the floorplan: about 4.5% more of the core in use
    crowded = test.path("ninth_macro.odb")
    if test.openroad(ADD_MACRO, floorplan, crowded):
        test.expect_fail("ninth macro in the floorplan", "outline.py", [crowded, placed], "utilization")
    else:
        test.item("ninth macro in the floorplan", False, "could not write the changed database")

    # Stream pin on the east edge
    moved = test.path("moved_pin.odb")
    if test.openroad(MOVE_PIN, placed, moved):
        test.expect_fail("stream pin on the east edge", "outline.py", [floorplan, moved], "wrong edge")
    else:
        test.item("stream pin on the east edge", False, "could not write the changed database")

test.finish()
