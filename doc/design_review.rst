..
   ===========================================================================
   design_review.rst
   Review findings and the tests that cover them
   ===========================================================================

==============
Design review
==============

1. Findings
===========

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Every finding below
was shown with a concrete failing case, the plan was corrected, and the
correction is covered by the test or run named in the last column. Test names
are the scripts under tests/ and the run records under runs/.

Findings of the first review are listed below.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - A core reset with 25 cells queued resets only the read pointer, so the mapper overruns the FIFO and cells are delivered twice.
     - One channel flush for every disturbing event: drain, reset both pointers and credit counts, new epoch, old-epoch cells discarded.
     - Murphi credit_flush (runs/murphi.md); tests/client, core reset with a full FIFO; tests/top, core reset mid-traffic
   * - R2
     - major
     - The client clock stops and the asynchronous client reset empties the write pointer while the core still reads a level of 44 stale cells.
     - The core owns the loss detector and forces its read side empty in the detection cycle.
     - tests/client, clock monitor and drain; tests/top, 2 us client clock stop
   * - R3
     - major
     - A 500 ns clock gap slips the credit stream and every credit word is misread, so no channel recovers.
     - An alignment word every fifth credit-lane word; loss of all 16 lanes handled as a stopped clock.
     - tests/client, 500 ns gap; tests/top release scenario, 500 ns gap
   * - R4
     - major
     - Lane stagger D = 1 leaves a 4 x 4 error rectangle that t = 2 and t = 3 cannot correct.
     - D even; D = 130 chosen from the model's burst results.
     - tests/model, mapping and distinct positions; runs/model_ber.md
   * - R5
     - major
     - Writers supply 0.5 slot per core cycle against the line's 0.417, so a one-RAM bank overflows.
     - Per-bank lead limit N(l) - lD - M on the row bus; the line starts once the lead is M.
     - tests/interleaver, lead-limit assertion over three superblocks; tests/top release scenario, 20 superblocks
   * - R6
     - major
     - After a line start lane l reads l x D unwritten slots, which the model cannot predict.
     - Defined fill 0xCA53 for the first lD slots, produced by the model too.
     - tests/interleaver; fecmodel.compare on every line start in tests/top
   * - R7
     - minor
     - The corner turner and the row reader meet on one RAM read port after a reset.
     - The row reader takes a block only after its last strip is turned.
     - tests/encoder with the two-users assertion (seen to fire on a planted early reader)
   * - R8
     - minor
     - An encoder in one EBR row drives banks next to another row with 128 bits a cycle.
     - One shared, pipelined row bus to lane banks.
     - runs/pnr.md
   * - R9
     - minor
     - The check that every client bit is delivered once fails by design in the client reset test.
     - In-order, duplicate-free subsequence with gaps only in whole cells at reported flushes.
     - tests/model, compare fails on a duplicated cell and on an unreported gap

Cases of the second review are listed below.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - A bit error in a control word drops a cell, its credit never returns, and after 32 such errors the channel sends idle for good.
     - A cell error runs the channel flush, which restores every credit under a new epoch.
     - tests/client, sequence gap and bad start-word parity; tests/top release scenario, bad parity
   * - S2
     - major
     - Line gearboxes leave reset on different edge-clock cycles, giving two UI of lane skew.
     - The edge clock is stopped with ECLKSYNCB while the CLKDIVF and every ODDRX2F leave reset.
     - tests/line, gearbox word phase over 5,591 edge-clock edges in nine line starts; doc/io_budget.rst
   * - S3
     - major
     - A line reset alone restarts the line on a block coded against one the far end never received.
     - A line reset also restarts the core, so every line start begins with B(-1) = 0.
     - tests/line, sequencer raises the core restart; tests/top release scenario, line reset
   * - S4
     - major
     - The epoch repeats after an FPGA reset while the mapper keeps its sent count, so it overfills the FIFO.
     - The mapper drops credit state when it sees credit-lane training; the epoch register is kept through a core reset.
     - Murphi credit_flush, where the cleared switch gives the counterexample; tests/client, core reset keeps and increments the epoch
   * - S5
     - major
     - A flush cuts a cell, and the far end loses cell alignment for good.
     - The flush drains the begun cell; fewer bits than a row wait for the next data row.
     - tests/client, six flushes started mid-cell; fecmodel.compare in tests/top
   * - S6
     - major
     - SPI read data changes 40 to 60 ns after the falling edge, too late for the next rising edge at 10 MHz.
     - MISO changes after the detected rising edge, leaving at least 35 ns of setup.
     - tests/management, 10 MHz SPI clock not locked to the management clock

