=========================
Pangani-PRD specification
=========================

Pangani-PRD (``pangani_prd``) detects format 4 PRACH preambles for a four-antenna TDD small cell.
The preambles are Zadoff-Chu sequences of length 139 sent in the UpPTS of the special subframe. For
each PRACH occasion the block takes the 139 preamble subcarriers of every antenna, multiplies them
by the conjugate spectrum of up to three roots and transforms each product to the delay domain with
a 139-point inverse DFT. The squared magnitudes of the four antennas are summed into a power delay
profile (PDP) for each root, and every cyclic-shift window that holds a preamble is reported with
its preamble index, timing offset and peak.

The block is one flat module on sky130hd at 80 MHz, with eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros and a transform engine of L = 5 lanes (see `Lane count`_). What you see at the ports and
registers, including the report word, the register map and the outcome of requests that meet, is
given in the interface specification.


Dataflow
========

#. The front end sends each antenna's 139 bins as one block of 139 beats on the stream port (16-bit
   I/Q at 30.72 MHz). An asynchronous FIFO of 16 words brings the beats into ``clk_core``, where the
   framing checks write beat k of antenna a to input-buffer word a·139 + k.
#. When all four blocks are in the buffer and the root spectra are valid, the occasion starts. For
   each root r and antenna a the correlator reads the input bins in Rader order together with the
   matching root bins, multiplies each bin by the conjugate root spectrum, rounds the product to
   12 bits and broadcasts it to the lanes of the transform engine.
#. The transform engine computes the 139-point inverse DFT on L parallel lanes. Its outputs are
   rounded to 16 bits, squared and scaled by the accumulator, and summed over the four antennas into
   one half of the ping-pong PDP buffer.
#. The detector works on root r in its PDP half while root r+1 is accumulated into the other half.
   It censors the profile to find a noise reference, compares the peak of each cyclic-shift window
   with a multiple of that reference, and sends a report word for each detection and one summary
   word at the end of the occasion.

A configure command uses the same engine. The root-sequence generator writes each root's sequence
x_u(n), built from the twiddle table, into spare input-buffer words, and the transform in forward
mode turns it into the root spectrum that the correlator reads during occasions.


Units and memories
==================

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Module
     - Contents
     - Macros
   * - ``prd_stream_in``, ``prd_stream_fifo``
     - AXI4-Stream slave, asynchronous FIFO of 16 words of 35 bits (data, antenna tag, last), framing
       checks, input-buffer writes
     -
   * - ``prd_input_buffer``
     - 556 input words at address a·139 + k, the root sequence in words 556 to 694, bank from
       address bits 9:8, bank-select read register
     - IN0, IN1, IN2
   * - ``prd_root_store``
     - 417 words of root spectra at address r·139 + k as 24-bit words {Q[11:0], I[11:0]}, bank
       from address bit 8, bank-select read register
     - RT0, RT1
   * - ``prd_kernel_store``
     - twiddle table T[0] to T[138] as 24-bit words {Q[11:0], I[11:0]}. T[1] to T[138] form the
       kernel.
     - KER
   * - ``prd_correlator``
     - Rader read addresses, product with the conjugate root, rounding to 12 bits, broadcast register
     -
   * - ``prd_transform``
     - L lanes, kernel window, output serializer, bin-0 and DC terms, forward and inverse kernel,
       output rounding
     -
   * - ``prd_lane``
     - one 12-bit complex multiply-accumulate with a single-cycle accumulate loop
     -
   * - ``prd_zc_gen``
     - root-sequence generator, writes input-buffer words 556 to 694
     -
   * - ``prd_accumulator``
     - squared magnitude, PDP scaling, saturating sum over antennas, ping-pong PDP, detector read
       port
     - PDP0, PDP1
   * - ``prd_detector``
     - censoring passes, window peaks, threshold test, report and summary words
     -
   * - ``prd_sequencer``
     - configure and occasion control, root and antenna loops, PDP ownership, unit clock enables
     -
   * - ``prd_regs``, ``prd_reg_port``
     - register file on ``clk_core``, request/acknowledge handshake on ``clk_reg``
     -
   * - ``prd_sram_256x32``, ``prd_clock_gate``, ``prd_sync``, ``prd_reset_sync``
     - macro wrapper, clock gate (``sky130_fd_sc_hd__sdlclkp``), two-flop synchronizer, reset
       synchronizer
     -

Macro map
---------

Every macro sits in a ``prd_sram_256x32`` wrapper. Port 0 is used for writes only and port 1 serves
every read, so ``dout0`` is left open. The wrapper gates ``clk0`` and ``clk1`` as described under
clock gating. Read data appears after the falling edge of the cycle that captured the
address and is registered by the user on the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 18 36

   * - Macro
     - Unit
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
     - antenna 3 bins 95 to 138 (512 to 555), root sequence (556 to 694)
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
     -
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

