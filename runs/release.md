# Release checks

## Release 2.6: release run of 54c6445

`make release` (scripts/release.sh) was run once end to end from a clean
clone of "Merge branch 'wt-alarmtop' ..." (54c6445e), with an empty HOME,
the installs of `.ci/run` and the committed seed 6. Its RTL is that of
4796954: the netlist has the SHA-1 of run 28's release netlist
(12d4948b...), and seeds 6 to 9 reproduced run 28's figures to the digit,
every seed starting from the same initial density penalty (0.000045). It
took 3,743 s (62 min 23 s), and every verdict item passed.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j11 test`) | 15 passed, 0 failed (349 model and tool tests; top level 923 checks; planted faults 28 rows caught; the prbs check with the checker proof) | planted faults 776 s, top level 615 s, synthesis 350 s, management unit 331 s, client unit 224 s, prbs 110 s |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 6,686,860 states); all ten cleared rules give their counterexample | 271 s |
| Release scenario set (release, restart, cutoff, prbs, rate5, resets, gaps, lanes, overflows, latency and the whole operating manual, from a random start state) | 2,004 passed, 0 failed (CHECK lines: release 97, restart 62, cutoff 37, prbs 92, rate5 145, resets 179, gaps 62, lanes 134, overflows 821, latency 56, operation 289); the eleven line compares pass with no mismatched bit, and the planted bit is caught | 859 s (scenarios 711 s) |
| Line coverage, ci and release sets merged | 93.3% of RTL lines (2,266 of 2,428) | 1,620 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 410 s |
| Four-state run after reset (Icarus) | 2,133 passed, 0 failed (5 outputs, 2,128 control signals, 11 primitive instances skipped) | 246 s |
| Place and route, seeds 6 to 9, with pack, USERCODE, crossing delays and hold | all four meet every clock with the 5% bar; every bitstream read back with USERCODE 0x00020600; the twelve routed crossing pairs within bounds on all four; hold clean on all four (68,262 checks, worst slack 59 ps) | 714 to 1,108 s |
| Verdict (`scripts/release_verdict.py`, with the 5% bar) | 8 of 8 passed: the committed seed 6 and at least one of seeds 7 to 9 meet every clock, and all four are reported | 3,743 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management); the bar is 157.5, 94.5 and 52.5.

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| 6 (committed) | 173.70 (+15.8%) | 111.68 (+24.1%) | 174.79 (+16.5%) | 156.25 |
| 7 | 175.65 (+17.1%) | 120.53 (+33.9%) | 181.52 (+21.0%) | 143.97 |
| 8 | 173.79 (+15.9%) | 119.40 (+32.7%) | 179.37 (+19.6%) | 145.43 |
| 9 | 171.61 (+14.4%) | 121.97 (+35.5%) | 171.09 (+14.1%) | 139.06 |

The overflows scenario is new in the release set. Its 260 overflows of
channel 2 each set FIFO_OVERFLOW, the last as the first:

    CHECK overflow_260_alarm  PASS at 11016612 ns cell sent 11.4 us after the credit ran out, ALARMS 008 16.5 us after the cell, poll of 26 us held
    CHECK overflow_260_counts PASS at 11016612 ns FLUSH_COUNT 260 then 261, CELL_ERRORS 0 then 0, 0 FIFO writes after the cell before the new epoch, epoch 4 then 5 with credit 32 used

It takes 12 ms of device time and ran beside the other scenarios, so the
release set took 368 s longer than in release 2.5. Coverage counts 8 more
RTL lines than in release 2.5, from the window sum of the sequence checker.

## Release 2.5: release run of 128b2f3

`make release` (scripts/release.sh) was run once end to end from a clean
clone of "Records: closure run 27 of fbd728e ..." (128b2f3b), with an empty
HOME, the installs of `.ci/run` and the committed seed 6. Its RTL is that of
fbd728e: the netlist has the SHA-1 of run 27's release netlist
(42441ad4...). It took 2,938 s (48 min 58 s), and every verdict item passed.
Seeds 6, 8 and 9 reproduced run 27's figures to the digit. Seed 7 did not.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j11 test`) | 15 passed, 0 failed (349 model and tool tests; top level 923 checks with the lanes scenario; planted faults 28 rows caught, rows 40 to 42 among them) | planted faults 822 s, top level 643 s, synthesis 459 s, management unit 378 s |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 6,686,860 states); all ten cleared rules give their counterexample | 276 s |
| Release scenario set (release, restart, cutoff, prbs, rate5, resets, gaps, lanes, latency and the whole operating manual, from a random start state) | 1,181 passed, 0 failed (CHECK lines: release 97, restart 62, cutoff 37, prbs 92, rate5 145, resets 179, gaps 62, lanes 134, latency 56, operation 289); the ten line compares pass with no mismatched bit, and the planted bit is caught | 491 s |
| Line coverage, ci and release sets merged | 93.3% of RTL lines (2,258 of 2,420) | 1,023 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 395 s |
| Four-state run after reset (Icarus) | 2,133 passed, 0 failed (5 outputs, 2,128 control signals, 11 primitive instances skipped) | 218 s |
| Place and route, seeds 6 to 9, with pack, USERCODE, crossing delays and hold | seeds 6, 8 and 9 meet every clock with the 5% bar; seed 7 fails client_word at 130.31 MHz (below); every bitstream read back with USERCODE 0x00020500; the twelve routed crossing pairs within bounds on all four; hold clean on all four (68,618 checks, worst slack 59 ps) | 869 to 1,011 s |
| Verdict (`scripts/release_verdict.py`, with the 5% bar) | 8 of 8 passed: the committed seed 6 and at least one of seeds 7 to 9 meet every clock, and all four are reported | 2,938 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management); the bar is 157.5, 94.5 and 52.5.

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| 6 (committed) | 166.03 (+10.7%) | 115.89 (+28.8%) | 184.54 (+23.0%) | 145.35 |
| 7 | **130.31 (-13.1%)** | 114.43 (+27.1%) | 173.01 (+15.3%) | 145.62 |
| 8 | 173.76 (+15.8%) | 116.85 (+29.8%) | 173.16 (+15.4%) | 146.37 |
| 9 | 172.21 (+14.8%) | 118.96 (+32.2%) | 184.84 (+23.2%) | 143.23 |

