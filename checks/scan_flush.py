#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = sorted((ROOT / "rtl/models").glob("*.v"))
CLOCK_PORTS = ("clk_core", "clk_stream", "clk_reg")
CHAIN_COUNT = 8
HALF_PERIOD = 25
MARKER_RUN = 5
TAIL = 96

# Instances that carry no logic and only slow the simulator down
PHYSICAL_ONLY = re.compile(r"^\s*sky130_\w+__(tapvpwrvgnd|fill|decap)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf)")
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$")
MEMBER_LINE = re.compile(r"^\s+(\S+)\s*$")


class CheckError(Exception):
    pass


def log(message):
    print("scan: " + message, flush=True)


def read_chains(path):
    if not path.is_file():
        raise CheckError("chain report %s is missing" % path)
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = CHAIN_LINE.match(line)
        member = MEMBER_LINE.match(line)
        if header:
            chains.append({"number": int(header.group(1)), "port": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif member and chains:
            # The report spells names as Tcl does, with brackets escaped
            chains[-1]["flops"].append(member.group(1).replace("\\", ""))
        else:
            raise CheckError("%s line %d cannot be parsed: %r" % (path, number, line))

    numbers = sorted(chain["number"] for chain in chains)
    if numbers != list(range(CHAIN_COUNT)):
        raise CheckError("%s lists chains %s, expected 0 to %d once each" % (path, numbers, CHAIN_COUNT - 1))
    seen = {}
    for chain in chains:
        if chain["port"] not in CLOCK_PORTS:
            raise CheckError("chain %d is on unknown clock port %s" % (chain["number"], chain["port"]))
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            raise CheckError("chain %d states %d flip-flops but lists %d"
                             % (chain["number"], chain["length"], len(chain["flops"])))
        for name in chain["flops"]:
            if name in seen:
                raise CheckError("%s is on chains %d and %d" % (name, seen[name], chain["number"]))
            seen[name] = chain["number"]
    return sorted(chains, key=lambda chain: chain["number"])


def netlist_from_database(database, folder, timeout):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckError("openroad is not on PATH, so %s cannot be read" % database)
    script = folder / "write_netlist.tcl"
    target = folder / (database.stem + ".v")
    script.write_text("read_db {%s}\nwrite_verilog {%s}\n" % (database, target))
    run_step("write_netlist", [openroad, "-exit", "-no_splash", "-threads", "1", str(script)], folder, timeout)
    if not target.is_file():
        raise CheckError("openroad wrote no netlist, see %s" % (folder / "write_netlist.log"))
    return target


def prepare_netlist(source, target):
    if not source.is_file():
        raise CheckError("netlist %s is missing" % source)
    kept = []
    cells = {}
    dropped = 0
    with open(source) as handle:
        for line in handle:
            if PHYSICAL_ONLY.match(line):
                dropped += 1
                continue
            kept.append(line)
            instance = INSTANCE.match(line)
            if instance:
                name = instance.group(2)
                cells[name[1:] if name.startswith("\\") else name] = instance.group(1)
    text = "".join(kept)
    if not re.search(r"^\s*module\s+pangani_prd\b", text, re.M):
        raise CheckError("%s holds no module pangani_prd" % source)
    for port in ("scan_in", "scan_out"):
        if not re.search(r"\b(input|output)\s+\[7:0\]\s+%s\s*;" % port, text):
            raise CheckError("%s has no 8-bit port %s" % (source, port))
    target.write_text(text)
    return cells, dropped


def check_coverage(chains, cells):
    reported = set()
    for chain in chains:
        for name in chain["flops"]:
            cell = cells.get(name)
            if cell is None:
                raise CheckError("chain %d lists %s, which is not in the netlist" % (chain["number"], name))
            if not SCAN_FLOP.match(cell):
                raise CheckError("chain %d lists %s, a %s, which is no scan flip-flop"
                                 % (chain["number"], name, cell))
            reported.add(name)
    missing = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell) and name not in reported)
    if missing:
        raise CheckError("%d scan flip-flops are on no reported chain, first %s" % (len(missing), missing[0]))
    plain = sorted(name for name, cell in cells.items() if PLAIN_FLOP.match(cell))
    if plain:
        raise CheckError("%d flip-flops are not scan cells, first %s (%s)"
                         % (len(plain), plain[0], cells[plain[0]]))


def pattern(number, cycles):
    # Repeat 0011, with a run of ones placed by chain number so that swapped chains show
    bits = [(index >> 1) & 1 for index in range(cycles)]
    start = 8 + 8 * number
    for index in range(start, start + MARKER_RUN):
        bits[index] = 1
    bits[start + MARKER_RUN] = 0
    return bits


def first_marker(bits):
    run = 0
    for index, bit in enumerate(bits):
        run = run + 1 if bit == "1" else 0
        if run == MARKER_RUN:
            return index - MARKER_RUN + 1
    return None


