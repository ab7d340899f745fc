===============
Project checks
===============

The sign-off command does not trace scan chains and does not look for unknown values after reset.
Two short simulations of the project cover these targets. Both run in Icarus Verilog with the PDK's
functional cell models (``primitives.v`` and ``sky130_fd_sc_hd.v`` from the PDK, compiled with
``-DFUNCTIONAL -DUNIT_DELAY=#1``) and the SRAM model in ``rtl/models``. Under these models every
flip-flop and latch starts unknown, has a clock-to-output delay of 1 ns, and every gate has none, so
a clock tree of buffers and clock gates cannot cause a race. Each script prints its progress and
ends with one line that starts with ``PASS`` or ``FAIL``, and it exits with a non-zero status on
``FAIL``. A check that cannot run fails. This covers a missing file or tool, a report or simulator
line that does not parse, a simulator that crashes or stops early, and a tool that runs past its
time limit.


Scan shift simulation
=====================

The flow stitches eight chains by placement and lists them in
``build/flow/reports/sky130hd/pangani_prd/base/prd_scan_chains.txt``. ``checks/scan_flush.py``
flushes every chain of a netlist and compares the result with that list. You give it a Verilog
netlist or an OpenROAD database, from which it writes the netlist itself::

   python3 checks/scan_flush.py build/flow/results/sky130hd/pangani_prd/base/3_place.odb \
       build/flow/reports/sky130hd/pangani_prd/base/prd_scan_chains.txt

Tap, fill and decap cells are left out of the simulation. Before it simulates, the script checks
that every flip-flop named in the report is a scan flip-flop of the netlist, that every scan
flip-flop of the netlist is on exactly one chain, and that the netlist has no flip-flop without scan.

The testbench holds ``test_mode`` and ``scan_en`` at 1 and every reset port at 1, which the reset
bypass passes straight through. It then shifts the chains of one clock port at a time at 20 MHz,
with the other two clocks stopped. Each chain receives ``0011`` repeated, with a run of five ones
placed eight cycles later for each higher chain number, so that two swapped chains cannot pass. The
run lasts 96 cycles longer than the longest chain of that clock. ``scan_out`` is strobed 5 ns
before each rising edge. A chain passes when all of the following hold.

* The run of ones appears on ``scan_out[N]`` exactly LENGTH cycles after it entered ``scan_in[N]``,
  where LENGTH is the report's figure.
* Every later bit on ``scan_out[N]`` equals the bit sent LENGTH cycles earlier.
* After the last shift, each flip-flop holds the bit that its place in the report predicts. The
  first flip-flop that does not is named, which locates a break in the chain.
* ``scan_out[N]`` does not move while another clock port shifts, so each chain is clocked only from
  the port that the report gives.

The table gives the result on the placed database ``3_place.odb`` (61,661 cells once the physical
cells are removed). Writing the netlist took 3 s, compiling 8 s and simulating 63 to 67 s, about
75 s in all.

======  ==============  ========================  ======
Chain   Clock port      Flip-flops (report, sim)  Result
======  ==============  ========================  ======
0       ``clk_core``    628, 628                  pass
1       ``clk_core``    628, 628                  pass
2       ``clk_core``    628, 628                  pass
3       ``clk_core``    628, 628                  pass
4       ``clk_core``    628, 628                  pass
5       ``clk_core``    625, 625                  pass
6       ``clk_stream``  582, 582                  pass
7       ``clk_reg``     85, 85                    pass
======  ==============  ========================  ======

A later placement run restitched the chains (4,444 flip-flops, 630 on chain 0 down to 87 on chain 7).
Its stitched database ``3_2_place_iop.odb`` passed in the same way in 56 s.

``tests/checks/test_scan_flush.py`` shows the check failing on bad inputs. It ties the scan input of
flip-flop 300 of chain 3 low in a copy of the netlist, swaps flip-flops 10 and 12 of chain 7 in a
copy of the report, and runs the check with a missing netlist, a report line that does not parse, a
report that lists one flip-flop fewer than it states, no simulator on ``PATH``, a time limit of
2 s, a simulator that crashes and one that stops early. Each case must end in ``FAIL`` with the
matching reason. The test takes about two and a half minutes::

   python3 tests/checks/test_scan_flush.py build/flow/results/sky130hd/pangani_prd/base/3_place.odb \
       build/flow/reports/sky130hd/pangani_prd/base/prd_scan_chains.txt

The shift simulation uses ideal timing, so it proves the connection and order of the chains and the
clock of each chain, and nothing about shift timing, which static timing analysis covers in the
``shift`` mode. Capture with ``scan_en`` at 0 is not simulated.


Four-state reset simulation
===========================

``checks/reset_four_state.py`` checks that no control output is unknown after a reset. It runs the
testbench ``checks/reset_four_state_tb.sv`` on each netlist or database that you give it, and on the
RTL with ``--rtl``::

   python3 checks/reset_four_state.py --rtl build/flow/results/sky130hd/pangani_prd/base/1_2_yosys.v

Icarus reads the RTL with ``-g2012``. It prints a ``sorry`` message for a constant select inside an
``always_comb`` process, which only makes that process sensitive to the whole vector and does not
change the result.

The three clocks run at their functional periods (12.5, 32.552 and 50 ns) with ``test_mode`` and
``scan_en`` at 0. Every data input is held at 0, ``rpt_ready`` at 1 and ``reg_req`` low except
during the register reads. The testbench goes through these phases.

===========  ===========================================================================
Phase        Stimulus
===========  ===========================================================================
power_up     All three resets are asserted at time 0 and released together after 400 ns.
core         ``rst_core_n`` alone is asserted for 400 ns and released.
stream       ``rst_stream_n`` alone is asserted for 400 ns and released.
reg          ``rst_reg_n`` alone is asserted for 400 ns and released.
registers    The registers at 0xC2 to 0xCD are read back.
===========  ===========================================================================

Each reset phase is followed by 2 µs of idle clocks and a read of ID (0xC0). The check fails on any
of the following.

* One of ``s_axis_tready``, ``rpt_valid``, ``rpt_last`` and ``reg_ack`` is unknown or floating 5 ns
  after the resets are first asserted, before any clock edge. This catches a control flip-flop that
  the asynchronous reset misses, because a flip-flop that nothing clocks stays unknown.
* One of these outputs is unknown at a falling edge of its own clock in any phase, or a phase has no
  samples in one of the clock domains.
* ``reg_rdata`` has an unknown bit while ``reg_ack`` is high, a read gets no acknowledge within
  40 register clocks, or a register reads other than its reset value from the interface
  specification.

``rpt_data`` is checked in the same way while ``rpt_valid`` is high, but no occasion runs in this
simulation, so ``rpt_valid`` stays low and ``rpt_data`` goes unchecked.

=======================================  ===================  ========
Design                                   Time (compile, run)  Result
=======================================  ===================  ========
RTL                                      below 1 s            pass
``1_2_yosys.v`` (synthesized netlist)    6 s, 5 s             pass
``3_place.odb`` (placed, scan stitched)  8 s, 7 s             pass
=======================================  ===================  ========

In every design the four control outputs are 0 with all resets asserted, no sample was unknown, the
ID reads 0x50524401 after each reset and all twelve registers read their reset values.

``tests/checks/test_reset_four_state.py`` shows the check failing. In copies of the synthesized
netlist it ties off the reset of the flip-flop that drives ``rpt_valid``, and forces unknown data
into the flip-flops that drive ``s_axis_tready`` and ``rpt_last``. It also runs the check with a
missing netlist, no simulator, a time limit of 1 s, a simulator that crashes and simulator output that
does not parse. The test takes under a minute::

   python3 tests/checks/test_reset_four_state.py build/flow/results/sky130hd/pangani_prd/base/1_2_yosys.v

Up to release 1.0 the ``rpt_last`` case was a listed miss: that flip-flop sat behind the
detector's unit clock gate, which stays closed while the block is idle, so it never loaded the forced
unknown and the check passed. Release 1.1 folds the unit enables into the register enables (RTL
commit 5aaba05): the flip-flop is now clocked directly, its enable lies in its data logic, and it
loads the forced unknown at the first edge. The test therefore expects the check to fail on this
case, and the first CI run after the change stopped on it as "listed miss is now caught" until it
was moved to the expected failures.

The weakness behind the old miss remains, found by reasoning and not shown by a case: a flip-flop
behind a clock gate, or with an enable, that stays closed while the block is idle never loads an
unknown in this simulation, and the check sees internal state only through the four control
outputs. None of the four control outputs is behind a gate now. A flip-flop that loads an unknown
only once its unit starts work is outside the check's reach and is left to the testbench, which runs
full occasions.



Unit enable cover
=================

Every register of a unit loads only while its unit enable is high, and the clock gates that
synthesis inserts follow those enables. If an enable missed a cycle in which one of its registers
must change, the block would stop or give wrong results. ``checks/unit_enables.py`` builds the
testbench twice with Verilator, once on the RTL and once on a copy in which the eight unit enables
of the top level are tied high, and runs every test of the bench on both. A probe around the
testbench (``checks/unit_enables_probe.sv``) prints the block's outputs at each falling clock edge
at which they change. The check passes when both builds pass every test and give the same trace::

   python3 checks/unit_enables.py --work build/checks/unit_enables --json build/checks/unit_enables.json

With four threads it takes about three minutes. On the RTL of run 10 all 12 tests gave the same
trace, from 597 output changes in ``zero_delay`` to 4,272 in ``ncs``. The check covers only what
the bench exercises: an enable term that the bench never needs goes unseen.

``tests/checks/test_unit_enables.py`` shows the check failing. It takes ``det_start`` out of
``detector_enable`` (the workload then differs), names a term that does not exist and runs without
Verilator on the path.


Measured targets
================

Five scripts in ``checks/`` measure the targets of the specification that the sign-off command
does not judge. Each prints its progress and ends with ``PASS NAME FIGURE`` or
``FAIL NAME FIGURE REASON``, and it exits with a non-zero status on a miss and whenever it cannot
measure (a missing file, a tool that crashes or runs past its time limit, a report line or section
that it cannot read). Each writes its verdict, figure and details to the JSON file given by
``--json``, from which the README's table of results is filled. The scripts that read a database run
themselves again under ``openroad -python``, so you can start every one of them with ``python3``.
In the commands below, ``$RESULTS`` stands for ``build/flow/results/sky130hd/pangani_prd/base``.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Script
     - Target
     - Input
   * - ``outline.py``
     - utilization 45% at the floorplan, aspect 1 to 1.5, pin edges
     - ``2_floorplan.odb`` and a later database
   * - ``gated_flops.py``
     - at least 90% of flip-flops behind a clock gate
     - a database or a netlist
   * - ``read_to_lane.py``
     - at most six core cycles from read address to lane input
     - the RTL and the testbench
   * - ``clock_tree.py``
     - none (insertion delay and skew are reported)
     - ``4_cts.odb`` or later, the SDC, a SPEF when there is one
   * - ``idle_power.py``
     - idle standard-cell power at most 15% of busy
     - the final netlist with its SPEF, or a placed database

The bad-input tests are ``tests/checks/test_metrics_*.py``. Each runs a script on inputs that must
fail and passes only when the script ends with its ``FAIL`` line, the expected reason, a non-zero
status and a ``FAIL`` verdict in its JSON file.


Outline and pin edges
---------------------

``checks/outline.py`` reads the floorplan database and, optionally, a placed or final one::

   python3 checks/outline.py $RESULTS/2_floorplan.odb $RESULTS/3_place.odb --json build/checks/outline.json

Utilization counts standard cells, tap cells and macros over the core area, as the sign-off
placement figure does, and leaves fill cells out. The utilization of the floorplan must be 45%
within one percentage point, and the die must be a rectangle with a width to height ratio from 1 to
1.5. Every port must lie on the edge that the specification's floorplan gives it. The nearest die
edge to the pin's centre is taken as its edge. The script also reports the die that gives exactly
45% with the floorplan's cell and macro area, core aspect and core margins. This is the outline to
fix at RTL freeze.

.. list-table:: Results on the current flow
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Floorplan
     - Placed (``3_place.odb``)
   * - utilization
     - 45.01%
     - 46.81%
   * - die, width x height
     - 2,332.20 x 1,871.36 um
     - same
   * - die area
     - 4.364 mm²
     - same
   * - width to height
     - 1.246
     - same
   * - cells, macros
     - 0.399 mm², 1.526 mm²
     - 0.476 mm², 1.526 mm²
   * - ports on the west, east and south edges
     -
     - 39, 112, 20, all as specified

At 45% the die would be 2,332.38 x 1,871.51 um (4.365 mm²), within 0.2 um of the current one. The
placed figure is higher because placement adds port, repair and tie buffers. The script took 3 s.
``tests/checks/test_metrics_outline.py`` gives it a missing database, a floorplan with a ninth
SRAM macro (utilization 49.5%), and a placed database in which ``s_axis_tvalid`` has been moved
to the east edge. The placed database passed as the floorplan no longer fails at global
placement, where utilization is only 46.6%, so the ninth macro took its place.


Gated flip-flops
----------------

``checks/gated_flops.py`` takes a database or a Verilog netlist. For a netlist it reads the
platform's LEF files and links the design, so you can also run it on the synthesized netlist::

   python3 checks/gated_flops.py $RESULTS/3_place.odb --json build/checks/gated_flops.json

Every flip-flop's clock pin is traced back through buffers, inverters and clock gates
(``sdlclkp``, ``dlclkp``) to a clock port. A flip-flop counts as gated when at least one clock gate
lies on that path. A gate whose enable is a constant (a tie cell or an undriven net) does not count.
A path that passes any other cell stops there and the flip-flop counts as ungated.

.. list-table:: Results
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Design
     - ``clk_core``
     - ``clk_stream``
     - ``clk_reg``
     - All
   * - ``3_place.odb``
     - 3,713 of 3,770
     - 560 of 587
     - 73 of 87
     - 4,346 of 4,444 (97.8%)
   * - ``1_2_yosys.v`` (earlier synthesis)
     - 3,713 of 3,765
     - 560 of 582
     - 73 of 85
     - 4,346 of 4,432 (98.1%)

The ungated flip-flops are the sequencer (27), the FIFO pointers and their synchronizers (39), the
other synchronizers and reset synchronizers (22) and a few flip-flops of the register port and the
stream framing. These are the registers that the specification lets run between occasions. The run takes 4 s on a database and 7 s on a netlist. The bad-input test builds a small
netlist of four flip-flops, of which one sits behind a working gate, two behind a gate whose enable
is tied high and one on the clock port, and expects 25%. It also gives the script a missing netlist.


Read-to-lane latency
--------------------

``checks/read_to_lane.py`` measures the latency in an RTL simulation. It builds the testbench with
Verilator around ``checks/read_to_lane_probe.sv``, which instantiates the testbench and watches
the design through hierarchical references, and runs ``+test=zero_delay``::

   python3 checks/read_to_lane.py --work build/checks/read_to_lane --json build/checks/read_to_lane.json

The probe records events by core cycle, where cycle k lies between core edges k and k+1.

* An address is presented to an SRAM in the cycle in which that macro's ``csb1`` is low, sampled
  at the falling edge. The probe takes the data from ``dout1`` of the same macro after the falling
  edge that follows the capture.
* For each cycle in which both an input-buffer and a root-store macro are read, it computes the
  product that the specification defines, sat12(round13(X·conj(R))) for each component.
* The lane input registers are the Booth-coded sample (``multiplier_i``, ``multiplier_q``) and the
  kernel window entry (``kernel_out_i``, ``kernel_out_q``) of lane 0. The probe decodes the Booth
  digits back to the sample value at every edge at which lane 0 loads during an inverse correlation.

At the end of the run every lane load is matched with the read presented N cycles earlier, for N
from 1 to 12. The latency is the one N at which every load equals the product of its input and root
reads, and likewise the kernel entry equals the kernel macro's word. The check fails if no N or more
than one N matches every load.

This is the latency the specification means. The count starts in the cycle in which the correlator's
address register drives the macro pins, which is edge 0 of the read-to-lane pipeline, and it ends
when the product of exactly that read is in the lane input register, edge 6. Because the probe
follows values and not control signals, an extra or missing register anywhere on the path (in the
bank select, the multiplier or the broadcast) changes the figure. The RTL and the netlists have the
same cycle behaviour, which the sign-off equivalence and gate-level checks establish.

In ``+test=zero_delay`` 30,912 lane loads were matched, all at 6 cycles for the product and for the
kernel entry. No other distance matched any product, and the best other distance for the kernel
entry matched 1,080 loads (at 1 and 11 cycles, where neighbouring kernel words repeat), so the
result is unique. The figure is **6 cycles**, against a limit of six. The run took 85 s, most of it
the Verilator build.

``tests/checks/test_metrics_read_to_lane.py`` copies the RTL, inserts one register between the
broadcast register and the lanes on the product and the kernel alike, so that the engine still
computes correct bins, and expects the check to fail with 7 cycles. It also runs the check with a
missing RTL folder.


Pin positions
-------------

``flow/pin_map.py`` with ``--compare`` reads every signal pin of a database and compares its edge,
layer, position and size with a list written by ``flow/pin_positions.py``. ``make checks`` runs it on
the final layout against ``flow/pins_release_1_0.csv``, release 1.0's pins, and fails when any pin
differs or is missing::

   python3 flow/pin_map.py $RESULTS/6_final.odb --compare flow/pins_release_1_0.csv \
       --pins build/checks/pin_map.rst --macros build/checks/pin_map.macros.rst

``tests/flow/test_read_path_slack.py`` shows it failing on a pin moved by two tracks, on a list
without one port and on a missing list. The same test runs ``flow/pins.tcl`` on the floorplan, where
the release list must place all 171 pins, and a list without one port, with an unknown port, with a
short line or with an unknown edge, or a missing list, must each stop it.


Clock tree insertion delay and skew
-----------------------------------

``checks/clock_tree.py`` reports the ``clk_core`` tree once it is built, and another clock's with
``--clock`` (``make checks`` runs it for ``clk_reg`` too)::

   python3 checks/clock_tree.py $RESULTS/4_cts.odb constraints/func.sdc --json build/checks/clock_tree.json
   python3 checks/clock_tree.py $RESULTS/6_final.odb constraints/func.sdc --spef $RESULTS/6_final.spef \
       --json build/checks/clock_tree.json

It runs one OpenROAD session for each corner (ss at 1.60 V and 100 C, ff at 1.95 V and -40 C, with
the SRAM's typical view), reads the SDC with ``clock_tree_built`` set, propagates the clocks and
removes the derates, so that the figures are the tree's own delays. Without a SPEF, wires are
estimated from placement. For every flip-flop on ``clk_core`` the script takes the arrival of the
rising source edge at its clock pin. It reports the minimum, mean and maximum of these arrivals and
their spread as the skew. This is a global skew, and it bounds the skew between any launching and
capturing pair. The specification sets no number for either figure, so the script fails only when
no tree is built (less than half of the flip-flop clock nets are driven by a buffer or inverter) or
when it cannot measure.

.. list-table:: ``4_cts.odb`` of the current flow, 3,770 flip-flops, placement estimates
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Minimum
     - Mean
     - Maximum
     - Skew
   * - slow
     - 4.770 ns
     - 5.239 ns
     - 5.813 ns
     - 1.043 ns
   * - fast
     - 1.852 ns
     - 2.029 ns
     - 2.250 ns
     - 0.398 ns

The figures agree with OpenSTA's ``report_clock_latency`` for the rising edge, which the script
prints in its log. The insertion delay at the slow corner is 46% of the 12.5 ns period, a result of
the unit clock gates, the gates at every SRAM port and the gates that synthesis adds. The port
budgets count from the mean arrival, so the size of the delay matters less than its spread. The run
takes about 65 s with one corner after the other. ``tests/checks/test_metrics_clock_tree.py`` gives
the script the placed database, which has no tree, and a missing SPEF.


Idle power ratio
----------------

``checks/idle_power.py`` measures standard-cell power between occasions against that under the
sustained workload, from a gate-level simulation of the netlist and OpenSTA inside OpenROAD at the
typical corner (``tt_025C_1v80``). You give it the final netlist with its SPEF, or a placed
database, whose wires are then estimated from placement::

   python3 checks/idle_power.py $RESULTS/6_final.v --spef $RESULTS/6_final.spef \
       --work build/checks/idle_power --json build/checks/idle_power.json
   python3 checks/idle_power.py $RESULTS/3_place.odb --threads 3 \
       --work build/checks/idle_power --json build/checks/idle_power.json

``--threads`` sets both the jobs of the simulator build and the simulations that run at once, and
it is 4 unless you give it.

The script goes through these steps.

#. It writes the netlist from the database, if it was given one.
#. It writes the cell models. Yosys reads the typical Liberty file without ``-lib`` and writes each
   cell's function as a module, with the flip-flops as ``always`` blocks with nonblocking
   assignments. The script adds the integrated clock gates (``sdlclkp``, ``dlclkp``), whose latch
   is transparent while ``CLK`` is low and whose output is ``CLK`` and the latch, and empty modules
   for tap, fill, decap and diode cells. Every cell type of the netlist must have a model.
#. It builds the testbench of ``design.json`` with Verilator around the netlist, the models, the
   SRAM model in ``rtl/models`` and ``checks/idle_power_probe.sv``, which instantiates the
   testbench and dumps activity as SAIF. The build is kept while its inputs are unchanged.
#. It runs ``+test=workload`` (the ``workload`` of the ``[power]`` table in
   ``signoff/pangani_prd.toml``) on the netlist. The testbench must pass, report at least one
   occasion and print the figures that bound the windows. The busy window runs from
   ``busy_start_ns`` to ``busy_end_ns``, from the last beat of the first occasion to the last
   summary word of four back-to-back occasions. The idle window runs from ``idle_start_ns`` to
   ``idle_end_ns``, 30 µs with the clocks running after the last summary word.
#. It splits the busy window at whole nanoseconds into two segments for each thread. It then runs
   the testbench to the start and to the end of every segment and of the idle window, each run with
   a SAIF dump that opens 10 ns before the start of its segment. Every dump must open and close at
   its planned time. The busy window must hold the summary word of every occasion that the
   testbench reported, and the idle window must contain no stream beat, report word or register
   request.
#. The activity of a segment is the difference between its two dumps, and the activity of a window
   is the sum over its segments.
#. It reads each window's SAIF with ``read_saif -scope idle_power_probe/bench/dut``, the SPEF and
   the SDC, and runs ``report_power``. At least 95% of the pins must take their activity from the
   SAIF. Standard-cell power is the total less the macro and pad groups, so the SRAMs are left out.

The ratio of idle to busy standard-cell power must be at most 15%.

The dumps are subtracted because Verilator's SAIF writer counts every net that is high when the
dump opens as one toggle, and it gives the duration from time 0. Both dumps of a segment open at the
same time, so these terms cancel. A window split into segments gives the same activity as one dump
over the whole window. On ``3_place.odb``, a 60 µs window dumped whole and in three segments gave
the same high time and toggle count on every net of the block, and only the probe's own counters
differed.

Flip-flops and the clock gate latch switch in the time step of their clock edge, and the
nonblocking assignments keep a flip-flop behind a clock buffer or gate from taking the value that
another flip-flop loads at the same edge. For the same reason the probe counts handshakes at the
falling clock edge. At the rising edge it runs in the same time step as the netlist's flip-flops
and in no fixed order, and it then missed the last summary word of the workload.

On ``3_place.odb`` over the whole busy window (223,587 to 2,624,257 ns), the check passes with a
ratio of **1.5%**. The busy window held 1,668 stream beats, 13 report words with all four summary
words and 3 register requests. Every pin took its activity from the SAIF in both windows. The placed
database has no clock tree yet, so its clock group holds only the clock gates. The final netlist
has not been measured over the whole busy window. An earlier version of the script measured it over
the first 30 µs of the busy window only (run 06), and those figures are given for comparison.

.. list-table:: Standard-cell power at ``tt_025C_1v80`` in mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - ``3_place.odb`` idle
     - ``3_place.odb`` busy (whole window)
     - ``6_final.v`` idle
     - ``6_final.v`` busy (first 30 µs)
   * - clock
     - 0.033
     - 1.213
     - 1.782
     - 12.817
   * - sequential
     - 0.310
     - 10.008
     - 0.310
     - 10.283
   * - combinational
     - 0.293
     - 30.009
     - 0.285
     - 32.264
   * - standard cells
     - 0.636
     - 41.230
     - 2.377
     - 55.363
   * - macros (left out)
     - 0.076
     - 4.679
     - 0.076
     - 4.715
   * - ratio
     - 1.5%
     -
     - 4.3%
     -

On ``3_place.odb`` with three threads the whole measurement took 15.7 minutes. The simulator build
took 5.7 minutes and the netlist passed ``+test=workload`` in 16 s. The twelve dumps of the busy
window and the two of the idle window took 9.2 minutes, in two rounds of about 4.5 minutes. A
dump runs at about 1.5 µs of the busy workload per second, against about 230 µs per second without
one, so a single dump over the 2.4 ms of the busy window would take about 27 minutes. About two
thirds of that time goes to the SAIF writer's hash-table lookup of each net that changes, and
compiler options did not shorten it. Subtracting the dumps took 12 s and the two power runs 15 s.
With the build in place the measurement takes about 10 minutes, and more threads shorten the dumps
in proportion.

``tests/checks/test_metrics_idle_power.py`` builds four flip-flops in a chain with the script's own
models, the second behind a clock buffer, the third behind a clock gate and the fourth behind the
gate and a second buffer. The data must move one stage per clock edge and stop behind the gate
while its enable is low. The same test with the flip-flop models changed to blocking assignments
must fail, and it does, because the data then passes every stage in one edge. The script is also
given a netlist without a SPEF, a netlist with a cell that has no model and a sign-off configuration
without a power window. With ``--quick`` the test stops there and takes about 25 s.

Without ``--quick`` the test changes two copies of the database it is given. In the first, every
flip-flop behind a clock gate is moved onto the clock ahead of the gate, through any buffers and one
gate at a time, and a ``mux2`` selected by that gate's enable (``GATE``, or ``GATE`` or ``SCE`` for
a scan gate) feeds the flip-flop its own output while the gate would be closed. The function is
kept, but these flip-flops are clocked between occasions. The script must fail on this copy twice.
With a busy window from ``busy_end_ns`` to ``idle_start_ns`` it must find that the window holds
no summary word, and the whole measurement must give a ratio above 15%. In the second copy, the
enable of every unit and SRAM clock gate is tied high, and the whole measurement must again give a
ratio above 15%.

