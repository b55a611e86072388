// ============================================================================
// staircase_encoder.sv
// Staircase block encoder for one channel
// ============================================================================

module staircase_encoder #(
    parameter bit ENABLE_T5 = 1'b0
) (
    input  logic         clock,
    input  logic         reset,

    input  logic [31:0]  word,
    input  logic         valid,
    // The position comes from the encoder's own counters. row and
    // word_index are only compared with them in simulation.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   row,
    input  logic [2:0]   word_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         block_start,
    input  logic [2:0]   t,
    output logic         ready,
    output logic         ready_taken,
    output logic         ready_held,

    output logic [127:0] out_data,
    output logic         out_valid,
    output logic         out_beat,
    output logic [7:0]   out_row,
    output logic         out_block_first,
    input  logic         out_ready
);

    // ------------------------------------------------------------------------
    // Block slots
    // ------------------------------------------------------------------------

    // Three slots, each a row copy and a column copy of four 512x32 RAMs.
    // Row copy: row r word w in bank w mod 4 at 2r + w div 4.
    // Column copy: column c word s in bank (s + c div 32) mod 4 at 2c + s div 4.
    logic [2:0][3:0]       row_write_enable, row_read_enable;
    logic [2:0][3:0][8:0]  row_write_address, row_read_address;
    logic [2:0][3:0][31:0] row_write_data, row_read_data;

    logic [2:0][3:0]       column_write_enable, column_read_enable;
    logic [2:0][3:0][8:0]  column_write_address, column_read_address;
    logic [2:0][3:0][31:0] column_write_data, column_read_data;

    for (genvar s = 0; s < 3; s++) begin : slot
        for (genvar b = 0; b < 4; b++) begin : bank
            encoder_ram row_copy (
                .clock         (clock),
                .write_enable  (row_write_enable[s][b]),
                .write_address (row_write_address[s][b]),
                .write_data    (row_write_data[s][b]),
                .read_enable   (row_read_enable[s][b]),
                .read_address  (row_read_address[s][b]),
                .read_data     (row_read_data[s][b])
            );

            encoder_ram column_copy (
                .clock         (clock),
                .write_enable  (column_write_enable[s][b]),
                .write_address (column_write_address[s][b]),
                .write_data    (column_write_data[s][b]),
                .read_enable   (column_read_enable[s][b]),
                .read_address  (column_read_address[s][b]),
                .read_data     (column_read_data[s][b])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Input position and block state
    // ------------------------------------------------------------------------

    logic       accept;
    logic [7:0] position_row;
    logic [2:0] position_index;
    logic       at_block_start, at_block_end, block_end;
    logic [1:0] build_slot, previous_slot;
    logic [2:0] busy, readable;
    logic [8:0] columns_ready;
    logic       previous_zero;
    logic [1:0] block_t_code, word_t_code;

    logic       turner_progress_valid, turner_block_turned;
    logic [8:0] turner_progress_columns;
    logic [1:0] turner_write_slot;
    logic       reader_block_done;
    logic [1:0] reader_block_done_slot;

    // Descriptor t to t - 2. Unsupported values code as t = 4.
    function automatic logic [1:0] t_code_of(input logic [2:0] value);
        case (value)
            3'd2:    return 2'd0;
            3'd3:    return 2'd1;
            3'd5:    return ENABLE_T5 ? 2'd3 : 2'd2;
            default: return 2'd2;
        endcase
    endfunction

    assign accept         = valid && ready;
    assign at_block_start = position_row == 8'd0 && position_index == 3'd0;
    assign at_block_end   = position_row == 8'd255 && position_index == 3'd7;
    assign block_end      = accept && at_block_end;
    assign previous_slot  = (build_slot == 2'd0) ? 2'd2 : build_slot - 2'd1;
    assign word_t_code    = block_start ? t_code_of(t) : block_t_code;

    always_ff @(posedge clock) begin
        if (reset) begin
            position_row   <= '0;
            position_index <= '0;
            build_slot     <= '0;
            block_t_code   <= 2'd0;
            previous_zero  <= 1'b1;
        end else if (accept) begin
            position_index <= position_index + 3'd1;
            if (position_index == 3'd7)
                position_row <= position_row + 8'd1;
            if (block_start)
                block_t_code <= t_code_of(t);
            if (at_block_end) begin
                build_slot    <= (build_slot == 2'd2) ? 2'd0 : build_slot + 2'd1;
                previous_zero <= 1'b0;
            end
        end
    end

    // A slot is busy from its block start until the row reader has issued
    // its last beat, and readable once its last strip is turned.
    always_ff @(posedge clock) begin
        if (reset) begin
            busy     <= '0;
            readable <= '0;
        end else begin
            for (int s = 0; s < 3; s++) begin
                if (reader_block_done && reader_block_done_slot == 2'(s)) begin
                    busy[s]     <= 1'b0;
                    readable[s] <= 1'b0;
                end else begin
                    if (accept && at_block_start && build_slot == 2'(s))
                        busy[s] <= 1'b1;
                    if (turner_block_turned && turner_write_slot == 2'(s))
                        readable[s] <= 1'b1;
                end
            end
        end
    end

    // Columns of the previous block below columns_ready hold their last
    // strip. B(-1) is zero, so all columns count as ready after reset.
    always_ff @(posedge clock) begin
        if (reset)
            columns_ready <= 9'd256;
        else if (block_end)
            columns_ready <= 9'd0;
        else if (turner_progress_valid)
            columns_ready <= turner_progress_columns;
    end

    // ------------------------------------------------------------------------
    // Input ready
    // ------------------------------------------------------------------------

    // A row starts only when the previous block's column of the same index
    // is complete and, for row 0, when the slot has been read out. Both
    // outcomes are prepared from registers a cycle early so that valid only
    // selects one.
    logic ready_if_held, ready_if_taken, next_ready;
    logic ready_if_held_after, ready_if_taken_after, row_following_ready;

    always_comb begin
        if (position_index != 3'd0)
            ready_if_held = 1'b1;
        else
            ready_if_held = (position_row != 8'd0 || !busy[build_slot])
                            && columns_ready > 9'(position_row);

        if (at_block_end)
            ready_if_taken = 1'b0;
        else if (position_index != 3'd7)
            ready_if_taken = 1'b1;
        else
            ready_if_taken = columns_ready > 9'(position_row) + 9'd1;

        // both outcomes once more after a take, which moves the position
        // on by one word and ends the block after row 255
        row_following_ready  = position_row != 8'd255 && columns_ready > 9'(position_row) + 9'd1;
        ready_if_taken_after = position_index != 3'd6 || row_following_ready;
        ready_if_held_after  = position_index != 3'd7 || row_following_ready;
    end

    // ready_taken and ready_held are ready_if_taken and ready_if_held of the
    // next cycle, judged with columns_ready and busy of this one. Within a
    // block both only move towards ready, so the look-ahead can be late by a
    // cycle but never early. After a take that ends the block columns_ready
    // is zero, which row_following_ready covers.
    logic ready_registered;

    always_ff @(posedge clock) begin
        if (reset) begin
            ready_taken <= 1'b0;
            ready_held  <= 1'b0;
        end else begin
            ready_taken <= accept ? ready_if_taken_after : ready_if_taken;
            ready_held  <= accept ? ready_if_held_after : ready_if_held;
        end
    end

    assign next_ready = accept ? ready_taken : ready_held;

    // The reset input is asserted asynchronously, so both handshakes are
    // gated with it to refuse transfers before the first reset edge.
    always_ff @(posedge clock) begin
        if (reset)
            ready_registered <= 1'b0;
        else
            ready_registered <= next_ready;
    end

    assign ready = ready_registered && !reset;

    // ------------------------------------------------------------------------
    // Column reads for the parity
    // ------------------------------------------------------------------------

    // The column word for the next expected word is read every cycle, so the
    // valid input does not reach the RAM enables. B(-1) reads nothing and the
    // cleared RAM outputs give zeros.
    logic [1:0] column_bank;

    assign column_bank = position_index[1:0] + position_row[6:5];

    for (genvar s = 0; s < 3; s++) begin : column_read
        for (genvar b = 0; b < 4; b++) begin : bank
            assign column_read_enable[s][b]  = !previous_zero && previous_slot == 2'(s) && column_bank == 2'(b);
            assign column_read_address[s][b] = {position_row, position_index[2]};
        end
    end

    // ------------------------------------------------------------------------
    // Input pipeline
    // ------------------------------------------------------------------------

    logic        stage1_valid, stage2_valid, stage3_valid, stage4_valid;
    logic [31:0] stage1_word, stage2_word, stage3_row_word, stage3_column_word, stage4_word;
    logic [7:0]  stage1_row, stage2_row, stage3_row, stage4_row, stage5_row, stage6_row;
    logic [2:0]  stage1_index, stage2_index, stage3_index, stage4_index;
    logic [1:0]  stage1_slot, stage2_slot, stage3_slot, stage4_slot, stage5_slot, stage6_slot;
    logic [1:0]  stage1_t_code, stage2_t_code, stage3_t_code;

    always_ff @(posedge clock) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= accept;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    // Parity positions of words 6 and 7 are forced to zero.
    logic [63:0]  parity_mask;
    logic [31:0]  masked_word;
    logic [31:0]  column_word;
    logic [383:0] column_outputs;

    always_comb begin
        case (stage1_t_code)
            2'd0:    parity_mask = 64'h0000_0000_000f_ffff;
            2'd1:    parity_mask = 64'h0000_0000_3fff_ffff;
            2'd2:    parity_mask = 64'h0000_00ff_ffff_ffff;
            default: parity_mask = 64'h0003_ffff_ffff_ffff;
        endcase
    end

    assign masked_word = (stage1_index == 3'd6) ? stage1_word & ~parity_mask[63:32]
                       : (stage1_index == 3'd7) ? stage1_word & ~parity_mask[31:0]
                       :                          stage1_word;

    // Only the RAM being read has a non-zero output.
    assign column_outputs = column_read_data;

    always_comb begin
        column_word = '0;
        for (int i = 0; i < 12; i++)
            column_word |= column_outputs[32 * i +: 32];
    end

    always_ff @(posedge clock) begin
        stage1_word        <= word;
        stage1_row         <= position_row;
        stage1_index       <= position_index;
        stage1_slot        <= build_slot;
        stage1_t_code      <= word_t_code;

        stage2_word        <= masked_word;
        stage2_row         <= stage1_row;
        stage2_index       <= stage1_index;
        stage2_slot        <= stage1_slot;
        stage2_t_code      <= stage1_t_code;

        stage3_row_word    <= stage2_word;
        stage3_column_word <= column_word;
        stage3_row         <= stage2_row;
        stage3_index       <= stage2_index;
        stage3_slot        <= stage2_slot;
        stage3_t_code      <= stage2_t_code;

        stage4_word        <= stage3_row_word;
        stage4_row         <= stage3_row;
        stage4_index       <= stage3_index;
        stage4_slot        <= stage3_slot;

        stage5_row         <= stage4_row;
        stage5_slot        <= stage4_slot;
        stage6_row         <= stage5_row;
        stage6_slot        <= stage5_slot;
    end

    // ------------------------------------------------------------------------
    // Parity engine
    // ------------------------------------------------------------------------

    logic        parity_valid;
    logic [63:0] parity;

    encoder_parity #(
        .ENABLE_T5 (ENABLE_T5)
    ) parity_engine (
        .clock        (clock),
        .reset        (reset),
        .valid        (stage3_valid),
        .first        (stage3_index == 3'd0),
        .last         (stage3_index == 3'd7),
        .t_code       (stage3_t_code),
        .row_word     (stage3_row_word),
        .column_word  (stage3_column_word),
        .parity_valid (parity_valid),
        .parity       (parity)
    );

    // ------------------------------------------------------------------------
    // Row copy writes
    // ------------------------------------------------------------------------

    // Words 0 to 5 are written four cycles after they are taken. Words 6
    // and 7 wait for the parity and are written together six cycles after
    // word 7, which is before words 2 and 3 of the next row can reach banks
    // 2 and 3.
    logic [31:0] held_word6, held_word7;
    logic [2:0][3:0] word_write, parity_write;

    always_ff @(posedge clock) begin
        if (stage4_valid && stage4_index == 3'd6)
            held_word6 <= stage4_word;
        if (stage4_valid && stage4_index == 3'd7)
            held_word7 <= stage4_word;
    end

    for (genvar s = 0; s < 3; s++) begin : row_write
        for (genvar b = 0; b < 4; b++) begin : bank
            logic [31:0] parity_word;

            assign parity_word = (b == 2) ? held_word6 | parity[63:32] : held_word7 | parity[31:0];

            assign word_write[s][b]   = stage4_valid && stage4_index < 3'd6 && stage4_slot == 2'(s)
                                        && stage4_index[1:0] == 2'(b);
            assign parity_write[s][b] = parity_valid && stage6_slot == 2'(s) && b >= 2;

            assign row_write_enable[s][b]  = word_write[s][b] || parity_write[s][b];
            assign row_write_address[s][b] = parity_write[s][b] ? {stage6_row, 1'b1} : {stage4_row, stage4_index[2]};
            assign row_write_data[s][b]    = parity_write[s][b] ? parity_word : stage4_word;
        end
    end

    // ------------------------------------------------------------------------
    // Corner turner
    // ------------------------------------------------------------------------

    logic                 turner_start;
    /* verilator lint_off UNUSEDSIGNAL */
    logic                 turner_active;      // simulation check only
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]           turner_read_enable;
    logic [1:0]           turner_read_slot;
    logic [8:0]           turner_read_address;
    logic                 turner_write_valid;
    logic [1:0][1:0]      turner_write_bank;
    logic [1:0][8:0]      turner_write_address;
    logic [1:0][31:0]     turner_write_data;

    // A strip is complete when the parity of its row 31 is written.
    assign turner_start = parity_valid && stage6_row[4:0] == 5'd31;

    encoder_corner_turner corner_turner (
        .clock                (clock),
        .reset                (reset),
        .start                (turner_start),
        .start_slot           (stage6_slot),
        .start_strip          (stage6_row[7:5]),
        .active               (turner_active),
        .row_read_enable      (turner_read_enable),
        .row_read_slot        (turner_read_slot),
        .row_read_address     (turner_read_address),
        .row_read_data        (row_read_data),
        .column_write_valid   (turner_write_valid),
        .column_write_slot    (turner_write_slot),
        .column_write_bank    (turner_write_bank),
        .column_write_address (turner_write_address),
        .column_write_data    (turner_write_data),
        .progress_valid       (turner_progress_valid),
        .progress_columns     (turner_progress_columns),
        .block_turned         (turner_block_turned)
    );

    logic [2:0][3:0] turner_write_a, turner_write_b;

    for (genvar s = 0; s < 3; s++) begin : column_write
        for (genvar b = 0; b < 4; b++) begin : bank
            assign turner_write_a[s][b] = turner_write_valid && turner_write_slot == 2'(s)
                                          && turner_write_bank[0] == 2'(b);
            assign turner_write_b[s][b] = turner_write_valid && turner_write_slot == 2'(s)
                                          && turner_write_bank[1] == 2'(b);

            assign column_write_enable[s][b]  = turner_write_a[s][b] || turner_write_b[s][b];
            assign column_write_address[s][b] = turner_write_b[s][b] ? turner_write_address[1] : turner_write_address[0];
            assign column_write_data[s][b]    = turner_write_b[s][b] ? turner_write_data[1] : turner_write_data[0];
        end
    end

    // ------------------------------------------------------------------------
    // Row reader
    // ------------------------------------------------------------------------

    logic       reader_out_valid;
    logic [3:0] reader_read_enable;
    logic [1:0] reader_read_slot;
    logic [8:0] reader_read_address;

    encoder_row_reader row_reader (
        .clock            (clock),
        .reset            (reset),
        .readable         (readable),
        .block_done       (reader_block_done),
        .block_done_slot  (reader_block_done_slot),
        .row_read_enable  (reader_read_enable),
        .row_read_slot    (reader_read_slot),
        .row_read_address (reader_read_address),
        .row_read_data    (row_read_data),
        .out_data         (out_data),
        .out_valid        (reader_out_valid),
        .out_beat         (out_beat),
        .out_row          (out_row),
        .out_block_first  (out_block_first),
        .out_ready        (out_ready)
    );

    assign out_valid = reader_out_valid && !reset;

    // The corner turner never reads a readable slot and the row reader reads
    // only readable slots, so each row copy read port has one user. The
    // address follows the registered owner, not the read decision.
    logic [2:0][3:0] turner_read, reader_read;

    for (genvar s = 0; s < 3; s++) begin : row_read
        for (genvar b = 0; b < 4; b++) begin : bank
            assign turner_read[s][b] = turner_read_enable[b] && turner_read_slot == 2'(s);
            assign reader_read[s][b] = reader_read_enable[b] && reader_read_slot == 2'(s);

            assign row_read_enable[s][b]  = turner_read[s][b] || reader_read[s][b];
            assign row_read_address[s][b] = readable[s] ? reader_read_address : turner_read_address;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    for (genvar s = 0; s < 3; s++) begin : port_check
        for (genvar b = 0; b < 4; b++) begin : bank
            always @(posedge clock) begin
                if (!reset) begin
                    assert (!(turner_read[s][b] && reader_read[s][b]))
                        else $error("row copy %0d bank %0d read port has two users", s, b);
                    assert (!(word_write[s][b] && parity_write[s][b]))
                        else $error("row copy %0d bank %0d write port has two users", s, b);
                    assert (!(turner_write_a[s][b] && turner_write_b[s][b]))
                        else $error("column copy %0d bank %0d write port has two users", s, b);
                    assert (!(row_write_enable[s][b] && row_read_enable[s][b]
                              && row_write_address[s][b] == row_read_address[s][b]))
                        else $error("row copy %0d bank %0d read and written at one address", s, b);
                    assert (!(column_write_enable[s][b] && column_read_enable[s][b]
                              && column_write_address[s][b] == column_read_address[s][b]))
                        else $error("column copy %0d bank %0d read and written at one address", s, b);
                end
            end
        end
    end

    always @(posedge clock) begin
        if (!reset) begin
            assert (!(turner_start && turner_active))
                else $error("strip completed while the corner turner is busy");

            if (accept) begin
                assert (row == position_row && word_index == position_index)
                    else $error("word row %0d index %0d, expected row %0d index %0d",
                                row, word_index, position_row, position_index);
                assert (block_start == at_block_start)
                    else $error("block_start does not match row 0 word 0");
                assert (!at_block_start || t == 3'd2 || t == 3'd3 || t == 3'd4 || (ENABLE_T5 && t == 3'd5))
                    else $error("block descriptor t = %0d is not supported", t);
                assert (position_index != 3'd7 || columns_ready > 9'(position_row))
                    else $error("row %0d takes a column that is not yet turned", position_row);
            end
        end
    end
`endif

endmodule
