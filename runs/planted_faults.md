# Planted faults

## Framer bench, countdown waits bounded

`tests/framer/planted_faults.py` (run by hand, outside CI) on the tree of
"Framer planted faults 14 and 15 stop the countdown at 2 and at 1" (9c39aa2).
The bench now ends every countdown wait at the next header, at most 8,192
core cycles (one block of 2,048 sequencer steps is about 3,900 cycles with the
bench's encoder stalls, functional specification section 4.3). All sixteen
plants were caught in 11 min 11 s. Simulated time is when the named check
first failed.

| Plant | Fault | Caught by | First failure |
|---|---|---|---|
| 0 | CRC polynomial | crc known answer | 1 ns |
| 1 | countdown starts at 3 | countdown sequence | 88.06 us |
| 2 | busy without countdown | refusal | 88.06 us |
| 3 | encoder t = pending | rate straddle | 88.06 us |
| 4 | idle PRBS advances on data rows | idle prbs continuity | 0.34 us |
| 5 | fill word | header fields and crc | 0.16 us |
| 6 | data word bit flipped | data rows | 0.25 us |
| 7 | row take without row_decide | row sequence and lockstep | 0.07 us |
| 8 | idle count +2 | row counters | 0.17 us |
| 9 | launch after every header | throughput | 22.62 us |
| 10 | core reset clears rate state | core restart | 750.8 us |
| 11 | countdown not held over restart | core restart | 1,145.5 us |
| 12 | configured t ignores held request | core restart | 52.07 us |
| 13 | word buffer overfills | data rows | 45.28 us |
| 14 | countdown stops at 2 | countdown sequence | 217.87 us |
| 15 | countdown stops at 1 | countdown sequence | 261.06 us |

With the bench before the bound, plant 14 hung in the countdown-1 wait and
reached the bench's time-out after 144 s of wall time without a summary.

## Release 2.3 rows of the planted-fault table

`scripts/mutants.py --build` on a copy of ac43a9c whose table held only the
rows below and the constraints row that the runner requires. Rows 29 and 30
are the release 2.2 rows on the CLEAR and LOCK_LOST clear decode, moved with
that decode into the command stage. Rows 32 to 35 were drawn with
`mutants.py --draw 4 --seed 2303 --match` on this release's identifiers.

| Row | Line | Fault | Result |
|---|---|---|---|
| 1 | constraints/mortarboard.lpf:25 | constant | caught |
| 29 | client_test_registers.sv:162, command stage | LOCK_LOST clear decode on `!= OFFSET_STATUS` | caught |
| 30 | client_test_registers.sv:160, command stage | CLEAR decode on `!= OFFSET_CONTROL` | caught |
| 32 | client_test_registers.sv:155, command stage | CONTROL read decode on `!=` | caught |
| 33 | client_test_registers.sv:380, zeroed lookahead | rotation one bit short | caught |
| 34 | client_test_registers.sv:159, command stage | CONTROL write decode on `!=` | caught |
| 35 | client_channel.sv:434, one-hot cell state | CLOSE entered on `... && popped \|\| data_last` | caught |

Row 35 was drawn on the binary cell-state decision and follows the CLOSE
term into the one-hot decision that replaced it (92f4964); the table above is
the run of that row on 92f4964 (mutants.py on a copy, seven rows, all caught).
Row 33 builds (Verilator warns of the width only) and is caught by the CLEAR
count checks of tests/prbs (`after traffic with CLEARs: ERRORS 19 reads
00013dbd ... expected 0000071d`). The whole table runs in CI.

## Client test registers: the check for a command in reset

The release run of 24d09a1, whose scenarios start from a random state, fired
the simulation check "command while the registers are in reset" of
rtl/prbs/client_test_registers.sv at the first client edge (2.9 ns) of every
release scenario: command_valid came up 1 from the random start while the
reset copies start at 1, before any edge had seen the device reset. After
configuration the flop is 0. The check now starts on the edge after the
first one that sees the reset (da86160).

To see that the check still fires on a command that reaches the registers
in reset, a copy of da86160 released the reset copies late, through a
shift register on the device reset, and ran `tests/prbs/run.sh` on it:

| Plant | Result |
|---|---|
| copies released 1 cycle late | not caught: the bench passes (its accesses strobe three cycles after their address, so none lands in the extra cycle) |
| copies released 4 cycles late | caught: `Assertion failed in prbs_testbench.client_bench.registers: client_test_registers: command while the registers are in reset` at the write in the first cycle after a device reset, and the bench fails |

The one-cycle plant is listed in the README's known issues.

## Row 27, the client reset term of the core flush request

Row 27 turns `client_clock_lost || client_reset_seen || client_clock_gap`
in rtl/client/client_link.sv into `client_clock_lost && client_reset_seen ||
client_clock_gap`. It was listed as equivalent on the reasoning that the
acknowledgement crossing starts the same flush at most three core cycles
later. A client reset from CONTROL bit 0 or from
all 16 lanes leaving Aligned has no clock loss, so the plant removes the
flush request. The acknowledgement crossing is held in the client reset, so
the core flushes only after the reset ends. The client testbench made its
client resets by stopping the clock alone, and on the tree before this
change it passes with the plant in (client tests: 0 failed, 85 s).

The testbench now has a CONTROL reset held for 2 us (`link_control_reset`)
and a mapper that sends no valid word on any lane, once from the first word
boundary (`link_lanes_lost`) and once four words later
(`link_lanes_lost_reset`), each checked against the bounds of specification
section 5.3. The row's line moved from 278 to 294 with the rest of the
file. The row was run by hand on a copy outside the worktree, and with
`scripts/mutants.py --build` on a copy whose table held rows 1, 27 and 28:

```
mutant 1 constraints/mortarboard.lpf:25 constant: caught
mutant 27 rtl/client/client_link.sv:294 logical-or: caught
mutant 28 rtl/client/client_link.sv:289 inequality: caught
mutants: 3 passed, 0 failed
```

The first flush start of every channel after the source event is given
below, on the unmutated tree and with row 27 planted.

| Case | Bound | Unmutated | Row 27 planted |
|---|---|---|---|
| CONTROL bit 0, held 2 us | 44.5 ns | 33.0 ns on all four channels | 8,898.8 ns on all four, at the end of the client reset |
| All lanes lost, first word | 1,391.2 ns | 461.1, 549.9, 549.9, 638.8 ns | the same, passes |
| All lanes lost, four words later | 1,391.2 ns | 1,203.2, 336.6, 336.6, 425.5 ns | channel 0 at 8,091.4 ns, the others as unmutated |

At the first stop position every channel is flushed by its own lane
departure, which reaches the core through the acknowledgement crossing
before the all-lanes flag (643.3 ns), so that run cannot see the plant. Four
words later channel 0 leaves Aligned last, the client reset drops its
request from the crossing, and the core flush of the reset alone starts it
(the core sees the reset at 1,192.1 ns). That run requires at least one
channel to be flushed after the core sees the reset, and it fails with the
check pointed at the first stop position. The plant fails
`link_control_reset` and `link_lanes_lost_reset` (client tests: 2 failed,
88 s). Only the client testbench was run on the plant; the top-level
testbench was not.

## Framer restart rule rows

Rows 36 to 39 were drawn with `scripts/mutants.py --draw 4 --folder
rtl/framer --match` on the rate-state lines that the restart rule added to
framer_channel.sv (the recent flag, its slot and compare, the t before the
change and the restart target), seed 1. mutants.py runs the whole table, so
each row was run in two ways on be8bbbd: `tests/framer/run.sh` by hand on a
copy of rtl/ and tests/framer with the row applied, and `mutants.py --build`
on a copy whose table held only these rows and the constraints row that the
runner requires (5 of 5 caught, the unmutated framer bench passing). Each run
ended at the first failing build (t = 5 off) in about 29 s.

| Row | Line | Fault | First failure | First restart by line slot failure |
|---|---|---|---|---|
| 36 | 225 | recent flag set at every header except countdown 0 | countdown sequence, 2,448.29 us | restart at count 5085, block 0 at t = 4, expected 2 |
| 37 | 229 | recent flag cleared in every cycle outside reset | countdown sequence, 2,270.69 us | restart below the slot, block 0 at t = 4, expected 2 |
| 38 | 184 | compare reads bit 16 of the 16-bit difference | countdown sequence, 750.83 us | restart below the slot, block 0 at t = 4, expected 2 |
| 39 | 232 | undo taken outside reset | countdown sequence, 261.07 us | restart below the slot, header 4 descriptor t 2 under header t 4 |

Row 36 passes the restarts while counting down and below the slot, because a
flag set at the countdown 1 header gives the same block 0 there, and fails at
the first pinned count. Row 38 builds with a range warning, and Verilator gives
the missing bit no fixed value. The run undoes a change that the line had
passed (channel 1 at 750.83 us, in the older scenario) and keeps one that it
had not (channel 0 at 2,270.70 us). Row 39 undoes every change a cycle after its
countdown 0 header.

No row was found equivalent. The only operator on the slot line (228) raises
header_block_number[5:0] to [6:0], which is equivalent because the 17-bit sum
is cut to 16 bits again. It was not drawn.

A hand plant, not a table row, compared the count unsigned
(`line_slot >= change_slot`). It passed every restart that keeps the count
below the wrap and failed only the restart across it (first failure at
6,289.32 us, block 0 of channels 2 and 3 at t = 4, expected 2). Their slot
reads 990 + c, so the unsigned compare clears the flag at once while the count
still reads above 63,000 before the wrap.

## Counter step rows 40 to 42

Rows 40 to 42 were drawn on the step outputs from which the top level raises
LANE_LOSS and CELL_ERROR. On the tree of fbd728e, row 41 (the loss step
raised only at 0xFFFF, so LOSS_COUNT never rises) passed every run of
`tests/client/run_tests.sh` (client tests: 0 failed), because no client
bench let a lane leave Aligned and then read its count. Three checks were
added to the benches. A monitor compares every LOSS_COUNT, CELL_ERRORS and
overflow count with its step in every client cycle, once the bench's reset
has been low for three samples. The `loss` scenario of the lane channel bench
puts eight zero words on lane 2 in idle and on lane 0 from the start word of
a cell. The `lanes_lost` runs of the link bench count the loss steps of each
lane from the silent mapper to the rise of client_reset.

The mutated copies were run with `tests/client/run_tests.sh` on the tree
before the checks (fbd728e) and with them (b9851a5). The hand plants are not
table rows.

| Copy | Fault | fbd728e | b9851a5 |
|---|---|---|---|
| Row 40 | cell_error_step only at 0xFFFF | lane_sequence, lane_damage fail | lane_sequence, lane_damage fail |
| Row 41 | loss_step only at 0xFFFF | 0 failed | lane_loss, link_lanes_lost, link_lanes_lost_reset fail |
| Wrong steps | loss_step held low while LOSS_COUNT rises, cell_error_step a cycle late, overflow_step raised on cell errors | not run | 6 failed, monitor in each |
| Saturated | LOSS_COUNT reset to 0xFFFF, loss_step without its guard | not run | 9 failed, monitor in lane_loss and the three link runs with a loss |
| Step 4 cycles late | loss_step and its count through four flops | not run | link_lanes_lost fails, 0 ps before client_reset |
| Step 5 cycles late | as above, five flops | not run | link_lanes_lost fails, a step after client_reset |
| Double step | loss_step also a cycle after the request | not run | lane_loss, link_lanes_lost, link_lanes_lost_reset fail |

Some of the failing lines are shown below.

```
ERROR: lane 2 lost in idle: lane 2 LOSS_COUNT 0 to 0 with 0 steps, expected a rise of 1
ERROR: all lanes lost: no loss step on channel 0
ERROR: lane 0 LOSS_COUNT moved from 0 to 1 with its step at 0 at 182445087
ERROR: channel 0 overflow count moved from 0 to 0 with its step at 1 at 182438421
ERROR: lane 0 LOSS_COUNT stepped at its top value 65535 at 182445087
ERROR: all lanes lost: a loss step 0 ps before client_reset rose
ERROR: all lanes lost: 1 loss steps after client_reset rose
ERROR: all lanes lost: 2 loss steps on lane 0
```

`scripts/mutants.py --build` on a copy of b9851a5 whose table held rows 1,
40, 41 and 42 caught 4 of 4 in 1 min 55 s, the unmutated client tests
passing. Row 42 (the count taken in every cycle without a step) fails 17
client runs through the monitor, which now shows only the first four
mismatches of each count. Before that limit the row's logs reached 84 MB a
run.

Row 40 is not caught by the new scenario, whose lane loss in a cell may cost
one cell error or none. In the run the closing set of the cell before the cut
one is mixed and costs one. The overflow count never steps in either bench,
so its monitor has only been seen to fail on a step without a rise.

The unmutated `lanes_lost` runs show one loss step on lanes 0, 5, 7, 8, 10,
12 and 15 and none on the others. The last step is taken 4 client cycles
(26.66 ns) before client_reset rises at the first stop word and 9 cycles
(60.00 ns) at stop word 4. Four cycles is the least that the link allows,
since the state copy, the aligned register, the departure mark and the
all-lanes flag lie between a lane's last step and the request of the reset.

## Counts judged against their events, events at saturated counts

The lane receivers and client channels bring out every counted departure,
cell error and overflow (loss_counted, cell_error_counted, overflow_counted),
also once the count has saturated. The monitor of tests/client
(count_event_monitor.sv) judges each count against its event in every
client cycle. The count must rise by one on an event below its top value and
stay unchanged on an event at the top value or without an event. Two runs
make events at saturated counts. `lane_saturated` forces CELL_ERRORS and
lane 1's LOSS_COUNT to 0xFFFE, then makes two sequence skips and two losses
of lane 1 in idle. `link_overflow_saturated` forces the overflow count of
channel 2 to 0xFE and makes three overflows beyond the credit. Each event
must give exactly one pulse of its output and leave the count at its
saturated value.

On 35721c1 the client tests pass (35 runs, 0 failed). Each plant below was
run with `tests/client/run_tests.sh` on a mutated copy of that tree outside
the worktree. Rows 40 to 42 are the table rows on their moved lines, and the
others are hand plants.

| Copy | Fault | Failing runs |
|---|---|---|
| Row 40 | cell_error_step only at 0xFFFF | lane_sequence, lane_damage, lane_loss, lane_saturated, link_lanes_lost, link_clock_gap, link_lane_loss, link_lanes_lost_reset, link_lane_loss_late |
| Row 41 | loss_step only at 0xFFFF | lane_loss, lane_saturated, link_lanes_lost, link_clock_gap, link_lane_loss, link_lanes_lost_reset, link_lane_loss_late |
| Row 42 | LOSS_COUNT taken in every cycle without loss_step | 23 runs, every lane and link run |
| Loss gated | loss_counted = loss_step | lane_saturated |
| Cell error gated | cell_error_counted gated by CELL_ERRORS != 0xFFFF | lane_saturated |
| Overflow gated | overflow_counted gated by the overflow count != 0xFF | link_overflow_saturated |
| Loss count wraps | loss_step without its guard | lane_saturated |
| Cell error count wraps | cell_error_step without its guard | lane_saturated |
| Overflow count wraps | overflow_step without its guard | link_overflow_saturated |

Some of the failing lines are shown below.

```
ERROR: channel 0 CELL_ERRORS moved from 0 to 0 with its event at 1 at 182438421
ERROR: lane 1 lost in idle: lane 1 LOSS_COUNT 65535 to 65535 with 0 events, expected 1
ERROR: sequence skip: CELL_ERRORS 65535 to 65535 with 0 events, expected 1
ERROR: overflow 2: channel 2 overflow count 255 to 255 with 0 events, expected 255 and 1 at 319851345
ERROR: lane 1 LOSS_COUNT moved from 65535 to 0 on an event at its top value at 380878575
ERROR: channel 2 overflow count moved from 255 to 0 on an event at its top value at 261723825
```

`scripts/mutants.py --build` on a copy of 35721c1 whose table held rows 1,
40, 41 and 42 caught 4 of 4 in 1 min 56 s, the unmutated checks passing.
Row 40 now fails nine runs instead of two, because the monitor sees every
cell error that leaves the count where it was. The three gated plants leave
the count and its event in agreement, so the monitor passes them. Only the
pulse counts of the two saturated runs catch them.

The counts reach 0xFFFE and 0xFE by a forced write. Real events would take
65,535 losses or cell errors (a lane loss with its training lasts about
114 us) and 254 overflows (about 73 us each), so the count path from zero to
the written value is not run. A lane loss inside a cell at a saturated
count, and the ALARMS bits that the top level raises from these outputs,
were not run in this record.

## Sequence checker equivalence proof

`tests/prbs/proof/prove.sh` proves rtl/prbs/prbs_checker.sv of 64ab8fb equal
in locked, lock_lost and error_count to the release 2.5 checker, with `abc
pdr` and every input free after a reset in the first cycle. Its planted mode
(`prove.sh BUILD planted`) edits two copies of the checker. loss_early loses
a window with 15 errors (`>= 15 - k` in the reach flags), and window_short
ends each window a word early (window_last set at WINDOW_WORDS - 2). The
results are listed below, from runs on a shared machine with at most two
at a time.

| Checker | Task | Engine | Result | Time |
|---|---|---|---|---|
| 64ab8fb | lane, WIDTH 4 | abc pdr | PASS | 15 to 30 s |
| 64ab8fb | payload, WIDTH 16 | abc pdr | PASS | 33 to 54 s |
| loss_early | lane | abc pdr | FAIL, step 91 | 13 s |
| loss_early | payload | abc pdr | time-out | 900 s |
| loss_early | payload_search | abc bmc3, controls fixed | FAIL, step 24 | 74 s |
| window_short | lane | abc pdr | FAIL, step 92 | 10 s |
| window_short | payload | abc pdr | time-out | 900 s |
| window_short | payload | abc pdr, controls fixed | no result | 300 s, stopped |
| window_short | payload_search | abc bmc3, controls free | no result at step 13 | 600 s, stopped |
| window_short | payload_search | abc bmc3, controls fixed | FAIL, step 23 | 40 s |
| row 16 | lane | abc pdr | FAIL, step 23 | 1 s |

```
prbs proof lane on loss_early.sv: FAIL rc 2, 13 s
      failed assertion prbs_checker_miter._witness_.check_485 at prbs_checker_miter.sv:75.13-75.59 step 91
prbs proof payload_search on window_short.sv: FAIL rc 2, 40 s
      failed assertion prbs_checker_miter._witness_.check_1198 at prbs_checker_miter.sv:73.13-73.49 step 23
```

At WIDTH 16 neither fault gave a counterexample to the proof, so a checker
that differs only at that width fails the unit check by the 900 s time-out
and without a trace. The planted mode therefore searches WIDTH 16 with
`abc bmc3` to depth 32, PATTERN 0, INVERT and RESTART clear, ENABLE set and
a word every cycle. The proof stops at the first width not proved, so row 16
of the planted-fault table (word_unstuck inverted) fails it in 1 s.

The proof covers the checker alone at the two widths that the design uses,
with free start values for flops without a reset. The payload checker
around it and the test pages are left to the testbenches.

The final checker of 4796954 (window sum registered ahead, byte counts) was
proved again, and the loss_early plant now adds 15 errors as a loss
(`|| &window_sum[3:0]`), since the reach flags are gone.

```
prbs proof lane on prbs_checker.sv: PASS rc 0, 11 s
prbs proof payload on prbs_checker.sv: PASS rc 0, 57 s
prbs proof lane on loss_early.sv: FAIL rc 2, 18 s
prbs proof payload_search on loss_early.sv: FAIL rc 2, 64 s
prbs proof lane on window_short.sv: FAIL rc 2, 10 s
prbs proof payload_search on window_short.sv: FAIL rc 2, 53 s
PASS prbs proof: every planted fault gives a counterexample
```
