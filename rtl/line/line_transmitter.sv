// ============================================================================
// line_transmitter.sv
// Line control and the sixteen lane serializers
// ============================================================================

module line_transmitter #(
    parameter int SLOT_WIDTH      = 16,
    parameter int ADDRESS_WIDTH   = 11,
    parameter int LANE_STAGGER    = 130,
    parameter int MARGIN          = 32,
    parameter int TRAINING_CYCLES = 4096
) (
    input  logic                     clock,
    input  logic                     reset,
    input  logic                     device_reset,

    input  logic [SLOT_WIDTH-1:0]    writer_count,
    output logic [SLOT_WIDTH-1:0]    line_slot,
    output logic                     read_enable,
    output logic [ADDRESS_WIDTH-1:0] read_address,
    input  logic [15:0]              read_data [16],

    output logic [3:0]               line_bits [16],
    output logic [3:0]               clock_bits,

    output logic [1:0]               line_state,
    output logic                     underflow,
    output logic [15:0]              underflow_count,

    // test register access
    input  logic                     test_access_valid,
    input  logic                     test_access_write,
    input  logic [7:0]               test_access_address,
    input  logic [31:0]              test_access_write_data,
    input  logic [3:0]               test_access_byte_enable,
    output logic [31:0]              test_access_read_data,
    output logic                     test_access_error
);

    logic        slot_load;
    logic        slot_prepare;
    logic [1:0]  slot_kind;
    logic [15:0] fill;

    line_control #(
        .SLOT_WIDTH      (SLOT_WIDTH),
        .ADDRESS_WIDTH   (ADDRESS_WIDTH),
        .LANE_STAGGER    (LANE_STAGGER),
        .MARGIN          (MARGIN),
        .TRAINING_CYCLES (TRAINING_CYCLES)
    ) control (
        .clock           (clock),
        .reset           (reset),
        .writer_count    (writer_count),
        .line_slot       (line_slot),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .slot_load       (slot_load),
        .slot_prepare    (slot_prepare),
        .slot_kind       (slot_kind),
        .fill            (fill),
        .clock_bits      (clock_bits),
        .line_state      (line_state),
        .underflow       (underflow),
        .underflow_count (underflow_count)
    );

    // ------------------------------------------------------------------------
    // Lane test registers
    // ------------------------------------------------------------------------

    logic [15:0][1:0] test_pattern;
    logic [15:0]      test_invert;
    logic [15:0]      test_enable;
    logic [15:0]      test_inject;
    logic [15:0]      test_active;
    logic [15:0]      test_active_seen;

    // The access is registered on its way in and out, so that the line reset
    // gate of the crossing strobe stays off the decode and the read mux ends
    // in a flop. The registers decode a write into a one-hot select and then
    // one strobe flop per block, so a write lands in the registers four
    // cycles after the crossing strobe. The read data is ready two cycles after it, which the response
    // delay of the line register crossing allows for.
    /* verilator lint_off PROCASSINIT */
    logic        test_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */
    logic        command_valid;
    logic        command_write;
    logic [7:0]  command_address;
    logic [31:0] command_write_data;
    logic [3:0]  command_byte_enable;
    logic [31:0] command_read_data;
    logic        command_error;

    (* keep *)
    always_ff @(posedge clock)
        test_reset <= device_reset;

    always_ff @(posedge clock) begin
        if (test_reset)
            command_valid <= 1'b0;
        else
            command_valid <= test_access_valid;
        command_write         <= test_access_write;
        command_address       <= test_access_address;
        command_write_data    <= test_access_write_data;
        command_byte_enable   <= test_access_byte_enable;
        test_access_read_data <= command_read_data;
        test_access_error     <= command_error;
    end

    // kept by the device reset only, so a line restart resumes the tests
    line_test_registers test_registers (
        .clock              (clock),
        .reset              (test_reset),
        .access_valid       (command_valid),
        .access_write       (command_write),
        .access_address     (command_address),
        .access_write_data  (command_write_data),
        .access_byte_enable (command_byte_enable),
        .access_read_data   (command_read_data),
        .access_error       (command_error),
        .pattern            (test_pattern),
        .invert             (test_invert),
        .enable             (test_enable),
        .inject             (test_inject),
        .active             (test_active_seen)
    );

    // The lanes span the right edge, so their status is registered before
    // the read mux, and each lane takes its controls from its own copy. The
    // register block then sits with the access registers, and a control
    // reaches its lane a cycle after the write.
    logic [15:0][1:0] lane_test_pattern;
    logic [15:0]      lane_test_invert;
    logic [15:0]      lane_test_enable;
    logic [15:0]      lane_test_inject;

    always_ff @(posedge clock) begin
        test_active_seen  <= test_active;
        lane_test_pattern <= test_pattern;
        lane_test_invert  <= test_invert;
        lane_test_enable  <= test_enable;
        lane_test_inject  <= test_inject;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        // A reset copy per lane keeps the reset net off the critical path,
        // and training lasts thousands of cycles, so one more cycle is
        // harmless. The keep goes on the flop, because Yosys merges equal
        // flops that carry it only on their wire.
        /* verilator lint_off PROCASSINIT */
        logic lane_reset = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *)
        always_ff @(posedge clock)
            lane_reset <= reset;

        line_lane serializer (
            .clock        (clock),
            .reset        (lane_reset),
            .slot_load    (slot_load),
            .slot_prepare (slot_prepare),
            .next_kind    (slot_kind),
            .next_fill    (fill[lane]),
            .read_data    (read_data[lane]),
            .test_enable  (lane_test_enable[lane]),
            .test_pattern (lane_test_pattern[lane]),
            .test_invert  (lane_test_invert[lane]),
            .test_inject  (lane_test_inject[lane]),
            .test_active  (test_active[lane]),
            .line_bits    (line_bits[lane])
        );
    end

endmodule
