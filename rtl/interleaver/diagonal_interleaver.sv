// ============================================================================
// diagonal_interleaver.sv
// Row bus, writer and the sixteen lane banks
// ============================================================================

module diagonal_interleaver #(
    parameter int SLOT_WIDTH      = 16,
    parameter int BUS_STAGES      = 3,
    parameter int LANE_STAGGER    = 130,
    parameter int MARGIN          = 32,
    parameter int BANK_DEPTH_LOW  = 1024,
    parameter int BANK_DEPTH_HIGH = 2048
) (
    input  logic                                core_clock,
    input  logic                                core_reset,

    input  logic [127:0]                        encoder_data [4],
    input  logic [3:0]                          encoder_valid,
    input  logic [3:0]                          encoder_beat,
    input  logic [7:0]                          encoder_row [4],
    input  logic [3:0]                          encoder_block_first,
    output logic [3:0]                          encoder_ready,

    input  logic                                line_clock,
    input  logic                                line_reset,
    input  logic [SLOT_WIDTH-1:0]               line_slot,
    output logic [SLOT_WIDTH-1:0]               writer_count,
    output logic [SLOT_WIDTH-1:0]               line_slot_seen,
    input  logic                                read_enable,
    input  logic [$clog2(BANK_DEPTH_HIGH)-1:0]  read_address,
    output logic [15:0]                         read_data [16]
);

    localparam int ADDRESS_WIDTH = $clog2(BANK_DEPTH_HIGH);

    logic [SLOT_WIDTH-1:0]    slot_limit;
    logic                     bus_valid;
    logic                     bus_beat;
    logic [127:0]             bus_data;
    logic [15:0]              write_enable;
    logic [ADDRESS_WIDTH-1:0] write_address [16];
    logic [15:0]              write_data [16];

    row_bus #(
        .STAGES     (BUS_STAGES),
        .SLOT_WIDTH (SLOT_WIDTH)
    ) bus (
        .clock               (core_clock),
        .reset               (core_reset),
        .encoder_data        (encoder_data),
        .encoder_valid       (encoder_valid),
        .encoder_beat        (encoder_beat),
        .encoder_row         (encoder_row),
        .encoder_block_first (encoder_block_first),
        .encoder_ready       (encoder_ready),
        .slot_limit          (slot_limit),
        .bus_valid           (bus_valid),
        .bus_beat            (bus_beat),
        .bus_data            (bus_data)
    );

    interleaver_writer #(
        .SLOT_WIDTH      (SLOT_WIDTH),
        .LANE_STAGGER    (LANE_STAGGER),
        .MARGIN          (MARGIN),
        .BANK_DEPTH_LOW  (BANK_DEPTH_LOW),
        .BANK_DEPTH_HIGH (BANK_DEPTH_HIGH)
    ) writer (
        .core_clock    (core_clock),
        .core_reset    (core_reset),
        .bus_valid     (bus_valid),
        .bus_beat      (bus_beat),
        .bus_data      (bus_data),
        .slot_limit    (slot_limit),
        .line_slot_seen(line_slot_seen),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .line_clock    (line_clock),
        .line_reset    (line_reset),
        .line_slot     (line_slot),
        .writer_count  (writer_count)
    );

    for (genvar lane = 0; lane < 16; lane++) begin : g_bank
        localparam int DEPTH = (lane < 8) ? BANK_DEPTH_LOW : BANK_DEPTH_HIGH;
        localparam int WIDTH = $clog2(DEPTH);

        interleaver_bank #(
            .DEPTH  (DEPTH),
            .OFFSET (lane * LANE_STAGGER),
            .MARGIN (MARGIN)
        ) bank (
            .core_clock    (core_clock),
            .core_reset    (core_reset),
            .write_enable  (write_enable[lane]),
            .write_address (write_address[lane][WIDTH-1:0]),
            .write_data    (write_data[lane]),
            .line_clock    (line_clock),
            .line_reset    (line_reset),
            .read_enable   (read_enable),
            .read_address  (read_address[WIDTH-1:0]),
            .read_data     (read_data[lane])
        );
    end

endmodule
