====
Runs
====

Every flow run that decided something has a record beside this table. Runs of the function checks
(:doc:`04-mutants-coverage`) are recorded beside them but have no row. Slacks are at ss
(1.60 V, 100 C) for setup and at the worse of ss and ff for hold, in ``func`` unless marked, with
OCV, uncertainty, scan flops and clock gates in. Before the clock tree the clocks are ideal.
Area is the standard-cell area of the database at that stage, taps and repair buffers included,
without the 1,525,700 um2 of the eight macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - L
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01-first-synthesis`
     - RTL before c5e0e99
     - 6
     - global placement
     - 0.00 (worst +2.32)
     - 0
     - +0.13
     - not routed
     - not routed
     - 489,159
   * - :doc:`02-lane-count`
     - RTL 6d3bad5, flow 6e62e1c
     - 5
     - detailed placement
     - 0.00 (worst +3.04), shift +6.73
     - 0, shift 0
     - +0.12, shift +0.13
     - not routed
     - not routed
     - 475,253
   * - :doc:`03-trial-clock-tree`
     - RTL 6d3bad5, flow 6e62e1c
     - 5
     - clock tree (stopped in hold repair)
     - not judged
     - not judged
     - -2.96 (stock SDC, not sourced again)
     - not reached
     - not reached
     - not recorded
   * - :doc:`05-first-full-pass`
     - RTL a749fb1, flow e9ff7f4
     - 5
     - GDS, full sign-off (4 checks failed)
     - +2.655 (ss), shift +6.739
     - 0, shift 0
     - +0.082 (ff)
     - 0
     - 0 (deck); GDS lacked fill
     - 470,570
   * - :doc:`06-routed-eco`
     - RTL a749fb1, flow 2c909fb
     - 5
     - GDS after ECO, full sign-off
     - +2.482 (ss), shift +6.734
     - 0, shift 0
     - +0.081 (ff)
     - 0
     - 0
     - 473,981
   * - :doc:`07-clock-tree-trials`
     - RTL a749fb1, placement of 86a1976
     - 5
     - clock tree, six trials
     - +1.33 before repair (trial F)
     - 0
     - +0.15 after repair (trial F)
     - not routed
     - not routed
     - not recorded
   * - :doc:`08-closure`
     - RTL a749fb1, flow dd3b13c
     - 5
     - GDS after four ECO passes, full sign-off (electrical failed)
     - +2.097 (ss), shift +6.913
     - 0, shift 0
     - +0.052 (ff)
     - 0
     - 0
     - 487,710
   * - :doc:`09-release`
     - RTL a749fb1, flow 015335f
     - 5
     - GDS after ECO, full sign-off (SIGNOFF PASS), release 1.0
     - +0.977 (ss), shift +6.891
     - 0, shift 0
     - +0.064 (ff)
     - 0
     - 0
     - 489,792
   * - :doc:`10-release-1.1`
     - RTL 5aaba05, flow cb475a8
     - 5
     - GDS after ECO, one clock-gate level, full sign-off (SIGNOFF PASS), release 1.1
     - +2.766 (ss), shift +6.078
     - 0, shift 0
     - +0.092 (ff)
     - 0
     - 0
     - 484,949
   * - :doc:`11-fresh-clone`
     - build A ab21a9d (release 1.1 design), build B ab21a9d with pins held
     - 5
     - A: GDS, full sign-off from a fresh clone (SIGNOFF PASS, figures of run 10); B: stopped in global-route repair
     - A: +2.766 (ss), shift +6.078
     - A: 0
     - A: +0.092 (ff)
     - 0 (both)
     - A: 0
     - A: 484,949
   * - :doc:`12-pins-held`
     - ac7fc75 (pins of release 1.0 held, fitted wire model)
     - 5
     - GDS after ECO, pins of release 1.0 held, full sign-off (SIGNOFF FAIL: ``electrical``, one net)
     - +2.189 (ss), shift +7.071
     - 0
     - +0.065 (ff)
     - 0
     - 0
     - 492,541
   * - :doc:`13-short-reset`
     - A: 1fea045; C: b97ccca (request synchronizer leaves reset seen, ECO with estimates)
     - 5
     - A: GDS and full sign-off (SIGNOFF FAIL: ``electrical`` two items, ``clocks`` port skew); C: GDS, sign-off not recorded
     - A: +2.627 (ss), shift +7.328
     - A: 0
     - A: +0.054 (ff)
     - 0
     - A: 0
     - A: 480,403
   * - :doc:`14-request-after-reset`
     - f6d0381 (core waits for the port's view of a core reset, slew stage)
     - 5
     - GDS with the skew and slew stages, full sign-off (SIGNOFF PASS, 29 checks)
     - +2.258 (ss), shift +7.455
     - 0
     - +0.103 (ff)
     - 0
     - 0
     - 480,990
   * - :doc:`15-reset-limit`
     - db6f9a4 (core-reset limit stated; comment change only)
     - 5
     - GDS rebuilt in one make run, byte-identical to run 14's but for dates; full sign-off (SIGNOFF PASS, 29 checks)
     - +2.258 (ss), shift +7.455
     - 0
     - +0.103 (ff)
     - 0
     - 0
     - 480,990