Seed 7 of the same netlist reached 180.57 MHz in run 27. The two nextpnr
logs are the same up to line 175, where the static placer's first step
differs:

    release run:  Info: initial density penalty: 0.053095
    run 27:       Info: initial density penalty: 0.000045

The release run's placement then converged early with 20% more wire (HPWL
after legalisation 438,215 against 366,336), and client_word fell to 130.31
MHz. The same command run six times more on the release run's netlist, three
times under `env -i` with the release run's empty HOME and three times
under the full environment, all beside other work, gave 0.000045 each time,
and the one run left to finish reached 180.57 MHz again, to the digit. The
placer's start is therefore not a function of its inputs alone, and the
release run met one such start in eight runs of the seed. The release run
was not repeated (README known issues).

The rate5 scenario of the release set again ran 24 superblocks at t = 5: 767
cells a channel in 820.4 us (1.9148 Gb/s against 1.9143 Gb/s), no idle row.
Against release 2.4 the release set gains the lanes scenario (134 CHECK
lines, its compare and simulation verdicts), and coverage counts 7 fewer RTL
lines, because the count compares of the alarm events gave way to the
counter steps.

## Release 2.4: release run of 3c67fbd

`make release` (scripts/release.sh) was run once end to end from a clean
clone of "Merge branch 'wt-toptest'" (3c67fbd9), with an empty HOME, the
installs of `.ci/run` and the committed seed 6. Its RTL is that of 632cd36:
the netlist has the SHA-1 of run 26's release netlist (eb126361...), and
seeds 6 to 9 reproduced run 26's figures to the digit. It took 2,593 s
(43 min 13 s), and every verdict item passed.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j11 test`) | 15 passed, 0 failed (349 model and tool tests; top level 787 checks with the cutoff scenario; planted faults 25 rows caught, rows 27 and 36 to 39 among them) | planted faults 558 s, top level 540 s, synthesis 400 s, management unit 306 s |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 6,686,860 states with the line queue); all ten cleared rules give their counterexample, RESTART_UNDOES_CHANGE with "restart changes t unannounced" | 248 s |
| Release scenario set (release, restart, cutoff, prbs, rate5, resets, gaps, latency and the whole operating manual, from a random start state) | 1,045 passed, 0 failed (CHECK lines: release 97, restart 62, cutoff 37, prbs 92, rate5 145, resets 179, gaps 62, latency 56, operation 289); the nine line compares pass with no mismatched bit, and the planted bit is caught | 462 s |
| Line coverage, ci and release sets merged | 93.2% of RTL lines (2,263 of 2,427) | 1,036 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 401 s |
| Four-state run after reset (Icarus) | 2,132 passed, 0 failed (5 outputs, 2,127 control signals, 11 primitive instances skipped) | 212 s |
| Place and route, seeds 6 to 9, with pack, USERCODE, crossing delays and hold | every clock met with the 5% bar on all four seeds; every bitstream read back with USERCODE 0x00020400; the twelve routed crossing pairs within bounds; hold clean (69,146 checks, worst slack 59 ps, 17 ps on seed 6) | 737 to 954 s |
| Verdict (`scripts/release_verdict.py`, with the 5% bar) | 8 of 8 passed | 2,593 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management); the bar is 157.5, 94.5 and 52.5. Seeds 4 and
5 of the same netlist and the variant's six seeds are in runs/pnr.md, run 26.

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| 6 (committed) | 171.56 (+14.4%) | 117.76 (+30.8%) | 183.65 (+22.4%) | 148.88 |
| 7 | 173.67 (+15.8%) | 117.91 (+31.0%) | 186.36 (+24.2%) | 148.30 |
| 8 | 168.12 (+12.1%) | 108.64 (+20.7%) | 179.28 (+19.5%) | 138.68 |
| 9 | 173.76 (+15.8%) | 113.29 (+25.9%) | 175.04 (+16.7%) | 135.01 |

The rate5 scenario of the release set again ran 24 superblocks at t = 5: 767
cells a channel in 820.4 us (1.9148 Gb/s against 1.9143 Gb/s), no idle row.
Against release 2.3 the release set gains the cutoff scenario (37 CHECK
lines, its compare and simulation verdicts), and coverage counts 27 more RTL
lines, those of the restart rule among them.

## Release 2.3: release run of da86160

`make release` (scripts/release.sh) was run once end to end from a clean
clone of "Client test registers: the check that no command reaches them in
reset starts ..." (da86160e), with an empty HOME, the installs of `.ci/run`
and the committed seed 6. Its netlist has the SHA-1 of run 25's release
netlist (cd19fbb0...), the change from 661f89a being a simulation check, and
seeds 6 to 9 reproduced run 25's figures to the digit. It took 2,874 s
(47 min 54 s), and every verdict item passed.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j11 test`, the cores that four place-and-route jobs leave) | 15 passed, 0 failed (top level 748 checks, planted faults 20 rows caught, rows 29, 30 and 32 to 35 among them) | planted faults 570 s, top level 550 s, synthesis 443 s, management unit 323 s |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 1,201,770 states); all nine cleared rules give their counterexample | 232 s |
| Release scenario set (release, restart, prbs, rate5, resets, gaps, latency and the whole operating manual, from a random start state) | 1,006 passed, 0 failed (release 97, restart 62, prbs 92, rate5 145, resets 179, gaps 62, latency 56, operation 289 with all 282 steps); the eight line compares pass with no mismatched bit, and the planted bit is caught | 550 s |
| Line coverage, ci and release sets merged | 93.2% of RTL lines (2,236 of 2,400); the ci set passed its 748 checks and the release set its 1,006 under coverage | 1,148 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 448 s |
| Four-state run after reset (Icarus) | 2,132 passed, 0 failed (5 outputs, 2,127 control signals; 11 primitive instances skipped, named under release 2.1 below) | 232 s |
| Place and route, seeds 6 to 9, with pack, USERCODE, crossing delays and hold | every clock met with the 5% bar on all four seeds; every bitstream read back with USERCODE 0x00020300; the twelve routed crossing pairs within bounds on all four; hold clean on all four (68,994 checks, worst slack 59 ps) | 811 to 1,241 s |
| Verdict (`scripts/release_verdict.py`, with the 5% bar) | 8 of 8 passed | 2,874 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management); the bar is 157.5, 94.5 and 52.5. Seeds 4 and
5 of the same netlist (run 25) reach client_word 175.13 and 179.66, core
111.21 and 117.62, line_word 181.23 and 184.47 MHz, hold clean and crossings
within bounds, and the variant netlist meets the bar on all six seeds
(runs/pnr.md, run 25).

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| 6 (committed) | 179.05 (+19.4%) | 114.55 (+27.3%) | 181.75 (+21.2%) | 144.15 |
| 7 | 179.53 (+19.7%) | 118.55 (+31.7%) | 181.00 (+20.7%) | 142.57 |
| 8 | 174.76 (+16.5%) | 108.19 (+20.2%) | 182.25 (+21.5%) | 145.62 |
| 9 | 174.86 (+16.6%) | 119.65 (+32.9%) | 181.29 (+20.9%) | 140.90 |

