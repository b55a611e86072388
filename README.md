# mortarboard-fec

Production image of the transmit FEC framer of a 10G metro transponder, on a
Lattice LFE5U-85F (speed grade 8, CABGA756). Sixteen client LVDS lanes at
600 Mb/s enter on the left edge, four rate-adaptive staircase-code channels
(t = 2, 3, 4 or 5 per channel) carry them in 256 x 256-bit blocks, a diagonal
interleaver spreads every coded row over all lanes, and sixteen line LVDS lanes
at 600 Mb/s leave on the right edge: 9.6 Gb/s of coded line that never pauses.
A test unit generates and checks the ITU-T O.150 patterns on every client
lane, every channel's payload and every line lane.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Formats, code, framer, flush, interleaver, clocks, resets, sizes and margins, host wait bounds |
| doc/interface.rst | SPI frame, register map, test page write latency, colliding requests, image identification (USERCODE) |
| doc/operation.rst | Host procedures as step tables: start-up, rate change, alarm servicing, restarts and PLL losses, test unit, counters; every wait bound derived in the specification, section 13 |
| doc/pin_plan.rst | Pin and bank plan (constraints/mortarboard.lpf) |
| doc/clocking.rst | Clock and reset plan, generated crossing list with bounds |
| doc/floorplan.rst | Regions, pinned interleaver RAMs, I/O and clock sites |
| doc/io_budget.rst | Timing budget of every external interface |
| doc/design_review.rst | Review findings and the test or run covering each |
| runs/ | Records of the runs that decided something |

## Build and test

The test command that CI runs (`.ci/run`) is

    make -k -j"$(nproc)" test

It lints the RTL (Verilator and a Yosys read of every file), runs the model
and tool tests (pytest), the unit testbenches, the clock-crossing check, the
self-checking top-level testbench against the reference model, synthesis of
the whole design with `synth_ecp5`, nextpnr packing onto the device with the
pin plan, and the planted-fault checks. The top-level testbench also runs the
start-up, the first rate change and the first alarm service of
doc/operation.rst straight from its step tables, and the release set runs
every procedure of it. Each check writes
`build/results/NAME.status`, and `scripts/summary.py` prints one line per check
and `checks: N passed, N failed`. A check that cannot run fails. Every compile
and simulation of every check takes a slot of make's jobserver
(scripts/job_slots.sh), so the checks together run at most as many processes
as make has jobs.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the credit/flush protocol and the rate-change pipeline (rumur) |
| `make pnr` | Full place and route on the committed seed (`syn/seed`), bitstream with the image USERCODE checked, figures |
| `make pnr-seeds` | The committed seed and the next three, side by side |
| `make closure` | Seeds 4 to 9 of the release netlist and of a copy with one more STATUS term (syn/variant.patch), with hold, crossings, USERCODE and the limiting path of every clock, side by side |
| `make xcheck` | Four-state Icarus run of the top level after reset |
| `make release` | Every release check from a clean clone: CI with its installs, Murphi, release scenario, coverage, gate-level smoke, four-state run, four seeds with crossing delays and hold, verdict |

Tools: Yosys with `read_slang`, SymbiYosys (sby) with yosys-abc,
nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, Python 3 with NumPy and
pytest, rumur. Results that take long go to
`build/`, which may be a link to a folder outside the checkout; each stage is
redone when the content of its inputs changes.

## Status

Release 2.6 is met at 54c6445 ("Merge branch 'wt-alarmtop' ..."), whose
netlist is that of 4796954 (run 28); later commits change run records, this
file and one sentence of specification section 5.3, and no RTL. Every counted
lane departure, cell error and FIFO overflow now sets its ALARMS bit, also
once its count has saturated: the top takes the three client alarm events
from the counted events, not from the steps of the counts (interface
specification, section 4.4). Before, an overflow after the 255th of a
channel since its last client reset, and a departure or cell error at a
LOSS_COUNT or CELL_ERRORS of 0xFFFF, set nothing. The overflows scenario
makes 260 genuine overflows of one channel and the two saturated cases; on
the RTL of release 2.5 it fails overflows 256 to 260 and both saturated
cases (814 passed, 15 failed), and on this release it passes 829 of 829
(runs/top_sim.md).

