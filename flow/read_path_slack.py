#!/usr/bin/env python3
"""Setup slack of the read-to-lane stages and of the SRAM paths at ss."""

import argparse
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/{SRAM}_TT_1p8V_25C.lib"
SLOW_RULES = f"{PDK_ROOT}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"

# Macros on the read path, their read clock gates and their bank-select registers
READ_MACROS = r"(input_buffer\.banks\[\d\]|root_store\.banks\[\d\]|kernel_store)\.macro"
BANK_CONTROL = r"(input_buffer\.read_(bank\[\d\]|pending)|root_store\.read_(bank|pending)|kernel_store\.read_pending)_reg"
BANK_SELECT = r"(input_buffer|root_store|kernel_store)\.rd_data\[\d+\]_reg"
PRODUCTS = r"correlator\.product_(sum|carry)_(re|im)\[\d+\]_reg"
SUMS = r"correlator\.(high_(re|im)\[\d+\]|carry_(re|im))_reg"
BROADCAST = r"correlator\.sample_(i|q)\[\d+\]_reg"

# Each stage by the registers that launch and capture it. "cell" selects cells
# by full name, "pin" the pins of such cells by pin name.
STAGES = [
    (1, "read address and enable to the macros and bank-select control",
     [("cell", r"correlator\.(in|root|ker)_rd_(addr\[\d+\]|en)_reg", "")],
     [("pin", READ_MACROS + r"\.macro", r"addr1\[\d+\]|csb1"),
      ("pin", READ_MACROS + r"\.read_gate\.gate_cell", r"GATE"),
      ("cell", BANK_CONTROL, "")]),
    (2, "macro read data to the bank-select registers",
     [("cell", READ_MACROS + r"\.macro", ""), ("cell", BANK_CONTROL, "")],
     [("cell", BANK_SELECT, "")]),
    (3, "bank-select registers to the partial products",
     [("cell", BANK_SELECT, "")],
     [("cell", PRODUCTS, ""), ("cell", r"transform\.kernel_delay_3\[\d+\]_reg", "")]),
    (4, "partial products to the sums",
     [("cell", PRODUCTS, ""), ("cell", r"transform\.kernel_delay_3\[\d+\]_reg", "")],
     [("cell", SUMS, ""), ("cell", r"transform\.kernel_delay_4\[\d+\]_reg", "")]),
    (5, "sums to the broadcast register",
     [("cell", SUMS, ""), ("cell", r"transform\.kernel_delay_4\[\d+\]_reg", "")],
     [("cell", BROADCAST, ""), ("cell", r"transform\.kernel_delay_5_(i|q)\[\d+\]_reg", "")]),
    (6, "broadcast register to the lane inputs and the kernel window entry",
     [("cell", BROADCAST, ""), ("cell", r"transform\.kernel_delay_5_(i|q)\[\d+\]_reg", "")],
     [("cell", r"transform\.lanes\[\d+\]\.lane_unit\.multiplier_(i|q)\[\d+\]_reg", ""),
      ("cell", r"transform\.lanes\[0\]\.lane_unit\.kernel_out_(i|q)\[\d+\]_reg", "")]),
]

SESSION = r"""
proc prd_select {cells selectors} {
  set found {}
  foreach {kind cell_pattern pin_pattern} $selectors {
    foreach cell $cells {
      if {![regexp "^${cell_pattern}\$" [get_full_name $cell]]} continue
      if {$kind eq "cell"} {
        lappend found $cell
        continue
      }
      foreach pin [get_pins -of_objects $cell] {
        if {[regexp "^${pin_pattern}\$" [get_property $pin lib_pin_name]]} {
          lappend found $pin
        }
      }
    }
  }
  return $found
}

proc prd_worst {label from to} {
  set arguments [list -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $from]} { lappend arguments -from $from }
  if {[llength $to]} { lappend arguments -to $to }
  set worst ""
  foreach end [find_timing_paths {*}$arguments] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts "$label NOPATH"
    return ""
  }
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  puts [format "%s %.4f %s %s" $label [get_property $worst slack] [get_full_name $start] [get_full_name $end]]
  return [list [get_cells -of_objects $start] $start $end]
}
"""


def fail(text, record=None, json_path=None):
    if record is not None and json_path:
        record.update(verdict="FAIL", reason=text)
        write_json(json_path, record)
    print(f"FAIL read_path_slack {text}", flush=True)
    sys.exit(1)


def write_json(path, record):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")


def tcl_selectors(selectors):
    return " ".join("{%s} {%s} {%s}" % selector for selector in selectors)


