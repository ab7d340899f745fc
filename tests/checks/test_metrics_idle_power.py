# Bad inputs for the idle power measurement

import argparse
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

# Move every gated flip-flop onto the clock ahead of its gates. A multiplexer
# for each gate on the way, selected by that gate's enable, feeds the flip-flop
# its own output while the gate would be closed, so the function is kept but
# the clock of every such flip-flop runs between occasions.
BYPASS_GATES = """
import re
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
multiplexer = database.findMaster("sky130_fd_sc_hd__mux2_1")
either = database.findMaster("sky130_fd_sc_hd__or2_1")
if multiplexer is None or either is None:
    sys.exit("no mux2_1 or or2_1 master")

def driver(net):
    for pin in net.getITerms() if net is not None else []:
        if pin.isOutputSignal():
            return pin
    return None

def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net

def new_cell(master, name, near):
    cell = odb.dbInst_create(block, master, name)
    cell.setLocation(*near.getLocation())
    cell.setPlacementStatus("PLACED")
    return cell

# Enable of each gate, with SCE ORed in for a scan gate
enables = {}
def enable_of(gate):
    if gate.getName() in enables:
        return enables[gate.getName()]
    net = gate.findITerm("GATE").getNet()
    scan = gate.findITerm("SCE")
    if scan is not None and scan.getNet() is not None:
        both = new_cell(either, f"bypass_or_{len(enables)}", gate)
        both.findITerm("A").connect(net)
        both.findITerm("B").connect(scan.getNet())
        net = new_net(f"bypass_enable_{len(enables)}")
        both.findITerm("X").connect(net)
    enables[gate.getName()] = net
    return net

# Walk each flip-flop up through buffers to its gate, one gate at a time
flops = [cell for cell in block.getInsts() if re.match(r"sky130_fd_sc_hd__s?df", cell.getMaster().getName())]
moved = set()
added = 0
for flop in flops:
    clock = flop.findITerm("CLK")
    while True:
        source = driver(clock.getNet())
        while source is not None and re.match(r"sky130_fd_sc_hd__(clk)?buf_", source.getInst().getMaster().getName()):
            source = driver(source.getInst().findITerm("A").getNet())
        if source is None or "dlclkp" not in source.getInst().getMaster().getName():
            break
        gate = source.getInst()
        output = flop.findITerm("Q")
        if output.getNet() is None:
            output.connect(new_net(f"bypass_q_{added}"))
        data = flop.findITerm("D")
        choice = new_cell(multiplexer, f"bypass_mux_{added}", flop)
        choice.findITerm("A1").connect(data.getNet())
        choice.findITerm("A0").connect(output.getNet())
        choice.findITerm("S").connect(enable_of(gate))
        selected = new_net(f"bypass_d_{added}")
        choice.findITerm("X").connect(selected)
        data.disconnect()
        data.connect(selected)
        clock.disconnect()
        clock.connect(gate.findITerm("CLK").getNet())
        moved.add(flop.getName())
        added += 1
print(f"moved {len(moved)} of {len(flops)} flip-flops ahead of {len(enables)} clock gates, {added} multiplexers")
if not moved:
    sys.exit("no gated flip-flop")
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


parser = argparse.ArgumentParser(description="Show the idle power measurement failing on bad inputs.")
parser.add_argument("database", nargs="?", default=os.path.join(RESULTS, "6_final.odb"))
parser.add_argument("--quick", action="store_true", help="leave out the gate-level measurements")
parser.add_argument("--threads", default="4", help="threads of each gate-level measurement")
arguments = parser.parse_args()
final = arguments.database
quick = arguments.quick

test = BadInputTest("test_metrics_idle_power")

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

    if quick:
        print("test_metrics_idle_power: short busy window, gated clocks running, gates held open: not run (--quick)",
              flush=True)
    else:
        bypassed = test.path("bypass_gates.odb")
        if test.openroad(BYPASS_GATES, final, bypassed):
            # Busy window from the last summary to the idle window, which holds no summary
            config = test.path("short_window.toml")
            with open(config, "w") as handle:
                handle.write('[power]\nworkload = "test=workload"\nfrom_ns = "busy_end_ns"\nto_ns = "idle_start_ns"\n')
            test.expect_fail("busy window without the summaries", "idle_power.py",
                             [bypassed, "--config", config, "--threads", arguments.threads,
                              "--work", test.path("bypass_gates")], "summaries of the workload", timeout_s=3600)

            # Gated flip-flops clocked between occasions; this runs the whole measurement
            test.expect_fail("gated flip-flops clocked while idle", "idle_power.py",
                             [bypassed, "--threads", arguments.threads, "--work", test.path("bypass_gates")],
                             "above 15", timeout_s=3 * 3600)
        else:
            test.item("gated flip-flops clocked while idle", False, "could not write the changed database")

        # Every unit clock gate held open
        opened = test.path("open_gates.odb")
        if test.openroad(OPEN_GATES, final, opened):
            test.expect_fail("unit clock gates held open", "idle_power.py",
                             [opened, "--threads", arguments.threads, "--work", test.path("open_gates")],
                             "above 15", timeout_s=3 * 3600)
        else:
            test.item("unit clock gates held open", False, "could not write the changed database")

test.finish()
