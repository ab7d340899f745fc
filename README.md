# Pangani-PRD

Pangani-PRD (`pangani_prd`) is the format 4 PRACH preamble detector of a four-antenna TDD small-cell
radio. For each PRACH occasion it takes the 139 preamble subcarriers of every antenna from an
AXI4-Stream port, correlates them with the spectra of up to three Zadoff-Chu roots, transforms each
product to the delay domain with a 139-point inverse DFT by Rader's method on five parallel
multiply-accumulate lanes, sums the power over the antennas and reports every cyclic-shift window
that holds a preamble. It is one flat block on sky130hd at 80 MHz with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed layout](runs/routed.png)

The picture is the final database of run 12 (macros in grey, standard-cell density in blue, signal
pins in red).

**Status: not signed off.** Release 1.1 (commit 5077932, tag `release-1.1`, run 10) remains the
signed-off release; release 1.2 has not been cut. Run 12 built the layout with release 1.0's pins
held (figures below are its own). Its sign-off run gave SIGNOFF FAIL on one check, `electrical`,
for one net that the ECO stage made: `wire27956`, a `clkbuf_1`, drives 126.7 fF over 790 um to
`place24008` with 2.34 ns of slew at ss, because the ECO's repair gave its new nets no parasitics
(`signoff/pending`, `runs/12-pins-held.rst`). The other 28 checks passed, DRC and LVS among them,
and every own check passed (`make checks`, pin comparison included). With the pending row, `signoff run
--only electrical` reports the check as open; a whole run was not repeated with it.

Run 12 (`runs/12-pins-held.rst`) built the layout of commit ac7fc75 from an empty `build/`. Every
signal pin now stands at its release 1.0 position, layer and size, read from
`flow/pins_release_1_0.csv` and fixed before placement, so a chip floorplan made for release 1.0
fits again (`doc/integration.rst`, section Outline and pins). Every stage estimates wires with a
model fitted to extracted wires (`flow/wire_rc.py`), and the tree stage repairs the nets it makes;
on the tree-stage database, pins over a slew or capacitance limit on global routes fell from 912
to 270 and the global-route repair from 2,852 s to 538 s. The 14 ungated `clk_reg` registers now
hang on a delay cell sized on the built tree, and `clk_reg` skew fell from 0.881 to 0.052 ns at
ss. The stall of run 11's build B in the global-route repair is found: with its 25% slew margin
the repair set a target that an `a2111oi_1` cannot reach into one buffer, and stacked repeaters
at one point without end. Commit cdf4325, after run 12's build, drops that margin; it is
shown on build B's database only (below, Closed and open).

Release 1.1 is commit 5077932 (tag `release-1.1`, run 10) and release 1.0 commit 1f496ce (tag
`release-1.0`, run 09). Run 11 rebuilt release 1.1 from a fresh clone with run 10's figures.

Release 1.1 redesigns the `clk_core` clock structure. The ten unit clock gates of the RTL are
gone: each unit's enable is folded into the enables of its registers (commit 5aaba05, for the
reasons in runs 07 and 09), so every clock gate hangs directly off the tree. Before the tree,
gates with many or widely spread registers are copied by place, and the registers without a gate
hang on delay cells that match a gate's delay, so the tree builder needs no delay buffers. The
ECO now runs once: it reroutes wires that the route stage left split on a pin at a gcell edge,
which was the cause of the router's stop on `zc_gen.last_4_reg/RESET_B` (DRT-1231).

## Targets and results

