# Top-level simulation

The top-level testbench (tests/top/) runs the real top level in Verilator 5
with `--timing --assert`, the project's ECP5 primitive models, a mapper model
on its own 300 MHz clock drifting by up to 200 ppm, an ASIC-side receiver on
the forwarded line clock and an SPI host on its own 10 MHz clock. The capture
is compared lane by lane with `fecmodel.compare`, which also applies the
cell-delivery rule. Production parameters are used throughout (T_ct = 16,384
client cycles, T_lt = 4,096 line cycles, D = 130).

## CI scenario

Measured in a clean clone of the tree with the lane reset copies (all 14 CI
checks passed, 10 min 17 s wall with `make -j4`). The top-level check took
352 s of that: about 170 s of Verilator build and about 130 s of simulation
(2.2 ms of device time).

| Step | Result |
|---|---|
| Start-up, ID and scratch registers, PE on a bad-parity frame, FE on a read-only write | pass |
| At least 15 traffic superblocks at each of t = 2, 3 and 4, changed through T_NEXT and RATE_CONTROL on every channel | pass |
| Client clock held for 2 us during the countdown to t = 4: alarm, idle rows only during the outage, retrain without a device reset | pass |
| Core reset through CONTROL bit 1, compare running through the line restart | pass |
| Line bits compared, 2 line starts | about 20 M, 0 mismatches |
| Planted wrong line bit (segment 0, row 424, lane 0) | compare fails at that lane and cycle, as required |
| Line marker skew; a lane made 1.8 ns late | reported as a failure, as required |

Verilator has two states, so the check for unknown control outputs after
reset cannot see an X here; the four-state Icarus run covers it.

## Release scenario

The release scenario adds a 500 ns client clock gap placed between cells, a
lane-group retrain (lane 9 broken for 3 us), a cell with a bad start-word
parity, a client reset, a line reset and 20 superblocks of traffic under the
lead-limit assertion, then the core reset. Its last run is recorded in
runs/release.md.

## Findings

