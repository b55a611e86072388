// ============================================================================
// interleaver_writer.sv
// Rotated segment writes into the lane banks
// ============================================================================

module interleaver_writer #(
    parameter int SLOT_WIDTH      = 16,
    parameter int LANE_STAGGER    = 130,
    parameter int MARGIN          = 32,
    parameter int BANK_DEPTH_LOW  = 1024,
    parameter int BANK_DEPTH_HIGH = 2048,
    parameter int LEAD_LIMIT      = ((BANK_DEPTH_LOW - 7 * LANE_STAGGER < BANK_DEPTH_HIGH - 15 * LANE_STAGGER)
                                     ? BANK_DEPTH_LOW - 7 * LANE_STAGGER
                                     : BANK_DEPTH_HIGH - 15 * LANE_STAGGER) - MARGIN
) (
    input  logic                                core_clock,
    input  logic                                core_reset,

    input  logic                                bus_valid,
    input  logic                                bus_beat,
    input  logic [127:0]                        bus_data,
    output logic [SLOT_WIDTH-1:0]               slot_limit,
    output logic [SLOT_WIDTH-1:0]               line_slot_seen,

    output logic [15:0]                         write_enable,
    output logic [$clog2(BANK_DEPTH_HIGH)-1:0]  write_address [16],
    output logic [15:0]                         write_data [16],

    input  logic                                line_clock,
    input  logic                                line_reset,
    input  logic [SLOT_WIDTH-1:0]               line_slot,
    output logic [SLOT_WIDTH-1:0]               writer_count
);

    localparam int ADDRESS_WIDTH = $clog2(BANK_DEPTH_HIGH);

    // the line could never start if the writer stopped short of the margin
    if (LEAD_LIMIT < MARGIN) begin : g_limit_check
        $error("interleaver_writer: lead limit %0d is below the margin %0d", LEAD_LIMIT, MARGIN);
    end

    // bank addresses are the low slot bits
    if (SLOT_WIDTH < ADDRESS_WIDTH) begin : g_width_check
        $error("interleaver_writer: SLOT_WIDTH %0d is below the address width %0d", SLOT_WIDTH, ADDRESS_WIDTH);
    end

    // ------------------------------------------------------------------------
    // Slot count
    // ------------------------------------------------------------------------

    // written moves on the edge that makes the last bank write of a slot,
    // so the line never sees a count ahead of the data
    logic [SLOT_WIDTH-1:0] slot;
    logic [SLOT_WIDTH-1:0] written;
    logic                  row_done;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            slot     <= '0;
            written  <= '0;
            row_done <= 1'b0;
        end else begin
            row_done <= bus_valid && bus_beat;
            if (bus_valid && bus_beat)
                slot <= slot + 1'b1;
            if (row_done)
                written <= written + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Segment rotation
    // ------------------------------------------------------------------------

    // banks l and l + 8 take the same rotated position in opposite beats
    logic [15:0] segment [8];
    logic [15:0] rotated [8];

    for (genvar position = 0; position < 8; position++) begin : g_segment
        assign segment[position] = bus_data[127 - 16 * position -: 16];
    end

    always_ff @(posedge core_clock) begin
        for (int position = 0; position < 8; position++)
            rotated[position] <= segment[3'(position) + slot[2:0]];
    end

    // ------------------------------------------------------------------------
    // Bank enables and addresses
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        localparam int DEPTH  = (lane < 8) ? BANK_DEPTH_LOW : BANK_DEPTH_HIGH;
        localparam int OFFSET = (lane * LANE_STAGGER) % DEPTH;

        // segment (lane + n) mod 16 arrives in beat 1 when it is 8 or more
        logic second_beat;
        assign second_beat = ((lane + int'(slot[3:0])) % 16) >= 8;

        always_ff @(posedge core_clock) begin
            if (core_reset)
                write_enable[lane] <= 1'b0;
            else
                write_enable[lane] <= bus_valid && (bus_beat == second_beat);
            write_address[lane] <= (slot[ADDRESS_WIDTH-1:0] + ADDRESS_WIDTH'(OFFSET)) & ADDRESS_WIDTH'(DEPTH - 1);
        end

        assign write_data[lane] = rotated[lane % 8];
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // line_slot_seen also tells the framer how far the line has gone
    gray_pointer_sync #(.WIDTH(SLOT_WIDTH)) line_slot_crossing (
        .source_clock      (line_clock),
        .source_reset      (line_reset),
        .source_value      (line_slot),
        .destination_clock (core_clock),
        .destination_reset (core_reset),
        .destination_value (line_slot_seen)
    );

    always_ff @(posedge core_clock) begin
        if (core_reset)
            slot_limit <= SLOT_WIDTH'(LEAD_LIMIT);
        else
            slot_limit <= line_slot_seen + SLOT_WIDTH'(LEAD_LIMIT);
    end

    // the line takes the count through a registered decode, a cycle later
    gray_pointer_sync #(
        .WIDTH        (SLOT_WIDTH),
        .SPLIT_DECODE (1'b1)
    ) writer_count_crossing (
        .source_clock      (core_clock),
        .source_reset      (core_reset),
        .source_value      (written),
        .destination_clock (line_clock),
        .destination_reset (line_reset),
        .destination_value (writer_count)
    );

endmodule