def verilog_name(name):
    return "\\" + name + " "


def write_bench(folder, chains, phases):
    lines = ["// Generated by checks/scan_flush.py", "`timescale 1ns / 1ps", "",
             "module scan_flush_tb;", ""]
    lines += ["  reg %s = 1'b0;" % port for port in CLOCK_PORTS]
    lines += ["  reg [7:0] scan_in = 8'd0;", "  wire [7:0] scan_out;", "  reg [7:0] pattern [0:%d];"
              % (max(phase["cycles"] for phase in phases) - 1), "  integer trace;", "  integer cycle;", ""]
    lines += ["  pangani_prd dut (",
              "    .clk_core(clk_core), .rst_core_n(1'b1),",
              "    .clk_stream(clk_stream), .rst_stream_n(1'b1),",
              "    .clk_reg(clk_reg), .rst_reg_n(1'b1),",
              "    .s_axis_tvalid(1'b0), .s_axis_tready(), .s_axis_tdata(32'd0), .s_axis_tuser(2'd0),",
              "    .s_axis_tlast(1'b0),",
              "    .rpt_valid(), .rpt_ready(1'b0), .rpt_data(), .rpt_last(),",
              "    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(),",
              "    .reg_rdata(),",
              "    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
              "  );", ""]
    lines += ["  initial begin",
              "    trace = $fopen(\"trace.txt\", \"w\");", "",
              "    // Let the clock gate latches open while every clock is low",
              "    #100;"]
    for phase in phases:
        port = phase["port"]
        lines += ["",
                  "    // Shift the %s chains" % port,
                  "    $readmemb(\"%s\", pattern, 0, %d);" % (phase["patterns"].name, phase["cycles"] - 1),
                  "    $fdisplay(trace, \"PHASE %s %d\");" % (port, phase["cycles"]),
                  "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % phase["cycles"],
                  "      scan_in = pattern[cycle];",
                  "      #%d $fdisplay(trace, \"O %%0d %%b\", cycle, scan_out);" % (HALF_PERIOD - 5),
                  "      #5 %s = 1'b1;" % port,
                  "      #%d %s = 1'b0;" % (HALF_PERIOD, port),
                  "    end"]
        for chain in chains:
            if chain["port"] != port:
                continue
            for index, name in enumerate(chain["flops"]):
                lines.append("    $fdisplay(trace, \"F %d %d %%b\", dut.%s.Q);"
                             % (chain["number"], index, verilog_name(name)))
    lines += ["", "    $fdisplay(trace, \"END\");", "    $fclose(trace);", "    $finish;", "  end", "",
              "endmodule", ""]
    bench = folder / "scan_flush_tb.v"
    bench.write_text("\n".join(lines))
    return bench


