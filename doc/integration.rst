=============================
Pangani-PRD integration notes
=============================

``pangani_prd`` is delivered to the chip as a hard block on sky130hd. It is a rectangle with its
signal pins on the west, east and south edges, a power grid of its own that you enter on met5, and
three asynchronous clocks that you balance to the block's mean clock arrival. ``make handoff``
writes its views to ``build/handoff``, and ``make handoff-check`` reads each of them back with the
tool that takes it at chip level.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Contents
   * - ``pangani_prd.gds``
     - layout, with the SRAM macros merged in
   * - ``pangani_prd.lef``
     - abstract with pins and obstructions
   * - ``pangani_prd.v``
     - netlist without physical-only cells
   * - ``pangani_prd.typical.lib``, ``.slow.lib``, ``.fast.lib``
     - timing model at tt (1.80 V, 25 C), ss (1.60 V, 100 C) and ff (1.95 V, -40 C)
   * - ``pangani_prd.typical.spef``, ``.slow.spef``, ``.fast.spef``
     - parasitics extracted with the nominal, maximum and minimum rules
   * - ``pangani_prd.func.sdc``, ``pangani_prd.shift.sdc``
     - constraints of each mode, with every port budget tied to a register clock pin at the mean
       arrival of its clock


Outline and pins
================

The stream port sits on the west edge, the report and register ports on the east edge, and
``clk_core``, ``rst_core_n`` and the test ports on the south edge, at the mouth of the channel
between RT1 and PDP0 where the core clock tree starts. The north edge has no pin. Signal pins on
the west and east edges are on met3 and those on the south edge on met2. The LEF view holds the
exact shapes.

Every signal pin stands exactly where release 1.0 put it: the same edge, layer, size and
position, with the bits of each bus in release 1.0's order. The flow places and fixes each pin
from ``flow/pins_release_1_0.csv`` before global placement, so no placement or netlist change can
move a pin. ``flow/pin_positions.py`` generated that list from release 1.0's pin map (commit
1f496ce). A port that the list lacks, or a listed name that the block lacks, stops the flow.
``make checks`` compares the final layout with the list and fails on any pin that differs, and
``make pin-compare`` prints the same comparison on its own. Release 1.1 (commit 5077932) placed
its pins by the placement of their cells and moved 166 of them; a chip floorplan made for release
1.0 fits this layout again. Placing pins by region (``flow/pins.tcl`` without
``PRD_PIN_POSITIONS``) remains only for a derivative with a new outline.

The tables below are generated from the layout by ``make pin-map``, which runs
``flow/pin_map.py`` on the final database. The script fails on a database whose pins or macros are
not placed, and ``tests/flow/test_read_path_slack.py`` shows it failing on a floorplan and on a
missing database.

.. include:: pin_map.rst


Halos and keep-outs
===================

The LEF view obstructs every layer from the wells to met5 over the block's extent, because the
block routes signals on met1 to met5 and its grid on met4 and met5. Nothing of the chip can
therefore route over the block, and you reach each pin from outside the die edge. The core lies
about 10 um inside the die on every side, and that margin holds only pins, so the block needs no
halo of its own at chip level. Leave room outside the west, east and south edges for the routes to
the pins, and outside the west and east edges for the supply connections.

Inside the block the eight macros stand 40 um from the core edge and 60 um apart, with halos of
10 um. The channels between them and the strips between the macros and the north and south core
edges carry soft placement blockages, which admit buffers only.


Supplies and power grid
=======================

The block has one supply, ``VPWR``, and one ground, ``VGND``, and every SRAM's ``vccd1`` and
``vssd1`` connect to them inside. The standard-cell rows have met1 rails. Vertical met4 straps,
1.6 um wide at a pitch of 27.14 um, run over the logic band, the channels and the edge gaps and stop
at the macro halos. Horizontal met5 straps, 1.6 um wide at a pitch of 27.2 um, cross the whole
core, macros included, and connect to the met4 bars of each macro's supply ring.