The rate5 scenario of the release set ran 24 superblocks at t = 5 with the
mapper loaded: every channel sent 767 cells in 820.4 us (1.9148 Gb/s against
the 1.9143 Gb/s of the specification) with no idle row. Against release 2.2,
the release set has 18 more checks (the LINE_RUNNING checks, 6 in the
resets scenario and 12 in the operation scenario) and the four-state run 59
more control signals, from the flops that this release added.

## Release 2.3, first attempt: release run of 24d09a1 (stopped)

`make release` from a clean clone of "Records: run 24 ..." (24d09a1), with
an empty HOME. The netlist had the SHA-1 of run 25's release netlist
(cd19fbb0...), and seeds 6 to 9 reproduced run 25's figures to the digit.
The release scenario set failed, so the run was stopped during the crossing
and hold checks of seed 8, before the verdict, after 47 min.

| Check | Result |
|---|---|
| CI checks | 15 passed, 0 failed (planted faults 556 s, top level 549 s, synthesis 469 s) |
| Murphi models | pass (236 s) |
| Release scenario set | 998 passed, 8 failed: the assertion check of each of the eight scenarios, all on one simulation error at 2.9 ns, `client_test_registers: command while the registers are in reset`; every line compare passed |
| Line coverage | 93.2% (2,233 of 2,397 lines); the release set under coverage failed for the same reason |
| Gate-level smoke | 12 passed, 0 failed (466 s) |
| Four-state run | 2,131 passed, 0 failed (210 s) |
| Place and route, seeds 6 to 9 | all four routed and packed; crossings and hold of seeds 6 and 7 passed before the stop |

