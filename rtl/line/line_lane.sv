// ============================================================================
// line_lane.sv
// Segment serializer of one line lane
// ============================================================================

module line_lane (
    input  logic        clock,
    input  logic        reset,

    input  logic        slot_load,
    input  logic        slot_prepare,
    input  logic [1:0]  next_kind,
    input  logic        next_fill,
    input  logic [15:0] read_data,

    // lane test
    input  logic        test_enable,
    input  logic [1:0]  test_pattern,
    input  logic        test_invert,
    input  logic        test_inject,
    output logic        test_active,

    output logic [3:0]  line_bits
);

    localparam logic [15:0] TRAINING_SEGMENT    = 16'hAAAA;
    localparam logic [15:0] MARKER_HIGH_SEGMENT = 16'hF6F6;
    localparam logic [15:0] MARKER_LOW_SEGMENT  = 16'h2828;
    localparam logic [15:0] FILL_SEGMENT        = 16'hCA53;
    localparam logic [1:0]  KIND_DATA           = 2'd3;

    logic [15:0] held;
    logic [15:0] segment;
    logic [11:0] remaining;
    logic [1:0]  slot_kind;
    logic        fill;

    // bank output register, kept apart from the mux for timing
    always_ff @(posedge clock)
        held <= read_data;

    // The kind of the next slot is taken a cycle before the load, so the
    // broadcast from the line control ends at a register in every lane.
    always_ff @(posedge clock) begin
        if (reset) begin
            slot_kind <= 2'd0;
            fill      <= 1'b1;
        end else if (slot_prepare) begin
            slot_kind <= next_kind;
            fill      <= next_fill;
        end
    end

    always_comb begin
        case (slot_kind)
            2'd0:    segment = TRAINING_SEGMENT;
            2'd1:    segment = MARKER_HIGH_SEGMENT;
            2'd2:    segment = MARKER_LOW_SEGMENT;
            default: segment = fill ? FILL_SEGMENT : held;
        endcase
    end

    // ------------------------------------------------------------------------
    // Lane test
    // ------------------------------------------------------------------------

    // The choice for a slot is made one cycle before it loads, so the select
    // of the output mux leaves a flop. Training and marker slots are never
    // replaced, and the generator starts from a[0] at every entry.
    logic       test_select;
    logic [3:0] test_bits;

    always_ff @(posedge clock) begin
        if (reset)
            test_select <= 1'b0;
        else if (slot_prepare)
            test_select <= test_enable && next_kind == KIND_DATA;
    end

    prbs_generator #(.WIDTH(4)) generator (
        .clock   (clock),
        .reset   (reset),
        .pattern (test_pattern),
        .invert  (test_invert),
        .restart (!test_select),
        .advance (test_select),
        .inject  (test_inject && test_select),
        .bits    (test_bits)
    );

    assign test_active = test_select;

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    // line_bits[3] leaves first, so column 16g of the segment leads. The
    // segment runs on under a test, so the lane hands back in step.
    always_ff @(posedge clock) begin
        if (reset) begin
            line_bits <= TRAINING_SEGMENT[15:12];
            remaining <= TRAINING_SEGMENT[11:0];
        end else begin
            if (slot_load)
                remaining <= segment[11:0];
            else
                remaining <= {remaining[7:0], 4'b0000};

            if (slot_load && !test_select)
                line_bits <= segment[15:12];
            else if (test_select)
                line_bits <= test_bits;
            else
                line_bits <= remaining[11:8];
        end
    end

endmodule
