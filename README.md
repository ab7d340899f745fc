# Pangani-PRD

Pangani-PRD (`pangani_prd`) is the format 4 PRACH preamble detector of a four-antenna TDD small-cell
radio. For each PRACH occasion it takes the 139 preamble subcarriers of every antenna from an
AXI4-Stream port, correlates them with the spectra of up to three Zadoff-Chu roots, transforms each
product to the delay domain with a 139-point inverse DFT by Rader's method on five parallel
multiply-accumulate lanes, sums the power over the antennas and reports every cyclic-shift window
that holds a preamble. It is one flat block on sky130hd at 80 MHz with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed layout](runs/routed.png)

The picture is the final database of run 14, which run 15 repeated byte for byte (macros in grey, standard-cell density in blue, signal
pins in red).

**Status: signed off (SIGNOFF PASS, run 15).** Release 1.1 (commit 5077932, tag `release-1.1`, run 10) is the last
release; release 1.2 has not been cut. The figures below are from run 14 (`runs/14-request-after-reset.rst`),
the layout of commit f6d0381, and run 15 (`runs/15-reset-limit.rst`) repeated them at commit
db6f9a4. Run 14 was built from an empty `build/` at eight threads through the `skew` stage with
the flow of commit ad042ce, after which the `slew` stage of commit f6d0381 and `finish` ran on
that database. Run 15 built commit db6f9a4, which changes only documents and a comment, in one
`make finish` from an empty `build/`: every database from the floorplan to the final one is byte
for byte run 14's, and the GDS differs only in its dates. Both were signed off with `signoff run
signoff/pangani_prd.toml --record` (`runs/signoff.csv`, unchanged by run 15, and `runs/14/`,
`runs/15/`) and checked with `make checks`. Each sign-off run gave SIGNOFF PASS: 29 checks passed,
none failed or open, with DRC (0 violations) and LVS (10 of 10) among them, and the pending list
is empty. Every own check passed (`runs/15/own-checks.txt`).

Run 14 holds two changes of the register port's reset handling (`doc/design_review.rst`, DR-17).
The core's request synchronizer leaves a core reset in the seen state, and after a core reset the
core takes no request until it has seen, through a two-flop synchronizer, the register port's
view of the reset (`core_ready` low); until then it counts a high request as seen. The locked
bench's 64 short-reset trials (core resets of 2 to 73 ns around a read, a write or a configure
command) and its long-reset tests check that each access is executed once. The flow changed since run 12 in four places, the first three through run 14's
full build and the fourth on its database: the global-route repair aims at the 0.5 ns limit itself (it stalled with a 25% margin in
run 11; it now takes about a minute); the ECO estimates its new nets from placement before it
reads the extraction, lists its slow pins on the extracted wires before its repair, repairs again
after legalizing and gives weak drivers into the cells it changed the next drive; a `skew` stage
moves a late `clk_core` port register up its own clock path (`flow/port_skew.tcl`); and a `slew`
stage buffers, beside its driver, each net that the extraction of the routed layout puts above
0.49 ns (`flow/slew_fix.tcl`). Every signal pin stands at its release 1.0 position, read from
`flow/pins_release_1_0.csv`, so a chip floorplan made for release 1.0 fits (`doc/integration.rst`,
section Outline and pins).

Release 1.1 is commit 5077932 (tag `release-1.1`, run 10) and release 1.0 commit 1f496ce (tag
`release-1.0`, run 09). Run 11 rebuilt release 1.1 from a fresh clone with run 10's figures.
Release 1.1 redesigned the `clk_core` clock structure: each unit's enable is folded into the
enables of its registers, so every clock gate hangs directly off the tree; gates with many or
widely spread registers are copied by place, and the registers without a gate hang on delay cells
that match a gate's delay.

## Targets and results

Figures are from run 14 (L = 5, sign-off figures in `runs/signoff.csv`) unless the row says
otherwise; run 15 gave the same figures on the same layout at commit db6f9a4. Slacks are sign-off's, on extracted parasitics with 5% OCV. Figures on
paths from or to an SRAM pin rest on the macro's typical-only Liberty view with a 10% derate and
are estimates (`doc/rebanking.rst`).

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | func: WNS 0 (worst slack ss +2.258 ns, tt +4.152, ff +4.624; paths from SRAM outputs are estimates), TNS 0 | run 14 |
| Shift mode, setup | 20 MHz | WNS 0 (worst slack ss +7.455 ns, tt +9.911, ff +10.875), TNS 0 | run 14 |
| Hold | 50 ps uncertainty | func and shift alike: ss +0.474 ns, tt +0.200, ff +0.103 | run 14 |
| Clock tree | built; clock-pin slew 150 ps at tt | `clk_core` insertion 2.91 / 3.12 / 3.56 ns at ss (min, mean, max), 1.15 / 1.24 / 1.44 at ff; skew 0.65 at ss and 0.29 at ff ns; `clk_reg` skew 0.047 ns at ss; port-register skew 0.176 at ss for `clk_core` (limit 0.5) ns (sign-off `clocks`, 22 of 22 items) | run 14, `checks/clock_tree.py` |
| Electrical | 0.5 ns slew, Liberty limits | met: slew, capacitance and fanout at every corner in both modes, 19 of 19 items; worst slew 0.434 ns (an SRAM address pin, held to 0.5 ns by the SDC) | run 14 |
| DRC, LVS | clean | 0 DRC violations (kit deck, density not checked); LVS clean, 10 of 10 items (macros as black boxes) | run 14 |
| Routing | met1 to met5, grid met4 and met5 | 0 router violations, 0 antenna violations, no open or short | run 14 |
| Power | on the workload | 99.4 mW at tt: 44.7 in the macros (40 of it the per-macro estimate), 12.6 in the clock buffers and gates | run 14 |
| IR drop | 3% per rail | 0.58 mV (0.03%), fed over the met5 pins | run 14 |
| Idle power | standard cells at most 15% of busy | 7.3% (3.991 mW idle over 54.596 mW busy over the whole busy window, tt, extracted; the clock network takes 3.260 and 12.698 mW of them) | `checks/idle_power.py`, run 14 |
| Gated flip-flops | at least 90% | 97.0% (4,314 of 4,447) | `checks/gated_flops.py`, run 14 |
| Read-to-lane latency | at most six cycles | 6, measured by simulation | `checks/read_to_lane.py` |
| Scan | eight chains, flushed | 8 chains, 4,447 flip-flops, all flushed on the final netlist | `checks/scan_flush.py`, run 14 |
| Reset | no unknown control output | none in the RTL and the final netlist | `checks/reset_four_state.py`, run 14 |
| Instances | estimate 38,000 at L = 6; ceiling 76,000 | 52,556 at synthesis (L = 5), 65,176 in the final layout without fill, decap, taps and macros | run 14 |
| Utilization, aspect | 45%, 1 to 1.5 | 45.00% at the floorplan, 47.94% final; 1.25 | `checks/outline.py`, run 14 |
| Outline | rectangle, die 4.320 to 4.366 mm2 | die 2,331.7 x 1,871.4 um (4.364 mm2), core 2,311.5 x 1,849.6 um, as release 1.0 | run 14 |
| Pin edges | stream west; report and register port east | as specified; every pin at its release 1.0 position (171 of 171) | `checks/outline.py`, `flow/pin_map.py --compare`, run 14 |
| Worst occasion | 48,000 cycles | 46,658 cycles | bench `test=workload` |
| Last input to last report | 1.5 ms | 595,336 ns | bench `test=workload`, run 14 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all, 85% in control; the five survivors change no output (`doc/checks.rst`) | run 14 |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches, no exclusion | run 14 |
| Macros | at most ten; 512x32 withdrawn | eight 256x32 | flow |

## Clock tree against release 1.0

Measured on the final layouts with `checks/clock_tree.py` and `checks/idle_power.py`; hold
buffers are the cells that hold repair adds. The aims were set for release 1.1, not by the
specification.

| Figure | Release 1.0 (run 09) | Release 1.1 (run 10) | Run 12 | Run 14 | Aim |
|---|---|---|---|---|---|
| `clk_core` insertion at ss, min / mean / max | 3.93 / 5.09 / 5.76 ns | 2.91 / 3.10 / 3.57 ns | 2.85 / 3.16 / 3.65 ns | 2.91 / 3.12 / 3.56 ns | max at most 3.5 ns: missed by 0.06 ns |
| `clk_core` skew at ss / ff | 1.83 / 0.72 ns | 0.66 / 0.31 ns | 0.80 / 0.36 ns | 0.65 / 0.29 ns | at most 0.5 ns at ss: missed |
| `clk_reg` skew at ss / ff | 0.05 ns / not recorded | 0.88 / 0.32 ns | 0.052 / 0.026 ns | 0.047 / 0.021 ns | at most 0.2 ns at ss: met |
| Delay buffers (longest chain) | 223 (18) | 0 | 0 | 0 | no chain: met |
| Hold buffers at the tree stage / final | 831 / 855 | 391 / 396 | 323 / 340 | 325 / 337 | at most run 10's: met |
| Hold cells on the worst setup path at ss | six | none | not read | not read | none |
| Clock power over the busy window | 14.11 mW | 12.67 mW | 12.41 mW | 12.70 mW | below 14.11 mW: met |
| Worst setup at ss | +0.977 ns | +2.766 ns | +2.189 ns | +2.258 ns | above +2 ns: met |
| Idle ratio | 4.5% | 7.6% | 7.5% | 7.3% | at most 15% (specification) |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`, with the
review of the one-level clocking as DR-18 to DR-31), the bit-accurate model with its vectors, the
RTL, the self-checking bench (12 runs, locked), the transform unit test, constraints for `func`
and `shift`, the flow from synthesis to GDS with its own hooks (SRAM interface placement, the
clock structure of `flow/cts_pre.tcl`, clock-net slew repair and reports of `flow/clock_slew.tcl`
at the tree stage, at global route and before the ECO, the ECO stage on the routed database, the
port-register skew and slew stages after it), the project's own checks (`doc/checks.rst`), each
shown failing on a bad input, the memory rebank note (`doc/rebanking.rst`, one page), the
integration notes (`doc/integration.rst`), the hand-off views with their read-back (`make handoff-check`
on run 15's layout read all 11 views, `runs/15/handoff-readback.txt`), and releases 1.0 and 1.1. Every build holds the 171 signal pins at release 1.0's positions, and `make checks`
fails on any pin that moves. The register port executes each access once across a core reset, in
every trial of `test=reset_core` (DR-17). The global-route repair no longer stalls: run 14's
repair found 95 slew violations and took 62 s. The port-register skew of `clk_core` is within
its limit (sign-off `clocks`). The electrical limits are met at every corner in both modes: the ECO gives its new nets estimates, and the slew stage buffers the nets that the extraction of the routed layout puts near the limit.

Open against the specification:

- None. Every target of the specification is met in runs 14 and 15, and sign-off passed with an empty pending list.

Open, and not required by the specification:

- `clk_core` aims of release 1.1 (skew at most 0.5 ns and insertion at most 3.5 ns at ss): missed,
  at 0.647 and 3.560 ns in run 14 (0.662 and 3.569 in run 10). Run 10's ten trials and run 11's two found
  the trunk from the pin to the gates, about 2.3 ns at ss across the die, to be what limits the
  insertion; run 14's placement gave no new reason to try the tree again.
- Metal fill is off: the platform's stream-out maps no fill layer, and the sign-off checks no
  density. Fill and density are left to the chip.

Weaknesses: the Booth-row and carry-save functions are still repeated in three units (their
widths differ). A 0.5 ns slew limit on the whole design, needed for the SRAM pins, costs cell area.
The register port may acknowledge an access that the core executed just before a core reset
within three `clk_reg` edges of it, as the interface specification allows (DR-09, DR-17). A core
reset that falls within five `clk_reg` cycles after a core or register-port reset ends can have a
request executed twice; the interface specification (section Resets) forbids such a reset, and no
test drives one (DR-17). In the
draw of the current RTL, mutants 15, 32, 92, 99 and 111 survive; none changes an output
(`doc/checks.rst`, section Survivors of the current draw), and the locked bench cannot take a test
for them. Mutant 31 of the earlier draws was set aside by sign-off's analysis on this machine and
survived on a slower one (96.7%); `doc/checks.rst` (section Mutant 31) gives every run's figure
and the argument that it changes no output. The listed misses and known weaknesses of the own
checks are named in `doc/checks.rst`; the reset check cannot see an unknown in a flip-flop whose
gate or enable stays closed while the block is idle. The ECO reads the SPEF that the stage
extracts from the routed database just before it, and the slew stage the SPEF extracted from the
skew stage's database, so each must run on that same database. The slew stage repairs what the
extraction of its input shows; it does not extract its own output, which only the finish stage's
extraction and sign-off see. Capture-mode timing of `scan_en` to the clock gates is not signed
off (only `func` and `shift` are). The idle power check builds its simulator without two of
Verilator's optimizations, which crash on this netlist.

## Using the repository

The tools the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the sky130A kit with its SRAM macros.

The test command, which `.ci/run` calls:

    make ci

It runs the model tests, the transform unit test, the own checks' bad-input tests and
`signoff run --only lock,design,bench,coverage,mutants` beside the flow through global
placement, then the floorplan and scan check and `signoff run --early` on the globally placed
database. The flow gets three threads and the function checks the rest. At commit ad042ce, in a fresh
clone with an empty home folder and six CPUs (`make ci CI_CORES=6`), beside a full build on the
same machine, it took about 26 minutes; at commit db6f9a4, with seven CPUs (`make ci CI_CORES=7`)
beside the first 32 minutes of run 15's build, 32 minutes.

`make signoff` builds everything from a clean checkout to GDS (`synth`, `floorplan`, `gp`,
`place`, `cts`, `grt`, `route`, `eco`, `antenna`, `skew`, `slew`, `finish`), runs `signoff run
signoff/pangani_prd.toml` and then `make checks`, the project's own checks on the final layout
(the idle-power measurement over the whole busy window takes about 16 minutes), ending with the
comparison of every pin with release 1.0's, which fails on any pin that moved. `make handoff`
writes the GDS, LEF, Liberty and SPEF at each corner, the netlist and the SDC of each mode to
`build/handoff/`, `make handoff-check` reads each view back with the tool that takes it, and
`make pin-map` writes the pin tables of `doc/integration.rst` from the final layout, and `make
pin-compare` runs the pin comparison on its own. A stage runs
again only when the content of its inputs changes. `build/` holds every result and is never
committed. On eight threads of an otherwise idle build machine (15 cores), run 14 took 2 hours 54
minutes from synthesis to GDS through the skew stage (global placement 18 minutes, global routing
12, detailed routing 68, the ECO 24, antenna repair 19, the skew stage 22), the slew stage 16
minutes with its extraction and finish 3; its sign-off run took 36 minutes (DRC 2,130 s), beside
the own checks, which took about 31. Run 15 took 3 hours 16 minutes from synthesis to GDS in one
make run, with a CI run beside it for the first 32 minutes, and its sign-off run 37.

Layout: `rtl/` (one module per file), `tb/` (bench), `model/` (reference model and vector
generator), `tests/` (cases, model, unit, floorplan and own-check tests), `checks/` (own checks),
`constraints/` (SDC by mode), `flow/` (ORFS configuration, hooks and ECO), `signoff/`
(configuration and locked limits), `doc/`, `runs/` (run table and records).