The sequence checker now registers its window sum a cycle ahead, from the
byte counts of the misses, so the loss that clears the lock is decided on
flops only; the outputs are the same to the cycle, proved with abc pdr
against the release 2.5 checker at both widths the design uses (in the prbs
check). With it both the release netlist and the one-term variant meet every
clock with the 5% bar on seeds 4 to 9 (run 28: client_word 171.61 to 178.54
and 165.89 to 181.85 MHz), where the variant's seed 7 reached only
154.46 MHz in run 27. VERSION and USERCODE read 0x00020600.

Its release run, made with `make release` (scripts/release.sh) from a clean
clone of 54c6445, passed every verdict item (8 of 8): CI 15 of 15, the
Murphi models, the release scenario set (2,004 checks, the whole operating
manual and the overflows scenario among them), line coverage of 93.3%, the
gate-level smoke test, the four-state run, and seeds 6 to 9 meeting every
clock with the 5% bar, crossing delays and hold, each bitstream read back
with USERCODE 0x00020600. Its netlist has the SHA-1 of run 28's release
netlist (12d4948b...), and seeds 6 to 9 reproduced run 28 to the digit
(runs/release.md).

Release 2.5 was met at 128b2f3, release 2.4 at 3c67fbd, release 2.3 at
da86160, release 2.2 at
60ee789, release 2.1 at f600a91, release 2.0 (t = 5) at e46c6a8 and release
1.0 (t = 2 to 4) at e9b4503; their release runs are also in runs/release.md.
Figures below name the run and commit they come from.

### Met

