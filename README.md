# Pangani-PRD

Pangani-PRD (`pangani_prd`) is the format 4 PRACH preamble detector of a four-antenna TDD small-cell
radio. For each PRACH occasion it takes the 139 preamble subcarriers of every antenna from an
AXI4-Stream port, correlates them with the spectra of up to three Zadoff-Chu roots, transforms each
product to the delay domain with a 139-point inverse DFT by Rader's method on five parallel
multiply-accumulate lanes, sums the power over the antennas and reports every cyclic-shift window
that holds a preamble. It is one flat block on sky130hd at 80 MHz with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed layout](runs/routed.png)

The picture is the final database of run 06 (macros in grey, standard-cell density in blue, signal
pins in red).

**Status: not signed off.** The first full pass reached GDS and ran the whole sign-off in `func`
and `shift` at ss, tt and ff (run 06, flow of commit 2c909fb): every check passes but `electrical`
and `clocks`, which stand open in `signoff/pending`, so the verdict is SIGNOFF OPEN. Slack is met
at every corner in both modes. RTL freeze is declared at commit a749fb1 (below).

## Targets and results

Figures are from the RTL of commit a749fb1 with the flow of commit 2c909fb (L = 5), run 06,
unless the row says otherwise. Slacks are sign-off's, on extracted parasitics with 5% OCV.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | func: WNS 0 (worst slack ss +2.482 ns, tt +3.933, ff +4.482), TNS 0 | run 06 |
| Shift mode, setup | 20 MHz | WNS 0 (worst slack ss +6.734 ns, tt +9.516, ff +10.691), TNS 0 | run 06 |
| Hold | 50 ps uncertainty | func and shift alike: ss +0.335 ns, tt +0.170, ff +0.081 | run 06 |
| Clock tree | built; clock-pin slew 150 ps at tt | insertion 4.26 to 5.38 ns at ss (mean 4.77), 1.65 to 2.06 at ff; skew 1.12 and 0.40 ns; port registers within 0.37 ns of the mean; 5 flip-flops at 192 ps of clock slew at tt | run 06, `checks/clock_tree.py` |
| Electrical | 0.5 ns slew, Liberty limits | tt and ff clean; 85 pins at ss up to 0.62 ns (SRAM address and data-in pins) | run 06 |
| DRC, LVS | clean | 0 DRC violations (kit deck, density not checked); LVS clean, 10 of 10 items (macros as black boxes) | run 06 |
| Routing | met1 to met5, grid met4 and met5 | 0 router violations, 0 antenna violations, no open or short | run 06 |
| Power | on the workload | 98.7 mW at tt: 44.7 in the macros, 12.4 in the clock network; 53.9 mW of standard cells | run 06 |
| IR drop | 3% per rail | 0.58 mV (0.03%), fed over the met5 pins of VPWR and VGND | run 06 |
| Idle power | standard cells at most 15% of busy | 4.3% (2.38 mW idle over 55.36 mW busy, tt, extracted) | `checks/idle_power.py`, run 06 |
| Gated flip-flops | at least 90% | 97.8% (4,346 of 4,444) | `checks/gated_flops.py`, run 06 |
| Read-to-lane latency | at most six cycles | 6, measured by simulation | `checks/read_to_lane.py` |
| Scan | eight chains, flushed | 8 chains, 4,444 flip-flops, all flushed on the final netlist | `checks/scan_flush.py`, run 06 |
| Reset | no unknown control output | none in the RTL and the final netlist | `checks/reset_four_state.py`, run 06 |
| Instances | estimate 38,000 at L = 6; ceiling 76,000 | 52,826 at synthesis (L = 5) | run 05 |
| Utilization, aspect | 45%, 1 to 1.5 | 45.01% at the floorplan, 47.8% final; 1.25 | `checks/outline.py`, run 06 |
| Outline | rectangle | die 2,332.2 x 1,871.4 um (4.364 mm2), core 2,312.0 x 1,849.6 um | run 06 |
| Pin edges | stream west; report and register port east | as specified | `checks/outline.py` |
| Worst occasion | 48,000 cycles | 46,658 cycles | bench `test=workload` |
| Last input to last report | 1.5 ms | 595,336 ns | bench `test=workload` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all, 85.0% in control; 5 survivors named in `runs/06/signoff-summary.txt` | run 06 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches, no exclusion | run 06 |
| Macros | at most ten; 512x32 withdrawn | eight 256x32 | flow |

## RTL freeze

The RTL is frozen at commit a749fb1 (run 06). The sign-off runs 05 and 06 and the coverage run
called for no further RTL change: every miss is in the layout. A later RTL change needs a reason from a report, a
review or a failing test. At 45% utilization this RTL gives a core of 2,312.0 x 1,849.6 um and a die
of 2,332.2 x 1,871.4 um, 4.364 mm2 (`checks/outline.py` puts the exact 45% outline at 2,332.4 x
1,871.5 um, 4.365 mm2).

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`, with the
second plan review as DR-12 to DR-17), the bit-accurate model with its vectors, the RTL, the
self-checking bench (12 runs), the transform unit test, constraints for `func` and `shift`, the flow
from synthesis to GDS with its own hooks, the ECO stage on the routed database, the hand-off views
target, and the project's own checks (`doc/checks.rst`), each shown failing on a bad input.

Open (`signoff/pending`):

- `electrical`: 85 pins at ss over the 0.5 ns slew limit, worst 0.62 ns, on SRAM address and data-in
  nets. The ECO repairs against placement-estimated wires, which come out shorter than the
  extracted ones around the macros. Next step: repair against a tighter limit on the macro faces.
- `clocks`: five flip-flops of the correlator's read addresses at 192 ps of clock slew at tt.
- Metal fill is off: the platform's stream-out maps no fill layer, and the sign-off run checks
  no density.
- The idle-power busy window is the first 30 us of the workload, not its whole 2.4 ms (a full
  SAIF run takes about 40 minutes). Sign-off's own power check over the whole window gives
  53.9 mW of standard-cell power (98.7 less 44.7 mW), within 3% of the 55.4 mW used.

Weaknesses: the Booth-row and carry-save functions are still repeated in three units (their
widths differ, so one package needs parameterized functions). A 0.5 ns slew limit on the whole
design, needed for the SRAM pins, costs about 16% of cell area. The register port may acknowledge
an access that the core executed just before a core reset within three `clk_reg` edges of it
(DR-09, DR-17). Surviving mutants and the listed misses of the own checks are named in the run
records and in `doc/checks.rst`. CI takes about an hour.

## Using the repository

The tools the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the sky130A kit with its SRAM macros.

The test command, which `.ci/run` calls:

    make ci

It runs the model tests, the transform unit test, the own checks' bad-input tests,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the
floorplan and scan check, and `signoff run --early` on the placed database.

`make signoff` builds everything from a clean checkout to GDS (`synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `eco`, `antenna`, `finish`), runs `signoff run signoff/pangani_prd.toml` and then
`make checks`, the project's own checks on the final layout. `make handoff` writes the GDS, LEF,
Liberty and SPEF at each corner, the netlist and the SDC of each mode to `build/handoff/`. A stage
runs again only when the content of its inputs changes. `build/` holds every result and is never
committed. On eight threads the flow takes about three hours to GDS and the sign-off run about
40 minutes.

Layout: `rtl/` (one module per file), `tb/` (bench), `model/` (reference model and vector
generator), `tests/` (cases, model, unit, floorplan and own-check tests), `checks/` (own checks),
`constraints/` (SDC by mode), `flow/` (ORFS configuration, hooks and ECO), `signoff/`
(configuration and locked limits), `doc/`, `runs/` (run table and records).
