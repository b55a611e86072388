// ============================================================================
// global_registers.sv
// Identity, control, status and alarm registers
// ============================================================================

module global_registers #(
    parameter bit ENABLE_T5 = 1'b1
) (
    input  logic        clock,
    input  logic        reset,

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
    input  logic        line_pll_lost,
    input  logic        core_pll_lost,
    input  logic        client_in_reset,
    input  logic        core_in_reset,
    input  logic        line_in_reset,
    input  logic        client_clock_present,
    input  logic [3:0]  channel_up,
    input  logic        line_running,

    // alarm events, one cycle each
    input  logic [5:0]  alarm_event,

    // control
    output logic        client_reset_request,
    output logic        core_reset_request,
    output logic        line_reset_request,
    output logic        alarm_n
);

    localparam logic [31:0] IDENTITY = 32'h4D424643;
    // minor version 2 accepts t = 5
    localparam logic [31:0] VERSION  = ENABLE_T5 ? 32'h00010200 : 32'h00010100;

    localparam logic [7:0] ADDRESS_ID           = 8'h00;
    localparam logic [7:0] ADDRESS_VERSION      = 8'h04;
    localparam logic [7:0] ADDRESS_SCRATCH      = 8'h08;
    localparam logic [7:0] ADDRESS_CONTROL      = 8'h0C;
    localparam logic [7:0] ADDRESS_STATUS       = 8'h10;
    localparam logic [7:0] ADDRESS_ALARMS       = 8'h14;
    localparam logic [7:0] ADDRESS_ALARM_ENABLE = 8'h18;
    localparam logic [7:0] ADDRESS_RESTARTS     = 8'h1C;

    localparam logic [3:0] REQUEST_HOLD = 4'd8;

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                          input logic [3:0] byte_enable);
        for (int b = 0; b < 4; b++)
            merge[8*b +: 8] = byte_enable[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    endfunction

    logic [31:0] scratch;
    logic [2:0]  control;
    logic [9:0]  alarms;
    logic [9:0]  alarm_enable;
    logic [9:0]  alarm_set;
    logic [15:0] core_restarts;
    logic [15:0] line_restarts;
    logic [31:0] status;

    assign status = {15'b0, line_running, channel_up, 3'b0, client_clock_present,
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
            ADDRESS_ALARMS:       access_read_data = {22'b0, alarms};
            ADDRESS_ALARM_ENABLE: access_read_data = {22'b0, alarm_enable};
            ADDRESS_RESTARTS:     begin access_read_data = {line_restarts, core_restarts}; read_only = 1'b1; end
            default:              access_error = 1'b1;
        endcase
        if (access_write && read_only)
            access_error = 1'b1;
    end

    logic        write_strobe;
    logic [31:0] write_value;
    logic [9:0]  alarm_clear;

    assign write_strobe = access_valid && access_write && !access_error;

    always_comb begin
        write_value = merge(access_read_data, access_write_data, access_byte_enable);
        alarm_clear = '0;
        if (write_strobe && access_address == ADDRESS_ALARMS)
            alarm_clear = access_write_data[9:0] & {{2{access_byte_enable[1]}}, {8{access_byte_enable[0]}}};
    end

    // registers
    always_ff @(posedge clock) begin
        if (reset) begin
            scratch      <= '0;
            control      <= '0;
            alarms       <= '0;
            alarm_enable <= '0;
            alarm_n      <= 1'b1;
        end else begin
            if (write_strobe) begin
                case (access_address)
                    ADDRESS_SCRATCH:      scratch      <= write_value;
                    ADDRESS_CONTROL:      control      <= write_value[2:0];
                    ADDRESS_ALARM_ENABLE: alarm_enable <= write_value[9:0];
                    default: ;
                endcase
            end
            // a hardware set in the cycle of a clear wins
            alarms  <= (alarms & ~alarm_clear) | alarm_set;
            alarm_n <= ~|(alarms & alarm_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Lock losses and restarts
    // ------------------------------------------------------------------------

    // An in-reset flag rises four cycles after CONTROL requests a restart, two
    // in the line sequencer and two in the synchronizer. A rising flag is
    // therefore taken as requested while a CONTROL reset bit is set and for
    // REQUEST_HOLD cycles after it clears.
    logic [3:0] request_hold;
    logic       restart_requested;
    logic       line_pll_lost_last;
    logic       core_pll_lost_last;
    logic       core_in_reset_last;
    logic       line_in_reset_last;
    logic       line_unlock_event;
    logic       core_unlock_event;
    logic       core_restart_event;
    logic       line_restart_event;

    assign restart_requested  = control[1] || control[2] || request_hold != 4'd0;
    assign line_unlock_event  = line_pll_lost && !line_pll_lost_last;
    assign core_unlock_event  = core_pll_lost && !core_pll_lost_last;
    assign core_restart_event = core_in_reset && !core_in_reset_last && !restart_requested;
    assign line_restart_event = line_in_reset && !line_in_reset_last && !restart_requested;

    assign alarm_set = {line_restart_event, core_restart_event, core_unlock_event, line_unlock_event, alarm_event};

    // The lost and in-reset flags leave the management reset high, so a loss
    // or restart that began before the release is not counted.
    always_ff @(posedge clock) begin
        if (reset) begin
            request_hold       <= '0;
            line_pll_lost_last <= 1'b1;
            core_pll_lost_last <= 1'b1;
            core_in_reset_last <= 1'b1;
            line_in_reset_last <= 1'b1;
            core_restarts      <= '0;
            line_restarts      <= '0;
        end else begin
            if (control[1] || control[2])
                request_hold <= REQUEST_HOLD;
            else if (request_hold != 4'd0)
                request_hold <= request_hold - 4'd1;

            line_pll_lost_last <= line_pll_lost;
            core_pll_lost_last <= core_pll_lost;
            core_in_reset_last <= core_in_reset;
            line_in_reset_last <= line_in_reset;

            if (core_restart_event && core_restarts != 16'hFFFF)
                core_restarts <= core_restarts + 16'd1;
            if (line_restart_event && line_restarts != 16'hFFFF)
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