Figures are from run 12 (L = 5, sign-off figures in `runs/signoff.csv`) unless the row says
otherwise. Slacks are sign-off's, on extracted parasitics with 5% OCV. Figures on
paths from or to an SRAM pin rest on the macro's typical-only Liberty view with a 10% derate and
are estimates (`doc/rebanking.rst`).

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | func: WNS 0 (worst slack ss +2.189 ns, tt +4.446, ff +4.822; paths from SRAM outputs are estimates), TNS 0 | run 12 |
| Shift mode, setup | 20 MHz | WNS 0 (worst slack ss +7.071 ns, tt +9.724, ff +10.757), TNS 0 | run 12 |
| Hold | 50 ps uncertainty | func and shift alike: ss +0.294 ns, tt +0.133, ff +0.065 | run 12 |
| Clock tree | built; clock-pin slew 150 ps at tt | `clk_core` insertion 2.85 to 3.65 ns at ss (mean 3.16), 1.12 to 1.48 at ff; skew 0.80 and 0.36 ns; `clk_reg` skew 0.052 ns at ss | run 12, `checks/clock_tree.py` |
| Electrical | 0.5 ns slew, Liberty limits | **missed**: one net, 2.34 ns slew and 126.7 fF (limit 81.49) at ss (`signoff/pending`); every other pin within its limits | run 12 |
| DRC, LVS | clean | 0 DRC violations (kit deck, density not checked); LVS clean, 10 of 10 items (macros as black boxes) | run 12 |
| Routing | met1 to met5, grid met4 and met5 | 0 router violations, 0 antenna violations, no open or short | run 12 |
| Power | on the workload | 100.1 mW at tt: 44.7 in the macros (40 of it the per-macro estimate), 12.3 in the clock buffers and gates | run 12 |
| IR drop | 3% per rail | 0.58 mV (0.03%), fed over the met5 pins | run 12 |
| Idle power | standard cells at most 15% of busy | 7.5% (4.169 mW idle over 55.265 mW busy over the whole busy window, tt, extracted; the clock network takes 3.442 and 12.410 mW of them) | `checks/idle_power.py`, run 12 |
| Gated flip-flops | at least 90% | 97.1% | `checks/gated_flops.py`, run 12 |
| Read-to-lane latency | at most six cycles | 6, measured by simulation | `checks/read_to_lane.py` |
| Scan | eight chains, flushed | 8 chains, 4,444 flip-flops, all flushed on the final netlist | `checks/scan_flush.py`, run 12 |
| Reset | no unknown control output | none in the RTL and the final netlist | `checks/reset_four_state.py`, run 12 |
| Instances | estimate 38,000 at L = 6; ceiling 76,000 | 53,362 at synthesis (L = 5), 66,340 in the final layout without fill, decap, taps and macros | run 12 |
| Utilization, aspect | 45%, 1 to 1.5 | 45.00% at the floorplan, 48.20% final; 1.25 | `checks/outline.py`, run 12 |
| Outline | rectangle, die 4.320 to 4.366 mm2 | die 2,332.2 x 1,871.4 um (4.364 mm2), core 2,312.0 x 1,849.6 um, as release 1.0 | run 12 |
| Pin edges | stream west; report and register port east | as specified; every pin at its release 1.0 position (171 of 171) | `checks/outline.py`, `flow/pin_map.py --compare`, run 12 |
| Worst occasion | 48,000 cycles | 46,658 cycles | bench `test=workload` |
| Last input to last report | 1.5 ms | 595,336 ns | bench `test=workload`, run 12 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all, 85% in control; the five survivors change no output (`doc/checks.rst`) | run 12 |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches, no exclusion | run 12 |
| Macros | at most ten; 512x32 withdrawn | eight 256x32 | flow |

## Clock tree against release 1.0

Measured on the final layouts with `checks/clock_tree.py` and `checks/idle_power.py`; hold
buffers are the cells that hold repair adds. The aims were set for release 1.1, not by the
specification.

