// ============================================================================
// gray_pointer_sync.sv
// Counter crossing through a Gray-coded register
// ============================================================================

module gray_pointer_sync #(
    parameter int WIDTH        = 6,
    parameter bit SPLIT_DECODE = 1'b0
) (
    input  logic             source_clock,
    input  logic             source_reset,
    input  logic [WIDTH-1:0] source_value,
    input  logic             destination_clock,
    input  logic             destination_reset,
    output logic [WIDTH-1:0] destination_value
);

    // source_value must change by at most one per source cycle
    logic [WIDTH-1:0] source_gray;
    logic [WIDTH-1:0] destination_gray;

    always_ff @(posedge source_clock) begin
        if (source_reset)
            source_gray <= '0;
        else
            source_gray <= source_value ^ (source_value >> 1);
    end

    synchronizer #(.WIDTH(WIDTH)) gray_stage (
        .clock (destination_clock),
        .reset (destination_reset),
        .in    (source_gray),
        .out   (destination_gray)
    );

    // ------------------------------------------------------------------------
    // Gray decode
    // ------------------------------------------------------------------------

    if (SPLIT_DECODE) begin : g_split_decode
        // Synthesis chains the parities of a wide word down the bits whatever
        // the source says, so the decode is cut by a register. Each bit first
        // takes the parity of the Gray bits above it within its group of four,
        // then adds the registered parities of the higher groups. The value is
        // one destination cycle later than the plain decode.
        logic [WIDTH-1:0] group_parity;
        logic [WIDTH-1:0] partial;

        always_comb begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                group_parity[bit_index] = 1'b0;
                for (int above = 0; above < WIDTH; above++)
                    if (above >= bit_index && above / 4 == bit_index / 4)
                        group_parity[bit_index] ^= destination_gray[above];
            end
        end

        always_ff @(posedge destination_clock) begin
            if (destination_reset)
                partial <= '0;
            else
                partial <= group_parity;
        end

        always_comb begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                destination_value[bit_index] = partial[bit_index];
                for (int group = 0; group < (WIDTH + 3) / 4; group++)
                    if (group > bit_index / 4)
                        destination_value[bit_index] ^= partial[4 * group];
            end
        end
    end else begin : g_decode
        // Each bit is the parity of the Gray bits above it, written out in
        // full so that synthesis builds trees rather than one chain.
        always_comb begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++)
                destination_value[bit_index] = ^(destination_gray >> bit_index);
        end
    end

endmodule