The block is entered on met5 only. Each met5 strap is a pin, and the table of supply pins above
gives their positions. Their ends lie about 10 um inside the west and east die edges, and the met4
straps carry no pin. Connect the chip's grid to both ends of every strap, for example with a met4
ring segment outside each of the west and east edges and a met5 stub to each strap end. Note that
the LEF's met5 obstruction also covers the margin between the die edge and the strap ends, so your
tool must be allowed to reach a pin through an obstruction of its own layer.

Static IR drop
--------------

The block's drop is measured with ideal supplies at its met5 pins, every macro counted as 5 mW (an
estimate) and the cells at the activity of the workload. The specification allows 3% of the
supply on each rail, 54 mV at 1.8 V, and the final layout of run 10 drops 0.58 mV (0.03%) on
VGND and 0.47 mV on VPWR. The drop of the
chip's grid up to the met5 pins adds to the block's own, so your budget for the chip grid should
allow for the block's measured figure.


Clocks
======

All three clocks are asynchronous to one another, and each enters through its own port with a
``sky130_fd_sc_hd__clkbuf_8`` assumed as the driver. Every clock gate of ``clk_core`` hangs
directly off the tree beside its registers, every SRAM port has its own gate, and the registers
without a gate hang on delay cells that match a gate's delay, so every register sees one gate or
delay cell and a small local tree below the trunk. Port budgets
count from the mean clock arrival at the block's registers. The chip's registers that talk to the
block should therefore see their clock at the time it reaches the block's clock port plus the mean
insertion delay in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 18 18 18

   * - Clock
     - Period
     - Edge
     - Insertion at ss, min, mean, max (ns)
     - Insertion at ff, min, mean, max (ns)
     - Skew at ss (ns)
   * - ``clk_core``
     - 12.5 ns
     - south
     - 2.913, 3.124, 3.560
     - 1.154, 1.237, 1.441
     - 0.647
   * - ``clk_stream``
     - 32.552 ns
     - west
     - 1.945, 2.181, 2.244
     - 0.760, 0.848, 0.876
     - 0.299
   * - ``clk_reg``
     - 50 ns
     - east
     - 1.523, 1.556, 1.571
     - 0.575, 0.583, 0.596
     - 0.047

The figures are measured on the final layout of run 14 with its SPEF by
``checks/clock_tree.py``,
one run per clock::

   python3 checks/clock_tree.py build/flow/results/sky130hd/pangani_prd/base/6_final.odb \
       constraints/func.sdc --spef build/flow/results/sky130hd/pangani_prd/base/6_final.spef \
       --clock clk_stream --work build/checks/clock_tree_stream --json build/checks/clock_tree_stream.json

In ``shift`` all three clock ports run at 20 MHz.


Resets
======

Each clock domain has its own active-low reset (``rst_core_n``, ``rst_stream_n``, ``rst_reg_n``).
A reset is asserted asynchronously and released through a two-flop synchronizer in its own domain,
so you can drive the reset ports without synchronizing them to the block's clocks. The clock of a
domain must run for its reset release to take effect.

You can assert each reset alone at any time, except as the interface specification (section Resets)
limits ``rst_core_n`` after a reset ends, and no order is required at power-up or afterwards.
The interface specification (section Resets) gives what a reset of each domain does at the ports,
including an access in the first cycle after it ends. Two consequences matter for the chip:

* ``s_axis_tready`` stays low while either ``rst_stream_n`` or ``rst_core_n`` is asserted and for
  about ten ``clk_stream`` cycles after the later of them ends.
* The register port passes no request to the core until four ``clk_reg`` edges after the core has
  left reset.

In ``shift`` the tester holds every reset released and ``test_mode`` bypasses the synchronizers.


Port budgets
============

