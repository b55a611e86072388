// ============================================================================
// line_ooc.sv
// Interleaver, line lanes and line register crossing
// ============================================================================

module line_ooc #(
    parameter int RESPONSE_DELAY = 2
) (
    input  logic         reset_n,

    // core side
    input  logic         core_clock,
    input  logic [127:0] encoder_data [4],
    input  logic [3:0]   encoder_valid,
    input  logic [3:0]   encoder_beat,
    input  logic [7:0]   encoder_row [4],
    input  logic [3:0]   encoder_block_first,
    output logic [3:0]   encoder_ready,

    // line side
    input  logic         line_clock,
    output logic [3:0]   line_bits [16],
    output logic [3:0]   clock_bits,
    output logic         underflow,

    // register access
    input  logic         management_clock,
    input  logic         request,
    input  logic         write,
    input  logic [10:0]  address,
    input  logic [31:0]  write_data,
    input  logic [3:0]   byte_enable,
    output logic         done,
    output logic [31:0]  read_data,
    output logic         error,
    output logic         line_in_reset
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset;
    logic line_reset;
    logic line_device_reset;
    logic management_reset;

    reset_sync core_sync (
        .clock          (core_clock),
        .async_reset_in (!reset_n),
        .reset_out      (core_reset)
    );

    reset_sync line_sync (
        .clock          (line_clock),
        .async_reset_in (!reset_n),
        .reset_out      (line_reset)
    );

    reset_sync line_device_sync (
        .clock          (line_clock),
        .async_reset_in (!reset_n),
        .reset_out      (line_device_reset)
    );

    reset_sync management_sync (
        .clock          (management_clock),
        .async_reset_in (!reset_n),
        .reset_out      (management_reset)
    );

    // ------------------------------------------------------------------------
    // Interleaver and line
    // ------------------------------------------------------------------------

    logic [15:0] line_slot;
    logic [15:0] writer_count;
    logic        bank_read_enable;
    logic [10:0] bank_read_address;
    logic [15:0] bank_read_data [16];
    logic [1:0]  line_state;
    logic [15:0] underflow_count;

    logic        test_access_valid;
    logic        test_access_write;
    logic [7:0]  test_access_address;
    logic [31:0] test_access_write_data;
    logic [3:0]  test_access_byte_enable;
    logic [31:0] test_access_read_data;
    logic        test_access_error;

    diagonal_interleaver interleaver (
        .core_clock          (core_clock),
        .core_reset          (core_reset),
        .encoder_data        (encoder_data),
        .encoder_valid       (encoder_valid),
        .encoder_beat        (encoder_beat),
        .encoder_row         (encoder_row),
        .encoder_block_first (encoder_block_first),
        .encoder_ready       (encoder_ready),
        .line_clock          (line_clock),
        .line_reset          (line_reset),
        .line_slot           (line_slot),
        .writer_count        (writer_count),
        .line_slot_seen      (),
        .read_enable         (bank_read_enable),
        .read_address        (bank_read_address),
        .read_data           (bank_read_data)
    );

    line_transmitter line_lanes (
        .clock                   (line_clock),
        .reset                   (line_reset),
        .device_reset            (line_device_reset),
        .writer_count            (writer_count),
        .line_slot               (line_slot),
        .read_enable             (bank_read_enable),
        .read_address            (bank_read_address),
        .read_data               (bank_read_data),
        .line_bits               (line_bits),
        .clock_bits              (clock_bits),
        .line_state              (line_state),
        .underflow               (underflow),
        .underflow_count         (underflow_count),
        .test_access_valid       (test_access_valid),
        .test_access_write       (test_access_write),
        .test_access_address     (test_access_address),
        .test_access_write_data  (test_access_write_data),
        .test_access_byte_enable (test_access_byte_enable),
        .test_access_read_data   (test_access_read_data),
        .test_access_error       (test_access_error)
    );

    // ------------------------------------------------------------------------
    // Line register crossing
    // ------------------------------------------------------------------------

    // wired as the line page of the management unit
    logic        access_valid;
    logic        access_write;
    logic [10:0] access_address;
    logic [31:0] access_write_data;
    logic [3:0]  access_byte_enable;
    logic [31:0] access_read_data;
    logic        access_error;
    logic        test_page;
    logic [31:0] page_read_data;
    logic        page_error;

    register_crossing #(
        .ADDRESS_WIDTH  (11),
        .TIMEOUT        (64),
        .RESPONSE_DELAY (RESPONSE_DELAY)
    ) line_crossing (
        .management_clock   (management_clock),
        .management_reset   (management_reset),
        .request            (request),
        .write              (write),
        .address            (address),
        .write_data         (write_data),
        .byte_enable        (byte_enable),
        .done               (done),
        .read_data          (read_data),
        .error              (error),
        .domain_in_reset    (line_in_reset),
        .domain_clock       (line_clock),
        .domain_reset       (line_reset),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_byte_enable (access_byte_enable),
        .access_read_data   (access_read_data),
        .access_error       (access_error)
    );

    assign test_page               = access_address[10:8] == 3'h7;
    assign test_access_valid       = access_valid && test_page;
    assign test_access_write       = access_write;
    assign test_access_address     = access_address[7:0];
    assign test_access_write_data  = access_write_data;
    assign test_access_byte_enable = access_byte_enable;
    assign access_read_data        = test_page ? test_access_read_data : page_read_data;
    assign access_error            = test_page ? test_access_error : page_error;

    line_registers line_page (
        .access_valid       (access_valid && !test_page),
        .access_write       (access_write),
        .access_address     (access_address[7:0]),
        .access_write_data  (access_write_data),
        .access_byte_enable (access_byte_enable),
        .access_read_data   (page_read_data),
        .access_error       (page_error),
        .line_state         (line_state),
        .underflow_count    (underflow_count)
    );

endmodule
