// ============================================================================
// lock_supervisor.sv
// PLL lock flags on the oscillator clock
// ============================================================================

module lock_supervisor (
    input  logic clock,
    input  logic reset,

    input  logic line_pll_lock,
    input  logic core_pll_lock,
    input  logic management_pll_lock,

    output logic datapath_locked,

    // one cycle per loss of lock, after the first lock since reset_n
    output logic line_unlock,
    output logic core_unlock,
    output logic management_unlock,
    output logic datapath_restart
);

    // Each flag rises asynchronously with the loss and falls three cycles
    // after the lock returns, so a loss shorter than a cycle is still seen.
    logic [2:0] lost;
    logic [2:0] lost_last;
    logic [2:0] armed;
    logic       datapath_lost_last;
    logic       datapath_armed;

    reset_sync line_flag (
        .clock          (clock),
        .async_reset_in (~line_pll_lock),
        .reset_out      (lost[0])
    );

    reset_sync core_flag (
        .clock          (clock),
        .async_reset_in (~core_pll_lock),
        .reset_out      (lost[1])
    );

    reset_sync management_flag (
        .clock          (clock),
        .async_reset_in (~management_pll_lock),
        .reset_out      (lost[2])
    );

    // the acquisition after reset_n is not a loss
    always_ff @(posedge clock) begin
        if (reset) begin
            datapath_locked    <= 1'b0;
            lost_last          <= '1;
            armed              <= '0;
            datapath_lost_last <= 1'b1;
            datapath_armed     <= 1'b0;
            line_unlock        <= 1'b0;
            core_unlock        <= 1'b0;
            management_unlock  <= 1'b0;
            datapath_restart   <= 1'b0;
        end else begin
            datapath_locked    <= !lost[0] && !lost[1];
            lost_last          <= lost;
            datapath_lost_last <= lost[0] || lost[1];
            for (int pll = 0; pll < 3; pll++)
                if (!lost[pll])
                    armed[pll] <= 1'b1;
            if (!lost[0] && !lost[1])
                datapath_armed <= 1'b1;

            line_unlock       <= lost[0] && !lost_last[0] && armed[0];
            core_unlock       <= lost[1] && !lost_last[1] && armed[1];
            management_unlock <= lost[2] && !lost_last[2] && armed[2];
            datapath_restart  <= (lost[0] || lost[1]) && !datapath_lost_last && datapath_armed;
        end
    end

endmodule
