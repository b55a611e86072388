// ============================================================================
// hold_sample.sv
// Board-port sample design for the routed hold check
// ============================================================================

module hold_sample (
    input  logic        client_clock,
    input  logic [15:0] client_data,
    output logic        credit,
    input  logic        line_reference,
    output logic [15:0] line_data,
    output logic        line_clock,
    input  logic        oscillator,
    input  logic        reset_n,
    input  logic        spi_clock,
    input  logic        spi_select_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        alarm_n
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic line_edge_clock;
    logic core_clock;
    logic management_clock;
    logic line_pll_lock;
    logic core_pll_lock;
    logic management_pll_lock;

    clock_generation clocks (
        .line_reference      (line_reference),
        .oscillator          (oscillator),
        .pll_reset           (1'b0),
        .line_edge_clock     (line_edge_clock),
        .core_clock          (core_clock),
        .management_clock    (management_clock),
        .line_pll_lock       (line_pll_lock),
        .core_pll_lock       (core_pll_lock),
        .management_pll_lock (management_pll_lock)
    );

    // ------------------------------------------------------------------------
    // Client edge: capture, small LUT RAM, credit lane
    // ------------------------------------------------------------------------

    logic        client_word_clock;
    logic [3:0]  sample [16];
    logic [3:0]  credit_bits;
    logic [63:0] folded;
    logic [3:0]  history [16];
    logic [3:0]  history_address;
    logic [3:0]  history_word;

    /* verilator lint_off PINCONNECTEMPTY */
    io_client client_pins (
        .client_clock_pin  (client_clock),
        .client_data_pin   (client_data),
        .credit_pin        (credit),
        .gearbox_reset     (1'b0),
        .credit_reset      (1'b0),
        .delay_load        ('0),
        .delay_move        ('0),
        .delay_direction   ('0),
        .client_word_clock (client_word_clock),
        .sample            (sample),
        .credit_bits       (credit_bits)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge client_word_clock) begin
        for (int lane = 0; lane < 16; lane++)
            folded[4 * lane +: 4] <= sample[lane];
        history_address <= history_address + 1'b1;
        history[history_address] <= folded[3:0] ^ folded[63:60];
        history_word <= history[history_address ^ 4'd5];
        credit_bits <= history_word ^ folded[35:32];
    end

    // ------------------------------------------------------------------------
    // Core: block RAM loop
    // ------------------------------------------------------------------------

    logic [31:0] core_memory [512];
    logic [8:0]  core_address;
    logic [31:0] core_word;
    logic [31:0] core_read;
    logic        core_parity;

    always_ff @(posedge core_clock) begin
        core_address <= core_address + 1'b1;
        core_word    <= {core_word[30:0], core_word[31] ^ core_word[21] ^ core_word[1] ^ core_word[0]} ^ core_read;
        core_memory[core_address] <= core_word;
        core_read    <= core_memory[core_address + 9'd3];
        core_parity  <= ^core_read;
    end

    // ------------------------------------------------------------------------
    // Line edge: block RAM to the lanes
    // ------------------------------------------------------------------------

    logic        line_word_clock;
    logic [3:0]  line_bits [16];
    logic [63:0] line_memory [512];
    logic [8:0]  line_address;
    logic [63:0] line_pattern;
    logic [63:0] line_read;
    logic [63:0] line_staged;

    io_line line_pins (
        .line_edge_clock (line_edge_clock),
        .edge_stop       (~line_pll_lock),
        .gearbox_reset   (1'b0),
        .line_word_clock (line_word_clock),
        .line_bits       (line_bits),
        .clock_bits      (4'b1010),
        .line_data_pin   (line_data),
        .line_clock_pin  (line_clock)
    );

    always_ff @(posedge line_word_clock) begin
        line_address <= line_address + 1'b1;
        line_pattern <= {line_pattern[62:0], ~line_pattern[63] ^ line_pattern[61]};
        line_memory[line_address] <= line_pattern;
        line_read <= line_memory[line_address ^ 9'h155];
        line_staged <= line_read;
    end

    always_comb begin
        for (int lane = 0; lane < 16; lane++)
            line_bits[lane] = line_staged[4 * lane +: 4];
    end

    // ------------------------------------------------------------------------
    // Management: pins and alarm
    // ------------------------------------------------------------------------

    logic [2:0] spi_sampled;
    logic       parity_seen;

    synchronizer #(.WIDTH(3)) spi_sync (
        .clock (management_clock),
        .reset (1'b0),
        .in    ({spi_clock, spi_select_n, spi_mosi}),
        .out   (spi_sampled)
    );

    synchronizer parity_sync (
        .clock (management_clock),
        .reset (1'b0),
        .in    (core_parity),
        .out   (parity_seen)
    );

    always_ff @(posedge management_clock) begin
        spi_miso <= ^spi_sampled;
        alarm_n  <= reset_n & parity_seen & core_pll_lock & management_pll_lock;
    end

endmodule