The release scenarios start from a random state, and the check's
command_valid came up 1 while the reset copies start at 1, before any edge
had seen the device reset. The check now starts after that edge (da86160,
simulation only; runs/planted_faults.md shows it still firing on reset
copies released late). The run below was made on the tree with that change.

## Release 2.2: release run of 60ee789

`scripts/release.sh` was run once end to end from a clean clone of "Merge
branch 'wt-opscen'" (60ee7890d6b537b7f58737f9e97f4ebea48494db), with an
empty HOME, the installs of `.ci/run` and the committed seed 6. Its RTL is
that of run 21 of runs/pnr.md: the synthesized netlist has the same SHA-1
(4d25fc1e...) as the netlist that run 21 routed on seeds 4 to 9, and seeds 6
to 9 reproduced run 21's figures to the digit. It took 4,658 s, and every
verdict item passed.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j4 test`) | 15 passed, 0 failed (top level 741 checks, planted faults 16 active rows caught, rows 29 to 31 among them) | synth 738 s, planted faults 772 s, top level 1,010 s, on a machine shared with four place-and-route jobs |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 1,201,770 states); all nine cleared rules give their counterexample | 280 s |
| Release scenario set (release, restart, prbs, rate5, resets, gaps, latency and the whole operating manual from a random start state) | 988 passed, 0 failed; the eight line compares pass; the operation scenario ran all 282 steps (277 checks) | 846 s |
| Line coverage, ci and release sets merged | 92.9% of RTL lines (2,138 of 2,301); the ci set passed its 741 checks and the release set its 988 under coverage | 1,757 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 699 s |
| Four-state run after reset (Icarus) | 2,073 passed, 0 failed (5 outputs, 2,068 control signals; 11 primitive instances skipped, named under release 2.1 below) | 462 s |
| Place and route, seeds 6 to 9, with pack, USERCODE, crossing delays and hold | every clock met with the 5% bar on all four seeds; every seed packed with its USERCODE read back; the twelve routed crossing pairs within bounds on all four; hold clean on all four | 1,545 to 2,001 s |
| Verdict (`scripts/release_verdict.py`, with the 5% bar) | 8 of 8 passed: the committed seed 6 and seeds 7 to 9 meet every check and the bar, each margin printed | 4,658 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management); the bar is 157.5, 94.5 and 52.5. Seeds 4 and
5 of the same netlist (run 21) reach client_word 164.64 and 169.46, core
116.36 and 114.21, line_word 186.25 and 181.69 MHz, with hold clean (67,951
checks, worst slack 59 ps) and crossings within bounds.

| Seed | client_word | core | line_word | management | Hold (67,951 checks) |
|---|---|---|---|---|---|
| 6 (committed) | 163.77 (+9.2%) | 115.86 (+28.7%) | 175.96 (+17.3%) | 143.53 | clean, worst slack 59 ps |
| 7 | 160.15 (+6.8%) | 115.86 (+28.7%) | 181.49 (+21.0%) | 149.54 | clean, worst slack 59 ps |
| 8 | 161.66 (+7.8%) | 118.50 (+31.7%) | 168.61 (+12.4%) | 143.37 | clean, worst slack 59 ps |
| 9 | 168.72 (+12.5%) | 116.60 (+29.6%) | 179.24 (+19.5%) | 147.97 | clean, worst slack 17 ps |

The rate5 scenario of the release set ran 24 superblocks at t = 5 with the
mapper loaded: every channel sent 767 cells in 820.4 us (1.9148 Gb/s against
the 1.9143 Gb/s of the specification) with no idle row, as in release 2.1.

Every bitstream was packed by scripts/pack_bitstream.sh, which read
USERCODE 0x00020200 back with ecpunpack. The same check fails on a bitstream
packed without a USERCODE (it reads 0x00000000) and on one packed with
another value; tests/pack shows both in every CI run.

A clean-clone CI run of 3006e18, the tree before the last run records,
passed 15 of 15 in 15 min 37 s on an otherwise idle machine (top level 849 s
with 741 checks, synthesis 812 s, planted faults 540 s, management unit
430 s, model and tool tests 201 s).

## Release 2.1: release run of f600a91

`scripts/release.sh` was run once end to end from a clean clone of "Client
test registers: the write is decoded into one-hot selects a cycle before the
per-block strobe flops; top-level scenarios get a 1,200 s limit"
(f600a91c32fe51145570310c229a075bebabfe24), with the installs of `.ci/run`
and the committed seed 6. Its RTL is that of run 20 of runs/pnr.md. Seeds
4 and 5 of the same netlist were routed beside it with their crossing and
hold checks (run 20). It took 5,953 s, and every
verdict item passed.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j4 test`) | 15 passed, 0 failed | synth 892 s, planted faults 1,018 s, top level 1,284 s (resets scenario 532 s), on a machine shared with six place-and-route jobs |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 1,201,770 states); all nine cleared rules give their counterexample | 342 s |
| Release scenario set (release, restart, prbs, rate5, resets and gaps from a random start state) | 650 passed, 0 failed; the six line compares pass | 2,039 s |
| Line coverage, ci and release sets merged | 92.8% of RTL lines (2,130 of 2,296); the ci set passed its 605 checks and the release set its 650 under coverage | 2,008 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 747 s |
| Four-state run after reset (Icarus) | 2,071 passed, 0 failed (5 outputs, 2,066 control signals) | 459 s |
| Place and route, seeds 6 to 9, with pack, crossing delays and hold | every clock met with the 5% bar on all four seeds; every seed packed; the twelve routed crossing pairs within bounds on all four; hold clean on all four | 1,573 to 2,259 s |
| Verdict (`scripts/release_verdict.py`) | 8 of 8 passed: the committed seed 6 and seeds 7 to 9 meet every check | 5,953 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management); the release bar is 157.5, 94.5 and 52.5.
Seeds 4 and 5 of the same netlist (run 20) reach client_word 177.78 and
159.41, core 118.40 and 118.12, line_word 186.05 and 185.01 MHz, with hold
clean (67,949 checks, worst slack 59 ps) and crossings within bounds.