Each macro is addressed with the low eight bits of its unit's address. Words 695 to 767 of IN2 and
417 to 511 of RT1 are unused. KER, RT0 and RT1 hold 24-bit words, and their bits 31:24 are written
as 0.

Rebanking
---------

The architecture was first planned on three 512x32 macros. The current sky130 memory release
withdraws that macro and the build removes it from the installed kit, so it is never instantiated.
The memories are rebanked onto eight 256x32 macros, two fewer than the limit of ten. The read
latency is unchanged because the bank select (3 to 1 for the input buffer, 2 to 1 for the root
store) is registered at the same edge as before (see `Read-to-lane pipeline`_).

During a correlation the input buffer, the root store and the kernel store are read in the same
cycle, and the accumulator reads and writes one PDP half while the detector reads the other. Each
of these reads needs a read port of its own, so no two of these memories can share a macro. Every
memory is 24 or 32 bits wide and at most 695 words deep. The table counts the macros that each
memory needs of either type. The macro area is taken at the footprints of 479.78 x 397.50 um for
the 256x32 macro and 455.30 x 446.46 um for the 1024x8 macro.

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
footprint is also 6.6% larger than that of the 256x32 macro, so the macro area would grow 2.4
times. No memory needs fewer 1024x8 macros than 256x32 ones, so a mix of the two saves nothing.

The bank is decoded from the read address register in the address cycle, where it drives the
selected macro's ``csb1`` and read clock gate, and the decoded select is registered with the read.
The read mux stands in front of the bank-select register, in the half cycle after the macro's
falling-edge output, so it takes that path's budget and no stage of its own.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 18 40

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Contents
   * - ``clk_core``
     - 80 MHz
     - 12.5 ns
     - 0.375 ns
     - processing, memories, register file, report port
   * - ``clk_stream``
     - 30.72 MHz
     - 32.552 ns
     - 0.977 ns
     - stream slave, write side of the input FIFO
   * - ``clk_reg``
     - 20 MHz
     - 50 ns
     - 1.5 ns
     - register-port handshake

The three clocks are asynchronous to one another, and the SDC clock names equal the port names.
Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. Setup is signed off at ss,
1.60 V, 100 C and hold at ss and ff. On-chip variation is 5% on cells and nets and 10% on the SRAM
instances, whose Liberty view is typical only. Timing figures on SRAM paths are therefore estimates.

Two modes are signed off:

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
     - Behaviour
   * - ``func``
     - each at its own period
     - 0, 0
     - normal operation
   * - ``shift``
     - all three clock ports at 50 ns (20 MHz), setup uncertainty 1.5 ns
     - 1, 1
     - scan shift, every clock gate transparent, reset synchronizers bypassed

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - From
     - To
     - Scheme
   * - stream data
     - core
     - asynchronous FIFO of 16 words of 35 bits, Gray-coded pointers through two-flop synchronizers
   * - register request
     - core
     - four-phase handshake. The ``clk_reg`` side holds address, write flag and data from request
       to acknowledge, and the core samples them when the synchronized request rises. The core's
       request synchronizer leaves a core reset high, so the core executes a request only after it
       has seen the request low once since the reset. The register port's view of the core reset
       (``core_ready``) returns to the core through a two-flop synchronizer that also leaves reset
       high; after a core reset the core counts a high request as seen until it has seen
       ``core_ready`` low, so that it executes only a request that the port offers after it has
       seen the reset, as long as ``rst_core_n`` keeps the limit of the interface specification
       (section Resets) after a reset ends. In test mode the core does not wait.
   * - core read data and done
     - register port
     - The read data is held in a core register until the request falls, and the done level crosses
       through a two-flop synchronizer. A ``clk_reg`` output register takes the read data on the
       edge where done is first seen, and ``reg_ack`` rises from that edge.
   * - reset of another domain
     - stream, core, register port
     - ``rst_stream_n`` sets a ``clk_core`` reset synchronizer, whose output passes a two-flop
       synchronizer and then clears the core side of the input path synchronously. After either
       reset the core side holds a clear request, which the stream side takes through a two-flop
       synchronizer. The stream side clears its write pointer, answers with an acknowledge through
       a ``clk_core`` synchronizer, and stays stalled until the request falls, so that neither FIFO
       pointer moves while the other side runs. The stream side itself is reset by either reset, so
       that ``s_axis_tready`` falls at once. The core's reset state reaches ``clk_reg`` through a
       reset synchronizer and a two-flop synchronizer, and the register port uses it only as a
       synchronous level. Data registers that another domain samples (the request fields, the core
       read data, the FIFO write pointer) have no asynchronous reset.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop
reset synchronizer in its domain (``prd_reset_sync``, bypassed when ``test_mode`` is 1). The table
gives what a reset of one domain alone clears. The outcome at the ports, including an access in the
first cycle after a reset ends, is given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - the whole core: registers to their reset values, roots valid status, any partial, waiting
       or active occasion, detector and report state, both sides of the FIFO and the framing state
     - SRAM contents (the twiddle table in particular), a register request still pending
   * - ``rst_stream_n``
     - both sides of the FIFO, the core's beat index and expected antenna, the partial occasion
     - a complete occasion (waiting or active), registers, the report stream
   * - ``rst_reg_n``
     - the register-port handshake state, ``reg_ack`` and ``reg_rdata``
     - core registers and the effect of every request the core has already executed


