===================================
Pangani-PRD interface specification
===================================

``pangani_prd`` has three data ports, each on its own clock. The stream port (``clk_stream``)
takes the preamble bins of four antennas, the report port (``clk_core``) returns one word for each
detected preamble and a summary word for each occasion, and the register port (``clk_reg``) loads
the twiddle table and the detection settings. The three clocks are asynchronous to one another, and
each has its own active-low reset.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``clk_stream``
     - in
     - 1
     -
     - stream clock, 30.72 MHz
   * - ``rst_stream_n``
     - in
     - 1
     -
     - stream reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 20 MHz
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register-port reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_stream``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_stream``
     - beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk_stream``
     - one bin, Q in 31:16 and I in 15:0, two's complement
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk_stream``
     - antenna tag, 0 to 3
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_stream``
     - last beat of a block
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - report word valid
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - report word accepted when high together with ``rpt_valid``
   * - ``rpt_data``
     - out
     - 32
     - ``clk_core``
     - detection or summary word
   * - ``rpt_last``
     - out
     - 1
     - ``clk_core``
     - marks the summary word, the last word of an occasion
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - scan chain outputs

Port budgets
------------

Budgets apply in ``func`` and count from the mean clock arrival at the port registers. Every data
port is driven by ``sky130_fd_sc_hd__buf_2`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Direction
     - Delay outside the block
     - Clock
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``
     - input
     - 14 ns
     - ``clk_stream``
   * - ``s_axis_tready``
     - output
     - 14 ns
     - ``clk_stream``
   * - ``rpt_valid``, ``rpt_data``, ``rpt_last``
     - output
     - 5.5 ns
     - ``clk_core``
   * - ``rpt_ready``
     - input
     - 5.5 ns
     - ``clk_core``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input
     - 20 ns
     - ``clk_reg``
   * - ``reg_ack``, ``reg_rdata``
     - output
     - 20 ns
     - ``clk_reg``

The two flow-control ports take the budget of their interface. ``s_axis_tready`` is driven straight
from a flip-flop on the write side of the input FIFO, so of the 32.552 ns period, less 0.977 ns of
uncertainty and the 14 ns outside, 17.6 ns remain for its clock-to-output delay and the wire to the
west edge. ``rpt_ready`` passes through about 3.1 ns of logic in the detector's report handshake
before it reaches flip-flops. Of the 12.5 ns period, less 0.375 ns of uncertainty and the 5.5 ns
outside, 6.6 ns remain inside the block, which leaves about 3.5 ns for the wire from the east edge,
clock skew and setup.


Stream input
============

A beat is transferred at a rising edge of ``clk_stream`` when ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The source follows the usual AXI4-Stream rules. It holds a beat
stable until the beat is accepted, and it never waits for ``s_axis_tready`` before raising
``s_axis_tvalid``.

An occasion is four blocks of 139 beats, for antennas 0, 1, 2 and 3 in that order. Each beat of a
block carries the antenna in ``s_axis_tuser``, and the 139th beat (beat 138) carries
``s_axis_tlast``. Beat k of antenna a is bin X_a[k] and is written to input-buffer word a·139 + k.
After antenna 3's good block the occasion is complete.

Framing
-------

The checks are made in beat order. A block starts with the first beat after a ``s_axis_tlast`` or
after a reset, and the expected antenna is 0 after a reset and after any discard.

.. list-table::
   :header-rows: 1
   :widths: 38 46 16

   * - Case
     - Outcome
     - Status bit
   * - block starts with tag 0
     - opens a new occasion and discards any partial one
     - none
   * - block starts with the expected antenna
     - continues the occasion
     - none
   * - block starts with a tag that is neither 0 nor the expected antenna
     - discards the partial occasion and drops beats up to and including the next
       ``s_axis_tlast``. The next block must carry tag 0.
     - ``err_order``
   * - tag changes inside a block
     - discards the partial occasion and drops beats up to and including the next
       ``s_axis_tlast``
     - ``err_tag``
   * - ``s_axis_tlast`` before beat 138 (short block)
     - discards the partial occasion. The block ends with that beat.
     - ``err_length``
   * - no ``s_axis_tlast`` on beat 138 (long block)
     - discards the partial occasion and drops beats up to and including the next
       ``s_axis_tlast``
     - ``err_length``

Each beat sets at most one error bit. At a block start the order check comes first, so a first beat
with an unexpected tag and ``s_axis_tlast`` counts as an order error, and a block of one beat with a
good tag is a short block. Inside a block the tag check comes before the length check, so a beat
that changes the tag and also carries an early ``s_axis_tlast`` counts as a tag error. While beats
are dropped, no further error is recorded. If the failing beat carries ``s_axis_tlast``, the drop
ends with it, and the next beat starts a block. The failing beat and the dropped beats are never written,
nor are beats past the 139th of a block. A discarded occasion gives no report.

Flow control
------------

The core side takes at most one word from the 16-word input FIFO every second ``clk_core`` cycle,
which is 40 M words/s against at most 30.72 M beats/s, so in normal operation the FIFO does not
fill and the block accepts one beat per ``clk_stream`` cycle. ``s_axis_tready`` falls when the
FIFO is full.

The core stops taking words at once when the last beat of antenna 3 completes an occasion, and when
a configure command starts. It takes none while the input buffer holds a complete occasion (waiting
or active) or while the command runs, so the FIFO then fills. The occasion counts as complete, and
can start, three ``clk_core`` cycles after its last beat is written into the buffer. The buffer is
free again once the last correlation of its occasion has ended.

``s_axis_tready`` is also low while ``rst_stream_n`` or ``rst_core_n`` is asserted and for a few
cycles after both have ended (see `Resets`_).


Report output
=============

A word is transferred at a rising edge of ``clk_core`` when ``rpt_valid`` and ``rpt_ready`` are both
high. Once ``rpt_valid`` is high it stays high, and ``rpt_data`` and ``rpt_last`` stay stable, until
the word is accepted. ``rpt_ready`` may stay low for any time, and no word is ever dropped.

Each occasion gives its detection words (``rpt_last`` = 0) and then one summary word
(``rpt_last`` = 1), which is sent also when nothing was detected. Detection words come in the order
of root 0's windows from window 0 upward, then root 1's, then root 2's. The detection rule is given
in the specification, section Detector.

.. list-table:: Detection word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 31:26
     - preamble index r·W + v (0 to 63)
   * - 25:22
     - timing offset o within the window (0 to N_CS - 1)
   * - 21:0
     - peak, min(peak, 2^22 - 1)

.. list-table:: Summary word
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 31:24
     - number of detection words in this occasion (0 to 64)
   * - 23:16
     - occasion number, the count of occasions completed since the core reset modulo 256 (the first
       occasion is 0)
   * - 15:0
     - 0

One offset step is one sample of the 139-point profile, T_SEQ/139 (about 0.96 us for format 4).


Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``clk_reg``.

#. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
   ``reg_ack`` rises.
#. The block executes the request in the core and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid while ``reg_ack`` is high.
#. You drop ``reg_req``.
#. The block drops ``reg_ack``. You may raise ``reg_req`` again in the cycle after you see
   ``reg_ack`` low.

The block takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the first ``clk_reg`` edge at which
it sees ``reg_req`` high while idle. It passes the request to the core only when the core is out of
reset and the done level of the previous request has been seen low. The core samples the request
through a two-flop synchronizer and executes it in a single ``clk_core`` cycle, which starts on the
third core edge after the request arrives. Its done level returns through a two-flop synchronizer
on ``clk_reg``. With the nominal clocks ``reg_ack`` therefore rises on the third or fourth
``clk_reg`` edge after the edge that took the request. It falls on the first edge at which
``reg_req`` is seen low and the core has dropped its done level, which, unless a core reset has
cleared the done level, is never earlier than the third edge after ``reg_ack`` rose.

``reg_rdata`` changes only on the edge at which ``reg_ack`` rises, and ``rst_reg_n`` clears it to
0. Otherwise it holds its value until the next access is acknowledged. After a write it is 0. Every request is acknowledged, including a
refused write and an access to an unlisted address. The register port learns of a core reset
through a synchronizer, and from the third ``clk_reg`` edge after ``rst_core_n`` falls it raises no
acknowledge until the core is out of reset.

Register map
------------

Addresses are 8-bit word addresses and data is 32 bits. Unlisted addresses (0x8B to 0xBF and 0xCE
to 0xFF) read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 18 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x8A
     - TWIDDLE[k]
     - W, reads 0
     - not reset
     - [27:16] Q, [11:0] I, 12 bits signed each
   * - 0xC0
     - ID
     - R
     - 0x50524401
     - constant
   * - 0xC1
     - CONTROL
     - W, reads 0
     -
     - [0] 1 starts a configure command
   * - 0xC2
     - STATUS
     - R, W1C on 11:8
     - 0
     - [0] roots_valid, [1] configuring, [2] occasion_active, [3] occasion_waiting, [8] err_length,
       [9] err_tag, [10] err_order, [11] refused
   * - 0xC3
     - ROOT_COUNT
     - RW
     - 1
     - [1:0] number of roots
   * - 0xC4 to 0xC6
     - ROOT_U[0..2]
     - RW
     - 1
     - [7:0] physical root index u of root slot 0, 1, 2
   * - 0xC7
     - N_CS
     - RW
     - 2
     - [3:0] cyclic-shift length
   * - 0xC8
     - CENSOR_FACTOR
     - RW
     - 0x0400 (4.0)
     - [15:0] τ, unsigned Q8.8
   * - 0xC9
     - DETECT_FACTOR
     - RW
     - 0x0A00 (10.0)
     - [15:0] α, unsigned Q8.8
   * - 0xCA
     - NOISE_FLOOR
     - RW
     - 1
     - [31:0] F, unsigned
   * - 0xCB
     - PDP_SHIFT
     - RW
     - 0
     - [4:0] right shift of each power before the antenna sum
   * - 0xCC
     - OCCASIONS
     - R
     - 0
     - [7:0] occasions completed since the core reset, modulo 256
   * - 0xCD
     - OCCASION_CYCLES
     - R
     - 0
     - [15:0] core cycles of the last completed occasion, saturating at 65535

Only the listed field bits are stored. Other bits of a write are ignored, and they read as 0.

Stored values
-------------

* ROOT_COUNT: a written 0 is stored as 1.
* ROOT_U: a written value from 139 to 255 is stored as the value minus 139. Values from 0 to 138
  are stored as written. Index 0 is not a Zadoff-Chu root and gives a constant sequence.
* N_CS: a written 0 or 1 is stored as 2.
* NOISE_FLOOR: stored and read back as written, and a stored 0 acts as 1.
* TWIDDLE: the twelve-bit fields go to the kernel store. The table is held in SRAM and survives
  every reset. It has no defined content after power-up, so you must load all 139 entries before
  the first configure command.

OCCASION_CYCLES counts the core cycles from the one in which the occasion's first correlation starts
to the one in which the last PDP word of its last correlation is written, both included. OCCASIONS,
OCCASION_CYCLES and occasion_active change together on the ``clk_core`` edge after the one at which
the summary word is accepted. The summary word therefore carries the OCCASIONS value from before its
own occasion is counted.

Status and refusals
-------------------

The block is busy while an occasion is active or a configure command runs. While it is busy, a
TWIDDLE write or a CONTROL write with bit 0 set is refused. A refused request changes nothing except
that it sets ``refused``. The refusal is decided in the core cycle in which the request is executed.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - roots_valid
     - The root spectra match the stored table and roots. Set when a configure command completes
       with no ROOT_COUNT or ROOT_U write during it. Cleared by an accepted TWIDDLE write, by any
       ROOT_COUNT or ROOT_U write, and when a configure command starts.
   * - 1
     - configuring
     - A configure command runs.
   * - 2
     - occasion_active
     - An occasion runs, from its start until its summary word has been accepted.
   * - 3
     - occasion_waiting
     - Four good blocks are held while roots_valid is 0. The occasion starts when a configure
       command completes.
   * - 8
     - err_length
     - sticky, a short or long block was discarded
   * - 9
     - err_tag
     - sticky, a block with a changing tag was discarded
   * - 10
     - err_order
     - sticky, a block started with an unexpected antenna
   * - 11
     - refused
     - sticky, a TWIDDLE write or a configure command was refused

Writing 1 to a sticky bit clears it, and writing 0 leaves it. Bits 3:0 ignore writes.

N_CS, CENSOR_FACTOR, DETECT_FACTOR, NOISE_FLOOR and PDP_SHIFT are copied at the start of each
occasion, so a write to them takes effect at the next occasion. ROOT_COUNT and ROOT_U take effect
only through a configure command, which copies them into the active root set at its start.


Configuring
===========

#. Wait until STATUS shows occasion_active = 0 and configuring = 0.
#. After power-up, write TWIDDLE[0] to TWIDDLE[138]. The nominal table is
   T[k] = (round(2047 cos(2πk/139)), round(2047 sin(2πk/139))).
#. Write ROOT_COUNT and ROOT_U[0] up to ROOT_U[ROOT_COUNT - 1].
#. Write N_CS, CENSOR_FACTOR, DETECT_FACTOR, NOISE_FLOOR and PDP_SHIFT. You may also write these
   at any other time.
#. Write 1 to CONTROL.
#. Read STATUS until configuring = 0. With roots_valid = 1 the roots are ready. With refused = 1 an
   occasion started in the meantime and a write or the command was refused. Clear refused and go
   back to step 1.

A configure command generates and transforms one root after another, which takes about 4,040 core
cycles (50 us) per root at the built lane count L = 5. It may run while a complete occasion waits,
and that occasion starts when the command completes.


Resets
======

The specification lists what a reset of each domain clears. At the ports you see the following.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After it ends
   * - ``rst_core_n``
     - ``s_axis_tready`` and ``rpt_valid`` are low, and a report word not yet accepted is lost with
       the rest of its occasion. An acknowledge that has risen stays high until you drop
       ``reg_req``, and the access is not executed again.
     - Registers hold their reset values and roots_valid is 0. The twiddle table is kept, so a
       configure command is enough. A request not yet acknowledged when the register port sees
       the reset is executed once after it and then acknowledged. The first block must carry
       tag 0.
   * - ``rst_stream_n``
     - ``s_axis_tready`` is low, and the partial occasion and the FIFO contents are discarded
       without an error bit. A complete occasion continues, and the report and register ports are
       not affected.
     - The first block must carry tag 0, otherwise it sets ``err_order``.
   * - ``rst_reg_n``
     - ``reg_ack`` is low. The core registers keep their values, and a request that the core has
       already executed stays executed. A request in flight is executed once or not at all.
     - A ``reg_req`` that is high is taken as a new request at the third ``clk_reg`` edge after
       ``rst_reg_n`` rises, so a request held through the reset is executed again. It is
       acknowledged two ``clk_reg`` edges later than usual.

Each reset is released through a two-flop synchronizer, so the logic behind it leaves reset on the
second edge of its own clock after the reset input rises. A reset reaches the logic of another
clock domain only as a synchronized level, which that logic applies as a synchronous clear. A
stream reset therefore clears the core side of the input path about four ``clk_core`` cycles after
``rst_stream_n`` falls, and a beat already in the FIFO may still be taken in that time. After either
reset the two sides of the input FIFO clear in turn through a request and acknowledge handshake,
and ``s_axis_tready`` rises only when both have cleared, about ten ``clk_stream`` cycles after the
later reset ends. The register port sees the core enter reset two ``clk_reg`` edges after the core
does and leave it four edges after, and only then passes a request to it. Once ``rst_core_n`` or
``rst_reg_n`` has risen, keep ``rst_core_n`` high for at least five ``clk_reg`` cycles.

An access that the core executed just before a core reset can still be acknowledged on the first
three ``clk_reg`` edges after ``rst_core_n`` falls (the design acknowledges on the first two at
most). A read acknowledged this way returns the value from before the reset, and a
write acknowledged this way was executed and then cleared by the reset, so you should read back a
register written within about 150 ns of a core reset.

A source that raises ``s_axis_tvalid`` or ``reg_req`` in the first cycle after a reset ends simply
waits for the handshake, and the transfer completes once the logic behind the port is out of reset.
You should read back a register whose write was in flight during ``rst_reg_n``. Repeating such a
write is harmless except for CONTROL, where the repeat is refused while the first configure runs.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - TWIDDLE write during an occasion or a configure command
     - refused. The table, roots_valid and the running work are unchanged.
   * - TWIDDLE write while an occasion waits
     - accepted
   * - configure command during an occasion
     - refused
   * - configure command during a configure command
     - refused. The running command continues.
   * - configure command while an occasion waits
     - accepted. The occasion starts when the command completes with roots_valid = 1.
   * - ROOT_COUNT or ROOT_U write during a configure command
     - stored. The running command keeps the values it copied at its start. When it completes,
       roots_valid stays 0 and another configure command is needed.
   * - ROOT_COUNT or ROOT_U write during an occasion
     - stored, and roots_valid is cleared. The running occasion keeps its root set and its reports
       are unchanged. The next occasion waits until a configure command completes.
   * - write to N_CS, a factor, NOISE_FLOOR or PDP_SHIFT during an occasion
     - stored, used from the next occasion
   * - register write or configure command in the core cycle in which an occasion would start
     - The write is executed first, and the occasion starts after it with the new values. If the
       write cleared roots_valid, the occasion waits for a configure command. If it started a
       configure command, the occasion starts when the command completes.
   * - STATUS write of 1 to a sticky bit in the cycle in which the same bit is set
     - The bit stays set.
   * - read of a register in the cycle in which its value changes
     - The order is free. The read returns either the old or the new value.
   * - ``rpt_ready`` low (report stall)
     - The word is held. The detector keeps its PDP half, root r+1 goes on accumulating into the
       other half, and no root starts into a half that the detector holds. The occasion stays
       active until its summary word is accepted, so table writes and configure commands stay
       refused. The next occasion's blocks enter the buffer once the stalled occasion's last
       correlation has read it, and the next occasion starts after the summary word.
   * - stream block arriving during a configure command
     - Beats wait in the FIFO, and ``s_axis_tready`` falls when it is full. The block goes on after
       the command ends, with no beat lost and no error.
   * - stream block arriving while the buffer holds a complete occasion
     - The same as during a configure command, until the last correlation of that occasion has read
       the buffer.
   * - reset of one domain in mid-traffic, access in the first cycle after it
     - see `Resets`_