A 500 ns clock gap placed in the middle of a cell corrupts up to one bit per
lane: the DELAYF holds one sample across the gap, and the descrambler doubles
it into two errors 43 bits apart. Cells carry no data check, so the cell was
delivered with no flush and no alarm, and the release scenario placed its
gap between cells. Fixed in 3184c8c ("Domain resets as specified, reset
judged over an access, client clock gap detector"): the core now catches a
client clock stop of 43 ns or more and flushes every channel before the
damaged cell can reach the line. The gaps scenario places stops of 43, 500
and 950 ns mid-cell (section "Domain resets and client clock gaps" below).
A stop shorter than 43 ns is still caught only at some phases, as the
README's known issues say.

With random power-up state the line logic ran one cycle unreset, because the
reset synchronizer only set on a rising input. The synchronizer stages now
power up set, as the device's flops do.

## Restart and test-pattern scenarios

`tests/top/run.sh` now builds the testbench once and runs the ci, restart and
prbs scenarios side by side, each with its own model compare, then the
planted run. On the tree of "PRBS test unit, rate state kept across restarts,
restart and lock alarms" (36f6e80) with the fixes that followed, the set gave
217 checks passed and 0 failed in 5 min 13 s wall (build 148 s, the three
scenarios in parallel in 159 s).

| Scenario | What it drives | Checks |
|---|---|---|
| restart | channels at t = 2, 3, 4, 4; the line reference stopped for 10 us while channel 3 counts down; a core reset through CONTROL during two countdowns | the PLL model loses lock; a core write during the outage answers FE; RATE_STATUS read in the first management cycle after the reset; ALARMS 6-9, RESTARTS = 0x00010001 and alarm_n low for the outage but no count for the CONTROL reset; headers of blocks 0-5 on every channel show the t in use and the change announced again with countdown 4; line compare through three line starts |
| prbs | lane checkers on client lanes 1 and 2, payload checker on channel 1, payload generator on channel 2, line lane generators on lanes 2 and 9, while the other lanes and channels carry traffic | exactly N errors for N injections on every checker and at the far end; no lock on scrambled traffic; CLEAR, LOCK_LOST W1C, pattern change back to searching; INJECT ignored while not active; pattern latched at entry; Test in the credit words; flushes counted without cell errors; a lane released while the pattern still arrives retrains; cells delivered in order through every entry and exit |

The first version of these scenarios found three faults in the design, each
fixed before the run above: the framer resumed at the configured t with
countdown 0 after a restart instead of announcing the change again, the
framer's payload-test state did not reach the ingress, so the generator never
became active under traffic, and the test logic's reset copy in the client
link had no power-up value, so a random start state ran it one cycle unreset.

## t = 5 scenario

The rate5 scenario runs beside ci, restart and prbs. On the working tree of
"Top level: rate5 scenario, and the t = 5 review findings" (198c08c, with the
client read and Gray decode changes that followed it in the tree), the ci set
gave 355 checks passed and 0 failed in 5 min 33 s wall (build 120 s, the four
scenarios in parallel, rate5 the longest at 190 s).

| Step | What it drives | Checks |
|---|---|---|
| Mixed changes | channels to 2, 3, 5, 5, then 2 -> 5, 3 -> 5, 5 -> 4 and 5 -> 2 together | RATE_STATUS fields during each countdown and after it |
| Refusals | T_NEXT = 6 on channel 0 and 1 on channel 3 | REFUSED on those channels only, t kept, ALARMS bit 5 and alarm_n, header status bit 2 in exactly one header |
| Core reset | CONTROL core reset during 4 -> 5 and 2 -> 5 | rate state kept, one new line start, headers of blocks 0-5 announce the change again with countdown 4 |
| Line PLL loss | line reference stopped for 10 us during 5 -> 2 on channel 3 | RATE_STATUS in the first cycle after the restart, ALARMS 0x3C0, RESTARTS core 1 and line 1, headers 5/2/4 to 2/2/0 |
| More changes | 5 -> 3, 5 -> 5, 5 -> 4, 2 -> 5, then 3 -> 5 and 4 -> 5 | a request for the current t counts down and changes nothing |
| Payload test | PRBS-23 inverted generator on channel 1 at t = 5, three injections | far end finds exactly 3 errors in 470,475 bits (9 blocks of 255 x 205) |
| Client clock stop | all channels at t = 5 | idle rows only, at least 510 more idle rows a channel, retrain without a line restart, a flush on every channel |
| Sustained t = 5 | mapper loaded, 3 superblocks (24 in the release set) | no idle rows, cell rate within 2% of 255 x 205 bits a block |

The line compare ran with `--max-t 5`, `--expect-payload-errors 1=3` and one
`--expect-straddle` for each of the seven changes made, over three line
starts: 28,116,896 of 28,194,560 line bits compared (99.72%), none
mismatched, and the far-end codeword check found every word seen whole valid.

| Channel | Codewords checked | Invalid | Straddling words checked |
|---|---|---|---|
| 0 | 26,067 | 0 | 2->5: 256, 3->5: 256, 5->3: 256 |
| 1 | 26,067 | 0 | 2->3: 256, 3->5: 256 |
| 2 | 26,066 | 0 | 2->5: 256, 4->5: 512, 5->4: 512 |
| 3 | 26,066 | 0 | 2->5: 768, 5->2: 512 |

A release-style run of the scenario with `+full_length` (random start state,
run directly rather than through run.sh) measured 767 to 768 cells a channel
in 820.4 us of sustained t = 5, which is 1.9148 to 1.9173 Gb/s against the
stated 1.9143 Gb/s. The 3-superblock window of the ci set reads about 1% high,
because the FIFO refills inside it. Each new check family was seen to fail
on a copy of the testbench with a fault switched on, and the compare failed
on a wrong payload error count and on an --expect-straddle for a change that
was not made.

The countdown check polls until every channel matches, so a fault on one
channel fails all four countdown checks. The compare does not check header
status bit 2 against the requests, which only the testbench's header check
does.

## Domain resets and client clock gaps

Two scenarios run beside ci, restart, prbs and rate5 in both the ci and the
release lists. Figures are from the CI run inside the release run of
"Client link: a reset copy per channel for the cell acceptance and the FIFO
write side" (2b1a799), whose RTL and testbench are those of release 2.1:
605 checks passed and none failed over the six scenarios and the planted run,
with the build taking 294 s and the longest scenario (resets) 295 s.

| Scenario | What it drives | Result |
|---|---|---|
| resets | Channels at t = 2, 3, 4 and 5 with traffic. The management PLL model loses lock for 7.5 us, once alone and once with a client reset held in CONTROL; then a client reset, a 3 us client clock stop whose release is met by an access in the first management cycle out of reset, and a core reset and a line reset through CONTROL, each twice, the second with a read of the domain's own page in the first management cycle out of reset | 173 checks pass. The management reset ignores SPI frames, restarts no domain, keeps every t, T_NEXT and CONTROL, and sets MANAGEMENT_PLL_UNLOCK afterwards. Every domain answers FE in reset and answers the first-cycle access without FE. Line compared over five line starts: 39,048,240 of 39,576,064 bits, none mismatched, every word seen whole a valid codeword |
| gaps | Loaded link at t = 2, 3, 4 and 5. The forwarded client clock stops for 43 ns in data word 4 of a channel 1 cell, 500 ns in word 9 of channel 2 and 950 ns in word 13 of channel 3 | 62 checks pass. Each gap counts one in CLIENT_GAPS, sets ALARMS bit 10 and flushes every channel, traffic resumes, no line restart. Line compared: 17,580,800 of 17,580,992 bits, none mismatched |

With the core's gap flag forced low (a build with
`+define+CLIENT_GAP_FLAG=dut.client.clock_monitor.gap` and the plusarg
`+gap_detector_off`), the gaps scenario failed 17 checks (no count, no
alarm, no flush) and its line compare failed with ten cells "delivered cell
matches no sent cell", the cells that the stops had corrupted. The compare
therefore sees a corrupted cell, and the detector is what keeps it off the
line. This was run once, outside CI, on the tree of "Merge branch 'wt-resettest'"
with the gap detector in place (6d69b3f); it is not part of CI.

Two findings came from these scenarios before the release tree:

1. A drain that began in a cycle in which the framer took a row reached its
   reset step with the row still owed, so the framer waited for words that
   never came and the interleaver underflowed until the next line restart
   (86 line receiver errors after the 3 us stop). The reset step now waits
   for a take in its cycle and for the RAM word count to clear.
2. The client-release checks read the management side's release stamp five
   nanoseconds before it was written. The first-cycle access is now timed
   from the client domain's own settle counter, with up to three tries (one
   was needed).

The testbench mapper now follows mapper rule 3: a missed alignment word
makes it slip and keep its credit state, and only credit-lane training makes
it drop the state. A ci step holds the credit lane low for 2 us and checks
that no channel flushes. The line compare checks header status bit 2
against the rate requests that the testbench lists in the capture
(`--requests-listed`), within the limits given in the README's known issues.

## Test page write latency

