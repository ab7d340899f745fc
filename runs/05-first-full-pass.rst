====================================================
05: first full pass to GDS and the full sign-off run
====================================================

RTL of commit a749fb1 (L = 5) with the flow of commit e9ff7f4 and the drop-report supply names
of ``flow/finish.mk``, ``make finish`` with eight threads (six for detailed routing), then
``signoff run signoff/pangani_prd.toml -j 8 --record``. Synthesis gave 52,826 cells and 4,444
flip-flops. The floorplan is the 45% outline of run 02: core 2,312.0 x 1,849.6 um, die 2,332.2 x
1,871.4 um (4.364 mm2).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, func (ns)
     - Hold (ns)
     - Setup, shift (ns)
     - Notes
   * - placement
     - 27 min
     - +2.88
     - +0.08
     - not read
     - ideal clocks
   * - clock tree
     - 3 min
     - +1.41
     - +0.15
     - +7.00
     - SDC read again after the tree; hold margin 0.15 ns
   * - global route
     - 15 min
     - +2.71
     - +0.12
     - +6.99
     - no overflow; 0 antenna violations after repair
   * - detailed route
     - 45 min
     - not read
     - not read
     - not read
     - 26,539 violations at the first pass, 0 after 16; two antenna rounds (128 and 18 diodes)

Stage figures come from ``prd_timing_STAGE_MODE.txt`` with placement-estimated wires. The
clock tree builds one branch for each unit gate at the ``clk_core`` entry and balances the
ungated registers with delay buffers, so the insertion delay at ss is about 5 ns
(``checks/clock_tree.py`` on the final database: 4.26 to 5.37 ns at ss, 1.65 to 2.05 ns at ff).

A trial of the tree on the placed database of run 02 first showed 689 setup misses of up to
2.41 ns, all at scan-enable pins. Scan enable carried a 5 ns input budget from the mean clock
arrival (5.3 ns), and its buffer tree across the die took another 4 ns, which broke the 12.5 ns
crossing bounds into ``clk_stream`` and ``clk_reg``. The tester switches scan enable with the
clocks stopped, so the flow SDC now gives it 1 ns. No functional path missed.

Sign-off
--------

25 checks passed and four failed (``runs/05/signoff-summary.txt``, items in
``runs/05/signoff-items.txt``). The main figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - func ss
     - func tt
     - func ff
     - shift ss
     - shift ff
   * - setup slack (ns)
     - +2.655
     - +4.128
     - +4.613
     - +6.739
     - +10.694
   * - hold slack (ns)
     - +0.375
     - +0.172
     - +0.082
     - +0.375
     - +0.082

Power on the workload is 98.4 mW (44.7 mW in the macros, 12.3 mW in the clock network), and the
static drop is 0.58 mV (0.03%). The router's checker finds no violation, and the kit's DRC deck
finds nothing in the GDS. Bench, gate-level simulation, coverage, mutants, equivalence, crossings
and the RTL comparison passed.

The four failures:

* ``electrical``: 312 pins over the 0.5 ns slew limit at ss. The worst (3.18 ns) are on the
  ``test_mode`` net, which the flow holds at 0 by case analysis, so buffer insertion never
  touched it. The macro clock pins follow (up to 1.97 ns): each SRAM port clock gate drives its
  macro over up to 955 um of wire, because a net with one sink gets no tree. Five SRAM address
  pins are at 0.50 to 0.525 ns, and two read-data pins of PDP0 drive up to 32.6 fF against
  their 27.6 fF limit (``runs/05/max-slew-func-ss-head.txt``).
* ``clocks``: ten flip-flops of the correlator's read addresses see 161 ps of clock slew at tt
  (limit 150), on a leaf net spread over 590 um.
* ``drc`` and ``lvs``: the GDS lacks the metal fill of the database. The platform's layer map
  has no entry for the fill layers, so the stream-out dropped them. The deck found no
  violation in what was there.

Fix
---

An ECO stage on the routed database (``flow/eco.tcl``, run 06) buffers the long macro clock
nets and the far flip-flops of the leaf net, repairs slew and capacitance with ``test_mode``
free and a 20% margin, and reroutes only the changed nets. A run-time copy of the layout
technology maps the fill layers to datatype 28 (``flow/layout_tech.py``).

Not checked in this run: the idle-power ratio (its simulation was too slow, see
``doc/checks.rst``), and metal density, which the sign-off run does not check.
