// ============================================================================
// credit_lane_transmitter.sv
// Credit lane training, word cycle and scrambler
// ============================================================================

module credit_lane_transmitter #(
    parameter int TRAINING_CYCLES = 16384
) (
    input  logic            clock,
    input  logic            reset,

    input  logic [3:0][7:0] channel_epoch,
    input  logic [3:0][7:0] channel_granted,
    input  logic [3:0]      channel_valid,
    input  logic [3:0]      channel_test,
    input  logic [15:0]     lane_aligned,

    output logic [3:0]      credit_bits
);

    localparam logic [31:0] IDLE_WORD = 32'h6193BD41;

    // ------------------------------------------------------------------------
    // Word cycle
    // ------------------------------------------------------------------------

    logic        training;
    logic [$clog2(TRAINING_CYCLES)-1:0] training_count;
    logic [2:0]  nibble_index;
    logic [2:0]  word_slot;
    logic [31:0] word_shift;
    logic [31:0] next_word;
    logic [1:0]  channel;
    logic [30:0] credit_fields;
    logic [15:0] aligned_register;

    // The fields and parity of every channel are registered side by side,
    // and the slot only selects among them, so the parity tree and the
    // channel state stay off the select. The word is taken seven cycles
    // after the slot moves, so the extra cycle costs nothing.
    logic [3:0][30:0] channel_fields;
    logic [3:0]       channel_parity;

    for (genvar index = 0; index < 4; index++) begin : g_fields
        logic [30:0] fields;

        assign fields = {6'b110000, 2'(index), channel_granted[index], channel_epoch[index],
                         aligned_register[4*index +: 4], channel_valid[index], 1'b0, channel_test[index]};

        always_ff @(posedge clock) begin
            channel_fields[index] <= fields;
            channel_parity[index] <= ~^fields;
        end
    end

    // The next word is built every cycle from registered inputs and taken
    // at nibble 0, seven cycles after word_slot last moved.
    assign channel       = 2'(word_slot - 3'd1);
    assign credit_fields = channel_fields[channel];

    always_ff @(posedge clock) begin
        aligned_register <= lane_aligned;
        next_word        <= (word_slot == 3'd0) ? IDLE_WORD : {credit_fields, channel_parity[channel]};
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            training       <= 1'b1;
            training_count <= '0;
            nibble_index   <= '0;
            word_slot      <= '0;
            word_shift     <= '0;
        end else if (training) begin
            training_count <= training_count + 1'b1;
            if (int'(training_count) == TRAINING_CYCLES - 1) begin
                training     <= 1'b0;
                nibble_index <= '0;
                word_slot    <= '0;
            end
        end else begin
            nibble_index <= nibble_index + 3'd1;
            if (nibble_index == 3'd0) begin
                word_shift <= {next_word[27:0], 4'b0000};
                word_slot  <= (word_slot == 3'd4) ? 3'd0 : word_slot + 3'd1;
            end else begin
                word_shift <= {word_shift[27:0], 4'b0000};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scrambler
    // ------------------------------------------------------------------------

    // The history holds the transmitted bits, training included, so the far
    // descrambler is locked on the first scrambled bit.
    logic [3:0]  plain_nibble;
    logic [3:0]  line_nibble;
    logic [42:0] line_history;

    assign plain_nibble = (nibble_index == 3'd0) ? next_word[31:28] : word_shift[31:28];
    assign line_nibble  = training ? 4'b1010 : plain_nibble ^ line_history[42:39];

    always_ff @(posedge clock) begin
        if (reset) begin
            line_history <= '0;
            credit_bits  <= 4'b1010;
        end else begin
            line_history <= {line_history[38:0], line_nibble};
            credit_bits  <= line_nibble;
        end
    end

endmodule
