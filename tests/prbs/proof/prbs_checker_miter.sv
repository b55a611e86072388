// ============================================================================
// prbs_checker_miter.sv
// Sequence checker against its release 2.5 reference
// ============================================================================

module prbs_checker_miter #(
    parameter int WIDTH = 4
) (
    input  logic             clock,
    input  logic             reset,
    input  logic [1:0]       pattern,
    input  logic             invert,
    input  logic             enable,
    input  logic             restart,
    input  logic             data_valid,
    input  logic [WIDTH-1:0] data
);

    localparam int ERROR_BITS = $clog2(WIDTH + 1);

    logic                  locked;
    logic                  lock_lost;
    logic [ERROR_BITS-1:0] error_count;
    logic                  reference_locked;
    logic                  reference_lock_lost;
    logic [ERROR_BITS-1:0] reference_error_count;

    prbs_checker #(.WIDTH(WIDTH)) design_checker (
        .clock       (clock),
        .reset       (reset),
        .pattern     (pattern),
        .invert      (invert),
        .enable      (enable),
        .restart     (restart),
        .data_valid  (data_valid),
        .data        (data),
        .locked      (locked),
        .lock_lost   (lock_lost),
        .error_count (error_count)
    );

    prbs_checker_reference #(.WIDTH(WIDTH)) reference_checker (
        .clock       (clock),
        .reset       (reset),
        .pattern     (pattern),
        .invert      (invert),
        .enable      (enable),
        .restart     (restart),
        .data_valid  (data_valid),
        .data        (data),
        .locked      (reference_locked),
        .lock_lost   (reference_lock_lost),
        .error_count (reference_error_count)
    );

    // reset in the first cycle, every input free after it
    logic started = 1'b0;

    always_ff @(posedge clock)
        started <= 1'b1;

    always_comb begin
        if (!started)
            assume (reset);
`ifdef STEADY_CONTROLS
        // Only the bounded search for planted faults sets this. With the
        // controls free, its solver stalls near step 13 at WIDTH 16, short
        // of the first window end.
        if (started)
            assume (!reset && pattern == 2'd0 && !invert && enable && !restart && data_valid);
`endif
        if (started) begin
            assert (locked == reference_locked);
            assert (lock_lost == reference_lock_lost);
            assert (error_count == reference_error_count);
        end
    end

endmodule
