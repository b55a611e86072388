// ============================================================================
// gray_pointer_sync.sv
// Counter crossing through a Gray-coded register
// ============================================================================

module gray_pointer_sync #(
    parameter int WIDTH = 6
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

    // Each bit is the parity of the Gray bits above it, written out in full
    // so that synthesis builds trees rather than one chain down the word.
    always_comb begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++)
            destination_value[bit_index] = ^(destination_gray >> bit_index);
    end

endmodule
