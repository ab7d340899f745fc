=================================
01: first synthesis at six lanes
=================================

The first synthesis of the whole RTL at L = 6, on the RTL as it stood just before commit c5e0e99, with the flow's fast-adder settings
(``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, no adder map), counted 52,823 instances against the
specification's estimate of 38,000::

    number instances in verilog is 52823
    floorplan: cells 369026 um2, macros 1525700 um2, taps about 43391 um2, core 2320.2 x 1857.8 um, utilization 45.0%

The lanes are larger than the estimate assumed, because each lane keeps its complex accumulator in
carry-save form (two 32-bit sum and carry pairs) to close the single-cycle accumulate loop with
margin. Global placement met timing at ideal clocks (worst setup slack +2.32 ns, hold +0.13 ns),
so nothing in the RTL had to be shortened.

Decision: the lane count was set to five, the value in the accepted range of five to seven that
comes nearest 38,000 instances (run 02). With the synthesis script as it stood at the end of the
trial netlist, L = 6 gave 58,616 instances and 4,727 flip-flops, and L = 5 gave 52,958 and 4,432.
The instance count stays above the estimate with every accepted L. It is within the sign-off
ceiling of 76,000, and the design is neither padded nor cut to move it.
