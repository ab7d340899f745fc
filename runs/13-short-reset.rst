13: Short core resets, the ECO's parasitics and a port register's clock
=======================================================================

The RTL changed once (commit 9742c28): the core's request synchronizer and ``request_seen`` in
``prd_regs`` leave a core reset in the seen state, so that a register request still high when a
short core reset ends is not executed a second time. The layout was built again from an empty
``build/`` at eight threads on the replacement build machine (15 cores), and the ECO was changed
twice on the way to the layout of record.

Function
--------

The locked testbench's ``test=reset_core`` now holds 32 short-reset trials (a read or write of
ROOT_U[0] with a core reset of 2 to 73 ns placed 70 to 150 ns after ``reg_req`` rises). With the
change, ``signoff run --only lock,design,bench,coverage,mutants`` passed: bench 17 of 17, line
coverage 99.4% and branch coverage 99.1%, mutants 93.3% (28 of 30) and 85% in control logic
(17 of 20). The new draw has survivor 93 in place of 92 (``doc/checks.rst``, section Survivors of
the current draw). ``make ci`` of commit 1fea045 passed in a fresh clone in about 35 minutes.

Build A: the ECO with estimates for its new nets
------------------------------------------------

Build A ran the flow of commit 1fea045: the ECO first estimates every net from placement and then
reads the route stage's SPEF, so that nets its repair makes get parasitics (run 12's failing net
had none). Stage times at eight threads: synthesis 03:13, floorplan 03:14, global placement 03:37
(18 minutes), detailed placement 03:39, the tree 03:43, global routing 03:56 (11 minutes; the
repair found 111 slew and 62 capacitance violations and took 128 s, against 538 s in run 12
with its 25% margin), detailed routing 05:26 (2,975 s for the first pass, then three antenna
rounds for 90, 4 and 1 violations), the ECO 05:54 in one attempt, antenna 06:41, finish 06:45.

Sign-off of build A (``signoff run --record -v``, ``runs/13/build-a-signoff-summary.txt``):
SIGNOFF FAIL, 27 checks passed, DRC (0) and LVS (10 of 10) among them; ``electrical`` failed two
of its 19 items, which the run 12 row of ``signoff/pending`` made open, and ``clocks`` failed one:

- ``slew/func/ss_100C_1v60`` and ``slew/shift/ss_100C_1v60``, six pins each
  (``runs/13/build-a-slew-pins.txt``): ``_89458_/Y`` and ``_89461_/A2`` 0.635 ns,
  ``accumulator.pdp1.macro/din0[14]`` 0.616 ns, ``accumulator.pdp1.macro/din0[9]`` 0.579 ns,
  ``_89460_/Y`` and ``_89461_/B2`` 0.548 ns (limit 0.5). The other 17 items passed, capacitance
  and fanout at every corner and slew at tt and ff among them.
- ``port_skew/func/ss_100C_1v60/clk_core``: 0.553 ns (limit 0.5), ``detector.rd_en_reg/CLK`` at
  3.800 ns against a mean of 3.247 ns over 47 port registers.

Causes, read on the ECO's routed database with its extraction:

- The pdp1 ``din0`` nets. A net whose driver ``repair_design`` only resizes is estimated again
  from placement, and beside the macros the estimate is about half the extracted capacitance
  (80 fF against 179 fF over 420 um for ``din0[14]``). The split step of the ECO, which read slews
  after the repair, then no longer saw these nets as slow. With the SPEF alone (run 12) the
  resized nets kept their extracted parasitics.
- ``_02487_`` and ``_02489_``. The repair upsized ``_89461_`` (``o221ai_1`` to ``o221ai_2``),
  and legalization moved it 20.7 um, so its two ``o21ai_0`` fan-in cells drive a larger pin over a
  longer wire (10.1 fF, 0.635 ns routed).
- ``detector.rd_en_reg``. It is an ungated port register that the tree stage hangs on the delay
  cell ``prd_ungated_clock_8``, beside which it stands (0.5 um apart). The tree builder built the
  small tree under that delay cell with its root buffer 200 um away, and the register sits two
  ``clkbuf_16`` levels below the delay cell.

Build B: the ECO with its slow pins listed before the repair
------------------------------------------------------------

From build A's routed database, an ECO that lists its slow pins on the extracted wires before the
repair, and repairs again after legalizing, split 18 nets (8 in build A) and left every SRAM pin
under 0.5 ns (worst 0.454 ns) on its own routed output. On that output, extracted, four pins were
still over 0.5 ns: ``_89458_/Y`` and ``_89461_/A2`` at 0.634 ns, ``_89460_/Y`` and ``_89461_/B2``
at 0.532 ns. The second repair did not see them, because the placement estimate of such a short
net is also low (0.413 ns for ``_02487_``). Build B was stopped after its ECO.

Build C: the changed ECO and the skew stage
-------------------------------------------

Build C ran the ECO of commit 811ec99 from the same routed database: build B's ECO, and then
each driver into a changed cell whose estimated slew there exceeds 0.4 ns gets the next larger
drive of its kind (5 drivers, ``_89458_`` and ``_89460_`` from ``o21ai_0`` to ``o21ai_1`` among
them). After the antenna stage a new stage, ``skew`` (``flow/port_skew.tcl``), moves each
``clk_core`` port register more than 0.4 ns above the mean arrival up its own clock path, to the
first net whose driver output arrives no later than the mean plus 0.2 ns, never above a clock
gate or the delay cell it hangs on, and routes the two nets again.

On its own report the ECO upsized five drivers (``_89458_`` and ``_89460_`` from ``o21ai_0``
to ``o21ai_1``, ``_89920_``, ``_90965_``, and ``wire26605`` from ``buf_8`` to ``buf_12``),
changed 112 instances, routed 286 nets again, and ended with setup slack +2.63 ns and hold slack
+0.06 ns, every SRAM pin under 0.5 ns (worst 0.454 ns). The antenna stage needed three rounds (9,
1 and 1 violations, then none). The skew stage moved ``detector.rd_en_reg`` onto
``clknet_0_prd_ungated_clock_8_net`` and removed the buffer it left without load
(``clkbuf_1_1__f_prd_ungated_clock_8_net``); its routing ended with no violation and no antenna
violation. Finish ended at 08:23.

Sign-off of build C was started at 08:24, and its first ten checks had passed by 08:28. The
session ended before its verdict was read, and the build machine was then replaced, so build C's
sign-off, its own checks and its database are in no record. Build C is not the layout of record;
the next layout was built after a second change of the register port's reset handling (run 14).
