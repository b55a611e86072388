// ============================================================================
// line_start_sequencer.sv
// Edge clock stop and gearbox release order
// ============================================================================

module line_start_sequencer #(
    parameter int LOCK_WAIT  = 1024,
    parameter int STOP_WAIT  = 16,
    parameter int RESET_WAIT = 16,
    parameter int START_WAIT = 16
) (
    input  logic clock,
    input  logic reset,

    input  logic line_reset_request,
    input  logic core_reset_request,
    input  logic pll_locked,

    output logic edge_stop,
    output logic gearbox_reset,
    output logic line_domain_reset_release,
    output logic core_restart
);

    localparam int WAIT_WIDTH = $clog2(LOCK_WAIT + STOP_WAIT + RESET_WAIT + START_WAIT + 1);

    typedef enum logic [2:0] {
        HOLD,
        STOP,
        RELEASE,
        RESTART,
        RUN
    } step_type;

    step_type              step;
    logic [WAIT_WIDTH-1:0] count;
    logic                  locked;
    logic                  restart;

    synchronizer lock_stage (
        .clock (clock),
        .reset (reset),
        .in    (pll_locked),
        .out   (locked)
    );

    // a core reset also restarts the line, so both ends restart from B(-1) = 0
    assign restart = line_reset_request || core_reset_request || !locked;

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset || restart) begin
            step  <= HOLD;
            count <= '0;
        end else begin
            count <= count + 1'b1;
            case (step)
                HOLD:
                    if (count == WAIT_WIDTH'(LOCK_WAIT - 1)) begin
                        step  <= STOP;
                        count <= '0;
                    end
                STOP:
                    if (count == WAIT_WIDTH'(STOP_WAIT - 1)) begin
                        step  <= RELEASE;
                        count <= '0;
                    end
                RELEASE:
                    if (count == WAIT_WIDTH'(RESET_WAIT - 1)) begin
                        step  <= RESTART;
                        count <= '0;
                    end
                RESTART:
                    if (count == WAIT_WIDTH'(START_WAIT - 1)) begin
                        step  <= RUN;
                        count <= '0;
                    end
                RUN:
                    count <= '0;
                // an unknown step after a clock glitch starts over
                default: begin
                    step  <= HOLD;
                    count <= '0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (reset) begin
            edge_stop                 <= 1'b0;
            gearbox_reset             <= 1'b1;
            line_domain_reset_release <= 1'b0;
            core_restart              <= 1'b1;
        end else begin
            edge_stop                 <= (step == STOP) || (step == RELEASE);
            gearbox_reset             <= (step == HOLD) || (step == STOP);
            line_domain_reset_release <= (step == RUN);
            core_restart              <= (step != RUN);
        end
    end

endmodule