Cases worked through the plan of the test pattern unit and of the rate state
across restarts, before their RTL, are listed below.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - major
     - The host enables the lane test on a lane that is still calibrating after a client reset. Test is sent at once, so the mapper never sends the training the lane needs and the test never starts.
     - A lane is held only once Aligned, and the channel enters the test (and sets Test) only when every enabled lane is held. The host waits for ACTIVE before starting the mapper's pattern.
     - tests/top prbs scenario; tests/prbs
   * - T2
     - major
     - With lane 4 in test and passing no words, lanes 5 to 7 fill their deskew buffers. After the test the stale words exceed the three-word skew window, so every cell is a cell error and the channel never recovers.
     - The channel keeps its four deskew buffers empty while in test.
     - tests/top prbs scenario, traffic compared after the lane test
   * - T3
     - major
     - A client reset clears ENABLE while the mapper goes on sending the pattern, so the lane loops through Calibrate and Slip and the link does not recover.
     - The mapper stops the pattern on credit-lane training or on a credit word with Test clear, and sends it only on lanes under test. Test controls survive a client reset.
     - tests/top prbs scenario (mapper model obeys rule 6)
   * - T4
     - major
     - A lane stuck at 0 predicts correctly under the recurrence, so the checker locks and reports no errors.
     - The search restarts while the last N bits are all zero (all one with INVERT).
     - tests/prbs, stuck inputs never lock
   * - T5
     - major
     - A request is accepted and a PLL-caused restart comes before the next header, so block 0 is coded at the new t although no header announced the change.
     - A restart keeps the t in use and announces a change in progress again from block 0 with countdown 4.
     - tests/framer; tests/top restart scenario; Murphi rate_change
   * - T6
     - major
     - A T_NEXT write in flight when a core restart asserts returns FE but stands, while the interface said such writes are undone.
     - The interface lists the registers that survive a restart and tells the host to read back after FE.
     - doc/interface.rst section 5; tests/management
   * - T7
     - minor
     - At t = 2 the payload test is requested at row 20 with 10 cells waiting, so either a data row cannot be filled or 232 idle rows with cells waiting trip the idle-row assertion.
     - A test-pending state counts only the row buffer and the begun cell, and the assertion exempts it as it exempts a flush.
     - tests/top prbs scenario with the idle-row assertion on
   * - T8
     - minor
     - Test clears before the exit flush's new epoch reaches the mapper, which starts a cell in the old epoch that is then discarded.
     - Test stays set until the exit flush's new epoch is released.
     - tests/top prbs scenario, no cell lost outside a reported flush
   * - T9
     - minor
     - RESTARTS reads 0 or 1 after power-up depending on which PLL locks first, one loss of lock can count two line restarts, and a loss shorter than a management cycle sets no alarm.
     - The first start after reset_n is not counted, a restart in progress is counted once, and a loss of lock is caught by an asynchronously set flop.
     - tests/management; tests/top restart scenario
   * - T10
     - minor
     - A line reset clears a line lane ENABLE, and a client clock loss clears the payload checker's counts, so a soak test reads clean after such an event.
     - Test controls and counts return to reset values only with the device reset, and interrupted tests are entered again.
     - tests/prbs, register reset; tests/top prbs scenario
   * - T11
     - minor
     - A pattern change during a test, or an INJECT before the test starts, leaves the far end unable to predict the line or counts one error too few.
     - PATTERN and INVERT are latched at entry, and INJECT is ignored while the generator is not ACTIVE.
     - tests/prbs; tests/top prbs scenario, N errors for N injections
   * - T12
     - minor
     - A line lane in test corrupts alignment words and header fields, and a far end that searches for the alignment word again loses the line.
     - The far end keeps lane alignment, slot count and block alignment from one line start to the next, as the specification now states.
     - tests/top prbs scenario, line compare through the lane test

