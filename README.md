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
| doc/specification.rst | Formats, code, framer, flush, interleaver, clocks, resets, sizes and margins |
| doc/interface.rst | SPI frame, register map, colliding requests |
| doc/pin_plan.rst | Pin and bank plan (constraints/mortarboard.lpf) |
| doc/clocking.rst | Clock and reset plan, generated crossing list with bounds |
| doc/floorplan.rst | Regions, pinned interleaver RAMs, I/O and clock sites |
| doc/io_budget.rst | Timing budget of every external interface |
| doc/design_review.rst | Review findings and the test or run covering each |
| runs/ | Records of the runs that decided something |

## Build and test

The test command that CI runs (`.ci/run`) is

    make -k -j4 test

It lints the RTL (Verilator and a Yosys read of every file), runs the model
and tool tests (pytest), the unit testbenches, the clock-crossing check, the
self-checking top-level testbench against the reference model, synthesis of
the whole design with `synth_ecp5`, nextpnr packing onto the device with the
pin plan, and the planted-fault checks. Each check writes
`build/results/NAME.status`, and `scripts/summary.py` prints one line per check
and `checks: N passed, N failed`. A check that cannot run fails.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi models of the credit/flush protocol and the rate-change pipeline (rumur) |
| `make pnr` | Full place and route on the committed seed (`syn/seed`), bitstream, figures |
| `make pnr-seeds` | The committed seed and the next three, side by side |
| `make xcheck` | Four-state Icarus run of the top level after reset |
| `make release` | Every release check from a clean clone: CI with its installs, Murphi, release scenario, coverage, gate-level smoke, four-state run, four seeds with crossing delays and hold, verdict |

Tools: Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog, Python 3 with NumPy and pytest, rumur. Results that take long go to
`build/`, which may be a link to a folder outside the checkout; each stage is
redone when the content of its inputs changes.

## Status

Release 2.0 is met. It adds t = 5 (rate 206/256) to every encoder and to the
header. Its release run, made with `scripts/release.sh` from a clean clone of
"Runs 11 and 12, the rate5 scenario record, README for t = 5" (e46c6a8),
passed every check: CI, the Murphi models, the release scenario set with the
rate5 scenario, line coverage, the gate-level smoke test, the four-state run,
and place and route with every clock met and hold and crossing delays clean
on the committed seed 6 and on seeds 7, 8 and 9 (runs/release.md). The
commits after e46c6a8 change only documents and run records.

Release 1.0 (t = 2 to 4) was met at "Run 10: pipelined test pages close on
seeds 6 and 7; committed seed 6" (e9b4503), whose release run is also in
runs/release.md. Figures below name the run and commit they come from.

### Met