| Figure | Release 1.0 (run 09) | Release 1.1 (run 10) | Run 12 | Aim |
|---|---|---|---|---|
| `clk_core` insertion at ss, min / mean / max | 3.93 / 5.09 / 5.76 ns | 2.91 / 3.10 / 3.57 ns | 2.85 / 3.16 / 3.65 ns | max at most 3.5 ns: missed |
| `clk_core` skew at ss / ff | 1.83 / 0.72 ns | 0.66 / 0.31 ns | 0.80 / 0.36 ns | at most 0.5 ns at ss: missed |
| `clk_reg` skew at ss / ff | 0.05 ns / not recorded | 0.88 / 0.32 ns | 0.052 / 0.026 ns | at most 0.2 ns at ss: met |
| Delay buffers (longest chain) | 223 (18) | 0 | 0 | no chain: met |
| Hold buffers at the tree stage / final | 831 / 855 | 391 / 396 | 323 / 340 | at most run 10's: met |
| Hold cells on the worst setup path at ss | six | none | not read | none |
| Clock power over the busy window | 14.11 mW | 12.67 mW | 12.41 mW | below 14.11 mW: met |
| Worst setup at ss | +0.977 ns | +2.766 ns | +2.189 ns | above +2 ns: met |
| Idle ratio | 4.5% | 7.6% | 7.5% | at most 15% (specification) |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`, with the
review of the one-level clocking as DR-18 to DR-31), the bit-accurate model with its vectors, the
RTL, the self-checking bench (12 runs, locked), the transform unit test, constraints for `func`
and `shift`, the flow from synthesis to GDS with its own hooks (SRAM interface placement, the
clock structure of `flow/cts_pre.tcl`, clock-net slew repair and reports of `flow/clock_slew.tcl`
at the tree stage, at global route and before the ECO, the ECO stage on the routed database), the
project's own checks (`doc/checks.rst`), each shown failing on a bad input, the memory rebank note
(`doc/rebanking.rst`, one page), the integration notes (`doc/integration.rst`), the hand-off views
with their read-back, and releases 1.0 and 1.1. The DRT-1231 stop of the ECO is closed at its cause, and clock-net slew is
repaired at the tree stage and reported at every stage after it. Since run 12 every build holds
the 171 signal pins at release 1.0's positions, and `make checks` fails on any pin that moves;
`clk_reg` skew is 0.052 ns at ss.

Open against the specification:

- Electrical, run 12: one net over the slew and capacitance limits (2.34 ns, 126.7 fF at ss),
  made by the ECO's repair without parasitics for its new nets (`signoff/pending`,
  `runs/12-pins-held.rst`). Giving the ECO estimates for its new nets and repairing this net on
  the routed database is the next step; it was not tried in this session.

Open, and not required by the specification:

- Global-route repair stall: found and fixed at its cause in the flow (run 12,
  `runs/12-pins-held.rst`). With the 25% slew margin of the global-route repair, the target of
  0.375 ns at ss lay beyond what the weakest cells reach into a single buffer, and the repair
  stacked `clkbuf_1` repeaters at one point without end (net `_00461_`, driver `_85224_`, an
  `a2111oi_1`). Commit cdf4325 repairs to the 0.5 ns limit itself; on build B's database of run
  11, which had stalled, the repair then finished in 333 s. That commit came after run 12's build
  and has not yet been through a full build and sign-off.
- `clk_core` aims of release 1.1 (skew at most 0.5 ns and insertion at most 3.5 ns at ss): missed,
  at 0.797 and 3.646 ns in run 12 (0.662 and 3.569 in run 10). Run 10's ten trials and run 11's
  two found the trunk from the pin to the gates, about 2.3 ns at ss across the die, to be what
  limits the insertion; run 12's placement gave no new reason to try the tree again.
- Metal fill is off: the platform's stream-out maps no fill layer, and the sign-off checks no
  density. Fill and density are left to the chip.

Weaknesses: the Booth-row and carry-save functions are still repeated in three units (their
widths differ). A 0.5 ns slew limit on the whole design, needed for the SRAM pins, costs cell area.
The register port may acknowledge an access that the core executed just before a core reset
within three `clk_reg` edges of it (DR-09, DR-17). In the draw of the current RTL, mutants 15, 32, 92, 99
and 111 survive; none changes an output (`doc/checks.rst`, section Survivors of the current draw), and
the locked bench cannot take a test for them. Mutant 31 of the earlier draws was set aside by
sign-off's analysis on this machine and survived on a slower one (96.7%); `doc/checks.rst`
(section Mutant 31) gives every run's figure and the argument that it changes no output. The
listed misses and known weaknesses of the own checks are named in `doc/checks.rst`; the reset check
cannot see an unknown in a flip-flop whose gate or enable stays closed while the block is idle.
The ECO reads the SPEF that the stage extracts from the routed database just before it, so it must run on that same database.
Capture-mode timing of `scan_en` to the clock gates is not signed off (only `func` and `shift`
are). The idle power check builds its simulator without two of Verilator's optimizations, which
crash on this netlist.

## Using the repository

The tools the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the sky130A kit with its SRAM macros.

The test command, which `.ci/run` calls:

    make ci

It runs the model tests, the transform unit test, the own checks' bad-input tests and
`signoff run --only lock,design,bench,coverage,mutants` beside the flow through global
placement, then the floorplan and scan check and `signoff run --early` on the globally placed
database. The flow gets three threads and the function checks the rest. A trial on six CPUs took
1,027 s; one on eight CPUs of an idle machine, with an empty environment and no home folder,
took about 17 minutes at commit b1d81fe.

`make signoff` builds everything from a clean checkout to GDS (`synth`, `floorplan`, `gp`,
`place`, `cts`, `grt`, `route`, `eco`, `antenna`, `finish`), runs `signoff run
signoff/pangani_prd.toml` and then `make checks`, the project's own checks on the final layout
(the idle-power measurement over the whole busy window takes about 16 minutes), ending with the
comparison of every pin with release 1.0's, which fails on any pin that moved. `make handoff`
writes the GDS, LEF, Liberty and SPEF at each corner, the netlist and the SDC of each mode to
`build/handoff/`, `make handoff-check` reads each view back with the tool that takes it, and
`make pin-map` writes the pin tables of `doc/integration.rst` from the final layout, and `make
pin-compare` runs the pin comparison on its own. A stage runs
again only when the content of its inputs changes. `build/` holds every result and is never
committed. On eight threads the build of run 10 took about two and a half hours from synthesis to
GDS (global routing 33 minutes, detailed routing 51), its sign-off run about 20 minutes and the
own checks about 25, on a machine shared with other runs. Run 11's build A, beside a second
build and on a fully loaded machine at the end, took five hours from synthesis to GDS (detailed
routing with its antenna rounds two hours) and its sign-off run 58 minutes, 52 of them DRC. Run 12, beside
diagnostic runs, took four and a half hours (global routing 20 minutes, detailed routing 90) and
its sign-off run 43 minutes.

Layout: `rtl/` (one module per file), `tb/` (bench), `model/` (reference model and vector
generator), `tests/` (cases, model, unit, floorplan and own-check tests), `checks/` (own checks),
`constraints/` (SDC by mode), `flow/` (ORFS configuration, hooks and ECO), `signoff/`
(configuration and locked limits), `doc/`, `runs/` (run table and records).
