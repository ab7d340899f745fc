=============
Design review
=============

The plan was reviewed against the requirements before any design work, by readers who had no part
in writing it and who had only the requirements and the plan. They worked concrete cases through it
step by step (area and pin counts against the floorplan, timing budgets across clock boundaries and
corners, the clock and power plans, and the design's own hazards), recomputed its budgets and kept
only faults they could show with a failing case. The plan was then fixed. The table keeps the
result, and each entry names the testbench run, unit test or flow run that covers it. A later change
to the architecture is reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Blocks were accepted in any order and written in place. After one short antenna-2 block,
       occasion 2 holds antennas 0 to 2 of its own and antenna 3 of occasion 1, and every later
       occasion mixes two occasions without recovering.
     - high
     - Antennas arrive in order 0 to 3, and a block tagged 0 opens a new occasion. A block of the
       wrong length, with a changing tag or out of order discards the partial occasion and sets a
       sticky status bit.
     - ``test=framing``: short block, one-beat block, repeated antenna, missing antenna, tag
       change, long block, tag 0 in mid-occasion and stream reset in mid-block, each followed by
       two good occasions checked against the model
   * - DR-02
     - With an all-zero or sub-LSB profile (noise mean 0.3 LSB) censoring ends with S = 0, so the
       test x·n >= α·S reads 0 >= 0 and every window of every root is reported (39 false reports
       at N_CS = 10 with three roots). A censoring factor below 1 also empties the kept set.
     - high
     - The reference is S_ref = max(S, n·F) with a programmable noise floor F of at least 1 LSB,
       the comparison is strict, and a pass that keeps no sample ends censoring with the previous
       set.
     - ``test=noise`` (all-zero, sub-LSB and noise-only occasions give only the summary word,
       and the ``small_pdp`` case, whose low detection level moves with every bit of the
       censoring sum), ``tests/model`` (τ below 1)
   * - DR-03
     - Lane outputs carry the kernel's scale (T[0] = 2047) while bin 0 and the DC output were on
       the product scale. PDP[0] came out about 2^22 too small, and preamble 0 at zero delay (peak
       at lag 0) was missed.
     - high
     - The bin-0 term and the DC sum are multiplied by 2047 before the serializer.
     - ``test=zero_delay`` (preamble 0 at zero delay, checked against the model)
   * - DR-04
     - A stream reset at beat 80 of antenna 1 cleared the FIFO but not the core's beat index, so
       the resent block was written from word 219 over antenna 2.
     - high
     - Either input-side reset clears both FIFO sides, the core's beat index and expected antenna,
       and the partial occasion. Beats past the 139th of a block are never written.
     - ``test=reset_stream``: reset at beat 80 of antenna 1, then two complete occasions checked
       against the model, and a reset with an occasion active and the next one held in the FIFO
   * - DR-05
     - The SRAM has pins on all four sides. With halos as wide as the channels the drivers sit 300
       to 460 um away, which gives an address slew of 69 to 139 ps against the macro's 40 ps limit
       and about 90 fF on ``dout0`` against 27.6 fF.
     - high
     - Every read uses port 1 and ``dout0`` is left open. Macros are 60 um apart and 40 um from the
       core edge with 10 um halos and standard-cell rows in the gaps, so drivers sit within about
       50 um of their pins. The 40 ps pin limit is handled by a run-time Liberty copy, an SDC
       maximum transition and macro-pin entries in the sign-off configuration.
     - placed and routed flow runs (no slew or capacitance violation on SRAM pins at sign-off) with
       the floorplan check ``tests/flow/check_floorplan.py`` (macro spacing, halos and
       orientation)
   * - DR-06
     - Forward mode needs the kernel entry and the root sequence entry from the one KER macro in the
       same cycle, and the datapath has one read port on it.
     - medium
     - The root-sequence generator first writes x_u(n) into input-buffer words 556 to 694, and the
       forward transform reads them through the normal input path with the root operand taken as
       1. The stream is held while a configure command runs.
     - ``test=roots`` (roots u = 1, 25 and 138, checked bit for bit through the detection results)
   * - DR-07
     - At L = 7 or L = 5 the surplus lanes of the last group compute 2^-138 = 1 and 2^-139 = 70
       again, so PDP[1] and PDP[70] accumulate twice, come out 1.75 times too large and give false
       alarms 228 times as often.
     - medium
     - Lanes with G·L + i >= 138 give no output, so each correlation writes 139 outputs, each
       once.
     - ``tests/unit`` at L = 5, 6 and 7 against the model, ``tests/model`` (Rader schedule equals
       a direct sum at each L)
   * - DR-08
     - Twiddle writes during an occasion race the kernel reads (on average one same-address
       collision per reload), and a root count raised from 1 to 3 without a configure command
       correlates against root-store words that were never written.
     - medium
     - Table writes and configure commands are refused while busy and set a sticky bit. The root
       set takes effect only through a configure command, and a table or root write clears
       roots_valid.
     - ``test=busy_writes``: table write, root-count write and configure command during an
       occasion, with the refusal, the status bits, the unchanged reports of that occasion and
       the next occasion waiting for a configure command
   * - DR-09
     - A core reset asserted while done sat between the two stages of its synchronizer made
       ``reg_ack`` rise 50 ns later, inside the reset, acknowledging a write that the reset had
       erased.
     - medium
     - The core's reset state is synchronized into ``clk_reg``, and a pending request is executed
       once after the reset. Since DR-14 the port applies that state only synchronously, so an
       access that the core executed just before the reset can still be acknowledged within three
       ``clk_reg`` edges of ``rst_core_n`` falling (it took effect once and the reset then cleared
       it). From the third edge on, no acknowledge rises until the core is out of reset.
     - ``test=reset_core``: core reset with a request pending and with done between the
       synchronizer stages, then an access in the first cycle after the reset ends
   * - DR-10
     - The PDP macros were clocked through the accumulator's gate, while the detector of the last
       root reads PDP0 after the accumulator has gone idle. Its 139 reads return one word.
     - medium
     - Each SRAM clock gate is enabled by the OR of all users of its port, and the accumulator's
       unit enable is also high for a detector read.
     - ``test=ncs`` (preamble in the last root, with root counts 3 and 1)
   * - DR-11
     - ``reg_rdata`` launched by ``clk_core`` misses the 20 ns ``clk_reg`` output budget by about
       10 ns if timed as a related path, and is not timed against its budget if it is not.
     - medium
     - A ``clk_reg`` output register takes the read data on the edge where done is first seen, and
       ``reg_ack`` rises from the same edge.
     - sign-off timing of ``reg_rdata`` in ``func`` (output budget met)

Second review
-------------

A second reading of the plan against the requirements worked six more cases through the ports,
the occasion schedule and the resets. Each held for the plan as written. Four were already closed
by rules of the specification, and two (DR-14 and DR-17) needed a change of the register port and
the input path.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-12
     - Four good blocks arrive before any configure command. The plan gives a complete occasion
       with invalid spectra no state, so it either blocks the configure command forever or lets
       the next antenna-0 block overwrite it.
     - high
     - Such an occasion is waiting (STATUS bit 3), not active. The core pops no FIFO word, so
       ``s_axis_tready`` falls once the FIFO fills. Twiddle writes and configure commands are
       accepted, and the occasion starts when roots_valid is set. A root write that clears
       roots_valid before the fourth block ends leaves the occasion waiting.
     - ``test=busy_writes``: four blocks before any configure command, a root write during
       antenna 2's block, and a stream reset while an occasion waits, each checked against the
       model
   * - DR-13
     - A root index written while a configure command runs is accepted, and the command's
       completion marks spectra valid that were computed for the old index.
     - high
     - The command takes the root count and indices at its start and activates that copy. A
       twiddle or root write accepted during the command keeps roots_valid clear until a later
       command completes.
     - ``test=registers``: ROOT_COUNT raised from 1 to 3 and ROOT_U0 written during a command,
       then an occasion that must wait, then a second command
   * - DR-14
     - A stream reset asserted just before a ``clk_core`` edge clears the core's beat index and
       completion state asynchronously while the sequencer samples them, and a core reset
       changes the register port's state at an arbitrary point of ``clk_reg``.
     - high
     - A reset reaches another clock domain only as a synchronized level that the logic there
       applies as a synchronous clear. After either reset the two sides of the input FIFO clear
       in turn through a request and acknowledge handshake, and the stream side stays stalled
       until the core side has cleared. Registers that another domain samples (request fields,
       core read data, FIFO write pointer) have no asynchronous reset.
     - ``test=reset_stream``: stream resets at four core phases while correlating and at 0, 23,
       61 and 118 ns after the edge that writes an occasion's last beat. ``test=reset_core``: a
       core reset in mid-block. The sign-off crossings check on the final netlist
   * - DR-15
     - With two roots, occasion A's last root is detected from PDP1 while its reports are held,
       and occasion B starts in PDP0 with new N_CS and factors, which would then apply to A's
       remaining windows.
     - medium
     - The settings are copied at the start of an occasion, and the sequencer starts the next
       occasion only once the previous one's summary word is accepted, so one copy serves both
       accumulation and detection of an occasion.
     - ``test=backpressure``: occasions with N_CS 15 and then 12, with the reports held from
       A's first and second words
   * - DR-16
     - The plan names windows and offsets but not where window v starts. Read as bins v·N_CS
       onward, a preamble of shift v·N_CS with delay d (peak at bin (d - v·N_CS) mod 139) is
       reported as the wrong preamble.
     - high
     - Window v holds bins (139 - v·N_CS + o) mod 139 for o = 0 to N_CS - 1, so the peak lies at
       offset d of window v. The model uses the same mapping.
     - ``test=roots`` with the ``cyclic_shift`` case, generated from x_u((n + v·N_CS) mod 139)
       with a delay; ``tests/model``
   * - DR-17
     - An acknowledged write is followed by a core reset while ``reg_req`` is still high. The
       plan drops ``reg_ack`` and executes the held request again after the reset, so the
       access runs twice.
     - medium
     - Once ``reg_ack`` has risen it stays high until ``reg_req`` falls, also through a core
       reset, and the access is never repeated. A request that the core had not executed when
       the reset came is executed once after it. After a core reset the core takes no request
       until it has seen, through a two-flop synchronizer, the register port's view of the reset
       (``core_ready`` low), and until then it counts a high request as seen; its request
       synchronizer also leaves reset in the seen state. A request that the port offered before it
       saw a reset shorter than its view of it is therefore never executed; the core executes it
       once, when the port offers it again. All of this holds as long as ``rst_core_n`` stays high
       for at least five ``clk_reg`` cycles after ``rst_core_n`` or ``rst_reg_n`` rises, the limit
       of the interface specification (section Resets): a core reset inside that window can leave
       the core while ``core_ready`` is still low from the earlier reset, and the core then takes
       that low as the port's view of the new reset. In test mode the reset synchronizers are
       bypassed, a short core reset can pass the port unseen, and the core does not wait.
     - ``test=reset_core``: an acknowledged write and a configure command held across a core
       reset, a request raised during the reset, 32 trials of a read or write of ROOT_U[0]
       with a core reset of 2 to 73 ns placed 70 to 150 ns after ``reg_req`` rises, each checked
       against the outcome that its acknowledge edge gives, and 32 trials of a configure command
       raised on the first or second falling ``clk_reg`` edge after a core reset of 2 to 61 ns,
       each checked for the configure running with ``refused`` clear

The change from two clock-gate levels to one (unit enables folded into the register enables, every
gate on the clock tree) was reviewed in the same way, by a reader who had only the requirements and
the changed plan. Findings DR-18 to DR-24 concern the plan's statement of the enables. The RTL
already kept every register's enable high wherever the old unit gates were open, so its function
did not change, and the plan now states the rule that each finding needed.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-18
     - The plan lists corr_active and zc_active without saying whether the start pulse is
       included. Read as the flag that corr_start sets, the correlator's gates are shut at the
       start edge and the occasion hangs. It also did not say which unit holds the settings
       copied at the start of an occasion or a configure command.
     - medium
     - The plan states the rule that each unit enable is high in every cycle in which a register
       of its unit would change, so forcing every unit enable high changes no output.
     - ``checks/unit_enables.py``: the 12 bench runs give identical output traces with every unit
       enable tied high; ``test=backpressure`` changes N_CS between occasions
   * - DR-19
     - ``input_enable`` names a beat or buffer write in flight, but not the cycles from a block's
       last write until the framing logic reports four blocks, so the occasion would start only
       when the next block arrives.
     - medium
     - As DR-18. The framing logic's own request term covers those cycles.
     - ``checks/unit_enables.py`` on ``test=framing`` and ``test=workload``
   * - DR-20
     - After a stream reset or a core reset the framing registers and the clear request of the
       input path need clock edges, and no listed term of ``input_enable`` names them, so
       ``s_axis_tready`` could stay low for ever.
     - medium
     - As DR-18; the clear handshake's registers are clocked by the free ``clk_core``.
     - ``checks/unit_enables.py`` on ``test=reset_stream`` and ``test=reset_core``
   * - DR-21
     - ``regs_enable`` names a request arriving or being executed, not the return half of the
       four-phase handshake, so done could stay high and the next request stall or read stale
       data.
     - medium
     - As DR-18. The request synchronizer is on the free clock, and the enable stays high while
       the synchronized request differs from the seen one.
     - ``checks/unit_enables.py`` on ``test=registers`` and ``test=reset_reg``
   * - DR-22
     - The rule "enable high during reset" did not say which reset forces it, so an asynchronous
       release could clip a gated clock, nor whether SRAM port enables are reset, so a reset
       during a twiddle write could write word 0. Registers with an enable of their own do not
       load during reset, as the plan implied.
     - medium
     - The forcing term is the synchronized core reset. The registered write enables and
       read-pending flags are reset and the macro address and data registers are not. The plan
       states which registers load during reset.
     - ``checks/reset_four_state.py`` on the RTL and the final netlist; ``test=reset_core``
   * - DR-23
     - The plan did not say whether the write-port gate uses the users' request or the enable
       registered at the macro (the first would write every word one write late), nor how long
       "a detector read in flight" lasts.
     - medium
     - ``clk0`` is enabled by the registered write enable, and the accumulator's enable is high
       from a detector read until its data is registered.
     - ``checks/unit_enables.py``; ``checks/read_to_lane.py``; ``test=ncs``
   * - DR-24
     - The latch was described as taking its enable while the clock is low. It is transparent
       while the clock is low and samples at the rising edge, and the time from the gate's clock
       pin to its registers is taken from the enable's cycle, which the plan did not budget.
     - low
     - The plan describes the latch as it is and has the clock-gating checks timed in ``func``.
     - sign-off ``slack`` in ``func`` at ss and ff, and the worst gating slack in run 10
   * - DR-25
     - Gated registers and the ungated sequencer, synchronizers and FIFO pointers share one
       clock. If the ungated leaves are early, every path from the sequencer into a unit needs
       hold repair and every path back loses setup; the plan named no balance target.
     - medium
     - The tree is built with one insertion target for gated and ungated registers and the macro
       clock pins, and the run record gives insertion and skew at ss and ff.
     - run 10: ``checks/clock_tree.py`` and the hold buffer count; sign-off hold in ``func`` and
       ``shift``
   * - DR-26
     - With every gate on the tree, the idle ``clk_core`` tree reaches 100 gates across the band
       instead of ten, and the plan gave no estimate against the 15% idle limit.
     - medium
     - The run record gives the idle ratio and the clock network's share of each window.
     - run 10: ``checks/idle_power.py`` and the clock power split
   * - DR-27
     - The idle window was not defined, and the next occasion can stream in between occasions.
     - low
     - The plan defines the busy and idle windows as the bench prints them.
     - ``test=workload`` (its FIGURE lines)
   * - DR-28
     - The gated share depends on the minimum gate group and on which registers stay ungated,
       which the plan did not state.
     - low
     - The plan gives the group of four flip-flops and the ungated set, and counts the share on
       the final netlist.
     - ``checks/gated_flops.py`` on the final database
   * - DR-29
     - The plan did not say which step connects the synthesized gates' test enable to
       ``scan_en``, that capture timing of ``scan_en`` is not signed off, or that scan writes the
       macros.
     - medium
     - Synthesis connects every gate's test enable to ``scan_en``. The plan states that SRAM
       contents are lost in scan and that ``scan_en`` must settle for a shift period before
       capture. Capture-mode timing of ``scan_en`` stays unchecked.
     - ``checks/scan_flush.py`` (every chain shifts on the final netlist)
   * - DR-30
     - The plan did not say how equivalence treats gates that synthesis inserts.
     - low
     - Sign-off proves the final netlist against the RTL with each register's clock, and the
       inserted gates are part of both netlists it compares.
     - sign-off ``rtl`` and ``equiv``
   * - DR-31
     - Other passages still named unit gates at the head of each branch and a wrapper gated by
       the write enable alone.
     - low
     - The logic band and macro map passages were rewritten.
     - none (documentation)
