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