| Seed | client_word | core | line_word | management | Hold (67,949 checks) |
|---|---|---|---|---|---|
| 6 (committed) | 160.21 | 117.40 | 182.35 | 141.32 | clean, worst slack 17 ps |
| 7 | 174.67 | 116.28 | 170.47 | 143.86 | clean, worst slack 59 ps |
| 8 | 163.91 | 120.98 | 181.85 | 155.01 | clean, worst slack 59 ps |
| 9 | 166.09 | 117.26 | 179.24 | 146.26 | clean, worst slack 17 ps |

The rate5 scenario of the release set ran 24 superblocks at t = 5 with the
mapper loaded: every channel sent 767 cells in 820.4 us (1.9148 Gb/s against
the 1.9143 Gb/s of the specification) with no idle row.

The four-state run checks the design's own signals and leaves out the
insides of the primitive models in sim/ecp5, whose state is that of the
behavioural models and not of the design. Its log reads `5 output and 2066
control signals, 11 primitive instances skipped`. The eleven instance names
are the three PLLs (core_pll, line_pll and management_pll, EHXPLLL), the
client edge clock bridge and synchronizer (edge_bridge, ECLKBRIDGECS, and
edge_sync, ECLKSYNCB), the word clock dividers of both edges (word_divider,
CLKDIVF), the client lane delays and captures of every lane (lane_delay,
DELAYF, and lane_capture, IDDRX2F), and the credit, line lane and forwarded
clock serializers (credit_serializer, lane_serializer and clock_serializer,
ODDRX2F). Their lock counters and shift registers start unknown in the
models. The nets that they drive into the design are judged by the same
rules as every other design signal.

Three release runs of earlier release 2.1 trees came before this one. The
run of e157052 (below) failed the four-state run, because Icarus could not
elaborate three constructs, and left seed 9 at client_word 155.21 MHz. The
run of 56ee20f passed CI (15 of 15), the release scenario set (650), the
gate-level smoke test (12) and the four-state run (2,069 signals), but seed
8 kept line_word at 155.45 MHz, under the bar, on the line test registers'
write decode (run 18); it was stopped in its coverage step. The run of
fd300b5 met every clock on seeds 6, 7 and 9 but seed 8 missed client_word at
149.86 MHz, and seeds 4 and 6 kept it under the bar, all on the client test
registers' write decode (run 19); its CI failed one check, the resets
scenario, which reached its 420 s limit with two out-of-context runs and two
more routes beside the release run's own load. That run was stopped in its
release scenario step.