Transform
=========

The transform is a 139-point DFT computed by Rader's method. Because 139 is prime, its 138 nonzero
indices form a cyclic group under multiplication mod 139, and 2 generates that group (its inverse
is 70). With inputs taken in the order k = 2^q mod 139 (q = 0 to 137) and outputs indexed
m = 2^-p mod 139, the sum over the nonzero bins becomes a 138-point cyclic convolution with the
kernel. Each cycle one product is broadcast to all L lanes and one kernel entry enters a window that
shifts one lane per cycle, so every lane accumulates a different output from the same stream.

For an input sequence z[n] (12-bit complex) and kernel K[j] the engine computes::

   Z[m] = sum_{q=0}^{137} z[2^q mod 139] * K[(2^q * m) mod 139]  +  2047 * z[0]     (m = 1 to 138)
   Z[0] = 2047 * sum_{n=0}^{138} z[n]

The inverse mode (correlation) uses K[j] = T[j] and the forward mode (root spectra) uses
K[j] = conj(T[j]). Complex products are exact, (a + jb)(c + jd) = (ac - bd) + j(ad + bc). Lane sums
fit 32 bits signed and Z fits 33 bits signed, so no intermediate value overflows. The conjugate
kernel is exact as well. The kernel window carries Q with 13 bits, so in forward mode a loaded
Q of -2048 acts as +2048 and is not saturated.

Lane schedule
-------------

L is a parameter of ``pangani_prd``, passed to ``prd_correlator`` and ``prd_transform``. It may be
5 to 7, and the built design uses L = 5. The lanes work in groups G = 0 to ceil(138/L) - 1. Stream
time s counts the broadcasts after bin 0, starting at s = 0.

* Lane i of group G computes the output m = 2^-(G·L + i) mod 139 when G·L + i < 138. Lanes with
  G·L + i >= 138 give no output.
* The broadcast at time s is z[2^(s mod 138) mod 139].
* The kernel entry that enters lane 0 at time s is K[2^e mod 139] with
  e = (s - floor(s/138)·L) mod 138. The window shifts one lane per cycle, so lane i at time s holds
  the entry that entered at s - i.
* Lane i of group G accumulates over s = 138·G + i to 138·G + i + 137.
* Bin 0 (z[0]) is read before s = 0 and held. It is added, times 2047, to every lane output. The
  DC output is 2047 times the sum of z[0] and the first 138 broadcasts (s = 0 to 137).

The factor 2047 is the nominal T[0]. The loaded T[0] is not used for these two terms, so that both
arrive at the serializer on the scale of the lane outputs.

Kernel entries are read for s = 0 to 138·ceil(138/L) - 1. The broadcast continues in the same
order after that until the last active lane of the last group has finished its 138 products.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 24 30

   * - L
     - Groups
     - Broadcast cycles 138·ceil(138/L)
     - Lanes without output (last group)
     - Extra broadcasts for the last group
   * - 5
     - 28
     - 3,864
     - 2
     - 2
   * - 6
     - 23
     - 3,174
     - 0
     - 5
   * - 7
     - 20
     - 2,760
     - 2
     - 4

Each lane keeps its sum in carry-save form, with two full-adder levels in the accumulate loop, and
resolves it once when its 138 products are in, so that the accumulate loop fits one 12.5 ns cycle.

The serializer emits the lane outputs in the order in which the lanes finish, m = 2^-p mod 139 for
p = 0, 1, ..., 137 (m = 1, 70, 35, 87, ...). A group's outputs leave on L consecutive cycles,
followed by a gap of 138 - L cycles. The DC output (m = 0) leaves last, after all 138 lane outputs.
Every m from 0 to 138 is written exactly once per correlation. The accumulator reads, adds and
writes back each PDP word. Because the indices of one correlation are distinct and corr_done waits
for the last write, a read never meets a pending write of the same word.

Lane count
----------

The plan's estimate was 38,000 standard-cell instances at L = 6, with the lanes about a third of
them. The flow's first synthesis gave 52,823 instances at L = 6. L = 5, the fewest lanes accepted,
comes nearest the estimate, so L = 5 is the built value. It costs 21% more cycles per correlation
than L = 6, and the worst-case occasion still fits its limit (see `Cycle count`_).

Root spectra
------------

The root sequence of root index u is::

   x_u(n) = conj(T[(u * n * (n + 1) / 2) mod 139]),   n = 0 to 138