| Target | Figure | Record |
|---|---|---|
| Bit-exact reference model and far-end decoder, with the test patterns | 349 model and tool tests pass (release run of 54c6445); D = 130 corrects a 256 UI all-lane burst at t = 2 and 3 and a 512 UI one at t = 4 and 5 | runs/model_ber.md, CI |
| Full-size RTL of every unit, the test unit included, each with its testbench | 15 CI checks pass in the release run of 54c6445 (planted faults 776 s, top level 615 s, synthesis 350 s, on a machine shared with four place-and-route jobs) | runs/release.md, runs/ci_time.md |
| Top-level testbench against the model | ci, restart, cutoff, prbs, rate5, resets, gaps, lanes, latency and operation scenarios, 923 checks in the CI of the release run of 54c6445, and the overflows scenario in the release set, line compared lane by lane and every word seen whole decoded as a codeword, through rate changes, client clock stops and gaps, every domain reset alone, PLL losses and every test mode | runs/top_sim.md |
| Each domain reset alone as specified, with an access in the first cycle after it | resets scenario (179 checks on 661f89a): a 7.5 us management PLL unlock restarts nothing and changes no line bit, and client, core and line resets each have their effects of specification section 8.2; the crossing bench places a domain reset one domain cycle before, at and after the answer (FE every time) | runs/top_sim.md; tests/management |
| STATUS LINE_RUNNING reads 0 while the line domain is held in reset | resets scenario: STATUS reads 0x00000167 (LINE_RUNNING 0, LINE_IN_RESET 1) in the first core and line reset while the line's own flag is still 1, and LINE_RUNNING 1 again once the line runs after every core and line reset; procedures 5.2 and 5.3 poll it in step 4 | runs/top_sim.md; interface specification, section 4.2 |
| No corrupted cell on a client clock stop of 43 ns or more | gaps scenario at 43 ns, 500 ns and 950 ns mid-cell: every gap counted and flushed, no mismatched line bit; with the detector forced off the compare fails on the corrupted cells | runs/top_sim.md |
| A loss of all 16 client lanes always sets LANE_LOSS, and CELL_ERROR where it cuts a cell; a client reset by itself sets neither | lanes scenario (134 CHECK lines in the release runs of 128b2f3 and 54c6445): eight losses between cells with every lane leaving Aligned in one client cycle and the noise 0 to 17.5 ns after a management edge in 2.5 ns steps, each with ALARMS 0x002, alarm_n low, every LOSS_COUNT and CELL_ERRORS cleared and every channel flushed and up again; two losses inside cells with 0x006; on the RTL before the change three losses set nothing (7 checks fail). tests/client checks every count against its counted event each cycle and every counted loss at least one client cycle ahead of the all-lanes client reset; CONTROL client resets in the resets and operation scenarios set no alarm | runs/top_sim.md, runs/planted_faults.md |
| Every counted departure, cell error and FIFO overflow sets its ALARMS bit, also once its count has saturated | overflows scenario (release list): 260 overflows of one channel by a mapper sending one good cell beyond its credit, no client reset between them, each with ALARMS 0x008, alarm_n low and high again after the clear, FLUSH_COUNT +1 and CELL_ERRORS unchanged; CELL_ERRORS and a LOSS_COUNT forced to 0xFFFF, then a cell error and a lane break each set their bit and leave the count at 0xFFFF; 829 of 829 on 6fdf5af, and on the RTL of release 2.5 overflows 256 to 260 and both saturated cases fail (15 checks). tests/client (in CI): counts forced to 0xFFFE and 0xFE, then two losses, two cell errors and three genuine overflows, each with one counted event and the count held at its top value | runs/top_sim.md, runs/planted_faults.md |
| Every channel flushed within a bound of a client reset that is not a clock loss | tests/client: a CONTROL client reset flushes every channel in 33.0 ns against the 44.5 ns derived in specification section 5.3, and all 16 lanes leaving Aligned in 336.6 to 1,203.2 ns against 1,391.2 ns; planted-fault row 27 (the client reset term of the flush request) fails the CONTROL case and the all-lanes case with the later stop | runs/planted_faults.md |
| Every clock 5% above its target on seeds 4 to 9, hold and crossings clean, for the release netlist and for the variant of syn/variant.patch (one more term in a management register) | run 28 (netlists of 4796954, the release netlist the same file as the release run's): release client_word 171.61 to 178.54 MHz, core 111.68 to 121.97 MHz, line_word 171.09 to 188.29 MHz, management 139.06 to 156.25 MHz; variant client_word 165.89 to 181.85 MHz, core 113.70 to 117.61 MHz, line_word 177.87 to 188.54 MHz, management 135.59 to 155.28 MHz; hold clean on all twelve (68,262 checks, worst slack 17 ps); crossings within bounds; every seed packed; the limiting path of every clock on every seed listed. `make closure` on the tree before (run 27's netlists) gave variant seed 7 154.46 MHz, reproduced by a rerun of that seed | runs/pnr.md |
| Sequence checker restructured with its lock rules and error counts unchanged to the cycle | tests/prbs/proof: abc pdr proves locked, lock_lost and error_count equal to the release 2.5 checker at WIDTH 4 (11 to 30 s) and 16 (33 to 57 s), every input free after a reset in the first cycle and every unreset flop free at the start; two planted copies (15 errors lose, window a word short) give counterexamples; in the prbs check of CI | runs/planted_faults.md |
| t = 5 in every encoder and in the header | encoder bench through 2->5->3->5->4->5->2; at the top level changes to and from 5 in every direction on different channels at once, each straddle decoded valid at the far end | runs/top_sim.md |
| t = 5 within a tenth of the encoder and framer | out of context: encoder +3.8% LUTs, +0.8% FFs; framer -1.6% LUTs, FFs unchanged; RAMs unchanged (release 2.0 RTL) | runs/t5_size.md |
| Rate state kept across restarts, PLL unlock and restart alarms | restart scenario: headers after a 10 us loss of the line reference show each channel's t, and a change in progress is announced again from block 0 | runs/top_sim.md |
| No restart changes t at a boundary that no header on the line announced | cutoff scenario: a CONTROL core reset and a line reset each cut one channel's change after its countdown 0 header was built and before its countdown 4 row left lane 15 (block 0 at the old t with countdown 4, the change again at block 4), one after its countdown 1 row left and one after its countdown 0 row left (both kept), 45 checks; the compare judges block 0 after every restart against the last header that left the line whole; on the RTL before the rule 6 checks and the compare fail; the framer bench judges restarts at and around the slot of the rule, across the count wrap; Murphi model with headers in flight | runs/top_sim.md, runs/murphi.md |
| Host operating procedures tested as written | doc/operation.rst: 23 procedures, 282 steps; the operation scenario runs every step in the document's order with its waits as time-outs and its values as checks, 289 checks pass in the release run of 54c6445 with the line compared over five line starts and none mismatched, procedures 4.3 with the lane held low; CI runs sections 2.1 to 2.4, 3.1 and 4.2 (75 checks); with the wait of section 3.2 step 3 cut from 174 to 100 us the scenario fails at that step | runs/top_sim.md, runs/release.md |
| The procedures followed by a new user | 27 findings of following doc/operation.rst with only it and the interface specification, each fixed and given a row | doc/design_review.rst, section 3 |
| Test page write latency end to end | latency scenario: 8 writes a target (client lane checker, payload checker, payload generator, line lane generator and its lane copy), each within the bounds of interface specification section 4.6, and each target within a domain cycle of both ends (56 checks in the clean-clone CI of 661f89a); 21 checks fail with the bounds one domain cycle tighter (e83d844) | runs/top_sim.md |
| Header status bit 2 judged at the header its timing names | latency and the framer stall allowance (108 core cycles a block) derived in specification section 4.3; at one header: 7 of 8 requests in ci, 16 of 18 in rate5 and 8 of 8 in the lightly loaded light scenario; the 3 rate5 requests whose header a restart cut off are judged at block 0 after it; a refusal listed one header late, and a block 0 that drops or changes a granted change, fail the compare's model tests | runs/top_sim.md |
| Framer countdown waits bounded | the framer bench ends every countdown wait at the next header; plants that freeze the countdown at 2 and at 1 fail the countdown sequence check at 217.87 and 261.06 us, and all 16 framer plants are caught | runs/planted_faults.md |
| One job limit for every check | every compile and simulation of every check takes a slot of make's jobserver; tests/jobs checks the limit kept and fails without it (peaks of 6 on 3 slots); clean-clone CI of 661f89a 15 of 15 in 10 min 20 s | runs/ci_time.md |
| Planted faults in CI | 41 rows: 28 caught, 11 listed as equivalent with their reasons, 2 whose lines were rewritten kept as not applicable; rows 40 to 42 (the saturation guards of LOSS_COUNT and CELL_ERRORS, moved to their present lines) caught by tests/client in 9, 7 and 23 runs; rows 36 to 39 (the restart rule of the framer) caught by the framer bench; row 27 (the client reset term of the core flush request) caught by the CONTROL and all-lanes client resets of tests/client; the release 2.3 rows 29, 30 and 32 to 34 (the client command stage and its decodes, the zeroed lookahead) and 35 (the one-hot cell state) all caught | runs/planted_faults.md, CI |
| Release verdict with the 5% bar | scripts/release_verdict.py fails a seed under the bar or with a clock missing and prints every seed's margin (tests/release: one passing and two failing reports); scripts/closure_report.py fails a seed run under the bar or missing a report section (tests/release) | tests/release |
| Test unit: exactly N errors for N injections, no lock without a pattern | every checker and generator at the top level; tests/prbs for the lock and loss rules, with the payload checkers fed at the fastest write spacing the deskew allows | runs/top_sim.md; tests/prbs |
| Release scenario set, gate-level smoke and four-state run | release run of 54c6445: 2,004 checks pass over the eleven scenarios (the operating manual's 289, the lanes scenario's 134 and the overflows scenario's 821 among them); 12 gate-level checks pass; the four-state run after reset passes 2,133 checks (5 outputs, 2,128 control signals; the eleven primitive models it leaves out are named in the record) | runs/release.md |
| Line coverage of 90% | release run of 54c6445: 93.3% of RTL lines (2,266 of 2,428), ci and release sets merged | runs/release.md |
| Full-length run at the stated rate | release run of 54c6445: 24 superblocks at t = 5, 767 cells a channel in 820.4 us (1.9148 Gb/s against 1.9143 Gb/s), no idle rows | runs/release.md |
| Murphi models of the credit/flush protocol and the rate-change pipeline with restarts, t = 5 legal and 6 refused | no error; the rate model carries headers through a three-deep line queue that a restart cuts, and its far end judges block 0 against the last header received; every cleared rule gives its counterexample, the undo of a change with "restart changes t unannounced" (release run of 54c6445) | runs/murphi.md, runs/release.md |
| Every port has its pin and I/O standard | 43 ports checked against the device database | doc/pin_plan.rst |
| Every clock crossing listed and synchronized | 91 crossing groups over five domains, none unsynchronized | doc/clocking.rst |
| Interleaver bank RAMs where the floorplan puts them | 24 of 24 on their sites on every routed seed of run 28, checked by the place-and-route report | doc/floorplan.rst |
| Bitstream packs, with the image identified | ecppack on every routed seed of run 28 and of the release run, each bitstream read back with USERCODE 0x00020600, the VERSION of release 2.6; a bitstream packed without it, or with another value, fails the pack check (tests/pack, in CI) | runs/pnr.md; interface specification, section 6 |

### Open

None of the targets above is open at release 2.6.

The known issues below list what stays short of a wish or is tested less
than fully, the out-of-context client link's 200 MHz among them.

### Retired in release 2.6

These known issues and open targets of release 2.5 were removed:
FIFO_OVERFLOW no longer raised after 255 overflows of a channel since its
last client reset (the alarm events now follow the counted events, and the
overflows scenario shows the miss on the old RTL and none on the new); the
one-term variant's seed 7 under the bar, and the client_word floors set by
the sequence checkers' window path on the full device (the window sum is
registered a cycle ahead, and no client_word limit of run 28 runs through a
checker).