The table gives the result on ``3_place.odb`` with ``--threads 3``. The test took 27 minutes, most
of it in two simulator builds and the whole measurement on the first copy. In that copy 4,346 of
the 4,444 flip-flops were moved past 107 clock gates, with 8,188 multiplexers, and the testbench
passed on it.

.. list-table:: Bad inputs on ``3_place.odb``
   :header-rows: 1
   :widths: 30 50 20

   * - Input
     - Script's result
     - Test
   * - busy window from ``busy_end_ns`` to ``idle_start_ns``
     - the busy window holds 0 of the 4 summaries of the workload
     - pass
   * - gated flip-flops clocked while idle
     - 28.4% above 15.0% (14.018 mW idle, 13.680 mW of it sequential, over 49.318 mW busy)
     - pass
   * - unit clock gates held open
     - the testbench did not pass on the netlist (report word 4 wrong, six errors)
     - miss

The last case is a miss. With the gates held open the testbench fails on the netlist, so the script
stops before it measures power and the expected reason is not seen. Some registers behind the unit
gates rely on the gate to hold their value.


Mutant 31
=========

Mutant 31 of the sign-off draw over all modules forces bit 0 of lane 0's Q carry to 0 where the
serializer of ``prd_transform`` picks it, in ``ready[lane] ? lane_carry_q[lane] : '0`` of
``pick_carry_q``. It changes no output, as shown below, so no testbench run can catch it. Sign-off
sets it aside when its own analysis of the mutant finishes within a CPU limit of 17 s, and counts it
as a survivor when the analysis does not. Note that sign-off reports 31 as set aside by rule,
without proof, and not as proved equivalent. On the build machine, the one that ran runs 08 and 09,
the analysis finished in 9.6 to 15.5 s in every run after the low-level PDP case, so the figure
depends on the machine. Either way the draw passes its bar of 85%.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Run
     - Where it ran
     - Mutants, all and control
     - Mutant 31
   * - 04, mutants and coverage
     - clean clone of 79e8943, six cores
     - 90% (27 of 30), 85%
     - a mutant on bit 0 of a lane's carry (32 of that draw) survived
   * - 05, first full pass
     - eight threads
     - passed, figure not recorded
     - not recorded
   * - 06, routed ECO
     - build of run 05, eight threads
     - 93.3% (28 of 30), 85%
     - the record names no survivors
   * - mutants only, RTL a749fb1, before the low-level PDP case of 7c9ca1a
     - build machine
     - 93.3% (28 of 30), 85%
     - survived, the analysis stopped at its limit
   * - mutants only, with that case
     - build machine
     - 100% (30 of 30), 85%
     - set aside (analysis 12.0 s)
   * - 08, sign-off of record
     - build machine, fresh clone, seven jobs
     - 100% (30 of 30), 85%
     - set aside (11.9 s)
   * - 09, record build
     - build machine, fresh clone, seven jobs
     - 100% (30 of 30), 85%
     - set aside (15.1 s)
   * - 09, release build, ``make signoff``
     - build machine, fresh clone, eight threads
     - 100% (30 of 30), 85%
     - set aside (10.5 s)
   * - 09, ``--release``
     - build machine, working copy at 1f496ce
     - 100% (30 of 30), 85%
     - set aside (12.4 s)
   * - CI trial of b1d81fe
     - build machine, clone
     - 100% (30 of 30), 85%
     - set aside (9.6 s)
   * - ``make signoff`` of 6dc14ea
     - another machine, clean clone
     - 96.7% (29 of 30)
     - survived