The latency scenario runs beside the others in both the ci and the release
lists. It times writes to CONTROL from the last rising SCLK edge of the frame
at the testbench's SPI host to the change of the block's CONTROL flops, read
through a hierarchical reference, and checks each write against the bounds
of the interface specification, section 4.6. The bounds are computed per
write with the host's own interval from the last SCLK edge to SPI_CS_N
rising (100 ns) and the clock periods measured over 64 edges. The oscillator
runs 200 ppm slow in this scenario, so the core and line clocks move against
the management clock, and the client clock drifts with the mapper. Each
target gets eight writes. The first is placed with SPI_CS_N 2% of a
management cycle before a management edge and the crossing request about
0.2 domain cycles before a domain edge, the second at 98% and 0.8, and the
other six at spread management phases. A check per target fails unless one
write lies within a domain cycle of each bound.

Run with `TOP_JOBS=4 tests/top/run.sh BUILD latency` on e83d844: 64 checks
passed and none failed in 6 min 36 s wall on a machine shared with
place-and-route runs (components 60 s, build 313 s, the scenario 45 s of
simulation for 498 us of device time and 3 s of line compare, 4,264,704 line
bits compared, none mismatched). The latencies measured from the last SCLK
edge are listed below against the bounds at the host's 100 ns.

| CONTROL of | Writes | Bounds (ns) | Measured (ns) |
|---|---|---|---|
| Client lane checker (lanes 0, 5, 10, 15, 4, 9, 14, 3) | 8 | 193.34 to 220.01 | 195.72 to 218.69 |
| Payload checker (channels 0 to 3, twice) | 8 | 193.35 to 220.02 | 196.02 to 218.98 |
| Payload generator (channels 0 to 3, twice) | 8 | 182.24 to 213.35 | 185.31 to 211.75 |
| Line lane generator (lanes 2, 9, 0, 7, 14, 5, 12, 3) | 8 | 193.35 to 220.02 | 195.71 to 218.95 |
| Line lane generator, lane copy (same writes) | 8 | 200.02 to 226.69 | 202.37 to 225.62 |

The bounds differ slightly from the nominal ones because the management
clock runs 200 ppm slow and the client clock drifts. Every write changed its
block's flops exactly once, to the value written.

With the bounds moved one domain cycle inwards at each end
(`+latency_tighten=1`, the binary of the same build run directly), 21 of the
45 latency checks failed, among them both placed writes of every target, and
the run ended with failed checks. A design one domain cycle slower or faster
on any of these paths would therefore fail the scenario.

What the scenario leaves out: the pad and routing delay of SPI_CS_N (zero in
simulation), writes while the domain is in reset or its clock stopped (the
resets and gaps scenarios cover the FE answers), and the read path, whose
response delay is checked only through the reply data of the other
scenarios.

The probes of the scenario are compiled into every scenario. The resets
scenario, run alone from the same build, passed its 173 checks and its line
compare (39,048,240 of 39,576,064 bits, none mismatched) in 450 s. The prbs
scenario passed its 92 checks and its line compare on the build of the step
before, which differed only in the wording of the latency check messages.
The full ci list, which now starts seven simulations at once, was not run on
this tree.

(`--requests-listed`), at the header that its timing names (rate request
timing, below).

## Rate request timing

The line compare now judges every rate request at the one header that the
timing of functional specification section 4.3 names. It places the request's
arrival at the framer from the testbench event, which the host writes when the
select gap after the REQUEST frame ends (1.6 us, 240 line cycles, after the
chip select rises), and each header's build from the line cycle at which its
slot leaves lane 0. Either outcome is accepted only where the arrival window
and the build windows of two headers overlap, or where a line start falls in
the arrival window. In steady running the two windows are 13.4 and 10.6 line
cycles wide, margins included, so about 0.6% of requests placed at random in a
block would fall there. Requests judged by a header that a restart cut off
before its slot left are not checked against any header.

The figures of section 4.3 were compared with a testbench build made with
`TOP_DEFINES=+define+HEADER_PROBE`, which writes header builds, REQUEST
frame ends, arrivals and framer stalls into the capture, and
`tests/top/header_latency.py` read them back. These builds are not part of CI.
The table below gives the probe runs of the ci, rate5, restart and resets
scenarios on the RTL of 05e2031. The rate5 and resets runs used the probe of
11fefef, and the ci and restart runs an earlier form of it without the stall
events. The script also failed, with 85 headers outside their windows, when
the rate5 capture was read with the steady lead taken as 9,172 to 9,175 line
cycles. Capture events land at the end of the cycle that makes them and to
within a line cycle of the pins, so the measured leads read up to about 2.7
line cycles below the specified ones, and the compare adds a margin of 2.

| Quantity | Specification 4.3 | Probe runs |
|---|---|---|
| REQUEST frame end to the start of the framer's arrival cycle | 82 to 113 ns (145 ns with late synchronizers) | 89 to 107 ns over 35 requests |
| Header build to slot 1024k on lane 0, steady | 9,163.7 to 9,170.3 line cycles | 9,168 to 9,169 (ci, rate5, restart), 9,165 to 9,169 (resets) |
| Header build to slot 1024k after a core start, blocks 2 to 8 | grows by about 607 a block | 5,392 to 5,396 for block 2, rising by 604 to 608 a block to 9,035 to 9,042 for block 8 |
| Block time after a core start | 2,049 core cycles for block 0, then 2,093, up to 3 more each | 2,049 to 2,051, then 2,093 to 2,095 |
| Framer stalls inside a block | up to 3 core cycles | single cycles at word 0 of a data row whose words had not reached the framer, at most 2 in a block (rate5: 6 over 118 headers, resets: 22 over 164) |
| Header builds inside the compare's windows | | all of them |
| Header that judged each request inside the compare's window | | all 35 |

The share of requests that the compare may judge at either of two headers was
measured with the CI testbench of 11fefef (no probe), `tests/top/run.sh BUILD
rate5` with `TOP_JOBS=4`, and the ci scenario run from the same build with
the compare that run.sh uses. The restart and resets rows are from the probe
runs, whose captures the compare reads alike.