It is computed incrementally with idx(0) = 0 and idx(n+1) = (idx(n) + u·(n+1)) mod 139, and it uses
the loaded table including T[0]. Word n is written to input-buffer word 556 + n, each 12-bit
component sign-extended into its 16-bit field. The generator writes one word per cycle, and its
zc_done pulse comes 145 cycles after zc_start, in the cycle in which the last word is written. The
forward transform then reads words 556 to 694 through the normal input path. In forward mode the
correlator passes the sample through with the root operand taken as 1, saturating it to 12 bits,
so z[n] = x_u(n) except that a component of +2048 becomes 2047.


Numerics
========

The model and the RTL agree to the bit. Every value is a pair (I, Q) of two's complement integers
unless it is marked unsigned, and rounding and saturation act on each component.

* round_s(v) = floor((v + 2^(s-1)) / 2^s), an arithmetic shift by s that rounds halves up.
* sat_b(v) clamps v to the range -2^(b-1) to 2^(b-1) - 1.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Value
     - Width
     - Definition
   * - twiddle T[k], k = 0 to 138
     - 12 bits
     - as loaded by the host. Nominal T[k] = (round(2047 cos(2πk/139)), round(2047 sin(2πk/139))).
   * - root sequence x_u(n)
     - 12 bits
     - conj(T[idx(n)]), see `Root spectra`_. A loaded Q of -2048 gives +2048, which the forward
       path saturates to 2047.
   * - transform output Z
     - 33 bits
     - exact sum of `Transform`_
   * - root spectrum R_r[k]
     - 12 bits
     - sat12(round15(Z[k])) of the forward transform of x_u, stored at root-store word r·139 + k
   * - input bin X_a[k]
     - 16 bits
     - beat k of antenna a's block
   * - correlator product
     - exact
     - re = XI·RI + XQ·RQ, im = XQ·RI - XI·RQ, that is X·conj(R)
   * - transform input z[k]
     - 12 bits
     - (sat12(round13(re)), sat12(round13(im)))
   * - delay profile y[m]
     - 16 bits
     - (sat16(round15(Z_re[m])), sat16(round15(Z_im[m]))) of the inverse transform of z
   * - power p_a[m]
     - 32 bits unsigned
     - (y_re² + y_im²) >> PDP_SHIFT, with PDP_SHIFT from 0 to 31
   * - PDP_r[m]
     - 32 bits unsigned
     - Antenna 0 writes p. Antennas 1, 2 and 3 add in that order, and the sum saturates at
       2^32 - 1 after each add.


Read-to-lane pipeline
=====================

Six cycles pass from a read address to the lane input. This latency is fixed and cannot take
another stage.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered
   * - 0
     - read addresses for the input buffer, root store and kernel store
   * - 1
     - addresses captured by the macros. Read data is valid after the following falling edge.
   * - 2
     - bank-select registers (3 to 1 input, 2 to 1 root, kernel), placed at the read faces of the
       macro groups
   * - 3
     - complex multiply, partial products
   * - 4
     - complex multiply, sums
   * - 5
     - rounded and saturated 12-bit product in the broadcast register
   * - 6
     - lane input registers and the kernel window entry

The bank-select path has the half cycle after the macro's falling-edge output, 6.25 ns less the
macro's output delay, the uncertainty and the wire from the macro to the register. The kernel path
is delayed to arrive with the product. The measured read-to-lane latency and the slack of the
bank-select paths are given in the run record.


Occasion schedule
=================

Only one occasion runs at a time. The sequencer starts an occasion when all of these hold:

* four good blocks are in the input buffer, which the framing logic reports three cycles after the
  last buffer write,
* roots_valid is set,
* no configure command runs and no register request is being executed,
* the summary word of the previous occasion has been accepted.

At its start the occasion copies N_CS, CENSOR_FACTOR, DETECT_FACTOR, NOISE_FLOOR and PDP_SHIFT, and
it uses the root set of the last completed configure command.

For each root r = 0 to R - 1 (R is the active root count), the four antennas are correlated back to
back into PDP half r mod 2, each corr_start in the cycle after the previous corr_done. After
antenna 3 the sequencer hands the half to the detector and starts root r+1 in the same cycle. The
detector takes a new root only after it has finished the previous one, which used the half that
root r+1 writes, so no root starts into a half that the detector holds. A stalled report port
therefore holds back root r+2 but never overwrites root r. The input buffer is released on the last
correlation's corr_done, so the next occasion's blocks can stream in while the detector finishes the
last root. The occasion ends when its summary word has been accepted on the report port.

Configure command
-----------------

A configure command starts only while no occasion is active. At its start it copies ROOT_COUNT and
ROOT_U into the active root set and clears roots_valid, because the root store is about to be
rewritten. It stops taking words from the input FIFO at once. The root-sequence generator shares the
buffer's write port with the stream side, so the first zc_start waits until no popped beat or
stream write is in flight. For each root the sequencer then runs the generator (145 cycles) and a
forward correlation into the root store, with two cycles between each done pulse and the next
start. A forward correlation takes as long as an inverse one, and its corr_done comes five cycles
after the last root-store write. When the last root is stored, roots_valid is set unless a
ROOT_COUNT or ROOT_U write arrived during the command.

