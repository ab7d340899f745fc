# Pangani-PRD

Pangani-PRD (`pangani_prd`) is the format 4 PRACH preamble detector of a four-antenna TDD small-cell
radio. For each PRACH occasion it takes the 139 preamble subcarriers of every antenna from an
AXI4-Stream port, correlates them with the spectra of up to three Zadoff-Chu roots, transforms each
product to the delay domain with a 139-point inverse DFT by Rader's method on five parallel
multiply-accumulate lanes, sums the power over the antennas and reports every cyclic-shift window
that holds a preamble. It is one flat block on sky130hd at 80 MHz with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed layout](runs/routed.png)

The picture is the final database of run 08 (macros in grey, standard-cell density in blue, signal
pins in red).

**Status: not signed off.** The closure run (run 08) built the block from a fresh clone of the
RTL of commit a749fb1 with the flow of commit dd3b13c and ran the whole sign-off: 27 checks pass
and `electrical` fails on 28 clock pins at ss (worst 1.09 ns against 0.5), so the verdict is
SIGNOFF FAIL, and the item stands open in `signoff/pending`. Commit 11bf8a1 changes the clock
tree stage to fix it; that flow has not yet been run to sign-off. Release 1.0 has not been cut,
because the release bars allow no open item.

## Targets and results

