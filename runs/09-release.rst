=========================================
09: Signed-off closure run and release 1.0
=========================================

RTL of commit a749fb1 (frozen, unchanged) with the flow of commit 015335f. Two builds ran from
fresh clones with an empty ``build/``, at eight threads:

* The record build, a clone of commit 0298264. ``make finish NUM_CORES=8`` ran the stages up to
  detailed routing once. Its ECO stage was stopped when a trial build of the same database met
  the router failure described under `ECO`_; the clone was brought to commit 015335f, which
  changes only ``flow/eco.tcl`` and ``flow/stage.py``, and ``make finish`` ran again: every stage
  up to ``route`` was up to date by the content of its inputs, and ``eco``, ``antenna`` and
  ``finish`` ran. ``signoff run signoff/pangani_prd.toml --record -j 7`` on its final database
  gave SIGNOFF PASS and the figures of ``runs/signoff.csv`` (``runs/09/signoff-record-summary.txt``).
  ``make checks`` and ``make handoff-check`` ran on the same database.
* The release build, a clone of commit 015335f. ``make finish NUM_CORES=8`` ran every stage from
  synthesis in one pass; its ECO stage met the same DRT-1231 stop on the same pin and ran the ECO
  a second time, as the record build did. Its ``6_final.v``, ``6_final.def`` and ECO timing
  report are byte for byte those of the record build. Before its sign-off step the clone was
  brought to commit 1f496ce, which changes only ``README.md``, ``doc/``, ``runs/`` and
  ``signoff/pending``, so that the record check compares with the recorded figures. ``make
  signoff NUM_CORES=8`` then found every stage up to date, ran ``signoff run`` and gave SIGNOFF
  PASS, 29 checks with ``record`` (21 of 21 figures within 2%) and not applicable ``lock``,
  ``frozen``, ``rebuilt``, ``levels`` and ``faults``, and ``make checks`` passed every own check
  (``runs/09/signoff-make-signoff-summary.txt``, ``runs/09/own-checks-release.txt``). ``make
  handoff-check`` wrote and read back the 11 views. ``signoff run signoff/pangani_prd.toml
  --release -j 8``, run from the working copy at commit 1f496ce on the release build's
  ``build/``, so that the lock is compared too, gave SIGNOFF PASS with the release bars: 30
  checks pass, ``lock`` and ``record`` among them, and ``frozen``, ``rebuilt``, ``levels`` and
  ``faults`` are not applicable (``runs/09/signoff-release-summary.txt``). Release 1.0 is commit
  1f496ce with this layout.

What changed since run 08
-------------------------

* Clock tree stage (11bf8a1): each clock gate with a load over 150 um away gets a ``clkbuf_16``
  beside it (39 gates), and every clock port drives a ``clkbuf_16`` just inside the core.
* ECO (0298264): each clock net with a pin over 0.45 ns on the extracted wires gets more drive, a
  ``clkbuf_16`` beside a weaker driver or, behind a ``clkbuf_16``, one a quadrant of its loads.
* ECO stage (015335f): when the ECO's router stops for want of a pin access point (DRT-1231), the
  stage runs the ECO again with that pin's net rerouted too.
* Locked limits: the die-area goal of 4.320 to 4.366 mm2 (bb61359).

Clock-net slew
--------------