Cycle count
-----------

One correlation takes N = 138·ceil(138/L) + fill cycles from the cycle of corr_start to the cycle of
corr_done, in which its last PDP word is written. The fill covers the bin-0 read, the six-cycle
read-to-lane pipeline, the last group's extra broadcasts, the serializer and output rounding and
the accumulator's read-modify-write. In the RTL it is 21 cycles plus the extra broadcasts. The
sequencer starts the next correlation of a root in the cycle after corr_done, and the first
correlation of the next root one cycle later, because it first hands the finished half to the
detector. A worst-case occasion has three roots of four antennas, which is twelve correlations.
OCCASION_CYCLES counts from the cycle of the first corr_start to the cycle of the last corr_done,
both included, so for the worst case it reads 12·(N + 1) + 2.

.. list-table::
   :header-rows: 1
   :widths: 8 14 20 10 20 28

   * - L
     - ceil(138/L)
     - Broadcast cycles 138·ceil(138/L)
     - Fill
     - N, corr_start to corr_done
     - OCCASION_CYCLES, worst case
   * - 5
     - 28
     - 3,864
     - 23
     - 3,887
     - 46,658
   * - 6
     - 23
     - 3,174
     - 26
     - 3,200
     - 38,414
   * - 7
     - 20
     - 2,760
     - 25
     - 2,785
     - 33,434

The worst-case occasion must finish within 48,000 core cycles. At the built L = 5 it takes
12 × 3,888 + 2 = 46,658 cycles, which leaves 1,342 cycles (2.8%) under the limit. The workload run
of the bench at L = 5 measures the same 46,658 cycles.

The last report must follow the last input bin within 1.5 ms, which is 120,000 core cycles. The
time runs from the handshake of an occasion's last input beat to the handshake of its ``rpt_last``
word, with ``rpt_ready`` held high. It is made up of the FIFO crossing and the three cycles until
the occasion counts as complete, the twelve correlations (46,658 cycles at L = 5) and the detection
of the last root with its reports, at most about 2,700 cycles (see `Detector`_). When occasions
arrive back to back, the last beat of an occasion can be accepted while the previous occasion's
last root is still being detected, which adds at most one more detection. The sum stays below
53,000 cycles (0.66 ms), less than half the limit. The workload run of the bench at L = 5 measures
a worst latency of 0.60 ms.

The workload run prints both figures as ``FIGURE occasion_cycles N`` (read from OCCASION_CYCLES
after each three-root occasion, worst over the run) and ``FIGURE latency_ns N`` (worst over the
run).


Detector
========

The detector works on the 139 samples x[0..138] of one root's PDP (unsigned, 32 bits). It reads
one sample per cycle from the accumulator's read port, and the data arrives two cycles after the
address. It uses τ = CENSOR_FACTOR and α = DETECT_FACTOR (both unsigned Q8.8) and the noise floor
F = NOISE_FLOOR, where a stored 0 counts as 1. All three are the values copied at the start of the
occasion.

Censoring
---------

Censoring starts with n_0 = 139 and S_0, the sum of all 139 samples. Pass p (p = 1 to 8) compares
every sample of the profile and keeps::

   K_p = { x : x * n_{p-1} * 256 <= τ * S_{p-1} },   n_p = |K_p|,   S_p = sum of K_p

* If n_p = 0, censoring stops and uses (n_{p-1}, S_{p-1}).
* If n_p = n_{p-1}, the set is unchanged, and censoring stops and uses (n_p, S_p).
* After pass 8 it uses (n_8, S_8).

The reference is S_ref = max(S, n·F) for the (n, S) that censoring ends with.

Windows and detection
---------------------

With N = N_CS (2 to 15) each root has W = floor(139/N) windows. Window v (0 to W - 1) holds the bins
b(o) = (139 - v·N + o) mod 139 for o = 0 to N - 1, and its preamble index is r·W + v. Only windows
with a preamble index below 64 are examined. The peak of a window is its largest sample, and its
offset is the smallest o that holds that value. A window is detected when::

   peak * n * 256 > α * S_ref

The comparison is strict, and every product is exact (up to 56 bits). For example, at N_CS = 10 a
root has 13 windows. Window 0 holds bins 0 to 9, window 1 bins 129 to 138 and window 12 bins 19
to 28, and bins 10 to 18 belong to no window.

A root whose first window has a preamble index of 64 or more is skipped without reading its profile,
and the summary word still follows the last root. At N_CS = 2, for example, a root has 69 windows,
so only windows 0 to 63 of root 0 are examined and roots 1 and 2 give no reports.

Level computation
-----------------

The detector does not multiply each sample. Before each pass it computes one level, and the pass
keeps x when x <= level::

   level = min(floor(τ * S_{p-1} / (256 * n_{p-1})), 2^32 - 1)