| Scenario | Requests | At one header | At either of two | Judged at a header seen |
|---|---|---|---|---|
| ci | 8 | 8 | 0 (0.0%) | 8 |
| rate5 | 18 | 18 | 0 (0.0%) | 15 |
| restart | 6 | 6 | 0 (0.0%) | 3 |
| resets | 3 | 3 | 0 (0.0%) | 3 |

The rate5 run passed 145 checks with its compare, and the ci scenario 60
checks and its compare. The full ci list of run.sh was not run, because it
starts six simulations at once.

The stricter check was seen to fail twice. A model test lists a refused
request one header before the header that shows status bit 2, which the old
window accepted, and the compare fails with "status bit 2 set, and no rate
request can have been judged before this header". The rate5 capture above,
compared with the steady header lead made one block shorter (4,096 line
cycles less, as if the encoders held two blocks), fails with 17 errors, every
countdown 4 and status bit 2 found one header away from its request.

The old bounds (8,448 to 9,472 line cycles, measured) did not hold for blocks
2 to 7 after a core start, whose leads run from about 5,392 to 8,434. The old
check took those headers as built up to about 2,800 line cycles too early, so
a request that arrived in that time would have been required at the next
header, a false failure. No request of the runs fell there.

The allowance of three stall cycles a block is taken from these runs, whose
mapper keeps the FIFOs loaded. A channel that is lightly loaded, with many
changes between idle and data rows, was not simulated. If it stalls more, the
compare fails on a request near a header rather than passing it.

## Requests cut off by a restart and the stall allowance

The line compare did not judge a rate request whose header a restart cut off
before its slot left, 3 of the 18 requests of the rate5 scenario (the t = 5
requests of channels 2 and 3 before the core reset through CONTROL, and the
t = 2 request of channel 3 before the line reference stop). Block 0 after a
restart could show any countdown without a request. Functional specification
section 4.3 now says where status bit 2 of such a request shows, and the
compare carries the rate state of the channel through the cut headers into
block 0. A change granted at a cut header must be announced again there with
its t, a refusal lost with a built header must not show, and a refusal judged
after the last header built must show in block 0.

The allowance of three framer stall cycles a block was taken from runs with
loaded FIFOs. It is now derived in section 4.3: one cycle for a cell committed
to a nearly empty channel whose data row is decided in the cycle in which the
cell's first bits reach the gearbox, at most 27 cells a channel in a block and
four channels, 108 core cycles. `FRAMER_STALLS` in the compare holds the
figure, and the header windows and the timing test follow it. The steady
window widens from 6.6 to 181.6 line cycles, and after a core start each block
adds 180 line cycles to the start window until the steady one is reached.

The new light scenario (`tests/top/run.sh BUILD light`, not in the ci or
release lists) feeds channel 1 at about half its drain rate, channel 2 with
about one cell a block and channel 3 just below its drain rate, through random
idle gaps after each cell in the mapper, at t = 2, 4 and 5. It was run with
`TOP_DEFINES=+define+HEADER_PROBE TOP_JOBS=4` on a checkout of ef196a0 (41
passed, 147 s of simulation), and the rate5 scenario from the same build for
the loaded case. `tests/top/header_latency.py` of c4a0ae0 read both captures.
It now counts the stall cycles of each block and fails a block over the
allowance.

| Run | Data rows at t = 2 (channels 0 to 3) | Stall cycles | Blocks with 1 and 2 | Longest run |
|---|---|---|---|---|
| light, probe build | 1,768, 967, 52 and 1,490 of about 1,800 | 16 over 53 blocks | 12 and 2 | 1 cycle |
| rate5, probe build | FIFOs loaded | 6 over 118 blocks | 2 and 2 | 1 cycle |

Every stall was a single cycle for data row words, and none came from an
encoder. Both captures passed `header_latency.py` with every header build and
every judging header inside the compare's windows. The bound of 108 was not
approached, and the worst case (every cell of every channel at a nearly empty
channel on the cycle of a row decision) was not simulated.

The ci and rate5 scenarios were run on the CI testbench build of ef196a0
(`TOP_JOBS=4 tests/top/run.sh BUILD rate5`, 145 passed, build 450 s; the ci
scenario from the same binary with the plusargs of run.sh, 60 checks in
252 s), and their captures compared again with the compare of c4a0ae0. Both
passed with no mismatched bit. The full ci list of run.sh was not run,
because it starts eight simulations at once.

| Scenario | Requests | At one header, 3 cycles | At one header, 108 cycles | At headers seen | Cut off, checked at block 0 |
|---|---|---|---|---|---|
| ci | 8 | 8 | 7 | 8 | 0 |
| rate5 | 18 | 18 | 16 | 15 | 3 (0 before) |
| light | 8 | 8 | 8 | 8 | 0 |

The new check was seen to fail three ways. Model tests build a capture of two
line starts with requests at a header cut off by the restart. With block 0
not announcing the granted change, or announcing it with t = 4, the compare
fails with "segment 1 block 0 after a restart: countdown 0, pending t 2" (or
"countdown 4, pending t 4") while the compare of 42d2615 passes both. The
rate5 capture with the event of the cut-off t = 5 request of channel 2
deleted fails with "channel 2: segment 1 block 0 after a restart: countdown
4, pending t 5, status bit 2 0, where the rate state and requests before it
give countdown 0, pending t 4, status bit 2 0", and the compare of 42d2615
passes it. `header_latency.py` run on the light capture with the allowance
set to 1 fails on blocks 4 and 10 with two stall cycles each.

