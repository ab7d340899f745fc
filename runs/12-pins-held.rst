=====================================================================
12: Release 1.0's pins held, and the global-route repair stall found
=====================================================================

One build ran from an empty ``build/`` at eight threads, in stages (``make cts``, ``make grt``,
``make finish``), with every signal pin held at its release 1.0 position. Diagnostic runs of the
global-route stage ran beside it on build B's database of run 11, whose repair had stalled.

Pins
----

``flow/pins.tcl`` now reads ``flow/pins_release_1_0.csv`` (``PRD_PIN_POSITIONS`` in
``flow/place.mk``) and places and fixes each of the 171 signal pins at its listed position, layer
and size before global placement. The I/O placer then leaves them alone. A port that the list
lacks, or a listed name that the block lacks, a short line or an unknown edge stops the stage;
``tests/flow/test_read_path_slack.py`` shows each of these failing and the release list passing on
the floorplan, and compares the placed database of CI with the list. ``make checks`` now ends
with the comparison, which fails on any pin that differs. ``make ci`` of commit ac7fc75, in a fresh
clone on this machine beside the build, passed in 32 minutes, these pin tests among its own.

Global-route repair stall
-------------------------

Build B's repair of slew and capacitance after global routing was run again on its tree-stage
database with ``set_debug_level RSZ repair_net 3`` (``runs/12/stall-repair-lines.txt``). It
reached the same point as in run 11, driver 35,439 of 64,443, and stayed in one net::

   repair net _85224_/Y
   drvr slew violation pin=_85224_/Y slew=0.627 max_slew=0.375
   load slew violation pin=_85224_/Y load_slew=0.500 max_slew=0.375
     wl=6.9 l=6.9
     max cap violation 0.003 > 0.002
     split length=1.2
     wire wire sky130_fd_sc_hd__clkbuf_1 (1756.1 1140.8)
     l=5.8 post buffer slew=0.176
     max cap violation 0.003 > 0.002
     split length=0.0
     wire wire sky130_fd_sc_hd__clkbuf_1 (1756.1 1140.8)

and the last four lines repeated, 101 times before the run was stopped.

The net is ``_00461_``: driver ``_85224_``, an ``a2111oi_1`` at (1757.5, 1137.8) um in the
sequencer, one load, ``sequencer.roots_valid_reg/D``, 3 um away. Its global route runs 6.9 um on
met2 between two gcell centres, and its slew before repair is 0.627 ns at ss, 4.0 fF in all. The
repair asks for 0.375 ns, the 0.5 ns limit less the 25% slew margin of ``flow/grt_pre.tcl``. It
turns that target into the load that the driver may carry, 2 fF, and cuts the wire to meet it.
The first ``clkbuf_1`` stands 1.2 um before the load. The driver then still sees 5.8 um of wire
and the repeater's input, 3 fF. Because the repeater's own input is above the 2 fF that the
driver may carry, the permitted split length is zero, and each pass places another ``clkbuf_1``
at the same point without changing the load. The loop in ``RepairDesign::repairNetWire`` has no
exit for a split that makes no progress, so it never ends.

Each repeater makes the repair read the parasitics of its new net, which runs the incremental
global route (``makeRepeater`` → ``resizeToTargetSlew`` → ``ensureWireParasitic`` →
``GlobalRouter::updateDirtyRoutes`` → ``FastRouteCore::run``, as the stack samples of run 11
showed). In build B every such update also met an overflow of 3 on three vertical gcell edges of
the column at x 1338.6 to 1345.5 um, y 980 to 1021 um, which the incremental router could not
clear. It then ran its 30 overflow iterations each time, about 20 s per repeater, so the loop
looked like a stall inside the router (``runs/12/stall-router-overflow.txt``, read with gdb from
the running process). That column carries a VPWR met4 strap with its via stacks, 11 vertical
tracks against 16 beside it, and the roots of three clock gate trees. With the met2 adjustment
lowered from 0.35 to 0.25 the overflow was gone, but the loop went on at four repeaters a second,
all for ``_85224_/Y``. The overflow made each step slow, and the repair target made the steps
endless.