The mutant is equivalent because the bit it forces is already 0 whenever the multiplexer passes it.
The argument holds for every lane and for the I carry as well.

#. ``pick_carry_q`` is the OR over the lanes of ``ready[lane] ? lane_carry_q[lane] : '0``. While
   ``ready[0]`` is 0 the mutated input is not selected. The mutant can therefore change
   ``pick_carry_q`` only in a cycle in which ``ready[0]`` is 1 and ``lane_carry_q[0][0]`` is 1.
#. In ``prd_lane``, ``ready`` is ``product_finish`` and ``lane_carry_q`` is
   ``accumulator_carry_q``. That register loads only while ``product_valid`` is 1, and its bit 0
   then takes ``product_start``, the slot of the +1 of the 2047·bin 0 start value. Bit 0 is thus 1
   only when the last product that the lane accumulated was the first of a window.
#. ``product_valid``, ``product_start`` and ``product_finish`` are the correlator's tag bits
   (``tag_next`` through ``tag_0`` to ``tag_4``, ``sample_valid``, ``sample_start`` and
   ``sample_finish``, then ``window_valid``, ``window_start`` and ``window_finish`` of each lane),
   all delayed by the same registers. These load in every cycle in which the two units are clocked
   and take the core reset, and the correlator and the transform share one clock enable
   (``corr_active``). Each lane therefore sees the correlator's tags in order, one token per
   cycle, with none lost or repeated.
