// ============================================================================
// client_link_tb.sv
// Client link against a mapper model and a framer model
// ============================================================================

module client_link_tb;

    localparam logic [31:0] IDLE_WORD     = 32'h6193BD41;
    localparam int          TRAINING_BITS = 4 * 16384;
    localparam int          TAPS_PER_UI   = 67;
    localparam int          CROSSING_TAPS = 6;
    // mapper waits this long after its training before retraining a channel
    localparam int          HOLDOFF_CYCLES = 1024;
    // client reset source to the flush of every channel, functional
    // specification, section 5.3
    localparam time         CONTROL_FLUSH_BOUND    = 44_500;
    localparam time         LANES_LOST_FLUSH_BOUND = 1_391_200;
    localparam time         CLIENT_PERIOD          = 6666;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic client_clock = 1'b0;
    logic core_clock   = 1'b0;
    logic client_run   = 1'b1;
    logic core_reset   = 1'b1;
    logic device_reset = 1'b1;
    logic power_on     = 1'b1;
    logic client_reset;
    logic client_reset_request;
    logic management_clock = 1'b0;
    logic control_client_reset = 1'b0;

    always #5555 core_clock = ~core_clock;
    always #10000 management_clock = ~management_clock;

    always begin
        #3333;
        if (client_run)
            client_clock = ~client_clock;
    end

    client_reset_generator reset_generator (
        .clock   (client_clock),
        .request (power_on || client_reset_request),
        .reset   (client_reset)
    );

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic [3:0]        sample [16];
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
    logic [3:0]        flush_active;
    logic [3:0]        flush_seen;
    logic [3:0]        flush_seen_clear;
    logic [3:0][7:0]   epoch;
    logic [3:0][5:0]   fifo_level;
    logic [3:0][15:0]  flush_count;
    logic [3:0]        client_up;
    logic [15:0][1:0]  lane_state;
    logic [15:0][6:0]  lane_tap;
    logic [15:0][4:0]  lane_slip_offset;
    logic [15:0][15:0] lane_loss_count;
    logic [3:0][15:0]  cell_errors;
    logic [3:0][7:0]   overflow_count;
    logic [15:0]       lane_loss_counted;
    logic [3:0]        cell_error_counted;
    logic [3:0]        overflow_counted;
    logic [3:0][7:0]   client_epoch;
    logic              all_lanes_lost;
    logic              client_clock_gap;
    logic [15:0]       client_gap_count;
    logic              client_clock_lost;
    logic              test_access_valid       = 1'b0;
    logic              test_access_write       = 1'b0;
    logic [8:0]        test_access_address     = '0;
    logic [31:0]       test_access_write_data  = '0;
    logic [3:0]        test_access_byte_enable = '0;
    logic [31:0]       test_access_read_data;
    logic              test_access_error;

    client_link dut (
        .client_clock            (client_clock),
        .client_reset            (client_reset),
        .core_clock              (core_clock),
        .core_reset              (core_reset),
        .device_reset            (device_reset),
        .client_device_reset     (device_reset),
        .sample                  (sample),
        .delay_load              (delay_load),
        .delay_move              (delay_move),
        .delay_direction         (delay_direction),
        .credit_bits             (credit_bits),
        .t_block                 (t_block),
        .row_available           (row_available),
        .row_take                (row_take),
        .row_start               (row_start),
        .row_word                (row_word),
        .row_word_valid          (row_word_valid),
        .row_word_ready          (row_word_ready),
        .flush_active            (flush_active),
        .flush_seen              (flush_seen),
        .flush_seen_clear        (flush_seen_clear),
        .epoch                   (epoch),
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
        .retrain                 (16'd0),
        .management_client_reset (control_client_reset),
        .client_reset_request    (client_reset_request),
        .test_access_valid       (test_access_valid),
        .test_access_write       (test_access_write),
        .test_access_address     (test_access_address),
        .test_access_write_data  (test_access_write_data),
        .test_access_byte_enable (test_access_byte_enable),
        .test_access_read_data   (test_access_read_data),
        .test_access_error       (test_access_error)
    );

    // ------------------------------------------------------------------------
    // Counters against their events
    // ------------------------------------------------------------------------

    int         loss_monitor_errors [16];
    int         cell_monitor_errors [4];
    int         overflow_monitor_errors [4];
    logic [3:0] overflow_deposit = '0;

    for (genvar lane = 0; lane < 16; lane++) begin : g_loss_monitor
        count_event_monitor #(
            .WIDTH (16),
            .OWNER ("lane"),
            .INDEX (lane),
            .NAME  ("LOSS_COUNT")
        ) monitor (
            .clock   (client_clock),
            .reset   (client_reset),
            .count   (lane_loss_count[lane]),
            .counted (lane_loss_counted[lane]),
            .deposit (1'b0),
            .errors  (loss_monitor_errors[lane])
        );
    end

    for (genvar c = 0; c < 4; c++) begin : g_channel_monitor
        count_event_monitor #(
            .WIDTH (16),
            .OWNER ("channel"),
            .INDEX (c),
            .NAME  ("CELL_ERRORS")
        ) cell_monitor (
            .clock   (client_clock),
            .reset   (client_reset),
            .count   (cell_errors[c]),
            .counted (cell_error_counted[c]),
            .deposit (1'b0),
            .errors  (cell_monitor_errors[c])
        );

        count_event_monitor #(
            .WIDTH (8),
            .OWNER ("channel"),
            .INDEX (c),
            .NAME  ("overflow count")
        ) overflow_monitor (
            .clock   (client_clock),
            .reset   (client_reset),
            .count   (overflow_count[c]),
            .counted (overflow_counted[c]),
            .deposit (overflow_deposit[c]),
            .errors  (overflow_monitor_errors[c])
        );

        // The count is forced one below its top value, which saves 254
        // overflows of about 73 us each. The monitor takes the written
        // value at the next edge.
        always @(posedge overflow_deposit[c]) begin
            force dut.g_channel[c].unit.overflow_count = 8'hFE;
            #1;
            release dut.g_channel[c].unit.overflow_count;
        end
    end

    function automatic int monitor_errors();
        int total;
        total = 0;
        for (int lane = 0; lane < 16; lane++)
            total += loss_monitor_errors[lane];
        for (int c = 0; c < 4; c++)
            total += cell_monitor_errors[c] + overflow_monitor_errors[c];
        return total;
    endfunction

    // ------------------------------------------------------------------------
    // Mapper lanes
    // ------------------------------------------------------------------------

    int          skew_bits [16];
    int          phase [16];
    bit          line_bits [16][$];
    longint      line_base [16];
    bit          history [16][$];
    bit          training_level [16];

    int          training_left [4];
    int          holdoff [4];
    int          cell_word_index [4];
    int          cell_id [4];
    logic [7:0]  sent [4];
    int          cells_started [4];
    int          trainings [4];
    bit          event_watch;
    time         training_time [4];

    // lane test pattern and payload fill, both from a Fibonacci register
    // a[n] = a[n - long] ^ a[n - short] started from all ones
    bit          lane_pattern_on [16];
    bit          pattern_bits [16][$];
    int          pattern_long [16];
    int          pattern_short [16];
    bit          pattern_invert [16];
    longint      pattern_count [16];
    longint      pattern_flips [16][$];
    bit          payload_on [4];
    bit          payload_bits [4][$];
    longint      payload_count [4];
    longint      payload_flips [4][$];
    logic [31:0] payload_word [4][4];

    function automatic bit next_pattern_bit(input int lane);
        bit value;
        value = pattern_bits[lane][31 - pattern_long[lane]] ^ pattern_bits[lane][31 - pattern_short[lane]];
        pattern_bits[lane].push_back(value);
        void'(pattern_bits[lane].pop_front());
        value = value ^ pattern_invert[lane];
        foreach (pattern_flips[lane][f])
            if (pattern_flips[lane][f] == pattern_count[lane])
                value = !value;
        pattern_count[lane]++;
        return value;
    endfunction

    // PRBS-23 payload, bits in cell order
    function automatic bit next_payload_bit(input int channel);
        bit value;
        value = payload_bits[channel][31 - 23] ^ payload_bits[channel][31 - 18];
        payload_bits[channel].push_back(value);
        void'(payload_bits[channel].pop_front());
        foreach (payload_flips[channel][f])
            if (payload_flips[channel][f] == payload_count[channel])
                value = !value;
        payload_count[channel]++;
        return value;
    endfunction

    task automatic start_pattern(input int lane, input int code, input bit inverted);
        pattern_bits[lane].delete();
        for (int i = 0; i < 31; i++)
            pattern_bits[lane].push_back(1'b1);
        pattern_long[lane]    = code == 0 ? 7 : code == 1 ? 15 : code == 2 ? 23 : 31;
        pattern_short[lane]   = code == 0 ? 6 : code == 1 ? 14 : code == 2 ? 18 : 28;
        pattern_invert[lane]  = inverted;
        pattern_count[lane]   = 0;
        lane_pattern_on[lane] = 1'b1;
    endtask

    // the pattern goes on the line unscrambled, and the scrambler history
    // follows the line as for training
    task automatic send_pattern(input int lane);
        for (int i = 0; i < 32; i++) begin
            bit line;
            line = next_pattern_bit(lane);
            history[lane].push_back(line);
            void'(history[lane].pop_front());
            line_bits[lane].push_back(line);
        end
    endtask

    function automatic logic [31:0] data_word(input int channel, input int id, input int index, input int lane);
        logic [31:0] value;
        value = 32'(id) * 32'h2545F491 ^ 32'(index) * 32'h9E3779B9 ^ 32'(lane) * 32'h7F4A7C15
              ^ 32'(channel) * 32'h3C6EF372;
        if (index == 0 && lane == 0)
            return 32'(id);
        return value ^ (value >> 13);
    endfunction

    function automatic logic [31:0] start_word(input logic [7:0] sequence_number, input logic [7:0] epoch_value,
                                               input int lane);
        logic [30:0] fields;
        fields = {8'hD5, sequence_number, epoch_value, 2'(lane), 5'd0};
        return {fields, ~^fields};
    endfunction

    // One lane can carry zero words in a window of line bits, while the
    // mapper goes on as if it sent its own words, like a lane held low.
    int          zero_lane  = -1;
    longint      zero_start = -1;
    longint      zero_end   = -1;
    logic [31:0] zero_first_word;

    task automatic send_word(input int lane, input logic [31:0] plain);
        longint position;
        position = line_base[lane] + line_bits[lane].size();
        if (lane == zero_lane && position == zero_start)
            zero_first_word = plain;
        if (lane == zero_lane && position >= zero_start && position < zero_end)
            plain = '0;
        for (int i = 31; i >= 0; i--) begin
            bit line;
            line = plain[i] ^ history[lane][0];
            history[lane].push_back(line);
            void'(history[lane].pop_front());
            line_bits[lane].push_back(line);
        end
    endtask

    task automatic send_training(input int lane);
        for (int i = 0; i < 32; i++) begin
            training_level[lane] = !training_level[lane];
            history[lane].push_back(training_level[lane]);
            void'(history[lane].pop_front());
            line_bits[lane].push_back(training_level[lane]);
        end
    endtask

    // credit view of the mapper
    logic        view_held [4];
    logic [7:0]  view_epoch [4];
    logic [7:0]  view_granted [4];
    logic [3:0]  view_aligned [4];
    logic        view_valid [4];
    logic        view_test [4];
    logic [7:0]  test_end_epoch [4];
    logic        test_end_valid [4];
    int          not_aligned_words [4];

    task automatic send_slot_word(input int lane, input logic [31:0] plain);
        if (lane_pattern_on[lane])
            send_pattern(lane);
        else
            send_word(lane, plain);
    endtask

    // Words that start inside the silent window descramble to zero, which
    // is neither idle nor near the start code. The mapper's own state waits.
    longint silent_start = -1;
    longint silent_end   = -1;

    // A mapper told to overrun starts its next cell whatever its credit.
    bit          overrun [4];
    int          overruns_sent [4];
    logic [7:0]  overrun_credit [4];
    longint      overrun_position [4];

    task automatic next_slot(input int channel);
        longint position;
        position = line_base[4*channel] + line_bits[4*channel].size();
        if (position >= silent_start && position < silent_end) begin
            for (int q = 0; q < 4; q++)
                send_word(4 * channel + q, 32'h0);
            return;
        end
        if (training_left[channel] > 0) begin
            for (int q = 0; q < 4; q++)
                send_training(4 * channel + q);
            training_left[channel] -= 32;
            if (training_left[channel] <= 0)
                holdoff[channel] = HOLDOFF_CYCLES;
        end else if (cell_word_index[channel] == 0) begin
            bit credit_fits;
            credit_fits = 8'(view_granted[channel] - sent[channel]) >= 8'd1
                       && 8'(view_granted[channel] - sent[channel]) <= 8'd32;
            if (view_held[channel] && view_valid[channel] && &view_aligned[channel] && !view_test[channel]
                && (credit_fits || overrun[channel])) begin
                if (!credit_fits) begin
                    overrun[channel]          = 1'b0;
                    overrun_credit[channel]   = 8'(view_granted[channel] - sent[channel]);
                    overrun_position[channel] = position;
                    overruns_sent[channel]++;
                end
                cell_id[channel]++;
                cells_started[channel]++;
                for (int q = 0; q < 4; q++)
                    send_slot_word(4 * channel + q, start_word(sent[channel], view_epoch[channel], q));
                sent[channel] = sent[channel] + 8'd1;
                cell_word_index[channel] = 1;
            end else begin
                for (int q = 0; q < 4; q++)
                    send_slot_word(4 * channel + q, IDLE_WORD);
            end
        end else begin
            if (payload_on[channel])
                for (int q = 0; q < 4; q++)
                    for (int i = 31; i >= 0; i--)
                        payload_word[channel][q][i] = next_payload_bit(channel);
            for (int q = 0; q < 4; q++)
                send_slot_word(4 * channel + q, payload_on[channel] ? payload_word[channel][q]
                                                : data_word(channel, cell_id[channel], cell_word_index[channel] - 1, q));
            cell_word_index[channel] = (cell_word_index[channel] == 16) ? 0 : cell_word_index[channel] + 1;
        end
    endtask

    task automatic start_training(input int channel);
        if (event_watch && training_time[channel] == 0)
            training_time[channel] = $time;
        training_left[channel]   = TRAINING_BITS;
        cell_word_index[channel] = 0;
        trainings[channel]++;
    endtask

    // ------------------------------------------------------------------------
    // Mapper credit receiver
    // ------------------------------------------------------------------------

    bit          credit_history [$];
    logic [31:0] credit_window;
    logic        credit_locked;
    int          credit_bit_count;
    int          credit_position;
    int          credit_retrains;

    task automatic discard_credit_state();
        for (int c = 0; c < 4; c++) begin
            view_held[c]  = 1'b0;
            view_valid[c] = 1'b0;
            view_test[c]  = 1'b0;
        end
        for (int lane = 0; lane < 16; lane++)
            lane_pattern_on[lane] = 1'b0;
    endtask

    task automatic credit_word(input logic [31:0] word);
        int channel;
        if (credit_position == 0) begin
            if (word != IDLE_WORD) begin
                credit_locked = 1'b0;
                credit_retrains++;
                discard_credit_state();
            end
        end else begin
            channel = credit_position - 1;
            if (word[31:26] == 6'b110000 && int'(word[25:24]) == channel && ^word == 1'b1) begin
                if (!view_held[channel] || word[15:8] != view_epoch[channel]) begin
                    view_epoch[channel] = word[15:8];
                    sent[channel]       = '0;
                end
                view_held[channel]    = 1'b1;
                view_granted[channel] = word[23:16];
                view_aligned[channel] = word[7:4];
                view_valid[channel]   = word[3];
                if (view_test[channel] && !word[1]) begin
                    test_end_epoch[channel] = word[15:8];
                    test_end_valid[channel] = word[3];
                end
                view_test[channel]    = word[1];
                // rule 6: Test clear ends any pattern on the channel
                if (!word[1])
                    for (int q = 0; q < 4; q++)
                        lane_pattern_on[4 * channel + q] = 1'b0;
                if (word[7:4] != 4'hF)
                    not_aligned_words[channel]++;
                else
                    not_aligned_words[channel] = 0;
                if (not_aligned_words[channel] >= 2 && training_left[channel] <= 0 && holdoff[channel] == 0
                    && !word[1])
                    start_training(channel);
            end
        end
        credit_position = (credit_position + 1) % 5;
    endtask

    task automatic credit_bit(input bit line);
        bit plain;
        plain = line ^ credit_history[0];
        credit_history.push_back(line);
        void'(credit_history.pop_front());
        credit_window = {credit_window[30:0], plain};
        if (!credit_locked) begin
            if (credit_window == IDLE_WORD) begin
                credit_locked    = 1'b1;
                credit_bit_count = 0;
                credit_position  = 1;
            end
        end else begin
            credit_bit_count++;
            if (credit_bit_count == 32) begin
                credit_bit_count = 0;
                credit_word(credit_window);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------

    longint cycle;
    int     tap_model [16];
    int     lane_lag [16];
    time    overrun_line_time [4];

    time silence_source;

    always @(negedge client_clock) begin
        if (silent_start >= 0 && 4 * cycle == silent_start)
            silence_source = $time;
        for (int c = 0; c < 4; c++) begin
            while (line_base[4*c] + line_bits[4*c].size() < 4 * cycle + 300)
                next_slot(c);
            if (holdoff[c] > 0)
                holdoff[c]--;
        end

        for (int lane = 0; lane < 16; lane++) begin
            int position;
            int lag;
            position = (phase[lane] + tap_model[lane]) % TAPS_PER_UI;
            lag      = (phase[lane] + tap_model[lane]) / TAPS_PER_UI + skew_bits[lane];
            lane_lag[lane] = lag;
            for (int i = 0; i < 4; i++) begin
                longint index;
                index = 4 * cycle + i - lag;
                if (position < CROSSING_TAPS) begin
                    sample[lane][3 - i] = 1'($urandom_range(1));
                end else if (index < line_base[lane]) begin
                    sample[lane][3 - i] = 1'b0;
                end else begin
                    int offset;
                    offset = int'(index - line_base[lane]);
                    sample[lane][3 - i] = line_bits[lane][offset];
                end
            end
            while (line_base[lane] < 4 * cycle - 400) begin
                void'(line_bits[lane].pop_front());
                line_base[lane]++;
            end
        end

        // last bit of an overrun start word sampled on every lane
        for (int c = 0; c < 4; c++) begin
            bit sampled;
            sampled = overrun_position[c] >= 0 && overrun_line_time[c] == 0;
            for (int q = 0; q < 4; q++)
                if (4 * cycle + 3 - lane_lag[4 * c + q] < overrun_position[c] + 31)
                    sampled = 1'b0;
            if (sampled)
                overrun_line_time[c] = $time;
        end
        cycle++;
    end

    always @(posedge client_clock) begin
        for (int lane = 0; lane < 16; lane++) begin
            if (delay_load[lane])
                tap_model[lane] = 0;
            else if (delay_move[lane] && !delay_direction[lane])
                tap_model[lane] = tap_model[lane] + 1;
        end
        for (int i = 3; i >= 0; i--)
            credit_bit(credit_bits[i]);
    end

    // ------------------------------------------------------------------------
    // Framer model
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        KIND_HEADER,
        KIND_DATA,
        KIND_IDLE
    } kind_t;

    kind_t      kind [4];
    logic [7:0] row;
    logic [2:0] word_index;
    logic       step;
    logic       stall;
    logic       hold_rows;
    logic       words_ready;
    int         data_rows [4];
    int         rows_taken_late [4];

    always_comb begin
        words_ready = 1'b1;
        for (int c = 0; c < 4; c++)
            if (kind[c] == KIND_DATA && !row_word_valid[c])
                words_ready = 1'b0;
    end

    assign step = !core_reset && !stall && !hold_rows && words_ready;

    for (genvar c = 0; c < 4; c++) begin : g_framer
        assign t_block[c]        = 3'(2 + c);
        assign row_start[c]      = step && word_index == 3'd7 && row != 8'd255;
        assign row_take[c]       = row_start[c] && row_available[c];
        assign row_word_ready[c] = step && kind[c] == KIND_DATA;
    end

    always_ff @(posedge core_clock)
        stall <= ($urandom_range(99) < 10);

    bit delivered [4][$];
    int errors;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            row              <= '0;
            word_index       <= '0;
            flush_seen_clear <= '0;
            for (int c = 0; c < 4; c++)
                kind[c] <= KIND_HEADER;
        end else begin
            flush_seen_clear <= '0;
            if (step) begin
                word_index <= word_index + 3'd1;
                if (word_index == 3'd7) begin
                    row <= row + 8'd1;
                    for (int c = 0; c < 4; c++) begin
                        if (row == 8'd255) begin
                            kind[c]             <= KIND_HEADER;
                            flush_seen_clear[c] <= 1'b1;
                        end else begin
                            kind[c] <= row_take[c] ? KIND_DATA : KIND_IDLE;
                            if (row_take[c])
                                data_rows[c]++;
                        end
                    end
                end
            end
            for (int c = 0; c < 4; c++) begin
                if (row_word_ready[c]) begin
                    for (int i = 0; i < 32; i++) begin
                        int column;
                        column = 32 * int'(word_index) + i;
                        if (column == 0) begin
                            if (row_word[c][31] !== 1'b1) begin
                                $display("ERROR: channel %0d data flag clear", c);
                                errors++;
                            end
                        end else if (column <= 255 - 10 * int'(t_block[c])) begin
                            delivered[c].push_back(row_word[c][31 - i]);
                        end else if (row_word[c][31 - i] !== 1'b0) begin
                            $display("ERROR: channel %0d parity column %0d set", c, column);
                            errors++;
                        end
                    end
                end
            end
        end
    end

    // whole cells in order, gaps only around flushes
    int cells_delivered [4];
    bit payload_used [4];
    int last_id [4];
    int flush_mark [4];
    int last_mark [4];
    int earlier_mark [4];
    int gaps [4];

    always @(posedge core_clock) begin
        for (int c = 0; c < 4; c++) begin
            if (flush_active[c])
                flush_mark[c]++;
            while (delivered[c].size() >= 2048) begin
                logic [2047:0] cell_bits;
                int id;
                for (int i = 0; i < 2048; i++)
                    cell_bits[2047 - i] = delivered[c].pop_front();
                id = int'(cell_bits[2047:2016]);
                if (payload_used[c]) begin
                    cells_delivered[c]++;
                    continue;
                end
                for (int j = 0; j < 16; j++) begin
                    for (int q = 0; q < 4; q++) begin
                        if (cell_bits[2047 - 128*j - 32*q -: 32] !== data_word(c, id, j, q)) begin
                            $display("ERROR: channel %0d cell %0d word %0d lane %0d differs at %0t", c, id, j, q,
                                     $time);
                            errors++;
                            break;
                        end
                    end
                end
                if (id <= last_id[c]) begin
                    $display("ERROR: channel %0d cell %0d after cell %0d", c, id, last_id[c]);
                    errors++;
                end else if (id != last_id[c] + 1) begin
                    gaps[c]++;
                    if (earlier_mark[c] == flush_mark[c]) begin
                        $display("ERROR: channel %0d cells %0d to %0d missing without a flush", c,
                                 last_id[c] + 1, id - 1);
                        errors++;
                    end
                end
                last_id[c]      = id;
                earlier_mark[c] = last_mark[c];
                last_mark[c]    = flush_mark[c];
                cells_delivered[c]++;
            end
        end
    end

    // once a flush has drained, only bits already read may fill a data row
    for (genvar c = 0; c < 4; c++) begin : g_late
        always @(posedge core_clock)
            if (row_take[c] && dut.g_channel[c].ingress.flush_state == 2'd2
                && dut.g_channel[c].ingress.unconsumed < 13'(255 - 10 * int'(t_block[c])))
                rows_taken_late[c]++;
    end

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    string             scenario;
    bit                reset_decides;
    int                delivered_before [4];
    int                flushes_before [4];
    int                trainings_before [4];
    int                cell_errors_before [4];
    int                overflows_before [4];
    logic [15:0][15:0] loss_counts_before;
    logic              lost_seen;
    logic              all_lost_seen;

    always @(posedge core_clock) begin
        if (client_clock_lost)
            lost_seen = 1'b1;
    end

    time all_lost_time;

    // Counted losses from the silent mapper to the client reset that the
    // all-lanes event starts. A loss in the time step of the reset's rise
    // is taken by the clock block first, so it counts as a loss before
    // the reset, zero cycles ahead of it.
    bit  loss_watch;
    int  silent_losses [16];
    int  late_losses;
    time last_loss_time;
    time reset_rise_time;

    always @(posedge client_clock) begin
        if (loss_watch && silence_source != 0) begin
            for (int lane = 0; lane < 16; lane++) begin
                if (lane_loss_counted[lane] === 1'b1) begin
                    if (reset_rise_time != 0) begin
                        late_losses++;
                    end else begin
                        silent_losses[lane]++;
                        last_loss_time = $time;
                    end
                end
            end
        end
    end

    always @(posedge client_reset)
        if (loss_watch && silence_source != 0 && reset_rise_time == 0)
            reset_rise_time = $time;

    always @(posedge client_clock) begin
        if (all_lanes_lost) begin
            all_lost_seen = 1'b1;
            if (silence_source != 0 && all_lost_time == 0)
                all_lost_time = $time;
        end
    end

    // Counted events, lane departures and reset requests while a
    // single-lane loss or an overflow is watched
    int  watched_losses [16];
    int  watched_overflows [4];
    int  watched_cell_errors [4];
    bit  left_aligned [16];
    time calibrate_time [16];
    time departure_time;
    time overflow_event_time [4];
    int  reset_cycles;
    int  fifo_level_peak [4];

    always @(posedge client_clock) begin
        if (event_watch) begin
            for (int lane = 0; lane < 16; lane++) begin
                if (lane_loss_counted[lane] === 1'b1)
                    watched_losses[lane]++;
                if (lane_state[lane] !== 2'd2)
                    left_aligned[lane] = 1'b1;
                if (lane_state[lane] === 2'd0 && calibrate_time[lane] == 0)
                    calibrate_time[lane] = $time;
                if (lane == zero_lane && lane_state[lane] !== 2'd2 && departure_time == 0)
                    departure_time = $time;
            end
            for (int c = 0; c < 4; c++) begin
                if (overflow_counted[c] === 1'b1) begin
                    watched_overflows[c]++;
                    if (overflow_event_time[c] == 0)
                        overflow_event_time[c] = $time;
                end
                if (cell_error_counted[c] === 1'b1)
                    watched_cell_errors[c]++;
            end
            if (client_reset_request !== 1'b0 || all_lanes_lost !== 1'b0 || client_reset !== 1'b0)
                reset_cycles++;
        end
    end

    always @(posedge core_clock)
        if (event_watch)
            for (int c = 0; c < 4; c++)
                if (int'(fifo_level[c]) > fifo_level_peak[c])
                    fifo_level_peak[c] = int'(fifo_level[c]);

    task automatic start_watch();
        for (int lane = 0; lane < 16; lane++) begin
            watched_losses[lane] = 0;
            left_aligned[lane]       = 1'b0;
            calibrate_time[lane]     = 0;
        end
        for (int c = 0; c < 4; c++) begin
            watched_overflows[c] = 0;
            watched_cell_errors[c]     = 0;
            training_time[c]          = 0;
            overflow_event_time[c]     = 0;
            fifo_level_peak[c]        = 0;
            delivered_before[c]       = cells_delivered[c];
            flushes_before[c]         = flush_count[c];
            trainings_before[c]       = trainings[c];
            cell_errors_before[c]     = cell_errors[c];
            overflows_before[c]       = overflow_count[c];
        end
        loss_counts_before = lane_loss_count;
        departure_time     = 0;
        reset_cycles       = 0;
        event_watch        = 1'b1;
    endtask

    task automatic check(input bit good, input string text);
        if (!good) begin
            $display("ERROR: %s at %0t", text, $time);
            errors++;
        end
    endtask

    // gap flags and CLIENT_GAPS
    int          gap_pulses;
    int          gaps_expected;
    logic        gap_window;
    logic [15:0] gap_count_seen;

    always @(posedge core_clock) begin
        if (device_reset) begin
            gap_count_seen = client_gap_count;
        end else begin
            if (client_clock_gap === 1'b1) begin
                gap_pulses++;
                if (!gap_window) begin
                    $display("ERROR: gap flagged at %0t while the client clock ran", $time);
                    errors++;
                end
            end
            if (client_gap_count !== gap_count_seen) begin
                if (!gap_window || client_gap_count !== gap_count_seen + 16'd1) begin
                    $display("ERROR: CLIENT_GAPS moved from %0d to %0d at %0t%s", gap_count_seen, client_gap_count,
                             $time, gap_window ? "" : " while the client clock ran");
                    errors++;
                end
                gap_count_seen = client_gap_count;
            end
        end
    end

    // first flush start of every channel, and the client reset in the core
    bit  flush_armed;
    time flush_start [4];
    time reset_seen_time;

    for (genvar c = 0; c < 4; c++) begin : g_flush_start
        always @(posedge flush_active[c])
            if (flush_armed && flush_start[c] == 0)
                flush_start[c] = $time;
    end

    always @(posedge dut.client_reset_seen)
        if (flush_armed && reset_seen_time == 0)
            reset_seen_time = $time;

    task automatic arm_flush_times();
        reset_seen_time = 0;
        for (int c = 0; c < 4; c++) begin
            flush_start[c] = 0;
            if (flush_active[c]) begin
                $display("ERROR: channel %0d already flushing before the client reset", c);
                errors++;
            end
        end
        flush_armed = 1'b1;
    endtask

    // A late flush is still timed, for up to 30 us.
    task automatic check_flush_times(input string what, input time source, input time bound);
        int after_reset;
        for (int k = 0; k < 2700; k++) begin
            if (flush_start[0] != 0 && flush_start[1] != 0 && flush_start[2] != 0 && flush_start[3] != 0)
                break;
            core_cycles(1);
        end
        flush_armed = 1'b0;
        for (int c = 0; c < 4; c++) begin
            if (flush_start[c] == 0) begin
                $display("ERROR: %s: channel %0d started no flush within 30 us", what, c);
                errors++;
            end else if (flush_start[c] < source || flush_start[c] - source > bound) begin
                $display("ERROR: %s: channel %0d flush started %0d ps after the source, bound %0d ps", what, c,
                         flush_start[c] - source, bound);
                errors++;
            end
        end
        after_reset = 0;
        for (int c = 0; c < 4; c++)
            if (reset_seen_time != 0 && flush_start[c] > reset_seen_time)
                after_reset++;
        $display("%s: flush start after the source %0d %0d %0d %0d ps, bound %0d ps", what,
                 flush_start[0] - source, flush_start[1] - source, flush_start[2] - source, flush_start[3] - source,
                 bound);
        if (reset_seen_time == 0)
            $display("%s: every channel flushed before the core saw the client reset", what);
        else
            $display("%s: core sees the client reset %0d ps after the source, %0d channels flushed after it", what,
                     reset_seen_time - source, after_reset);
        if (reset_decides && after_reset == 0) begin
            $display("ERROR: %s: every channel flushed before the core saw the client reset", what);
            errors++;
        end
    endtask

    // test pattern pages: lane l at {0, 0x10 l}, payload c at {1, 0x10 c}
    task automatic test_write(input logic [8:0] address, input logic [31:0] value, input logic [3:0] enables);
        // the register crossing holds the command before its strobe
        @(negedge client_clock);
        test_access_write       = 1'b1;
        test_access_address     = address;
        test_access_write_data  = value;
        test_access_byte_enable = enables;
        @(negedge client_clock);
        test_access_valid       = 1'b1;
        @(negedge client_clock);
        test_access_valid       = 1'b0;
        // decode and read stages of the test registers
        repeat (2) @(posedge client_clock);
        #1;
        if (test_access_error) begin
            $display("ERROR: test register write to 0x%03h refused", address);
            errors++;
        end
        @(negedge client_clock);
        test_access_write = 1'b0;
    endtask

    task automatic test_read(input logic [8:0] address, output logic [31:0] value);
        @(negedge client_clock);
        test_access_write   = 1'b0;
        test_access_address = address;
        @(negedge client_clock);
        test_access_valid   = 1'b1;
        @(negedge client_clock);
        test_access_valid   = 1'b0;
        // decode and read stages of the test registers
        repeat (2) @(posedge client_clock);
        #1;
        value = test_access_read_data;
        if (test_access_error) begin
            $display("ERROR: test register read of 0x%03h refused", address);
            errors++;
        end
    endtask

    task automatic expect_register(input string what, input logic [8:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected);
        logic [31:0] value;
        test_read(address, value);
        if ((value & mask) !== expected) begin
            $display("ERROR: %s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h at %0t", what, address,
                     value, expected, mask, $time);
            errors++;
        end
    endtask

    task automatic wait_register(input logic [8:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input int limit_cycles);
        logic [31:0] value;
        for (int k = 0; k < limit_cycles / 100; k++) begin
            test_read(address, value);
            if ((value & mask) == expected)
                return;
            core_cycles(100);
        end
        $display("ERROR: 0x%03h never read 0x%08h under mask 0x%08h", address, expected, mask);
        errors++;
    endtask

    // The first lane of every channel leaves Aligned on its own words and
    // the others follow it without a count, though a lane whose own fourth
    // invalid word comes before the follow counts as well. Every loss must
    // be counted at least a client cycle before client_reset rises, so that
    // the reset cannot clear a loss still pending.
    task automatic check_silent_losses();
        string list;
        int    channel_losses;
        list = "";
        for (int lane = 0; lane < 16; lane++)
            list = {list, $sformatf(" %0d", silent_losses[lane])};
        $display("all lanes lost: counted losses per lane%s", list);
        if (reset_rise_time == 0) begin
            $display("ERROR: all lanes lost: client_reset did not rise");
            errors++;
        end else if (last_loss_time == 0) begin
            $display("ERROR: all lanes lost: no counted loss before client_reset rose");
            errors++;
        end else begin
            $display("all lanes lost: last counted loss %0d client cycles (%0d ps) before client_reset rose",
                     (reset_rise_time - last_loss_time) / CLIENT_PERIOD, reset_rise_time - last_loss_time);
            if (reset_rise_time - last_loss_time < CLIENT_PERIOD) begin
                $display("ERROR: all lanes lost: a counted loss %0d ps before client_reset rose",
                         reset_rise_time - last_loss_time);
                errors++;
            end
        end
        if (late_losses != 0) begin
            $display("ERROR: all lanes lost: %0d counted losses after client_reset rose", late_losses);
            errors++;
        end
        for (int c = 0; c < 4; c++) begin
            channel_losses = 0;
            for (int q = 0; q < 4; q++) begin
                channel_losses += silent_losses[4 * c + q];
                if (silent_losses[4 * c + q] > 1) begin
                    $display("ERROR: all lanes lost: %0d counted losses on lane %0d", silent_losses[4 * c + q], 4 * c + q);
                    errors++;
                end
            end
            if (channel_losses == 0) begin
                $display("ERROR: all lanes lost: no counted loss on channel %0d", c);
                errors++;
            end
        end
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clock);
    endtask

    // A flag may follow the clock's return by a few core cycles, so the
    // window stays open for 12 cycles after it.
    task automatic check_gaps(input string what, input int expected_gaps, input int pulses_before,
                              input logic [15:0] count_before);
        core_cycles(12);
        gap_window = 1'b0;
        gaps_expected += expected_gaps;
        if (gap_pulses - pulses_before != expected_gaps || client_gap_count !== count_before + 16'(expected_gaps)) begin
            $display("ERROR: %s: %0d gap flags, CLIENT_GAPS %0d to %0d, expected %0d gaps", what,
                     gap_pulses - pulses_before, count_before, client_gap_count, expected_gaps);
            errors++;
        end
    endtask

    // client clock stop, with the mapper sending on in real time
    task automatic stop_client(input int stop_cycles);
        int          pulses_before;
        logic [15:0] count_before;
        @(negedge client_clock);
        pulses_before = gap_pulses;
        count_before  = client_gap_count;
        gap_window    = 1'b1;
        client_run    = 1'b0;
        #(stop_cycles * 6666);
        for (int i = 0; i < 4 * stop_cycles; i++)
            credit_bit(1'b0);
        cycle = cycle + stop_cycles;
        client_run = 1'b1;
        check_gaps($sformatf("%0d cycle stop", stop_cycles), 1, pulses_before, count_before);
    endtask

    // Short stop with the mapper held as well, so no lane slips. The low
    // phase grows by whole half periods, and client_run returns 1 ns after
    // the last skipped edge to avoid a race with the clock generator.
    task automatic hold_client(input int stop_ns, input int expected_gaps);
        int          half_periods;
        int          pulses_before;
        logic [15:0] count_before;
        half_periods = stop_ns * 1000 / 3333;
        @(negedge client_clock);
        pulses_before = gap_pulses;
        count_before  = client_gap_count;
        gap_window    = 1'b1;
        client_run    = 1'b0;
        #(half_periods * 3333 + 1000);
        client_run = 1'b1;
        check_gaps($sformatf("%0d ps stop", half_periods * 3333), expected_gaps, pulses_before, count_before);
    endtask

    task automatic wait_traffic(input int cells, input int limit_cycles);
        int start [4];
        int done;
        for (int c = 0; c < 4; c++)
            start[c] = cells_delivered[c];
        for (int k = 0; k < limit_cycles / 100; k++) begin
            core_cycles(100);
            done = 1;
            for (int c = 0; c < 4; c++)
                if (cells_delivered[c] < start[c] + cells)
                    done = 0;
            if (done == 1)
                return;
        end
        $display("ERROR: traffic did not reach %0d cells on every channel", cells);
        errors++;
    endtask

    task automatic check_counters(input int expected_flushes [4], input int extra);
        for (int c = 0; c < 4; c++) begin
            if (int'(flush_count[c]) < expected_flushes[c] || int'(flush_count[c]) > expected_flushes[c] + extra
                || overflow_count[c] != 8'd0
                || rows_taken_late[c] != 0) begin
                $display("ERROR: channel %0d flushes %0d expected %0d, overflows %0d, late rows %0d", c,
                         flush_count[c], expected_flushes[c], overflow_count[c], rows_taken_late[c]);
                errors++;
            end
        end
    endtask

    // The framer holds its rows until every FIFO is full and the mapper
    // has used its credit, then the mapper starts one more cell on one
    // channel.
    task automatic overflow_once(input int channel, input int number);
        string what;
        int    overruns_before;

        what = $sformatf("overflow %0d", number);
        core_cycles(1000);
        hold_rows = 1'b1;
        for (int k = 0; k < 100 && !(fifo_level[channel] == 6'd32
                                       && 8'(view_granted[channel] - sent[channel]) == 8'd0); k++)
            core_cycles(100);
        check(fifo_level[channel] == 6'd32 && 8'(view_granted[channel] - sent[channel]) == 8'd0,
              $sformatf("%s: channel %0d FIFO level %0d, mapper credit %0d with the rows held", what, channel,
                        fifo_level[channel], 8'(view_granted[channel] - sent[channel])));
        core_cycles(200);
        start_watch();
        overruns_before            = overruns_sent[channel];
        overrun_position[channel]  = -1;
        overrun_line_time[channel] = 0;
        overrun[channel]           = 1'b1;

        for (int k = 0; k < 4000 && overflow_event_time[channel] == 0; k++)
            @(posedge client_clock);
        core_cycles(100);
        hold_rows = 1'b0;
        for (int k = 0; k < 100 && int'(flush_count[channel]) == flushes_before[channel]; k++)
            core_cycles(100);
        wait_traffic(30, 150000);
        event_watch = 1'b0;

        $display("%s: channel %0d start word beyond a credit of %0d sampled at %0t, overflow counted at %0t", what,
                 channel, overrun_credit[channel], overrun_line_time[channel], overflow_event_time[channel]);
        $display("%s: overflow count %0d to %0d with %0d events, flushes %0d to %0d, FIFO level at most %0d", what,
                 overflows_before[channel], overflow_count[channel], watched_overflows[channel],
                 flushes_before[channel], flush_count[channel], fifo_level_peak[channel]);
        check(overruns_sent[channel] == overruns_before + 1 && overrun_credit[channel] == 8'd0,
              $sformatf("%s: mapper sent %0d cells beyond its credit, the last with %0d left", what,
                        overruns_sent[channel] - overruns_before, overrun_credit[channel]));

        // one count below 0xFF, one event, one flush
        for (int c = 0; c < 4; c++) begin
            int rise;
            int expected;
            rise     = c == channel ? 1 : 0;
            expected = overflows_before[c] + rise > 255 ? 255 : overflows_before[c] + rise;
            check(int'(overflow_count[c]) == expected && watched_overflows[c] == rise,
                  $sformatf("%s: channel %0d overflow count %0d to %0d with %0d events, expected %0d and %0d", what,
                            c, overflows_before[c], overflow_count[c], watched_overflows[c], expected, rise));
            check(int'(flush_count[c]) == flushes_before[c] + rise,
                  $sformatf("%s: channel %0d flushes %0d to %0d, expected %0d more", what, c, flushes_before[c],
                            flush_count[c], rise));
            check(int'(cell_errors[c]) == cell_errors_before[c] && watched_cell_errors[c] == 0,
                  $sformatf("%s: channel %0d CELL_ERRORS %0d to %0d", what, c, cell_errors_before[c],
                            cell_errors[c]));
            check(fifo_level_peak[c] <= 32,
                  $sformatf("%s: channel %0d FIFO level reached %0d cells", what, c, fifo_level_peak[c]));
            check(rows_taken_late[c] == 0,
                  $sformatf("%s: channel %0d took %0d late rows", what, c, rows_taken_late[c]));
        end

        // the event within the cell time of the budget, 0.91 us
        check(overrun_line_time[channel] != 0 && overflow_event_time[channel] > overrun_line_time[channel]
              && overflow_event_time[channel] - overrun_line_time[channel] <= 910_000,
              $sformatf("%s: overflow counted at %0t, start word beyond credit sampled at %0t", what,
                        overflow_event_time[channel], overrun_line_time[channel]));
        for (int lane = 0; lane < 16; lane++)
            check(!left_aligned[lane] && watched_losses[lane] == 0,
                  $sformatf("%s: lane %0d left Aligned", what, lane));
        check(reset_cycles == 0, $sformatf("%s: client reset requested in %0d cycles", what, reset_cycles));
    endtask

    initial begin
        int expected [4];
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "traffic";
        reset_decides = $test$plusargs("reset_decides");
        errors          = 0;
        cycle           = 0;
        credit_locked   = 1'b0;
        credit_position = 0;
        credit_retrains = 0;
        hold_rows       = 1'b0;
        lost_seen       = 1'b0;
        all_lost_seen   = 1'b0;
        gap_pulses      = 0;
        gaps_expected   = 0;
        gap_window      = 1'b0;
        flush_armed     = 1'b0;
        for (int i = 0; i < 43; i++)
            credit_history.push_back(1'b0);
        for (int lane = 0; lane < 16; lane++) begin
            skew_bits[lane] = (lane * 37 + 11) % 90;
            phase[lane]     = (lane * 29 + 7) % TAPS_PER_UI;
            line_base[lane] = 0;
            training_level[lane] = 1'b0;
            for (int i = 0; i < 43; i++)
                history[lane].push_back(1'b0);
        end
        // mapper reset: every channel trains
        for (int c = 0; c < 4; c++) begin
            view_held[c]       = 1'b0;
            view_valid[c]      = 1'b0;
            view_test[c]       = 1'b0;
            payload_on[c]      = 1'b0;
            sent[c]            = '0;
            cell_id[c]         = 0;
            cell_word_index[c] = 0;
            holdoff[c]         = 0;
            last_id[c]         = 0;
            overrun[c]          = 1'b0;
            overrun_position[c] = -1;
            start_training(c);
        end

        core_cycles(20);
        device_reset = 1'b0;
        core_reset   = 1'b0;
        power_on     = 1'b0;
        if (client_gap_count !== 16'd0) begin
            $display("ERROR: CLIENT_GAPS %0d after the device reset", client_gap_count);
            errors++;
        end

        wait_traffic(30, 80000);
        $display("traffic at %0t: delivered %0d %0d %0d %0d, taps %0d %0d %0d %0d", $time, cells_delivered[0],
                 cells_delivered[1], cells_delivered[2], cells_delivered[3], lane_tap[0], lane_tap[5],
                 lane_tap[10], lane_tap[15]);
        for (int c = 0; c < 4; c++) begin
            expected[c] = 1;
            if (!client_up[c]) begin
                $display("ERROR: channel %0d not up", c);
                errors++;
            end
        end
        check_counters(expected, 0);

        case (scenario)
            "traffic": begin
                wait_traffic(60, 40000);
                check_counters(expected, 0);
                for (int c = 0; c < 4; c++) begin
                    if (cell_errors[c] != 16'd0 || gaps[c] != 0) begin
                        $display("ERROR: channel %0d %0d cell errors, %0d gaps", c, cell_errors[c], gaps[c]);
                        errors++;
                    end
                end
            end

            // clock stopped for 3 us, then back
            "clock_stop": begin
                core_cycles(3000);
                stop_client(450);
                if (!lost_seen) begin
                    $display("ERROR: clock loss not detected");
                    errors++;
                end
                for (int c = 0; c < 4; c++)
                    expected[c] = 2;
                wait_traffic(30, 150000);
                check_counters(expected, 0);
            end

            // CONTROL client reset held for 2 us
            "control_reset": begin
                time source;
                core_cycles(3000);
                @(posedge management_clock);
                arm_flush_times();
                control_client_reset = 1'b1;
                source = $time;
                repeat (100) @(posedge management_clock);
                control_client_reset = 1'b0;
                check_flush_times("CONTROL client reset", source, CONTROL_FLUSH_BOUND);
                if (lost_seen || all_lost_seen) begin
                    $display("ERROR: clock loss %0d, all lanes lost %0d after a CONTROL reset", lost_seen,
                             all_lost_seen);
                    errors++;
                end
                for (int c = 0; c < 4; c++)
                    expected[c] = 2;
                wait_traffic(30, 150000);
                check_counters(expected, 0);
            end

            // The mapper sends no valid word on any lane for 2.13 us, from a
            // word boundary, so every lane leaves Aligned. A lane departure
            // flushes its own channel, and that flush can come first.
            "lanes_lost": begin
                int stop_word;
                if (!$value$plusargs("stop_word=%d", stop_word))
                    stop_word = 0;
                core_cycles(3000);
                @(negedge client_clock);
                arm_flush_times();
                silence_source  = 0;
                reset_rise_time = 0;
                last_loss_time  = 0;
                late_losses      = 0;
                for (int lane = 0; lane < 16; lane++)
                    silent_losses[lane] = 0;
                loss_watch      = 1'b1;
                silent_start    = (4 * cycle + 400 + 31) / 32 * 32 + 32 * stop_word;
                silent_end      = silent_start + 32 * 40;
                wait (silence_source != 0);
                check_flush_times("all lanes lost", silence_source, LANES_LOST_FLUSH_BOUND);
                wait (4 * cycle >= silent_end);
                if (all_lost_time != 0)
                    $display("all lanes lost: all-lanes flag %0d ps after the source", all_lost_time - silence_source);
                loss_watch = 1'b0;
                check_silent_losses();
                if (lost_seen || !all_lost_seen) begin
                    $display("ERROR: clock loss %0d, all lanes lost %0d after the mapper went silent", lost_seen,
                             all_lost_seen);
                    errors++;
                end
                for (int c = 0; c < 4; c++)
                    expected[c] = 2;
                wait_traffic(30, 150000);
                check_counters(expected, 1);
            end

            // 20 ns and 60 ns stops, then a 500 ns gap, under the loss
            // detector, that slips every lane
            "clock_gap": begin
                core_cycles(3000);
                hold_client(20, 0);
                core_cycles(100);
                hold_client(60, 1);
                wait_traffic(10, 40000);
                stop_client(75);
                wait_traffic(30, 150000);
                if (lost_seen || !all_lost_seen) begin
                    $display("ERROR: clock loss %0d, all lanes lost %0d after a 500 ns gap", lost_seen,
                             all_lost_seen);
                    errors++;
                end
                for (int c = 0; c < 4; c++)
                    expected[c] = 3;
                check_counters(expected, 1);
            end

            // core reset with every FIFO full, after a counted gap
            "core_reset": begin
                hold_client(60, 1);
                wait_traffic(10, 40000);
                hold_rows = 1'b1;
                core_cycles(6000);
                for (int c = 0; c < 4; c++) begin
                    if (fifo_level[c] != 6'd32) begin
                        $display("ERROR: channel %0d FIFO level %0d before the reset", c, fifo_level[c]);
                        errors++;
                    end
                end
                @(negedge core_clock);
                core_reset = 1'b1;
                for (int c = 0; c < 4; c++) begin
                    delivered[c].delete();
                    flush_mark[c]++;
                end
                core_cycles(20);
                @(negedge core_clock);
                core_reset = 1'b0;
                hold_rows  = 1'b0;
                wait_traffic(60, 60000);
                if (client_gap_count !== 16'd1) begin
                    $display("ERROR: CLIENT_GAPS %0d after the core reset", client_gap_count);
                    errors++;
                end
                for (int c = 0; c < 4; c++) begin
                    expected[c] = 3;
                    if (epoch[c] != 8'd3) begin
                        $display("ERROR: channel %0d epoch %0d after the core reset", c, epoch[c]);
                        errors++;
                    end
                end
                check_counters(expected, 0);
            end

            // lane test on lane 5 while the other channels carry traffic
            "lane_test": begin
                logic [31:0] value;
                int          flushes_start;
                int          trainings_start;
                logic [7:0]  entry_epoch;

                // unmapped offsets and blocks, and the read-only count
                test_access_address = {1'b0, 8'h5C};
                repeat (4) @(posedge client_clock);
                #1;
                if (!test_access_error) begin
                    $display("ERROR: offset 0x0C of a lane block is mapped");
                    errors++;
                end
                test_access_address = {1'b1, 8'h40};
                repeat (4) @(posedge client_clock);
                #1;
                if (!test_access_error) begin
                    $display("ERROR: payload block 4 is mapped");
                    errors++;
                end
                test_access_address = {1'b0, 8'h58};
                test_access_write   = 1'b1;
                repeat (4) @(posedge client_clock);
                #1;
                if (!test_access_error) begin
                    $display("ERROR: ERRORS accepts a write");
                    errors++;
                end
                test_access_write = 1'b0;

                flushes_start   = flush_count[1];
                trainings_start = trainings[1];
                test_write({1'b0, 8'h50}, 32'h0000_0017, 4'b0001);
                expect_register("lane 5 CONTROL", {1'b0, 8'h50}, 32'hFFFF_FFFF, 32'h0000_0017);
                entry_epoch = view_epoch[1];
                wait_register({1'b0, 8'h54}, 32'h1, 32'h1, 20000);
                for (int k = 0; k < 100 && (!view_test[1] || !view_valid[1] || view_epoch[1] == entry_epoch); k++)
                    core_cycles(100);
                entry_epoch = view_epoch[1];
                if (!view_test[1] || int'(flush_count[1]) != flushes_start + 1 || cell_errors[1] != 16'd0) begin
                    $display("ERROR: test entry: Test %0d, flushes %0d from %0d, cell errors %0d", view_test[1],
                             flush_count[1], flushes_start, cell_errors[1]);
                    errors++;
                end

                // the mapper sends inverted PRBS-31 on lane 5 once ACTIVE is read
                start_pattern(5, 3, 1'b1);
                wait_register({1'b0, 8'h54}, 32'h7, 32'h3, 20000);
                expect_register("ERRORS after lock", {1'b0, 8'h58}, 32'hFFFF_FFFF, 32'd0);
                for (int e = 0; e < 10; e++)
                    pattern_flips[5].push_back(pattern_count[5] + 2000 + 300 * e);
                core_cycles(2000);
                expect_register("ERRORS after 10 flips", {1'b0, 8'h58}, 32'hFFFF_FFFF, 32'd10);
                expect_register("STATUS after 10 flips", {1'b0, 8'h54}, 32'h7, 32'h3);

                // CLEAR, then a burst that ends the lock
                test_write({1'b0, 8'h50}, 32'h0000_0100, 4'b0010);
                expect_register("ERRORS after CLEAR", {1'b0, 8'h58}, 32'hFFFF_FFFF, 32'd0);
                expect_register("CONTROL after CLEAR", {1'b0, 8'h50}, 32'hFFFF_FFFF, 32'h0000_0017);
                for (int e = 0; e < 64; e++)
                    pattern_flips[5].push_back(pattern_count[5] + 2000 + 4 * e);
                core_cycles(2000);
                expect_register("STATUS after a burst", {1'b0, 8'h54}, 32'h7, 32'h7);
                test_read({1'b0, 8'h58}, value);
                if (value < 32'd16 || value > 32'd64) begin
                    $display("ERROR: %0d errors counted for the burst", value);
                    errors++;
                end
                test_write({1'b0, 8'h54}, 32'h0000_0004, 4'b0001);
                expect_register("STATUS after W1C", {1'b0, 8'h54}, 32'h7, 32'h3);

                // a PATTERN write while locked searches again, with no loss recorded
                test_read({1'b0, 8'h58}, value);
                test_write({1'b0, 8'h50}, 32'h0000_0016, 4'b0001);
                core_cycles(200);
                expect_register("STATUS on the wrong pattern", {1'b0, 8'h54}, 32'h7, 32'h1);
                expect_register("ERRORS kept", {1'b0, 8'h58}, 32'hFFFF_FFFF, value);
                test_write({1'b0, 8'h50}, 32'h0000_0017, 4'b0001);
                wait_register({1'b0, 8'h54}, 32'h7, 32'h3, 20000);

                // finish: the mapper returns to idle words, then ENABLE clears
                lane_pattern_on[5] = 1'b0;
                core_cycles(200);
                test_write({1'b0, 8'h50}, 32'h0000_0007, 4'b0001);
                wait_register({1'b0, 8'h54}, 32'h1, 32'h0, 20000);
                for (int k = 0; k < 200 && view_test[1]; k++)
                    core_cycles(100);
                if (view_test[1] || !test_end_valid[1] || test_end_epoch[1] != entry_epoch + 8'd1) begin
                    $display("ERROR: Test %0d, cleared with epoch %0d valid %0d, entry epoch %0d", view_test[1],
                             test_end_epoch[1], test_end_valid[1], entry_epoch);
                    errors++;
                end
                wait_traffic(20, 60000);
                if (int'(flush_count[1]) != flushes_start + 2 || trainings[1] != trainings_start
                    || cell_errors[1] != 16'd0) begin
                    $display("ERROR: lane test: flushes %0d from %0d, trainings %0d from %0d, cell errors %0d",
                             flush_count[1], flushes_start, trainings[1], trainings_start, cell_errors[1]);
                    errors++;
                end
                for (int c = 0; c < 4; c++)
                    expected[c] = c == 1 ? 3 : 1;
                check_counters(expected, 0);
            end

            // a client reset in a lane test keeps the registers, and the test
            // is entered again once the lane is aligned
            "lane_test_reset": begin
                logic [31:0] value;
                test_write({1'b0, 8'h50}, 32'h0000_0017, 4'b0001);
                wait_register({1'b0, 8'h54}, 32'h1, 32'h1, 20000);
                start_pattern(5, 3, 1'b1);
                wait_register({1'b0, 8'h54}, 32'h7, 32'h3, 20000);
                pattern_flips[5].push_back(pattern_count[5] + 1000);
                core_cycles(1000);
                expect_register("ERRORS before the reset", {1'b0, 8'h58}, 32'hFFFF_FFFF, 32'd1);
                stop_client(450);
                if (!lost_seen || lane_pattern_on[5]) begin
                    $display("ERROR: clock loss %0d, pattern still on %0d", lost_seen, lane_pattern_on[5]);
                    errors++;
                end
                // the host reads the page only once the client reset is over
                while (client_reset)
                    core_cycles(100);
                wait_register({1'b0, 8'h54}, 32'h1, 32'h1, 150000);
                expect_register("CONTROL after the reset", {1'b0, 8'h50}, 32'hFFFF_FFFF, 32'h0000_0017);
                expect_register("ERRORS after the reset", {1'b0, 8'h58}, 32'hFFFF_FFFF, 32'd1);
                for (int k = 0; k < 100 && !view_test[1]; k++)
                    core_cycles(100);
                if (!view_test[1]) begin
                    $display("ERROR: Test not set again after the reset");
                    errors++;
                end
                start_pattern(5, 3, 1'b1);
                wait_register({1'b0, 8'h54}, 32'h7, 32'h3, 20000);
                lane_pattern_on[5] = 1'b0;
                core_cycles(200);
                test_write({1'b0, 8'h50}, 32'h0000_0000, 4'b0001);
                wait_register({1'b0, 8'h54}, 32'h1, 32'h0, 20000);
                wait_traffic(20, 80000);
                test_read({1'b0, 8'h58}, value);
                $display("lane 5 ERRORS %0d at the end", value);
            end

            // payload checkers: PRBS-23 cells on channel 2, client data on channel 0
            "payload": begin
                payload_used[2] = 1'b1;
                payload_bits[2].delete();
                for (int i = 0; i < 31; i++)
                    payload_bits[2].push_back(1'b1);
                payload_count[2] = 0;
                payload_on[2]    = 1'b1;
                test_write({1'b1, 8'h20}, 32'h0000_0012, 4'b0001);
                test_write({1'b1, 8'h00}, 32'h0000_0012, 4'b0001);
                wait_register({1'b1, 8'h24}, 32'h7, 32'h3, 20000);
                wait_traffic(4, 20000);
                expect_register("payload ERRORS", {1'b1, 8'h28}, 32'hFFFF_FFFF, 32'd0);
                for (int e = 0; e < 8; e++)
                    payload_flips[2].push_back(payload_count[2] + 3000 + 2500 * e);
                wait_traffic(16, 40000);
                expect_register("payload ERRORS after 8 flips", {1'b1, 8'h28}, 32'hFFFF_FFFF, 32'd8);
                expect_register("payload STATUS", {1'b1, 8'h24}, 32'h7, 32'h3);
                expect_register("client data STATUS", {1'b1, 8'h04}, 32'h7, 32'h1);
                expect_register("client data ERRORS", {1'b1, 8'h08}, 32'hFFFF_FFFF, 32'd0);
                if (view_test[2] || view_test[0]) begin
                    $display("ERROR: a payload checker set Test");
                    errors++;
                end
                check_counters(expected, 0);
            end

            // One lane carries zero words for 40 lane words while every
            // channel carries cells. The lane leaves Aligned on its own, the
            // rest of its channel follows, and the mapper retrains the channel.
            "lane_loss": begin
                int  lost_lane;
                int  zero_word;
                int  channel;
                int  delivered_at_loss [4];
                int  delivered_in_loss [4];
                time realigned_time;

                if (!$value$plusargs("lost_lane=%d", lost_lane))
                    lost_lane = 6;
                if (!$value$plusargs("zero_word=%d", zero_word))
                    zero_word = 0;
                channel = lost_lane / 4;
                core_cycles(3000);
                @(negedge client_clock);
                start_watch();
                zero_lane  = lost_lane;
                zero_start = line_base[lost_lane] + line_bits[lost_lane].size() + 32 * zero_word;
                zero_end   = zero_start + 32 * 40;

                // departure and follow
                for (int k = 0; k < 2000 && departure_time == 0; k++)
                    @(posedge client_clock);
                check(departure_time != 0, $sformatf("lane %0d stayed Aligned through its zero words", lost_lane));
                for (int c = 0; c < 4; c++)
                    delivered_at_loss[c] = cells_delivered[c];

                // retraining and realignment of the channel
                realigned_time = 0;
                for (int k = 0; k < 2000 && realigned_time == 0; k++) begin
                    core_cycles(100);
                    if (training_time[channel] != 0 && lane_state[4 * channel +: 4] == {4{2'd2}})
                        realigned_time = $time;
                end
                check(realigned_time != 0, $sformatf("channel %0d lanes not Aligned again within 1.1 ms", channel));
                for (int c = 0; c < 4; c++)
                    delivered_in_loss[c] = cells_delivered[c] - delivered_at_loss[c];
                wait_traffic(30, 150000);
                event_watch = 1'b0;

                $display("lane loss: lane %0d left Aligned at %0t, channel %0d trained at %0t, Aligned again at %0t",
                         lost_lane, departure_time, channel, training_time[channel], realigned_time);
                for (int q = 0; q < 4; q++) begin
                    int lane;
                    lane = 4 * channel + q;
                    $display("lane loss: lane %0d LOSS_COUNT %0d to %0d with %0d events, Calibrate %0d client cycles after the departure",
                             lane, loss_counts_before[lane], lane_loss_count[lane], watched_losses[lane],
                             calibrate_time[lane] == 0 ? -1 : int'((calibrate_time[lane] - departure_time) / CLIENT_PERIOD));
                end
                $display("lane loss: zero words from %s, channel %0d flushes %0d to %0d, CELL_ERRORS %0d to %0d with %0d events",
                         zero_first_word == IDLE_WORD ? "an idle word" : "inside a cell", channel,
                         flushes_before[channel], flush_count[channel], cell_errors_before[channel],
                         cell_errors[channel], watched_cell_errors[channel]);
                $display("lane loss: cells delivered while channel %0d was down %0d %0d %0d %0d", channel,
                         delivered_in_loss[0], delivered_in_loss[1], delivered_in_loss[2], delivered_in_loss[3]);

                // only the lost lane counts, once
                for (int lane = 0; lane < 16; lane++) begin
                    int rise;
                    rise = lane == lost_lane ? 1 : 0;
                    check(lane_loss_count[lane] === loss_counts_before[lane] + 16'(rise)
                          && watched_losses[lane] == rise,
                          $sformatf("lane %0d LOSS_COUNT %0d to %0d with %0d events, expected %0d", lane,
                                    loss_counts_before[lane], lane_loss_count[lane], watched_losses[lane], rise));
                end

                // The other lanes of the channel must reach Calibrate by the
                // link's own rule, before the mapper's training could move them.
                for (int q = 0; q < 4; q++) begin
                    int lane;
                    lane = 4 * channel + q;
                    if (lane == lost_lane)
                        continue;
                    check(calibrate_time[lane] != 0 && training_time[channel] != 0
                          && calibrate_time[lane] < training_time[channel],
                          $sformatf("lane %0d did not follow lane %0d to Calibrate before the mapper trained", lane,
                                    lost_lane));
                end

                // the other channels
                for (int c = 0; c < 4; c++) begin
                    if (c == channel)
                        continue;
                    for (int q = 0; q < 4; q++)
                        check(!left_aligned[4 * c + q], $sformatf("lane %0d of channel %0d left Aligned", 4 * c + q, c));
                    check(int'(flush_count[c]) == flushes_before[c] && trainings[c] == trainings_before[c]
                          && int'(cell_errors[c]) == cell_errors_before[c],
                          $sformatf("channel %0d flushes %0d to %0d, trainings %0d to %0d, CELL_ERRORS %0d to %0d", c,
                                    flushes_before[c], flush_count[c], trainings_before[c], trainings[c],
                                    cell_errors_before[c], cell_errors[c]));
                    check(delivered_in_loss[c] >= 20,
                          $sformatf("channel %0d delivered %0d cells while channel %0d was down", c,
                                    delivered_in_loss[c], channel));
                end

                // A cut cell is one cell error, and the flush it starts stops the
                // count before the lane has left.
                if (zero_first_word != IDLE_WORD)
                    check(int'(cell_errors[channel]) == cell_errors_before[channel] + 1
                          && watched_cell_errors[channel] == 1,
                          $sformatf("channel %0d CELL_ERRORS %0d to %0d with %0d events for the cut cell", channel,
                                    cell_errors_before[channel], cell_errors[channel], watched_cell_errors[channel]));

                // the channel itself
                check(int'(flush_count[channel]) >= flushes_before[channel] + 1,
                      $sformatf("channel %0d did not flush", channel));
                check(trainings[channel] == trainings_before[channel] + 1,
                      $sformatf("channel %0d trained %0d times", channel, trainings[channel] - trainings_before[channel]));
                check(client_up[channel] === 1'b1, $sformatf("channel %0d not up at the end", channel));
                check(reset_cycles == 0 && !all_lost_seen && !lost_seen,
                      $sformatf("client reset requested in %0d cycles, all lanes lost %0d, clock lost %0d", reset_cycles,
                                all_lost_seen, lost_seen));
                for (int c = 0; c < 4; c++)
                    check(overflow_count[c] == 8'd0 && rows_taken_late[c] == 0,
                          $sformatf("channel %0d overflows %0d, late rows %0d", c, overflow_count[c],
                                    rows_taken_late[c]));
            end

            // One overflow, or with +saturate the count written to 0xFE and
            // then +overflows=N overflows
            "overflow": begin
                int          channel;
                int          overflows;
                logic [7:0]  count_start;
                if (!$value$plusargs("overflow_channel=%d", channel))
                    channel = 2;
                if (!$value$plusargs("overflows=%d", overflows))
                    overflows = 1;
                if ($test$plusargs("saturate")) begin
                    @(negedge client_clock);
                    overflow_deposit[channel] = 1'b1;
                    @(negedge client_clock);
                    overflow_deposit[channel] = 1'b0;
                    check(overflow_count[channel] == 8'hFE,
                          $sformatf("channel %0d overflow count %0d after the deposit", channel,
                                    overflow_count[channel]));
                end
                count_start = overflow_count[channel];
                for (int number = 1; number <= overflows; number++)
                    overflow_once(channel, number);
                $display("overflow: channel %0d overflow count %0d to %0d over %0d overflows", channel, count_start,
                         overflow_count[channel], overflows);
            end

            default: $fatal(1, "unknown scenario %s", scenario);
        endcase

        for (int c = 0; c < 4; c++)
            $display("channel %0d: %0d cells started, %0d delivered, %0d gaps, %0d cell errors, %0d flushes, epoch %0d, %0d trainings",
                     c, cells_started[c], cells_delivered[c], gaps[c], cell_errors[c], flush_count[c], epoch[c],
                     trainings[c]);
        $display("credit lane retrains %0d, clock lost %0d, all lanes lost %0d", credit_retrains, lost_seen,
                 all_lost_seen);
        $display("gap flags %0d, CLIENT_GAPS %0d, gaps expected %0d", gap_pulses, client_gap_count, gaps_expected);
        errors += monitor_errors();
        if (gap_pulses != gaps_expected || client_gap_count !== 16'(gaps_expected)) begin
            $display("ERROR: %0d gap flags and CLIENT_GAPS %0d for %0d gaps", gap_pulses, client_gap_count,
                     gaps_expected);
            errors++;
        end
        if (errors != 0)
            $fatal(1, "FAIL %s: %0d errors", scenario, errors);
        $display("PASS %s", scenario);
        $finish;
    end

endmodule
