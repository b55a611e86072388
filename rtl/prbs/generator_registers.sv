// ============================================================================
// generator_registers.sv
// Control and status blocks of test generators
// ============================================================================

module generator_registers #(
    parameter int BLOCKS      = 4,
    parameter bit WRITE_STAGE = 1'b0
) (
    input  logic                   clock,
    input  logic                   reset,

    // register access
    input  logic                   access_valid,
    input  logic                   access_write,
    input  logic [7:0]             access_address,
    input  logic [31:0]            access_write_data,
    input  logic [3:0]             access_byte_enable,
    output logic [31:0]            access_read_data,
    output logic                   access_error,

    // generators
    output logic [BLOCKS-1:0][1:0] pattern,
    output logic [BLOCKS-1:0]      invert,
    output logic [BLOCKS-1:0]      enable,
    output logic [BLOCKS-1:0]      inject,
    input  logic [BLOCKS-1:0]      active
);

    localparam logic [3:0] OFFSET_CONTROL = 4'h0;
    localparam logic [3:0] OFFSET_STATUS  = 4'h4;
    localparam int         INDEX_WIDTH    = $clog2(BLOCKS);

    logic [INDEX_WIDTH-1:0] block;
    logic [3:0]             offset;
    logic                   mapped;

    assign block  = access_address[4 +: INDEX_WIDTH];
    assign offset = access_address[3:0];
    assign mapped = int'(access_address[7:4]) < BLOCKS && (offset == OFFSET_CONTROL || offset == OFFSET_STATUS);

    // STATUS holds no W1C bit for a generator, so a write there changes nothing
    always_comb begin
        access_read_data = '0;
        access_error     = !mapped;
        if (mapped && offset == OFFSET_CONTROL)
            access_read_data = {27'b0, enable[block], 1'b0, invert[block], pattern[block]};
        else if (mapped)
            access_read_data = {31'b0, active[block]};
    end

    // fields sit in bytes 0 and 1, and CLEAR belongs to the checkers
    logic unused;
    assign unused = &{1'b0, access_write_data[31:10], access_write_data[8], access_write_data[7:5],
                      access_write_data[3], access_byte_enable[3:2]};

    logic control_write;

    assign control_write = access_valid && access_write && !access_error && offset == OFFSET_CONTROL;

    if (WRITE_STAGE) begin : g_staged
        // The access is decoded into a one-hot select a cycle before the
        // strobes, so the decode stays with the access flops, and each block
        // takes its write from its own strobe flop, so that a long route to
        // a block carries a registered enable. The reset is folded into the
        // strobe and the value, which leaves no logic in front of the block
        // enables; a write decoded while the reset is asserted is dropped.
        // Fields and INJECT reach the outputs three cycles after the
        // access, and a reset clears the blocks one cycle after it asserts.
        logic [BLOCKS-1:0] control_select;
        logic [BLOCKS-1:0] inject_select;
        logic [3:0]        select_value;
        logic [BLOCKS-1:0] control_strobe;
        logic [BLOCKS-1:0] inject_strobe;
        logic [3:0]        control_value;

        always_ff @(posedge clock) begin
            select_value <= {access_write_data[4], access_write_data[2:0]};
            for (int b = 0; b < BLOCKS; b++) begin
                control_select[b] <= !reset && control_write && access_byte_enable[0] && int'(block) == b;
                inject_select[b]  <= !reset && control_write && access_byte_enable[1] && access_write_data[9]
                                  && int'(block) == b;
            end
        end

        always_ff @(posedge clock) begin
            control_value <= reset ? 4'b0 : select_value;
            for (int b = 0; b < BLOCKS; b++) begin
                control_strobe[b] <= reset || control_select[b];
                inject_strobe[b]  <= !reset && inject_select[b];
            end
        end

        always_ff @(posedge clock) begin
            inject <= inject_strobe;
            for (int b = 0; b < BLOCKS; b++)
                if (control_strobe[b])
                    {enable[b], invert[b], pattern[b]} <= control_value;
        end
    end else begin : g_direct
        always_ff @(posedge clock) begin
            if (reset) begin
                pattern <= '0;
                invert  <= '0;
                enable  <= '0;
                inject  <= '0;
            end else begin
                inject <= '0;
                if (control_write && access_byte_enable[0]) begin
                    pattern[block] <= access_write_data[1:0];
                    invert[block]  <= access_write_data[2];
                    enable[block]  <= access_write_data[4];
                end
                if (control_write && access_byte_enable[1])
                    inject[block] <= access_write_data[9];
            end
        end
    end

endmodule
