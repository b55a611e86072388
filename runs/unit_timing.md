# Out-of-context timing of the client link, the framer and the line side

Each unit was placed and routed alone with `--out-of-context --placer static`
by its script in syn/, against a third above each of its clocks: 200 MHz for
client_word and line_word, 120 MHz for core, 66.67 MHz for management. The
before figures are the release 2.0 RTL (3cb2242). The after figures are the
tree of "Specification: the row sequencer's step is a register fed by
look-ahead readiness" (f61c027), whose RTL is the release 2.1 RTL. Only
seeds 1 and 2 were run on the final tree; seed 3 is given where an earlier
run of the same unit had it.

| Unit, clock | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Target |
|---|---|---|---|---|---|
| Client link (syn/client_ooc.sh), client_word | 167.79 | 172.44 | 165.59 | 186.67 | 200 |
| Client link, core | 126.98 | 121.04 | 134.70 | 125.52 | 120 |
| Framer with t = 5 (syn/framer_ooc.sh), core | 131.35 | 123.17 | 133.64 | 129.62 | 120 |
| Line side (syn/line_ooc.sh), line_word | 181.16 | 169.43 | 183.45 | 184.33 | 200 |
| Line side, core | not recorded | 228.94 | not recorded | 214.36 | 120 |

The framer meets its target on both seeds, and the client link's core side
does too. The framer's margin at 120 MHz is 2.6% and 8.0%, because the row
sequencer's step is now a register and each channel holds a four-word buffer,
so the old step path is gone and the idle sequence decode of the framer
limits it instead:

```
Info:   clk-to-q  0.40  0.40 Source sequencer.word_index_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.12 Source channel[3].framer.payload_state_TRELLIS_FF_Q_19.DI
Info: 1.84 ns logic, 6.28 ns routing
```

The client link misses 200 MHz on both seeds. Its best figure is 186.67 MHz,
limited by the lane receivers' calibration logic (the dwell counter into the
tap enable, and the judged tap into the best run length), 1.3 to 1.5 ns of
logic and 4.1 to 4.3 ns of routing across the sixteen lanes. The payload
checker's miss count and the test registers' field select, which limited it
before, no longer show.

The line side misses 200 MHz, and its best figure is 184.33 MHz. Every line
clock limit, before and after, is the clock-to-out of an interleaver bank
RAM (4.26 ns, no output register) into the fabric register that now follows
it:

```
Info:   clk-to-q  4.26  4.26 Source interleaver.g_bank[8].bank.memory.0.0.DOB7
Info:      setup  0.00  5.90 Source interleaver.g_bank[8].bank.read_data_TRELLIS_FF_Q_8.M
Info: 4.26 ns logic, 1.64 ns routing
```

Yosys's ECP5 memory mapping sets the RAM output register to NOREG. The RAM's
own output register (0.72 ns clock-to-out in a small trial) would lift the
limit, but only with the DP16KD instantiated by hand, which the crossing
check does not yet follow. With the RAM path left untimed, the final line
RTL reaches 200.2 to 214.0 MHz out of context.

On the full device every clock keeps its 5% bar on seeds 4 to 9 (runs/pnr.md,
run 15), so the out-of-context shortfall of the client link and the line side
is listed in the README's known issues with the figures above.

## Client link after the lane calibration and loss registers

The client link was run again out of context (syn/client_ooc.sh, seeds 1
and 2) on two later trees. "Four-state run elaborates in Icarus ..."
(4bd822c) registers the lane receiver's end of dwell a cycle ahead; "Client
link: the test registers take a kept copy of the device reset ..." (56ee20f)
also compares the slip offset a cycle late, takes lane departures from
registered lane states and the loss tick a cycle ahead, and gives the test
registers their own reset copy.

| Tree | Seed 1 client_word | Seed 1 core | Seed 2 client_word | Seed 2 core | Target |
|---|---|---|---|---|---|
| f61c027 (above) | 172.44 | 121.04 | 186.67 | 125.52 | 200 / 120 |
| 4bd822c | 172.29 | 128.50 | 174.09 | 125.42 | 200 / 120 |
| 56ee20f | 189.83 | 133.40 | 177.65 | 129.38 | 200 / 120 |

With the dwell path gone, 4bd822c was limited by the loss logic of the
client link (the loss tick into the synchronous clear of its counter, 5.80
ns; a lane state through the sixteen-lane departure OR, 5.74 ns). On 56ee20f
the client link's best figure is 189.83 MHz, still short of 200 MHz. Seed 1
is limited by a lane receiver's state into the synchronous clear of its
calibration registers (the retrain and calibration request terms), seed 2 by
the test registers' write decode:

