// ============================================================================
// client_link.sv
// Client lanes, channels, credit lane and ingress FIFOs
// ============================================================================

module client_link #(
    parameter int TAP_CYCLES      = 64,
    parameter int TRAINING_CYCLES = 16384,
    parameter int LOSS_CYCLES     = 90,
    parameter int LOSS_WINDOW     = 512
) (
    input  logic              client_clock,
    input  logic              client_reset,
    input  logic              core_clock,
    input  logic              core_reset,
    input  logic              device_reset,
    input  logic              client_device_reset,

    // client pins
    input  logic [3:0]        sample [16],
    output logic [15:0]       delay_load,
    output logic [15:0]       delay_move,
    output logic [15:0]       delay_direction,
    output logic [3:0]        credit_bits,

    // framer
    input  logic [3:0][2:0]   t_block,
    input  logic [3:0]        payload_test,
    output logic [3:0]        row_available,
    input  logic [3:0]        row_take,
    input  logic [3:0]        row_start,
    output logic [3:0][31:0]  row_word,
    output logic [3:0]        row_word_valid,
    input  logic [3:0]        row_word_ready,
    output logic [3:0]        flush_active,
    output logic [3:0]        flush_seen,
    input  logic [3:0]        flush_seen_clear,
    output logic [3:0][7:0]   epoch,
    output logic [3:0][5:0]   fifo_level,
    output logic [3:0][15:0]  flush_count,
    output logic [3:0]        client_up,

    // client status
    output logic [15:0][1:0]  lane_state,
    output logic [15:0][6:0]  lane_tap,
    output logic [15:0][4:0]  lane_slip_offset,
    output logic [15:0][15:0] lane_loss_count,
    output logic [3:0][15:0]  cell_errors,
    output logic [3:0][7:0]   overflow_count,
    output logic [15:0]       lane_loss_counted,
    output logic [3:0]        cell_error_counted,
    output logic [3:0]        overflow_counted,
    output logic [3:0][7:0]   client_epoch,
    output logic              all_lanes_lost,

    // core status
    output logic              client_clock_gap,
    output logic [15:0]       client_gap_count,
    output logic              client_clock_lost,

    // control
    input  logic [15:0]       retrain,
    input  logic              management_client_reset,
    output logic              client_reset_request,

    // test pattern pages 0x04 and 0x05
    input  logic              test_access_valid,
    input  logic              test_access_write,
    input  logic [8:0]        test_access_address,
    input  logic [31:0]       test_access_write_data,
    input  logic [3:0]        test_access_byte_enable,
    output logic [31:0]       test_access_read_data,
    output logic              test_access_error
);

    localparam logic [1:0] STATE_CALIBRATE = 2'd0;
    localparam logic [1:0] STATE_ALIGNED   = 2'd2;

    // ------------------------------------------------------------------------
    // Lane receivers
    // ------------------------------------------------------------------------

    logic [15:0][31:0] lane_word;
    logic [15:0]       lane_word_valid;
    logic [15:0][1:0]  lane_word_role;
    logic [15:0]       lane_word_good;
    logic [15:0]       lane_aligned;
    logic [15:0]       lane_retrain;
    logic [3:0]        channel_force;
    logic [15:0]       lane_held;
    logic [3:0]        channel_in_test;

    // test checkers and their registers
    logic [15:0][1:0]  lane_test_pattern;
    logic [15:0]       lane_test_invert;
    logic [15:0]       lane_test_enable;
    logic [15:0]       lane_test_restart;
    logic [15:0]       lane_test_locked;
    logic [15:0]       lane_test_lock_lost;
    logic [15:0][2:0]  lane_test_errors;
    logic [3:0][1:0]   payload_pattern;
    logic [3:0]        payload_invert;
    logic [3:0]        payload_enable;
    logic [3:0]        payload_restart;
    logic [3:0]        payload_locked;
    logic [3:0]        payload_lock_lost;
    logic [3:0][4:0]   payload_errors;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        // A reset copy per lane keeps the reset net off the critical path.
        // The keep goes on the flop, because Yosys merges equal flops that
        // carry it only on their wire.
        /* verilator lint_off PROCASSINIT */
        logic lane_reset = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *)
        always_ff @(posedge client_clock)
            lane_reset <= client_reset;

        // The lane checker takes a reset copy of its own, so that a single
        // copy is not routed to checkers along the whole edge.
        /* verilator lint_off PROCASSINIT */
        logic checker_reset = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *)
        always_ff @(posedge client_clock)
            checker_reset <= client_reset;

        // The retrain request is registered, so that the receiver's clear
        // is one gate of local flops. A lane that follows its channel into
        // Calibrate starts a cycle later.
        logic retrain_register;

        always_ff @(posedge client_clock)
            retrain_register <= lane_retrain[lane];

        client_lane_receiver #(
            .TAP_CYCLES (TAP_CYCLES)
        ) receiver (
            .clock           (client_clock),
            .reset           (lane_reset),
            .sample          (sample[lane]),
            .retrain         (retrain_register),
            .hold            (lane_test_enable[lane]),
            .delay_load      (delay_load[lane]),
            .delay_move      (delay_move[lane]),
            .delay_direction (delay_direction[lane]),
            .word            (lane_word[lane]),
            .word_valid      (lane_word_valid[lane]),
            .word_role       (lane_word_role[lane]),
            .word_good       (lane_word_good[lane]),
            .state           (lane_state[lane]),
            .held            (lane_held[lane]),
            .tap             (lane_tap[lane]),
            .slip_offset     (lane_slip_offset[lane]),
            .loss_count      (lane_loss_count[lane]),
            .loss_counted    (lane_loss_counted[lane])
        );

        assign lane_aligned[lane] = lane_state[lane] == STATE_ALIGNED;

        // the other lanes of a channel follow one that leaves Aligned
        assign lane_retrain[lane] = retrain[lane]
                                 || (channel_force[lane / 4] && lane_state[lane] != STATE_CALIBRATE);

        // lane test on the geared samples, ahead of the descrambler
        logic [3:0] test_sample;

        always_ff @(posedge client_clock)
            test_sample <= sample[lane];

        prbs_checker #(
            .WIDTH (4)
        ) test_checker (
            .clock       (client_clock),
            .reset       (checker_reset),
            .pattern     (lane_test_pattern[lane]),
            .invert      (lane_test_invert[lane]),
            .enable      (lane_held[lane]),
            .restart     (lane_test_restart[lane]),
            .data_valid  (1'b1),
            .data        (test_sample),
            .locked      (lane_test_locked[lane]),
            .lock_lost   (lane_test_lock_lost[lane]),
            .error_count (lane_test_errors[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Lane loss
    // ------------------------------------------------------------------------

    // A lane that leaves Aligned stays marked for between LOSS_WINDOW and
    // 1.5 LOSS_WINDOW cycles. Lanes notice loss only at control words, which
    // can be 17 words apart between channels, so the window is wide.
    localparam int TICK_CYCLES = LOSS_WINDOW / 2;

    logic [15:0]                    aligned_register;
    logic [15:0]                    aligned_previous;
    logic [15:0]                    departure;
    logic [15:0][1:0]               recent;
    logic [15:0]                    lane_marked;
    logic [15:0]                    marked_register;
    logic                           departure_seen;
    logic [$clog2(TICK_CYCLES)-1:0] tick_count;
    logic                           tick;

    // Departures are taken from a registered copy of the lane states, and
    // the tick a cycle ahead of its count, so neither reaches across the
    // sixteen lanes in the cycle that uses it.
    assign departure = aligned_previous & ~aligned_register;

    if (TICK_CYCLES < 2) begin : g_tick_check
        $error("client_link: LOSS_WINDOW %0d below 4", LOSS_WINDOW);
    end

    always_comb begin
        for (int lane = 0; lane < 16; lane++)
            lane_marked[lane] = departure[lane] || recent[lane] != 2'd0;
    end

    always_ff @(posedge client_clock) begin
        if (client_reset) begin
            aligned_register <= '0;
            aligned_previous <= '0;
            marked_register  <= '0;
            departure_seen   <= 1'b0;
            recent           <= '0;
            tick_count       <= '0;
            tick             <= 1'b0;
            channel_force    <= '0;
            all_lanes_lost   <= 1'b0;
        end else begin
            aligned_register <= lane_aligned;
            aligned_previous <= aligned_register;
            tick_count       <= tick ? '0 : tick_count + 1'b1;
            tick             <= int'(tick_count) == TICK_CYCLES - 2;
            for (int lane = 0; lane < 16; lane++) begin
                if (departure[lane])
                    recent[lane] <= 2'd3;
                else if (tick && recent[lane] != 2'd0)
                    recent[lane] <= recent[lane] - 2'd1;
            end
            // a channel in lane test keeps its lanes out of Calibrate
            for (int channel = 0; channel < 4; channel++)
                channel_force[channel] <= |departure[4*channel +: 4] && !channel_in_test[channel];
            // the 16-lane test runs a cycle behind, on registered marks
            marked_register <= lane_marked;
            departure_seen  <= |departure;
            if (&marked_register && departure_seen)
                all_lanes_lost <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Client clock loss
    // ------------------------------------------------------------------------

    // The heartbeat divider has no reset, so a client reset never looks
    // like a stopped clock.
    logic [1:0] heartbeat_count;
    logic       client_reset_seen;
    logic       core_flush_request;

    initial heartbeat_count = '0;

    always_ff @(posedge client_clock)
        heartbeat_count <= heartbeat_count + 2'd1;

    client_clock_monitor #(
        .LOSS_CYCLES (LOSS_CYCLES)
    ) clock_monitor (
        .clock     (core_clock),
        .reset     (core_reset),
        .heartbeat (heartbeat_count[1]),
        .gap       (client_clock_gap),
        .lost      (client_clock_lost)
    );

    synchronizer client_reset_sync (
        .clock (core_clock),
        .reset (core_reset),
        .in    (client_reset),
        .out   (client_reset_seen)
    );

    // kept through core restarts, cleared by reset_n only
    always_ff @(posedge core_clock) begin
        if (device_reset)
            client_gap_count <= '0;
        else if (client_clock_gap && client_gap_count != 16'hFFFF)
            client_gap_count <= client_gap_count + 16'd1;
    end

    // A gap flushes every channel, so no word taken after the stop is read
    assign core_flush_request   = client_clock_lost || client_reset_seen || client_clock_gap;
    assign client_reset_request = client_clock_lost || all_lanes_lost || management_client_reset;

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    logic [3:0][7:0] granted;
    logic [3:0]      credit_valid;
    logic [3:0]      channel_test;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        logic [7:0]   credit_epoch;
        logic [7:0]   credit_granted;
        logic         credit_update;
        logic [7:0]   ack_epoch;
        logic         ack_valid;
        logic         flush_request;
        logic         channel_aligned;
        logic         write_enable;
        logic [8:0]   write_address;
        logic [127:0] write_data;
        logic [5:0]   write_pointer;

        // A reset copy per channel, as for the lanes, keeps the client reset
        // net off the paths of the cell acceptance logic.
        /* verilator lint_off PROCASSINIT */
        logic channel_reset = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *)
        always_ff @(posedge client_clock)
            channel_reset <= client_reset;

        client_channel unit (
            .clock           (client_clock),
            .reset           (channel_reset),
            .lane_word       (lane_word[4*channel +: 4]),
            .lane_word_valid (lane_word_valid[4*channel +: 4]),
            .lane_word_role  (lane_word_role[4*channel +: 4]),
            .lane_word_good  (lane_word_good[4*channel +: 4]),
            .lane_aligned    (lane_aligned[4*channel +: 4]),
            .test_enable     (lane_test_enable[4*channel +: 4]),
            .lane_held       (lane_held[4*channel +: 4]),
            .in_test         (channel_in_test[channel]),
            .test_flag       (channel_test[channel]),
            .credit_epoch    (credit_epoch),
            .credit_granted  (credit_granted),
            .credit_update   (credit_update),
            .ack_epoch       (ack_epoch),
            .ack_valid       (ack_valid),
            .flush_request   (flush_request),
            .channel_aligned (channel_aligned),
            .write_enable    (write_enable),
            .write_address   (write_address),
            .write_data      (write_data),
            .write_pointer   (write_pointer),
            .epoch           (client_epoch[channel]),
            .granted         (granted[channel]),
            .credit_valid    (credit_valid[channel]),
            .cell_errors     (cell_errors[channel]),
            .overflow_count  (overflow_count[channel]),
            .cell_error_counted (cell_error_counted[channel]),
            .overflow_counted   (overflow_counted[channel])
        );

        ingress_channel ingress (
            .client_clock          (client_clock),
            .client_reset          (channel_reset),
            .write_enable          (write_enable),
            .write_address         (write_address),
            .write_data            (write_data),
            .write_pointer         (write_pointer),
            .client_credit_epoch   (credit_epoch),
            .client_credit_granted (credit_granted),
            .client_credit_update  (credit_update),
            .client_ack_epoch      (ack_epoch),
            .client_ack_valid      (ack_valid),
            .client_flush_request  (flush_request),
            .client_aligned        (channel_aligned),
            .core_clock            (core_clock),
            .core_reset            (core_reset),
            .device_reset          (device_reset),
            .flush_request         (core_flush_request),
            .flush_restart         (client_clock_gap),
            .t_block               (t_block[channel]),
            .payload_test          (payload_test[channel]),
            .row_available         (row_available[channel]),
            .row_take              (row_take[channel]),
            .row_start             (row_start[channel]),
            .row_word              (row_word[channel]),
            .row_word_valid        (row_word_valid[channel]),
            .row_word_ready        (row_word_ready[channel]),
            .flush_active          (flush_active[channel]),
            .flush_seen            (flush_seen[channel]),
            .flush_seen_clear      (flush_seen_clear[channel]),
            .epoch                 (epoch[channel]),
            .fifo_level            (fifo_level[channel]),
            .flush_count           (flush_count[channel]),
            .client_up             (client_up[channel])
        );

        /* verilator lint_off PROCASSINIT */
        logic payload_reset = 1'b1;
        /* verilator lint_on PROCASSINIT */

        (* keep *)
        always_ff @(posedge client_clock)
            payload_reset <= client_reset;

        payload_checker payload (
            .clock        (client_clock),
            .reset        (payload_reset),
            .pattern      (payload_pattern[channel]),
            .invert       (payload_invert[channel]),
            .enable       (payload_enable[channel]),
            .restart      (payload_restart[channel]),
            .write_enable (write_enable),
            .write_data   (write_data),
            .locked       (payload_locked[channel]),
            .lock_lost    (payload_lock_lost[channel]),
            .error_count  (payload_errors[channel])
        );
    end

    // ------------------------------------------------------------------------
    // Credit lane
    // ------------------------------------------------------------------------

    credit_lane_transmitter #(
        .TRAINING_CYCLES (TRAINING_CYCLES)
    ) credit_lane (
        .clock           (client_clock),
        .reset           (client_reset),
        .channel_epoch   (client_epoch),
        .channel_granted (granted),
        .channel_valid   (credit_valid),
        .channel_test    (channel_test),
        .lane_aligned    (lane_aligned),
        .credit_bits     (credit_bits)
    );

    // ------------------------------------------------------------------------
    // Test registers
    // ------------------------------------------------------------------------

    // The test registers decode the access as it enters their command
    // stage, and the link registers the answer on the way back. A write
    // lands four cycles after the strobe, and the crossing takes the
    // response three cycles after it.
    logic [31:0] registers_read_data;
    logic        registers_error;

    always_ff @(posedge client_clock) begin
        test_access_read_data <= registers_read_data;
        test_access_error     <= registers_error;
    end

    client_test_registers test_registers (
        .clock              (client_clock),
        .reset              (client_device_reset),
        .access_valid       (test_access_valid),
        .access_write       (test_access_write),
        .access_address     (test_access_address),
        .access_write_data  (test_access_write_data),
        .access_byte_enable (test_access_byte_enable),
        .access_read_data   (registers_read_data),
        .access_error       (registers_error),
        .lane_pattern       (lane_test_pattern),
        .lane_invert        (lane_test_invert),
        .lane_enable        (lane_test_enable),
        .lane_restart       (lane_test_restart),
        .lane_active        (lane_held),
        .lane_locked        (lane_test_locked),
        .lane_lock_lost     (lane_test_lock_lost),
        .lane_errors        (lane_test_errors),
        .payload_pattern    (payload_pattern),
        .payload_invert     (payload_invert),
        .payload_enable     (payload_enable),
        .payload_restart    (payload_restart),
        .payload_locked     (payload_locked),
        .payload_lock_lost  (payload_lock_lost),
        .payload_errors     (payload_errors)
    );

endmodule
