// ============================================================================
// global_registers.sv
// Identity, control, status and alarm registers
// ============================================================================

module global_registers #(
    parameter bit ENABLE_T5 = 1'b1
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        device_reset,

    // register access
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    input  logic [3:0]  access_byte_enable,
    output logic [31:0] access_read_data,
    output logic        access_error,

    // status, synchronized
    input  logic        line_pll_lock,
    input  logic        core_pll_lock,
    input  logic        management_pll_lock,
    input  logic        client_in_reset,
    input  logic        core_in_reset,
    input  logic        line_in_reset,
    input  logic        client_clock_present,
    input  logic [3:0]  channel_up,
    input  logic        line_running,

    // alarm events, one cycle each: bits 7-0 as ALARMS, 8 an unrequested
    // restart, 9 a client clock gap, 10 a management PLL unlock
    input  logic [10:0] alarm_event,
    input  logic [15:0] client_gaps,

    // control
    output logic        client_reset_request,
    output logic        core_reset_request,
    output logic        line_reset_request,
    output logic        alarm_n
);

    localparam logic [31:0] IDENTITY = 32'h4D424643;
    // image release 2.3, bit 0 marks an image that refuses t = 5
    localparam logic [31:0] VERSION  = ENABLE_T5 ? 32'h00020600 : 32'h00020601;

    localparam logic [7:0] ADDRESS_ID           = 8'h00;
    localparam logic [7:0] ADDRESS_VERSION      = 8'h04;
    localparam logic [7:0] ADDRESS_SCRATCH      = 8'h08;
    localparam logic [7:0] ADDRESS_CONTROL      = 8'h0C;
    localparam logic [7:0] ADDRESS_STATUS       = 8'h10;
    localparam logic [7:0] ADDRESS_ALARMS       = 8'h14;
    localparam logic [7:0] ADDRESS_ALARM_ENABLE = 8'h18;
    localparam logic [7:0] ADDRESS_RESTARTS     = 8'h1C;
    localparam logic [7:0] ADDRESS_CLIENT_GAPS  = 8'h20;

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                          input logic [3:0] byte_enable);
        for (int b = 0; b < 4; b++)
            merge[8*b +: 8] = byte_enable[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    endfunction

    logic [31:0] scratch;
    logic [2:0]  control;
    logic [11:0] alarms;
    logic [11:0] alarm_enable;
    logic [11:0] alarm_set;
    logic [15:0] core_restarts;
    logic [15:0] line_restarts;
    logic [31:0] status;

    // The line word clock stops while the line is held, so its own flag keeps
    // the last value there. The synchronized reset flag masks it instead.
    assign status = {15'b0, line_running && !line_in_reset, channel_up, 3'b0, client_clock_present,
                     1'b0, line_in_reset, core_in_reset, client_in_reset,
                     1'b0, management_pll_lock, core_pll_lock, line_pll_lock};

    // decode
    logic read_only;

    always_comb begin
        access_read_data = '0;
        access_error     = 1'b0;
        read_only        = 1'b0;
        case (access_address)
            ADDRESS_ID:           begin access_read_data = IDENTITY; read_only = 1'b1; end
            ADDRESS_VERSION:      begin access_read_data = VERSION;  read_only = 1'b1; end
            ADDRESS_SCRATCH:      access_read_data = scratch;
            ADDRESS_CONTROL:      access_read_data = {29'b0, control};
            ADDRESS_STATUS:       begin access_read_data = status;   read_only = 1'b1; end
            ADDRESS_ALARMS:       access_read_data = {20'b0, alarms};
            ADDRESS_ALARM_ENABLE: access_read_data = {20'b0, alarm_enable};
            ADDRESS_RESTARTS:     begin access_read_data = {line_restarts, core_restarts}; read_only = 1'b1; end
            ADDRESS_CLIENT_GAPS:  begin access_read_data = {16'b0, client_gaps}; read_only = 1'b1; end
            default:              access_error = 1'b1;
        endcase
        if (access_write && read_only)
            access_error = 1'b1;
    end

    logic        write_strobe;
    logic [31:0] write_value;
    logic [11:0] alarm_clear;

    assign write_strobe = access_valid && access_write && !access_error;

    always_comb begin
        write_value = merge(access_read_data, access_write_data, access_byte_enable);
        alarm_clear = '0;
        if (write_strobe && access_address == ADDRESS_ALARMS)
            alarm_clear = access_write_data[11:0] & {{4{access_byte_enable[1]}}, {8{access_byte_enable[0]}}};
    end

    // registers, CONTROL kept through a management reset
    always_ff @(posedge clock) begin
        if (device_reset)
            control <= '0;
        else if (!reset && write_strobe && access_address == ADDRESS_CONTROL)
            control <= write_value[2:0];
    end

    always_ff @(posedge clock) begin
        if (device_reset) begin
            alarms       <= '0;
            alarm_enable <= '0;
        end else if (!reset) begin
            if (write_strobe && access_address == ADDRESS_ALARM_ENABLE)
                alarm_enable <= write_value[11:0];
            // a hardware set in the cycle of a clear wins
            alarms <= (alarms & ~alarm_clear) | alarm_set;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            scratch <= '0;
            alarm_n <= 1'b1;
        end else begin
            if (write_strobe && access_address == ADDRESS_SCRATCH)
                scratch <= write_value;
            alarm_n <= ~|(alarms & alarm_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Restarts
    // ------------------------------------------------------------------------

    // Every unrequested restart comes from a loss of line or core lock, which
    // restarts both the core and the line.
    assign alarm_set = {alarm_event[10:8], alarm_event[8], alarm_event[7:0]};

    always_ff @(posedge clock) begin
        if (device_reset) begin
            core_restarts <= '0;
            line_restarts <= '0;
        end else if (!reset && alarm_event[8]) begin
            if (core_restarts != 16'hFFFF)
                core_restarts <= core_restarts + 16'd1;
            if (line_restarts != 16'hFFFF)
                line_restarts <= line_restarts + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    assign client_reset_request = control[0];
    assign core_reset_request   = control[1];
    assign line_reset_request   = control[2];

endmodule