```
Info:   clk-to-q  0.40  0.40 Source g_lane[14].receiver.state_TRELLIS_FF_Q_1.Q
Info:      setup  0.29  5.27 Source g_lane[14].receiver.judged_TRELLIS_FF_Q.LSR
Info: 1.58 ns logic, 3.69 ns routing
Info:   clk-to-q  0.40  0.40 Source command_address_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  5.63 Source test_registers.lock_lost_clear_TRELLIS_FF_Q_16.DI
Info: 1.48 ns logic, 4.15 ns routing
```

Each register that replaces a compare has a simulation check in the RTL
(`ifndef SYNTHESIS`) that the register equals the compare wherever it is
used, and the test registers' reset copy has a check that no command reaches
the registers while they are in reset. Each check was seen to fire once in
tests/client on a planted fault: the end of dwell taken at TAP_CYCLES - 3
(lane_cells and eleven other tests fail on "dwell_last 1 against dwell
62"), the slip wrap compared against offset 0 (lane_cells, lane_damage,
lane_late_training and others), and the reset copy held at 1 (link_lane_test,
link_lane_test_reset and link_payload). The line side's RTL did not change
after f61c027, and the framer's changed only in the form of one assignment
(the next row kind written as an if chain for Icarus); neither was run out
of context again, so their figures above are those of f61c027.

## Line side after the staged test register decode

The line side was run again out of context (syn/line_ooc.sh, seeds 1 and 2)
on "Line test registers: the write is decoded into a one-hot select a cycle
before the per-block strobe flops" (9239b65), the first later tree whose
line RTL differs from f61c027.

| Tree | Seed 1 line_word | Seed 1 core | Seed 2 line_word | Seed 2 core | Target |
|---|---|---|---|---|---|
| f61c027 (above) | 169.43 | 228.94 | 184.33 | 214.36 | 200 / 120 |
| 9239b65 | 186.12 | 207.94 | 181.16 | 212.36 | 200 / 120 |

Both seeds are still limited by a bank RAM's clock-to-out into the read
data register (4.26 ns of logic, 1.11 and 1.26 ns of routing), so the best
figure of the line side is now 186.12 MHz and the test register decode does
not show among the limits. The management clock reaches 236.13 and
260.21 MHz against 66.67 MHz.

## Client link after the staged test register decode

The client link was run out of context again (syn/client_ooc.sh, seeds 1
and 2) on "Client test registers: the write is decoded into one-hot selects
a cycle before the per-block strobe flops ..." (f600a91), the release 2.1
tree.

| Tree | Seed 1 client_word | Seed 1 core | Seed 2 client_word | Seed 2 core | Target |
|---|---|---|---|---|---|
| 56ee20f (above) | 189.83 | 133.40 | 177.65 | 129.38 | 200 / 120 |
| f600a91 | 171.94 | 124.95 | 175.56 | 122.79 | 200 / 120 |

Both seeds are limited by the new select stage itself: the command stage's
address through the unmapped-offset decode (the refusal term), the valid
and write terms and the block decode into a LOCK_LOST clear select, six
LUTs in 5.70 to 5.82 ns (1.48 ns of logic). On the full device the same
path is the client_word limit of seeds 5 and 8 of run 20 (159.41 and
163.91 MHz), where the command stage sits next to the register crossing and
the route to the test registers adds 2.5 to 2.9 ns.

A trial that leaves the refusal term out of the write selects was also run.
A block's CONTROL and STATUS addresses are always mapped, so the term is
redundant there, and `yosys equiv_make`/`equiv_simple -seq 2`/`equiv_induct`
proved the trial module equal to the f600a91 module (2,184 equivalence
cells, none unproven; with one write data bit changed in the trial the same
script leaves 20 unproven). Out of context the trial reached 176.06 MHz
(seed 1, core 131.10 MHz) and 181.29 MHz (seed 2, core 128.83 MHz),
limited by a channel's credit acknowledge into its epoch flag and by the
payload checker's queue read. The trial is not in the release 2.1 tree,
because taking it would need another release run; it is listed in the
README's known issues.

## Client link of release 2.2

The client test registers of release 2.2 (05e2031) leave the refusal term
out of the write selects, as the trial above did. A block's CONTROL and
STATUS addresses are always mapped, so the term was redundant. The module was
proven equal to that of f600a91 again with Yosys (`read_slang` of both,
`proc; memory; opt_clean`, `equiv_make`, `async2sync`, `equiv_simple -seq 2`,
`equiv_induct`, `equiv_status -assert`): 2,289 equivalence cells, all
proven. The same script on a copy with bit 0 of the CONTROL write value
inverted stops with one unproven cell (`select_value`), so the proof can
fail.

