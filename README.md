# Pangani-PRD

Pangani-PRD (`pangani_prd`) is the format 4 PRACH preamble detector of a four-antenna TDD small-cell
radio. For each PRACH occasion it takes the 139 preamble subcarriers of every antenna from an
AXI4-Stream port, correlates them with the spectra of up to three Zadoff-Chu roots, transforms each
product to the delay domain with a 139-point inverse DFT by Rader's method on five parallel
multiply-accumulate lanes, sums the power over the antennas and reports every cyclic-shift window
that holds a preamble. It is one flat block on sky130hd at 80 MHz with eight
`sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Placed layout](runs/placed.png)

The picture is the placed database of run 02 (macros in grey, standard-cell density in blue, signal
pins in red). The design is **not signed off**: it has been taken through placement, and the clock
tree, routing and the full sign-off run are still open.

## Targets and results

Flow figures are from the RTL of commit 6d3bad5 with the flow of commit 6e62e1c (L = 5), and
bench figures from commit 79e8943, unless the row says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C, OCV | placed setup slack +3.04 ns, TNS 0 (ideal clocks) | run 02 |
| Shift mode | 20 MHz | placed setup slack +6.73 ns, hold +0.13 ns (ideal clocks) | run 02 |
| Hold | 50 ps uncertainty, ss and ff | +0.12 ns placed (ideal clocks); after the tree not yet met | runs 02, 03 |
| Instances | estimate 38,000 at L = 6; ceiling 76,000 | 52,958 at L = 5 (58,616 at L = 6) | runs 01, 02 |
| Lane count | 5 to 7 | 5, nearest the estimate | run 01 |
| Macros | at most ten; 512x32 withdrawn | eight 256x32, none of the withdrawn macro | flow |
| Worst occasion | 48,000 cycles | 46,658 cycles | bench `test=workload`, commit 79e8943 (run 04) |
| Last input to last report | 1.5 ms | 595,346 ns | bench `test=workload`, commit 79e8943 (run 04) |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | run 04 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | run 04 |
| Read-to-lane latency | six cycles | six cycles by construction; own measuring script open | doc/plan.rst |
| Utilization, aspect | 45%, 1 to 1.5 | 45.0% at the floorplan, 47% placed; 1.25 | run 02 |
| Outline | rectangle | die 2,332.2 x 1,871.4 um, core 2,312.0 x 1,849.6 um | run 02 |
| Pin edges | stream west; report and register port east | as specified | `make check-floorplan` |
| Gated flip-flops | at least 90% | 98.1% at synthesis (4,346 of 4,432) | run 02 |
| Scan | full scan, eight chains | eight chains stitched by placement; shift simulation open | run 02 |
| Idle power | at most 15% of busy | open | |
| Layers | signals met1 to met5, grid met4 and met5 | set in the flow; routing open | flow |
| IR drop | 3% per rail, 5 mW a macro | open | |
| DRC, LVS | clean | open | |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`), the
bit-accurate model with its vectors, the full RTL, the self-checking bench (12 runs, all passing,
with the mutant and coverage bars met),
the transform unit test at L = 5, 6 and 7, constraints for `func` and `shift`, and the flow through
detailed placement with placed timing met in both modes.

Open: see `signoff/pending`. The clock tree, routing, GDS and the full sign-off run; the
project's own scripts for the scan shift simulation, the four-state reset check,
the idle-power ratio, read-to-lane latency, skew and insertion delay; the hand-off views; RTL freeze.

## Using the repository

The tools the project needs are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts, Yosys with `read_slang`, OpenROAD, Verilator,
Python 3 with NumPy, and the sky130A kit with its SRAM macros.

The test command, which `.ci/run` calls:

    make ci

It runs the model tests, the transform unit test, `signoff run --only lock,design,bench,mutants`,
the flow through detailed placement (which stops on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), the floorplan and scan check, and
`signoff run --early` on the placed database. The flow takes about 35 minutes on eight threads, so
CI takes about 45 minutes in all, over the aim of 20.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make early`,
`make clean`. A stage runs again only when the content of its inputs changes. `build/` holds every
result and is never committed.

Layout: `rtl/` (one module per file), `tb/` (bench), `model/` (reference model and vector
generator), `tests/` (cases, model, unit and floorplan checks), `constraints/` (SDC by mode),
`flow/` (ORFS configuration and hooks), `signoff/` (configuration and locked limits), `doc/`,
`runs/` (run table and records).
