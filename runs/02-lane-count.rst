========================================
02: five lanes, placed on the floorplan
========================================

RTL of commit 6d3bad5 with the flow of commit 6e62e1c, L = 5, ``make place`` with eight threads (about 35 minutes, 22 of them in global
placement).

Synthesis and floorplan
-----------------------

From ``prd_synth_cells.txt`` and the floorplan log::

    instances 52958
    flops 4432
    clock_gates 123
    gated_flops 4346
    gated_share_pct 98.1
    floorplan: cells 355252 um2, macros 1525700 um2, taps about 42828 um2, core 2312.0 x 1849.6 um, utilization 45.0%

Of the 123 clock gates, 27 are in the RTL and 96 were inferred by synthesis for enabled registers.
The die is 2,332.2 x 1,871.4 um. Eight scan chains were stitched by placement: six of 625 to 628
flip-flops on ``clk_core``, one of 582 on ``clk_stream`` and one of 85 on ``clk_reg``.

Placement
---------

Detailed placement reached 47% utilization (2,000,954 um2 of cells, taps and macros over the core).
Timing with ideal clocks, from ``prd_timing_place_func.txt`` and ``prd_timing_place_shift.txt``::

    func:  worst slack max 3.04   tns max 0.00   worst slack min 0.12
    shift: worst slack max 6.73   tns max 0.00   worst slack min 0.13

The worst setup paths are ``rpt_ready`` into the detector's read enable (+3.04 ns), the root-store
read face into its bank-select register in the half cycle after the macro's falling-edge output
(+3.23 ns), and the root operand into the correlator's partial products (+3.27 ns). The six-cycle
read-to-lane path closes with over 3 ns to spare at every stage.

Cause and fix
-------------

The SDC sets a maximum transition of 0.5 ns on the whole design, because OpenSTA does not take
``set_max_transition`` on the SRAM's address and mask pins alone. Repair buffers for that limit
grew the standard-cell area by about 16% during placement (355,252 um2 to 475,253 um2 with taps).
The logic clusters in the middle of the band at a target density of 0.55 (layout picture below),
and routing was not yet tried, so congestion at the macro faces is unchecked.

.. image:: placed.png

Not checked in this run: clock tree, routing, parasitics, power, IR drop.

Repeat from a clean clone
-------------------------

``make place check-floorplan early`` on a fresh clone of commit c69f1a0 (same RTL and flow) gave the
same figures to the last digit (func +3.04 ns setup and +0.12 ns hold, shift +6.73 ns and
+0.13 ns), 70 of 70 floorplan and scan checks, and SIGNOFF PARTIAL from the early run with lock not
applicable outside the project's checkout, and sdc, constrained, exceptions and placement passing.
The three stages took 37 minutes on eight threads.
