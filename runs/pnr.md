# Full-size place and route

All runs use nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8
--placer static`) on constraints/mortarboard.lpf with the LPF clock
constraints only (client_clock 300 MHz, line_reference 150 MHz, oscillator
25 MHz; PLL and divider outputs derived by nextpnr), and no allow-fail or
allow-unconstrained option. Synthesis is Yosys 0.69 `synth_ecp5 -nowidelut`.

## Run 1: first pass through the whole path

Netlist from the tree of the top-level commit, with the client, framer and
line units as they stood before their own timing work. Seed 4, 847 s.

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 35,876 | 83,640 |
| TRELLIS_FF | 26,278 | 83,640 |
| DP16KD | 136 | 208 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 43 | 365 |

| Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|
| client_word | 75.12 | 150 |
| core | 69.30 | 90 |
| line_word | 72.85 | 150 |
| management | 141.36 | 50 |

The three failing paths were unpipelined arithmetic. The line path ran from
the writer-count Gray synchronizer through the decode and a subtraction into
the underflow flag, 15 logic levels. The core path ran from one encoder's
ready through the framer's common step into the ingress gearbox enables of
another channel, 14.4 ns with 10.1 ns of routing. The client path was the
DELAYF centre computation, 13.3 ns.

```
ERROR: Max frequency for clock   '$glbnet$line_word_clock': 72.85 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock        '$glbnet$core_clock': 69.30 MHz (FAIL at 90.01 MHz)
ERROR: Max frequency for clock '$glbnet$client_word_clock': 75.12 MHz (FAIL at 150.01 MHz)
```

Fixes that followed, each in its unit and each timed out of context: the
line control registers the decoded writer count twice, the encoder registers
its ready, the framer builds the CRC as balanced XOR trees, and the client
unit was reworked until its core side met 120 MHz (its client side reached
168 to 176 MHz against 200 MHz).

## Run 2: units after their own timing work

Netlist of the tree after the encoder, framer, interleaver and line units had
met their out-of-context targets, seeds 4 and 5 side by side (910 s and
949 s).

| Clock | Seed 4 (MHz) | Seed 5 (MHz) | Target (MHz) |
|---|---|---|---|
| client_word | 155.76 | 148.10 | 150 |
| core | 94.80 | 95.57 | 90 |
| line_word | 157.60 | 156.08 | 150 |
| management | 150.47 | 155.91 | 50 |

Seed 4 met every clock and seed 5 missed the client clock by 1.3%. Routing
made up 70 to 80% of every critical path. The client path on seed 5 ran from
the client reset register to a lane receiver 5.3 ns away, the line path on
seed 4 from the line reset to a lane serializer reset, and the core path from
the framer's common step to the gearbox enables of a far channel (10.5 ns,
8.7 ns of it routing).

Fixes that followed: every client lane and every line lane takes a registered
copy of its domain's reset, and the lane-loss alarm compares each lane in its
own register before the OR.

## Run 3: reset copies, then the bank floorplan

Netlist of the tree with the per-lane reset copies (34,642 TRELLIS_COMB,
27,439 TRELLIS_FF, 136 DP16KD), first on four seeds without a floorplan.

| Clock | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Target |
|---|---|---|---|---|---|
| client_word | 168.35 | 164.55 | 148.88 | 161.42 | 150 |
| core | 104.69 | 107.34 | 103.91 | 103.85 | 90 |
| line_word | 109.55 | 159.06 | 148.85 | 171.85 | 150 |
| management | 142.25 | 142.23 | 128.22 | 144.57 | 50 |
| Run time (s) | 1,785 | 947 | 1,171 | 737 | |

The reset copies lifted the core clock by 10 to 15% and seeds 5 and 7 met
every clock, but seed 4 put the RAM of interleaver bank 10 at the left end of
EBR row 46, 4.9 ns of route from its lane at the right edge:

```
Info:   clk-to-q  4.26  4.26 Source interleaver.g_bank[10].bank.memory.0.1.DOB3
Info:    routing  4.86  9.13 Net bank_read_data[92] (10,46) -> (122,45)
Info:      setup  0.00  9.13 Source line_lanes.g_lane[10].serializer.held_TRELLIS_FF_Q_6.M
```

The bank RAM has no output register, so its clock-to-out of 4.26 ns leaves
little for the route. The placer spread the banks over the whole of row 46
on every seed. A pre-place hook (syn/floorplan.py) now keeps the RAMs of
lanes 0 to 7 at x 78 to 126 of EBR rows 22 and 46, and those of lanes 8 to
15 at x 78 to 126 of rows 46 and 70. The same netlist with the floorplan:

| Clock | Seed 4 | Seed 6 | Target |
|---|---|---|---|
| client_word | 155.81 | 151.70 | 150 |
| core | 108.64 | 101.16 | 90 |
| line_word | 165.76 | 166.25 | 150 |
| management | 140.41 | 144.55 | 50 |
| Run time (s) | 696 | 728 | |

All 24 bank RAMs landed between x = 80 and x = 120, and both seeds met every
clock. The client clock is now the thinnest, at 1 to 4% above target on these
two seeds.

The routed-delay check of every crossing (`cdc_check.py routed`) and the hold
check on the SDF (`hold_check.py`) passed on seeds 5, 6 and 7 of the run
without floorplan: 10 crossing pairs within their bounds, 51,389 hold checks
with no violation and a worst slack of 59 ps against a 300 ps assumed clock
skew allowance.

## Run 4: final netlist before the underflow-counter change

Netlist of the tree at "CRC row table built from one pass of responses"
(34,832 TRELLIS_COMB, 27,439 TRELLIS_FF, 136 DP16KD, 3 EHXPLLL), with the bank
floorplan, four seeds side by side.

| Clock | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Target |
|---|---|---|---|---|---|
| client_word | 166.31 | 162.84 | 156.35 | 162.68 | 150 |
| core | 106.97 | 108.12 | 101.90 | 100.45 | 90 |
| line_word | 148.10 | 157.48 | 160.57 | 173.28 | 150 |
| management | 149.39 | 152.07 | 137.57 | 157.85 | 50 |
| Run time (s) | 728 | 693 | 728 | 753 | |

Seeds 5, 6 and 7 met every clock; the committed seed 4 missed the line clock
by 1.3%. Its path ran from the line control's slot phase through the lead
compare into the enable of the underflow counter, which the placer had drawn
to x = 35 near the management registers that read it:

```
Info:    routing  3.80  5.98 Net line_lanes.control.lead_reached_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[3] (107,32) -> (35,15)
Info:      setup  0.00  6.75 Source line_lanes.control.underflow_count_TRELLIS_FF_Q_15.CE
```

The counter now counts the registered underflow alarm a cycle later, so its
enable leaves a register next to it.

## Run 5: release netlist

Netlist of the tree at "Underflow counter fed from the registered alarm",
made by `make synth` in a clean clone, with the bank floorplan, four seeds
side by side. Seed 4 is the committed seed (syn/seed).

| Resource | Used | Of |
|---|---|---|
| TRELLIS_COMB | 34,833 | 83,640 |
| TRELLIS_FF | 27,439 | 83,640 |
| TRELLIS_RAMW | 144 | 10,455 |
| DP16KD | 136 | 208 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 43 | 365 |

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Target |
|---|---|---|---|---|---|
| client_word | 160.62 | 161.19 | 164.04 | 150.13 | 150 |
| core | 104.90 | 99.29 | 104.55 | 106.15 | 90 |
| line_word | 174.40 | 158.60 | 186.29 | 179.73 | 150 |
| management | 134.93 | 150.11 | 175.07 | 162.18 | 50 |
| Worst hold slack (ps) | 59 | 59 | 17 | 59 | 0 |
| Run time (s) | 594 | 616 | 585 | 633 | |

Every clock is met on all four seeds, and every routed seed was packed by
ecppack. Hold was checked on the SDF of each seed by `scripts/hold_check.py`
(51,437 checks, no violation, 300 ps clock skew allowance assumed), and the
crossing delays by `scripts/cdc_check.py routed` (10 clock pairs, all within
their bounds). The crossing figures of seed 4 follow.

```
From         To            Delay ns  Bound ns  Bound
client_word  core              1.59     22.22  2 destination periods
core         client_word       1.59     13.33  2 destination periods
core         line_word         1.02      6.67  shorter period (Gray)
line_word    core              0.96      6.67  shorter period (Gray)
management   client_word       7.72     13.33  2 destination periods
management   core              7.03     22.22  2 destination periods
management   line_word         5.43     13.33  2 destination periods
cdc routed: 10 pairs, 0 failures
```

```
Info: Max frequency for clock   '$glbnet$line_word_clock': 174.40 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock  '$glbnet$management_clock': 134.93 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock        '$glbnet$core_clock': 104.90 MHz (PASS at 90.01 MHz)
Info: Max frequency for clock '$glbnet$client_word_clock': 160.62 MHz (PASS at 150.01 MHz)
```

The worst slack per clock on seed 4 follows. Setup slack is the clock period
less the critical path (1 / Fmax); hold slack is from `hold_check.py`, which
reports the same worst case, 59 ps, in every clock tree (a flop feeding the
M input of a flop in the next slice).

| Clock | Setup slack (ns) | Hold slack (ps) | Hold checks |
|---|---|---|---|
| client_word | 0.44 | 59 | 16,868 |
| core | 1.58 | 59 | 31,408 |
| line_word | 0.93 | 59 | 1,567 |
| management | 12.59 | 59 | 1,594 |

The margins are 7% (client), 17% (core) and 16% (line) on seed 4, against the
third that an out-of-context run aims for. Seed 7 met the client clock by
0.1%, so the client clock remains the one to watch.

runs/placement_seed4.png shows the placement of seed 4, drawn by
`scripts/plot_placement.py` from the cell locations that the place-and-route
script dumps. Encoders 0 to 3 are red, orange, green and blue, the client
lanes and FIFOs purple, the framer brown, the interleaver teal, the line
lanes black and management grey; block RAMs are the larger squares on the
four EBR rows.

## Run 6: bank RAMs locked to their sites

The region constraint of the floorplan hook did not hold in run 5: on seeds
4, 6 and 7 one bank RAM sat at x = 73 of EBR row 46, outside its region,
because the placer's refinement swaps a cell onto an occupied site and only
checks the region of the cell it moves. The hook now binds each bank RAM to a
site (doc/floorplan.rst, section 5) and the place-and-route report fails when
one is elsewhere. Seed 4 on the netlist of run 5, 741 s:

| Clock | Run 5, regions (MHz) | Run 6, locked sites (MHz) | Target (MHz) |
|---|---|---|---|
| client_word | 160.62 | 166.83 | 150 |
| core | 104.90 | 105.98 | 90 |
| line_word | 174.40 | 171.97 | 150 |
| management | 134.93 | 159.69 | 50 |

All 24 bank RAMs were at their sites, hold showed no violation (worst 59 ps)
and the bitstream packed. The longest RAM-to-serializer route grew from 1.32
to 1.55 ns (lane 8), inside the 2.41 ns available.

## Run 7: first full run with the test unit

Netlist of the tree with the PRBS test unit and the rate state kept across
restarts, before its timing work. The logic grew from 34,833 to 40,902
TRELLIS_COMB and from 27,439 to 30,541 TRELLIS_FF, and the router had
176,830 arcs against 151,754. Seeds 6 and 7 routed; seeds 4 and 5 were still
routing after 25 minutes and were stopped.

| Clock (MHz) | Seed 6 | Seed 7 | Target |
|---|---|---|---|
| client_word | 129.90 | 125.71 | 150 |
| core | 95.35 | 98.73 | 90 |
| line_word | 175.96 | 162.76 | 150 |

On both seeds the client path ran from the register crossing's strobe,
placed mid-device at x = 65 to 68, 2.6 ns across to the client test registers
at x = 12 to 25, through four LUTs of page decode and into the clock enable
of the lane pattern registers and the lane checkers' restart:

```
Info:    routing  2.59  3.77 Net control.client_access_valid (68,21) -> (25,25)
Info:      setup  0.29  7.95 Source client.g_lane[15].test_checker.restart_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 6.37 ns routing
```

The client link now registers the test-page command next to the registers.

## Run 8: test-page command registered

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Target |
|---|---|---|---|---|---|
| client_word | 133.03 | 139.22 | 135.76 | 134.57 | 150 |
| core | 89.39 | 92.27 | 90.14 | 92.46 | 90 |
| line_word | 168.12 | 177.49 | 159.41 | 154.94 | 150 |
| management | 149.12 | 144.86 | 147.65 | 142.45 | 50 |
| Run time (s) | 954 | 869 | 877 | 903 | |

The client paths moved to the read side: from the registered address
through the page's read mux and the distributed RAM of the error counts into
the crossing's response register, seven LUT levels and 5.2 to 5.4 ns of
routing. The address is held for the whole access, so the crossing now takes
the response a cycle after the strobe and the client link registers the read
data as well.

The core path is the one of run 1 grown longer: an encoder's registered ready
crosses the device into the framer's common step and then through the ingress
gearbox (row word consumed, load, window fill) into the clock enable of a
window register, eleven LUT levels with 9.1 ns of routing. The gearbox window
grew from three to four chunks to fix a drain that could not read the last
word of its cell at t = 2, and the test-pending drain joined its condition.
This path was not changed before the release run, so the core clock keeps
0 to 3% of margin on this netlist (seed 4 misses it by 0.7%).

## Run 9: release netlist

Netlist of "Interface: ERRORS read lag and one-cycle write latency of the
test pages" (4f18ac9), synthesized by `scripts/release.sh` from a clean clone
(35,488 LUT4, 1,670 CCU2C, 176 DPR16X4, 31,476 FF, 136 DP16KD). Seeds 4 to 7
ran in the release script; seeds 8 and 9 were run beside it on the same
netlist with `scripts/pnr.sh`, to see how often the netlist closes.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Target |
|---|---|---|---|---|---|---|---|
| client_word | 143.20 | 142.23 | 142.49 | 146.86 | 147.15 | 159.13 | 150 |
| core | 99.35 | 101.92 | 105.67 | 107.61 | 99.41 | 98.38 | 90 |
| line_word | 169.41 | 174.34 | 153.00 | 149.34 | 173.76 | 174.76 | 150 |
| management | 148.59 | 148.85 | 139.26 | 137.93 | 147.36 | 147.38 | 50 |
| Run time (s) | 963 | 1,009 | 1,175 | 813 | 803 | 772 | |

Only seed 9 meets every clock. Its hold check found no violation in 60,942
checks (worst slack 17 ps, a block RAM address input) and its ten crossing
pairs are within their bounds. Every seed packed, and all 24 bank RAMs were
on their sites on every seed. The committed seed misses client_word, so the
release verdict fails.

The client paths now start at the registered test-page address and run
through the page decode and the read mux over 20 blocks and the distributed
RAM of the error counts into the read-data register, or through the decode
into the restart of a checker:

```
Info:   clk-to-q  0.40  0.40 Source client.command_address_TRELLIS_FF_Q_8.Q
Info:      setup  0.00  7.03 Source client.test_access_read_data_TRELLIS_FF_Q_3.DI
Info: 1.65 ns logic, 5.38 ns routing
```

The address is held for the whole access, so these are multicycle paths in
fact, but nextpnr cannot be told so and the team does not rely on such an
exception without a proof. The fix that followed pipelines the decode and
the read mux and takes the response later in the crossing (run 10).
runs/placement_run9_seed4.png shows the placement of seed 4 of this run.

## Run 10: client test pages pipelined

Netlist of "Client test pages: decode and read mux pipelined, response taken
later" (23822e4), 41,487 TRELLIS_COMB, seeds 4 to 7 side by side with
`make pnr-seeds`. Hold and crossing delays were checked on the two seeds that
met every clock.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Target |
|---|---|---|---|---|---|
| client_word | 137.76 | 149.19 | 153.16 | 157.13 | 150 |
| core | 102.61 | 100.80 | 100.72 | 103.35 | 90 |
| line_word | 154.70 | 164.07 | 150.72 | 162.84 | 150 |
| management | 141.70 | 143.55 | 126.61 | 145.71 | 50 |
| Run time (s) | 881 | 895 | 904 | 841 | |

Seeds 6 and 7 meet every clock. On both, hold showed no violation in 61,078
checks (worst slack 59 ps) and the ten crossing pairs were within their
bounds. Every seed packed. The test pages no longer appear in the worst
paths of seeds 4 and 5. Seed 4 misses on the client reset's fan-out into the
clock enable of a channel's FIFO write register (6.14 ns of routing), and
seed 5 by 0.5% on the read of a lane's status (page 0x0200) into the
crossing's response register:

```
Info:   clk-to-q  0.40  0.40 Source resets.client_reset_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.26 Source client.g_channel[3].unit.write_data_TRELLIS_FF_Q_61.CE
Info: 1.12 ns logic, 6.14 ns routing
```

The committed seed is now 6, since seed 4 does not close this netlist, and
all four seeds are reported above. The client clock keeps 2 to 5% of margin
on the seeds that close. No release run was made on this tree.
runs/placement_run10_seed6.png shows the placement of seed 6.

## Run 11: t = 5 enabled

Netlist of "t = 5 enabled in the device image, register map version 1.2"
(b417c61), 42,227 TRELLIS_COMB and 31,742 FFs (release 1.0: 41,487), 136
block RAMs as before, seeds 4 to 9 side by side beside the release 1.0 run.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Target |
|---|---|---|---|---|---|---|---|
| client_word | 153.12 | 153.70 | 149.30 | 148.96 | 149.81 | 154.06 | 150 |
| core | 96.40 | 95.21 | 100.68 | 99.31 | 100.58 | 97.97 | 90 |
| line_word | 179.86 | 160.77 | 169.64 | 166.00 | 167.08 | 174.73 | 150 |
| management | 131.68 | 140.11 | 136.46 | 122.13 | 146.80 | 149.45 | 50 |
| Run time (s) | 1,549 | 1,034 | 988 | 1,441 | 1,251 | 1,163 | |

The encoders' wider parity engine did not reach the worst paths. Seeds 4, 5
and 9 meet every clock, and seeds 6 to 8 miss client_word by up to 0.7% on
two paths of the client domain that the release 1.0 netlist already had. On
seeds 7 and 8 a lane's tap setting runs through the status page's read mux,
which was not registered, into the crossing's response register (six LUT
levels). On seed 6 the error-count visitor looks up the next block's zeroed
flag through a 5-bit adder and a 20-way mux (seven LUT levels):

```
Info:   clk-to-q  0.40  0.40 Source client.g_lane[13].receiver.tap_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.71 Source control.client_crossing.response_data_TRELLIS_FF_Q_2.DI
Info: 1.48 ns logic, 5.23 ns routing
```

The status page now registers its answer, which the crossing takes three
cycles after the strobe, and the visitor takes the zeroed flag with the
one-hot visit vector instead of the adder (run 12).
runs/placement_run11_seed4.png shows the placement of seed 4.

## Run 12: client status page registered, zeroed flag by one-hot

The tree of run 11 with the two client changes, 42,313 TRELLIS_COMB and
31,775 FFs, seeds 4 to 9.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Target |
|---|---|---|---|---|---|---|---|
| client_word | 148.83 | 162.44 | 148.15 | 165.04 | 161.37 | 163.61 | 150 |
| core | 99.97 | 102.40 | 91.84 | 94.92 | 85.40 | 92.23 | 90 |
| line_word | 171.91 | 169.58 | 174.61 | 149.84 | 152.86 | 159.67 | 150 |
| management | 150.65 | 144.43 | 134.50 | 144.49 | 137.93 | 139.70 | 50 |
| Run time (s) | 1,075 | 1,312 | 1,007 | 936 | 798 | 860 | |

client_word rose to 161 to 165 MHz on four seeds, and seeds 5 and 9 meet every
clock. Three other causes now show. On seeds 4 and 6 the test registers' read
of the CONTROL and STATUS fields gathers the lock and active bits straight
from checkers spread over the client region (seven LUT levels, 5.1 ns of
routing). On seed 7 the line side's Gray decode of the interleaver writer's
count is a chain of nine LUTs, which misses line_word by 0.1%. On seed 8 the
core path from an encoder's ready through the row sequencer's step into the
ingress gearbox (eleven LUT levels, 9.9 ns of routing) misses the core clock:

```
Info:   clk-to-q  0.40  0.40 Source g_channel[1].encoder.ready_registered_TRELLIS_FF_Q.Q
Info:      setup  0.00 11.71 Source client.g_channel[0].ingress.window[2]_TRELLIS_FF_Q_30.CE
Info: 1.84 ns logic, 9.87 ns routing
```

The test registers now take the lock and active bits into local flops and
read them a cycle late, and each bit of the Gray decode is written as the
parity of the bits above it (run 13). The core path is the known issue of the
README and was not restructured. runs/placement_run12_seed5.png shows the
placement of seed 5.

## Run 13: status bits from local flops, Gray decode by parity

Netlist of "Client read paths shortened: status page registered, local
status flops" (f01b7f3), 42,279 TRELLIS_COMB and 31,815 FFs, seeds 4 to 9.
Hold was checked on every seed with scripts/hold_check.py.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Target |
|---|---|---|---|---|---|---|---|
| client_word | 158.81 | 164.45 | 156.62 | 164.31 | 157.88 | 159.90 | 150 |
| core | 104.00 | 94.53 | 104.60 | 109.55 | 97.00 | 101.68 | 90 |
| line_word | 156.47 | 145.88 | 167.56 | 151.86 | 174.83 | 162.21 | 150 |
| management | 146.80 | 137.85 | 142.13 | 151.47 | 140.85 | 155.30 | 50 |
| Hold, worst slack (ps) | 59 | 59 | 17 | 59 | 59 | 17 | 0 |
| Run time (s) | 699 | 835 | 721 | 710 | 965 | 727 | |

Five of six seeds meet every clock, and no seed has a hold violation in its
61,362 checks. client_word now keeps 4 to 10% of margin on every seed. Seed 5
misses line_word by 2.7% on the Gray decode of the interleaver writer's
count, which synthesis still maps as a chain of nine LUTs although each bit
is now written as the parity of the bits above it. The committed seed stays
6, and seeds 7 to 9 also close, so the release run was started on this tree.
runs/placement_run13_seed6.png shows the placement of the committed seed.

## Run 14: resets and clock gaps, first line fixes

The tree of "Merge branch 'wt-topinfra'" (6d69b3f), which holds the
oscillator-domain line start, the clock gap detector, the first client
timing pass and the ingress row queue, merged with the first line pass
(6a053a6: split Gray decode, registered bank RAM outputs, registered line
test access). 42,482 TRELLIS_COMB, 32,618 FFs, 136 block RAMs. The bar of
this release is 5% above every clock: client_word and line_word 157.5 MHz,
core 94.5 MHz.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 158.48 | 169.26 | 162.63 | 167.31 | 161.97 | 162.44 | 157.5 |
| core | 88.83 | 89.32 | 93.87 | 107.54 | 95.30 | 94.07 | 94.5 |
| line_word | 172.18 | 163.45 | 177.75 | 160.62 | 151.33 | 133.73 | 157.5 |
| management | 143.58 | 140.25 | 153.40 | 145.86 | 145.37 | 143.35 | 52.5 |
| Run time (s) | 1,062 | 998 | 1,009 | 1,458 | 1,104 | 1,409 | |

The Gray decode and the bank RAM paths left the top of the line report, but
the core fell below its bar on four seeds. The ingress row queue had cut the
old path into the gearbox window, and every worst core path now ran through
the row sequencer's step from one channel to another (11.26 ns on seed 4):

```
Info:   clk-to-q  0.40  0.40 Source channel_framer.channel[1].framer.row_kind_TRELLIS_FF_Q_3.Q
Info:      setup  0.00 11.26 Source client.g_channel[2].ingress.owed_TRELLIS_FF_Q.DI
Info: 2.62 ns logic, 8.64 ns routing
```

line_word was limited on seeds 5 to 9 by the line test registers' write
decode, which fans out from one set of command flops to sixteen blocks along
the right edge (7.48 ns on seed 9, 6.18 ns of it routing). client_word was
limited by the payload checker's miss count and the test registers' field
select (6.17 to 6.31 ns). The step became a register fed by look-ahead
readiness, each line test block got its own write strobe flop, and the
checker counts a word's misses over two cycles (run 15).
runs/placement_run14_seed4.png shows the placement of seed 4.

## Run 15: registered row step, line test strobes, second client pass

Netlist of "Specification: the row sequencer's step is a register fed by
look-ahead readiness" (f61c027), which adds to run 14 the registered row
step with each encoder's look-ahead readiness and a four-word buffer in every
framer channel, a registered write strobe for each line test block, the
payload checker's input queue, the checker's miss count over two cycles, the
per-block test register selects and the registered credit lane fields.
43,983 TRELLIS_COMB, 33,646 FFs, 136 block RAMs.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 153.80 | 172.89 | 158.23 | 155.40 | 169.64 | 164.42 | 157.5 |
| core | 112.80 | 113.79 | 118.54 | 120.37 | 122.01 | 123.09 | 94.5 |
| line_word | 179.99 | 171.76 | 174.28 | 179.31 | 174.73 | 180.31 | 157.5 |
| management | 142.45 | 140.39 | 136.07 | 141.12 | 137.87 | 138.91 | 52.5 |
| Run time (s) | 1,528 | 1,176 | 1,030 | 1,758 | 1,247 | 906 | |

core now keeps 19 to 30% of margin and line_word 9 to 14% on every seed.
client_word misses the bar on seeds 4 and 7, both still above 150 MHz. On
those seeds and on seed 6 the worst client path starts at the client reset
flop in the middle of the device and crosses 3.2 ns of routing into a
channel's cell acceptance logic:

```
Info:   clk-to-q  0.40  0.40 Source resets.client_reset_TRELLIS_FF_Q.Q
Info:    routing  3.28  3.68 Net client_reset (84,30) -> (43,47)
Info:      setup  0.00  6.50 Source client.g_channel[3].unit.cell_state_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 5.21 ns routing
```

Each channel now takes a registered copy of the client reset next to it, as
the lanes already did, for its cell acceptance and its FIFO write side. The
release run was made on that tree (run 16).
runs/placement_run15_seed6.png shows the placement of seed 6.

## Run 16: release 2.1 netlist

Netlist of the release run of "Routed crossing check: a pair crossed only by
reset synchronizers is reported, not failed" (e157052), 44,047 TRELLIS_COMB,
33,650 FFs, 136 block RAMs. Seeds 6 to 9 are the release run's own
(runs/release.md); seeds 4 and 5 were placed and routed beside it from a
netlist with the same content (the release run of 2b1a799, whose RTL is the
same, gave a netlist with the same MD5 sum). Hold was checked on every seed
with scripts/hold_check.py and the routed crossing delays with
scripts/cdc_check.py.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 172.50 | 161.08 | 163.11 | 168.32 | 169.03 | 155.21 | 157.5 |
| core | 118.43 | 115.83 | 116.77 | 119.98 | 118.06 | 116.47 | 94.5 |
| line_word | 179.47 | 185.56 | 184.03 | 184.84 | 180.73 | 182.48 | 157.5 |
| management | 143.70 | 146.16 | 146.01 | 140.45 | 140.88 | 140.08 | 52.5 |
| Run time (s) | 917 | 885 | 890 | 875 | 1,036 | 1,538 | |

Every seed meets every clock. Five of the six keep the 5% bar on every
clock, with core 23 to 27% and line_word 14 to 18% above its clock. Seed 9
misses the client_word bar by 1.5% (155.21 MHz, 3.5% above 150 MHz). The
client reset no longer shows; its worst path is the calibration of a lane
receiver, from the tap dwell counter through the end-of-dwell and
longest-run decisions into the tap enable, which was also the out-of-context
limit (runs/unit_timing.md):

```
Info:   clk-to-q  0.40  0.40 Source client.g_lane[10].receiver.dwell_TRELLIS_FF_Q_4.Q
Info:      setup  0.00  6.44 Source client.g_lane[10].receiver.tap_TRELLIS_FF_Q_6.CE
Info: 1.48 ns logic, 4.97 ns routing
```

Registering the end of a dwell one cycle ahead would take four LUT levels
off it; that was not done in this release. runs/placement_run16_seed6.png
shows the placement of the committed seed.

## Run 17: end of dwell registered

Netlist of "Four-state run elaborates in Icarus ..." (4bd822c), which adds
to run 16 the lane receiver's end of dwell taken from a register a cycle
ahead, and rewrites three constructs for Icarus with the same function.
44,034 TRELLIS_COMB, 33,666 FFs, 136 block RAMs. All six seeds were placed
and routed side by side from one synthesis (`scripts/pnr.sh`, `--placer
static`); hold and routed crossings were not checked on this netlist.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 171.94 | 164.58 | 143.60 (fail) | 161.24 | 171.53 | 167.95 | 157.5 |
| core | 115.18 | 116.09 | 122.03 | 108.72 | 116.06 | 113.44 | 94.5 |
| line_word | 175.65 | 162.34 | 164.88 | 184.67 | 179.76 | 177.90 | 157.5 |
| management | 142.88 | 140.65 | 141.92 | 154.99 | 144.78 | 141.18 | 52.5 |
| Run time (s) | 754 | 766 | 754 | 1,027 | 805 | 1,351 | |

Seed 9 now keeps client_word at 167.95 MHz (155.21 MHz in run 16): the
dwell path is gone from every seed. Seed 6 misses the 150 MHz clock itself.
Its worst path starts at the client device reset flop, placed in the middle
of the device, and crosses 3.9 ns of routing into the client test registers'
write decode:

```
Info:   clk-to-q  0.40  0.40 Source client.client_device_reset_TRELLIS_FF_Q.Q
Info:    routing  3.93  4.33 Net client_device_reset (77,48) -> (16,27)
Info:      setup  0.00  6.96 Source client.test_registers.lock_lost_clear_TRELLIS_FF_Q_19.DI
Info: 0.94 ns logic, 6.03 ns routing
```

Seeds 5 and 7 were limited by a lane receiver's slip offset, through the
offset's increment carry chain, into the enable of its calibration request
(1.88 ns logic, 4.2 to 4.3 ns routing); seeds 4 and 8 by the client test
registers' read select (5.8 ns). line_word was limited on seeds 5 and 6 by
the line test registers' command decode (162.34 and 164.88 MHz, 3 to 5%
above the bar). The test registers now take a kept copy of the device reset,
the slip offset and turn count are compared a cycle late, and the client
link's loss tick and lane departures come from registers (run 18).

## Run 18: test register reset copy, slip and loss registers

Netlist of "Client link: the test registers take a kept copy of the device
reset ..." (56ee20f), 44,009 TRELLIS_COMB, 33,716 FFs, 136 block RAMs.
Seeds 6 to 9 are those of the release run made on that tree; seeds 4 and 5
were not run on this netlist.

| Clock (MHz) | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|
| client_word | 164.93 | 170.65 | 165.04 | 171.82 | 157.5 |
| core | 120.21 | 123.95 | 122.10 | 115.65 | 94.5 |
| line_word | 183.79 | 172.65 | 155.45 (below the bar) | 173.37 | 157.5 |
| management | 149.50 | 139.24 | 147.56 | 148.10 | 52.5 |
| Run time (s) | 1,247 | 781 | 772 | 947 | |

client_word keeps 4.8 to 9.1% above the bar on all four seeds; its worst
paths are now a channel's alignment flag into its write data enables, the
payload checker's history into its miss count and the test registers' count
visit into their LUT RAM (5.8 to 6.1 ns). Seed 8 misses the line_word bar
by 1.3% on the line test registers' write decode, the path that also limited
seeds 5 and 6 of run 17:

```
Info:   clk-to-q  0.40  0.40 Source line_lanes.command_address_TRELLIS_FF_Q_2.Q
Info:    routing  2.15  4.89 Net line_lanes.command_write_LUT4_C_Z[1] (99,32) -> (121,45)
Info:      setup  0.00  6.43 Source line_lanes.test_registers.blocks.g_staged.inject_strobe_TRELLIS_FF_Q_1.DI
Info: 1.29 ns logic, 5.14 ns routing
```

The decode now ends in a one-hot select register before the block strobes
(run 19). The other checks of that release run passed on this tree: CI 15
of 15, the release scenario set (650 passed, none failed), the gate-level smoke test
(12 passed) and the four-state run (2,069 signals, none unknown). Its coverage step was still running when the next release run began.

## Run 19: staged line test decode

Netlist of "Records: run 18 ..." (fd300b5), whose RTL is that of "Line test
registers: the write is decoded into a one-hot select ..." (9239b65):
44,014 TRELLIS_COMB, 33,752 FFs, 136 block RAMs. Seeds 6 to 9 come from a
release run of that tree, seeds 4 and 5 from the same netlist beside it. The
crossing and hold checks were run on all six routed seeds after the release
run was stopped (below).

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 156.18 (below the bar) | 168.83 | 156.91 (below the bar) | 170.74 | 149.86 (misses 150) | 162.76 | 157.5 |
| core | 117.32 | 119.60 | 122.49 | 120.18 | 118.41 | 122.17 | 94.5 |
| line_word | 185.15 | 174.98 | 179.34 | 180.67 | 177.94 | 186.46 | 157.5 |
| management | 143.02 | 152.65 | 160.33 | 135.92 | 149.99 | 147.08 | 52.5 |
| Hold, worst slack (ps) | 59 | 59 | 17 | 59 | 59 | 17 | 0 |
| Run time (s) | 1,675 | 1,582 | 1,758 | 1,546 | 1,563 | 1,618 | |

The staged decode took the line test registers out of the line_word limits:
line_word keeps 11 to 18% above its bar on all six seeds. Hold is clean on
every seed (67,649 checks) and the twelve routed crossing pairs are within
bounds. client_word, though, misses the bar on seeds 4 and 6 and the clock
itself on seed 8, and every one of its four lowest seeds is limited by the
same path: the client command stage's address, placed next to the register
crossing in the middle of the device, routed 2.8 to 3.2 ns to the test
registers at the left edge, then through the unmapped-offset decode and the
write term into a block's CONTROL, CLEAR or LOCK_LOST strobe.

```
Info:   clk-to-q  0.40  0.40 Source client.command_address_TRELLIS_FF_Q_4.Q
Info:    routing  3.02  3.42 Net client.command_address[8] (88,23) -> (19,23)
Info:      setup  0.00  6.67 Source client.test_registers.lock_lost_clear_TRELLIS_FF_Q_16.DI
Info: 1.12 ns logic, 5.56 ns routing
```

The client test registers now decode a write into one-hot selects a cycle
before the per-block strobes, as the line test registers do (run 20).

## Run 20: staged client test decode (release 2.1 netlist)

Netlist of "Client test registers: the write is decoded into one-hot selects
a cycle before the per-block strobe flops ..." (f600a91), the release 2.1
tree: 44,052 TRELLIS_COMB, 33,904 FFs, 136 block RAMs. Seeds 6 to 9 are
those of the release run of that tree (runs/release.md), seeds 4 and 5 were
routed from the same netlist file beside it, each followed by
`scripts/cdc_check.py routed` with the routed SDF and `scripts/hold_check.py`.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 177.78 | 159.41 | 160.21 | 174.67 | 163.91 | 166.09 | 157.5 |
| core | 118.40 | 118.12 | 117.40 | 116.28 | 120.98 | 117.26 | 94.5 |
| line_word | 186.05 | 185.01 | 182.35 | 170.47 | 181.85 | 179.24 | 157.5 |
| management | 154.70 | 144.78 | 141.32 | 143.86 | 155.01 | 146.26 | 52.5 |
| Run time (s) | 1,802 | 2,176 | 2,032 | 1,683 | 2,259 | 1,573 | |

Every clock keeps its 5% bar on all six seeds, and every seed packed. The
lowest figures are client_word 159.41 MHz (6.3% above 150 MHz, seed 5),
core 116.28 MHz (29.2% above 90 MHz, seed 7) and line_word 170.47 MHz (13.6%
above 150 MHz, seed 7). Hold and crossings of seeds 4 and 5: 67,949 hold
checks with no violation (worst slack 59 ps on both) and the twelve routed
crossing pairs within bounds; seeds 6 to 9 are checked by the release run.
The run times are those of six routes, four unit and top-level simulations
and two out-of-context runs sharing fifteen cores.

The limits, read from each seed's critical path report:

- client_word, seeds 5, 8 and 9 (159.41 to 166.09 MHz): the new select
  stage, from the command stage's address, still placed next to the register
  crossing, across 2.5 to 2.9 ns of routing into the refusal, write and block
  decode of a CONTROL or LOCK_LOST select (four LUTs, 1.12 ns of logic).
- client_word, seed 6 (160.21 MHz): the client reset into the LSR of the
  credit output's I/O logic at the left edge, 5.75 ns of routing from one
  flop.
- client_word, seed 4 (177.78 MHz): the test registers' read select into the
  error count read register.
- core, seed 7: a channel's ingress word index into its window enables
  (2.45 ns logic, 6.15 ns routing).
- line_word, seed 7: an interleaver bank RAM's clock-to-out (4.26 ns) into
  its read data register.

```
Info:   clk-to-q  0.40  0.40 Source client.command_address_TRELLIS_FF_Q_4.Q
Info:    routing  2.91  3.30 Net client.command_address[8] (78,26) -> (18,26)
Info:      setup  0.00  6.27 Source client.test_registers.lock_lost_clear_select_TRELLIS_FF_Q_15.DI
Info: 1.12 ns logic, 5.16 ns routing
```

runs/placement_run20_seed6.png shows the committed seed.

## Run 21: client write selects and the credit reset copy

Netlist of "Release 2.2 RTL: client test write selects without the redundant
refusal term, a kept copy of the client reset for the credit output's I/O
logic, VERSION 0x00020200 ..." (05e2031): 33,905 FFs, one more than run 20
(the reset copy). Seeds 4 to 9 were routed side by side from one netlist
file, each packed by scripts/pack_bitstream.sh (USERCODE 0x00020200 read
back from every bitstream) and followed by `scripts/cdc_check.py routed`
and `scripts/hold_check.py`.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 164.64 | 169.46 | 163.77 | 160.15 | 161.66 | 168.72 | 157.5 |
| core | 116.36 | 114.21 | 115.86 | 115.86 | 118.50 | 116.60 | 94.5 |
| line_word | 186.25 | 181.69 | 175.96 | 181.49 | 168.61 | 179.24 | 157.5 |
| management | 147.28 | 148.65 | 143.53 | 149.54 | 143.37 | 147.97 | 52.5 |
| Run time (s) | 2,258 | 2,314 | 2,058 | 2,109 | 1,634 | 1,545 | |

Every clock keeps its 5% bar on all six seeds. The lowest client_word is
160.15 MHz (seed 7, 6.8% above 150 MHz) against 159.41 MHz in run 20, and
seeds 5 and 6, the two thinnest of run 20, rose to 169.46 and 163.77 MHz.
The credit output's reset no longer shows among the limits. Every routed
crossing pair is within its bound on all six seeds, and the hold check found
no violation on any (67,951 checks, worst slack 17 ps on seed 9 and 59 ps on
the others).

The client_word limits, read from each seed's critical path report:

- seeds 7 and 8: a lane checker's word error count into its lock flag's
  clock enable (1.62 to 1.67 ns of logic, 4.57 ns of routing);
- seed 6: the test registers' reset into the command stage's valid and write
  data decode, 2.58 ns of routing across the client region;
- seed 4: the command stage's write flag into a LOCK_LOST clear select;
- seed 5: the client error count visit carry chain;
- seed 9: a lane receiver's state into the client page read data.

The limiting path of every clock on every seed, source flop to sink, from
the critical path reports:

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| 4 | command stage write flag to a LOCK_LOST clear select (1.12 ns logic, 4.96 ns routing) | channel 2 ingress word index to its window enables (2.27, 6.32) | bank 9 RAM clock-to-out to its read data register (4.26, 1.11) | SPI receive shift register to the request register enable (1.65, 5.14) |
| 5 | error count visit carry chain of the client test registers | channel 0 ingress cell read to its owed count (3.33, 5.42) | bank 6 RAM clock-to-out (4.26, 1.24) | gap count Gray stage to the global page read (1.84, 4.89) |
| 6 | test registers' reset copy to a LOCK_LOST clear select (1.12, 4.99) | channel 3 ingress row t to its window enables (2.27, 6.36) | line command stage address to a CONTROL select (1.29, 4.39) | SPI receive to the reply register (1.84, 5.13) |
| 7 | lane 2 checker word errors to its lock flag enable (1.67, 4.57) | channel 1 ingress cell read to its owed count (3.28, 5.36) | bank 5 RAM clock-to-out (4.26, 1.25) | SPI request to the global page (1.65, 5.03) |
| 8 | lane 10 checker word errors to its lock flag enable (1.62, 4.57) | channel 0 ingress write pointer to its owed count (3.33, 5.11) | line command stage address to an INJECT select (1.29, 4.64) | gap count Gray stage to the global page read (1.84, 5.14) |
| 9 | lane 15 receiver state to the client page read data (1.29, 4.63) | channel 1 ingress cell read to its owed count (3.33, 5.24) | line command stage address to the read data register (1.29, 4.28) | SPI request to the client crossing's held address enable (1.29, 5.46) |

The release netlist is this one. A later synthesis of the release tree
(after run 22's change was withdrawn) gave a netlist file with the same
SHA-1 as run 21's (4d25fc1e...), so these figures are those of the release
2.2 netlist.

runs/placement_run21_seed6.png shows the committed seed.

## Run 22: STATUS LINE_RUNNING cleared while the line is held (not taken)

Netlist of "STATUS LINE_RUNNING reads 0 while the line domain is in reset
..." (9b37379), run 21's RTL with one more term in the management STATUS
word. Seeds 4 to 9 were routed side by side as in run 21.

| Clock (MHz) | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 | Bar |
|---|---|---|---|---|---|---|---|
| client_word | 157.73 | **153.99** | **151.22** | 165.34 | 159.90 | 160.69 | 157.5 |
| core | 112.79 | 117.16 | 118.39 | 122.04 | 119.67 | 123.75 | 94.5 |
| line_word | 181.16 | 187.20 | 177.71 | 181.72 | 184.64 | 176.46 | 157.5 |
| management | 147.38 | 137.02 | 142.84 | 150.99 | 147.67 | 145.77 | 52.5 |

Every clock met its target, but client_word missed the 5% bar on seeds 5
and 6 and kept only 5.2% on seed 4. The one-gate change moved the placement
of the whole device:

- seeds 4 and 5: the client command stage was placed next to the register
  crossing again (x = 76 to 87), and its write flag or address crosses 2.80
  to 3.22 ns of routing to the test registers' select decode at the left edge;
- seed 6: a client channel's cell start logic into its FIFO write address
  enable, six LUTs with 5.32 ns of routing, a path that no earlier run showed
  among the limits.

```
Info:   clk-to-q  0.40  0.40 Source client.command_address_TRELLIS_FF_Q_4.Q
Info:    routing  3.22  3.61 Net client.command_address[8] (87,29) -> (14,30)
Info:      setup  0.00  6.49 Source client.test_registers.control_write_select_TRELLIS_FF_Q_15.DI
Info: 1.12 ns logic, 5.38 ns routing
```

The change was withdrawn (3e8300d), so the release netlist is that of run
21. LINE_RUNNING keeps its value while the line is held, as the interface
specification now says, and the host watches LINE_IN_RESET there. Taking
the change needs the command stage held next to the test registers first,
which is listed in the README's known issues.

## Run 23: structural client fixes, first pass (not taken)

Netlists of 5e47837 ("the zeroed flag of the next visited block is looked up
two cycles ahead ..."), made by `make -j3 closure` in a clean clone: the
release netlist (SHA-1 ab609c51...) and the variant of syn/variant.patch, one
more term in the STATUS word (57f3a56a...). The client changes of this
release were all in: the test registers decode the access on its way in
from the crossing and hold one-hot selects, kept reset copies for each
channel group and the error count, the lock flags copied before the read
mux, the count sum registered before its RAM write, the client page read in
two stages, the FIFO write enable taken from the popped flag, the credit
epoch compared a cycle after delivery, the payload queue read registered,
and the cell state taking flags registered a cycle ahead. Seeds 4 to 9 of
both netlists were routed side by side (34,543 TRELLIS_FF, 44,148
TRELLIS_COMB).

| Clock (MHz) | R4 | R5 | R6 | R7 | R8 | R9 | V4 | V5 | V6 | V7 | V8 | V9 | Bar |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| client_word | **152.44** | 167.14 | 166.28 | 165.04 | **151.40** | **153.75** | 162.84 | 173.76 | 171.20 | 168.46 | 171.56 | 173.88 | 157.5 |
| core | 105.04 | 114.61 | 119.43 | 118.67 | 118.78 | 116.09 | 119.01 | 119.25 | 118.64 | 116.84 | 113.75 | 121.67 | 94.5 |
| line_word | 178.57 | 180.77 | 174.40 | 183.65 | 181.98 | 179.86 | 178.51 | 172.00 | 175.13 | 179.34 | 177.71 | 177.53 | 157.5 |
| management | 140.02 | 124.36 | 154.44 | 149.59 | 156.67 | 140.41 | 153.30 | 138.77 | 146.56 | 133.26 | 146.56 | 135.24 | 52.5 |

The variant met the bar on all six seeds, and the release netlist missed it
on three. No test-register command path was among the limits any more, on
any of the twelve seeds. The client_word limits:

| Seed | Release netlist | Variant |
|---|---|---|
| 4 | channel 3 cell_abort to the cell state (1.48 ns logic, 5.09 ns routing) | test registers' zeroed flags to the ERRORS read data clear (1.58, 4.43) |
| 5 | lane 4 receiver slip offset to its capture enable (1.44, 4.55) | client reset copy to the credit output's I/O logic (0.50, 5.26) |
| 6 | zeroed flags to the ERRORS read data clear (1.40, 4.74) | payload checker search miss to its lock (1.29, 4.55) |
| 7 | payload checker history to its own-copy prediction (1.48, 4.58) | payload word to the checker's stuck test (1.48, 4.46) |
| 8 | lane 5 receiver state to its own clock enable (1.29, 5.31) | channel 3 overflow to its flush flag (1.29, 4.53) |
| 9 | channel 3 popped to the cell state (1.48, 5.03) | test reset copy to a lane checker's error count (1.04, 4.71) |

Three causes remained. The cell state's binary next-state decision put six
gates behind its flags, and their routes crossed the channel (seeds 4 and
9). The lane receiver's state flops were drawn towards their loads in the
channels and the status page, about 20 columns from the receiver's own logic
(seed 8). The ERRORS read took the zeroed flag through a 20-way OR of the
read select (seed 6 here, and the limit of the out-of-context seed 2).
Hold was clean on all twelve (68,887 checks, worst slack 17 ps), the routed
crossings were within their bounds and every bitstream was read back with
USERCODE 0x00020300. The fixes went into run 24.

A first look at the test-register changes alone (4939d0d, before the channel
and payload checker changes, release netlist only, seeds 4 to 9) gave
client_word 172.00, 167.95, 159.85, 160.05, 175.25 and 166.20 MHz, limited by
a channel's cell logic, the lane receiver state (seeds 5 and 7) and the
payload checker's prediction (seed 6).

## Run 24: one-hot cell state, registered lane state (not taken)

Netlists of 92f4964 ("the cell state is held one-hot ..."), made by
`make -j3 closure` in a clean clone, which added to run 23 the three fixes
that its limits called for: the lane receiver state leaves through a
registered copy (7e8f54e), the zeroed flag of the read block is gathered in
four parts at the decode stage (9abf75b), and the cell state is held one-hot
with each state entered by a sum of terms of registered flags (92f4964).
The machine stopped while seed 4 of the release netlist was still routing,
before scripts/closure_report.py had written its report, so the figures
below are the client_word figures read from the nextpnr logs of the eleven
seeds that had ended. On those eleven, core, line_word and management met
the bar; their figures, hold and the crossing checks were not kept.

| Clock (MHz) | R4 | R5 | R6 | R7 | R8 | R9 | V4 | V5 | V6 | V7 | V8 | V9 | Bar |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| client_word | not ended | 168.18 | 176.65 | 167.39 | 176.68 | **156.23** | 180.80 | **152.37** | 173.97 | 170.24 | 169.87 | 171.64 | 157.5 |

The cell state, lane state and ERRORS paths of run 23 were gone from the
limits. Two seeds missed the bar, both on a reset into a lane's flops:

- release seed 9: lane 11's lane reset into its receiver's clear (LSR),
  through three gates with 1.40 ns of logic and 5.00 ns of routing; the
  receiver's clear was the OR of the lane reset, the channel's retrain and
  the calibration request;
- variant seed 5: the one test reset copy into lane 4's checker error count
  (LSR), 4.03 ns of routing from a copy placed near the middle of the left
  edge, with 1.04 ns of logic.

Both have the same form: one driver whose loads lie along the whole client
edge. 661f89a gives each lane checker and each payload checker a kept reset
copy of its own, and each lane receiver a registered retrain request, so the
receiver's clear is one gate of flops of its own lane; those went into run
25.

## Run 25: a reset copy per checker, registered retrain (release 2.3 netlist)

Netlists of 661f89a, made by `make -j3 closure` in a clean clone (33 min 29 s
wall, on a machine that ran a clean-clone CI beside it for the first ten
minutes): the release netlist (SHA-1 cd19fbb0...) and the variant of
syn/variant.patch, one more term in the STATUS word (b573d181...). Run 24's
two limits had been fixed: each lane checker and each payload checker takes a
kept reset copy of its own, and each lane receiver takes its retrain request
from a register, so its clear is one gate of flops of its own lane. Seeds 4
to 9 of both netlists were routed side by side (34,594 TRELLIS_FF, 44,098 and
44,116 TRELLIS_COMB, 136 DP16KD).

| Clock (MHz) | R4 | R5 | R6 | R7 | R8 | R9 | V4 | V5 | V6 | V7 | V8 | V9 | Bar |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| client_word | 175.13 | 179.66 | 179.05 | 179.53 | 174.76 | 174.86 | 163.61 | 172.86 | 167.56 | 170.97 | 166.20 | 169.49 | 157.5 |
| core | 111.21 | 117.62 | 114.55 | 118.55 | 108.19 | 119.65 | 117.51 | 106.53 | 120.26 | 119.79 | 112.73 | 111.59 | 94.5 |
| line_word | 181.23 | 184.47 | 181.75 | 181.00 | 182.25 | 181.29 | 186.39 | 174.34 | 178.41 | 186.64 | 184.33 | 183.35 | 157.5 |
| management | 158.00 | 144.36 | 144.15 | 142.57 | 145.62 | 140.90 | 142.17 | 139.06 | 134.10 | 147.99 | 146.33 | 125.30 | 52.5 |

All twelve seed runs meet every clock with the 5% bar. The lowest
client_word is 174.76 MHz on seed 8 of the release netlist (16.5% above
150 MHz) and 163.61 MHz on seed 4 of the variant (9.1%). Hold was clean on
all twelve by scripts/hold_check.py (68,994 checks each, worst slack 59 ps,
17 ps on variant seeds 5, 7 and 8), the routed crossings were within their
bounds (12 pairs, none failing), the 24 bank RAMs were on their sites, and
every bitstream was read back with USERCODE 0x00020300.

The limiting path of each clock, from scripts/closure_report.py:

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| R4 | client I/O reset copy to the credit output's IOL LSR (0.50 ns logic, 5.22 ns routing) | channel 3 ingress read_cell to owed (3.22, 5.77) | bank 14 RAM DOB to read_data (4.26, 1.25) | SPI receive to reply CE (1.65, 4.67) |
| R5 | lane 7 receiver state to calibrate_request CE (1.29, 4.27) | channel 0 read_cell to owed (3.35, 5.15) | bank 9 RAM to read_data (4.26, 1.16) | SPI request to the client crossing's held address CE (1.48, 5.45) |
| R6 | client I/O reset copy to the credit IOL LSR (0.50, 5.09) | channel 3 write pointer to owed (3.28, 5.45) | bank 9 RAM to read_data (4.26, 1.24) | SPI receive to reply CE (1.84, 5.10) |
| R7 | lane 7 receiver state to calibrate_request CE (1.29, 4.28) | channel 1 read_cell to owed (3.33, 5.10) | bank 9 RAM to read_data (4.26, 1.26) | SPI request to held address CE (1.48, 5.54) |
| R8 | client I/O reset copy to the credit IOL LSR (0.50, 5.23) | channel 3 encoder readable to a row-copy RAM's RSTB (1.74, 7.50) | bank 8 RAM to read_data (4.26, 1.22) | SPI receive to reply CE (1.84, 5.03) |
| R9 | client I/O reset copy to the credit IOL LSR (0.50, 5.22) | channel 0 read_cell to owed (3.18, 5.17) | bank 6 RAM to read_data (4.26, 1.25) | SPI request to held address CE (1.48, 5.62) |
| V4 | client I/O reset copy to the credit IOL LSR (0.50, 5.62) | channel 2 ingress RAM DOB to window (4.80, 3.71) | bank 7 RAM to read_data (4.26, 1.10) | SPI request to ALARM_ENABLE (1.84, 5.20) |
| V5 | credit lane nibble index to credit_bits (0.94, 4.85) | channel 3 read_cell to owed (3.33, 6.05) | bank 14 RAM to read_data (4.26, 1.47) | SPI receive to reply CE (1.84, 5.36) |
| V6 | lane 6 receiver state to its own CE (1.29, 4.67) | channel 0 read_cell to owed (3.35, 4.96) | bank 10 RAM to read_data (4.26, 1.34) | SPI request to the crossing's request level CE (1.65, 5.80) |
| V7 | client I/O reset copy to the credit IOL LSR (0.50, 5.35) | channel 3 ingress RAM to window (4.80, 3.55) | bank 6 RAM to read_data (4.26, 1.10) | SPI request to request level CE (1.65, 5.10) |
| V8 | lane 10 checker word_errors to locked CE (1.62, 4.40) | channel 3 write pointer to owed (3.35, 5.52) | bank 6 RAM to read_data (4.26, 1.16) | SPI request to the client reset request (1.84, 5.00) |
| V9 | lane 10 receiver calibrate_phase to dwell (1.48, 4.43) | channel 2 read_cell to owed (3.28, 5.68) | bank 9 RAM to read_data (4.26, 1.19) | SPI receive to request CE (1.84, 6.15) |

No register-access, test-register command or cell-state path is among the
client_word limits any more. On four release seeds and two variant seeds the
limit is one gate: the kept client reset copy of the credit output into its
I/O register's LSR, 5.1 to 5.6 ns of routing from a copy that the placer
keeps beside its other loads. It sets the floor of client_word near 175 MHz
on the release netlist and 164 MHz on the variant, and was left: it is above
the bar on every seed, and a copy placed at the pad would need a location
constraint. The line_word limit is the bank RAM's clock-to-out without an
output register on every seed (4.26 ns), as in every run since run 5.

runs/placement_run25_seed8.png shows seed 8 of the release netlist, the seed
with the lowest client_word.

## Run 26: restart rule in the framer (release 2.4 netlist)

Netlists of 632cd36, made by `make -j3 closure` (35 min 41 s wall, beside
five testbench builds that loaded the machine to 42): the release netlist
(SHA-1 eb126361...) and the variant of syn/variant.patch (38c40d83...). The
change is in the core domain only. Each framer channel keeps the t before its
last change, a recent flag and the slot at which the change is safe, and
compares that slot with the line slot count, which the interleaver writer's
Gray crossing already held and which framer.sv registers once more. Seeds 4 to
9 of both netlists were routed side by side (34,658 TRELLIS_FF, 44,316 and
44,260 TRELLIS_COMB, 136 DP16KD).

| Clock (MHz) | R4 | R5 | R6 | R7 | R8 | R9 | V4 | V5 | V6 | V7 | V8 | V9 | Bar |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| client_word | 172.50 | 174.79 | 171.56 | 173.67 | 168.12 | 173.76 | 166.03 | 167.03 | 170.65 | 167.14 | 171.47 | 163.83 | 157.5 |
| core | 118.39 | 118.55 | 117.76 | 117.91 | 108.64 | 113.29 | 115.22 | 119.86 | 114.94 | 121.80 | 106.16 | 109.59 | 94.5 |
| line_word | 182.08 | 180.73 | 183.65 | 186.36 | 179.28 | 175.04 | 183.22 | 180.83 | 187.09 | 179.08 | 173.67 | 180.93 | 157.5 |
| management | 150.56 | 154.58 | 148.88 | 148.30 | 138.68 | 135.01 | 154.49 | 157.38 | 154.54 | 149.86 | 151.68 | 148.92 | 52.5 |

All twelve seed runs meet every clock with the 5% bar. The lowest
client_word is 168.12 MHz on seed 8 of the release netlist (12.1% above
150 MHz) and 163.83 MHz on seed 9 of the variant (9.2%). The lowest core is
108.64 MHz (R8) and 106.16 MHz (V8), against 111.21 and 106.53 MHz in run 25.
Hold was clean on all twelve (69,146 checks each, worst slack 59 ps, 17 ps on
R6 and V9), the routed crossings were within their bounds (12 pairs, none
failing), and every bitstream was read back with USERCODE 0x00020400.

No limiting path runs through the new rate-state logic. The limits are those
of run 25: the client I/O reset copies to the IOL LSR of the credit output or
a client data input (0.50 ns logic, 5.23 to 5.53 ns routing on R5, R8, R9 and
V4), lane receiver state and checker enables, the ingress read_cell and RAM
output to owed and window (core), the bank RAM clock-to-out (line_word, 4.26
ns on every seed) and SPI request fan-out (management). One core limit is new
in kind: V6 runs from the row sequencer's word_index to a framer channel's
idle sequence state (1.84 ns logic, 6.86 ns routing), at 114.94 MHz.

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| R4 | lane 6 checker word_errors to locked CE (1.67, 4.12) | channel 3 ingress RAM DOB to window (4.80, 3.64) | bank 5 RAM to read_data (4.26, 1.23) | SPI request to line crossing held address CE (1.29, 5.35) |
| R5 | client reset to client_data[15] IOL LSR (0.50, 5.23) | channel 2 read_cell to owed (3.33, 5.10) | bank 6 RAM to read_data (4.26, 1.27) | SPI request to line reset request (1.65, 4.81) |
| R6 | lane 3 receiver state to its own CE (1.29, 4.53) | channel 3 write pointer to owed (3.28, 5.22) | bank 10 RAM to read_data (4.26, 1.18) | SPI receive to reply CE (1.65, 5.06) |
| R7 | lane 10 judged_tap to best_length CE (1.29, 4.46) | channel 3 read_cell to owed (3.35, 5.13) | bank 6 RAM to read_data (4.26, 1.10) | SPI request to client crossing held address CE (1.48, 5.27) |
| R8 | client reset to client_data[15] IOL LSR (0.50, 5.45) | channel 1 read_cell to owed (3.28, 5.93) | bank 5 RAM to read_data (4.26, 1.32) | SPI request to client crossing held address CE (1.48, 5.74) |
| R9 | client I/O reset copy to the credit IOL LSR (0.50, 5.26) | channel 2 ingress RAM DOB to window (4.80, 4.02) | bank 13 RAM to read_data (4.26, 1.45) | SPI request to client crossing held address CE (1.48, 5.93) |
| V4 | client I/O reset copy to the credit IOL LSR (0.50, 5.53) | channel 1 read_cell to owed (3.33, 5.35) | bank 14 RAM to read_data (4.26, 1.20) | SPI request to the client reset request (1.65, 4.82) |
| V5 | lane 4 receiver state to its own CE (1.29, 4.69) | channel 2 ingress RAM DOB to window (4.80, 3.54) | bank 5 RAM to read_data (4.26, 1.27) | SPI receive to request CE (1.65, 4.70) |
| V6 | lane 6 receiver state to its own CE (1.29, 4.57) | sequencer word_index to channel 2 idle sequence state (1.84, 6.86) | bank 5 RAM to read_data (4.26, 1.08) | SPI request to the client reset request (1.65, 4.82) |
| V7 | channel 3 payload data to word_unstuck (1.48, 4.51) | channel 2 ingress RAM DOA to window (4.64, 3.57) | bank 15 RAM to read_data (4.26, 1.32) | SPI request to ALARM_ENABLE (1.65, 5.02) |
| V8 | lane 11 slip_offset to captured CE (1.46, 4.37) | channel 3 read_cell to owed (3.22, 6.20) | bank 14 RAM to read_data (4.26, 1.50) | core crossing timer to request level CE (1.65, 4.94) |
| V9 | lane 4 slip_offset to captured CE (1.44, 4.67) | channel 3 read_cell to owed (3.22, 5.91) | bank 6 RAM to read_data (4.26, 1.26) | SPI receive to reply CE (1.65, 5.06) |

The release client_word floor fell from 174.76 to 168.12 MHz. The change adds
no client logic, so the difference is the placer's: on R8 the client reset
flop lands 5.45 ns of routing from the IOL of client_data[15], where run 25
had the credit output's copy at 5.23 ns. The out-of-context framer with t = 5
(syn/framer_ooc.sh, seed 1) reached 130.70 MHz at its 120 MHz target.

runs/placement_run26_seed8.png shows seed 8 of the release netlist, the seed
with the lowest client_word.

## Run 27: alarm events from the counter steps (release 2.5 netlist)

Netlists of fbd728e, made by `make -j3 closure` (31 min 20 s wall, beside a
CI run and two testbench builds): the release netlist (SHA-1 42441ad4...) and
the variant of syn/variant.patch (8cf17b1a...). The change is in the client
domain and the alarm crossings. The lane receivers and client channels bring
out the step that raises each count, the top registers those steps into the
three client alarm events under the reset_n copy of the client domain, and
the source sides of their event crossings take the same reset. The 16
16-bit previous-count registers and their compares are gone, so the design
has 264 fewer TRELLIS_FF (34,394) and 233 fewer TRELLIS_COMB (44,083 and
44,077) than run 26, with 136 DP16KD as before.

| Clock (MHz) | R4 | R5 | R6 | R7 | R8 | R9 | V4 | V5 | V6 | V7 | V8 | V9 | Bar |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| client_word | 167.14 | 159.54 | 166.03 | 180.57 | 173.76 | 172.21 | 164.93 | 163.93 | 168.63 | **154.46** | 174.31 | 164.42 | 157.5 |
| core | 120.02 | 119.85 | 115.89 | 110.40 | 116.85 | 118.96 | 117.43 | 117.87 | 113.11 | 120.96 | 115.29 | 117.54 | 94.5 |
| line_word | 174.61 | 180.77 | 184.54 | 188.89 | 173.16 | 184.84 | 175.69 | 179.34 | 179.31 | 179.86 | 185.67 | 180.73 | 157.5 |
| management | 137.89 | 140.02 | 145.35 | 142.11 | 146.37 | 143.23 | 155.96 | 147.93 | 149.12 | 146.76 | 154.82 | 144.43 | 52.5 |

Eleven of the twelve seed runs meet every clock with the 5% bar. Every seed
of the release netlist does, the lowest client_word being 159.54 MHz on
seed 5 (6.4% above 150 MHz). Seed 7 of the variant meets 150 MHz but not the
bar, at 154.46 MHz (3.0%):

    FAIL  variant seed 7: client_word_clock: 154.46 MHz is +3.0% on 150.0 MHz, under the bar of 157.5 MHz
    closure: 11 of 12 seed runs meet every clock with the bar, hold and crossings

Hold was clean on all twelve (68,618 checks each, worst slack 59 ps, 17 ps
on V4), the routed crossings were within their bounds (12 pairs, none
failing), and every bitstream was read back with USERCODE 0x00020500.

No limiting path runs through the new step or event logic. The client_word
limits are the known ones, placed worse: on V7 lane 4's sequence checker
runs from word_errors to the CE of locked (1.67 ns logic, 4.80 ns routing),
the path that limited R4 of run 26 at 4.12 ns of routing, and on R5 channel
1's payload checker runs from word_miss_search to latest_locked (1.29 ns,
4.97 ns). The window logic sets the lock rules and error counts of the
interface specification to the cycle, so it was not changed for this run
(README known issues).

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| R4 | channel 3 payload checker history to word_miss_own (1.48, 4.51) | channel 2 ingress RAM DOB to window (4.80, 3.53) | line command address to test read data (1.29, 4.43) | SPI receive to reply CE (1.65, 5.60) |
| R5 | channel 1 payload checker word_miss_search to latest_locked (1.29, 4.97) | channel 3 ingress RAM DOA to window (4.64, 3.70) | bank 14 RAM to read_data (4.26, 1.27) | SPI receive to request CE (1.65, 5.49) |
| R6 | lane 8 receiver data_remaining to calibrate_request CE (1.48, 4.55) | channel 3 read_cell to owed (3.22, 5.41) | bank 14 RAM to read_data (4.26, 1.16) | SPI request to client crossing held address CE (1.48, 5.41) |
| R7 | lane 6 checker history to word_miss_own (1.48, 4.06) | channel 3 read_cell to owed (3.30, 5.76) | bank 14 RAM to read_data (4.26, 1.03) | SPI receive to request CE (1.65, 5.38) |
| R8 | client reset to client_data[15] IOL LSR (0.50, 5.26) | channel 2 ingress RAM DOB to window (4.80, 3.76) | line command address to test read data (1.29, 4.48) | SPI request to core reset request (1.65, 5.18) |
| R9 | lane 4 checker word_errors to locked CE (1.67, 4.13) | channel 3 read_cell to owed (3.28, 5.13) | bank 9 RAM to read_data (4.26, 1.15) | SPI receive to request CE (1.65, 5.33) |
| V4 | client I/O reset copy to the credit IOL LSR (0.50, 5.57) | channel 3 word_next to window CE (2.27, 6.25) | bank 15 RAM to read_data (4.26, 1.43) | SPI receive to request CE (1.48, 4.94) |
| V5 | lane 4 checker word_errors to locked CE (1.67, 4.43) | channel 3 ingress RAM DOB to window (4.80, 3.68) | bank 15 RAM to read_data (4.26, 1.31) | SPI receive to request CE (1.65, 5.11) |
| V6 | lane 6 receiver slip_offset to captured CE (1.46, 4.47) | channel 3 ingress RAM DOB to window (4.80, 4.04) | bank 10 RAM to read_data (4.26, 1.31) | client gap count Gray stage to ALARM_ENABLE (1.84, 4.87) |
| V7 | lane 4 checker word_errors to locked CE (1.67, 4.80) | channel 2 ingress RAM DOB to window (4.80, 3.46) | bank 6 RAM to read_data (4.26, 1.30) | SPI receive to reply CE (1.65, 5.16) |
| V8 | lane 10 checker word_errors to locked CE (1.67, 4.06) | channel 1 write pointer to owed (3.10, 5.58) | bank 6 RAM to read_data (4.26, 1.12) | SPI receive to reply CE (1.65, 4.80) |
| V9 | lane 0 receiver data_remaining to calibrate_request CE (1.29, 4.79) | channel 3 read_cell to owed (3.17, 5.34) | bank 8 RAM to read_data (4.26, 1.27) | SPI request to ALARM_ENABLE (1.84, 5.09) |

Against run 26 the lowest client_word of the release netlist fell from 168.12
to 159.54 MHz and that of the variant from 163.83 to 154.46 MHz, while the
limiting paths stayed in the same units. The change removes client logic
rather than adding it, so the spread is the placer's, as in run 26, where a
change in the core domain alone moved the release floor by 6.6 MHz.

runs/placement_run27_variant_seed7.png shows seed 7 of the variant, the seed
under the bar.

## Run 28: sequence checker window sum registered ahead (release 2.6 netlist)

Before the change, `scripts/pnr.sh` on run 27's variant netlist (SHA-1
8cf17b1a..., the netlist of the release 2.5 tree) with seed 7 gave client_word
154.46 MHz again, the figure of run 27 to the digit:

    Info: Max frequency for clock        '$glbnet$client_word_clock': 154.46 MHz (PASS at 150.01 MHz)

The limiting path ran from lane 4's word_errors flop, placed 24 columns from
the rest of its checker, through the 5-bit window adder, window_full and
unlock to the CE of locked. word_errors fed both the window and the error
count output, which the placer pulls toward the client test registers.

The checker now registers the window sum (the window's errors plus those of
the word being counted) a cycle ahead, straight from the miss counts, so the
loss is `window_end && (window_full || window_sum[4])` on flops only and
window_end is three flops (window_last is also registered ahead). word_errors
now feeds only the error count. The search misses are registered as one hit
flag per nibble, and the misses of a locked word are counted in bytes, so
the 16-bit payload checker's window sum adds two counts. The outputs are
unchanged to the cycle: the abc pdr proof in the prbs check
(tests/prbs/proof) proves locked, lock_lost and error_count equal to the
release 2.5 checker at WIDTH 4 and 16. A first form with registered
threshold flags put an add, a clear and four compares in series and gave
154.73 MHz for the client link out of context (against 200.92 MHz for the
release 2.5 link, seed 1), so it was replaced before this run. The final
form gave 189.39 MHz out of context, limited by the payload checker's
unchanged predicted_own path.

Netlists of 4796954 (`make -j3 closure`, 32 min 55 s wall): release
12d4948b..., variant d57079a7.... The design has 34,290 TRELLIS_FF (104 fewer
than run 27), 44,133 and 44,128 TRELLIS_COMB and 136 DP16KD.

| Clock (MHz) | R4 | R5 | R6 | R7 | R8 | R9 | V4 | V5 | V6 | V7 | V8 | V9 | Bar |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| client_word | 173.52 | 178.54 | 173.70 | 175.65 | 173.79 | 171.61 | 172.06 | 176.40 | 181.85 | 171.88 | 175.93 | 165.89 | 157.5 |
| core | 119.65 | 119.52 | 111.68 | 120.53 | 119.40 | 121.97 | 114.73 | 117.61 | 113.70 | 114.12 | 117.16 | 113.91 | 94.5 |
| line_word | 188.29 | 186.22 | 174.79 | 181.52 | 179.37 | 171.09 | 177.87 | 188.54 | 180.15 | 180.70 | 181.59 | 186.60 | 157.5 |
| management | 153.16 | 150.83 | 156.25 | 143.97 | 145.43 | 139.06 | 154.44 | 151.10 | 138.08 | 135.59 | 148.19 | 155.28 | 52.5 |

    closure: 12 of 12 seed runs meet every clock with the bar, hold and crossings

Every seed of both netlists meets every clock with the 5% bar. The lowest
client_word is 171.61 MHz on R9 and 165.89 MHz on V9 (run 27: 159.54 and
154.46). Hold was clean on all twelve (68,262 checks each, worst slack
17 ps on R4, 59 ps elsewhere), the routed crossings were within their
bounds (12 pairs, none failing), and every bitstream was read back with
USERCODE 0x00020600.

No client_word limit runs through a sequence checker. The limits are the
client I/O reset copy's route to the credit output's IOL (R4, R5, R7, V4,
V7, V8, 5.11 to 5.32 ns of routing), lane receiver state and calibration
flops (R6, V5, V6, V9), a lane tap read into the client page (R8) and a
channel's gap_error into flush_pending (R9).

| Seed | client_word | core | line_word | management |
|---|---|---|---|---|
| R4 | client I/O reset copy to the credit IOL LSR (0.50, 5.27) | channel 0 read_cell to owed (3.17, 5.18) | bank 10 RAM to read_data (4.26, 1.05) | SPI request to ALARM_ENABLE (1.65, 4.87) |
| R5 | client I/O reset copy to the credit IOL LSR (0.50, 5.11) | channel 3 word_next to window CE (2.34, 6.03) | bank 10 RAM to read_data (4.26, 1.11) | SPI receive to request CE (1.65, 4.97) |
| R6 | lane 14 receiver calibrate_phase to dwell (1.48, 4.28) | channel 2 encoder readable to row copy RAM RSTB (1.74, 7.21) | line_slot to lead_reached (2.22, 3.50) | SPI request to core reset request (1.65, 4.74) |
| R7 | client I/O reset copy to the credit IOL LSR (0.50, 5.20) | channel 2 ingress RAM DOB to window (4.80, 3.49) | bank 15 RAM to read_data (4.26, 1.25) | SPI request to ALARM_ENABLE (1.84, 5.11) |
| R8 | lane 11 receiver tap to client page group_data (0.75, 5.00) | framer 0 reset to channel 2 encoder columns_ready LSR (1.40, 6.97) | bank 15 RAM to read_data (4.26, 1.31) | SPI receive to reply (1.84, 5.04) |
| R9 | channel 0 gap_error to flush_pending (1.48, 4.35) | channel 2 word_next to window CE (2.45, 5.75) | bank 10 RAM to read_data (4.26, 1.58) | SPI receive to request CE (1.84, 5.36) |
| V4 | client I/O reset copy to the credit IOL LSR (0.50, 5.32) | channel 1 read_cell to owed (3.28, 5.44) | bank 15 RAM to read_data (4.26, 1.36) | SPI request to management client reset (1.84, 4.64) |
| V5 | lane 10 receiver current_state to its CE (1.29, 4.37) | channel 2 read_cell to owed (3.33, 5.17) | bank 14 RAM to read_data (4.26, 1.04) | SPI request to bus read data (1.84, 4.78) |
| V6 | lane 9 receiver judged to dwell (1.29, 4.20) | channel 3 word_next to window CE (2.45, 6.34) | bank 7 RAM to read_data (4.26, 1.29) | SPI request to ALARM_ENABLE (1.65, 5.59) |
| V7 | client I/O reset copy to the credit IOL LSR (0.50, 5.32) | framer 0 reset to channel 1 encoder word_t_code (1.12, 7.65) | bank 7 RAM to read_data (4.26, 1.27) | SPI request to ALARM_ENABLE (1.84, 5.54) |
| V8 | client I/O reset copy to the credit IOL LSR (0.50, 5.19) | channel 2 read_cell to owed (3.30, 5.24) | bank 9 RAM to read_data (4.26, 1.24) | SPI receive to request CE (1.65, 5.09) |
| V9 | lane 12 receiver current_state to its CE (1.29, 4.73) | channel 3 read_cell to owed (3.28, 5.50) | bank 6 RAM to read_data (4.26, 1.10) | SPI request to management client reset (1.84, 4.61) |

runs/placement_run28_variant_seed7.png shows seed 7 of the variant, the seed
under the bar in run 27.