Worst slew at a clock-net input pin at ss, read by OpenSTA with the flow's setRC on the final
database with its ``6_final.spef`` (a script outside the flow, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - Net
     - Run 08
     - Run 09
   * - enable-gate nets ``_46989_``, ``_46990_``
     - 1.003, 1.010
     - under 0.38
   * - SRAM write-gate nets to the far-face buffers
     - 0.560 to 0.782
     - under 0.38
   * - ``clk_root``, ``clk_stream``
     - 0.596, 0.461
     - under 0.38
   * - ``prd_clk_core_trunk``
     - under 0.38
     - 0.387

At the clock tree stage, on placement-estimated wires, the trunk was at 0.514 ns and the top
net of one enable gate's tree (``clknet_0__46980_``) at 0.485; on the routed wires the ECO read
that net at 0.457 ns and split it onto four ``clkbuf_16``.

SRAM-pin slew by stage
----------------------

Worst slew at an SRAM input pin at ss (``runs/09/sram-slew-by-stage.txt``), as in run 08:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst (ns)
     - Pins over 0.5 ns
   * - global placement, before repair
     - 1.313
     - 88 of 456
   * - detailed placement
     - 0.492
     - 0
   * - clock tree
     - 0.494
     - 0
   * - global route (routes' parasitics)
     - 0.386
     - 0
   * - detailed route (extracted)
     - 0.540
     - 1
   * - ECO (extracted)
     - 0.469
     - 0

Sign-off's own extraction reads the worst SRAM pin at 0.379 ns at ss.

ECO
---

The ECO read the route stage's SPEF, split four data nets (three ``din0`` nets of RT1 and one
buffer input) with a ``buf_8`` each, resized five drivers, and split ``clknet_0__46980_`` onto
four ``clkbuf_16`` (``runs/09/eco-changes.txt``). Extracted slack before its routing was +0.369
ns setup and +0.068 ns hold under the flow's constraints, where ``scan_en`` is left free, so
``repair_timing`` did not run.

Its first attempt stopped in the second optimization iteration of the detailed router with
``[ERROR DRT-1231] Pin zc_gen.last_4_reg/RESET_B does not have access point``, a flip-flop about
400 um from every change. Taking up that net's wires and calling the router again in the same
session doubled the violation count at the first iteration (1,031 to 1,946) and left 915
metal-spacing violations on clock nets that 64 iterations did not fix, so the retry now runs in
a new session: ``flow/stage.py`` reads the pin from the ECO's log and lists it in
``prd_eco_access_pins.txt``, and the ECO reroutes that net with the 27 changed ones. The second
attempt routed 28 nets from 1,031 violations to 0, and the antenna stage added one diode.

Sign-off
--------

The verdict of the record run is SIGNOFF PASS: 28 checks pass, and ``lock``, ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` are not applicable (no lock beside the
clone, nothing frozen, no rebuilt view, no levels or faults listed, and the record is being
written). ``signoff lock`` in the working copy of the project gave LOCK PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift tt
     - shift ff
   * - setup slack (ns)
     - +0.977
     - +4.116 (estimate)
     - +4.583 (estimate)
     - +6.891
     - +9.590
     - +10.709
   * - hold slack (ns)
     - +0.414
     - +0.169
     - +0.064
     - +0.414
     - +0.169
     - +0.064

The tt and ff setup figures start at SRAM ``dout1`` pins and rest on the macro's typical-only
view. The worst setup path at ss runs from ``kernel_store.rd_data[13]_reg`` to
``zc_gen.wr_data[28]_reg`` through six ``dlygate4sd3_1`` hold cells (7.4 ns of the 10.9 ns of data
delay). They were inserted by hold repair at the clock tree stage, 831 of them there against 689
in run 08: the new ``clkbuf_16`` beside the clock gates moved the gated branches against each
other. The worst hold path at ff ends on the same ``zc_gen`` registers. Setup slack at ss fell
from +2.097 to +0.977 ns; it still passes.

``electrical`` passes with no pin over a limit: worst slew 0.379 ns at ss, at
``root_store.banks[1].macro.macro/addr0[4]``. ``clocks`` passes: clock-pin slew 134 ps at tt,
``clk_core`` port registers within 0.378 ns of their mean at ss. DRC 0 (density not checked),
LVS 10 of 10, routing without open or short, antennas, IR drop 0.582 mV (0.032%) on VGND and
0.465 mV on VPWR, power 101.2 mW at tt (44.7 mW in the macros, of which 40 are the
``power.macro_mw`` estimate; 13.2 mW in the clock buffers and gates by sign-off's per-instance
power), coverage 99.4% of lines and 98.9% of branches, mutants 100% (30 of 30) and 85% in
control logic with survivors 91, 95 and 108, as in run 08. Cell area is 489,792 um2, the die
4,364,390 um2 (inside the goal), and the final layout holds 64,569 instances without fill,
decap, taps and macros.

Own checks and hand-off
-----------------------

``make checks`` on the record build's final layout (``runs/09/own-checks.txt``): all eight chains
flush (4,444 flip-flops), no control output is unknown after any reset in the RTL or the final
netlist, the floorplan is at 45.01% and the final layout at 48.14%, 97.8% of the flip-flops are
gated, read-to-lane is six cycles, and the idle ratio over the whole busy window is 4.5% (2.545
mW idle over 56.543 mW busy). ``checks/clock_tree.py``, one run per clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss min, mean, max (ns)
     - ss skew (ns)
     - ff min, mean, max (ns)
     - ff skew (ns)
   * - ``clk_core``
     - 3.928, 5.093, 5.756
     - 1.828
     - 1.519, 1.966, 2.236
     - 0.716
   * - ``clk_stream``
     - 2.652, 2.862, 2.940
     - 0.288
     - 1.022, 1.076, 1.107
     - 0.085
   * - ``clk_reg``
     - 1.559, 1.587, 1.608
     - 0.049
     - 0.577, 0.593, 0.617
     - 0.040

``make handoff-check`` wrote the 11 views and read each back, and its bad-input test passed 7 of 7;
on the release build it printed the same view lines (``runs/09/handoff-readback.txt``). ``flow/read_path_slack.py`` on the final layout with the slow
hand-off SPEF gives the six read-to-lane stages +7.947, +2.895, +2.409, +5.742, +4.801 and +6.386
ns at ss, and an SRAM arc 2.895 ns of room at ss (``doc/rebanking.rst``).

Clock tree, before and after
----------------------------

Run 06 is the sign-off run before the redesign; runs 08 and 09 are after it. Clock power here is
the clock group of ``checks/idle_power.py`` over the busy window (standard cells, tt, extracted).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
     - Run 09
   * - insertion at register clock pins, ss, min to max (ns)
     - 4.26 to 5.38
     - 4.44 to 5.75
     - 3.93 to 5.76
   * - insertion at register clock pins, ff, min to max (ns)
     - 1.65 to 2.06
     - 1.71 to 2.23
     - 1.52 to 2.24
   * - skew, ss / ff (ns)
     - 1.12 / 0.40
     - 1.31 / 0.52
     - 1.83 / 0.72
   * - clock power, busy window (mW)
     - not measured this way
     - 13.75
     - 14.11
   * - delay buffers at the tree stage
     - 163 (trial A)
     - 221
     - 223
   * - hold buffers at the tree stage
     - 840 (trial A)
     - 689
     - 831
   * - worst setup slack, ss (ns)
     - +2.482
     - +2.097
     - +0.977
   * - worst hold slack, ff (ns)
     - +0.081
     - +0.052
     - +0.064
   * - worst clock-pin slew, tt (ps)
     - 192
     - 135
     - 134
   * - clock-net slew at ss
     - not recorded
     - 28 pins over 0.5 ns
     - 0 pins over
   * - idle ratio
     - 4.3% (first 30 us)
     - 4.5%
     - 4.5%

Run 09 closes the clock-net slew at the price of a wider spread: the ``clkbuf_16`` beside the
clock gates make some gated branches earlier (minimum insertion at ss 3.93 ns against 4.44), and
hold repair then added 142 more buffers than in run 08. The insertion and skew aims (about 3 ns
and 0.5 ns at ss) are not reached; :doc:`07-clock-tree-trials` gives the cause.

Not done or not checked
-----------------------

* The record build's clone was brought forward between stages (above); the release build ran
  its flow in one pass and was brought forward only before its sign-off step.
* Both builds ran outside the project's working copy, where sign-off finds no lock; the lock was
  compared by ``signoff lock`` and by the ``--release`` run from the working copy.
* ``make handoff`` and ``--release`` ran on the same database but not inside one ``make`` call:
  the hand-off views were written by ``make handoff-check`` beside ``make signoff``.
* Metal fill is off and density is not checked.
* The clock-net slew table comes from a script run by hand, not from a flow report.