For integers this is exactly the test of `Censoring`_, and the cap changes nothing because no
sample exceeds 2^32 - 1. The product takes a 40-cycle shift-and-add multiplication and the division
a 48-cycle division, one quotient bit per cycle, so each level takes 88 cycles. The first pass,
which forms n_0 and S_0, keeps every sample. For the reference, n·F takes another 40-cycle
multiplication and a compare with S. The detection level min(floor(α·S_ref/(256·n)), 2^32 - 1) is
computed in the same way, and a window is detected when its peak is above it.

Windows are handled one at a time. The detector reads the N samples of a window, finds its peak and
offers its report word, and it reads the next window only after that word has been accepted. A
root takes at most about 2,700 cycles without report stalls. That is nine passes of 146 cycles (139
reads, the read latency and the pass decision), eight censoring levels of 88 cycles, 130 cycles for
the reference and the detection level, and a window scan of N + 6 cycles per window, which is at
most 512 cycles (64 windows at N_CS = 2).

Relation to the reference documents
-----------------------------------

The detector is the censored cell-averaging CFAR of "Multi-Stage Based Cross-Correlation Peak
Detection for LTE Random Access Preambles", section IV. Censoring (section IV.A, Censoring
Algorithm and Calculation of the Reference Noise Energy) finds a set of noise-only samples and their
total energy, and the threshold test (section IV.B, Threshold Calculation) compares each sample with
a factor times that reference. The hardware differs from the paper's forward consecutive mean
excision (FCME) in these points.

* No sort. FCME sorts the samples by energy and grows a clean set from the smallest ones. Each pass
  here compares all 139 samples with one level and keeps those at or below it, which takes one read
  per sample and pass and no sorting network.
* Level passes over the whole profile. The first level is τ times the mean of the whole profile,
  and each later level is τ times the mean of the set the previous pass kept. τ/256 therefore
  plays the part of the paper's τ_I·I, a factor on the mean, and one τ serves every pass where
  FCME computes τ_I for each set size.
* At most eight passes.
* Nested kept sets. The mean of the samples at or below a level cannot exceed the mean of the set
  they were taken from, so the level never rises and each kept set lies inside the previous one. A
  pass over the whole profile therefore keeps the same samples as a pass over the previous set, and
  an unchanged count means an unchanged set.
* Noise floor. S_ref = max(S, n·F) keeps the reference above zero, so an all-zero or sub-LSB profile
  gives no report. A pass that would keep no sample ends censoring with the previous set, which
  covers τ below 1.

The paper's test is PDP(l) >= γ·PDP_ref with γ derived from the F distribution for the final set
size. Here α/256 multiplies the mean S_ref/n instead of the sum, so it takes the part of γ·I. The
host sets α for the expected set size, and the hardware does not recompute it from n. The test is
strict and is made on each window's peak, which decides the window in the same way as testing each
of its samples.

The windows follow the cyclic-shift layout of the unrestricted set in "A Design of Low Latency
Random Access Preamble Detector for LTE Uplink Receiver", section 4 (Hardware Design of Proposed
PRACH Receiver). Window 0 starts at bin 0, each further window lies N_CS bins to the left of the
previous one, cyclically, and the unused bins lie between the last window and the first. As there,
the preamble index counts windows across the roots and the timing offset is the position of the
peak in its window. A preamble x_u((n + v·N_CS) mod 139) received with a delay of d samples (d below
N_CS) peaks at bin (d - v·N_CS) mod 139, which is offset d of window v. This block serves only the unrestricted set, so it has no restricted-set PDP
combining. It detects on the stored PDP after the four antennas are summed, while the next root is
accumulated, and not on the transform output as it streams. Its threshold comes from the censored
reference instead of a preset value.


Floorplan
=========

Utilization is standard-cell plus macro area over core area, as sign-off counts it, and is 45% at
the floorplan with the first synthesized netlist. The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Quantity
     - Value
     - Derivation
   * - macro area
     - 1.53 mm²
     - 8 x 479.78 x 397.5 um
   * - cell area
     - about 0.45 mm²
     - estimate for 38,000 instances
   * - core area
     - about 4.4 mm²
     - (0.45 + 1.53) / 0.45
   * - core outline
     - about 2,350 x 1,880 um
     - width:height 1.25, giving 4.42 mm² and 44.7%
   * - macro row
     - 2,139 um
     - 40 + 4 x 479.78 + 3 x 60
   * - space east of the rows
     - about 210 um
     - 2,350 - 2,139
   * - logic band height
     - about 1,005 um
     - 1,880 - 2 x (40 + 397.5)

A row of four macros with a 40 um gap at each end needs 2,179 um, so at 4.4 mm² the core must be at
least 1.08 times as wide as it is tall. At 1.25 both rows fit with about 210 um to spare at the east
end, where the detector and register logic meet the east pins, and the logic band between the rows
is about 1,000 um tall. At 1.5 the band would shrink to about 840 um. The table rests on the plan's
estimate of 38,000 instances. The first synthesis came out larger (see `Lane count`_), so the flow
computes the outline from the cell area of the synthesized netlist at 45% and an aspect of 1.25. The
cell area of the first synthesized netlist at L = 5 and the resulting outline are given in the run
record.

