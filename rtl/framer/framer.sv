// ============================================================================
// framer.sv
// Row sequencer and four channel framers
// ============================================================================

module framer #(
    parameter bit ENABLE_T5 = 1'b0
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             device_reset,

    // line slots decided, as the core sees them
    input  logic [15:0]      line_slot,

    // ingress
    output logic [3:0][2:0]  t_block,
    input  logic [3:0]       row_available,
    output logic [3:0]       row_take,
    output logic [3:0]       row_start,
    input  logic [3:0][31:0] row_word,
    input  logic [3:0]       row_word_valid,
    output logic [3:0]       row_word_ready,
    input  logic [3:0]       flush_seen,
    output logic [3:0]       flush_seen_clear,
    input  logic [3:0][7:0]  epoch,
    input  logic [3:0]       client_up,
    output logic [3:0]       payload_test,

    // rate control
    input  logic [3:0][2:0]  t_next,
    input  logic [3:0]       rate_request,
    output logic [3:0][2:0]  rate_t,
    output logic [3:0][2:0]  rate_pending_t,
    output logic [3:0][2:0]  rate_countdown,
    output logic [3:0][2:0]  rate_configured,
    output logic [3:0]       rate_busy,
    output logic [3:0]       rate_refused,
    output logic [3:0]       rate_refusal,

    // counters
    output logic [3:0][31:0] data_rows,
    output logic [3:0][31:0] idle_rows,
    output logic [31:0]      block_number,

    // test register access
    input  logic             test_access_valid,
    input  logic             test_access_write,
    input  logic [7:0]       test_access_address,
    input  logic [31:0]      test_access_write_data,
    input  logic [3:0]       test_access_byte_enable,
    output logic [31:0]      test_access_read_data,
    output logic             test_access_error,

    // encoders
    output logic [3:0][31:0] encoder_word,
    output logic [3:0]       encoder_valid,
    output logic [3:0][7:0]  encoder_row,
    output logic [3:0][2:0]  encoder_word_index,
    output logic [3:0]       encoder_block_start,
    output logic [3:0][2:0]  encoder_t,
    input  logic [3:0]       encoder_ready,
    input  logic [3:0]       encoder_ready_taken,
    input  logic [3:0]       encoder_ready_held
);

    logic        step;
    logic [7:0]  row;
    logic [2:0]  word_index;
    logic        header_capture;
    logic        row_decide;
    logic [15:0] header_block_number;
    logic [3:0]  channel_ready;

    row_sequencer #(.CHANNELS(4)) sequencer (
        .clock               (clock),
        .reset               (reset),
        .channel_ready       (channel_ready),
        .step                (step),
        .row                 (row),
        .word_index          (word_index),
        .header_capture      (header_capture),
        .row_decide          (row_decide),
        .block_number        (block_number),
        .header_block_number (header_block_number)
    );

    // payload generator registers, cleared by the device reset only
    logic [3:0][1:0] test_pattern;
    logic [3:0]      test_invert;
    logic [3:0]      test_enable;
    logic [3:0]      test_inject;
    logic [3:0]      test_active;

    core_test_registers test_registers (
        .clock              (clock),
        .reset              (device_reset),
        .access_valid       (test_access_valid),
        .access_write       (test_access_write),
        .access_address     (test_access_address),
        .access_write_data  (test_access_write_data),
        .access_byte_enable (test_access_byte_enable),
        .access_read_data   (test_access_read_data),
        .access_error       (test_access_error),
        .pattern            (test_pattern),
        .invert             (test_invert),
        .enable             (test_enable),
        .inject             (test_inject),
        .active             (test_active)
    );

    // Rows 1 to 255 are decided in the cycle of their row_start. A test
    // block decides none from the client stream.
    for (genvar c = 0; c < 4; c++) begin : row_starts
        assign row_start[c] = row_decide && !test_active[c];
    end

    // registered once here, so the count crosses from the interleaver writer
    // in a cycle of its own
    logic [15:0] line_slot_held;

    always_ff @(posedge clock)
        line_slot_held <= line_slot;

    for (genvar c = 0; c < 4; c++) begin : channel
        framer_channel #(
            .CHANNEL   (2'(c)),
            .ENABLE_T5 (ENABLE_T5)
        ) framer (
            .clock               (clock),
            .reset               (reset),
            .device_reset        (device_reset),
            .step                (step),
            .row                 (row),
            .word_index          (word_index),
            .header_capture      (header_capture),
            .row_decide          (row_decide),
            .header_block_number (header_block_number),
            .line_slot           (line_slot_held),
            .channel_ready       (channel_ready[c]),
            .t_block             (t_block[c]),
            .row_available       (row_available[c]),
            .row_take            (row_take[c]),
            .row_word            (row_word[c]),
            .row_word_valid      (row_word_valid[c]),
            .row_word_ready      (row_word_ready[c]),
            .flush_seen          (flush_seen[c]),
            .flush_seen_clear    (flush_seen_clear[c]),
            .epoch               (epoch[c]),
            .client_up           (client_up[c]),
            .test_enable         (test_enable[c]),
            .test_pattern        (test_pattern[c]),
            .test_invert         (test_invert[c]),
            .test_inject         (test_inject[c]),
            .test_active         (test_active[c]),
            .payload_test        (payload_test[c]),
            .t_next              (t_next[c]),
            .rate_request        (rate_request[c]),
            .rate_t              (rate_t[c]),
            .rate_pending_t      (rate_pending_t[c]),
            .rate_countdown      (rate_countdown[c]),
            .rate_configured     (rate_configured[c]),
            .rate_busy           (rate_busy[c]),
            .rate_refused        (rate_refused[c]),
            .rate_refusal        (rate_refusal[c]),
            .data_rows           (data_rows[c]),
            .idle_rows           (idle_rows[c]),
            .encoder_word        (encoder_word[c]),
            .encoder_valid       (encoder_valid[c]),
            .encoder_row         (encoder_row[c]),
            .encoder_word_index  (encoder_word_index[c]),
            .encoder_block_start (encoder_block_start[c]),
            .encoder_t           (encoder_t[c]),
            .encoder_ready       (encoder_ready[c]),
            .encoder_ready_taken (encoder_ready_taken[c]),
            .encoder_ready_held  (encoder_ready_held[c])
        );
    end

endmodule