def session_script(arguments):
    lines = [
        "suppress_message STA 1554",
        f"read_db {{{os.path.abspath(arguments.database)}}}",
        f"read_liberty {{{CELL_LIBERTY}}}",
        f"read_liberty {{{SRAM_LIBERTY}}}",
        # Count tree buffers, which clock tree synthesis names clkbuf_
        "set tree 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[string match clkbuf_* [$inst getName]]} { incr tree }",
        "}",
    ]
    if arguments.clocks == "auto":
        lines.append("set propagated [expr {$tree > 0}]")
    else:
        lines.append(f"set propagated {int(arguments.clocks == 'propagated')}")
    lines += [
        "set ::clock_tree_built $propagated",
        f"read_sdc {{{os.path.abspath(arguments.sdc)}}}",
        "if {$propagated} { set_propagated_clock [all_clocks] }",
        'puts "CLOCKS [expr {$propagated ? "propagated" : "ideal"}] $tree"',
    ]
    if arguments.spef:
        lines += [f"read_spef {{{os.path.abspath(arguments.spef)}}}", 'puts "PARASITICS spef"']
    else:
        lines += [
            "set routed 0",
            "foreach net [[ord::get_db_block] getNets] {",
            '  if {[$net getWire] ne "NULL"} { set routed 1; break }',
            "}",
            "if {$routed} {",
            "  define_process_corner -ext_model_index 0 X",
            f"  extract_parasitics -ext_model_file {{{SLOW_RULES}}}",
            f"  write_spef {{{os.path.abspath(os.path.join(arguments.work, 'extracted_slow.spef'))}}}",
            f"  read_spef {{{os.path.abspath(os.path.join(arguments.work, 'extracted_slow.spef'))}}}",
            '  puts "PARASITICS extracted"',
            "} else {",
            f"  source {{{FLOW_HOME}/platforms/sky130hd/setRC.tcl}}",
            "  estimate_parasitics -placement",
            '  puts "PARASITICS estimated"',
            "}",
        ]
    lines += [SESSION, "report_worst_slack -max", "set cells [get_cells *]"]

    # Each read-to-lane stage
    for number, _, launch, capture in STAGES:
        lines += [
            f"set from [prd_select $cells {{{tcl_selectors(launch)}}}]",
            f"set to [prd_select $cells {{{tcl_selectors(capture)}}}]",
            f'puts "COUNT {number} [llength $from] [llength $to]"',
            f"if {{[llength $from] && [llength $to]}} {{ prd_worst {{STAGE {number}}} $from $to }}",
        ]

    # Paths that start at a macro output or end at a macro input
    lines += [
        "set macros {}",
        "set inputs {}",
        "foreach cell $cells {",
        f"  if {{[get_property $cell ref_name] ne {{{SRAM}}}}} continue",
        "  lappend macros $cell",
        "  foreach pin [get_pins -of_objects $cell] {",
        '    if {[get_property $pin direction] eq "input" && ![regexp {^clk[01]$} [get_property $pin lib_pin_name]]} {',
        "      lappend inputs $pin",
        "    }",
        "  }",
        "}",
        'puts "COUNT SRAM [llength $macros] [llength $inputs]"',
        "set from_sram [prd_worst {SRAM from} $macros {}]",
        "set to_sram [prd_worst {SRAM to} {} $inputs]",
        # Path ends go stale at the next search, so report by the saved points
        'foreach {label points} [list from $from_sram to $to_sram] {',
        '  if {$points eq ""} continue',
        "  lassign $points cell start end",
        '  puts "REPORT $label BEGIN"',
        "  report_checks -from $cell -through $start -to $end -path_delay max -format full_clock_expanded -digits 4",
        '  puts "REPORT $label END"',
        "}",
        'puts "DONE"',
    ]
    return "\n".join(lines) + "\n"


def report_line(report, pattern):
    """The Delay column of the first report line whose description matches."""
    for line in report:
        words = line.split()
        if len(words) >= 3 and re.search(pattern, line):
            try:
                return float(words[0])
            except ValueError:
                return None
    return None


def parse(text):
    figures = {"stages": {}, "sram": {}}
    reports = {}
    current = None
    for line in text.splitlines():
        if line.startswith("REPORT "):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"unparsed line: {line}")
            current = words[1] if words[2] == "BEGIN" else None
            if current:
                reports[current] = []
            continue
        if current:
            reports[current].append(line)
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "CLOCKS":
            figures["clocks"] = words[1]
            figures["tree_buffers"] = int(words[2])
        elif words[0] == "PARASITICS":
            figures["parasitics"] = words[1]
        elif words[0] == "COUNT":
            if len(words) != 4:
                raise ValueError(f"unparsed line: {line}")
            key = words[1]
            target = figures["sram"] if key == "SRAM" else figures["stages"].setdefault(int(key), {})
            target.update(launch=int(words[2]), capture=int(words[3]))
        elif words[0] == "STAGE" or (words[0] == "SRAM" and len(words) > 1 and words[1] in ("from", "to")):
            key = words[1]
            target = figures["stages"].setdefault(int(key), {}) if words[0] == "STAGE" else \
                figures["sram"].setdefault(key, {})
            if words[2:] == ["NOPATH"]:
                target["slack_ns"] = None
            elif len(words) == 5:
                target.update(slack_ns=float(words[2]), startpoint=words[3], endpoint=words[4])
            else:
                raise ValueError(f"unparsed line: {line}")
    return figures, reports


