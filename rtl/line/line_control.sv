// ============================================================================
// line_control.sv
// Line start rule, slot counter and underflow alarm
// ============================================================================

module line_control #(
    parameter int SLOT_WIDTH      = 16,
    parameter int ADDRESS_WIDTH   = 11,
    parameter int LANE_STAGGER    = 130,
    parameter int MARGIN          = 32,
    parameter int TRAINING_CYCLES = 4096
) (
    input  logic                     clock,
    input  logic                     reset,

    input  logic [SLOT_WIDTH-1:0]    writer_count,
    output logic [SLOT_WIDTH-1:0]    line_slot,
    output logic                     read_enable,
    output logic [ADDRESS_WIDTH-1:0] read_address,

    output logic                     slot_load,
    output logic                     slot_prepare,
    output logic [1:0]               slot_kind,
    output logic [15:0]              fill,
    output logic [3:0]               clock_bits,

    output logic [1:0]               line_state,
    output logic                     underflow,
    output logic [15:0]              underflow_count
);

    localparam logic [1:0] TRAINING = 2'd0;
    localparam logic [1:0] MARKER   = 2'd1;
    localparam logic [1:0] RUNNING  = 2'd2;

    localparam logic [1:0] KIND_TRAINING    = 2'd0;
    localparam logic [1:0] KIND_MARKER_HIGH = 2'd1;
    localparam logic [1:0] KIND_MARKER_LOW  = 2'd2;
    localparam logic [1:0] KIND_DATA        = 2'd3;

    localparam int TRAINING_SLOTS = (TRAINING_CYCLES + 3) / 4;
    localparam int TRAINING_WIDTH = $clog2(TRAINING_SLOTS + 1);
    localparam int FILL_SLOTS     = 15 * LANE_STAGGER;
    localparam int FILL_WIDTH     = $clog2(FILL_SLOTS + 1);

    assign clock_bits = 4'b1010;

    // ------------------------------------------------------------------------
    // Slot phase
    // ------------------------------------------------------------------------

    // The next slot is decided at the end of phase 3, on the edge where the
    // lanes load the current one. Its bank word is read in phase 0, passes
    // the bank output register in phase 1 and the lane register in phase 2,
    // and the lanes load it at the end of phase 3, so every lane leaves one
    // slot after the decision on the same cycle. The lanes settle their own
    // choice for the slot at the end of phase 2.
    logic [1:0] phase;
    logic       decide;

    assign decide = (phase == 2'd3);

    always_ff @(posedge clock) begin
        if (reset) begin
            phase        <= '0;
            slot_load    <= 1'b0;
            slot_prepare <= 1'b0;
        end else begin
            phase        <= phase + 1'b1;
            slot_load    <= (phase == 2'd2);
            slot_prepare <= (phase == 2'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Start rule and slot counter
    // ------------------------------------------------------------------------

    logic [TRAINING_WIDTH-1:0] training_slots;
    logic [FILL_WIDTH-1:0]     fill_slots;
    logic [SLOT_WIDTH-1:0]     writer_seen;
    logic [SLOT_WIDTH-1:0]     lead;
    logic                      lead_reached;
    logic                      written_ahead;

    // The lead tests are registered twice after the crossing for timing.
    // line_slot moves only at the end of phase 3, so they are current again
    // by the next decision. The writer count reaches them three cycles after
    // its Gray stage, which only understates the lead.
    assign lead = writer_seen - line_slot;

    always_ff @(posedge clock) begin
        if (reset) begin
            writer_seen   <= '0;
            lead_reached  <= 1'b0;
            written_ahead <= 1'b0;
        end else begin
            writer_seen   <= writer_count;
            lead_reached  <= !lead[SLOT_WIDTH-1] && lead >= SLOT_WIDTH'(MARGIN);
            written_ahead <= !lead[SLOT_WIDTH-1] && lead != '0;
        end
    end

    // the slot loaded before the first decision is training, so it counts
    always_ff @(posedge clock) begin
        if (reset) begin
            line_state      <= TRAINING;
            training_slots  <= TRAINING_WIDTH'(1);
            fill_slots      <= '0;
            line_slot       <= '0;
            read_enable     <= 1'b0;
            read_address    <= '0;
            slot_kind       <= KIND_TRAINING;
            fill            <= '1;
            underflow       <= 1'b0;
        end else begin
            read_enable <= 1'b0;
            underflow   <= 1'b0;
            if (decide) begin
                case (line_state)
                    TRAINING: begin
                        if (training_slots == TRAINING_WIDTH'(TRAINING_SLOTS) && lead_reached) begin
                            line_state <= MARKER;
                            slot_kind  <= KIND_MARKER_HIGH;
                        end else begin
                            slot_kind <= KIND_TRAINING;
                            if (training_slots != TRAINING_WIDTH'(TRAINING_SLOTS))
                                training_slots <= training_slots + 1'b1;
                        end
                    end
                    MARKER: begin
                        line_state <= RUNNING;
                        slot_kind  <= KIND_MARKER_LOW;
                    end
                    default: begin
                        slot_kind    <= KIND_DATA;
                        read_enable  <= 1'b1;
                        read_address <= line_slot[ADDRESS_WIDTH-1:0];
                        line_slot    <= line_slot + 1'b1;
                        for (int lane = 0; lane < 16; lane++)
                            fill[lane] <= int'(fill_slots) < lane * LANE_STAGGER;
                        if (fill_slots != FILL_WIDTH'(FILL_SLOTS))
                            fill_slots <= fill_slots + 1'b1;
                        if (!written_ahead)
                            underflow <= 1'b1;
                    end
                endcase
            end
        end
    end

    // counted from the registered alarm, so the counter may sit near the
    // registers that read it without lengthening the slot decision
    always_ff @(posedge clock) begin
        if (reset)
            underflow_count <= '0;
        else if (underflow && underflow_count != '1)
            underflow_count <= underflow_count + 1'b1;
    end

endmodule