Figures are from run 08 (RTL a749fb1, flow dd3b13c, L = 5) unless the row says otherwise. Slacks
are sign-off's, on extracted parasitics with 5% OCV. Figures on paths from or to an SRAM pin rest
on the macro's typical-only Liberty view with a 10% derate and are estimates. The worst of them
at ss has +3.139 ns of setup slack (from `dout1` of KER) and +7.056 ns into the macros
(`doc/rebanking.rst`), so an SRAM arc could be 3.1 ns slower at ss before its worst path fails.
The worst setup path at ss starts at a bank-select register, not at a macro.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | func: WNS 0 (worst slack ss +2.097 ns, tt +4.234, ff +4.639 on a path from an SRAM output, an estimate), TNS 0 | run 08 |
| Shift mode, setup | 20 MHz | WNS 0 (worst slack ss +6.913 ns, tt +9.603, ff +10.719), TNS 0 | run 08 |
| Hold | 50 ps uncertainty | func and shift alike: ss +0.423 ns, tt +0.152, ff +0.052 | run 08 |
| Clock tree | built; clock-pin slew 150 ps at tt | `clk_core` insertion 4.44 to 5.75 ns at ss (mean 5.02), 1.71 to 2.23 at ff; skew 1.31 and 0.52 ns; port registers within 0.42 ns of the mean; clock-pin slew 135 ps at tt | run 08, `checks/clock_tree.py` |
| Electrical | 0.5 ns slew, Liberty limits | **missed**: 28 pins at ss up to 1.09 ns and 9 at tt up to 0.68 ns, all on clock-gate output nets and the `clk_stream` root; every SRAM pin within 0.5 ns (worst 0.480 ns at ss in the flow's extraction) | run 08 |
| DRC, LVS | clean | 0 DRC violations (kit deck, density not checked); LVS clean, 10 of 10 items (macros as black boxes) | run 08 |
| Routing | met1 to met5, grid met4 and met5 | 0 router violations, 0 antenna violations, no open or short | run 08 |
| Power | on the workload | 100.9 mW at tt: 44.7 in the macros, 13.6 in the clock network | run 08 |
| IR drop | 3% per rail | 0.58 mV (0.03%) on VGND, 0.47 mV on VPWR, fed over the met5 pins | run 08 |
| Idle power | standard cells at most 15% of busy | 4.5% (2.51 mW idle over 56.20 mW busy over the whole busy window, tt, extracted) | `checks/idle_power.py`, run 08 |
| Gated flip-flops | at least 90% | 97.8% (4,346 of 4,444) | `checks/gated_flops.py`, run 08 |
| Read-to-lane latency | at most six cycles | 6, measured by simulation | `checks/read_to_lane.py` |
| Scan | eight chains, flushed | 8 chains, 4,444 flip-flops, all flushed on the final netlist | `checks/scan_flush.py`, run 08 |
| Reset | no unknown control output | none in the RTL and the final netlist | `checks/reset_four_state.py`, run 08 |
| Instances | estimate 38,000 at L = 6; ceiling 76,000 | 52,826 at synthesis (L = 5), 64,566 placed | run 08 |
| Utilization, aspect | 45%, 1 to 1.5 | 45.01% at the floorplan, 48.1% final; 1.25 | `checks/outline.py`, run 08 |
| Outline | rectangle, die 4.320 to 4.366 mm2 | die 2,332.2 x 1,871.4 um (4.364 mm2), core 2,312.0 x 1,849.6 um | run 08 |
| Pin edges | stream west; report and register port east | as specified | `checks/outline.py` |
| Worst occasion | 48,000 cycles | 46,658 cycles | bench `test=workload` |
| Last input to last report | 1.5 ms | 595,336 ns | bench `test=workload` |
| Mutants | 85% of 30, 70% of 20 in control | 100% of all, 85.0% in control; survivors 91, 95 and 108 change nothing at the ports (`runs/08-closure.rst`) | run 08 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches, no exclusion | run 08 |
| Macros | at most ten; 512x32 withdrawn | eight 256x32 | flow |

## RTL freeze

The RTL is frozen at commit a749fb1 (run 06). The sign-off runs 05 and 06 and the coverage run
called for no further RTL change: every miss is in the layout. A later RTL change needs a reason from a report, a
review or a failing test. At 45% utilization this RTL gives a core of 2,312.0 x 1,849.6 um and a die
of 2,332.2 x 1,871.4 um, 4.364 mm2 (`checks/outline.py` puts the exact 45% outline at 2,332.4 x
1,871.5 um, 4.365 mm2).

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`), the
bit-accurate model with its vectors, the RTL, the self-checking bench (12 runs), the transform
unit test, constraints for `func` and `shift`, the flow from synthesis to GDS with its own hooks
(SRAM interface placement, the clock tree of `flow/cts_pre.tcl` and `flow/cts_post.tcl`, the ECO
stage on the routed database), the project's own checks (`doc/checks.rst`), each shown failing on
a bad input, the memory rebank note (`doc/rebanking.rst`) and the integration notes
(`doc/integration.rst`). Against run 06, run 08 closed the SRAM-pin slew (worst 0.480 ns at ss,
from 0.62), the clock-pin slew at tt (135 ps, from 192) and the idle ratio over the whole busy
window.

Open (`signoff/pending`):

- `electrical`: 28 clock pins at ss over 0.5 ns, worst 1.09 ns. The nets run from two enable
  gates to their tree roots and from the SRAM write gates, which stand on the band, round the
  macros to the buffers at the far-face clock pins; the `clk_stream` port drives its tree root at
  0.51 ns. The flow's stage reports give the SRAM-pin slew only, and repair leaves clock nets
  alone, so the run went to sign-off with them. Commit 11bf8a1 gives each clock gate with a load over 150 um away a
  `clkbuf_16` beside it and drives every clock tree from a buffer at its pin; at the clock tree
  stage no clock pin is then over the limit except the `clk_core` trunk at 0.51 ns on
  placement-estimated wires (under 0.5 ns after routing in run 08, where sign-off did not list it). It has not been run to
  sign-off.
- Release 1.0 and the hand-off of a signed-off layout wait for that item. The hand-off views and
  their read-back exist for the run 08 layout (`runs/08-closure.rst`).
- Metal fill is off: the platform's stream-out maps no fill layer, and the sign-off checks no
  density.

Clock tree aims: insertion about 3 ns and skew about 0.5 ns at ss were not reached. The delay
buffers come from the tree builder's balancing of two gate levels, unit gates and the enable
gates that synthesis inserts (`runs/07-clock-tree-trials.rst`). Removing the second level would
need a die outside the locked outline goal, so it was not carried on.

Weaknesses: the Booth-row and carry-save functions are still repeated in three units (their
widths differ). A 0.5 ns slew limit on the whole design, needed for the SRAM pins, costs cell area.
The register port may acknowledge an access that the core executed just before a core reset
within three `clk_reg` edges of it (DR-09, DR-17). Mutants 91, 95 and 108 survive and change
nothing at the ports (`runs/08-closure.rst`); the listed misses of the own checks are named in
`doc/checks.rst`. The ECO reads the SPEF that the route stage's timing report writes, so it must
run after that report on the same routed database.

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
1,027 s.

`make signoff` builds everything from a clean checkout to GDS (`synth`, `floorplan`, `gp`,
`place`, `cts`, `grt`, `route`, `eco`, `antenna`, `finish`), runs `signoff run
signoff/pangani_prd.toml` and then `make checks`, the project's own checks on the final layout
(the idle-power measurement over the whole busy window takes about 16 minutes). `make handoff`
writes the GDS, LEF, Liberty and SPEF at each corner, the netlist and the SDC of each mode to
`build/handoff/`, `make handoff-check` reads each view back with the tool that takes it, and
`make pin-map` writes the pin tables of `doc/integration.rst` from the final layout. A stage runs
again only when the content of its inputs changes. `build/` holds every result and is never
committed. On eight threads the flow takes about three hours to GDS and the sign-off run about
45 minutes.

Layout: `rtl/` (one module per file), `tb/` (bench), `model/` (reference model and vector
generator), `tests/` (cases, model, unit, floorplan and own-check tests), `checks/` (own checks),
`constraints/` (SDC by mode), `flow/` (ORFS configuration, hooks and ECO), `signoff/`
(configuration and locked limits), `doc/`, `runs/` (run table and records).
