# Bad inputs for the clock tree measurement

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metrics_test import PROJECT, RESULTS, BadInputTest  # noqa: E402

test = BadInputTest("test_metrics_clock_tree")
sdc = os.path.join(PROJECT, "constraints/func.sdc")
placed = sys.argv[1] if len(sys.argv) > 1 else os.path.join(RESULTS, "3_place.odb")

# Missing SPEF
test.expect_fail("missing SPEF", "clock_tree.py",
                 [placed, sdc, "--spef", test.path("none.spef"), "--work", test.path("spef")], "no file")

# Placed database, before the tree is built
if test.require(placed):
    test.expect_fail("database without a tree", "clock_tree.py", [placed, sdc, "--work", test.path("placed")],
                     "no clock tree", timeout_s=1800)

test.finish()
