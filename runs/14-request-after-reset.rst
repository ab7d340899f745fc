14: A request taken before the port sees a short core reset, and the layout after both reset changes
=====================================================================================================

The RTL changed once more (commit ad042ce). After a core reset, ``prd_regs`` takes no register
request until it has seen, through a new two-flop synchronizer on ``clk_core``, the register
port's ``core_ready`` low; until then it counts a high request as seen. A configure command that
the port offered on the first ``clk_reg`` edges after a short core reset, before it saw the reset,
was executed once by the core after the reset and then again when the port offered it anew, so
the second execution was refused. In test mode, where the reset synchronizers are bypassed, the
core does not wait. The layout was then built once, from an empty ``build/``, with both reset
changes (run 13's and this one) and the flow of commit b97ccca, at eight threads on the build
machine (15 cores).

Function
--------

The locked testbench's ``test=reset_core`` now also holds 32 trials of a configure command raised
on the first or second falling ``clk_reg`` edge after a core reset of 2 to 61 ns. A first version
of the change left the core waiting forever after test mode was left, since a core reset in test
mode can pass the port unseen; the bench's test-mode phase caught it ("reg_ack did not go to 1
(address c6)"), and the core now leaves test mode as if the port had seen its last reset.

``signoff run --only lock,design,bench,coverage,mutants`` passed: bench 17 of 17, line coverage
99.4% (1,402 of 1,410) and branch coverage 99.1% (645 of 651), mutants 93.3% (28 of 30) and 85%
in control logic (17 of 20), survivors 15, 32, 92, 99 and 111 (``doc/checks.rst``, section
Survivors of the current draw). ``make ci`` of commit ad042ce passed in a fresh clone with an
empty home folder, with six CPUs for the function checks and the flow beside a full build, in
about 26 minutes.

Build
-----

Stage times at eight threads on the otherwise idle machine: synthesis 19:13 (52,556 instances),
floorplan 19:13, global placement 19:31 (18 minutes), detailed placement 19:33, the tree 19:36,
global routing 19:48 (no overflow; the repair found 95 slew violations and took 62 s), detailed
routing 20:56 (68 minutes; antenna rounds for 91 and 6 violations, then none), the ECO 21:20, the
antenna stage 21:39 (6 violations, one round), the skew stage 22:01 and finish 22:05: 2 hours 54
minutes from synthesis to GDS.

The ECO listed 21 slow nets on the route stage's extraction and split them, put eight delay cells
in front of ungated ``clk_stream`` leaves and one ``clkbuf_16`` on a slow clock net, upsized three
drivers into changed cells, changed 101 instances and routed 238 nets again. On its own routed
output, extracted, every SRAM pin stood under 0.5 ns (worst 0.474 ns at
``input_buffer.banks[1].macro.macro/din0[9]``), with setup slack +2.32 ns and hold slack +0.10
ns in ``func``. The skew stage moved ``detector.rd_en_reg`` (3.767 ns against a mean of 3.362 ns
over 39 port registers on its estimate) onto ``clknet_0_prd_ungated_clock_9_net`` and removed the
buffer it left without load.

Sign-off of that layout
-----------------------

``signoff run signoff/pangani_prd.toml --record -v -j 8`` on the finish stage's output
(``runs/14/before-slew-signoff-summary.txt``): SIGNOFF OPEN, 28 checks passed, DRC (0), LVS (10
of 10), ``clocks`` (22 of 22; port-register skew 0.216 ns) and ``crossings`` (10 of 10, the new
synchronizer among them) with them. ``electrical`` passed 17 of its 19 items, and the row
``pangani_prd:electrical`` of ``signoff/pending`` made the other two open:

- ``slew/func/ss_100C_1v60`` and ``slew/shift/ss_100C_1v60``, four pins each
  (``runs/14/before-slew-slew-pins.txt``): ``_89660_/Y`` and ``_89661_/C1`` 0.5128 ns, on net
  ``_04047_`` from an ``o22ai_4`` (the largest drive of its kind) into the C1 pin of an
  ``a221oi_4``; ``_89372_/Y`` and ``_89376_/A1`` 0.5086 ns, on net ``_03798_`` from an
  ``a221oi_4`` to an ``a21boi_0``. The limit is 0.5 ns.

Neither net was touched by the ECO, and the extraction of the ECO's output already showed both
above the limit (0.513 and 0.509 ns, read back from its SPEF): the ECO's last repair judges its
output on estimates, and the layout it leaves is not extracted before sign-off. The own checks all
passed on this layout (``runs/14/before-slew-own-checks.txt``).

The slew stage
--------------

A new stage, ``slew`` (``flow/slew_fix.tcl``), runs after the skew stage. It extracts the skew
stage's database in a run of its own, lists each net with an input pin above 0.49 ns on those
wires, puts a ``buf_4`` beside the driver of each so that the driver drives only the buffer's
input, places only the new buffers, routes their nets and repairs antennas. On run 14's layout it
found four nets: ``_04047_`` (0.513 ns), ``_03798_`` (0.509 ns), the net of ``_60723_``, an
``xor2_1`` into three loads (0.495 ns), and the net of ``_89802_``, an ``a21oi_4`` (0.493 ns).
Its router ended with no violation and no antenna violation.

The stage ran from 22:24 to 22:40, with its extraction, and finish then ran again on its output
(22:43).

Sign-off of the final layout
----------------------------

A first sign-off run of the final layout, with the pending row still listed, passed all 19 real
items of ``electrical`` and failed the check only because nothing failed under the row
(``pending/*: nothing fails under the pending row pangani_prd:electrical: remove the row``). That
run was stopped, the row removed (commit f6d0381), and the whole run started again:
``signoff run signoff/pangani_prd.toml --out build/signoff/pangani_prd --record -v -j 8``
(``runs/14/signoff-summary.txt``, figures in ``runs/signoff.csv``) gave **SIGNOFF PASS**, 29
checks passed and none failed or open, in 36 minutes (DRC 2,130 s):

- ``electrical`` 19 of 19: worst slew at ss 0.434 ns, on an SRAM address pin (limit 0.5); worst
  capacitance 23.44 fF of 27.56.
- ``slack``: setup at ss +2.258 ns in ``func`` (tt +4.152, ff +4.624) and +7.455 ns in
  ``shift``; hold +0.474 ns at ss, +0.200 at tt and +0.103 at ff, alike in both modes.
- ``clocks`` 22 of 22: ``clk_core`` port-register skew 0.176 ns at ss (limit 0.5), ``clk_reg``
  0.031 ns, ``clk_stream`` 0.217 ns (limit 0.977); clock-pin slew 105 ps at tt (limit 150).
- ``power`` 99.41 mW at tt on the workload (macros 44.72, clock 12.59); ``ir`` 0.582 mV on VGND
  (0.032%) and 0.465 mV on VPWR.
- ``drc`` 0 violations (236 rules of the kit's deck, density not checked); ``lvs`` 10 of 10;
  ``antenna``, ``routing`` (0 router violations), ``crossings`` 10 of 10, ``gatesim`` 24 of 24.
- Placed cells 65,176, cell area 480,990 um2, utilization 47.94%.

The own checks (``make checks``, ``runs/14/own-checks.txt``) all passed on the final layout: 8 scan
chains of 4,447 flip-flops flushed, no unknown control output after any reset, utilization
45.00% / 47.94%, 97.0% of flip-flops gated, read-to-lane latency 6, the 12 bench runs unchanged
with every unit enable high, ``clk_core`` insertion 2.913 / 3.124 / 3.560 ns at ss (skew 0.647)
and 1.154 / 1.237 / 1.441 ns at ff (skew 0.287), ``clk_reg`` skew 0.047 ns at ss, the idle ratio
7.3% (3.991 mW over 54.596 mW), and 171 of 171 pins at release 1.0's positions. A separate run of
``checks/clock_tree.py --clock clk_stream`` gave 1.945 / 2.181 / 2.244 ns at ss (skew 0.299). Hold
repair added 325 buffers at the tree stage, and the final netlist holds 337.

The sign-off run took 36 minutes beside the own checks, which took about 31.

``make handoff-check`` then wrote the GDS, LEF, Liberty and SPEF at each corner, the netlist and
both SDC files of the final layout and read all 11 back (``runs/14/handoff-readback.txt``); its
bad-input tests each failed as intended.
