// ============================================================================
// mortarboard_top.sv
// Transmit FEC framer device top level
// ============================================================================

module mortarboard_top #(
    parameter bit ENABLE_T5 = 1'b1
) (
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
    logic client_word_clock;
    logic line_word_clock;
    logic line_pll_lock;
    logic core_pll_lock;
    logic management_pll_lock;

    logic oscillator_reset;
    logic management_reset;
    logic management_device_reset;
    logic core_device_reset;
    logic core_reset;
    logic client_device_reset;
    logic client_reset;
    logic client_io_reset;
    logic line_device_reset;
    logic line_reset;

    logic client_reset_register;
    logic core_reset_register;
    logic line_reset_register;
    logic client_reset_request;
    logic core_restart;
    logic line_release;
    logic line_edge_stop;
    logic line_gearbox_reset;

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

    reset_control resets (
        .reset_n_pin            (reset_n),
        .line_pll_lock          (line_pll_lock),
        .core_pll_lock          (core_pll_lock),
        .management_pll_lock    (management_pll_lock),
        .oscillator_clock       (oscillator),
        .management_clock       (management_clock),
        .core_clock             (core_clock),
        .client_clock           (client_word_clock),
        .line_clock             (line_word_clock),
        .client_reset_request   (client_reset_request),
        .datapath_reset_request (core_restart),
        .client_loss            (1'b0),
        .oscillator_reset       (oscillator_reset),
        .management_reset       (management_reset),
        .management_device_reset(management_device_reset),
        .core_device_reset      (core_device_reset),
        .core_reset             (core_reset),
        .client_device_reset    (client_device_reset),
        .client_reset           (client_reset),
        .client_io_reset        (client_io_reset),
        .line_device_reset      (line_device_reset)
    );

    // The line start runs on the oscillator with reset_n alone, so a
    // management reset or a management PLL unlock never touches the line.
    logic datapath_locked;
    logic line_unlock;
    logic core_unlock;
    logic management_unlock;
    logic datapath_restart;
    logic line_reset_seen;
    logic core_reset_seen;

    lock_supervisor locks (
        .clock               (oscillator),
        .reset               (oscillator_reset),
        .line_pll_lock       (line_pll_lock),
        .core_pll_lock       (core_pll_lock),
        .management_pll_lock (management_pll_lock),
        .datapath_locked     (datapath_locked),
        .line_unlock         (line_unlock),
        .core_unlock         (core_unlock),
        .management_unlock   (management_unlock),
        .datapath_restart    (datapath_restart)
    );

    synchronizer #(.WIDTH(2)) control_stage (
        .clock (oscillator),
        .reset (oscillator_reset),
        .in    ({core_reset_register, line_reset_register}),
        .out   ({core_reset_seen, line_reset_seen})
    );

    // line restart with the edge clock stopped, so every gearbox starts together
    line_start_sequencer #(
        .LOCK_WAIT (512)
    ) line_start (
        .clock                     (oscillator),
        .reset                     (oscillator_reset),
        .line_reset_request        (line_reset_seen),
        .core_reset_request        (core_reset_seen),
        .pll_locked                (datapath_locked),
        .edge_stop                 (line_edge_stop),
        .gearbox_reset             (line_gearbox_reset),
        .line_domain_reset_release (line_release),
        .core_restart              (core_restart)
    );

    reset_sync line_reset_sync (
        .clock          (line_word_clock),
        .async_reset_in (~line_release),
        .reset_out      (line_reset)
    );

    // ------------------------------------------------------------------------
    // Test register buses
    // ------------------------------------------------------------------------

    logic        client_test_access_valid;
    logic        client_test_access_write;
    logic [8:0]  client_test_access_address;
    logic [31:0] client_test_access_write_data;
    logic [3:0]  client_test_access_byte_enable;
    logic [31:0] client_test_access_read_data;
    logic        client_test_access_error;
    logic        core_test_access_valid;
    logic        core_test_access_write;
    logic [7:0]  core_test_access_address;
    logic [31:0] core_test_access_write_data;
    logic [3:0]  core_test_access_byte_enable;
    logic [31:0] core_test_access_read_data;
    logic        core_test_access_error;
    logic        line_test_access_valid;
    logic        line_test_access_write;
    logic [7:0]  line_test_access_address;
    logic [31:0] line_test_access_write_data;
    logic [3:0]  line_test_access_byte_enable;
    logic [31:0] line_test_access_read_data;
    logic        line_test_access_error;

    // ------------------------------------------------------------------------
    // Client side
    // ------------------------------------------------------------------------

    logic [3:0]        client_sample [16];
    logic [15:0]       delay_load;
    logic [15:0]       delay_move;
    logic [15:0]       delay_direction;
    logic [3:0]        credit_bits;

    logic [3:0][2:0]   t_block;
    logic [3:0]        row_available;
    logic [3:0]        row_take;
    logic [3:0]        row_start;
    logic [3:0][31:0]  row_word;
    logic [3:0]        row_word_valid;
    logic [3:0]        row_word_ready;
    logic [3:0]        payload_test;
    // the flush state and the all-lanes event are already folded into the
    // header flag and the client reset request
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]        flush_active;
    logic              all_lanes_lost;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]        flush_seen;
    logic [3:0]        flush_seen_clear;
    logic [3:0][7:0]   core_epoch;
    logic [3:0][5:0]   fifo_level;
    logic [3:0][15:0]  flush_count;
    logic [3:0]        client_up;

    logic [15:0][1:0]  lane_state;
    logic [15:0][6:0]  lane_tap;
    logic [15:0][4:0]  lane_slip_offset;
    logic [15:0][15:0] lane_loss_count;
    logic [3:0][15:0]  cell_errors;
    // the overflow count is read by the client link bench only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][7:0]   overflow_count;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]       lane_loss_counted;
    logic [3:0]        cell_error_counted;
    logic [3:0]        overflow_counted;
    logic [3:0][7:0]   client_epoch;
    logic              client_clock_gap;
    logic [15:0]       client_gap_count;
    logic              client_clock_lost;

    io_client client_io (
        .client_clock_pin  (client_clock),
        .client_data_pin   (client_data),
        .credit_pin        (credit),
        .gearbox_reset     (client_reset),
        .credit_reset      (client_io_reset),
        .delay_load        (delay_load),
        .delay_move        (delay_move),
        .delay_direction   (delay_direction),
        .client_word_clock (client_word_clock),
        .sample            (client_sample),
        .credit_bits       (credit_bits)
    );

    client_link client (
        .client_clock            (client_word_clock),
        .client_reset            (client_reset),
        .core_clock              (core_clock),
        .core_reset              (core_reset),
        .device_reset            (core_device_reset),
        .client_device_reset     (client_device_reset),
        .sample                  (client_sample),
        .delay_load              (delay_load),
        .delay_move              (delay_move),
        .delay_direction         (delay_direction),
        .credit_bits             (credit_bits),
        .t_block                 (t_block),
        .payload_test            (payload_test),
        .row_available           (row_available),
        .row_take                (row_take),
        .row_start               (row_start),
        .row_word                (row_word),
        .row_word_valid          (row_word_valid),
        .row_word_ready          (row_word_ready),
        .flush_active            (flush_active),
        .flush_seen              (flush_seen),
        .flush_seen_clear        (flush_seen_clear),
        .epoch                   (core_epoch),
        .fifo_level              (fifo_level),
        .flush_count             (flush_count),
        .client_up               (client_up),
        .lane_state              (lane_state),
        .lane_tap                (lane_tap),
        .lane_slip_offset        (lane_slip_offset),
        .lane_loss_count         (lane_loss_count),
        .cell_errors             (cell_errors),
        .overflow_count          (overflow_count),
        .lane_loss_counted       (lane_loss_counted),
        .cell_error_counted      (cell_error_counted),
        .overflow_counted        (overflow_counted),
        .client_epoch            (client_epoch),
        .all_lanes_lost          (all_lanes_lost),
        .client_clock_gap        (client_clock_gap),
        .client_gap_count        (client_gap_count),
        .client_clock_lost       (client_clock_lost),
        .retrain                 ('0),
        .management_client_reset (client_reset_register),
        .client_reset_request    (client_reset_request),
        .test_access_valid       (client_test_access_valid),
        .test_access_write       (client_test_access_write),
        .test_access_address     (client_test_access_address),
        .test_access_write_data  (client_test_access_write_data),
        .test_access_byte_enable (client_test_access_byte_enable),
        .test_access_read_data   (client_test_access_read_data),
        .test_access_error       (client_test_access_error)
    );

    // ------------------------------------------------------------------------
    // Framer and encoders
    // ------------------------------------------------------------------------

    logic [3:0][2:0]  t_next;
    logic [3:0]       rate_request;
    logic [3:0][2:0]  rate_t;
    logic [3:0][2:0]  rate_pending_t;
    logic [3:0][2:0]  rate_countdown;
    logic [3:0][2:0]  rate_configured;
    logic [3:0]       rate_busy;
    logic [3:0]       rate_refused;
    logic [3:0]       rate_refusal;
    logic [3:0][31:0] data_rows;
    logic [3:0][31:0] idle_rows;
    logic [31:0]      block_number;

    logic [3:0][31:0] encoder_word;
    logic [3:0]       encoder_valid;
    logic [3:0][7:0]  encoder_row;
    logic [3:0][2:0]  encoder_word_index;
    logic [3:0]       encoder_block_start;
    logic [3:0][2:0]  encoder_t;
    logic [3:0]       encoder_ready;
    logic [3:0]       encoder_ready_taken;
    logic [3:0]       encoder_ready_held;

    // line slots decided, as the core sees them through the interleaver
    // writer's Gray crossing
    logic [15:0] core_line_slot;

    framer #(
        .ENABLE_T5 (ENABLE_T5)
    ) channel_framer (
        .clock                   (core_clock),
        .reset                   (core_reset),
        .device_reset            (core_device_reset),
        .line_slot               (core_line_slot),
        .t_block                 (t_block),
        .row_available           (row_available),
        .row_take                (row_take),
        .row_start               (row_start),
        .row_word                (row_word),
        .row_word_valid          (row_word_valid),
        .row_word_ready          (row_word_ready),
        .flush_seen              (flush_seen),
        .flush_seen_clear        (flush_seen_clear),
        .epoch                   (core_epoch),
        .client_up               (client_up),
        .payload_test            (payload_test),
        .t_next                  (t_next),
        .rate_request            (rate_request),
        .rate_t                  (rate_t),
        .rate_pending_t          (rate_pending_t),
        .rate_countdown          (rate_countdown),
        .rate_configured         (rate_configured),
        .rate_busy               (rate_busy),
        .rate_refused            (rate_refused),
        .rate_refusal            (rate_refusal),
        .data_rows               (data_rows),
        .idle_rows               (idle_rows),
        .block_number            (block_number),
        .test_access_valid       (core_test_access_valid),
        .test_access_write       (core_test_access_write),
        .test_access_address     (core_test_access_address),
        .test_access_write_data  (core_test_access_write_data),
        .test_access_byte_enable (core_test_access_byte_enable),
        .test_access_read_data   (core_test_access_read_data),
        .test_access_error       (core_test_access_error),
        .encoder_word            (encoder_word),
        .encoder_valid           (encoder_valid),
        .encoder_row             (encoder_row),
        .encoder_word_index      (encoder_word_index),
        .encoder_block_start     (encoder_block_start),
        .encoder_t               (encoder_t),
        .encoder_ready           (encoder_ready),
        .encoder_ready_taken     (encoder_ready_taken),
        .encoder_ready_held      (encoder_ready_held)
    );

    logic [127:0] coded_data [4];
    logic [3:0]   coded_valid;
    logic [3:0]   coded_beat;
    logic [7:0]   coded_row [4];
    logic [3:0]   coded_block_first;
    logic [3:0]   coded_ready;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        staircase_encoder #(
            .ENABLE_T5 (ENABLE_T5)
        ) encoder (
            .clock           (core_clock),
            .reset           (core_reset),
            .word            (encoder_word[channel]),
            .valid           (encoder_valid[channel]),
            .row             (encoder_row[channel]),
            .word_index      (encoder_word_index[channel]),
            .block_start     (encoder_block_start[channel]),
            .t               (encoder_t[channel]),
            .ready           (encoder_ready[channel]),
            .ready_taken     (encoder_ready_taken[channel]),
            .ready_held      (encoder_ready_held[channel]),
            .out_data        (coded_data[channel]),
            .out_valid       (coded_valid[channel]),
            .out_beat        (coded_beat[channel]),
            .out_row         (coded_row[channel]),
            .out_block_first (coded_block_first[channel]),
            .out_ready       (coded_ready[channel])
        );
    end

    // ------------------------------------------------------------------------
    // Interleaver and line
    // ------------------------------------------------------------------------

    logic [15:0] line_slot;
    logic [15:0] writer_count;
    logic        bank_read_enable;
    logic [10:0] bank_read_address;
    logic [15:0] bank_read_data [16];
    logic [3:0]  line_bits [16];
    logic [3:0]  line_clock_bits;
    logic [1:0]  line_state;
    logic        line_underflow;
    logic [15:0] underflow_count;

    diagonal_interleaver interleaver (
        .core_clock          (core_clock),
        .core_reset          (core_reset),
        .encoder_data        (coded_data),
        .encoder_valid       (coded_valid),
        .encoder_beat        (coded_beat),
        .encoder_row         (coded_row),
        .encoder_block_first (coded_block_first),
        .encoder_ready       (coded_ready),
        .line_clock          (line_word_clock),
        .line_reset          (line_reset),
        .line_slot           (line_slot),
        .writer_count        (writer_count),
        .line_slot_seen      (core_line_slot),
        .read_enable         (bank_read_enable),
        .read_address        (bank_read_address),
        .read_data           (bank_read_data)
    );

    line_transmitter line_lanes (
        .clock                   (line_word_clock),
        .reset                   (line_reset),
        .device_reset            (line_device_reset),
        .writer_count            (writer_count),
        .line_slot               (line_slot),
        .read_enable             (bank_read_enable),
        .read_address            (bank_read_address),
        .read_data               (bank_read_data),
        .line_bits               (line_bits),
        .clock_bits              (line_clock_bits),
        .line_state              (line_state),
        .underflow               (line_underflow),
        .underflow_count         (underflow_count),
        .test_access_valid       (line_test_access_valid),
        .test_access_write       (line_test_access_write),
        .test_access_address     (line_test_access_address),
        .test_access_write_data  (line_test_access_write_data),
        .test_access_byte_enable (line_test_access_byte_enable),
        .test_access_read_data   (line_test_access_read_data),
        .test_access_error       (line_test_access_error)
    );

    io_line line_io (
        .line_edge_clock (line_edge_clock),
        .edge_stop       (line_edge_stop),
        .gearbox_reset   (line_gearbox_reset),
        .line_word_clock (line_word_clock),
        .line_bits       (line_bits),
        .clock_bits      (line_clock_bits),
        .line_data_pin   (line_data),
        .line_clock_pin  (line_clock)
    );

    // ------------------------------------------------------------------------
    // Alarm events
    // ------------------------------------------------------------------------

    logic [15:0] lane_loss_seen;
    logic        lane_loss_event;
    logic        cell_error_event;
    logic        overflow_event;
    logic        clock_lost_previous;
    logic        clock_loss_event;

    // The events follow every counted departure, cell error and overflow,
    // not the steps of their counts, which saturate. They are cleared by
    // reset_n alone, because an all-lanes loss resets the client domain a
    // few cycles after its last departure, and that reset must not clear
    // the event.
    always_ff @(posedge client_word_clock) begin
        if (client_device_reset) begin
            lane_loss_seen    <= '0;
            lane_loss_event   <= 1'b0;
            cell_error_event  <= 1'b0;
            overflow_event    <= 1'b0;
        end else begin
            lane_loss_seen    <= lane_loss_counted;
            lane_loss_event   <= |lane_loss_seen;
            cell_error_event  <= |cell_error_counted;
            overflow_event    <= |overflow_counted;
        end
    end

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            clock_lost_previous <= 1'b0;
            clock_loss_event    <= 1'b0;
        end else begin
            clock_lost_previous <= client_clock_lost;
            clock_loss_event    <= client_clock_lost && !clock_lost_previous;
        end
    end

    // status bits leave their domains from a register
    logic [3:0] client_up_registered;
    logic       line_running;

    always_ff @(posedge core_clock) begin
        if (core_reset)
            client_up_registered <= '0;
        else
            client_up_registered <= client_up;
    end

    always_ff @(posedge line_word_clock) begin
        if (line_reset)
            line_running <= 1'b0;
        else
            line_running <= line_state == 2'd2;
    end

    // ------------------------------------------------------------------------
    // Management
    // ------------------------------------------------------------------------

    management #(
        .ENABLE_T5 (ENABLE_T5)
    ) control (
        .management_clock               (management_clock),
        .management_reset               (management_reset),
        .management_device_reset        (management_device_reset),
        .oscillator_clock               (oscillator),
        .oscillator_reset               (oscillator_reset),
        .core_clock                     (core_clock),
        .core_reset                     (core_reset),
        .core_device_reset              (core_device_reset),
        .client_clock                   (client_word_clock),
        .client_reset                   (client_reset),
        .client_device_reset            (client_device_reset),
        .line_clock                     (line_word_clock),
        .line_reset                     (line_reset),
        .spi_sclk                       (spi_clock),
        .spi_cs_n                       (spi_select_n),
        .spi_mosi                       (spi_mosi),
        .spi_miso                       (spi_miso),
        .alarm_n                        (alarm_n),
        .client_reset_request           (client_reset_register),
        .core_reset_request             (core_reset_register),
        .line_reset_request             (line_reset_register),
        .line_unlock                    (line_unlock),
        .core_unlock                    (core_unlock),
        .management_unlock              (management_unlock),
        .datapath_restart               (datapath_restart),
        .line_pll_lock                  (line_pll_lock),
        .core_pll_lock                  (core_pll_lock),
        .management_pll_lock            (management_pll_lock),
        .client_clock_present           (~client_clock_lost),
        .client_clock_gap               (client_clock_gap),
        .client_gap_count               (client_gap_count),
        .client_clock_loss              (clock_loss_event),
        .rate_refusal                   (rate_refusal),
        .t_next                         (t_next),
        .rate_request                   (rate_request),
        .rate_t                         (rate_t),
        .rate_pending_t                 (rate_pending_t),
        .rate_countdown                 (rate_countdown),
        .rate_configured                (rate_configured),
        .rate_busy                      (rate_busy),
        .rate_refused                   (rate_refused),
        .fifo_level                     (fifo_level),
        .core_epoch                     (core_epoch),
        .flush_count                    (flush_count),
        .data_rows                      (data_rows),
        .idle_rows                      (idle_rows),
        .block_number                   (block_number),
        .lane_loss                      (lane_loss_event),
        .cell_error                     (cell_error_event),
        .fifo_overflow                  (overflow_event),
        .lane_state                     (lane_state),
        .lane_tap                       (lane_tap),
        .lane_slip_offset               (lane_slip_offset),
        .lane_loss_count                (lane_loss_count),
        .cell_errors                    (cell_errors),
        .client_epoch                   (client_epoch),
        .channel_up                     (client_up_registered),
        .interleaver_underflow          (line_underflow),
        .line_running                   (line_running),
        .line_state                     (line_state),
        .underflow_count                (underflow_count),
        .client_test_access_valid       (client_test_access_valid),
        .client_test_access_write       (client_test_access_write),
        .client_test_access_address     (client_test_access_address),
        .client_test_access_write_data  (client_test_access_write_data),
        .client_test_access_byte_enable (client_test_access_byte_enable),
        .client_test_access_read_data   (client_test_access_read_data),
        .client_test_access_error       (client_test_access_error),
        .core_test_access_valid         (core_test_access_valid),
        .core_test_access_write         (core_test_access_write),
        .core_test_access_address       (core_test_access_address),
        .core_test_access_write_data    (core_test_access_write_data),
        .core_test_access_byte_enable   (core_test_access_byte_enable),
        .core_test_access_read_data     (core_test_access_read_data),
        .core_test_access_error         (core_test_access_error),
        .line_test_access_valid         (line_test_access_valid),
        .line_test_access_write         (line_test_access_write),
        .line_test_access_address       (line_test_access_address),
        .line_test_access_write_data    (line_test_access_write_data),
        .line_test_access_byte_enable   (line_test_access_byte_enable),
        .line_test_access_read_data     (line_test_access_read_data),
        .line_test_access_error         (line_test_access_error)
    );

endmodule
