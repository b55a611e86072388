// ============================================================================
// xcheck_sample.sv
// Board-port sample design for the four-state check
// ============================================================================

module xcheck_sample (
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
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic line_edge_clock;
    logic core_clock;
    logic management_clock;
    logic line_pll_lock;
    logic core_pll_lock;
    logic management_pll_lock;
    logic line_word_clock;
    logic client_word_clock;
    logic line_reset;
    logic client_reset;
    logic management_reset;

    clock_generation clocks (
        .line_reference      (line_reference),
        .oscillator          (oscillator),
        .pll_reset           (~reset_n),
        .line_edge_clock     (line_edge_clock),
        .core_clock          (core_clock),
        .management_clock    (management_clock),
        .line_pll_lock       (line_pll_lock),
        .core_pll_lock       (core_pll_lock),
        .management_pll_lock (management_pll_lock)
    );

    reset_sync line_reset_sync (
        .clock          (line_word_clock),
        .async_reset_in (~reset_n | ~line_pll_lock),
        .reset_out      (line_reset)
    );

    reset_sync client_reset_sync (
        .clock          (client_word_clock),
        .async_reset_in (~reset_n),
        .reset_out      (client_reset)
    );

    reset_sync management_reset_sync (
        .clock          (management_clock),
        .async_reset_in (~reset_n | ~management_pll_lock),
        .reset_out      (management_reset)
    );

    // ------------------------------------------------------------------------
    // Line: pattern source behind a valid/ready pair
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        LINE_IDLE,
        LINE_TRAIN,
        LINE_RUN
    } line_state_t;

    line_state_t line_state;
    logic [15:0] train_count;
    logic [63:0] pattern;
    logic        pattern_valid;
    logic        pattern_ready;
    logic [3:0]  line_bits [16];

    always_ff @(posedge line_word_clock) begin
        if (line_reset) begin
            line_state  <= LINE_IDLE;
            train_count <= '0;
        end else begin
            case (line_state)
                LINE_IDLE:  line_state <= LINE_TRAIN;
                LINE_TRAIN: begin
                    train_count <= train_count + 1'b1;
                    if (&train_count[7:0])
                        line_state <= LINE_RUN;
                end
                default:    line_state <= LINE_RUN;
            endcase
        end
    end

    assign pattern_ready = line_state == LINE_RUN;

    always_ff @(posedge line_word_clock) begin
        if (line_reset) begin
            pattern       <= 64'h1;
            pattern_valid <= 1'b0;
        end else begin
            pattern_valid <= 1'b1;
            if (pattern_valid && pattern_ready)
                pattern <= {pattern[62:0], pattern[63] ^ pattern[62] ^ pattern[60] ^ pattern[59]};
        end
    end

    always_comb begin
        for (int lane = 0; lane < 16; lane++)
            line_bits[lane] = pattern_ready ? pattern[4 * lane +: 4] : 4'b1010;
    end

    io_line line_pins (
        .line_edge_clock (line_edge_clock),
        .edge_stop       (~line_pll_lock),
        .gearbox_reset   (~line_pll_lock),
        .line_word_clock (line_word_clock),
        .line_bits       (line_bits),
        .clock_bits      (4'b1010),
        .line_data_pin   (line_data),
        .line_clock_pin  (line_clock)
    );

    // ------------------------------------------------------------------------
    // Client: capture and credit lane
    // ------------------------------------------------------------------------

    logic [3:0] sample [16];
    logic [3:0] credit_bits;

    io_client client_pins (
        .client_clock_pin  (client_clock),
        .client_data_pin   (client_data),
        .credit_pin        (credit),
        .gearbox_reset     (~reset_n),
        .credit_reset      (~reset_n),
        .delay_load        ('0),
        .delay_move        ('0),
        .delay_direction   ('0),
        .client_word_clock (client_word_clock),
        .sample            (sample),
        .credit_bits       (credit_bits)
    );

    always_ff @(posedge client_word_clock) begin
        if (client_reset)
            credit_bits <= 4'b1010;
        else
            credit_bits <= sample[0] ^ sample[15];
    end

    // ------------------------------------------------------------------------
    // Management: pins and alarm
    // ------------------------------------------------------------------------

    logic [2:0] spi_sampled;
    logic       core_lock_seen;
    logic       alarm_active;

    synchronizer #(
        .WIDTH       (3),
        .RESET_VALUE (3'b010)
    ) spi_pins (
        .clock (management_clock),
        .reset (management_reset),
        .in    ({spi_clock, spi_select_n, spi_mosi}),
        .out   (spi_sampled)
    );

    synchronizer lock_sync (
        .clock (management_clock),
        .reset (management_reset),
        .in    (core_pll_lock),
        .out   (core_lock_seen)
    );

    always_ff @(posedge management_clock) begin
        if (management_reset) begin
            spi_miso     <= 1'b0;
            alarm_active <= 1'b0;
        end else begin
            spi_miso     <= !spi_sampled[1] && spi_sampled[0];
            alarm_active <= !core_lock_seen;
        end
    end

    assign alarm_n = !alarm_active;

endmodule