def main():
    parser = argparse.ArgumentParser(description="Report the worst setup slack of each read-to-lane stage "
                                                 "and of the paths from and to the SRAM pins, at ss.")
    parser.add_argument("database", help="placed or final database")
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "func.sdc"))
    parser.add_argument("--spef", help="parasitics; without it a routed database is extracted with the "
                                       "slow rules, and a placed one estimated from placement")
    parser.add_argument("--clocks", choices=("auto", "ideal", "propagated"), default="auto",
                        help="auto: propagated when the database holds a clock tree")
    parser.add_argument("--json", help="figure file to write")
    parser.add_argument("--work", default="/tmp/read_path_slack", help="script and log folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the session")
    arguments = parser.parse_args()
    record = {"name": "read_path_slack", "database": arguments.database}

    for path in [arguments.database, arguments.sdc, CELL_LIBERTY, SRAM_LIBERTY] + \
            ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            fail(f"no file {path}", record, arguments.json)

    # Run the session
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(arguments.work, "read_path_slack.tcl")
    log_path = os.path.join(arguments.work, "read_path_slack.log")
    with open(script, "w") as handle:
        handle.write(session_script(arguments))
    print(f"read_path_slack: {arguments.database} at ss, log {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "2", script],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        fail("openroad is not on PATH", record, arguments.json)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {arguments.timeout} s", record, arguments.json)
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or "DONE" not in text.splitlines() or errors:
        fail(f"the session failed: {errors[0] if errors else 'status ' + str(result.returncode)}",
             record, arguments.json)

    # Read the figures
    try:
        figures, reports = parse(text)
    except ValueError as error:
        fail(str(error), record, arguments.json)
    record.update(figures)
    print(f"read_path_slack: clocks {figures.get('clocks')}, parasitics {figures.get('parasitics')}", flush=True)
    problems = []
    for number, title, _, _ in STAGES:
        stage = figures["stages"].get(number, {})
        if not stage.get("launch") or not stage.get("capture"):
            problems.append(f"stage {number} matched {stage.get('launch', 0)} launch and "
                            f"{stage.get('capture', 0)} capture objects")
            continue
        if stage.get("slack_ns") is None:
            problems.append(f"stage {number} has no constrained path")
            continue
        stage["title"] = title
        print(f"read_path_slack: stage {number} ({title}): {stage['launch']} launch, {stage['capture']} capture, "
              f"worst slack {stage['slack_ns']:+.3f} ns, {stage['startpoint']} to {stage['endpoint']}", flush=True)

    # The SRAM arcs on the worst paths, read from the path reports
    for side, arc in (("from", r"/dout[01]\[\d+\] \(" + SRAM), ("to", r"library setup time")):
        sram = figures["sram"].get(side, {})
        if sram.get("slack_ns") is None:
            problems.append(f"no constrained path {side} an SRAM pin")
            continue
        delay = report_line(reports.get(side, []), arc)
        if delay is None:
            problems.append(f"the report of the worst path {side} an SRAM pin has no SRAM arc")
            continue
        delay = abs(delay)
        sram["sram_arc_ns"] = delay
        what = "clock to output, derated" if side == "from" else "setup"
        print(f"read_path_slack: worst path {side} an SRAM pin: slack {sram['slack_ns']:+.3f} ns, "
              f"{sram['startpoint']} to {sram['endpoint']}, SRAM {what} {delay:.3f} ns", flush=True)
    if problems:
        fail("; ".join(problems), record, arguments.json)

    worst_stage = min(figures["stages"][number]["slack_ns"] for number, *_ in STAGES)
    margin = min(figures["sram"][side]["slack_ns"] for side in ("from", "to"))
    record.update(verdict="PASS", worst_stage_slack_ns=worst_stage, sram_margin_ns=margin)
    if margin >= 0:
        print(f"read_path_slack: an SRAM arc can be {margin:.3f} ns slower before its worst path fails", flush=True)
    else:
        print(f"read_path_slack: the worst SRAM path already fails by {-margin:.3f} ns", flush=True)
    if arguments.json:
        write_json(arguments.json, record)
    print(f"PASS read_path_slack {worst_stage:+.3f}/{margin:+.3f}ns", flush=True)


if __name__ == "__main__":
    main()