### Retired in release 2.5

These known issues of release 2.4 were removed: LANE_LOSS lost when all 16
lanes leave Aligned within a client cycle of the last (the alarm events now
follow the counter steps and are cleared by reset_n alone, and the lanes
scenario shows the loss on the RTL before the change and none after it);
and the lane break that inverted the lane, so that a complemented data word
could frame a cell and keep the lane Aligned (the testbench and the example
of procedures 4.3 now hold the lane at one level).

### Retired in release 2.4

The known issue of release 2.3 that listed planted-fault row 27 as
equivalent was removed: the row moved a flush only for a client reset that
comes with a clock loss, and the client testbench now catches it with a
CONTROL client reset and an all-lanes loss.

### Retired in release 2.3

These known issues of release 2.2 were removed: the thin client_word margin
and the command stage that could be placed far from the test registers (the
test registers now decode the access beside the crossing, and the release
and one-term variant netlists both keep the bar on seeds 4 to 9, run 25);
STATUS LINE_RUNNING that kept its value while the line was held in reset
(it reads 0 there, and the resets and operation scenarios check it); the
header status bit 2 check that did not judge a request whose header a
restart cut off (now judged at block 0 after the restart), and the stall
allowance taken from loaded runs only (derived in specification section 4.3
and measured on the light scenario); the framer bench's unbounded wait for
countdown 1 (bounded at the next header, with a plant that freezes the
countdown there); and the checks that started more than 15 compile
processes on 15 cores early in CI (one jobserver limit for all of them).