#. The correlator sends, after the bin 0 read, every group as 138 valid tokens in consecutive
   cycles, with the start tag only at position 0. The finish tag is sent only at position 0 of a
   group other than the first and on the first tail read. Every finish thus comes in the cycle
   right after position 137 of the previous group, which is valid and not a start. In the cycle in
   which a lane is ready, its accumulator holds the sum up to position 137, and bit 0 is 0. The
   start of the next window, which comes with the same token, is written only at the end of that
   cycle, when the serializer takes the finished sum.
#. A core reset clears every tag register and returns the correlator to ``IDLE``, and a
   ``corr_start`` during a correlation does not restart it. The first finish after a reset
   therefore follows the 138 tokens of the first group. The accumulators take no reset, so bit 0
   can hold a 1 after power-up, but position 1 of the first group overwrites it long before any
   lane is ready.

So ``ready[lane]`` implies ``lane_carry_q[lane][0]`` = 0 in every cycle after a reset, the mutated
``pick_carry_q`` equals the original, and no output can change. This was also proved with
SymbiYosys (``abc pdr``) on ``prd_correlator`` and ``prd_transform`` of the frozen RTL (a749fb1),
on one clock and one reset, with reset asserted in the first cycle and every other input free. The
invariant above and the equality of a mutated copy of ``pick_carry_q`` with the original were each
proved in under a second. As a control, the claim that lane 0 is never ready fails at step 149. The proof
scripts were not kept in the repository. In the RTL of run 10 both units load under one unit
enable (``correlator_enable``), so the argument is unchanged.