Cases worked through the plan of t = 5 in the second release, before its RTL,
are listed below.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - major
     - Because g_4 divides g_5, a block coded with g_5 but announced as t = 4 (a descriptor latched one block late at 5 -> 4) passes a far-end codeword check, so valid straddling rows alone prove nothing about a change out of a higher t.
     - The far-end codeword check is kept beside the bit-exact compare, which finds parity in the payload columns of such a block.
     - tests/model, late descriptor at 5 -> 4 and 5 -> 2 passes the codeword check and fails the compare; tests/encoder bit compare
   * - F2
     - major
     - The planned sequences never make 5 -> 3, never decode 4 -> 5 at the far end and never request the current t at t = 5.
     - The encoder's t = 5 vector set moves 2, 5, 3, 5, 4, 5, 2, the first set also runs on the t = 5 build, and the top-level scenario adds 5 -> 3, 4 -> 5 and 5 -> 5.
     - tests/encoder; tests/top rate5 scenario with --expect-straddle for every change made
   * - F3
     - major
     - A core reset while a channel counts down from 2 to 5, or a line PLL loss during 5 -> 2, is not tested, although a restart must keep the rate state and announce the change again.
     - Both restarts are run mid-traffic during countdowns to and from 5, with RATE_STATUS read back and the headers after the restart checked.
     - tests/top rate5 scenario
   * - F4
     - major
     - The specification still refused t = 5 and gave the range 2 to 4, the capacity section predicted idle rows in proportion to the margin, and the VERSION row was not in the plan.
     - Specification sections 2.1, 4.3 and 11.2 and the interface's VERSION row, rate rule and collision table were corrected.
     - tests/framer (both builds, 5 refused without t = 5); tests/management (VERSION on both builds); tests/top rate5, no idle rows at t = 5
   * - F5
     - major
     - The plan named only place and route for closing the image again, not the full-length rate run, coverage, gate-level smoke, four-state run and pack.
     - The release run covers the t = 5 image with every release check, and the rate5 scenario runs 24 superblocks at t = 5 in the release set.
     - scripts/release.sh, runs/release.md
   * - F6
     - minor
     - With ENABLE_T5 = 0 a limit of 5 would pass t = 5 to an encoder that divides by g_4 only, and one VERSION on both builds leaves the host unable to tell whether 5 is accepted.
     - The framer's limit is 4 + ENABLE_T5, and VERSION reads 0x00010200 with t = 5 and 0x00010100 without.
     - tests/framer at ENABLE_T5 = 0 and 1; tests/management at both settings
   * - F7
     - minor
     - Measuring ENABLE_T5 = 0 and 1 of new code could hide growth in logic that both settings share, and hand-picked fault lines break the draw rule.
     - The before figures are the first-release RTL itself, and the t = 5 faults are drawn by scripts/mutants.py from the lines that match the t = 5 pattern.
     - runs/t5_size.md; tests/mutants.tsv rows 17 to 22
   * - F8
     - minor
     - Nothing checked 205 bits a row of payload test at the far end, or idle fill at t = 5 during a client loss.
     - The rate5 scenario runs a payload test with injected errors and a client clock stop at t = 5.
     - tests/top rate5 scenario