### Retired in release 2.2

These known issues of release 2.1 were removed: the thin client_word margin
of seeds 5 and 6 (the client test write selects lost their redundant refusal
term, proven equal with Yosys, and the credit output's I/O logic takes a kept
copy of the client reset; the lowest client_word of seeds 4 to 9 is now
160.15 MHz against 159.41 MHz); the release verdict that did not apply the 5%
bar (it now fails a seed under it and prints every margin); the line start
sequencer's return from an unknown step, never simulated (tests/line forces
each unused encoding); the framer's planted fault 1 that only reached the
bench's time-out (the countdown wait is bounded at the first header); the
test page write latencies that were checked at the registers only (the
latency scenario times them end to end); and the header status bit 2 check
that accepted either outcome for about a third of the requests, with a
measured latency (the latency is derived in specification section 4.3, and
the compare judges each request at the header that it names).

### Retired in release 2.1

These known issues of release 2.0 were removed: the management reset that
restarted the core and the line; the normal reply with reset data after a
domain reset; the silent corruption by a client clock gap of 43 ns or more;
the line_word miss on the Gray decode and the thin core margin (core and
line_word now keep 5% on every seed); the 37 ps hold violations at the client error-count RAM's
write address (every LUT RAM write address now passes through a LUT); the
payload checkers' need for eight client cycles between words (an input queue
takes the fastest spacing the deskew allows, specification section 12.6);
the 200-flush drain test that lived only in a scratch testbench (now in
tests/client at every t); the testbench mapper that broke mapper rule 3; the
line compare that did not check header status bit 2; the Murphi rate
model that used 5 as its out-of-range value; the four-state run that Icarus
could not elaborate; and the client_word margin of seed 9 (the lane
receiver's end of dwell, slip compares and loss logic are registered, and
the client and line test registers decode a write a cycle before their
strobes).

