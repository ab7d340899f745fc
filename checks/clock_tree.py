# Insertion delay and skew of a built clock tree

import concurrent.futures
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metric  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{{}}.lib"
SRAM_LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
BUFFERED_SHARE = 0.5

measurement = metric.Measurement("clock_tree", "ns", "none beyond the sign-off clocks check; report only")

# Each register clock pin of the clock, with the arrival of the rising source edge
# and the cell that drives its net. Derates are reset, so the figures are the
# tree's own delays.
SINKS_TCL = r"""
report_worst_slack -max
report_clock_latency -clock {clock}
set clock [get_clocks {clock}]
set sinks 0
foreach pin [all_registers -clock_pins -clock $clock] {{
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {{![regexp {{__(sdf|sedf|edf|df)[a-z]*_[0-9]+$}} $master]}} continue
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  foreach edge {{rise fall}} {{
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {{$path eq "NULL" || $path eq ""}} continue
    if {{[regexp {{^\S+ \S+ [\^v](?:max|min) {clock} \^ \(clock prop\)}} [$path tag]]}} {{
      set arrival [$path arrival]
    }}
  }}
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set driver port
  if {{[llength $drivers] == 1}} {{
    set driver [get_property [get_cells -of_objects $drivers] ref_name]
  }}
  puts "SINK [get_full_name $pin] $arrival $driver"
  incr sinks
}}
puts "SINKS $sinks"
"""


def session_script(arguments, corner):
    lines = [
        "suppress_message STA 1554",
        f"read_db {{{os.path.abspath(arguments.database)}}}",
        f"read_liberty {{{CELL_LIBERTY.format(CORNERS[corner])}}}",
        f"read_liberty {{{SRAM_LIBERTY}}}",
        "set ::clock_tree_built 1",
        f"read_sdc {{{os.path.abspath(arguments.sdc)}}}",
        "set_propagated_clock [all_clocks]",
        "unset_timing_derate",
    ]
    if arguments.spef:
        lines.append(f"read_spef {{{os.path.abspath(arguments.spef)}}}")
    else:
        lines.append(f"source {{{FLOW_HOME}/platforms/sky130hd/setRC.tcl}}")
        lines.append("estimate_parasitics -placement")
    lines.append(SINKS_TCL.format(clock=arguments.clock))
    lines.append('puts "DONE"')
    return "\n".join(lines) + "\n"


def measure(arguments, corner):
    work = os.path.abspath(arguments.work)
    script = os.path.join(work, f"clock_tree_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(session_script(arguments, corner))
    log_path = os.path.join(work, f"clock_tree_{corner}.log")
    measurement.note(f"{corner} corner ({CORNERS[corner]}), log {log_path}")
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", script]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise metric.Miss(f"{corner} session timed out after {arguments.timeout} s")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or "DONE" not in text.splitlines():
        errors = [line for line in text.splitlines() if "Error" in line or "ERROR" in line]
        raise metric.Miss(f"{corner} session failed: {errors[0] if errors else 'status ' + str(result.returncode)}")

    arrivals = []
    drivers = {}
    unreached = 0
    count = None
    for line in text.splitlines():
        if line.startswith("SINK "):
            words = line.split()
            if len(words) == 4:
                arrivals.append(float(words[2]) * 1e9)
                driver = words[3]
            elif len(words) == 3:
                unreached += 1
                driver = words[2]
            else:
                raise metric.Miss(f"unparsed line in the {corner} session: {line}")
            drivers[driver] = drivers.get(driver, 0) + 1
        elif line.startswith("SINKS "):
            count = int(line.split()[1])
    if count is None or count != len(arrivals) + unreached:
        raise metric.Miss(f"{corner} session printed an incomplete sink list")
    if not arrivals:
        raise metric.Miss(f"no register clock pin of {arguments.clock} has an arrival at the {corner} corner")
    buffered = sum(number for cell, number in drivers.items() if re.search(r"__(clkbuf|buf|clkinv|inv)", cell))
    figures = {
        "sinks": count,
        "without_arrival": unreached,
        "min_ns": round(min(arrivals), 4),
        "mean_ns": round(statistics.fmean(arrivals), 4),
        "max_ns": round(max(arrivals), 4),
        "skew_ns": round(max(arrivals) - min(arrivals), 4),
        "buffered_share": round(buffered / count, 4),
        "drivers": dict(sorted(drivers.items(), key=lambda item: -item[1])[:8]),
    }
    measurement.note(f"{corner}: {count} register clock pins, insertion delay min {figures['min_ns']:.3f}, "
                     f"mean {figures['mean_ns']:.3f}, max {figures['max_ns']:.3f} ns, skew {figures['skew_ns']:.3f} ns, "
                     f"{100 * figures['buffered_share']:.0f}% driven by tree buffers")
    return figures


def body(arguments):
    for path in [arguments.database, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
        if not os.path.isfile(path):
            raise metric.Miss(f"no file {path}")
    os.makedirs(arguments.work, exist_ok=True)
    parasitics = f"SPEF {arguments.spef}" if arguments.spef else "parasitics estimated from placement"
    measurement.note(f"{arguments.clock} tree of {arguments.database}, {parasitics}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = {corner: pool.submit(measure, arguments, corner) for corner in CORNERS}
        results = {corner: job.result() for corner, job in jobs.items()}
    measurement.details.update(results)
    measurement.details["parasitics"] = parasitics

    # A sink net driven straight from the port or a clock gate means no tree was built
    if results["slow"]["buffered_share"] < BUFFERED_SHARE:
        raise metric.Miss(f"no clock tree: only {100 * results['slow']['buffered_share']:.0f}% of the "
                          f"{arguments.clock} sinks hang on tree buffers")
    slow = results["slow"]
    measurement.finish(True, f"{slow['max_ns']:.3f}/{slow['skew_ns']:.3f}ns")


measurement_parser = metric.parser_for("Report insertion delay and skew of a built clock tree.")
measurement_parser.add_argument("database", help="database after clock tree synthesis (4_cts.odb or later)")
measurement_parser.add_argument("sdc", help="functional constraints")
measurement_parser.add_argument("--spef", help="extracted parasitics; without it, placement estimates")
measurement_parser.add_argument("--clock", default="clk_core")
measurement_parser.add_argument("--work", default="/tmp/clock_tree", help="script and log folder")
measurement_parser.add_argument("--threads", type=int, default=2)
measurement_parser.add_argument("--timeout", type=int, default=1800, help="seconds for each corner")

if __name__ == "__main__":
    metric.run(measurement, measurement_parser, body)