The target is out of reach for the weakest cells of the library at ss. From the ss Liberty, at a
0.1 ns input slew and on its worst arc, an ``a2111oi_1`` reaches 0.375 ns with no load at all and
0.5 ns at 2.22 fF, and an ``a2111oi_0`` reaches 0.5 ns at 1.56 fF, against about 2.1 fF at the
input of a ``clkbuf_1``. Synthesis maps ``_85224_`` to an ``a2111oi_0``; the placement repair
sized it to ``a2111oi_1`` in build B and to ``a2111oi_2`` in build A, which is why build A went
through. A tree stage of this flow on build B's placement also sized it to ``a2111oi_2``.

Fix: the global-route repair now works to the 0.5 ns limit itself, without the
25% slew margin, and keeps its 20% capacitance margin (``flow/grt_pre.tcl``, commit cdf4325).
The margin had been added because extracted slews at the SRAM address pins came out above the
global-route estimate; the fitted wire model below and the ECO's repair on extracted wires (5%
margin, and a split of every net still within 5% of the limit) cover that now. At 0.5 ns every
cell of the final netlists of runs 11 and 12 can drive a ``clkbuf_1``. Build B's tree-stage
database, repaired in this way, went through in 333 s: 203 slew and 80 capacitance violations,
203 repeaters in 274 nets, 194 cells resized, ``_85224_/Y`` repaired at driver 35,645 like any
other. The change came after this run's build had passed global routing, so this run's layout
was made with the margin and did not meet the loop: its tree stage had already sized ``_85224_``
to ``a2111oi_2``. The change has not been through a full build and sign-off yet.

Two attempts did not reach the cause. The met2 adjustment at 0.25 (above) removed the router's
overflow but not the loop. A tree-stage repair with the same 25% margin, tried on build B's
placement, ran into the same driver and crashed (signal 11 after 10 minutes). The loop itself,
an exit that ``RepairDesign::repairNetWire`` lacks when the split length is zero, lies in the
tool and is not changed here. An ``a2111oi_0`` reaches 0.5 ns only up to 1.56 fF at ss, below
the input of a ``clkbuf_1``; synthesis maps nine cells to it, and the placement repair has so far
sized every one of them up before global routing, but nothing in the flow forces that.

Wire model
----------

Every stage estimated wires with the platform's model, 0.172 fF/um and 0.893 ohm/um of met1 per
um of Steiner length. Against build A's extracted wires at ss (``prd_timing_slow.spef`` of its
ECO database, OpenRCX max rules), over 63,797 signal nets, the fit through the origin gives
0.191 fF/um and 1.652 ohm/um: capacitance 11% low and resistance about half. Routed length lay
within 3% of Steiner length, so the difference is in coupling, vias and pin stubs, not in
detours. The global-route estimate is pessimistic on short nets and optimistic on the resistance
of long ones:

.. list-table::
   :header-rows: 1

   * - Nets (Steiner length)
     - Count
     - C global route / placement
     - C extracted / placement
     - R global route / placement
     - R extracted / placement
   * - signal, under 100 um
     - 57,647
     - 1.97
     - 1.10
     - 1.83
     - 1.51
   * - signal, 100 um and over
     - 6,116
     - 1.12
     - 1.15
     - 1.22
     - 1.74
   * - clock
     - 42
     - 0.89
     - 0.86
     - 1.40
     - 1.37

(medians per net; build A's tree-stage database for the estimates, its extraction for the
rest). ``flow/wire_rc.py`` makes the fit and writes ``flow/wire_rc.tcl``, which every stage now
reads through ``LAYER_PARASITICS_FILE``. Clock nets get 0.179 fF/um and 0.550 ohm/um. The
per-layer values that the global-route estimate uses are the platform's.