Two CI runs were made after the release run, each from a clean clone with
an empty HOME (`.ci/run`) on an otherwise idle machine. The first, of
"Release 2.1 recorded as met at f600a91 ..." (1203a54, records only after
f600a91), passed 15 of 15 checks in 26 min 17 s, with the top-level check
(1,169 s) and synthesis (816 s) started only after several unit checks. The
Makefile now lists the longest checks first; the second run, of "make test
starts its longest checks first ..." (b02103e), passed 15 of 15
in 20 min 25 s, the top-level check taking 1,224 s, the planted faults
832 s, synthesis 726 s and the management unit 666 s.

The project's CI run of e6a50a0 (records only after b02103e) failed one check
of 15 after 1,363 s: the top-level Verilator build reached its 900 s time-out.
`ps` during a later clean-clone run showed the cause: the make that Verilator
starts for the C++ compile had no `-j`, because GNU make 4.4 puts a named
jobserver in MAKEFLAGS and Verilator then leaves `-j` to it, so every
Verilator build in every check shared the four slots of `make -j4 test`,
and the top-level build compiled one file at a time (745 s of the 1,224 s
run above). `scripts/run_check.sh` now clears MAKEFLAGS, MFLAGS and MAKELEVEL
before it starts a check, and the top-level build uses twelve compile jobs
with a 1,500 s guard. No check changed. A CI run from a clean clone of
"Checks no longer inherit make's jobserver ..." (20e2237) with an empty HOME
passed 15 of 15 in 15 min 40 s: top-level build 277 s and check 798 s,
synthesis 871 s (now the longest), planted faults 552 s, management unit
431 s.

## Release 2.1, first attempt: release run of e157052

`scripts/release.sh` was run once end to end from a clean clone of "Routed
crossing check: a pair crossed only by reset synchronizers is reported, not
failed" (e157052), with the installs of `.ci/run` and the committed seed 6.
Its RTL is that of run 16 of runs/pnr.md. The run had taken more than
3,400 s and was in its coverage step when this record was written, so it has
no verdict yet. The failed four-state run rules out a pass.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j4 test`) | 15 passed, 0 failed | synth 493 s, planted faults 878 s, top level 617 s |
| Murphi models | both complete with no error; every cleared rule gives its counterexample | 207 s |
| Release scenario set (release, restart, prbs, rate5, resets and gaps from a random start state) | 650 passed, 0 failed; the six line compares pass | 629 s |
| Line coverage, ci and release sets merged | the ci set passed its 605 checks under coverage; the release set was still running when this record was written, so no line figure is given | over 862 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed | 642 s |
| Four-state run after reset (Icarus) | failed: Icarus could not elaborate the RTL (unpacked array parameters in prbs_checker, a cast in framer_channel, a loop-variable index into a packed array in the top level's alarm events) | 1 s |
| Place and route, seeds 6 to 9, with pack, crossing delays and hold | every clock met on all four seeds; every seed packed; crossing delays of seeds 4 and 5 of the same netlist within bounds (the release run's own crossing and hold steps come after coverage); hold clean on seeds 4 and 5 (67,514 checks, worst slack 59 ps) | 875 to 1,538 s |
| Verdict (`scripts/release_verdict.py`) | not reached when this record was written | not reached |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management), are listed below with the release bar of 5%
above each clock. Seeds 4 and 5 of the same netlist are in run 16 of
runs/pnr.md; they meet the bar, with hold clean and crossings within bounds.

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| 6 (committed) | 163.11 | 116.77 | 184.03 | 146.01 |
| 7 | 168.32 | 119.98 | 184.84 | 140.45 |
| 8 | 169.03 | 118.06 | 180.73 | 140.88 |
| 9 | 155.21 (below the 157.5 MHz bar) | 116.47 | 182.48 | 140.08 |

The rate5 scenario of the release set ran 24 superblocks at t = 5 with the
mapper loaded: every channel sent 767 cells in 820.4 us (1.9148 Gb/s against
the 1.9143 Gb/s of the specification) with no idle row. The CI run inside
the release run is the first CI of the release 2.1 tree from a clean clone;
an earlier attempt on a scratch copy had filled the disk, because the
planted-fault script copied a build folder not named build into every mutant
(fixed in scripts/mutants.py).

A first release run of 2b1a799, the same RTL, passed CI 15 of 15 and met
every clock on seeds 6 to 8, but its routed crossing check failed the
oscillator to core and oscillator to line_word pairs as missing from the
crossing list. Those pairs hold only the line start sequencer's reset
requests, which the list marks as reset synchronizers, not timed, so the
check now prints them as not timed, and the run was stopped and made again
on e157052.

## Release 2.0: release run of e46c6a8

`scripts/release.sh` was run once end to end from a clean clone of "Runs 11
and 12, the rate5 scenario record, README for t = 5"
(e46c6a8c8f1174343b3023e1f55285c08de8dbd3), which builds t = 5 into every
encoder and the header, with the installs of `.ci/run` and the committed
seed 6. Its RTL is that of run 13 of runs/pnr.md. It took 3,197 s, and every
verdict item passed.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j4 test`) | 15 passed, 0 failed | synth 474 s, mutants 802 s, top 414 s |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 427,896 states); all nine cleared rules give their counterexample | 219 s |
| Release scenario set (release, restart, prbs and rate5 from a random start state) | 400 passed, 0 failed; the four line compares pass | 414 s |
| Line coverage, ci and release sets merged | 92.7% of RTL lines (1,927 of 2,078) | 1,036 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 451 s |
| Four-state run after reset (Icarus) | 1,955 passed, 0 failed (5 outputs, 1,950 control signals) | 259 s |
| Place and route, seeds 6 to 9, with pack, crossing delays and hold | every clock met on all four seeds; every seed packed; the ten crossing pairs within bounds; hold clean on all four | 743 to 1,017 s |
| Verdict (`scripts/release_verdict.py`) | 8 of 8 passed: the committed seed 6 and seeds 7 to 9 meet every check | 3,197 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management), are listed below. They reproduce run 13 of
runs/pnr.md to the last digit, and runs/placement_run13_seed6.png shows the
committed seed.