## Operating manual scenario

The operation scenario runs the step tables of doc/operation.rst as the
board controller would. `scripts/operation_steps.py` turns every table into a
step list, and the testbench makes each access with the SPI host, polls back
to back until the expectation holds or the documented wait has passed, and
drives each event through the testbench's own controls. A cell beyond the
credit and the interleaver underflow have no outside cause that the testbench
can place on demand, so both are forces (tests/top/operation_steps.svh says
how). The line is compared with the model as in the other scenarios, with the
rate requests, the payload test errors and the line lane test window that the
writes imply.

The ci list runs sections 2.1 to 2.4, 3.1 and 4.2 (start-up, one rate change
with its countdown, the cell error alarm). The release list and `run.sh BUILD
operation` run every procedure. The ci figures below are from the document as
of "Operating procedures: step reference of the worked wait example ..."
(b9b20ed) on 3c9626d. The full form was run with `run.sh BUILD operation` on
that tree and again on 3e0ca9b, whose document and RTL are those of "STATUS
LINE_RUNNING left as in release 2.1 ..." (3e8300d). Both full runs gave the
same checks and line figures, in 609 s and 577 s of simulation.

| Form | Steps | Checks | Device time | Simulation wall time | Line compare |
|---|---|---|---|---|---|
| ci (run.sh ci with only this scenario in the list) | 69 | 74, all pass | 1.27 ms | 117 s, then 78 s for the cut wait below | 11,649,536 bits, none mismatched |
| full (`run.sh BUILD operation`) | 282 | 277, all pass | 6.13 ms | 577 s, and 10 min 58 s for the same steps on a more loaded machine | 55,165,248 of 55,436,480 bits over 5 line starts, none mismatched; lane 9 test 1 error, channel 2 payload test 1 error |

In the ci list the operation scenario and the cut wait run one after the
other beside the other scenarios, 200 s together against the resets
scenario's 295 to 450 s, so the top-level check should keep its length. The
whole ci list was not run on this tree, because it starts eight simulations
at once and the machine was shared.

Most polls hold on their first reply, two frames (16.5 us) after the step
starts. The polls that waited longer are listed below against their
documented waits.

| Step | Waits for | Held after | Wait written |
|---|---|---|---|
| 3.2 steps 3, 6, 9 | t = 4, 5, 2 after REQUEST | 115.5, 123.8, 115.5 us | 174 us |
| 4.3 step 5 | channels up after lane 5 broke | 99.0 us | 144 us |
| 4.5 step 5 | channels up after a 2 us clock stop | 214.5 us | 258 us |
| 4.8 step 10 | t = 2 requested again | 132.0 us | 174 us |
| 5.1 step 5 | channels up after a client restart | 231.0 us | 256 us |
| 5.2 and 5.3 step 5 | line and channels after a core or line restart | 57.8 us | 75 us |
| 5.4 and 5.5 step 4 | locks, line and channels after a 10 us PLL loss | 49.5 us | 30.085 and 15.085 ms |

### Cut wait

`run.sh BUILD operation-short-wait` (and the ci list) copies the document with
the wait of section 3.2 step 3 changed from 174 us to 100 us, runs sections
2.1 to 2.4 and 3.2 with `+operation_stop`, and passes only if that step is the
one failing step. The countdown to t = 4 needs about 115.5 us there.

| Step | Wait written | Wait needed | Failing check |
|---|---|---|---|
| 3.2 step 3, Poll RATE_STATUS 1 for 0x00004044 | 100 us | 115.5 us (held after 13 reads in the full run) | `CHECK op_3.2_step_3 FAIL at 984780 ns poll 0x0148 did not hold after 107.3 us of 100.0 us, 12 reads (0 FE or no answer), last 00014142, RATE_STATUS[31:0] eq 0x14142` |

The last value read shows the countdown at 1 with t = 4 pending, so the step
failed on the RTL's countdown and not on the read time. The check passed in
both the ci form above and `run.sh BUILD operation-short-wait` (91 s of
simulation on 3c9626d, and again on 3e0ca9b).

### Faults found on the way

The first full runs failed in three places, each a testbench fault: the PLL
lock checks were made 1 ns after the loss began, before the models drop LOCK
at the end of their PFD period; the line lane test window opened after the
enabling write's reply frame, about 1,450 line cycles after the generator had
taken lane 9, so the compare found no pattern start in it and failed
418,656 bits; and the rate requests were listed after the reply frame, so
the compare saw a countdown 4 announced before any request. The lock is now
checked when the loss ends, the window opens before the write, and the
request is listed right after its frame.

On the release 2.2 RTL, sections 5.2 and 5.3 failed at step 4 while the
document expected LINE_RUNNING to read 0 with the line held: the flag keeps
1 there, because the line word clock is stopped. An RTL change that cleared
it (9b37379) cost client_word its 5% bar on two seeds (runs/pnr.md, run 22)
and was withdrawn (3e8300d). The interface specification now says that
LINE_RUNNING keeps its value in reset, and the two steps watch the in-reset
flags. No other step failed on account of the document.

What the scenario does not check: the alarm_n pin (the document reads ALARMS
instead), a host with frames slower than the testbench's 8.25 us, and the
order of two events in one step. A Write or Read wait is counted from the
reply frame, one frame after the access.

## STATUS LINE_RUNNING during a line reset, and the CI list on 661f89a

