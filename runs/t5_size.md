# Size of the encoder and framer with t = 5

## 1. Run

The staircase encoder and the framer were each synthesized and placed and routed alone, once with ENABLE_T5 = 0 (before) and once with ENABLE_T5 = 1 (after). The tree measured is commit e9b4503, and the figures are those of the RTL at that commit. The encoder and framer sources (with the two test register files the framer reads) did not change after it, so the ENABLE_T5 = 1 figures are also those of the second release. The encoder used `syn/encoder_ooc.sh <build folder> 1 [t5]` and the framer `syn/framer_ooc.sh <build folder> 1 [t5]`. The four runs were made side by side on seed 1.

The tools were the same for all four runs.

| Tool         | Version                                    |
|--------------|--------------------------------------------|
| Yosys        | 0.69+post (git sha1 v0.69, Release)        |
| nextpnr-ecp5 | nextpnr-0.11.1                             |

Both scripts read the sources with `read_slang`, run `synth_ecp5 -nowidelut`, check the block RAM count in the Yosys statistics, and then run nextpnr-ecp5 with `--85k --package CABGA756 --speed 8 --out-of-context --placer static`. The pre-pack scripts constrain `clock` to 120 MHz, which is the 90 MHz core clock plus one third. The framer build reads `rtl/framer`, `rtl/common`, `generator_registers.sv` and `core_test_registers.sv` with top `framer`, and must hold exactly 0 block RAMs. The encoder must hold exactly 24. nextpnr runs without an allow-fail option, so a missed clock ends either script with an error. The encoder script runs nextpnr on three threads and the framer script on two.

The framer has 850 port bits. Out of context they are left unplaced (0 of 365 TRELLIS_IO), so the I/O count did not limit placement.

## 2. Results

The counts below are from the nextpnr device utilisation (TRELLIS_COMB, TRELLIS_FF, DP16KD) and from the Yosys statistics (LUT4, CCU2C). TRELLIS_COMB counts the LUT4 cells, both halves of every CCU2C and the feed-through LUTs that nextpnr adds when packing. Growth is given against the ENABLE_T5 = 0 run of the same unit.

| Unit    | Figure       | ENABLE_T5 = 0 | ENABLE_T5 = 1 | Growth         |
|---------|--------------|---------------|---------------|----------------|
| Encoder | TRELLIS_COMB | 4,541         | 4,714         | +173 (+3.81%)  |
| Encoder | Yosys LUT4   | 4,479         | 4,652         | +173 (+3.86%)  |
| Encoder | Yosys CCU2C  | 20            | 20            | 0              |
| Encoder | TRELLIS_FF   | 4,211         | 4,244         | +33 (+0.78%)   |
| Encoder | DP16KD       | 24            | 24            | unchanged      |
| Framer  | TRELLIS_COMB | 3,912         | 3,849         | −63 (−1.61%)   |
| Framer  | Yosys LUT4   | 3,574         | 3,511         | −63 (−1.76%)   |
| Framer  | Yosys CCU2C  | 148           | 148           | 0              |
| Framer  | TRELLIS_FF   | 893           | 893           | 0 (0.00%)      |
| Framer  | DP16KD       | 0             | 0             | unchanged      |

Both units meet the bar. Neither grows by more than a tenth in LUTs or FFs, and neither changes its RAM count. The encoder figures are the same as runs 6 and 7 of the staircase encoder out-of-context record.

Every run meets 120 MHz on seed 1.

| Unit    | ENABLE_T5 = 0 | ENABLE_T5 = 1 |
|---------|---------------|---------------|
| Encoder | 174.49 MHz    | 166.09 MHz    |
| Framer  | 129.63 MHz    | 131.35 MHz    |

## 3. Framer observations

In the framer, ENABLE_T5 only raises the highest t that a rate request may ask for (the `t_allowed` compare in `framer_channel`). The header already carries t in three bits, so the header CRC logic is the same at both settings. The fall of 63 LUTs is therefore not a real saving. It comes from ABC restructuring the flattened netlist differently after a one-constant change. As a cross-check, a synthesis only run that keeps the hierarchy (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`) gave 4,834 and 4,851 LUT4 (+17, +0.35%) and 960 FFs at both settings. The change lies in the four `framer_channel` instances, while `header_crc` stays at 443 LUT4 per channel. Flattening removes 67 FFs and 1,260 LUT4 that the hierarchical build keeps.

The framer has less timing margin than the encoder (7.71 ns against 8.33 ns). Its worst paths run through the shared `step` of the row sequencer, which is the AND of the four channels' readiness, into the next row's decision. The path of the ENABLE_T5 = 1 run has eight LUT levels.

```
Info:   clk-to-q  0.40  0.40 Source channel[0].framer.row_kind_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  3.14 Source channel[0].framer.step_LUT4_Z.F
Info:      logic  0.18  3.67 Source sequencer.row_end_LUT4_Z.F
Info:      logic  0.18  5.85 Source row_start_LUT4_Z.F
Info:      logic  0.18  7.49 Source channel[3].framer.row_take_LUT4_C_Z_LUT4_Z.F
Info:      setup  0.00  7.61 Source channel[3].framer.row_kind_TRELLIS_FF_Q_3.DI
Info: 1.84 ns logic, 5.78 ns routing
```

The ENABLE_T5 = 0 run fails first on the same logic, from the sequencer's `word_index` through `inject_pending` into the payload generator of channel 3 (1.65 ns logic, 6.06 ns routing).

## 4. Checks of the flow

The framer script was seen to fail on three bad inputs. A copy of the RTL with a 512 by 36 scratch memory added to `framer` made Yosys build one DP16KD, and the script stopped with "framer_ooc: 1 block RAMs, expected 0". Because an expected count of zero would also match a statistics file without a cell table, the script also refuses a file with no LUT4 line. An emptied statistics file stopped it with "framer_ooc: no cell counts in .../utilisation.txt". A copy of the pre-pack script constrained to 250 MHz made nextpnr exit with status 1 ("Max frequency for clock 'clock': 129.63 MHz (FAIL at 250.00 MHz)").

## 5. Not checked

Only seed 1 was routed. Hold time was not analysed, because this nextpnr flow reports setup only. Paths from and to the ports are not timed out of context. In the framer, `encoder_ready` and `row_word_valid` reach `step` through several LUT levels, so in the full design the route from each encoder adds to the worst path above. The hierarchical synthesis of section 3 was not placed and routed.
