===========================================
06: ECO on the routed database, sign-off run
===========================================

RTL of commit a749fb1 (frozen) with the flow of commit 2c909fb. The stages up to detailed routing
are those of run 05 and were not run again. Then ``make eco antenna finish`` and
``signoff run signoff/pangani_prd.toml -j 8 --record``.

ECO
---

``flow/eco.tcl`` works on the routed database with every unchanged cell locked
(``runs/06/eco-log-excerpt.txt``):

* Ten long SRAM clock nets got a ``clkbuf_16`` at the macro pin, and the seven over 300 um a second
  one at the gate. The longest ran 955 um from the write gate of input-buffer bank 0 to its macro.
* Nine clock leaf nets had flip-flops over 250 um from their driver; those 20 flip-flops moved to
  a ``clkbuf_8`` of their own.
* ``repair_design`` with ``test_mode`` free and a 20% margin found 388 slew and 19 capacitance
  misses on placement-estimated wires, resized 325 cells and inserted 99 buffers. Hold repair then
  added 6 buffers.
* 456 cells changed, and only their 1,363 nets were routed again: 5,397 router violations at the
  first pass, none after the last. The antenna stage then inserted 19 and 1 diodes
  (``runs/06/antenna-log-excerpt.txt``) and left no violation.

The ECO takes 28 minutes on six threads and the antenna stage 25 on eight, most of it in the
router's pin access.

Sign-off
--------

A first run on this database still held the metal fill, which the GDS lacked, so ``drc`` and
``lvs`` failed on it again (``runs/06/signoff-eco-with-fill.txt``; stopped before ``drc``
finished). Metal fill is now off (``flow/finish.mk``). The figures below are from the run
after that.

The verdict is SIGNOFF OPEN: 27 checks pass, and ``electrical`` and ``clocks`` fail on items
listed in ``signoff/pending`` (``runs/06/signoff-summary.txt``; the figures are in
``runs/signoff.csv``).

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
     - +2.482
     - +3.933
     - +4.482
     - +6.734
     - +9.516
     - +10.691
   * - hold slack (ns)
     - +0.335
     - +0.170
     - +0.081
     - +0.335
     - +0.170
     - +0.081

TNS is 0 everywhere. The ECO cost 0.17 ns of setup at ss against run 05, through the macro clock
buffers on the read side. The kit's DRC deck finds no violation, LVS passes all 10 items with the
SRAMs as black boxes, and the router's checker and ``check_antennas`` find nothing. Power on the
workload is 98.7 mW (44.7 mW in the macros, 12.4 mW in the clock network), and the static drop is
0.58 mV (0.03%). Coverage is 99.4% of lines and 98.9% of branches, and the bench catches 93.3% of
the mutants (85.0% in control logic).

The project's own checks ran on the same final layout (``runs/06/own-checks.txt``): all eight
chains flush, no control output is unknown after any reset, 97.8% of the flip-flops are gated,
the read-to-lane latency is 6 cycles, and the idle standard-cell power is 4.3% of the busy
(2.38 mW over 55.36 mW, tt, extracted). The busy window of that ratio is the first 30 us of the
workload; sign-off's own power run over the whole window gives 53.9 mW of standard cells.

Against run 05, the ECO cleared every miss at tt and ff and the ``test_mode``, macro clock and
read-data misses at ss. What is left:

* ``electrical``: 85 pins at ss over the 0.5 ns slew limit, worst 0.62 ns, on SRAM address and
  data-in nets and some logic near the macro faces. Repair estimates wires from placement, and
  these nets were routed round the macros, so their extracted slew is up to 25% above the
  estimate that the 20% margin covered. Next step: repair against the extracted parasitics, or
  with a 0.4 ns limit on nets that reach a macro.
* ``clocks``: five of the flip-flops moved to the new leaf buffers of the correlator's read
  addresses see 192 ps of clock slew at tt (limit 150). The buffer stands at the centroid of
  flip-flops that still lie far apart. Next step: one buffer per cluster.

RTL freeze
----------

This run and coverage called for no RTL change: every miss lies in the layout. The RTL is frozen
at commit a749fb1. At 45% utilization it gives a core of 2,312.0 x 1,849.6 um and a die of
2,332.2 x 1,871.4 um (4.364 mm2).

.. image:: routed.png

Not checked: metal density (no fill, and the sign-off run checks none).
