// ============================================================================
// interleaver_bank.sv
// Dual-clock segment RAM of one line lane
// ============================================================================

module interleaver_bank #(
    parameter int DEPTH         = 1024,
    parameter int ADDRESS_WIDTH = $clog2(DEPTH),
    parameter int OFFSET        = 0,
    parameter int MARGIN        = 32
) (
    input  logic                     core_clock,
    input  logic                     core_reset,
    input  logic                     write_enable,
    input  logic [ADDRESS_WIDTH-1:0] write_address,
    input  logic [15:0]              write_data,

    input  logic                     line_clock,
    input  logic                     line_reset,
    input  logic                     read_enable,
    input  logic [ADDRESS_WIDTH-1:0] read_address,
    output logic [15:0]              read_data
);

    logic [15:0] memory [DEPTH];

    always_ff @(posedge core_clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    // The RAM output is registered in the fabric next to the bank, because
    // its clock to output leaves no time for the route to the lanes. The
    // line reads a cycle earlier to keep the slot timing.
    logic [15:0] read_word;

    always_ff @(posedge line_clock) begin
        if (read_enable)
            read_word <= memory[read_address];
        read_data <= read_word;
    end

    // ------------------------------------------------------------------------
    // Lead limit check
    // ------------------------------------------------------------------------

    // Simulation only. Slot n lands OFFSET (lane times stagger) slots ahead of
    // the reader, so the lead n - m may reach DEPTH - OFFSET - MARGIN and no
    // more. Slots are counted in full, because a write that falls behind the
    // reader (an underflow, alarmed by the line) aliases to a large lead in
    // address terms. The counts sample the other domain, harmless in
    // simulation.
`ifndef SYNTHESIS
    int written_slots;
    int read_slots;

    always @(posedge line_clock) begin
        if (line_reset)
            read_slots <= 0;
        else if (read_enable) begin
            read_slots <= read_slots + 1;
            assert (read_address == ADDRESS_WIDTH'(read_slots))
            else $error("interleaver_bank: line slot %0d read at address %0d", read_slots, read_address);
        end
    end

    always @(posedge core_clock) begin
        if (core_reset) begin
            written_slots <= 0;
        end else if (write_enable) begin
            written_slots <= written_slots + 1;
            assert (write_address == ADDRESS_WIDTH'(written_slots + OFFSET))
            else $error("interleaver_bank: slot %0d written at address %0d", written_slots, write_address);
            assert (written_slots - read_slots <= DEPTH - OFFSET - MARGIN)
            else $error("interleaver_bank: slot %0d written %0d slots ahead of line slot %0d, limit %0d",
                        written_slots, written_slots - read_slots, read_slots, DEPTH - OFFSET - MARGIN);
        end
    end
`endif

endmodule