The tree stage made nets that no repair saw before global routing, the enables of the gate
copies among them (6.9 ns of slew at ss on build A's global routes). The tree stage now repairs
slew and capacitance once the tree is built, before its timing repair.

.. list-table::
   :header-rows: 1

   * - Tree-stage database on global routes
     - Build A (release 1.1)
     - This build
   * - pins over a slew or capacitance limit, no margin (``report_check_types``)
     - 912 (863 slew, 49 capacitance)
     - 270 (266, 4)
   * - violations that the repair found, with its margins
     - 3,021 slew, 77 capacitance
     - 2,318 slew, 67 capacitance
   * - repeaters inserted, nets, instances resized
     - 408 in 456 nets, 2,887
     - 199 in 261 nets, 2,220
   * - repair time
     - 2,852 s
     - 538 s

In between, the same build without the tree-stage repair found 2,395 and 82 violations and took
896 s. Most of what is left is resizing for short nets, whose global-route capacitance is twice
the extracted one.

``clk_reg``
-----------

The 14 ``clk_reg`` registers without a gate (the register port's state and the reset and
handshake synchronizers) were clocked 0.86 ns before the gated ones at ss in release 1.1. They now
hang on one delay cell, placed at their median like the ``clk_core`` delay cells. The tree stage
sizes it on the built tree to the delay cell that gives the least ``clk_reg`` skew with a clock
slew within 0.45 ns:

.. code-block:: text

   cts: clk_reg delay cells clkdlybuf4s18_2, arrival 1.640 to 1.737 ns, skew 0.097 ns, slew 0.084 ns
   cts: clk_reg delay cells clkdlybuf4s25_2, arrival 1.670 to 1.807 ns, skew 0.137 ns, slew 0.095 ns
   cts: clk_reg delay cells clkdlybuf4s25_1, arrival 1.670 to 1.871 ns, skew 0.200 ns, slew 0.170 ns
   cts: clk_reg delay cells clkdlybuf4s50_2, arrival 1.670 to 2.235 ns, skew 0.565 ns, slew 0.119 ns
   cts: clk_reg delay cells clkdlybuf4s50_1, arrival 1.670 to 2.210 ns, skew 0.541 ns, slew 0.158 ns
   cts: clk_reg delay cells sized to clkdlybuf4s18_2, skew 0.097 ns at ss

Build
-----

The build ran from an empty ``build/`` at eight threads on a machine shared with the diagnostic
runs and a CI run: synthesis and floorplan by 15:57, global placement 16:17, detailed placement
16:20, the tree 17:21 (run again once its stage repair was added), global routing 17:42 (20
minutes, 538 s of it the repair), detailed routing 19:16 (51 minutes for the first pass, then
three rounds of antenna repair), the ECO 19:44 in one attempt with no DRT-1231, antenna 20:22
and finish 20:25.

The pin map of the final layout matches release 1.0's in all 171 pins (``make checks``,
``runs/12/pin-compare.txt``), and ``doc/pin_map.rst`` is written again from this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.1)
     - Run 12
   * - signal pins at release 1.0's position
     - 5 of 171
     - 171 of 171
   * - ``clk_core`` insertion at ss, min / mean / max (ns)
     - 2.907 / 3.100 / 3.569
     - 2.849 / 3.160 / 3.646
   * - ``clk_core`` skew at ss / ff (ns)
     - 0.662 / 0.308
     - 0.797 / 0.361
   * - ``clk_reg`` insertion at ss, min / max (ns); skew at ss / ff
     - 0.747 / 1.627; 0.881 / 0.317
     - 1.547 / 1.599; 0.052 / 0.026
   * - hold buffers at the tree stage / in the final layout
     - 391 / 396
     - 323 / 340
   * - worst setup at the tree stage, placement estimates (ns)
     - +0.92
     - +2.21
   * - sign-off setup slack at ss / tt / ff (ns); shift at ss
     - +2.766 / +4.343 / +4.764; +6.078
     - +2.189 / +4.446 / +4.822; +7.071
   * - sign-off hold slack at ss / tt / ff (ns)
     - +0.504 / +0.188 / +0.092
     - +0.294 / +0.133 / +0.065
   * - power at tt (mW); idle ratio
     - 99.74; 7.6%
     - 100.07; 7.5%
   * - cell area (um2); placed instances
     - 484,949; 64,979
     - 492,541; 66,340
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: 28 pass, ``electrical`` fails on one net (below)

