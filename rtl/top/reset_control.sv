// ============================================================================
// reset_control.sv
// Per-domain reset generation
// ============================================================================

module reset_control #(
    parameter int CLIENT_SETTLE_CYCLES = 1024
) (
    input  logic reset_n_pin,
    input  logic line_pll_lock,
    input  logic core_pll_lock,
    input  logic management_pll_lock,

    input  logic oscillator_clock,
    input  logic management_clock,
    input  logic core_clock,
    input  logic client_clock,
    input  logic line_clock,

    input  logic client_reset_request,
    input  logic datapath_reset_request,
    input  logic client_loss,

    output logic oscillator_reset,
    output logic management_reset,
    output logic management_device_reset,
    output logic core_device_reset,
    output logic core_reset,
    output logic client_device_reset,
    output logic client_reset,
    output logic client_io_reset,
    output logic line_device_reset
);

    // oscillator, for the line start sequencer and the lock supervisor
    reset_sync oscillator_sync (
        .clock          (oscillator_clock),
        .async_reset_in (~reset_n_pin),
        .reset_out      (oscillator_reset)
    );

    // management, with the device reset kept apart for CONTROL
    reset_sync management_device_sync (
        .clock          (management_clock),
        .async_reset_in (~reset_n_pin),
        .reset_out      (management_device_reset)
    );

    reset_sync management_sync (
        .clock          (management_clock),
        .async_reset_in (~reset_n_pin | ~management_pll_lock),
        .reset_out      (management_reset)
    );

    // core, with the device reset kept apart for the epoch registers
    reset_sync core_device_sync (
        .clock          (core_clock),
        .async_reset_in (~reset_n_pin),
        .reset_out      (core_device_reset)
    );

    reset_sync core_sync (
        .clock          (core_clock),
        .async_reset_in (~reset_n_pin | ~line_pll_lock | ~core_pll_lock | datapath_reset_request),
        .reset_out      (core_reset)
    );

    // client and line device resets, kept apart for the test registers
    reset_sync client_device_sync (
        .clock          (client_clock),
        .async_reset_in (~reset_n_pin),
        .reset_out      (client_device_reset)
    );

    reset_sync line_device_sync (
        .clock          (line_clock),
        .async_reset_in (~reset_n_pin),
        .reset_out      (line_device_reset)
    );

    // client, released once the clock has run for the settling time
    logic client_hold;
    logic client_synchronized;
    logic [$clog2(CLIENT_SETTLE_CYCLES+1)-1:0] settle_count;

    assign client_hold = ~reset_n_pin | client_reset_request | client_loss;

    reset_sync client_sync (
        .clock          (client_clock),
        .async_reset_in (client_hold),
        .reset_out      (client_synchronized)
    );

    always_ff @(posedge client_clock or posedge client_hold) begin
        if (client_hold) begin
            settle_count <= '0;
            client_reset <= 1'b1;
        end else if (client_synchronized) begin
            settle_count <= '0;
            client_reset <= 1'b1;
        end else if (settle_count != CLIENT_SETTLE_CYCLES[$bits(settle_count)-1:0]) begin
            settle_count <= settle_count + 1'b1;
            client_reset <= 1'b1;
        end else begin
            client_reset <= 1'b0;
        end
    end

    // The credit output's I/O logic sits at the left edge, far from the
    // client logic, so it takes its reset from a copy of the flop above.
    // The keep goes on the flop, because Yosys merges equal flops.
    logic client_io_copy;

    (* keep *)
    always_ff @(posedge client_clock or posedge client_hold) begin
        if (client_hold)
            client_io_copy <= 1'b1;
        else
            client_io_copy <= client_synchronized
                           || settle_count != CLIENT_SETTLE_CYCLES[$bits(settle_count)-1:0];
    end

    assign client_io_reset = client_io_copy;

endmodule