The client link was run out of context on the release 2.2 tree
(syn/client_ooc.sh, seeds 1 and 2, beside six full-device routes).

| Tree | Seed 1 client_word | Seed 1 core | Seed 2 client_word | Seed 2 core | Target |
|---|---|---|---|---|---|
| f600a91 (release 2.1) | 171.94 | 124.95 | 175.56 | 122.79 | 200 / 120 |
| 05e2031 (release 2.2) | 176.06 | 131.10 | 181.29 | 128.83 | 200 / 120 |

The figures are those of the trial to the digit. Seed 1 is now limited by a
channel's synchronized credit epoch into its epoch-valid decode (four LUTs),
and seed 2 by the payload checker's queue read index. The write select
decode no longer shows among the limits. The kept copy of the client reset
for the credit output's I/O logic is outside the client link, so it does
not show here; runs/pnr.md (run 21) gives its effect on the full device.

## Client link after the channel and payload checker stages

Three limits of the release 2.2 client link were taken apart, each at the
register that its path passes.

- A channel's cell start logic into its FIFO write address enable (run 22,
  seed 6, six LUTs and 5.32 ns of routing). The FIFO address and word are now
  taken on every popped set, so their 137 flops have the popped flag as
  enable. Pops are at least three cycles apart, so the word never changes at
  the edge that writes it, and the LUT RAM of the payload checker keeps the
  hold margin it had.
- The synchronized credit epoch through the epoch compare into the new epoch
  flag (seed 1). The delivered pair is taken into local flops and compared a
  cycle later, so a new epoch acts two client cycles after its delivery, one
  more than before. Specification sections 5.3 and 13.5 say so. Updates come
  at least two cycles apart (a simulation check asserts it), so the held pair
  is the one that acts. The credit/flush model needs no change, because it
  already lets the client side take a delivered pair at any later time, and
  the next pair cannot arrive before the take.
- The payload checker's read index through the queue LUT RAM and the chunk
  select (seed 2). The half word that holds the chunk is registered after the
  queue read, and the chunk is selected from it, so a chunk reaches the
  sequence checker a cycle later. The queue's held words, and with them the
  figures of specification section 12.6, are unchanged.

The first out-of-context run of these stages (6503463) moved both seeds onto
the channel's cell state decision, seven LUTs from the cell state back into
itself:

```
Info:   clk-to-q  0.40  0.40 Source g_channel[1].unit.cell_state_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.87 Source g_channel[1].unit.cell_state_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 4.22 ns routing
```

The cell state now takes the abort term (lanes not all aligned, or a deskew
overflow), the last data word, the popped start set and the start checks from
flags registered a cycle ahead, and its next state is written as one case per
state. Each flag has a simulation check against its definition. With the
flags replaced by their definitions, `yosys equiv_make`, `equiv_simple -seq 2`
and `equiv_induct` proved the module equal to that of 31cf456 (1,352
equivalence cells, all proven); with the CLOSE state's new-epoch exit changed
to CELL_HUNT the same script leaves two unproven. Counted in the synthesized
netlist, the deepest cone into the cell state fell from seven LUTs to six.

The client link was run out of context (syn/client_ooc.sh, seeds 1 and 2 side
by side, beside other place-and-route runs) on three trees. ad44b81 only
removes the popped_alone flop, which nothing read any more, but its netlist
differs from that of e29a364 by six LUTs, so both are given.

| Tree | Seed 1 client_word | Seed 1 core | Seed 2 client_word | Seed 2 core | Target |
|---|---|---|---|---|---|
| 05e2031 (release 2.2) | 176.06 | 131.10 | 181.29 | 128.83 | 200 / 120 |
| 6503463 (three stages) | 178.03 | 130.62 | 170.27 | 126.33 | 200 / 120 |
| e29a364 (cell state flags) | 181.29 | 127.50 | 176.40 | 123.05 | 200 / 120 |
| ad44b81 (popped_alone removed) | 181.09 | 132.73 | 183.72 | 130.51 | 200 / 120 |

None of the three paths limits any seed of e29a364 or ad44b81. Their limits
are listed below.

| Tree, seed | Limiting client_word path | Logic, routing (ns) |
|---|---|---|
| e29a364, 1 | payload checker's sequence checker, search miss count to its lock flag | 1.29, 4.22 |
| e29a364, 2 | test registers' read select to an error count part register (LSR) | 1.40, 4.27 |
| ad44b81, 1 | test registers' clear to their next_zeroed flag, seven LUTs | 1.48, 4.05 |
| ad44b81, 2 | channel 3 cell state through the flush causes to flush_pending, six LUTs | 1.48, 3.97 |

