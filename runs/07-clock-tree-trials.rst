======================================
07: Clock tree trials on one placement
======================================

RTL of commit a749fb1 with the placement of the flow of commit 86a1976 (SRAM interface cells at
the macro faces, ``test_mode`` buffered in placement repair). Each trial ran only the clock tree
stage (``do-4_1_cts``, eight threads) on that one placed database, so the trials differ in the
clock tree scripts alone. Figures are at ss with placement-estimated wires, before timing repair
unless marked. Clock power is OpenROAD's ``report_power`` at ss with its default activity, so it
compares the trials but is not the sign-off figure.

Cause of the delay chain
------------------------

Run 05's worst path showed ``clk_core`` passing ``delaybuf_138`` to ``delaybuf_154``. The same
chain came back with the old script on the new placement::

     2    0.307    0.790    0.599    0.599 ^ clk_core (in)
     1    0.021    0.081    0.526    1.125 ^ delaybuf_135_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     1    0.023    0.071    0.239    5.449 ^ delaybuf_153_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.010    0.055    0.219    5.669 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder splits every clock net that drives both clock gates and registers into a
"macro" tree for the gates and a register tree behind ``clkbuf_regs_N``
(``CTS-0011 Clock net "clk_core" for macros has 14 sinks``, ``"clk_core_regs" for registers has
57 sinks``). Its latency balancer then delays each register tree to the slowest gated branch
below the same net (``CTS-0037 Total number of delay buffers: 163``). The design has two gate
levels: the ten unit gates of the RTL, and below them 97 gates that synthesis inserts for
registers with an enable (``clockgate``). The slowest branch of ``clk_core`` is the transform
unit: trunk, unit gate, the unit's tree to its 13 enable gates, an enable gate and a leaf tree of
up to 292 flip-flops, about 5 ns at ss. The 57 registers directly on ``clk_core`` (reset
synchronizers, sequencer, FIFO pointers) were delayed to match it through 19 buffers in series,
and every unit's own register tree got a shorter chain of the same kind. Two further costs sat
on the same path: the ``clk_core`` port drove 0.31 pF of trunk wire with 0.79 ns of slew, and the
``sdlclkp_2`` unit gates took 0.74 ns to drive their trees.

The delay buffers follow from the two gate levels, not from where the gates stand. Removing the
synthesized enable gates would take one level away, but synthesis then gives 60,886 cells against
52,826 and a 45% core of 2,333.1 x 1,868.6 um, a die of about 4.45 mm2, outside the outline goal
of 4.320 to 4.366 mm2. That trial was stopped after the floorplan and is not carried on.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Unit gates
     - SRAM port gates
     - Root buffer, gate size
     - Delay buffers
     - Hold buffers
     - Insertion, min to max (median)
     - Clock power
   * - A (script of run 06)
     - two rows at the pin
     - where placed
     - none, ``sdlclkp_2``
     - 163
     - 840
     - 5.14 to 6.11 (5.49)
     - 10.8 mW
   * - B
     - median of their registers
     - at the clock pin, far face included
     - ``clkbuf_16`` at the pin, ``sdlclkp_4``
     - 208
     - 722
     - 5.33 to 6.46 (5.59)
     - 11.9 mW
   * - C
     - as B
     - as B
     - root buffer, ``sdlclkp_2``
     - 300
     - 928
     - 6.18 to 7.60 (6.71)
     - 13.0 mW
   * - D
     - two rows at the pin
     - as B
     - as B
     - 219
     - 889
     - 6.02 to 7.68 (6.75)
     - 12.9 mW
   * - E
     - one cluster at the band centre
     - as B
     - as B
     - 204
     - 791
     - 5.10 to 6.38 (5.62)
     - not measured
   * - F (kept)
     - as B
     - on the band in front of the macro, ``clkbuf_16`` at each far-face pin
     - as B
     - 221
     - 689
     - 5.36 to 6.53 (5.69)
     - 12.0 mW

Larger leaf clusters (30 sinks within 100 um) and ``-balance_levels`` changed none of these
figures by more than 0.2 ns. Trial F also splits far flip-flops of a leaf net onto a buffer per
group within 100 um (30 buffers): the worst register clock-pin slew at ss fell from 0.353 ns
(``correlator.in_rd_addr[0]_reg``, whose leaf buffer had stood between two groups 450 um apart)
to 0.241 ns.

Sizing the gates gave the largest change (C against B). Gates at their registers (B, F) need
the fewest hold buffers, and F keeps every SRAM clock net short by construction, so the ECO's
macro clock buffers are no longer needed. No trial came near the aims of about 3 ns of insertion
and 0.5 ns of skew, and B and F cost about 1 mW more clock power than A at this stage. F is the
tree of the closure run (run 08).

Not done: the trials were judged at the clock tree stage only, without routing or extraction,
and one seed and thread count.