| Target | Figure | Record |
|---|---|---|
| Bit-exact reference model and far-end decoder, with the test patterns | 232 model tests pass; D = 130 corrects a 256 UI all-lane burst at t = 2 and 3 and a 512 UI one at t = 4 and 5 | runs/model_ber.md, CI |
| Full-size RTL of every unit, the test unit included, each with its testbench | 15 CI checks pass from a clean clone of f8cb9af with an empty HOME in 18 min 45 s (machine shared with the release run's coverage) | runs/release.md |
| Top-level testbench against the model | ci, restart, prbs and rate5 scenarios, 355 checks, line compared lane by lane and every word seen whole decoded as a codeword, through rate changes, a client clock stop, core resets, a PLL losing lock and every test mode | runs/top_sim.md |
| t = 5 in every encoder and in the header | encoder bench through 2->5->3->5->4->5->2; at the top level changes to and from 5 in every direction on different channels at once, each straddle decoded valid at the far end, sustained 1.915 Gb/s a channel at t = 5 with no idle rows | runs/top_sim.md |
| t = 5 within a tenth of the encoder and framer | out of context: encoder +3.8% LUTs, +0.8% FFs; framer -1.6% LUTs, FFs unchanged; RAMs unchanged | runs/t5_size.md |
| Rate state kept across restarts, PLL unlock and restart alarms | restart scenario: headers after a 10 us loss of the line reference show each channel's t, and a change in progress is announced again from block 0 | runs/top_sim.md |
| Test unit: exactly N errors for N injections, no lock without a pattern | every checker and generator at the top level; tests/prbs for the lock and loss rules | runs/top_sim.md |
| Every clock met on the committed seed and on another, hold too, all four reported | release run of e46c6a8: seeds 6 (committed), 7, 8 and 9 meet every clock with hold and crossing delays clean, client_word 156.62 MHz and core 104.60 MHz on seed 6 | runs/release.md |
| Release scenario set, line coverage, gate-level smoke, four-state run | release run of e46c6a8: 400 checks pass; 92.7% of RTL lines; 12 gate-level checks pass; 1,955 control signals known after reset | runs/release.md |
| Full-length run at the stated rate | release run of e46c6a8: 24 superblocks at t = 5, 1.9148 Gb/s a channel against 1.9143 Gb/s, no idle rows | runs/release.md |
| Murphi models of the credit/flush protocol and the rate-change pipeline with restarts | no error; every cleared rule gives its counterexample | runs/murphi.md |
| Every port has its pin and I/O standard | 43 ports checked against the device database | doc/pin_plan.rst |
| Every clock crossing listed and synchronized | 84 crossing groups, none unsynchronized | doc/clocking.rst |
| Interleaver bank RAMs where the floorplan puts them | 24 of 24 on their sites on every routed seed, checked by the place-and-route report | doc/floorplan.rst |
| Bitstream packs | ecppack on every routed seed | runs/pnr.md |

### Open

No target of the two releases is open. The known issues below list what
falls short of a margin or was left as it is.

## Known issues

| Issue | Reason |
|---|---|
| The line_word clock keeps 1 to 17% of margin across seeds, and seed 5 of the release 2.0 netlist misses it at 145.88 MHz (run 13) | The line side's Gray decode of the interleaver writer's count maps to a chain of nine LUTs, although each bit is written as the parity of the bits above it |
| The core clock keeps little margin on some seeds (85.40 to 109.55 MHz across runs 11 to 13, a miss on seed 8 of run 12) | An encoder's ready crosses the device into the framer's step and through the ingress gearbox, eleven LUT levels; not restructured |
| Out-of-context client (169.5 MHz with the test unit) and line (163-168 MHz) clocks miss the 200 MHz target that leaves a third of margin | Routing makes up 70 to 80% of the critical paths; the bank RAMs have no output register |
| The test unit uses about 6,000 LUTs against the 2,500 estimated (client side about 3,500, framer and line about 2,300) | Sixteen lane checkers, four 16-bit payload checkers and 32-bit saturating counts per checker; the estimate was exceeded and not traded against the specification |
| A management reset restarts the core and the line, while the specification says other domains keep running | The line start sequencer runs on the management reset |
| If a domain reset asserts just after the domain has answered an access, the host can get a normal reply carrying reset data instead of FE | The register crossing judges the reset only before the answer |
| A client clock gap shorter than the 1 us detector, placed mid-cell, can corrupt up to one bit per lane without an alarm | Cells carry no data check, and the DELAYF holds one sample across the gap |
| nextpnr reports no hold slack, and on seed 7 of the 4f18ac9 netlist and seed 9 of the release 1.0 netlist the SDF check found four violations of 37 ps at the write address of a distributed RAM of the client error counts (none on the release 2.0 seeds) | Hold is bounded from the routed SDF by scripts/hold_check.py with an assumed 300 ps clock skew; the write address comes straight from a flop in the next slice |
| The HSIO figures of the I/O budget are assumed | The data sheet's External Switching Characteristics table was not found in the documentation available; doc/io_budget.rst marks each figure with its source |
| The payload checkers need cell words at least 8 client cycles apart, which the write spacing meets with no margin | Asserted in simulation only |
| A lane-test flush asked for while another flush is requested but not retired is merged with it, so FLUSH_COUNT rises by one | Both use the one flush request of the channel |
| A lane enabled for test while its channel is already in test and not aligned stays in Calibrate until the test ends | Rule 2 is suspended during a channel test, so the mapper sends no training |
| Exact-cycle register collisions (CLEAR with an error, LOCK_LOST set and cleared, two INJECTs) are tested in the unit testbenches only | The top-level SPI host cannot place an access on a given cycle of the client domain |
| The drain fix for the ingress gearbox (a flush at t = 2 that could not read its cell's last word) was shown with 200 flushes in a scratch testbench that is not in the repository | tests/client and tests/top cover flushes at every t but not 200 in a row |
| The testbench mapper drops its credit state on a missed alignment word, against mapper rule 3 | Model simplification; the RTL follows the rule |
| Nine of the twenty-one planted faults drawn are equivalent, and row 9's line was rewritten, so it no longer applies | The constant operator often hits declaration widths, and three of the six t = 5 draws widened tables past their last index read; each row keeps its reason |
| The far-end codeword check cannot see a block coded with a larger t than its header names, because g_2 divides g_3, g_3 divides g_4 and g_4 divides g_5; the encoder bench's own codeword check has the same blind spot | Such a block is found only by the bit-exact comparisons (tests/model shows it for a late descriptor at 5 -> 4 and 5 -> 2) |
| The line compare does not check header status bit 2 against the requests made | Only the rate5 scenario's own header check covers the refused bit |
| The framer alone keeps about 7% of margin out of context at 120 MHz (131.35 MHz with t = 5), less than the third asked for | Its row sequencer's step ANDs the four channels' readiness into the next row's decision, eight LUT levels |
