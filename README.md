# Pangani-PRD

Pangani-PRD (`pangani_prd`) is the format 4 PRACH preamble detector of a four-antenna TDD small-cell
radio. For each PRACH occasion it takes the 139 preamble subcarriers of every antenna from an
AXI4-Stream port, correlates them with the spectra of up to three Zadoff-Chu roots, transforms each
product to the delay domain with a 139-point inverse DFT by Rader's method on five parallel
multiply-accumulate lanes, sums the power over the antennas and reports every cyclic-shift window
that holds a preamble. It is one flat block on sky130hd at 80 MHz with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed layout](runs/routed.png)

The picture is the final database of run 09 (macros in grey, standard-cell density in blue, signal
pins in red).

**Status: signed off. Release 1.0 is commit 1f496ce.** Run 09 built the block from fresh clones
of the RTL of commit a749fb1 with the flow of commit 015335f. In the release build, `make
signoff` gives SIGNOFF PASS (29 checks, `record` among them) and passes every own check, `signoff
run --release` gives SIGNOFF PASS with the release bars (30 checks, `lock` among them), and `make
handoff-check` writes the 11 hand-off views and reads each back. No check is waived or pending
(`signoff/pending` is empty). The figures below come from run 09, whose record is
`runs/09-release.rst`. The commits after 1f496ce change only documents and a default for
`PDK_ROOT` in the Makefile.

## Targets and results

Figures are from run 09 (RTL a749fb1, flow 015335f, L = 5, sign-off figures in
`runs/signoff.csv`) unless the row says otherwise. Slacks are sign-off's, on extracted parasitics
with 5% OCV. Figures on paths from or to an SRAM pin rest on the macro's typical-only Liberty
view with a 10% derate and are estimates (`doc/rebanking.rst` gives how much slower an SRAM arc
could be before its worst path fails). The worst setup path at ss runs between two register
groups, not through a macro.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | func: WNS 0 (worst slack ss +0.977 ns; tt +4.116 and ff +4.583 on paths from SRAM outputs, estimates), TNS 0 | run 09 |
| Shift mode, setup | 20 MHz | WNS 0 (worst slack ss +6.891 ns, tt +9.590, ff +10.709), TNS 0 | run 09 |
| Hold | 50 ps uncertainty | func and shift alike: ss +0.414 ns, tt +0.169, ff +0.064 | run 09 |
| Clock tree | built; clock-pin slew 150 ps at tt | `clk_core` insertion 3.93 to 5.76 ns at ss (mean 5.09), 1.52 to 2.24 at ff; skew 1.83 and 0.72 ns; port registers within 0.38 ns of the mean; clock-pin slew 134 ps at tt | run 09, `checks/clock_tree.py` |
| Electrical | 0.5 ns slew, Liberty limits | no pin over a limit; worst slew 0.379 ns at ss (an SRAM address pin) | run 09 |
| DRC, LVS | clean | 0 DRC violations (kit deck, density not checked); LVS clean, 10 of 10 items (macros as black boxes) | run 09 |
| Routing | met1 to met5, grid met4 and met5 | 0 router violations, 0 antenna violations, no open or short | run 09 |
| Power | on the workload | 101.2 mW at tt: 44.7 in the macros (40 of it the per-macro estimate), 13.2 in the clock buffers and gates | run 09 |
| IR drop | 3% per rail | 0.58 mV (0.03%) on VGND, 0.47 mV on VPWR, fed over the met5 pins | run 09 |
| Idle power | standard cells at most 15% of busy | 4.5% (2.545 mW idle over 56.543 mW busy over the whole busy window, tt, extracted) | `checks/idle_power.py`, run 09 |
| Gated flip-flops | at least 90% | 97.8% (4,346 of 4,444) | `checks/gated_flops.py`, run 09 |
| Read-to-lane latency | at most six cycles | 6, measured by simulation | `checks/read_to_lane.py` |
| Scan | eight chains, flushed | 8 chains, 4,444 flip-flops, all flushed on the final netlist | `checks/scan_flush.py`, run 09 |
| Reset | no unknown control output | none in the RTL and the final netlist | `checks/reset_four_state.py`, run 09 |
| Instances | estimate 38,000 at L = 6; ceiling 76,000 | 52,826 at synthesis (L = 5), 64,569 in the final layout without fill, decap, taps and macros | run 09 |
| Utilization, aspect | 45%, 1 to 1.5 | 45.01% at the floorplan, 48.14% final; 1.25 | `checks/outline.py`, run 09 |
| Outline | rectangle, die 4.320 to 4.366 mm2 | die 2,332.2 x 1,871.4 um (4.364 mm2), core 2,312.0 x 1,849.6 um | run 09 |
| Pin edges | stream west; report and register port east | as specified | `checks/outline.py` |
| Worst occasion | 48,000 cycles | 46,658 cycles | bench `test=workload` |
| Last input to last report | 1.5 ms | 595,336 ns | bench `test=workload`, run 09 |
| Mutants | 85% of 30, 70% of 20 in control | 100% of all, 85% in control; survivors 91, 95 and 108 change nothing at the ports (`runs/08-closure.rst`) | run 09 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches, no exclusion | run 09 |
| Macros | at most ten; 512x32 withdrawn | eight 256x32 | flow |

