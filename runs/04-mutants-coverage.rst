=========================
04: mutants and coverage
=========================

``signoff run signoff/pangani_prd.toml --only lock,design,bench,mutants`` on a clean clone of commit
79e8943 (L = 5), six cores, 7.5 minutes::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 447 s
    figures: bench_occasion_cycles=46658 bench_latency_ns=5.9535e+05 ...

Before the last bench changes the draw over all modules caught 24 of 30 against a bar of 26.
The bench then gained a check that sticky status bits survive writes to other registers (mutant 4),
a held request that ``reg_ack`` and ``reg_rdata`` must ride out (mutant 20), and an occasion whose
transform outputs sit on a round15 boundary in every lane (mutant 30). The result is 27 of 30 over
all modules and 17 of 20 in control logic (bar 14).

Survivors and why no port-level test reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 14
     - antennas 0 and 1 written to swapped input-buffer blocks
     - all four blocks are written before any read, and the sum of non-negative powers over the
       antennas does not depend on their order
   * - 18
     - the register port's done synchronizer is not reset
     - the reset synchronizer holds the port in reset for two ``clk_reg`` edges, which load 0; with
       ``test_mode`` = 1 the acknowledge comes 50 ns later with the same data, and the interface
       specification does not fix the acknowledge latency
   * - 32
     - bit 0 of a lane's resolved carry stuck at 0
     - that bit is 0 whenever a finished sum is read (no one seen in 840 captures at L = 5)
   * - 91
     - the detector read register always loads
     - the detector uses the word only in the cycle its read lands, when both versions agree
   * - 95
     - a stray write for a one-beat block
     - the word is always written again before it can be read
   * - 107
     - the kernel store's clock gate held open
     - it changes power only

Coverage, from ``--only coverage`` on the same tree: 99.4% of lines (1,337 of 1,345) and 98.9% of
branches (524 of 530), with no exclusion. The uncovered points are the odd-row arms of the
carry-save reduction functions (no level leaves that row count), the unused state codes of the
detector and sequencer, and the detector's start test while its clock gate is open in idle, which
only ``scan_en`` = 1 can cause.
