// ============================================================================
// client_registers.sv
// Client lane and channel status, client domain
// ============================================================================

module client_registers (
    input  logic             clock,

    // register access
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [7:0]       access_address,
    input  logic [31:0]      access_write_data,
    input  logic [3:0]       access_byte_enable,
    output logic [31:0]      access_read_data,
    output logic             access_error,

    // lane status
    input  logic [15:0][1:0]  lane_state,
    input  logic [15:0][6:0]  lane_tap,
    input  logic [15:0][4:0]  lane_slip_offset,
    input  logic [15:0][15:0] lane_loss_count,

    // channel status
    input  logic [3:0][15:0] cell_errors,
    input  logic [3:0][7:0]  epoch,
    input  logic [3:0]       channel_up
);

    logic [3:0] lane;
    logic [1:0] channel;

    assign lane    = access_address[5:2];
    assign channel = access_address[3:2];

    logic [31:0] read_data;
    logic        read_error;

    // every register here is read-only
    always_comb begin
        read_data  = '0;
        read_error = access_write;
        if (access_address[7:6] == 2'b00)
            read_data = {lane_loss_count[lane], 2'b0, lane_slip_offset[lane], lane_tap[lane], lane_state[lane]};
        else if (access_address[7:4] == 4'h4)
            read_data = {7'b0, channel_up[channel], epoch[channel], cell_errors[channel]};
        else
            read_error = 1'b1;
        if (access_address[1:0] != 2'b00)
            read_error = 1'b1;
        if (read_error)
            read_data = '0;
    end

    // The answer is registered, since the crossing takes it three cycles
    // after the strobe and the lane mux would otherwise reach its capture flops.
    always_ff @(posedge clock) begin
        access_read_data <= read_data;
        access_error     <= read_error;
    end

    // nothing here is writable, so the strobe and write fields go unused
    logic unused;
    assign unused = &{1'b0, access_valid, access_write_data, access_byte_enable};

endmodule
