==================================
08: Closure run from a fresh clone
==================================

RTL of commit a749fb1 (frozen, unchanged) with the flow of commit dd3b13c. ``make signoff
NUM_CORES=8`` ran in a fresh clone with an empty ``build/``. The stages up to detailed routing ran
once. The ECO stage ran four times on the same routed database while its script was corrected
(below); each time ``flow/stage.py`` reran only ``eco`` and the stages after it, and before each
rerun the route stage's timing report was run again on ``5_3_fillcell.odb`` to give the ECO the
extracted SPEF of that database. The first sign-off run of ``make signoff`` was stopped, and the
sign-off of record is ``signoff run signoff/pangani_prd.toml --record -j 7`` on the final
database (``runs/08/signoff-summary.txt``; figures in ``runs/signoff.csv``). ``make checks`` and
``make handoff-check`` then ran on the same database.

What changed
------------

* Placement: after global placement, ``flow/place_gp_post.tcl`` moves each cell that drives only
  SRAM input pins (and the scan chain) to the middle of those pins' fronts (315 cells; 117 that
  also drive logic stay). ``test_mode`` is free during placement repair, so its net is buffered
  there and not in the ECO.
* Clock tree: trial F of :doc:`07-clock-tree-trials`.
* Global route: repair with 25% slew and 20% capacitance margin on the routes' parasitics.
* ECO: reads the extracted SPEF of the routed database, repairs slew, splits nets that turn onto a
  macro's far face, repairs timing only below a 0.05 ns margin, records what it changed in
  ``prd_eco_changes.txt`` and routes only the changed nets.

SRAM-pin slew by stage
----------------------

Worst slew at an SRAM input pin at ss (``runs/08/sram-slew-by-stage.txt``). Placement and clock
tree use placement-estimated wires, global route its own routes, and detailed route and the ECO
extracted wires (max rules).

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
     - 0.388
     - 0
   * - detailed route (extracted)
     - 0.508
     - 2
   * - ECO (extracted)
     - 0.480
     - 0

ECO
---

The four passes on the routed database, each from ``5_3_fillcell.odb``:

#. Extraction inside the ECO session reordered the routed wires, and the ECO's detailed route
   stopped on 88 of them (``DRT-1010 Unsupported non-orthogonal wire``). The ECO now reads the
   SPEF that the route stage's timing report writes.
#. Repair found 15 slew misses on the extracted wires and only resized their drivers: two din0
   pins of RT1 stayed at 0.508 and 0.501 ns. The nets run from a buffer in the channel between
   RT1 and PDP0 down to the south strip and along it, about 1 mm. A buffer where the route turns
   onto the strip brought them under the limit, but the same step on a net of IN1 that runs
   along the north strip from a driver beside its loads made it slower (0.48 to 0.545 ns).
#. Splitting only nets that turn onto the face left every SRAM pin at 0.480 ns or less, and
   one buffer input above KER at 0.51 ns on a net of the same shape.
#. The split now takes every input pin within 5% of the limit. This pass resized 9 cells, split
   5 nets (``prd_eco_slew_1`` to ``_5``), added 3 hold buffers (extracted hold was -0.066 ns),
   rerouted 37 nets to 0 violations and left no antenna violation
   (``runs/08/eco-changes.txt``).

Sign-off
--------

The verdict is SIGNOFF FAIL: 27 checks pass and ``electrical`` fails. The pending list of the run
was empty, because the flow's reports showed no slew miss.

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
     - +2.097
     - +4.234
     - +4.639
     - +6.913
     - +9.603
     - +10.719
   * - hold slack (ns)
     - +0.423
     - +0.152
     - +0.052
     - +0.423
     - +0.152
     - +0.052

``electrical`` lists 28 pins at ss and 9 at tt::

   slew/func/ss_100C_1v60: 28 pins over; worst clkbuf_0__46989_/A 1.091 ns (at most 0.5), _95272_/GCLK 1.091 ns
   slew/func/tt_025C_1v80: 9 pins over; worst clkbuf_0__46990_/A 0.6755 ns (at most 0.5), ANTENNA_15/DIODE 0.6755 ns

They are the output nets of two enable gates (``_95272_``, ``_95273_``) to their tree roots, of
the eight SRAM write gates and ``root_gate`` round the macros to the far-face buffers
(``prd_macro_clock_N``, 0.61 to 0.87 ns), and the ``clk_stream`` port net to its tree root
(0.514 ns). The flow's stage reports give the SRAM-pin slew only, and repair and the ECO's split
leave clock nets alone, so none of these was mended before sign-off. The
fix is in the clock tree stage (commit 11bf8a1): each gate with a load over 150 um away gets a
``clkbuf_16`` beside it (39 gates at the clock tree stage), and every clock port drives a
``clkbuf_16`` just inside the core. On the placed database that fix leaves only the ``clk_core``
trunk at 0.51 ns on estimated wires; it has not been routed or signed off.