STATUS LINE_RUNNING now reads 0 whenever LINE_IN_RESET reads 1 (interface
specification, section 4.2). The resets scenario reads STATUS in the first
core reset and the first line reset, while the line's own running flag is
still 1 behind its stopped clock, and checks LINE_RUNNING 0 with
LINE_IN_RESET 1 (`*_line_running_held`). After every core and line reset it
polls STATUS until LINE_RUNNING reads 1 and holds each read against the time
the line started (`*_line_running_again`). The operation scenario holds
every STATUS step that names LINE_RUNNING against the line itself when the
step ends (`op_*_line`); sections 5.2 and 5.3 poll LINE_RUNNING 0 with the
in-reset flags in step 4 again.

The ci list of the top-level check, from the clean-clone CI run of 661f89a
(runs/ci_time.md, section 5): build 203 s, ten simulations in 356 s, 748
checks passed and none failed.

| Scenario | Checks | Simulation | Line bits compared, mismatched |
|---|---|---|---|
| ci | 60 | 169 s | 21,805,040, 0 |
| restart | 62 | 152 s | 16,999,376, 0 |
| prbs | 92 | 154 s | 21,769,984, 0 |
| rate5 | 137 | 228 s | 28,656,336, 0 |
| resets | 179 (173 before) | 345 s | 39,514,800, 0 |
| gaps | 62 | 130 s | 17,580,800, 0 |
| latency | 56 | 40 s | 4,264,704, 0 |
| operation, ci form | 75 (74 before) | 90 s | 11,649,536, 0 |
| short_wait | 1 check, failing at 3.2 step 3 as required | 74 s | |
| planted | compare fails on the planted bit, as required | 11 s | 1 mismatched |

The resets checks read, for the core reset: `STATUS 00000167, the line's
own flag 1` in reset, then `STATUS 0001f107 after 2 reads of 0, line running
27.30 us after the release`. The test page write latencies of the latency
scenario stayed within the same bounds as before (client lane checker
195.72 to 218.69 ns against 193.34 to 220.01 ns), since the client test
registers decode a write beside the crossing's strobe and add no cycle.

On the RTL before the change (3e8300d), the `*_line_running_held` checks and
the sections 5.2 and 5.3 step 4 polls fail, because STATUS reads 1 there.
The `*_line_running_again` checks pass on that RTL as well, since the bit
was 1 throughout; they check the return to 1 but cannot tell the two RTLs
apart.

## Restarts that cut off the headers of a rate change

The cutoff scenario (tests/top/cutoff_steps.svh, in the ci and release lists)
places two restarts by the line slot count: a CONTROL core reset and a CONTROL
line reset, each written with the select held low until the line nears the
target slot. At each restart one channel has just built its countdown 0
header while its countdown 4 row has not left lane 15 (the change must be
undone), one has its countdown 1 row out of lane 15 about 950 slots before the
stop and its countdown 0 row not (kept), and one has its countdown 0 row out
(kept). The testbench measures where the line stopped at the receiver and
fails a case that misses its window. The line compare judges block 0 after
every restart against the last header whose row left the line whole: block 0
must be coded at that header's t, or at its pending t where it shows countdown
1. Its rate-state model also follows the rule of specification section 4.3 and
accepts either outcome only from 5 slots before slot 1024k + c + 990 to 12
after it.

On the RTL before the restart rule (4ca160d) the undone channel fails at both
restarts, in the testbench and in the compare:

```
cutoff: CHECK core_cut_stop_undone   PASS  line stopped after 16212 slots; channel 1 countdown 0 header of block 18 built at line slot 16142, countdown 4 row leaves lane 15 in slot 16287
cutoff: CHECK core_cut_rate_status   FAIL  RATE_STATUS 1 00004044, expected T 2, PENDING_T 4, countdown 1 to 4
cutoff: CHECK core_cut_headers_1     FAIL  line start 2 blocks 0-5 t/pending/countdown 4/4/0 4/4/0 4/4/0 4/4/0 4/4/0 4/4/0, expected t 2 pending 4
error: channel 1: segment 1 block 0 after a restart is coded at t = 4, but the last header that left the line whole before it (segment 0 block 13) shows t 2, pending t 2, countdown 0, which allows t = 2
error: channel 0: segment 2 block 0 after a restart is coded at t = 4, but the last header that left the line whole before it (segment 1 block 10) shows t 2, pending t 2, countdown 0, which allows t = 2
top: 39 passed, 6 failed
```

With the rule (the RTL of 632cd36, tests of b4a47e1) the scenario passes 45
checks in 74 s of simulation. Block 0 of the undone channel shows t 2,
pending t 4, countdown 4, and the change takes effect again at block 4
(`2/4/4 2/4/3 2/4/2 2/4/1 4/4/0`); the kept channels start at the new t.
The compare judged two restarts on every channel and compared every row of
each block 0 at its t. The whole ci list passed 787 checks with none failing;
the compares judged 1, 2, 2, 2 and 4 restarts a channel in ci, restart,
cutoff, rate5 and resets. With the restarts placed 170 slots late in a
scratch copy, the window checks failed at both restarts.

Only CONTROL resets are placed in the windows; a PLL losing lock is not, and
no restart lands within the compare's either-outcome window, which only the
model tests (tests/model/test_compare.py) reach.

## All-lanes loss

The lanes scenario (tests/top/lanes_steps.svh, in the ci and release lists)
takes all sixteen client lanes out of Aligned at once. The mapper's
`lane_noise` input replaces the plain word of a lane, after the whole-word
skew and before the scrambler, with random words that are never a valid
control word and never frame a cell. Each loss carries 38 lane words (2 us)
of noise on every lane. Eight losses come between cells, 2 us after the
mapper paused its cells, each with its first noise word in its own 2.5 ns
window of the 20 ns management period (measured at the mapper from the last
rising edge of `dut.management_clock`, within 1.25 ns). Two more come while
every channel is inside the data words of a cell. After each loss the
scenario reads every LOSS_COUNT, CELL_ERRORS and FLUSH_COUNT while the
channels train, polls STATUS until the channels are up and the line runs
(300 us from the noise), and reads and clears ALARMS.