def run_step(name, command, folder, timeout):
    # Run in a session of its own, so that a time-out also ends the tool's child processes
    logfile = folder / (name + ".log")
    started = time.time()
    with open(logfile, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError("%s could not start: %s" % (name, error))
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("%s did not finish within %d s, see %s" % (name, timeout, logfile))
    if status != 0:
        tail = logfile.read_text().strip().splitlines()[-3:]
        raise CheckError("%s exited with status %d, see %s: %s" % (name, status, logfile, " / ".join(tail)))
    return logfile, time.time() - started


def read_trace(path, chains):
    if not path.is_file():
        raise CheckError("the simulation wrote no trace")
    outputs = {}
    contents = {}
    port = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["PHASE"] and len(fields) == 3:
            port = fields[1]
            outputs[port] = []
        elif fields[:1] == ["O"] and len(fields) == 3 and port and len(fields[2]) == CHAIN_COUNT:
            if int(fields[1]) != len(outputs[port]):
                raise CheckError("trace line %d is out of order" % number)
            outputs[port].append(fields[2])
        elif fields[:1] == ["F"] and len(fields) == 4 and len(fields[3]) == 1:
            contents[(int(fields[1]), int(fields[2]))] = fields[3]
        elif fields == ["END"]:
            ended = True
        else:
            raise CheckError("trace line %d cannot be parsed: %r" % (number, line))
    if not ended:
        raise CheckError("the trace stops before its end, so the simulation did not complete")
    for chain in chains:
        if chain["port"] not in outputs:
            raise CheckError("the trace has no phase for %s" % chain["port"])
    return outputs, contents


def check_chain(chain, phases, outputs, contents):
    number = chain["number"]
    length = chain["length"]
    phase = phases[chain["port"]]
    bits = [str(bit) for bit in phase["bits"][number]]
    seen = [word[CHAIN_COUNT - 1 - number] for word in outputs[chain["port"]]]
    problems = []

    # Measure the length from the marker's delay
    sent = first_marker(bits)
    received = first_marker(seen)
    measured = None
    if received is None:
        problems.append("the marker never reached scan_out[%d]" % number)
    else:
        measured = received - sent
    if measured is not None and measured != length:
        problems.append("the marker came out after %d shifts, the report states %d" % (measured, length))

    # Compare every shift once the chain is full
    wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != bits[cycle - length]]
    if wrong:
        problems.append("scan_out[%d] differs from the pattern in %d of %d shifts, first at shift %d "
                        "(%s for %s)" % (number, len(wrong), len(seen) - length, wrong[0] + 1,
                                         seen[wrong[0]], bits[wrong[0] - length]))

    # Compare each flip-flop with the bit that should rest in it
    last = len(seen) - 1
    for index, name in enumerate(chain["flops"]):
        value = contents.get((number, index))
        if value != bits[last - index]:
            problems.append("flip-flop %d (%s) is the first to hold a wrong bit (%s for %s)"
                            % (index, name, value, bits[last - index]))
            break

    # Chains of the other clocks must hold while this clock shifts
    for other, words in outputs.items():
        if other == chain["port"]:
            continue
        values = {word[CHAIN_COUNT - 1 - number] for word in words}
        if len(values) > 1:
            problems.append("scan_out[%d] moved while only %s was pulsed" % (number, other))
    return problems, measured


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a gate-level netlist")
    parser.add_argument("netlist", type=pathlib.Path, help="Verilog netlist, or an OpenROAD database")
    parser.add_argument("chains", type=pathlib.Path, help="chain report of the scan stitching step")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/sims/scan_flush")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for each tool")
    arguments = parser.parse_args()

    try:
        # Read the chain report
        chains = read_chains(arguments.chains)
        log("%d chains, %d flip-flops in %s" % (len(chains), sum(chain["length"] for chain in chains),
                                                arguments.chains))

        # Find the simulator and the cell models
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError("%s is not on PATH" % tool)
        models = [KIT / "primitives.v", KIT / "sky130_fd_sc_hd.v"] + SRAM_MODELS
        for model in models:
            if not model.is_file():
                raise CheckError("cell model %s is missing" % model)
        if not SRAM_MODELS:
            raise CheckError("no SRAM model in rtl/models")

        # Prepare the netlist
        folder = arguments.work.resolve()
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        source = arguments.netlist.resolve()
        if source.suffix == ".odb":
            if not source.is_file():
                raise CheckError("database %s is missing" % source)
            log("writing the netlist of %s" % source.name)
            source = netlist_from_database(source, folder, arguments.timeout)
        cells, dropped = prepare_netlist(source, folder / "netlist.v")
        log("%d cells in %s, %d physical-only cells left out" % (len(cells), source.name, dropped))
        check_coverage(chains, cells)
        log("every scan flip-flop of the netlist is on a reported chain")

        # Write one pattern file per clock port
        phases = {}
        for port in CLOCK_PORTS:
            members = [chain for chain in chains if chain["port"] == port]
            if not members:
                continue
            cycles = max(chain["length"] for chain in members) + TAIL
            bits = {chain["number"]: pattern(chain["number"], cycles) for chain in members}
            patterns = folder / ("pattern_%s.mem" % port)
            words = []
            for cycle in range(cycles):
                words.append("".join(str(bits[number][cycle]) if number in bits else "0"
                                     for number in reversed(range(CHAIN_COUNT))))
            patterns.write_text("\n".join(words) + "\n")
            phases[port] = {"port": port, "cycles": cycles, "bits": bits, "patterns": patterns}
        bench = write_bench(folder, chains, list(phases.values()))

        # Compile and run
        log("compiling with Icarus")
        _, seconds = run_step("compile", ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
                                          "-s", "scan_flush_tb", "-o", "scan_flush.vvp"]
                              + [str(model) for model in models] + ["netlist.v", bench.name],
                              folder, arguments.timeout)
        log("compiled in %.0f s, shifting %s" % (seconds, ", ".join(
            "%s for %d cycles" % (port, phase["cycles"]) for port, phase in phases.items())))
        _, seconds = run_step("simulate", ["vvp", "-n", "scan_flush.vvp"], folder, arguments.timeout)
        log("simulated in %.0f s" % seconds)

        # Check every chain
        outputs, contents = read_trace(folder / "trace.txt", chains)
        failures = []
        for chain in chains:
            problems, measured = check_chain(chain, phases, outputs, contents)
            if problems:
                for problem in problems:
                    log("chain %d on %s: %s" % (chain["number"], chain["port"], problem))
                failures.append(chain["number"])
            else:
                log("chain %d on %s: %d flip-flops, pattern returned after %d shifts"
                    % (chain["number"], chain["port"], chain["length"], measured))
        if failures:
            raise CheckError("%d of %d chains shift wrongly (%s)"
                             % (len(failures), len(chains), ", ".join(str(number) for number in failures)))
    except CheckError as error:
        print("FAIL scan flush: %s" % error, flush=True)
        return 1

    print("PASS scan flush: %d chains, %d flip-flops" % (len(chains), sum(chain["length"] for chain in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