The sign-off run (``signoff run --record``, ``runs/12/signoff-summary.txt``) passed 28 checks, DRC
(0 violations), LVS (10 of 10) and ``slack`` among them, and failed ``electrical``, with 11 of its
19 items passed. The run printed three of the eight failing items::

   fail slew/func/ss_100C_1v60: 2 pins over; worst place24008/A 2.342 ns (at most 0.5), wire27956/X 2.334 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire27956/X 126.7 fF (at most 81.49)
   fail slew/func/tt_025C_1v80: 2 pins over; worst place24008/A 1.438 ns (at most 0.5), wire27956/X 1.431 ns (at most 0.5)

The other five failing items, and their pins, are in no record: the run's ``report.json`` was
not kept, and the build machine has since been replaced. That every other pin was within its
limits is therefore not shown by this run.

``wire27956`` is a ``clkbuf_1`` that the ECO's ``repair_design`` inserted on the net from
``place24009`` (a ``buf_12`` at 1159.6, 504.7 um) to ``place24008`` (a ``buf_4`` at 590.5, 39.3 um,
under RT1's row). Legalized into the channel between RT1 and PDP0 at (1080.1, 340.0) um, it drives
the remaining 790 um alone. The ECO reads the route stage's SPEF and then repairs, and its log
shows ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``: the nets that its
repair creates have no parasitics, so it never saw the long segment. The item stands in
``signoff/pending``; ``signoff run --only electrical`` then reports the check as open
(``runs/12/signoff-electrical-pending.txt``); the whole run was not repeated with the row. The fix
(estimates for the ECO's new nets, and this net repaired on the routed database) is the next
step and was not tried. The run's figures are recorded in ``runs/signoff.csv``.

All own checks passed (``runs/12/own-checks.txt``): scan flush 8 chains and 4,444 flip-flops,
no unknown control output after reset, outline 45.00% and 48.20%, gated share 97.1%,
read-to-lane 6 cycles, ``clk_core`` 3.646/0.797 ns and ``clk_reg`` 1.599/0.052 ns at ss, idle
ratio 7.5%, and every pin at release 1.0's position.

The ``clk_core`` aims of release 1.1 stay missed, by more than in run 10. The latest registers
are ``stream_in.clear_ack_sync.data_out_reg`` and ``root_store.read_bank_reg`` at 3.65 and 3.63
ns, and the earliest the transform's ``high_q`` registers at 2.85 ns; 98% of the registers lie
between 2.88 and 3.54 ns. The tree was not tried again, since the new placement gives no new reason
beyond the one of run 10: the trunk from the pin to the gates takes about 2.3 ns at ss across the
die.

Not done or not checked
-----------------------

* The fix of the stall (commit cdf4325) came after this run's build and was tried only on build
  B's tree-stage database, through global routing. No full build with it has reached GDS or
  sign-off, and the slews it leaves for the ECO on the SRAM address pins are not measured.
* The repair's loop without an exit lies in the tool and stays. At the 0.5 ns limit an
  ``a2111oi_1`` reaches 2.22 fF at ss on its worst arc at a 0.1 ns input slew, little above the
  2.06 fF of a ``clkbuf_1``, and an ``a2111oi_0`` only 1.56 fF (``flow/driver_reach.py``, which
  reads the ss Liberty the same way). Synthesis maps nine cells to ``a2111oi_0``; nothing in the
  flow keeps such a driver from reaching the global-route repair with a slew over the limit.
* The overflow positions and the repeater count of the met2 trial were read with gdb from the
  running processes, not from a tool report.
* The wire model is fitted on one build (run 11, build A) and was not checked against a second
  extraction. The per-layer values that the global-route estimate uses are still the platform's,
  so its resistance of long nets stays low.
* ``make handoff`` and ``make handoff-check`` were not run on this layout.
* Capture-mode timing of ``scan_en`` to the clock gates is not signed off, and metal fill is off,
  as in run 10.