The functional ports take the budgets of the interface specification (section Port budgets), each
counted from the mean arrival of its clock at the port registers. The hand-off SDC names a register
clock pin at that mean arrival as the reference of every budget. The constraints assume the
following for the other ports and for every port's environment.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Assumption
   * - every data input
     - driven by ``sky130_fd_sc_hd__buf_2``
   * - every output
     - 10 fF of load
   * - ``clk_core``, ``clk_stream``, ``clk_reg``
     - driven by ``sky130_fd_sc_hd__clkbuf_8``
   * - ``scan_in[N]``, ``scan_out[N]``
     - 5 ns outside the block, on the clock of chain N (chains 0 to 5 on ``clk_core``, 6 on
       ``clk_stream``, 7 on ``clk_reg``)
   * - ``scan_en``, ``test_mode``
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``rst_core_n``, ``rst_stream_n``, ``rst_reg_n``
     - wire inside the block bounded to 12.5 ns, no hold check, held released in ``shift``

Paths between the three clocks are bounded to one core period (12.5 ns) and have no hold check,
because every crossing passes a synchronizer or is qualified by a synchronized flag.


Scan
====

The block has full scan with eight chains, each within one clock domain. In ``shift`` you drive all
three clock ports at 20 MHz and hold ``scan_en`` and ``test_mode`` at 1. Every clock gate is then
transparent and every reset synchronizer is bypassed. Switch ``scan_en`` only while the clocks are
stopped. In ``func`` both are 0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Clock port
     - Flip-flops per chain
   * - 0 to 5
     - ``clk_core``
     - 629, 629, 629, 629, 629 and 628
   * - 6
     - ``clk_stream``
     - 587
   * - 7
     - ``clk_reg``
     - 87

The lengths, 4,447 flip-flops in all, are those that the placement of the current flow stitched and
wrote to ``prd_scan_chains.txt`` in its reports. Later stages do not stitch the chains again.
``checks/scan_flush.py`` flushes every chain of the final netlist against that report, and on the
final layout of run 14 all eight chains flush.


Metal fill and density
======================

The block's GDS holds no metal fill, and its sign-off checks no density. You must fill the block's
area with the rest of the chip and check density at chip level.


SRAM timing view
================

The SRAM macro has a Liberty view at the typical corner only. The block's timing at ss and ff uses
it with a 10% derate on its delays, and so do the slow and fast timing models in the hand-off.
Every figure on a path from or to an SRAM pin is therefore an estimate. The memory rebank note
(section SRAM timing view) gives the slack that covers this estimate.


Read-back of the views
======================

``make handoff-check`` runs ``flow/handoff_readback.py``. It reads the LEF with the platform's
technology LEF in OpenROAD, the GDS in KLayout, the netlist with each corner's cell Liberty files,
that corner's SPEF and one mode's SDC in OpenSTA, and each timing model in OpenSTA, linked as an
instance of a small top level with the hand-off clocks. It checks that the LEF pins, the model's
pins and the GDS labels match the netlist ports, that the GDS lies inside the LEF outline and holds
the eight SRAM instances, that the model was written at its corner's voltage and temperature, and
that every driver with a load has parasitics. It lists every view as read or not read and fails on
any error, or any warning while a view is read. It does not judge timing, which sign-off does.

On the views of the run 14 layout it read all 11 views and passed (``runs/14/handoff-readback.txt``),
and so it did on those of run 15, the same layout (``runs/15/handoff-readback.txt``).
Each SPEF of those runs leaves 719 drivers unannotated, none of them with a load. ``make handoff-check`` then runs
``tests/flow/test_handoff_readback.py``, which shows the read-back failing on a truncated Liberty
model, a missing SPEF, a LEF without one pin, an SDC that names an unknown port, a truncated GDS
and a missing ``sta``.


Known weaknesses
================

* A register access that the core executed just before a core reset can still be acknowledged on
  the first three ``clk_reg`` edges after ``rst_core_n`` falls, and a write acknowledged this way
  was cleared by the reset (DR-09). Read back a register written within about 150 ns of a core
  reset.
* The SRAM figures rest on a typical-only view (see `SRAM timing view`_).
* The supply pins can be reached only through the LEF's met5 obstruction (see `Supplies and power
  grid`_).
* The ``clk_core`` tree spreads 1.83 ns at ss (3.93 to 5.76 ns). Sign-off passes, with port
  registers within 0.38 ns of the mean, but balance the chip's registers that talk to the block
  to the mean in the table above, not to one register.