Between cells every lane meets its fourth noise word at the same line time.
Every lane also centres its DELAYF in the same eye (taps 78 to 94 for skews
of 160 to 580 ps, about 2.5 ns of delay in all), so all lanes have one slip
offset (18 after power-up, 6 after the first loss) and capture their words
in the same client_word cycle. In every loss between cells all sixteen lanes
left Aligned on their own invalid words in one cycle, and the client reset
followed three cycles later. Inside cells the departures spread over 112 and
24 cycles, and lane 6, a word behind its channel, was sent to Calibrate by
its channel before its own fourth invalid word.

On the RTL of release 2.4 (632cd36) with the tests of 94c4736, the ci list
(`make -j4 top-sim`) gave 916 passed and 7 failed, all in the lanes
scenario: LANE_LOSS and the alarm_n fall were lost in three of the eight
losses between cells.

```
lanes: CHECK idle_loss_0_alarms FAIL at 541404 ns ALARMS 000, expected 002, noise 2.830 ns after a management edge, spread 0 client cycles
lanes: CHECK idle_loss_5_alarms FAIL at 1919922 ns ALARMS 000, expected 002, noise 1.004 ns after a management edge, spread 0 client cycles
lanes: CHECK idle_loss_6_alarms FAIL at 2197287 ns ALARMS 000, expected 002, noise 6.007 ns after a management edge, spread 0 client cycles
```

The losses are listed below in the order run. The windows are taken in the
order in which the drifting mapper clock reaches them.

| Loss | Window | Noise after the management edge | ALARMS | LANE_LOSS |
|---|---|---|---|---|
| idle_loss_0 | 2.5 ns | 2.830 ns | 0x000 | lost |
| idle_loss_1 | 10.0 ns | 9.171 ns | 0x002 | set |
| idle_loss_2 | 7.5 ns | 8.305 ns | 0x002 | set |
| idle_loss_3 | 12.5 ns | 12.480 ns | 0x002 | set |
| idle_loss_4 | 15.0 ns | 15.992 ns | 0x002 | set |
| idle_loss_5 | 0.0 ns | 1.004 ns | 0x000 | lost |
| idle_loss_6 | 5.0 ns | 6.007 ns | 0x000 | lost |
| idle_loss_7 | 17.5 ns | 18.482 ns | 0x002 | set |
| cell_loss_0 | | 14.190 ns | 0x006 | set, with CELL_ERROR |
| cell_loss_1 | | 7.974 ns | 0x006 | set, with CELL_ERROR |

A first run of the scenario, on the same RTL with a wrong CHANNEL_STATUS
address since corrected, lost LANE_LOSS at 2.8 and 4.8 ns and set it at 8.2,
9.8, 13.1, 14.8, 16.5 and 19.5 ns. LANE_LOSS is therefore lost for noise from
about 1 to 6 ns after a management edge, which fits the crossing flag that
the client reset clears about 13 ns after it rises. Every other check of
every loss passed: sixteen own departures in one cycle, LOSS_COUNT and
CELL_ERRORS at 0, FLUSH_COUNT one higher on every channel, the channels up
247.4 to 248.2 us after the noise began, and the line compared with none of
29,265,664 bits mismatched. The scenario took 3.10 ms of device time and
182 s of simulation. The ci list took 611 s with four job slots (build 182 s,
scenarios 414 s).

