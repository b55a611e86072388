// ============================================================================
// client_clock_monitor.sv
// Client clock gap and loss detection on the core clock
// ============================================================================

module client_clock_monitor #(
    parameter int GAP_CYCLES  = 4,
    parameter int LOSS_CYCLES = 90
) (
    input  logic clock,
    input  logic reset,
    input  logic heartbeat,
    output logic gap,
    output logic lost
);

    logic                           heartbeat_seen;
    logic                           heartbeat_previous;
    logic                           armed;
    logic [$clog2(LOSS_CYCLES)-1:0] silent_cycles;

    // The heartbeat and its last value are followed through a core reset,
    // so a stop that the reset falls into never shows a change afterwards.
    synchronizer heartbeat_sync (
        .clock (clock),
        .reset (1'b0),
        .in    (heartbeat),
        .out   (heartbeat_seen)
    );

    always_ff @(posedge clock)
        heartbeat_previous <= heartbeat_seen;

    // A running client clock changes the seen heartbeat at least every
    // second core cycle, so GAP_CYCLES silent cycles mean a stop. Only a
    // seen change arms the gap flag, so one stop flags once, also across a
    // core reset.
    always_ff @(posedge clock) begin
        if (reset) begin
            armed              <= 1'b0;
            silent_cycles      <= '0;
            gap                <= 1'b0;
            lost               <= 1'b0;
        end else begin
            gap                <= 1'b0;
            if (heartbeat_seen != heartbeat_previous) begin
                armed         <= 1'b1;
                silent_cycles <= '0;
                lost          <= 1'b0;
            end else begin
                if (int'(silent_cycles) == GAP_CYCLES - 1 && armed) begin
                    gap   <= 1'b1;
                    armed <= 1'b0;
                end
                if (int'(silent_cycles) == LOSS_CYCLES - 1)
                    lost <= 1'b1;
                else
                    silent_cycles <= silent_cycles + 1'b1;
            end
        end
    end

endmodule