| Seed | client_word | core | line_word | management | Hold (61,362 checks) |
|---|---|---|---|---|---|
| 6 (committed) | 156.62 | 104.60 | 167.56 | 142.13 | clean, worst slack 17 ps |
| 7 | 164.31 | 109.55 | 151.86 | 151.47 | clean, worst slack 59 ps |
| 8 | 157.88 | 97.00 | 174.83 | 140.85 | clean, worst slack 59 ps |
| 9 | 159.90 | 101.68 | 162.21 | 155.30 | clean, worst slack 17 ps |

The rate5 scenario of the release set ran 24 superblocks at t = 5 with the
mapper loaded. Every channel sent 767 cells in 820.4 us (1.9148 Gb/s against
the 1.9143 Gb/s of the specification) with no idle row. Its line compare
covered 35,947,760 of 36,070,144 line bits (99.66%) with none mismatched,
found exactly the three injected payload errors, and decoded every word seen
whole, 33,757 or 33,758 a channel, as a codeword, with straddling words of
the changes 2->3, 2->5, 3->5, 4->5, 5->2, 5->3 and 5->4 among them.

A CI run of "Placement pictures of runs 11 to 13" (f8cb9af), which differs
from e46c6a8 only in run records, from a clean clone with an empty HOME
(`bash .ci/run`) passed 15 of 15 checks in 1,125 s, beside the release run's
coverage, gate-level and four-state steps. The planted-fault check took
837 s, synthesis 504 s and the top-level set 485 s.

## Release 1.0: release run of e9b4503

