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
    // reset released in the same time step as the clock edge. Only the
    // first mismatches are shown, so a count that runs away every cycle
    // cannot fill the disk with its log.
    localparam int SHOWN = 4;

    logic [2:0]       reset_history = '1;
    logic [WIDTH-1:0] count_previous;
    logic             step_previous;

    initial errors = 0;

    task automatic report(input string text);
        if (errors < SHOWN)
            $display("ERROR: %s %0d %s %s at %0t", OWNER, INDEX, NAME, text, $time);
        else if (errors == SHOWN)
            $display("ERROR: %s %0d %s: further mismatches are counted without a message", OWNER, INDEX, NAME);
        errors++;
    endtask

    always @(posedge clock) begin
        reset_history = {reset_history[1:0], reset !== 1'b0};
        if (reset_history == 3'b000) begin
            if (step_previous === 1'b1 && count_previous === '1)
                report($sformatf("stepped at its top value %0d", count_previous));
            else if (count !== count_previous + WIDTH'(step_previous))
                report($sformatf("moved from %0d to %0d with its step at %b", count_previous, count, step_previous));
        end
        count_previous = count;
        step_previous  = step;
    end

endmodule