Cases worked through the change that keeps every domain reset to its own
domain and catches short client clock stops, before its RTL, are listed
below.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - major
     - The host enables CLIENT_CLOCK_GAP on alarm_n, the gap alarm is pending, and the management PLL unlocks for 1 us. ALARMS and ALARM_ENABLE return to 0, so the pending alarm is lost and the new unlock alarm never reaches alarm_n.
     - ALARMS, ALARM_ENABLE, RESTARTS and CLIENT_GAPS are cleared only by reset_n, like CONTROL.
     - tests/management, registers across a management reset; tests/top resets scenario, management reset
   * - D2
     - major
     - A 5 ns management unlock ends the management reset 25 to 65 ns later, before a loss count from the oscillator domain can arrive, so a compare made only when the reset ends misses the loss.
     - The loss is an event that waits in a handshake crossing until the management domain takes it, whenever that is.
     - tests/management, lock supervisor bench; tests/top resets scenario, MANAGEMENT_PLL_UNLOCK after the reset
   * - D3
     - major
     - The line PLL unlocks during a 2 us management unlock. The line restarts, but the in-reset edges fall inside the management reset, so RESTARTS stays 0 and no unlock alarm is set.
     - The lock supervisor raises one event per loss and one unrequested-restart event per line or core loss; management counts the events, not the in-reset edges.
     - tests/management, restart counting; lock supervisor bench
   * - D4
     - major
     - A 20 ns client clock stop inside a cell is never flagged (the seen heartbeat interval stays under 5 T_c), and the cell reaches the line with a wrong bit and its descrambler copy.
     - Not fixed. The limit (stops under 31 ns are never caught, 31 to 43 ns depending on phase) is stated in the specification and listed as a known issue.
     - tests/client clock monitor, stops of 20 ns never flagged and 43 ns always flagged
   * - D5
     - minor
     - A CONTROL request reaches the in-reset flags 6 to 12 management cycles later through the oscillator domain, past the 8-cycle window that marked a restart as requested.
     - Requested restarts are no longer told apart by timing, because only loss-of-lock events count.
     - tests/management, CONTROL resets leave RESTARTS at 0; tests/top resets scenario
   * - D6
     - minor
     - A core reset between the domain's answer and the management sample clears the response register, and a reset seen late returns FE = 0 with zero data.
     - The management side takes the data in the cycle it sees the answer, from a register the domain reset does not clear, and holds the answer two cycles for the reset to show.
     - tests/management crossing bench, resets one cycle before, at and after the answer
   * - D7
     - minor
     - A management reset during an access zeroes the held address and data while the domain may still see the request, or a request pending at a domain reset is applied after the release.
     - The held fields are cleared only by reset_n. A pending request is dropped, because the domain's request synchronizer is held in reset and the management side ends the access with FE.
     - tests/management crossing bench; tests/management, management reset mid-access
   * - D8
     - minor
     - Gaps counted through the alarm event crossing merge when flagged less than a round trip apart, and a core reset inside a stop makes it count twice.
     - CLIENT_GAPS counts in the core domain and crosses as a Gray code. The detector is armed only by a seen change.
     - tests/client clock monitor, one flag per stop across a core reset; tests/top gaps scenario, one count per gap
   * - D9
     - minor
     - A clock glitch on the oscillator can leave the sequencer in a step it does not know, which would hold the line in reset.
     - Any unknown step returns to the first step. reset_n is held by the board until the oscillator is stable, which the specification states.
     - tests/line, each unused step encoding of the typedef forced into the step register (in RUN, STOP and RELEASE), the first step on the next edge and a whole line start after it
   * - D10
     - minor
     - The ordering bound took two core cycles for the pointer crossing without naming the reader's pointer register that makes the second.
     - The derivation names the Gray synchronizer and the pointer register, and a cell begun by the drain is one whose words all arrived before the stop.
     - Specification section 5.4
   * - D11
     - minor
     - ALARMS bit 10 claimed stops of 43 ns or more, but stops from 31 ns can set it.
     - The bit refers to the detector's rule in section 5.4.
     - Interface specification section 4.2
   * - D12
     - minor
     - The restart after a loss of lock was described twice, differently.
     - Stated once, in section 8.2.
     - Specification section 8.2

2. Findings of the protocol models
==================================

Writing the Murphi models settled the rules below. Each counterexample found
with a rule removed is kept as a required failure of the model run.

.. list-table::
   :header-rows: 1

   * - Counterexample with the rule removed
     - Rule kept
   * - Mapper keeps its credit state across an FPGA reset
     - Drop credit state on credit-lane training
   * - Mapper drops credit state on one missed alignment word
     - Slip to the next alignment word instead
   * - Client acknowledges the new epoch at once
     - Wait until the reset write pointer has crossed
   * - Client side resets its write pointer when all lanes are lost
     - The write pointer survives a client reset and is cleared only by the flush release (the model checks the equivalent request form; the RTL is covered by tests/client and the client clock stop of tests/top)
   * - Encoder reads the live t register
     - t travels with the block descriptor
   * - Framer reads T_NEXT at the header
     - REQUEST captures T_NEXT
   * - Core restart clears the rate state
     - The rate state survives a core restart
   * - Core restart completes a change in progress
     - Block 0 announces a change in progress again with countdown 4

3. Findings of the operating procedures
=======================================