Macro rows
----------

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Row
     - West to east
     - Orientation
     - Reason
   * - north
     - IN0, IN1, IN2, KER
     - MX
     - port 1 (``dout1``, ``clk1``, ``addr1[0]``) faces south into the logic band
   * - south
     - RT0, RT1, PDP0, PDP1
     - R0
     - port 1 faces north into the logic band

The west edges of the macros in each row lie 40, 579.78, 1,119.56 and 1,659.34 um from the core's
west edge. The macro has pins on all four sides. Port 1's ``dout1``, ``clk1`` and ``addr1[0]`` are on
the inner face, ``addr1[3:1]`` and ``csb1`` on the east side, ``addr1[7:4]`` and port 0's data, mask
and clock pins on the outer face, and ``addr0[7:1]``, ``csb0`` and ``web0`` on the west side.

Macros are 60 um apart in a row and 40 um from the core edge, with 10 um halos. These gaps hold
standard-cell rows (40 um wide in a channel and 30 um at the core edge), so the address and write
drivers are placed within about 50 um of their pins. The address and mask pins carry a 0.04 ns
maximum transition that no cell meets at the slow corner, and ``dout1`` allows 27.6 fF. The flow
therefore reads a run-time copy of the SRAM Liberty view without the 0.04 ns limit, the SDC sets a
maximum transition on those pins, and the sign-off configuration lists them as macro pins.

Logic band
----------

The band between the rows follows the data from west to east:

#. stream interface and FIFO, next to the west pins
#. correlator with its bank-select registers, between the IN and RT macros
#. lane array, under KER
#. accumulator, over PDP0 and PDP1
#. detector, register file and register port, at the east edge

``clk_core`` enters on the south edge in the channel between RT1 and PDP0 (about 1,060 to 1,120 um
from the west edge), near the middle of the band. A ``clkbuf_16`` at the pin drives the trunk into
the band. A gate whose registers number more than 48, or spread over more than 400 um (width plus
height of their box), is copied before the tree is built, one copy for each group of registers by
place, so that every gate drives a small, local tree. Each gate stands at the median of its own
registers. The ungated registers of ``clk_core`` hang in groups of up to 16 within 300 um on a
delay cell (``clkdlybuf4s18``) whose delay matches a gate's, so that their branches have the
depth of the gated ones. Each SRAM port gate stands on the band in front of its macro, and a macro
clock pin on the face away from the band gets a clock buffer beside it. The trunk is built to
every gate and delay cell without balancing delay buffers. The registers and drivers that feed only
SRAM input pins stand in front of those pins.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - ``s_axis_*``, ``clk_stream``, ``rst_stream_n``
   * - east
     - ``rpt_*``, ``reg_*``, ``clk_reg``, ``rst_reg_n``
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals route on met1 to met5.


Power grid
==========

The supplies are VPWR and VGND, and each macro's ``vccd1`` and ``vssd1`` connect to them. The
standard-cell rows have met1 rails. met4 straps run north to south over the band, the channels and
the edge gaps, and stop at the macro halos. met5 straps run east to west over the whole core,
crossing the macros, and connect through vias to the met4 bars of each macro's supply ring near its
east and west sides. The macros therefore join the grid on met5 only.

Static IR drop must stay within 3% of the supply on each rail, with every macro counted as 5 mW (an
estimate, about 2.8 mA per macro at 1.8 V) and the cells at the activity of the workload. The block
is flat, so the whole 3% is its own. The strap widths and pitch and the measured drop are given in
the run record.


Clock gating and idle power
===========================

Every clock gate hangs directly off its clock's tree, so that no gate drives another. Each unit
that can idle has a unit enable, and every register of the unit loads only while its unit enable
is high. Synthesis then gives each distinct register enable one gate
(``sky130_fd_sc_hd__sdlclkp``, test enable on ``scan_en``), so that a gate's enable is the unit
enable alone or the unit enable ANDed with the registers' own enable. The unit enables of
``clk_core`` are:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit enable
     - Registers
     - High for
   * - ``correlator_enable``
     - ``prd_correlator``, ``prd_transform``, ``prd_root_store`` (RT0, RT1)
     - corr_active, from corr_start to corr_done in either mode
   * - ``zc_enable``
     - ``prd_zc_gen``
     - zc_active, from zc_start to zc_done
   * - ``accumulator_enable``
     - ``prd_accumulator`` (PDP0, PDP1)
     - corr_active, or a detector read in flight
   * - ``kernel_enable``
     - ``prd_kernel_store`` (KER)
     - corr_active, zc_active, or a twiddle write and the cycle after it
   * - ``buffer_enable``
     - ``prd_input_buffer`` (IN0 to IN2)
     - corr_active, zc_active, or a stream write and the cycle after it
   * - ``detector_enable``
     - ``prd_detector``
     - det_start, or the detector busy
   * - ``input_enable``
     - framing logic of ``prd_stream_in``
     - its own request logic (a FIFO pop, a beat or buffer write in flight, an error pulse, the
       buffer release)
   * - ``regs_enable``
     - ``prd_regs``
     - its own request logic (a request arriving or being executed, a command pulse, a twiddle
       write, an error pulse), and after a core reset until the core has seen the register port's
       view of it