## RTL freeze

The RTL is frozen at commit a749fb1 (run 06). No later sign-off run or check called for an RTL
change: every miss since was in the layout. At 45% utilization this RTL gives a core of 2,312.0 x
1,849.6 um and a die of 2,332.2 x 1,871.4 um, 4.364 mm2 (`checks/outline.py` puts the exact 45%
outline at 2,332.4 x 1,871.5 um, 4.365 mm2), inside the specification's die-area goal.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`), the
bit-accurate model with its vectors, the RTL, the self-checking bench (12 runs), the transform
unit test, constraints for `func` and `shift`, the flow from synthesis to GDS with its own hooks
(SRAM interface placement, the clock tree of `flow/cts_pre.tcl` and `flow/cts_post.tcl`, the ECO
stage on the routed database), the project's own checks (`doc/checks.rst`), each shown failing on
a bad input, sign-off (SIGNOFF PASS, run 09), the memory rebank note (`doc/rebanking.rst`), the
integration notes (`doc/integration.rst`), the hand-off views with their read-back, and release
1.0. Against run 08, run 09 closed the clock-net slew at ss (28 pins over 0.5 ns, worst 1.09 ns,
to none over).

Open: nothing in `signoff/pending`. Not reached, and not required by the specification:

- Clock tree aims: insertion about 3 ns and skew about 0.5 ns at ss. Run 09 has 3.93 to 5.76 ns
  and 1.83 ns. The delay buffers come from the tree builder's balancing of two gate levels, unit
  gates and the enable gates that synthesis inserts (`runs/07-clock-tree-trials.rst`); removing
  the second level would need a die outside the outline goal. The buffers beside the clock gates
  that closed the clock-net slew widened the spread and raised the hold buffers at the tree stage
  from 689 to 831, and six of them lie on the worst setup path at ss (+0.977 ns).
- Metal fill is off: the platform's stream-out maps no fill layer, and the sign-off checks no
  density. Fill and density are left to the chip.

Weaknesses: the Booth-row and carry-save functions are still repeated in three units (their
widths differ). A 0.5 ns slew limit on the whole design, needed for the SRAM pins, costs cell area.
The register port may acknowledge an access that the core executed just before a core reset
within three `clk_reg` edges of it (DR-09, DR-17). Mutants 91, 95 and 108 survive and change
nothing at the ports (`runs/08-closure.rst`); the listed misses of the own checks are named in
`doc/checks.rst`. The ECO reads the SPEF that the route stage's timing report writes, so it must
run after that report on the same routed database, and its router can stop on an untouched pin
(DRT-1231), which the stage handles by running the ECO again with that net rerouted. The flow
reports no clock-net slew of its own before the ECO; the ECO's extracted check is the first.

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
(the idle-power measurement over the whole busy window takes about 16 minutes). `make handoff`
writes the GDS, LEF, Liberty and SPEF at each corner, the netlist and the SDC of each mode to
`build/handoff/`, `make handoff-check` reads each view back with the tool that takes it, and
`make pin-map` writes the pin tables of `doc/integration.rst` from the final layout. A stage runs
again only when the content of its inputs changes. `build/` holds every result and is never
committed. On eight threads the release build of run 09 took about two hours from synthesis to
GDS, with its ECO run twice (see the weaknesses), and its sign-off run about 25 minutes, on a
machine shared with other runs.

Layout: `rtl/` (one module per file), `tb/` (bench), `model/` (reference model and vector
generator), `tests/` (cases, model, unit, floorplan and own-check tests), `checks/` (own checks),
`constraints/` (SDC by mode), `flow/` (ORFS configuration, hooks and ECO), `signoff/`
(configuration and locked limits), `doc/`, `runs/` (run table and records).
