// ============================================================================
// count_step_monitor.sv
// Status counter against its step output
// ============================================================================

module count_step_monitor #(
    parameter int    WIDTH = 16,
    parameter string OWNER = "lane",
    parameter int    INDEX = 0,
    parameter string NAME  = "LOSS_COUNT"
) (
    input  logic             clock,
    input  logic             reset,
    input  logic [WIDTH-1:0] count,
    input  logic             step,
    output int               errors
);

    // Judging starts three samples after the reset is seen low, which
    // covers a counter that takes the reset through a copy flop and a
    // reset released in the same time step as the clock edge.
    logic [2:0]       reset_history = '1;
    logic [WIDTH-1:0] count_previous;
    logic             step_previous;

    initial errors = 0;

    always @(posedge clock) begin
        reset_history = {reset_history[1:0], reset !== 1'b0};
        if (reset_history == 3'b000) begin
            if (step_previous === 1'b1 && count_previous === '1) begin
                $display("ERROR: %s %0d %s stepped at its top value %0d at %0t", OWNER, INDEX, NAME, count_previous,
                         $time);
                errors++;
            end else if (count !== count_previous + WIDTH'(step_previous)) begin
                $display("ERROR: %s %0d %s moved from %0d to %0d with its step at %b at %0t", OWNER, INDEX, NAME,
                         count_previous, count, step_previous, $time);
                errors++;
            end
        end
        count_previous = count;
        step_previous  = step;
    end

endmodule