```
Info:   clk-to-q  0.40  0.40 Source test_registers.clear_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.52 Source test_registers.next_zeroed_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 4.05 ns routing
Info:   clk-to-q  0.40  0.40 Source g_channel[3].unit.cell_state_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.44 Source g_channel[3].unit.flush_pending_TRELLIS_FF_Q.DI
Info: 1.48 ns logic, 3.97 ns routing
```

The best figure of ad44b81 is 183.72 MHz, above both release 2.2 figures and
still short of 200 MHz. The flush cause decode of seed 2 lies within one
channel, but it still has six LUT levels, and registering its per-state terms
was not done. Full-device place and route was not run on these trees, so the
effect on the run 22 seed 6 path is inferred from the removed enable, not
measured. Nextpnr reports only the worst path of each clock, so the margin
left on the changed paths was not read.

The checks run on these trees are listed below.

| Check | Tree | Result |
|---|---|---|
| tests/client/run_tests.sh (make unit-client) | ad44b81 | 25 of 25 pass, lane_stale among them |
| make unit-prbs | ad44b81 | pass, the rule-break run stops at the queue assertion |
| make lint | ad44b81 | 50 files clean (it failed on 6a32f4b, unused popped_alone) |
| tests/top/run.sh gaps | e29a364 | 70 pass, line compare 0 mismatched bits |
| tests/top/run.sh prbs | 6503463 | 100 pass, line compare 0 mismatched bits |
| tests/top/run.sh latency | ad44b81 | 64 pass |
| ci scenario, simulation and model compare | e29a364 and ad44b81 | 60 checks pass on each, 21,805,040 line bits compared, 0 mismatched |

Each new simulation check was seen to fire once on a planted fault in a copy:
the write capture check with the default clear of write_enable removed, the
credit update check with a testbench core sending updates in two consecutive
cycles, the abort flag with its reset value 0, the last word flag set at data
index 13, the popped start flag taken from heads_closing, and the start_fit
flag without its epoch compare (lane_stale). A copy of the payload checker
with its two half words swapped fails 24 checks of the payload bench (lock on
64 predictions, errors against injections and clean traffic, each on all
eight pattern settings).

## Client link out of context, release 2.3 tree

`syn/client_ooc.sh` seeds 1 and 2 side by side on the tree of 92f4964, with
the test register, lane receiver and one-hot cell state changes of this
release on top of the channel and payload checker stages above.

| Tree | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|
| 05e2031 (release 2.2) | 176.06 | 181.29 |
| ad44b81 (channel and payload checker stages) | 181.09 | 183.72 |
| 92f4964 (release 2.3 RTL before the reset copies) | 185.01 | 197.28 |
| 661f89a (release 2.3 RTL) | 191.53 | 176.68 |

Both seeds are still short of 200 MHz. Each is now limited inside a payload
checker's sequence checker (rtl/prbs/prbs_checker.sv):

```
seed 1: word_checker.word_errors -> window_sum carry -> window_full -> unlock -> locked CE
        1.67 ns logic, 3.73 ns routing
seed 2: word_checker.code_held -> six LUTs of the own-copy prediction -> word_miss_own
        1.48 ns logic, 3.59 ns routing
```

The window and prediction logic of the sequence checker is shared by the 16
lane checkers and the four payload checkers, and the lock rules and error
counts of the interface specification depend on its exact cycle, so it was
left. On the full device the sequence checker limited three seeds of run 23,
all above the bar (165.04 to 171.20 MHz), and one seed of its first look at
159.85 MHz.

On 661f89a, the release 2.3 RTL with a reset copy per checker and the
registered retrain, the same script gave 191.53 and 176.68 MHz. Seed 2 is
limited by the sequence checker's window path of lane 12 (word_errors ->
window_sum carry -> window_full -> unlock -> locked CE, 1.67 ns logic, 3.99 ns
routing), the path of seed 1 on 92f4964, here with longer routes; seed 1 by
channel 3's deskew buffer read into the cell head data (LUT RAM read and two
LUTs, 1.29 ns logic, 3.93 ns routing). The seed-to-seed spread of the client
link alone (176.68 to 197.28 MHz over four runs of two trees) is larger than
the change between the trees. The sequence checker was left for the reason
above; on the full device the client_word limits of run 25 lie elsewhere
(runs/pnr.md), at 163.61 MHz and above.

On 632cd36, the release 2.4 RTL with the restart rule in each framer channel,
syn/framer_ooc.sh with t = 5 gave 130.70 MHz on seed 1 at its 120 MHz target
(123.17 MHz on f61c027). The limit is the row sequencer's word_index into a
channel's idle sequence state (prbs_state), as on the full device's V6 of run
26; the new slot compare is not on it. Seed 2 was not run.