The operating procedures were followed as a new user would, with only them
and the interface specification, and the findings of that reading are listed
below with their fixes.

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Finding
     - Fix
     - Covered by
   * - O1
     - major
     - No rule for the SPI reply: the one-frame delay of the reply, PE, FE and an all-zero reply on a write or read, retries, and the read-back that the interface requires after some FEs. A write lost to a management reset passes unnoticed.
     - Operating procedures, section 1.2: reply one frame later with a closing all-zero frame, and a host action for every reply kind with retry limits and the read-back after FE.
     - document only
   * - O2
     - major
     - The alarm procedures are scripts around a known, injected event. A host that reacts to alarm_n has no baseline and cannot find the channel or lane, and has no order for several bits.
     - Section 4.1: standing baselines, a service routine that finds the channel or lane from the counters, and a service order. The tables of sections 4, 5.4 to 5.6 and 6 are named test examples.
     - document only
   * - O3
     - major
     - A Read that returns an unexpected value has no action, and an unrelated alarm during a procedure is not dealt with.
     - Section 1.3: a mismatched read fails the step like a poll time-out, and an alarm of another event is serviced after the procedure without failing it.
     - document only
   * - O4
     - major
     - Every poll time-out is a device fault, so a wrong image spins 15 ms on VERSION and is taken out of service instead of reloaded, and mapper time-outs are blamed on the framer.
     - VERSION is polled until it answers and then compared (section 2.1, steps 2 and 3). Section 1.3 gives the action of each kind of failed step: reload, clock fault, client restart, mapper fault or device fault.
     - tests/top operation scenario, section 2.1
   * - O5
     - major
     - The mapping of client lanes to channels is given nowhere that the host reads, although the lane loss and lane test procedures depend on it.
     - Interface specification, section 4.4: channel c takes lanes 4c to 4c + 3.
     - document only
   * - O6
     - minor
     - The starting point of a poll's wait is not stated, and the figures fit several readings. The Value of an Event row is not defined.
     - Section 1.1: every wait is counted from the start of its step and is derived from an event at or before it, with two worked examples. The Value of an event is its length or its lane or channel.
     - document only
   * - O7
     - minor
     - The 8.25 us frame is neither split into its parts nor matched to the interface's frame, and the rule for slower hosts points to a document that the reader does not have.
     - Section 1.2 gives the SPI_CS_N low and high times and adds 3 (F' - F) to every poll bound. Functional specification, section 13.1, gives the same rule.
     - document only
   * - O8
     - major
     - A host that reads less often than once per block can miss a countdown value, and its poll then never ends.
     - Section 3.1 and functional specification, section 13.4: the countdown polls need a frame period of at most 11.3 us, and a slower host polls for the new t alone.
     - document only
   * - O9
     - major
     - The text after section 5.3 put the end of the poll at 91.5 us and gave four headers with 0.46 us to spare, so a slower host could read BLOCK_COUNT = 5 and fail.
     - The core leaves reset at least 22.4 us after the release (560 cycles of the line start sequencer), so the read at 91.5 us sees at most three blocks. The check is stated as (T - 22.4 us) / 22.76 us plus one block in the host's own time.
     - tests/top operation scenario, sections 5.2 and 5.3
   * - O10
     - minor
     - BLOCK_COUNT's range of 32.6 h seems to contradict headers 22.76 us apart.
     - Section 7.1: the average block period is one superblock, 27.31 us, and 22.76 us is only the shortest interval, reached after a restart. The figures stand.
     - document only
   * - O11
     - major
     - Section 3.2 takes channel 1 to t = 5 without checking that the far end decodes it.
     - Steps 4 to 6 of section 3.2 run only when the board controller's own configuration shows a far end that decodes t = 5 and VERSION bit 0 is clear. Otherwise they are left out.
     - document only
   * - O12
     - minor
     - The DATA_ROWS rise polls need client traffic, and the 1,003 rows of section 7.3 could not be derived.
     - Sections 2.3 and 7.3 state the traffic and load preconditions, and a time-out is a mapper fault. The 1,003 is 4 x 255 row decisions less 17 rows of lead variation, and holds for any frame period.
     - document only
   * - O13
     - minor
     - The baseline of a rise inside a poll is ambiguous, since a poll is itself a series of reads.
     - Section 1.1: the baseline is the value of the previous Read or Poll step of that address, and the reads of a poll do not update it.
     - document only
   * - O14
     - major
     - No write gives its byte enables, and a W1C clear of ALARMS bits 15-8 without byte enable 1 fails silently.
     - Section 1.2: every write is sent with all four byte enables, and the W1C rule is stated.
     - document only
   * - O15
     - minor
     - Clearing after servicing loses an event of the same kind that arrives during the service, and sections 4.4 and 4.5 cleared bits that were never serviced.
     - The service routine of section 4.1 writes back the value read before servicing and services from the counters. Section 4.3 now reads CELL_ERRORS, section 4.5 expects and clears only the two clock bits, and section 4.4 states when the gap sets bits 1 and 2.
     - tests/top operation scenario, sections 4.3 and 4.5
   * - O16
     - minor
     - It was not stated whether a client reset or a gap sets LANE_LOSS or CELL_ERROR, and sections 4.4, 4.5 and 5.1 disagreed.
     - From the RTL, a client reset sets neither, because the counters and their alarm event registers restart from 0 together. Interface specification, section 4.4, says so, section 4.5 checks it, and section 4.4 gives what a gap can set.
     - tests/top operation scenario, sections 4.5 and 5.1
   * - O17
     - minor
     - The four lanes of a channel all leave Aligned on a lane loss, so the lane that failed seemed unknown.
     - From the RTL, only the lane that saw four invalid control words counts in LOSS_COUNT. Interface specification, section 4.4, and section 4.3 state it.
     - tests/top operation scenario, section 4.3
   * - O18
     - minor
     - The clearing reset of FLUSH_COUNT and of both EPOCH fields, and the reset values of the client and line counters, were not given.
     - Interface specification, sections 4.1 and 4.4: FLUSH_COUNT and the channel page's EPOCH clear only with reset_n, and LOSS_COUNT, CELL_ERRORS and the client EPOCH with the client reset, as in the RTL. Section 7.1 lists both EPOCH fields.
     - document only
   * - O19
     - minor
     - Writing CLEAR with the full CONTROL value might send a locked checker back to searching.
     - From the RTL, only a change of PATTERN or INVERT restarts the checker. Interface specification, section 5, and section 6.1 state it.
     - tests/top operation scenario, section 6.1
   * - O20
     - minor
     - It was not stated whether clearing ENABLE on a locked checker sets LOCK_LOST.
     - From the RTL, it does not, because LOCK_LOST is set only by a lock that ends on errors. Interface specification, section 5, and section 6.2 state it.
     - tests/top operation scenario, section 6.2
   * - O21
     - minor
     - Rise checks on saturating counters fail on a long-running device, and baselines were reset only after a core restart.
     - Sections 4.1 and 7.1: a counter at 0xFFFF gives no rise and is serviced from the other counters, and every restart that clears a counter also resets its baseline.
     - document only
   * - O22
     - minor
     - Repeated underflows led to a line restart in one section and a core restart in another, with no thresholds for repeated faults.
     - The line restart is used, which restarts the core as well. Section 4.1 gives the host's limits: a second underflow since the last restart, or a lane lost again within one hour.
     - document only
   * - O23
     - minor
     - The conditions for releasing reset_n and the USERCODE read with its reload were not procedure steps.
     - Section 2.1 lists the board steps before reset_n: the PLL reset pulse width, the clock monitors, the USERCODE read with one reload, and the mapper release.
     - document only
   * - O24
     - minor
     - A whole write of CONTROL releases every reset held at the time.
     - Sections 5.1 to 5.3 read CONTROL as 0 first, and a host that holds more than one reset writes CONTROL by read-modify-write.
     - tests/top operation scenario, sections 5.1 to 5.3
   * - O25
     - minor
     - The DATA_ROWS rate and the share of the full rate disagreed by 1 in 256, and the 458 s wrap did not match.
     - The header row is counted in neither DATA_ROWS nor IDLE_ROWS, so both ways count 255 rows per superblock. The wrap is 460 s (section 7.1 and functional specification, section 13.8).
     - document only
   * - O26
     - minor
     - Release 2.1 was said to read 0x00010300, which by the stated encoding is release 1.3.
     - The interface specification (section 4.2) now says that images before release 2.2 gave the register map version there, so 0x00010300 is map 1.3 of release 2.1.
     - document only
   * - O27
     - minor
     - The client cycle was undefined, because the client clock port runs at 300 MHz.
     - Interface specification, section 1: the client domain runs on the 150 MHz client word clock, so 1,024 cycles are 6.83 us and 25 cycles 167 ns.
     - document only