## Known issues

| Issue | Reason |
|---|---|
| CI takes 10 min 56 s on an idle machine (clean clone of af3de65, the planted faults longest at 656 s since each prbs row also runs the checker proof), 9 min 25 s beside one testbench build (9aad61c), 10 min 20 s beside a synthesis run (661f89a) and more than 22 minutes on a loaded one; synthesis and the top-level check end within half a minute of each other and set it | Yosys synthesizes on one core (592 s in the clean-clone CI of 661f89a, 1,303 to 1,327 s beside other work); the job limit bounds the processes but cannot shorten synthesis (runs/ci_time.md). `make -n test` runs the checks marked `+` in the Makefile, because make treats them as recursive. The jobserver hand-over uses make's fifo form, which needs GNU make 4.4 or later (the machine has 4.4.1) |
| A client clock stop shorter than 31 ns is never caught, and one of 31 to 43 ns only at some phases, so such a stop placed mid-cell can still deliver a cell with one wrong bit per lane and its descrambler copy | The core samples a heartbeat that changes every 13.33 ns with its 11.11 ns clock, and a shorter stop cannot be told from the heartbeat's own jitter (specification section 5.4) |
| Out-of-context client link (4796954, seed 1: 189.39 MHz) and line side (186.12 and 181.16 MHz) miss the 200 MHz that leaves a third of margin; the framer reaches 130.70 MHz on seed 1 at 120 MHz (632cd36) | The client link is limited by the payload checker's own prediction (code_held through five LUTs to word_miss_own, 1.48 ns logic, 3.81 ns routing); the release 2.5 link reached 200.92 MHz on the same seed, limited elsewhere, and its spread between seeds (176.68 to 200.92 MHz) is larger than the change. On the full device the client_word limits lie elsewhere, above the bar (run 28). The bank RAMs' clock-to-out without an output register limits the line side (the DP16KD output register is not inferred by Yosys); the idle sequence decode limits the framer |
| client_word on the full device is set by the client I/O reset copy's route to the credit output's IOL (0.50 ns of logic, 5.11 to 5.32 ns of routing on six of twelve seeds) and by lane receiver flops; the variant's lowest is 165.89 MHz on seed 9, 5.3% above the bar (run 28) | The reset copy sits beside its other loads and no location constraint was added; the placer moves these floors by several MHz between runs with no change in the client logic |
| A client test register reset copy released one cycle late is not caught by tests/prbs; one released four cycles late is (runs/planted_faults.md) | The bench's accesses strobe three cycles after their address, so no command lands in the extra cycle; the check itself would fire on one, and the top-level first-cycle accesses were not run with such a plant |
| The test unit uses about 6,800 LUT sites against the 2,500 estimated | Sixteen lane checkers, four 16-bit payload checkers with eight-word input queues in LUT RAM, 32-bit saturating counts, and since release 2.3 a kept reset copy per checker; the estimate was exceeded and not traded against the specification |
| nextpnr reports no hold slack | Hold is bounded from the routed SDF by scripts/hold_check.py with an assumed 300 ps clock skew; the LUT RAM write addresses of the client error counts, the deskew buffers and the payload queues pass through a LUT, which removed the 37 ps violations seen on earlier netlists |
| The HSIO figures of the I/O budget are assumed | The data sheet's External Switching Characteristics table was not found in the documentation available; doc/io_budget.rst marks each figure with its source |
| Losses of one PLL's lock less than about 200 ns apart count as one loss | The lock supervisor's flag falls three oscillator cycles after the lock returns (interface specification, section 4.2) |
| A lane-test flush asked for while another flush is requested but not retired is merged with it, so FLUSH_COUNT rises by one | Both use the one flush request of the channel |
| A lane enabled for test while its channel is already in test and not aligned stays in Calibrate until the test ends | Rule 2 is suspended during a channel test, so the mapper sends no training |
| Exact-cycle register collisions (CLEAR with an error, LOCK_LOST set and cleared, two INJECTs) are tested in the unit testbenches only | The top-level SPI host cannot place an access on a given cycle of the client domain |
| Eleven of the forty-one planted-fault rows are equivalent, and rows 9 and 12 no longer apply because their lines were rewritten; the line numbers of rows 5 to 7, 10, 11, 14 to 16, 18 and 28 to 34 are stale, and the runner finds each line by its text | The constant operator often hit declaration widths, so the draw now leaves declarations out of it; the rows drawn before that stay with their reasons |
| The far-end codeword check cannot see a block coded with a larger t than its header names, because g_2 divides g_3, g_3 divides g_4 and g_4 divides g_5; the encoder bench's own codeword check has the same blind spot | Such a block is found only by the bit-exact comparisons (tests/model shows it for a late descriptor at 5 -> 4 and 5 -> 2) |
| The header status bit 2 check accepts either outcome for a request whose arrival window meets two header windows or a line start: 1 of 8 requests in ci and 2 of 18 in rate5, against none with the earlier allowance of 3 stall cycles | The windows follow the derived allowance of 108 framer stall cycles a block (specification section 4.3), which no run approached: at most 2 stall cycles were seen in a block, on loaded and lightly loaded channels, and the worst case (every cell of every channel at a nearly empty channel in the cycle of a row decision) was not simulated |
| The framer bench's waits for a number of blocks or rows have no limit of their own | A fault that stops the headers or the rows reaches the bench's time-out, which fails the bench without naming a check; the countdown waits are bounded |
| The `*_line_running_again` checks of the resets scenario also pass on the RTL before LINE_RUNNING was gated | They check the return to 1 after a reset, which both RTLs give; the `*_line_running_held` checks and the step 4 polls of procedures 5.2 and 5.3 are the ones that fail on the old RTL |
| The management bench's reset-release sweeps pass only if each domain's sweep lands an FE answer, a completed access and a first-cycle access; a release is placed at a fixed offset from its frame, so the phase against the drifting management and domain clocks follows the simulated time at which the sweep starts | A change of the bench's earlier steps moves that phase and can make a sweep miss a case; it then fails with "the sweep missed the release", never passes silently |
| The test page write latency bounds assume ideal synchronizers and leave out the pad and routing delay of SPI_CS_N, and the scenario's two writes placed near the ends of each bound rely on predicting the client clock edges | Interface specification section 4.6 says so; a change of the mapper's drift profile can make a range check fail, never pass silently |
| Some limits of the operating procedures are host policy or device figures, not design figures: the PLL lock time of 15 ms (assumed), the underflow and lane-loss thresholds of the alarm service, and the reset_n low time (the device data sheet's PLL reset pulse width) | The data sheet's figures were not found in the documentation available; the thresholds are choices of the host, given as such in doc/operation.rst |
| The operation scenario tests most documented waits only where the device takes longer than two frames (sections 3.2, 4.3, 4.5, 4.8 and 5.1 to 5.5); it causes a cell beyond the credit and an interleaver underflow by forces, reads ALARMS rather than the alarm_n pin, runs with 8.25 us frames only, and CI runs sections 2.1 to 2.4, 3.1 and 4.2 of it | Most polls hold at their first reply; the mapper cannot place a cell beyond the credit on demand and no outside event causes an underflow; the whole document takes about 600 s of simulation, so it runs in the release set |
| The all-lanes client reset case of tests/client catches planted-fault row 27 only with the stop placed four words after the first word boundary; the bound of specification section 5.3 counts from the lane samples (the IDDRX2F gearing is not counted) and assumes all 16 lanes within the three-word deskew range | At the first stop every channel's own lane departure flushes it first; the later stop lets the reset cut channel 0's own request, and `+reset_decides` makes the run fail if it stops doing so |
| Planted-fault row 38 (the slot compare reading bit 16 of a 16-bit difference) is caught because Verilator gives the out-of-range bit no fixed value | Another simulator could give the row a different outcome; the other three restart-rule rows are caught by named checks |
| The restart rule is placed in its windows at the top level by CONTROL core and line resets only; a PLL losing lock is not placed there, and no top-level restart lands within the compare's either-outcome window (5 slots before to 12 after slot 1024k + c + 990), which only the compare's model tests reach; the framer bench models the line with a fixed lead | The loss-of-lock stop (up to 7.5 slots after the core reset) is derived in specification section 4.3, not simulated; placing a restart within a few slots of the limit needs the SPI select timed to a line cycle |
| The Murphi rate model holds three headers in flight, against four or five on the device, and no longer models REFUSED and status bit 2; a change dropped by a first restart escapes its announce-again check if a second restart comes before block 0 reaches the far end | With the queue and every field of the old model it took 30.1 M states and 388 s, over the 300 s limit of a check; the t check still applies to every block 0 (runs/murphi.md) |
| A request for the current t whose countdown 0 header is built within the rule's window is announced again after a restart, so the channel shows BUSY and refuses requests for four more blocks | The rule undoes the last change whatever its t; such a change runs the countdown and changes nothing (specification section 4.3) |
| A lane that leaves Aligned in the client cycle in which a client reset from CONTROL or a clock loss asserts is neither counted nor alarmed | The reset clears the lane's loss request in that cycle, and the alarm follows the counted departure; a reset started by the all-lanes event comes four or more client cycles after the last step, through the lane state copy, the aligned register, the departure mark and the all-lanes flag (tests/client checks it and measures 4 and 9) |
| The lanes scenario makes every all-lanes loss between cells with all 16 lanes leaving in one client cycle (spread 0); spreads of 1 to 7 cycles, and losses spread over the 768-cycle window, are not made at the top level. Its two losses inside cells spread over 112 and 24 client cycles | Every testbench lane centres its taps in the same eye and takes the same slip offset; other spreads would need lanes sampled in different eyes or staggered noise starts. tests/client makes the all-lanes loss with the link's own lane timing and checks that every loss step comes before the client reset |
| The held-low lane break can still frame a cell in its first two words, about 3.5% of the time each, which none of the runs met | For its first 43 bits the lane descrambles to its own earlier line bits (specification section 13.5 says so); the lane then still leaves Aligned within the break |
| The lane bench's single-lane loss uses a copy of the client link's rule that sends a channel's other lanes to Calibrate | The lane bench holds one channel without the client link; the rule itself is exercised by the lane_loss runs of the client link bench and by the top-level lane breaks |
| The overflow runs of the client link bench tell the overflow's flush from another only through CELL_ERRORS staying unchanged, and they make one overflow from a full FIFO on a held framer | An overflow that no longer flushes is still caught, because the cut cell that follows is a cell error; an overflow while the FIFO drains was not made |
| nextpnr's static placer does not always take the same first step for the same netlist, seed and command: seed 7 of the release 2.5 run started with an initial density penalty of 0.053095 and reached client_word 130.31 MHz, where run 27 and six repeats of the same command started with 0.000045, and the one repeat run to the end reached 180.57 MHz as run 27 did | The cause inside the placer was not found; that release run, which needs the committed seed and one other, passed with seeds 6, 8 and 9 and was not repeated; all four seeds of the release 2.6 run started at 0.000045, and a single seed's figure can therefore differ from its record on a rerun (runs/release.md) |
| The overflows scenario runs in the release list only; CI checks the alarm events at saturated counts through the client benches' counted-event outputs, not through ALARMS | The scenario takes about 640 s of simulation (12 ms of device time), which would add about 6.7 minutes to the top-level check. Its overrun cells go 11.4 us after the credit runs out (the host's five SPI frames take longer than the mapper's refill), and the saturated counts are reached by a forced write, because 65,535 events cannot be simulated |
| The checker proof gives no counterexample at WIDTH 16 within its 900 s limit for the two planted copies, so its planted mode searches WIDTH 16 with abc bmc3 to depth 32 with PATTERN, INVERT, RESTART and ENABLE fixed and a word every cycle; the planted mode is not part of CI | abc pdr does not converge on a bad 16-bit copy; a checker wrong only at WIDTH 16 would fail the proof by its time-out, without a trace (runs/planted_faults.md) |
| Three behaviours of the sequence checkers, unchanged since release 2.1 and now proved equal to release 2.5, are not spelled out in the interface specification: the lock is judged on whole words (64 to 64 + WIDTH - 1 correct bits); LOCK_LOST can still rise two cycles after ENABLE is cleared or PATTERN written, when the window that ended two cycles before held 16 errors; and the two words between a window's end and the registered loss are neither searched nor counted | Found by reading the checker against the specification and by a bounded search; the colliding-requests table (interface specification, section 5) says a cleared ENABLE sets no LOCK_LOST and that it is set only when a lock ends on errors, which this case is by data order |
