# Bad inputs for the idle power measurement

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "checks"))
from metrics_test import RESULTS, BadInputTest  # noqa: E402
import idle_power  # noqa: E402

# Tie the enable of every unit and SRAM clock gate high, so that no unit clock
# stops between occasions. Gates that synthesis added for registers with an
# enable stay as they are, because their registers have no hold path.
OPEN_GATES = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
high = None
for inst in block.getInsts():
    pin = inst.findITerm("HI") if "__conb_" in inst.getMaster().getName() else None
    if pin is not None and pin.getNet() is not None:
        high = pin.getNet()
        break
if high is None:
    sys.exit("no tie-high net")
opened = 0
for inst in block.getInsts():
    if "sdlclkp" in inst.getMaster().getName() and inst.getName().endswith("gate.gate_cell"):
        enable = inst.findITerm("GATE")
        enable.disconnect()
        enable.connect(high)
        opened += 1
print(f"opened {opened} clock gates")
odb.write_db(database, sys.argv[2])
"""

# Four flip-flops in a chain, behind a clock buffer, a clock gate and another buffer
FOUR_FLOPS = """
module four_flops (input clk, input d, input enable, output [3:0] q);
  wire clock_buffered;
  wire clock_gated;
  wire clock_leaf;
  wire low;
  wire high;
  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  sky130_fd_sc_hd__tapvpwrvgnd_1 tap ();
  sky130_fd_sc_hd__clkbuf_1 root_buffer (.A(clk), .X(clock_buffered));
  sky130_fd_sc_hd__sdlclkp_1 gate_cell (.CLK(clock_buffered), .GATE(enable), .SCE(low), .GCLK(clock_gated));
  sky130_fd_sc_hd__clkbuf_16 leaf_buffer (.A(clock_gated), .X(clock_leaf));
  sky130_fd_sc_hd__dfxtp_1 stage0 (.CLK(clk), .D(d), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 stage1 (.CLK(clock_buffered), .D(q[0]), .Q(q[1]));
  sky130_fd_sc_hd__sdfxtp_1 stage2 (.CLK(clock_gated), .D(q[1]), .SCD(low), .SCE(low), .Q(q[2]));
  sky130_fd_sc_hd__dfrtp_1 stage3 (.CLK(clock_leaf), .D(q[2]), .RESET_B(high), .Q(q[3]));
endmodule
"""

# Expect one stage per clock edge, and no move behind the closed gate
FOUR_FLOPS_BENCH = """
`timescale 1ns/1ps
module four_flops_bench;
  reg clk = 1'b0;
  reg d = 1'b0;
  reg enable = 1'b1;
  wire [3:0] q;
  reg [3:0] previous;
  reg [3:0] expected;
  reg d_previous;
  reg enable_previous;
  int errors = 0;
  four_flops dut (.clk(clk), .d(d), .enable(enable), .q(q));

  always #5 clk = ~clk;

  initial begin
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge clk);
      d = cycle[0] ^ cycle[2];
      enable = !(cycle inside {9, 10});
      previous = q;
      d_previous = d;
      enable_previous = enable;
      @(posedge clk);
      #1;
      expected = {enable_previous ? previous[2:1] : previous[3:2], previous[0], d_previous};
      if (cycle >= 4 && q !== expected) begin
        $display("FOUR cycle %0d: q %b, expected %b", cycle, q, expected);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("FOUR PASS");
    end else begin
      $display("FOUR FAIL");
    end
    $finish;
  end
endmodule
"""


def four_flops(test, label, edit=None):
    """Build the four flip-flops with the measurement's cell models and run them; True when the data shifts right."""
    work = test.path(label.replace(" ", "_"))
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "four_flops.v")
    bench = os.path.join(work, "four_flops_bench.sv")
    with open(netlist, "w") as handle:
        handle.write(FOUR_FLOPS)
    with open(bench, "w") as handle:
        handle.write(FOUR_FLOPS_BENCH)
    models = idle_power.cell_models(netlist, work)
    if edit:
        with open(models[0]) as handle:
            text = handle.read()
        with open(models[0], "w") as handle:
            handle.write(edit(text))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               "four_flops_bench", "--Mdir", os.path.join(work, "obj"), "-o", "four_flops", bench, netlist] + models
    print(f"{test.name}: {label}: building", flush=True)
    build = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if build.returncode != 0:
        print(build.stdout[-2000:], build.stderr[-2000:], flush=True)
        return None
    run = subprocess.run([os.path.join(work, "obj", "four_flops")], capture_output=True, text=True, timeout=60)
    lines = [line for line in run.stdout.splitlines() if line.startswith("FOUR")]
    for line in lines:
        print(f"{test.name}: {label}: {line}", flush=True)
    return lines[-1:] == ["FOUR PASS"]


test = BadInputTest("test_metrics_idle_power")
arguments = [argument for argument in sys.argv[1:] if argument != "--quick"]
final = arguments[0] if arguments else os.path.join(RESULTS, "6_final.odb")
quick = "--quick" in sys.argv[1:]

# Flip-flop models against a race on derived clocks
test.item("four flip-flops shift one stage per edge", four_flops(test, "four flops") is True)
blocking = four_flops(test, "four flops with blocking flip-flops", lambda text: re.sub(r"(\w+) <= ", r"\1 = ", text))
test.item("four flip-flops with blocking models race", blocking is False, "the check did not see the race")

# Netlist without parasitics
netlist = test.path("netlist.v")
with open(netlist, "w") as handle:
    handle.write("module pangani_prd ();\nendmodule\n")
test.expect_fail("netlist without SPEF", "idle_power.py", [netlist], "needs its SPEF")

# Netlist with a cell that has no model
unknown = test.path("unknown_cell.v")
with open(unknown, "w") as handle:
    handle.write("module pangani_prd (input a, output y);\n  vendor_buffer u1 (.A(a), .X(y));\nendmodule\n")
spef = test.path("unknown_cell.spef")
with open(spef, "w") as handle:
    handle.write("*SPEF \"IEEE 1481-1998\"\n")
test.expect_fail("cell without a model", "idle_power.py", [unknown, "--spef", spef, "--work", test.path("unknown")],
                 "no model for 1 cells")

if test.require(final):
    # Sign-off configuration without a power window
    config = test.path("no_window.toml")
    with open(config, "w") as handle:
        handle.write('[power]\nworkload = "test=workload"\n')
    test.expect_fail("configuration without a power window", "idle_power.py",
                     [final, "--config", config, "--work", test.path("config")], "no [power] window")

    # Every unit clock gate held open; this runs the whole gate-level measurement
    opened = test.path("open_gates.odb")
    if quick:
        print("test_metrics_idle_power: unit clock gates held open: not run (--quick)", flush=True)
    elif test.openroad(OPEN_GATES, final, opened):
        test.expect_fail("unit clock gates held open", "idle_power.py",
                         [opened, "--busy-ns", "30000", "--work", test.path("open_gates")], "above 15",
                         timeout_s=3600)
    else:
        test.item("unit clock gates held open", False, "could not write the changed database")

test.finish()
