# Bad inputs for the gated flip-flop measurement

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metrics_test import BadInputTest  # noqa: E402

# One flop behind a working gate, two behind a gate whose enable is tied high,
# one straight on the clock port: 25% gated
NETLIST = """module pangani_prd (clk_core, enable, d, q);
 input clk_core;
 input enable;
 input d;
 output [3:0] q;
 wire gated;
 wire tied_clock;
 wire one;
 sky130_fd_sc_hd__conb_1 tie (.HI(one));
 sky130_fd_sc_hd__sdlclkp_2 working_gate (.CLK(clk_core), .GATE(enable), .SCE(1'b0), .GCLK(gated));
 sky130_fd_sc_hd__sdlclkp_2 tied_gate (.CLK(clk_core), .GATE(one), .SCE(1'b0), .GCLK(tied_clock));
 sky130_fd_sc_hd__dfxtp_1 first (.CLK(gated), .D(d), .Q(q[0]));
 sky130_fd_sc_hd__dfxtp_1 second (.CLK(tied_clock), .D(d), .Q(q[1]));
 sky130_fd_sc_hd__dfxtp_1 third (.CLK(tied_clock), .D(d), .Q(q[2]));
 sky130_fd_sc_hd__dfxtp_1 fourth (.CLK(clk_core), .D(d), .Q(q[3]));
endmodule
"""

test = BadInputTest("test_metrics_gated_flops")

# Missing netlist
test.expect_fail("missing netlist", "gated_flops.py", [test.path("none.v")], "no design")

# A quarter of the flops gated
netlist = test.path("ungated.v")
with open(netlist, "w") as handle:
    handle.write(NETLIST)
output = test.expect_fail("one flop of four gated", "gated_flops.py", [netlist], "below 90")
test.item("tied gate not counted", any("pass only gates whose enable is a constant" in line for line in output))

test.finish()
