// ============================================================================
// row_sequencer.sv
// Row and word stepping shared by the four channels
// ============================================================================

module row_sequencer #(
    parameter int CHANNELS = 4
) (
    input  logic                clock,
    input  logic                reset,
    input  logic [CHANNELS-1:0] channel_ready,
    output logic                step,
    output logic [7:0]          row,
    output logic [2:0]          word_index,
    output logic                header_capture,
    output logic                row_decide,
    output logic [31:0]         block_number,
    output logic [15:0]         header_block_number
);

    // launch holds the first cycle after reset for the header of block 0
    logic launch;
    logic launch_following;
    logic last_word;
    logic last_row;

    assign launch_following = 1'b0;

    // channel_ready is each channel's readiness for the next cycle, so step
    // is a register and the AND of the channels and the fan-out of step fall
    // in different cycles
    always_ff @(posedge clock) begin
        if (reset)
            step <= 1'b0;
        else
            step <= !launch_following && (&channel_ready);
    end

    assign header_capture      = launch || (step && last_word && last_row);
    assign row_decide          = step && last_word && !last_row;
    logic [31:0] block_following;

    assign block_following     = launch ? 32'd0 : block_number + 32'd1;
    assign header_block_number = block_following[15:0];

    always_ff @(posedge clock) begin
        if (reset) begin
            launch       <= 1'b1;
            row          <= '0;
            word_index   <= '0;
            last_word    <= 1'b0;
            last_row     <= 1'b0;
            block_number <= '0;
        end else begin
            launch <= launch_following;
            if (step) begin
                word_index <= word_index + 3'd1;
                last_word  <= word_index == 3'd6;
                if (word_index == 3'd7) begin
                    row      <= row + 8'd1;
                    last_row <= row == 8'd254;
                end
            end
            if (header_capture)
                block_number <= block_following;
        end
    end

endmodule
