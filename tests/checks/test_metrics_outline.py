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

test = BadInputTest("test_metrics_outline")
floorplan = os.path.join(RESULTS, "2_floorplan.odb")
placed = os.path.join(RESULTS, "3_place.odb")

# Missing database
test.expect_fail("missing database", "outline.py", [test.path("none.odb")], "no database")

if test.require(floorplan, placed):
    # Placed database given as the floorplan: buffers push utilization past 46%
    test.expect_fail("placed database as the floorplan", "outline.py", [placed, placed], "utilization")

    # Stream pin on the east edge
    moved = test.path("moved_pin.odb")
    if test.openroad(MOVE_PIN, placed, moved):
        test.expect_fail("stream pin on the east edge", "outline.py", [floorplan, moved], "wrong edge")
    else:
        test.item("stream pin on the east edge", False, "could not write the changed database")

test.finish()