On the mended RTL (fbd728e, "Alarm events: LANE_LOSS, CELL_ERROR and
FIFO_OVERFLOW follow the counter steps ...", merged as 6834d6e), whose alarm
events and their crossings are cleared by reset_n alone, the same losses at
the same phases all set LANE_LOSS (0x002 between cells, 0x006 inside cells).
`run.sh BUILD lanes` passed 142 checks (3.10 ms of device time, 191 s of
simulation), the ci list passed 923 checks with none failing in 615 s
(build 159 s, scenarios 441 s, lanes 209 s), and `run.sh BUILD operation`
passed 298 checks in 376 s of simulation. Section 4.3 gave the held-low
outcomes of the table under "Lane break held low".

| Run on 6834d6e | Checks | Failed | Simulation |
|---|---|---|---|
| lanes | 142 | 0 | 191 s |
| ci list (`make -j4 top-sim`) | 923 | 0 | 441 s for the scenarios, 615 s in all |
| operation, all procedures | 298 | 0 | 376 s |

In a scratch copy of the tests, three plants each failed their check: no
noise on lane 15 (`idle_loss_0_departures`, 15 of 16 own departures), the
placement judged against the next window (`idle_loss_1_placed`) and lane 3's
LOSS_COUNT forced to 1 while the counters were read
(`idle_loss_2_client_counts_cleared`). With lane 15 following its channel,
the client reset came eight cycles after the first departure, and LANE_LOSS
was set at 2.830 ns, where it is lost with all lanes in one cycle.

Not checked: LOSS_COUNT and CELL_ERRORS are read while the channels train
rather than after they are up, and FLUSH_COUNT is held to a rise of at least
one, because the specification gives no exact count. Departures spread by one
to seven cycles between cells, and losses spread up to the 768-cycle window,
were not made, since the testbench's lanes all sample in one eye.

### Lane break held low

The mapper's lane break now holds the lane low instead of inverting it, and
its scrambler history takes the zeros. The operation scenario
(`run.sh BUILD operation`, all procedures) passed 298 checks and its line
compare with both breaks, in 325 s (inverted, on 1b7d7a0) and 334 s (held
low, on 94c4736) of simulation. The inverted break's departure time comes
from a copy of 1b7d7a0 with the operation log line of 94c4736, run to the
end of section 4.3. The break of section 4.3 falls in the data words of a
cell of channel 1 in both, and its outcomes did not change.

| Section 4.3 outcome | Inverted | Held low |
|---|---|---|
| Lane 5 left Aligned after the break began | 360 ns | 360 ns |
| LOSS_COUNT of lane 5 | rise 1 | rise 1 |
| FLUSH_COUNT of channel 1 | rise 1 | rise 1 |
| CELL_ERRORS of channel 1 | rise 1 | rise 1 |
| ALARMS at the step 5 poll | 0x006 at the first read, 16.5 us | 0x006 at the first read, 16.5 us |
| Channels up (step 6) | 99.0 us | 99.0 us |

A lane held low descrambles to its own last 43 line bits before the zeros
begin, so the first two words of a break can still frame a cell, where their
top byte lies within one bit of 0xD5 (9 of 256 values). This did not occur
in these runs.

## Repeated FIFO overflows and saturated counts

On the RTL before 64ab8fb the top took FIFO_OVERFLOW from the step of each
channel's 8-bit overflow count, and LANE_LOSS and CELL_ERROR from the steps
of LOSS_COUNT and CELL_ERRORS. The counts saturate, so the 256th overflow of
a channel since its last client reset, and a departure or cell error at a
count of 0xFFFF, set no alarm. Since 64ab8fb the lane receivers and client
channels bring out every counted departure, cell error and overflow, and the
top takes the alarm events from those while the counts still saturate.

The overflows scenario (tests/top/overflows_steps.svh, in the release list
and run alone as `run.sh BUILD overflows`) starts a payload test on channel
2, so that the core reads nothing from its FIFO. The mapper's overrun request
then sends one good cell with the current epoch and the expected sequence
number once its credit of 32 cells is used, 260 times with no client reset
between. After every overrun the host polls ALARMS within the 26 us of
procedures 4.6, reads FLUSH_COUNT 2 and CHANNEL_STATUS 2 and clears the bit.
Each overflow is held to ALARMS 0x008, alarm_n low with only FIFO_OVERFLOW
enabled and high after the clear, FLUSH_COUNT one higher, CELL_ERRORS
unchanged, no FIFO write between the cell and the new epoch, and the next
epoch one higher with a credit of 32. The test then ends and every channel
runs at full rate. CELL_ERRORS of channel 1 and LOSS_COUNT of lane 13 are
then forced to 0xFFFF for two client cycles and read back over SPI before a
cell error and a 2 us break of lane 13 are made.

Every overrun cell left the mapper 11.4 us after its credit ran out (24.8 us
for the first), because the host's five frames take longer than the mapper's
refill, against the 2 us of the reported case. Every FIFO_OVERFLOW that was
set was seen at the first reply, 16.5 us after the cell.

On the RTL of 369566b with the tests of 55d839e, overflows 1 to 255 passed
and every later one failed, as did both saturated cases.

```
overflows: CHECK overflow_255_alarm  PASS at 10810116 ns cell sent 11.4 us after the credit ran out, ALARMS 008 16.5 us after the cell, poll of 26 us held
overflows: CHECK overflow_256_alarm  FAIL at 10867888 ns cell sent 11.4 us after the credit ran out, ALARMS 000 33.0 us after the cell, poll of 26 us did not hold
overflows: CHECK overflow_256_pin    FAIL at 10867888 ns alarm_n high while the bit was set, high after the clear
overflows: CHECK saturated_cell_error_alarm  FAIL at 11532260 ns ALARMS 000 33.1 us after the request, poll of 29 us did not hold
overflows: CHECK saturated_lane_loss_alarm   FAIL at 11643473 ns ALARMS 004 35.0 us after the break began, poll of 27 us did not hold
```

The runs are listed below. Both took 12 ms of device time, and the line
compare passed in both with no bit mismatched.

| RTL | Checks passed | Failed | Simulation |
|---|---|---|---|
| 369566b | 814 | 15: the alarm and pin checks of overflows 256 to 260, both of each saturated case, and the run's clean end | 611 s |
| 6fdf5af | 829 | 0 | 605 s |

In a scratch copy with six overruns, plants each failed their checks: a bad
start word parity on the second overrun cell (its alarm, pin and counts
checks, CELL_ERRORS 0 then 1, and the alarm checks of the next three, whose
polls still found that CELL_ERROR), the device's credit check forced to
accept the sixth (alarm, pin and counts, no new epoch, and the line compare
on the cells that the accepted one overwrote), no force on CELL_ERRORS
(`cell_errors_saturated` and `saturated_cell_errors_kept`) and the force put
on lane 12 instead of 13 (`loss_count_saturated` and
`saturated_loss_count_kept`).

The ci list (`TOP_JOBS=6 run.sh BUILD ci`, with the document copy described
below) ran its scenarios in 256 s, the resets scenario the longest at 250 s.
With the overflows scenario added it took 659 s, the overflows scenario
alone 643 s, so the scenario stays out of the ci list. On 6fdf5af the ci list
passes 920 of 923 checks with doc/operation.rst as it is, because section 2.1
step 3 still expects VERSION 0x00020500 while the RTL reads 0x00020600
(`op_2.1_step_3`, the operation run's clean end and the cut wait, which
stops at that step). With OPERATION_DOC naming a copy that expects
0x00020600 it passed 923 of 923.

Not checked: a FIFO_OVERFLOW set later than the first reply would be seen
only by the second read, 24.7 us after the cell, and no run set it that
late. The FLUSH_COUNT term of the counts check was seen failing only
together with other terms. The overflow count itself is not readable, so its
saturation at 255 is seen only through the alarm of the RTL before 64ab8fb.
