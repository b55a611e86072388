// ============================================================================
// tb_staircase_encoder.sv
// Self-checking testbench for the staircase encoder
// ============================================================================

`timescale 1ns / 1ps

module tb_staircase_encoder #(
    parameter bit ENABLE_T5 = 1'b0
);

    localparam int MAX_BLOCKS   = 32;
    localparam int ROWS         = 256;
    localparam int BLOCK_BUDGET = 2048 + 64;

    // ------------------------------------------------------------------------
    // Clock and run options
    // ------------------------------------------------------------------------

    logic clock = 1'b0;
    logic reset = 1'b1;

    always #5.555 clock = ~clock;

    string vector_folder;
    string mode;
    int    seed;
    int    blocks;
    int    input_stall_percent;
    int    output_stall_percent;
    int    output_hold_cycles;
    int    timeout_cycles;
    int    dump_file;

    logic [255:0] info_rows     [MAX_BLOCKS * ROWS];
    logic [255:0] expected_rows [MAX_BLOCKS * ROWS];
    logic [255:0] received_rows [MAX_BLOCKS * ROWS];
    logic [2:0]   block_rate    [MAX_BLOCKS];

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [31:0]  word;
    logic         valid;
    logic [7:0]   row;
    logic [2:0]   word_index;
    logic         block_start;
    logic [2:0]   t;
    logic         ready;
    logic [127:0] out_data;
    logic         out_valid;
    logic         out_beat;
    logic [7:0]   out_row;
    logic         out_block_first;
    logic         out_ready;

    staircase_encoder #(
        .ENABLE_T5 (ENABLE_T5)
    ) encoder (
        .clock           (clock),
        .reset           (reset),
        .word            (word),
        .valid           (valid),
        .row             (row),
        .word_index      (word_index),
        .block_start     (block_start),
        .t               (t),
        .ready           (ready),
        .out_data        (out_data),
        .out_valid       (out_valid),
        .out_beat        (out_beat),
        .out_row         (out_row),
        .out_block_first (out_block_first),
        .out_ready       (out_ready)
    );

    // ------------------------------------------------------------------------
    // Spec arithmetic
    // ------------------------------------------------------------------------

    function automatic logic [50:0] generator(input int rate);
        case (rate)
            2:       return 51'h101877;
            3:       return 51'h50a91113;
            4:       return 51'h182ebe91e9b;
            default: return 51'h6f21ce1015ff9;
        endcase
    endfunction

    // Bit 511 is the x^511 coefficient. The remainder is that of w(x) x^(10t).
    function automatic logic [50:0] remainder(input logic [511:0] codeword, input int rate);
        logic [50:0] mask;
        logic [50:0] value;
        logic        feedback;
        int          degree;
        degree = 10 * rate;
        mask   = (51'(1) << degree) - 51'(1);
        value  = '0;
        for (int j = 511; j >= 0; j--) begin
            feedback = value[degree-1] ^ codeword[j];
            value    = (value << 1) & mask;
            if (feedback)
                value = value ^ (generator(rate) & mask);
        end
        return value;
    endfunction

    function automatic logic [255:0] previous_column(input int block, input int column);
        logic [255:0] bits;
        for (int r = 0; r < ROWS; r++)
            bits[255 - r] = (block < 0) ? 1'b0 : received_rows[block * ROWS + r][255 - column];
        return bits;
    endfunction

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("vectors=%s", vector_folder))
            $fatal(1, "no +vectors folder");
        if (!$value$plusargs("mode=%s", mode))
            mode = "stall";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("blocks=%d", blocks))
            $fatal(1, "no +blocks count");
        if (blocks < 1 || blocks > MAX_BLOCKS)
            $fatal(1, "block count %0d out of range", blocks);

        for (int i = 0; i < MAX_BLOCKS * ROWS; i++) begin
            info_rows[i]     = 'x;
            expected_rows[i] = 'x;
        end
        $readmemh({vector_folder, "/info.hex"}, info_rows);
        $readmemh({vector_folder, "/coded.hex"}, expected_rows);
        $readmemh({vector_folder, "/rates.hex"}, block_rate);
        for (int i = 0; i < blocks * ROWS; i++)
            if ($isunknown(info_rows[i]) || $isunknown(expected_rows[i]))
                $fatal(1, "vector row %0d missing", i);
        for (int k = 0; k < blocks; k++)
            if ($isunknown(block_rate[k]) || block_rate[k] < 2 || block_rate[k] > 5)
                $fatal(1, "block %0d has no valid t", k);

        case (mode)
            "greedy": begin
                input_stall_percent  = 0;
                output_stall_percent = 0;
                output_hold_cycles   = 0;
            end
            "stall": begin
                input_stall_percent  = 25;
                output_stall_percent = 40;
                output_hold_cycles   = 6000;
            end
            "random": begin
                input_stall_percent  = 50;
                output_stall_percent = 70;
                output_hold_cycles   = 0;
            end
            default: $fatal(1, "unknown mode %s", mode);
        endcase
        timeout_cycles = output_hold_cycles + blocks * BLOCK_BUDGET * 12 + 20000;
        void'($urandom(seed));

        dump_file = 0;
        begin
            string dump_name;
            if ($value$plusargs("dump=%s", dump_name)) begin
                dump_file = $fopen(dump_name, "w");
                if (dump_file == 0)
                    $fatal(1, "cannot write %s", dump_name);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycle count and reset
    // ------------------------------------------------------------------------

    int cycle = 0;

    always @(posedge clock)
        cycle <= cycle + 1;

    always @(posedge clock)
        if (cycle == 20)
            reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Input side
    // ------------------------------------------------------------------------

    int       feed_index = 0;
    logic     feed_valid = 1'b0;
    logic [2:0] stray_rate = '0;
    int       block_start_cycle [MAX_BLOCKS];
    logic [255:0] feed_row;
    int       feed_block;
    int       feed_row_number;
    int       feed_word;

    always_comb begin
        feed_block      = feed_index / (ROWS * 8);
        feed_row_number = (feed_index / 8) % ROWS;
        feed_word       = feed_index % 8;
        feed_row        = info_rows[(feed_index / 8) % (MAX_BLOCKS * ROWS)];
        valid           = feed_valid;
        word            = feed_row[255 - 32 * feed_word -: 32];
        row             = feed_row_number[7:0];
        word_index      = feed_word[2:0];
        block_start     = feed_row_number == 0 && feed_word == 0;

        // t only counts with block_start, so it is scrambled elsewhere
        t = block_start ? block_rate[feed_block % MAX_BLOCKS] : stray_rate;
    end

    always @(posedge clock) begin
        int next_index;
        stray_rate <= 3'($urandom);
        if (reset) begin
            feed_valid <= 1'b0;
        end else begin
            next_index = feed_index;
            if (feed_valid && ready) begin
                if (block_start)
                    block_start_cycle[feed_block] = cycle;
                next_index = feed_index + 1;
            end
            feed_index <= next_index;
            if (!feed_valid || ready)
                feed_valid <= next_index < blocks * ROWS * 8
                              && $urandom_range(99, 0) >= input_stall_percent;
        end
    end

    // ------------------------------------------------------------------------
    // Output side
    // ------------------------------------------------------------------------

    int     beat_index = 0;
    int     errors = 0;
    int     bit_errors = 0;
    int     codeword_errors = 0;
    int     held_changes = 0;
    int     block_first_cycle [MAX_BLOCKS];
    logic   [127:0] held_data;
    logic   held_pending = 1'b0;
    logic   [255:0] current_row;

    always @(posedge clock) begin
        if (reset || cycle < output_hold_cycles)
            out_ready <= 1'b0;
        else
            out_ready <= $urandom_range(99, 0) >= output_stall_percent;
    end

    always @(posedge clock) begin
        if (!reset) begin

            // hold while stalled
            if (held_pending && (!out_valid || out_data != held_data))
                held_changes++;
            held_pending <= out_valid && !out_ready;
            held_data    <= out_data;

            if (out_valid && out_ready) begin
                int block;
                int row_number;
                int beat;
                logic [127:0] expected;
                block      = beat_index / (ROWS * 2);
                row_number = (beat_index / 2) % ROWS;
                beat       = beat_index % 2;

                if (block >= blocks) begin
                    errors++;
                    $display("ERROR cycle %0d: output beat after the last block", cycle);
                end else begin
                    expected = beat == 0 ? expected_rows[block * ROWS + row_number][255:128]
                                         : expected_rows[block * ROWS + row_number][127:0];
                    if (out_beat !== 1'(beat) || out_row !== 8'(row_number)
                        || out_block_first !== (row_number == 0 && beat == 0)) begin
                        errors++;
                        if (errors <= 10)
                            $display("ERROR cycle %0d: block %0d row %0d beat %0d tagged row %0d beat %0d first %0d",
                                     cycle, block, row_number, beat, out_row, out_beat, out_block_first);
                    end
                    if (out_data !== expected) begin
                        for (int i = 0; i < 128; i++)
                            if (out_data[i] !== expected[i]) begin
                                bit_errors++;
                                if (bit_errors <= 10)
                                    $display("MISMATCH cycle %0d: block %0d t %0d row %0d column %0d got %b expected %b",
                                             cycle, block, block_rate[block], row_number,
                                             128 * beat + 127 - i, out_data[i], expected[i]);
                            end
                    end
                    if (out_block_first === 1'b1 && beat == 0 && row_number == 0)
                        block_first_cycle[block] = cycle;

                    if (beat == 0) begin
                        current_row[255:128] = out_data;
                    end else begin
                        current_row[127:0] = out_data;
                        received_rows[block * ROWS + row_number] = current_row;
                        if (dump_file != 0)
                            $fwrite(dump_file, "%0d %0d %0d %064h\n", block, block_rate[block],
                                    row_number, current_row);
                        if (remainder({previous_column(block - 1, row_number), current_row},
                                      int'(block_rate[block])) != '0) begin
                            codeword_errors++;
                            if (codeword_errors <= 10)
                                $display("CODEWORD cycle %0d: block %0d t %0d row %0d is not a codeword",
                                         cycle, block, block_rate[block], row_number);
                        end
                    end
                end
                beat_index <= beat_index + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    initial begin
        int throughput_errors;
        int interval;
        throughput_errors = 0;

        wait (!reset);
        while (beat_index < blocks * ROWS * 2 && cycle < timeout_cycles)
            @(posedge clock);
        repeat (200) @(posedge clock);

        if (beat_index < blocks * ROWS * 2) begin
            errors++;
            $display("ERROR: time-out after %0d cycles with %0d of %0d beats out, %0d of %0d words in",
                     cycle, beat_index, blocks * ROWS * 2, feed_index, blocks * ROWS * 8);
        end

        // steady state in greedy mode
        if (mode == "greedy" && beat_index >= blocks * ROWS * 2) begin
            for (int k = 2; k < blocks; k++) begin
                interval = block_start_cycle[k] - block_start_cycle[k - 1];
                $display("block %0d: input interval %0d, output interval %0d cycles", k,
                         interval, block_first_cycle[k] - block_first_cycle[k - 1]);
                if (interval > BLOCK_BUDGET
                    || block_first_cycle[k] - block_first_cycle[k - 1] > BLOCK_BUDGET)
                    throughput_errors++;
            end
            if (blocks < 4) begin
                throughput_errors++;
                $display("ERROR: too few blocks to judge the steady state");
            end
        end

        if (held_changes != 0)
            $display("WARNING: output changed %0d times while stalled", held_changes);
        if (dump_file != 0)
            $fclose(dump_file);

        $display("mode %s seed %0d t5 %0d: %0d blocks, %0d beats, %0d bit mismatches, %0d bad codewords, %0d tag errors, %0d throughput failures, %0d cycles",
                 mode, seed, encoder.ENABLE_T5, blocks, beat_index, bit_errors, codeword_errors, errors,
                 throughput_errors, cycle);
        if (errors == 0 && bit_errors == 0 && codeword_errors == 0 && throughput_errors == 0) begin
            $display("TEST PASSED");
            $finish;
        end else begin
            $display("TEST FAILED");
            $fatal(1, "encoder testbench failed");
        end
    end

endmodule