The cycle after a twiddle or stream write is included because the store registers the write once
more at the macro. Each enable stays high through the cycle of its unit's done pulse, so the pulse
is cleared before the registers stop. A unit enable must be high in every cycle in which a register
of its unit would change if it were clocked, so forcing every unit enable high changes no output of
the block. Each unit enable is also high while the synchronized core reset (``core_rst_n``) is
asserted, so that registers whose only enable is the unit enable load during reset. The forcing
term comes from the reset synchronizer, so it is released on a clock edge and is timed like any
other enable; in ``test_mode`` the synchronizer is bypassed.

Each SRAM wrapper has two gates on ``clk_core``. ``clk0`` is enabled by the unit enable ANDed with
the write enable that the store registers at the macro, and ``clk1`` by the unit enable ANDed with
the read enable, which is the OR of every user of that port. The registered write enables and the
read-pending flags are reset by the core reset, and the address and data registers at the macros
have no reset, so a core reset never writes a macro. The PDP macros serve both the accumulator and
the detector, which is why the accumulator's enable is also high from a detector read until its
data is registered, and KER serves the transform and the root-sequence generator. The word storage
of the input FIFO has 16 gates on ``clk_stream``, one for each word, each enabled by a push to that
word.

A gate's latch is transparent while its clock is low and holds from the rising edge, so the
enable is sampled at the rising edge of the gate's clock pin. A register behind a gate therefore
takes a rising edge exactly when a register with the same enable in its data path would load. The
function is that of enabled registers on the free clock, and the gates change only power and the
clock tree. The gate's clock pin sees the edge earlier than its registers by the gate and its
subtree, and that time is taken from the enable's cycle. The clock-gating setup and hold of every
gate are timed in ``func`` at ss and ff.

Synthesis inserts a gate for each enable shared by at least four flip-flops (``clockgate``) and
connects the test enable of every gate to ``scan_en``. A smaller enable stays a multiplexer in the
data path. The registers that never idle sit on the tree without a gate: the sequencer, the
synchronizers, the FIFO pointers, the reset synchronizers and the register port's ``clk_reg``
registers. The share of gated flip-flops is counted on the final netlist by tracing each
flip-flop's clock to a gate.

At least 90% of the flip-flops must sit behind a clock gate. Standard-cell power in an idle window
must be at most 15% of that in a busy window of the sustained workload. Both windows come from the
workload run of the bench: the busy window runs from the end of the first occasion to the end of the
last, and the idle window is 30 us after every occasion has been reported, with no stream or
register traffic. In the idle window only the sequencer, the synchronizers, the FIFO pointers and
the three clock trees up to their gates toggle. Because every gate hangs off the tree, the idle
``clk_core`` tree reaches every gate: the 84 enable gates that synthesis inserts, their copies and
the 16 SRAM port gates. The measured share of gated flip-flops and the idle power ratio, with the
clock tree's share of each window, are given in the run record.

SRAM contents are not kept through scan: in ``shift`` the port gates are transparent and the
macros are written from the shifting registers. Only ``func`` and ``shift`` are signed off, so the
path from ``scan_en`` to the gates' test enables in capture is not timed; a tester must let
``scan_en`` settle for a ``shift`` period before the capture edge.


Scan
====

The design has full scan with eight chains. Each chain holds flip-flops of one clock domain only,
so a shift never crosses between clock trees. The chains are shared among the domains by flip-flop
count, with at least one per domain, and within a chain the flip-flops are ordered by placement. No
chain ends on the first stage of a synchronizer, because the last flip-flop of a chain drives
``scan_out`` over a long wire while a first stage must drive only its second stage to keep its
settling time.

In ``shift`` all three clock ports run at 20 MHz, ``scan_en`` and ``test_mode`` are 1, every clock
gate is transparent and the reset synchronizers are bypassed. ``scan_out`` is tied low in the RTL
and the flow stitches the chains. A shift simulation passes a pattern through every chain. The
chain lengths are given in the run record.


References
==========

* "Multi-Stage Based Cross-Correlation Peak Detection for LTE Random Access Preambles", section IV.A
  (Censoring Algorithm and Calculation of the Reference Noise Energy) and section IV.B (Threshold
  Calculation).
* "A Design of Low Latency Random Access Preamble Detector for LTE Uplink Receiver", section 4
  (Hardware Design of Proposed PRACH Receiver).
