// ============================================================================
// count_event_monitor.sv
// Saturating status counter against its event
// ============================================================================

module count_event_monitor #(
    parameter int    WIDTH = 16,
    parameter string OWNER = "lane",
    parameter int    INDEX = 0,
    parameter string NAME  = "LOSS_COUNT"
) (
    input  logic             clock,
    input  logic             reset,
    input  logic [WIDTH-1:0] count,
    input  logic             counted,
    input  logic             deposit,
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
    logic             counted_previous;
    logic [WIDTH-1:0] expected;

    initial errors = 0;

    task automatic report(input string text);
        if (errors < SHOWN)
            $display("ERROR: %s %0d %s %s at %0t", OWNER, INDEX, NAME, text, $time);
        else if (errors == SHOWN)
            $display("ERROR: %s %0d %s: further mismatches are counted without a message", OWNER, INDEX, NAME);
        errors++;
    endtask

    // A count written by the testbench (deposit high at this edge) is
    // taken as it stands.
    always @(posedge clock) begin
        reset_history = {reset_history[1:0], reset !== 1'b0};
        if (reset_history == 3'b000 && deposit !== 1'b1) begin
            expected = count_previous;
            if (counted_previous === 1'b1 && count_previous !== '1)
                expected = count_previous + WIDTH'(1);
            if (count !== expected) begin
                if (counted_previous === 1'b1 && count_previous === '1)
                    report($sformatf("moved from %0d to %0d on an event at its top value", count_previous, count));
                else
                    report($sformatf("moved from %0d to %0d with its event at %b", count_previous, count,
                                     counted_previous));
            end
        end
        count_previous   = count;
        counted_previous = counted;
    end

endmodule