Survivors of the current draw
-----------------------------

Sign-off draws its mutants from the RTL, so each RTL change gives a new draw. The RTL of run 14
(the core's request synchronizer leaving a core reset high, and the core waiting after a core
reset until it has seen the register port's view of it) gave, in the function run of that
session on the build machine, 93.3% (28 of 30) over all modules and 85% (17 of 20) in control
logic, with five survivors. None of them changes an output, so no testbench run can catch them,
and the testbench is locked.

* 15, ``core_in_reset`` stuck at 1 in ``accumulator_enable``; 32, the ``unit_enable`` condition
  of a lane's valid register stuck at 1; 111, the ``unit_enable`` condition of the correlator's
  product registers stuck at 1. Each holds a unit enable high where it would be low. The unit
  enable cover check shows that tying every unit enable high changes no output in any of the 12
  bench runs, so these mutants change only the power.
* 92, ``correlator.input_index`` without its reset. The correlator loads it on every
  ``corr_start`` before its first read, so its value after a reset is never used.
* 99, ``write_beat`` set on a one-beat block. The beat is written to word 0 of the expected
  antenna, the length error then discards the partial occasion, and the next good occasion
  rewrites that word before the buffer is read.

The run 13 draw had the same figures and survivors, with 93 (``det_pending`` stuck at 1 as the
load condition of the accumulator's ``det_rd_data``) in place of 92. The detector reads that
register only in the cycle after ``det_pending``, and both versions load the same word at the edge
before that cycle, so no output changes. The run 10 draw had the same survivors as run 14's.
