=========================
Pangani-PRD memory rebank
=========================

The block keeps its memories in eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, each of 256
words of 32 bits with one read-write port and one read-only port. The architecture was planned on
three 512x32 macros, which the current sky130 memory release withdraws and the build removes from
the installed kit. The rebank keeps the six core cycles from read address to lane input and adds no
pipeline stage.


Choice of macro
===============

Every memory is 24 or 32 bits wide and at most 695 words deep. During a correlation the input
buffer, the root store and the kernel store are read in the same cycle, and the accumulator reads
and writes one PDP half while the detector reads the other. Each of these reads needs a read port of
its own, so no two of them can share a macro.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Memory
     - Words x bits
     - 256x32 macros
     - 1024x8 macros
   * - input buffer
     - 695 x 32
     - 3
     - 4
   * - root store
     - 417 x 24
     - 2
     - 3
   * - kernel store
     - 139 x 24
     - 1
     - 3
   * - PDP, two halves
     - 2 x 139 x 32
     - 2
     - 8
   * - all memories
     -
     - 8
     - 18
   * - macro area
     -
     - 1.526 mm²
     - 3.659 mm²

The 1024x8 macro delivers one byte per read, so a word needs three or four of them side by side,
and each is filled to at most 68% of its depth. That gives 18 macros against the limit of ten. Its
footprint (455.30 x 446.46 um) is also 6.6% larger than that of the 256x32 macro (479.78 x
397.50 um), so the macro area would grow 2.4 times. No memory needs fewer 1024x8 macros than 256x32
ones, so a mix of the two saves nothing either.


Macro map
=========

Port 0 of every macro takes the writes and port 1 serves every read, so ``dout0`` is left open.
Each macro takes the low eight bits of its memory's address, and the upper bits select the bank.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 18 42

   * - Macro
     - Memory
     - Words
     - Bank select
     - Contents
   * - IN0
     - input buffer
     - 0 to 255
     - address[9:8] = 0
     - antenna 0, antenna 1 bins 0 to 116
   * - IN1
     - input buffer
     - 256 to 511
     - address[9:8] = 1
     - antenna 1 bins 117 to 138, antenna 2, antenna 3 bins 0 to 94
   * - IN2
     - input buffer
     - 512 to 694
     - address[9:8] = 2
     - antenna 3 bins 95 to 138, root sequence in words 556 to 694
   * - RT0
     - root store
     - 0 to 255
     - address[8] = 0
     - root 0, root 1 bins 0 to 116
   * - RT1
     - root store
     - 256 to 416
     - address[8] = 1
     - root 1 bins 117 to 138, root 2
   * - KER
     - kernel store
     - 0 to 138
     - none
     - twiddle table
   * - PDP0
     - accumulator
     - 0 to 138
     - PDP half 0
     - PDP of roots 0 and 2
   * - PDP1
     - accumulator
     - 0 to 138
     - PDP half 1
     - PDP of root 1

``flow/macros.tcl`` places the macros in two rows of four, 40 um from the core edge and 60 um
apart, with the read face (``dout1``) of every macro towards the logic band between the rows. The
positions below are read back from the layout.

.. include:: pin_map.macros.rst


Read-to-lane pipeline
=====================

The rebank adds a 3-to-1 read mux for the input buffer and a 2-to-1 mux for the root store, and it
spreads each memory's read data over two or three macros. Both fit into the existing stages. The
bank is decoded from the read address register in the address cycle, where it drives the macro's
``csb1`` and read clock gate, and it is registered together with the read. The mux stands in front
of the bank-select register, in the half cycle after the macro's falling-edge output. That 6.25 ns
carries the macro's clock-to-output delay, the read wire, the mux, the register's setup and
0.375 ns of setup uncertainty.

The read-to-lane latency is measured on the RTL by ``checks/read_to_lane.py``. In the
``zero_delay`` run of the testbench, all 30,912 lane loads take their product and their kernel
entry six core cycles after the read address, which meets the specification's six cycles.

The table gives the worst setup slack of each stage at ss (1.60 V, 100 C) with OCV, which
``flow/read_path_slack.py`` finds by querying the registers that launch and capture the stage.
Stages 1 and 2 end or start at SRAM pins, so their figures are estimates (see `SRAM timing view`_).
The placed column is from ``3_place.odb`` of the current flow, with ideal clocks and wires
estimated from placement. The final column is from the final layout of run 09 with the clock tree and the
slow-corner SPEF of its hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 8 8 48 18 18

   * - Stage
     - Edges
     - Launch to capture
     - Placed (ns)
     - Final (ns)
   * - 1
     - 0 to 1
     - read address and enable registers to the macros' ``addr1`` and ``csb1``, the read clock gates
       and the bank-select control registers
     - +8.885 (estimate)
     - +7.947 (estimate)
   * - 2
     - 1 to 2
     - macro read data (half cycle) and bank-select control to the bank-select and kernel read
       registers
     - +2.889 (estimate)
     - +2.895 (estimate)
   * - 3
     - 2 to 3
     - bank-select registers to the partial products, kernel read register to the kernel delay
     - +3.563
     - +2.409
   * - 4
     - 3 to 4
     - partial products to the sums
     - +5.828
     - +5.742
   * - 5
     - 4 to 5
     - sums to the rounded product in the broadcast register
     - +4.957
     - +4.801
   * - 6
     - 5 to 6
     - broadcast register to the lane input registers, kernel delay to the kernel window entry
     - +7.252
     - +6.386

You get the final column, and the figures of the next section, with::

   python3 flow/read_path_slack.py build/flow/results/sky130hd/pangani_prd/base/6_final.odb \
       --json build/checks/read_path_slack.json

The script extracts a routed database with the slow corner's rules, or reads the SPEF you give it
with ``--spef``, and it propagates the clocks when the database holds a clock tree. It judges no
slack, because sign-off checks setup on every path, but it fails when a stage matches no register
or has no constrained path. ``tests/flow/test_read_path_slack.py`` shows it failing on a missing
database, on constraints without clocks, on a time-out and on a crashing OpenROAD.


SRAM timing view
================

The SRAM has a Liberty view at the typical corner only, which timing at ss uses with a 10% derate
on its delays. Every figure on a path from or to an SRAM pin is therefore an estimate. The worst
slack of these paths at ss is the margin for that estimate. It is how much the macro's
clock-to-output delay, or its setup time, could grow at ss before the worst SRAM path fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths at ss
     - Placed
     - Final
   * - from an SRAM output, worst slack
     - +2.889 ns
     - +2.895 ns
   * - derated clock-to-output on that path
     - 0.395 ns
     - 0.431 ns
   * - to an SRAM input, worst slack
     - +7.820 ns
     - +6.777 ns


Idle power
==========

Standard-cell power between occasions is 4.5% of that under the sustained workload (2.545 mW
over 56.543 mW in run 09), over the whole busy window of the workload run, on the final netlist
with its SPEF at the typical corner. The specification allows 15%. ``checks/idle_power.py`` measures it::

   python3 checks/idle_power.py build/flow/results/sky130hd/pangani_prd/base/6_final.v \
       --spef build/flow/results/sky130hd/pangani_prd/base/6_final.spef \
       --work build/checks/idle_power --json build/checks/idle_power.json
