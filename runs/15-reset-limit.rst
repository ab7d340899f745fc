15: The layout rebuilt after the core-reset limit was stated
===========================================================

Commit db6f9a4 states a limit on the core reset: once ``rst_core_n`` or ``rst_reg_n`` has risen,
``rst_core_n`` stays high for at least five ``clk_reg`` cycles (interface specification, section
Resets; DR-17). Within that window a second core reset can leave the core while the register
port's ``core_ready`` is still low from the first reset, and a request can then be executed twice.
The commit changes no logic: among the build's inputs only a comment in ``rtl/prd_regs.sv``
changed, and since the flow reruns a stage whenever the content of its inputs changes, the whole
layout was built again. Run 15 is that build and its sign-off.

Build
-----

``make finish NUM_CORES=8`` from an empty ``build/`` at commit db6f9a4, on the build machine (15
cores), with ``make ci CI_CORES=7`` in a fresh clone beside it for its first 32 minutes. Stage
results were written at: synthesis 00:41, floorplan 00:43, global placement 01:07, detailed
placement 01:09, the tree 01:14, global routing 01:25, detailed routing 02:40, the ECO 03:04, the
antenna stage 03:18, the skew stage 03:37, the slew stage 03:52 and finish 03:56: 3 hours 16
minutes from the start of synthesis to GDS.

The synthesized netlist equals run 14's except for the source line numbers that Yosys writes in
its ``src`` attributes for ``prd_regs.sv``. Every stage's database from the floorplan to
``6_final.odb`` is byte for byte the same as run 14's, and so are ``6_final.v`` and
``6_final.sdc``. ``6_final.gds`` differs only in the dates of its library and structure records,
and ``6_final.spef`` only in its ``*DATE`` line. Run 14's layout came from two make runs (through
the skew stage, then the slew stage and finish); run 15 shows that one make run from committed
files gives the same layout.

Sign-off
--------

``signoff run signoff/pangani_prd.toml --out build/signoff/pangani_prd --record -v -j 8``
(``runs/15/signoff-summary.txt``) gave **SIGNOFF PASS**, 29 checks passed and none failed or
open, in 37 minutes (DRC 2,216 s). ``runs/signoff.csv``, which the run rewrote, is unchanged from
run 14's, and the items of ``electrical``, ``clocks``, ``ir``, ``drc`` and ``lvs`` read the same
as run 14's: setup slack at ss +2.258 ns in ``func`` and +7.455 ns in ``shift``, hold +0.103 ns at
ff, ``clk_core`` port-register skew 0.176 ns, worst slew 0.434 ns, power 99.41 mW, IR drop
0.582 mV, DRC 0 and LVS 10 of 10.

``make checks`` (``runs/15/own-checks.txt``) passed every check with run 14's figures, and a
separate run of ``checks/clock_tree.py --clock clk_stream`` gave 2.244 / 0.299 ns as before.
``make handoff-check`` wrote the 11 views and read all of them back
(``runs/15/handoff-readback.txt``); the Liberty, LEF, netlist and SDC views are byte for byte run
14's, and the SPEF and GDS differ only in their dates. Its bad-input tests each failed as
intended (7 passed).

``make ci`` of commit db6f9a4 passed in a fresh clone with no home folder set, in 32 minutes.
