// ============================================================================
// io_client.sv
// Left-edge client lane capture and credit output
// ============================================================================

module io_client (
    input  logic        client_clock_pin,
    input  logic [15:0] client_data_pin,
    output logic        credit_pin,
    input  logic        gearbox_reset,
    input  logic        credit_reset,
    input  logic [15:0] delay_load,
    input  logic [15:0] delay_move,
    input  logic [15:0] delay_direction,
    output logic        client_word_clock,
    output logic [3:0]  sample [16],
    input  logic [3:0]  credit_bits
);

    // primitive outputs that are not used are left open
    /* verilator lint_off PINCONNECTEMPTY */

    logic edge_bridged;
    logic edge_clock;

    // edge clock across banks 6 and 7
    ECLKBRIDGECS edge_bridge (
        .CLK0   (client_clock_pin),
        .CLK1   (),
        .SEL    (1'b0),
        .ECSOUT (edge_bridged)
    );

    ECLKSYNCB edge_sync (
        .ECLKI (edge_bridged),
        .STOP  (1'b0),
        .ECLKO (edge_clock)
    );

    // the divider is never reset, because the client reset is released on
    // the word clock that it makes
    CLKDIVF #(
        .DIV ("2.0")
    ) word_divider (
        .CLKI    (edge_clock),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (client_word_clock)
    );

    // lanes
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        logic delayed;
        logic [3:0] captured;

        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (0)
        ) lane_delay (
            .A         (client_data_pin[lane]),
            .LOADN     (~delay_load[lane]),
            .MOVE      (delay_move[lane]),
            .DIRECTION (delay_direction[lane]),
            .Z         (delayed),
            .CFLAG     ()
        );

        IDDRX2F lane_capture (
            .D       (delayed),
            .SCLK    (client_word_clock),
            .ECLK    (edge_clock),
            .RST     (gearbox_reset),
            .ALIGNWD (1'b0),
            .Q0      (captured[0]),
            .Q1      (captured[1]),
            .Q2      (captured[2]),
            .Q3      (captured[3])
        );

        // Q0 is the earliest bit, sample[3] is the earliest bit
        assign sample[lane] = {captured[0], captured[1], captured[2], captured[3]};
    end

    ODDRX2F credit_serializer (
        .D0   (credit_bits[3]),
        .D1   (credit_bits[2]),
        .D2   (credit_bits[1]),
        .D3   (credit_bits[0]),
        .SCLK (client_word_clock),
        .ECLK (edge_clock),
        .RST  (credit_reset),
        .Q    (credit_pin)
    );

    /* verilator lint_on PINCONNECTEMPTY */

endmodule