Everything else passes: DRC 0 (density not checked), LVS 10 of 10, routing without open or
short, antennas, IR drop 0.58 mV (0.03%), power 100.9 mW at tt (13.6 mW in the clock network),
clock-pin slew 135 ps at tt, port skew within 0.42 ns, coverage 99.4% of lines and 98.9% of
branches, and mutants 100% (30 of 30) and 85% in control logic. Survivors 91, 95 and 108 change
nothing at the ports: ``det_rd_data`` is only read on the cycle that both versions load; the
stray word of a one-beat block is always written again before any read, and shows only as a
one-cycle shift of a configure command, whose length the interface leaves free; and
``kernel_wr_hold`` stuck at 1 only keeps two clock gates open. Survivor 31 of the last run (a
carry bit that is always 0 when picked) was proved equivalent and set aside.

Own checks and hand-off
-----------------------

``make checks`` on the final layout (``runs/08/own-checks.txt``): all eight chains flush (4,444
flip-flops), no control output is unknown after any reset in the RTL or the final netlist, the
floorplan is at 45.01% and the final layout at 48.09%, 97.8% of the flip-flops are gated,
read-to-lane is six cycles, and the idle ratio over the whole busy window is 4.5% (2.505 mW idle over 56.204 mW busy).
``checks/clock_tree.py`` gives ``clk_core`` 4.44 to 5.75 ns at ss and 1.71 to 2.23 ns at ff,
``clk_stream`` 2.46 to 2.74 and 0.96 to 1.02 ns, ``clk_reg`` 1.25 to 1.43 and 0.49 to 0.53 ns.
``flow/read_path_slack.py`` on the final layout with the slow hand-off SPEF gives the six
read-to-lane stages +8.147, +3.139, +2.096, +5.673, +4.899 and +6.484 ns at ss, and an SRAM arc
3.139 ns of room at ss (``doc/rebanking.rst``). ``make handoff-check`` wrote the 11 views and read
each back (``runs/08/handoff-readback.txt``), and its bad-input test passed 7 of 7.

Clock tree, before and after
----------------------------

Run 06 is the sign-off run before the redesign, run 08 the one after; the clock tree stage
figures compare trial A and trial F of :doc:`07-clock-tree-trials` on one placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - insertion at register clock pins, ss, min to max (ns)
     - 4.26 to 5.38
     - 4.44 to 5.75 (mean 5.02)
     - ``checks/clock_tree.py``, runs 06 and 08
   * - insertion at register clock pins, ff, min to max (ns)
     - 1.65 to 2.06
     - 1.71 to 2.23 (mean 1.94)
     - ``checks/clock_tree.py``, runs 06 and 08
   * - skew, ss / ff (ns)
     - 1.12 / 0.40
     - 1.31 / 0.52
     - ``checks/clock_tree.py``, runs 06 and 08
   * - clock network power at tt on the workload (mW)
     - 12.4
     - 13.6
     - sign-off, runs 06 and 08
   * - tree buffers, delay buffers, dummy loads
     - 711, 163, not counted (trial A)
     - 711, 221, 384 (run 08); 711, 221 (trial F)
     - tree stage and final database
   * - hold buffers
     - 840 at the tree stage (trial A)
     - 689 at the tree stage, 720 in all (run 08)
     - repair logs
   * - worst setup slack, ss (ns)
     - +2.482
     - +2.097
     - sign-off, runs 06 and 08
   * - worst hold slack, ff (ns)
     - +0.081
     - +0.052
     - sign-off, runs 06 and 08
   * - worst clock-pin slew, tt (ps)
     - 192
     - 135
     - sign-off, runs 06 and 08
   * - idle ratio
     - 4.3% (first 30 us of the busy window)
     - 4.5% (whole busy window)
     - ``checks/idle_power.py``, runs 06 and 08

The clock tree costs more than before in delay buffers and clock power, and the insertion and
skew aims (about 3 ns and 0.5 ns at ss) were not reached; :doc:`07-clock-tree-trials` gives the
cause. What it gained is fewer hold buffers, every SRAM clock net short by construction, and the
clock-pin slew at tt within its limit.

Not done or not checked
-----------------------

* The fix for ``electrical`` (commit 11bf8a1) ran only to the clock tree stage; routing,
  extraction and sign-off of it are not done.
* The ECO passes reused one routed database; a fresh clone at the last flow commit would give the
  same database only if the tools repeat exactly at eight threads, which was not checked.
* Release 1.0 was not cut: ``signoff run --release`` allows no open item. The hand-off views
  were written and read back from the run 08 layout (11 views read, ``runs/08/handoff-readback.txt``).
* Metal fill is off and density is not checked.
