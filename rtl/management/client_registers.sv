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

    logic [1:0] group;
    logic [1:0] member;
    logic [1:0] channel;

    assign group   = access_address[5:4];
    assign member  = access_address[3:2];
    assign channel = access_address[3:2];

    logic lane_page;
    logic channel_page;
    logic read_error;

    // every register here is read-only
    assign lane_page    = access_address[7:6] == 2'b00;
    assign channel_page = access_address[7:4] == 4'h4;
    assign read_error   = access_write || !(lane_page || channel_page) || access_address[1:0] != 2'b00;

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    // The lanes are gathered in two registered stages, four lanes a group
    // next to the lanes and then the group, because the lane status sits
    // along the whole client edge. The address is held for the whole access
    // and the crossing takes the answer three cycles after the strobe, so
    // the second stage still answers the same request.
    logic [3:0][31:0] group_data;
    logic [31:0]      channel_data;
    logic [1:0]       read_group;
    logic             read_lane_page;
    logic             read_channel_page;
    logic             read_refused;

    always_ff @(posedge clock) begin
        for (int g = 0; g < 4; g++)
            group_data[g] <= {lane_loss_count[4*g + int'(member)], 2'b0, lane_slip_offset[4*g + int'(member)],
                              lane_tap[4*g + int'(member)], lane_state[4*g + int'(member)]};
        channel_data      <= {7'b0, channel_up[channel], epoch[channel], cell_errors[channel]};
        read_group        <= group;
        read_lane_page    <= lane_page;
        read_channel_page <= channel_page;
        read_refused      <= read_error;
    end

    always_ff @(posedge clock) begin
        if (read_refused)
            access_read_data <= '0;
        else if (read_lane_page)
            access_read_data <= group_data[read_group];
        else if (read_channel_page)
            access_read_data <= channel_data;
        else
            access_read_data <= '0;
        access_error <= read_refused;
    end

    // nothing here is writable, so the strobe and write fields go unused
    logic unused;
    assign unused = &{1'b0, access_valid, access_write_data, access_byte_enable};

endmodule