`scripts/release.sh` was run once end to end from a clean clone of "Run 10:
pipelined test pages close on seeds 6 and 7; committed seed 6"
(e9b45035f5d234722e5edf80bcefb04bc0721eb4), with the installs of `.ci/run`
and the committed seed 6. It took 3,431 s on a machine shared with six more
place-and-route runs and unit simulations, so the times are long. Every
verdict item passed.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j4 test`) | 15 passed, 0 failed | synth 468 s, mutants 811 s, top 420 s |
| Murphi models | both complete with no error (credit_flush 4,887,728 states, rate_change 427,896 states); all nine cleared rules give their counterexample | 243 s |
| Release scenario set (release, restart and prbs from a random start state) | 254 passed, 0 failed; the three line compares pass | 542 s |
| Line coverage, ci and release sets merged | 92.4% of RTL lines (1,917 of 2,074) | 1,054 s |
| Gate-level smoke on the synthesized netlist | 12 passed, 0 failed (28 headers, 104 cells compared) | 546 s |
| Four-state run after reset (Icarus) | 1,954 passed, 0 failed (5 outputs, 1,949 control signals) | 309 s |
| Place and route, seeds 6 to 9, with pack, crossing delays and hold | every clock met on all four seeds; every seed packed; crossing delays within bounds; hold clean on seeds 6 to 8, four violations of 37 ps on seed 9 | 983 to 1,143 s |
| Verdict (`scripts/release_verdict.py`) | 8 of 8 passed: the committed seed 6 and seeds 7 and 8 meet every check | 3,431 s in all |

The four seeds, in MHz against targets of 150 (client_word and line_word),
90 (core) and 50 (management), are listed below.

| Seed | client_word | core | line_word | management | Hold (61,078 checks) |
|---|---|---|---|---|---|
| 6 (committed) | 153.16 | 100.72 | 150.72 | 126.61 | clean, worst slack 59 ps |
| 7 | 157.13 | 103.35 | 162.84 | 145.71 | clean, worst slack 59 ps |
| 8 | 150.67 | 97.13 | 169.58 | 148.59 | clean, worst slack 59 ps |
| 9 | 157.26 | 104.06 | 152.53 | 137.10 | 4 violations, worst slack -37 ps |

Seeds 6 and 7 reproduce run 10 of runs/pnr.md to the last digit, and the
placement of seed 6 is byte for byte runs/placement_run10_seed6.png. The hold
violations of seed 9 are the same four as on seed 7 of the run below: the
write address of a distributed RAM of the client test registers' error
counts, driven straight from a flop (arrival 680 ps, required 717 ps with the
300 ps skew allowance that scripts/hold_check.py assumes). The line_word
margin of the committed seed is 0.5%.

## Release run of 4f18ac9 (failed)

`scripts/release.sh` was run once end to end from a clean clone of
"Interface: ERRORS read lag and one-cycle write latency of the test pages"
(4f18ac998d1007072c1dddf3a89cb67052eadfd0), with the installs of `.ci/run`.
It synthesized first, started the four place-and-route seeds in the
background and ran everything else beside them. The machine was shared with
two more seeds and a CI run from another clone, so the times are long.

| Check | Result | Time |
|---|---|---|
| CI checks (`make -k -j4 test`) | 15 passed, 0 failed | synth 544 s, mutants 783 s, top 393 s |
| Murphi models (`model/murphi/run.sh`) | both models complete with no error (credit_flush 4,887,728 states, rate_change 427,896 states); all eight cleared rules give their counterexample | 223 s |
| Release scenario set (`tests/top/run.sh ... release`: release, restart and prbs from random start state) | 254 passed, 0 failed; the three line compares pass | 402 s |
| Line coverage (`tests/coverage/run.sh ... release`) | 92.4% of RTL lines (1,899 of 2,056), ci and release sets merged | 1,073 s |
| Gate-level smoke on the synthesized netlist (`tests/gate/run.sh`) | 12 passed, 0 failed (28 headers, 104 cells compared) | 474 s |
| Four-state run after reset (`tests/xcheck/run.sh`, Icarus) | 1,954 passed, 0 failed (5 outputs, 1,949 control signals) | 308 s |
| Place and route, seeds 4 to 7, with pack, crossing delays and hold | client_word missed on all four seeds (142.23 to 146.86 MHz), line_word also on seed 7 (149.34 MHz); every seed packed; crossing delays within bounds on all four; hold clean on seeds 4 to 6, four violations of 37 ps on seed 7 | 813 to 1,175 s |
| Verdict (`scripts/release_verdict.py`) | 6 of 8 passed: every check except the committed seed and the other seeds | 3,240 s in all |

Release 1.0 is therefore not met on this commit. The hold violations of
seed 7 are at the write address of a distributed RAM of the client test
registers' error counts (arrival 680 ps, required 717 ps with the 300 ps skew
allowance that scripts/hold_check.py assumes). The place-and-route figures
and the cause are in runs/pnr.md (run 9). Seed 9, run beside the release
script on the same netlist, met every clock with hold and crossing delays
inside their bounds, which shows the margin is thin rather than absent.

A CI run of the same tree from a clean clone with an empty HOME
(`bash .ci/run`) passed 15 of 15 checks in 18 min 59 s, on the same shared
machine.

## CI of the pipelined tree

`bash .ci/run` from a clean clone of "Release run of 4f18ac9 recorded: every
check passes except place and route" (37a1dbb), which holds the pipelined
test pages of 23822e4, with an empty HOME: 15 passed, 0 failed in 18 min 3 s,
beside the four seeds of run 10. No release run was made on this tree.

## Earlier record

The previous release record ran its checks one by one on the tree of "Port
table in the interface specification; four-state run recorded" (98 release
checks, 93.7% line coverage, 1,530 signals known in the four-state run, 12
gate-level checks); those figures are superseded by the run above.
