// ============================================================================
// lane_channel_tb.sv
// Four lane receivers and one channel against a mapper model
// ============================================================================

module lane_channel_tb;

    localparam logic [31:0] IDLE_WORD      = 32'h6193BD41;
    localparam int          TRAINING_BITS  = 4 * 16384;
    localparam int          TAPS_PER_UI    = 67;
    localparam int          CROSSING_TAPS  = 6;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------

    logic clock = 1'b0;
    logic reset = 1'b1;

    always #3333 clock = ~clock;

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    logic [3:0][3:0]  sample;
    logic [3:0]       delay_load;
    logic [3:0]       delay_move;
    logic [3:0]       delay_direction;
    logic [3:0][31:0] lane_word;
    logic [3:0]       lane_word_valid;
    logic [3:0][1:0]  lane_word_role;
    logic [3:0]       lane_word_good;
    logic [3:0][1:0]  lane_state;
    logic [3:0][6:0]  lane_tap;
    logic [3:0][4:0]  lane_slip_offset;
    logic [3:0][15:0] lane_loss_count;
    logic [3:0]       lane_loss_counted;
    logic [3:0]       lane_aligned;
    logic [3:0]       lane_retrain;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        client_lane_receiver receiver (
            .clock           (clock),
            .reset           (reset),
            .sample          (sample[lane]),
            .retrain         (lane_retrain[lane]),
            .hold            (1'b0),
            .delay_load      (delay_load[lane]),
            .delay_move      (delay_move[lane]),
            .delay_direction (delay_direction[lane]),
            .word            (lane_word[lane]),
            .word_valid      (lane_word_valid[lane]),
            .word_role       (lane_word_role[lane]),
            .word_good       (lane_word_good[lane]),
            .state           (lane_state[lane]),
            .held            (),
            .tap             (lane_tap[lane]),
            .slip_offset     (lane_slip_offset[lane]),
            .loss_count      (lane_loss_count[lane]),
            .loss_counted    (lane_loss_counted[lane])
        );
        assign lane_aligned[lane] = lane_state[lane] == 2'd2;
    end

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
    logic [7:0]   channel_epoch;
    logic [7:0]   granted;
    logic         credit_valid;
    logic [15:0]  cell_errors;
    logic [7:0]   overflow_count;
    logic         cell_error_counted;
    logic         overflow_counted;

    client_channel channel (
        .clock           (clock),
        .reset           (reset),
        .lane_word       (lane_word),
        .lane_word_valid (lane_word_valid),
        .lane_word_role  (lane_word_role),
        .lane_word_good  (lane_word_good),
        .lane_aligned    (lane_aligned),
        .test_enable     (4'b0000),
        .lane_held       (4'b0000),
        .in_test         (),
        .test_flag       (),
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
        .epoch           (channel_epoch),
        .granted         (granted),
        .credit_valid    (credit_valid),
        .cell_errors     (cell_errors),
        .overflow_count  (overflow_count),
        .cell_error_counted (cell_error_counted),
        .overflow_counted   (overflow_counted)
    );

    // The client link sends the other lanes of a channel to Calibrate when
    // one lane leaves Aligned. Its rule is repeated here with the same
    // register stages, because the lanes of this testbench have no link.
    logic [3:0] aligned_register;
    logic [3:0] aligned_previous;
    logic       channel_force;

    always_ff @(posedge clock) begin
        if (reset) begin
            aligned_register <= '0;
            aligned_previous <= '0;
            channel_force    <= 1'b0;
        end else begin
            aligned_register <= lane_aligned;
            aligned_previous <= aligned_register;
            channel_force    <= |(aligned_previous & ~aligned_register);
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_follow
        always_ff @(posedge clock)
            lane_retrain[lane] <= channel_force && lane_state[lane] != 2'd0;
    end

    // ------------------------------------------------------------------------
    // Counters against their events
    // ------------------------------------------------------------------------

    int         loss_monitor_errors [4];
    int         cell_monitor_errors;
    int         overflow_monitor_errors;
    logic [3:0] loss_deposit = '0;
    logic       cell_deposit = 1'b0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_loss_monitor
        count_event_monitor #(
            .WIDTH (16),
            .OWNER ("lane"),
            .INDEX (lane),
            .NAME  ("LOSS_COUNT")
        ) monitor (
            .clock   (clock),
            .reset   (reset),
            .count   (lane_loss_count[lane]),
            .counted (lane_loss_counted[lane]),
            .deposit (loss_deposit[lane]),
            .errors  (loss_monitor_errors[lane])
        );
    end

    count_event_monitor #(
        .WIDTH (16),
        .OWNER ("channel"),
        .INDEX (0),
        .NAME  ("CELL_ERRORS")
    ) cell_monitor (
        .clock   (clock),
        .reset   (reset),
        .count   (cell_errors),
        .counted (cell_error_counted),
        .deposit (cell_deposit),
        .errors  (cell_monitor_errors)
    );

    count_event_monitor #(
        .WIDTH (8),
        .OWNER ("channel"),
        .INDEX (0),
        .NAME  ("overflow count")
    ) overflow_monitor (
        .clock   (clock),
        .reset   (reset),
        .count   (overflow_count),
        .counted (overflow_counted),
        .deposit (1'b0),
        .errors  (overflow_monitor_errors)
    );

    // Event pulses, Calibrate visits and the channel's cell state when the
    // first lane leaves Aligned, for the loss scenarios. Bits 0 and 5 of the
    // one-hot cell state are the gap and the hunt.
    int         loss_events [4];
    int         cell_error_events;
    logic [3:0] calibrate_seen;
    logic [5:0] cell_state_at_loss;

    always @(posedge clock) begin
        if (!reset) begin
            if (&aligned_register && !(&lane_aligned))
                cell_state_at_loss = channel.cell_in;
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_loss_counted[lane])
                    loss_events[lane]++;
                if (lane_state[lane] == 2'd0)
                    calibrate_seen[lane] = 1'b1;
            end
            if (cell_error_counted)
                cell_error_events++;
        end
    end

    function automatic int monitor_errors();
        int total;
        total = cell_monitor_errors + overflow_monitor_errors;
        for (int lane = 0; lane < 4; lane++)
            total += loss_monitor_errors[lane];
        return total;
    endfunction

    // ------------------------------------------------------------------------
    // Mapper model
    // ------------------------------------------------------------------------

    int skew_bits [4] = '{5, 42, 71, 98};
    int phase     [4] = '{10, 40, 61, 25};

    bit          line_bits [4][$];
    bit          history [4][$];
    int          slot_count;
    int          cell_word_index;
    logic [7:0]  mapper_epoch;
    logic        mapper_epoch_valid;
    logic [7:0]  mapper_sent;
    int          cell_id;
    int          cells_started;
    int          skip_at_cell  = -1;
    int          damage_at_cell = -1;
    int          stale_at_cell  = -1;
    int          bad_id = -1;
    logic        no_idle = 1'b0;

    // lane fault: zero words in place of the mapper's on one lane
    int          fault_lane = -1;
    int          fault_start = -1;
    int          fault_end = -1;
    int          fault_lane_next = -1;
    logic        fault_at_next_cell = 1'b0;
    logic        mapper_pause = 1'b0;
    int          training_slots = 0;
    int          trainings = 0;

    function automatic logic [31:0] data_word(input int id, input int index, input int lane);
        logic [31:0] value;
        value = 32'(id) * 32'h2545F491 ^ 32'(index) * 32'h9E3779B9 ^ 32'(lane) * 32'h7F4A7C15;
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

    // scramble one plain word onto a lane
    task automatic send_word(input int lane, input logic [31:0] plain, input int flip_bit);
        for (int i = 31; i >= 0; i--) begin
            bit line;
            line = plain[i] ^ history[lane][history[lane].size() - 43];
            history[lane].push_back(line);
            void'(history[lane].pop_front());
            if (i == flip_bit)
                line = ~line;
            line_bits[lane].push_back(line);
        end
    endtask

    // A faulty lane carries plain zero words, which descramble to zero and
    // are neither idle nor start words.
    task automatic send_lane_word(input int lane, input logic [31:0] plain, input int flip_bit);
        if (lane == fault_lane && slot_count >= fault_start && slot_count < fault_end)
            send_word(lane, 32'h0, -1);
        else
            send_word(lane, plain, flip_bit);
    endtask

    task automatic send_training(input int lane);
        for (int i = 0; i < 32; i++) begin
            line_bits[lane].push_back(1'(i % 2 == 0));
            history[lane].push_back(1'(i % 2 == 0));
            void'(history[lane].pop_front());
        end
    endtask

    // one lane-word slot on all four lanes of the channel
    task automatic next_slot();
        if (training_slots > 0) begin
            for (int lane = 0; lane < 4; lane++)
                send_training(lane);
            training_slots--;
        end else if (cell_word_index == 0) begin
            if (!mapper_pause && credit_valid && &lane_aligned && mapper_epoch_valid
                && 8'(granted - mapper_sent) >= 8'd1 && 8'(granted - mapper_sent) <= 8'd32) begin
                logic [7:0] sequence_number;
                logic [7:0] epoch_sent;
                sequence_number = mapper_sent;
                epoch_sent      = mapper_epoch;
                if (cells_started == stale_at_cell)
                    epoch_sent = mapper_epoch + 8'd128;
                if (cells_started == skip_at_cell)
                    sequence_number = sequence_number + 8'd1;
                cell_id++;
                cells_started++;
                if (fault_at_next_cell) begin
                    fault_lane         = fault_lane_next;
                    fault_start        = slot_count;
                    fault_end          = slot_count + 8;
                    fault_at_next_cell = 1'b0;
                end
                if (cells_started - 1 == skip_at_cell || cells_started - 1 == damage_at_cell
                    || cells_started - 1 == stale_at_cell)
                    bad_id = cell_id;
                for (int lane = 0; lane < 4; lane++)
                    send_lane_word(lane, start_word(sequence_number, epoch_sent, lane),
                                   (cells_started - 1 == damage_at_cell && lane == 2) ? 3 : -1);
                // a cell of another epoch takes no credit
                if (cells_started - 1 != stale_at_cell)
                    mapper_sent = mapper_sent + 8'd1;
                cell_word_index = 1;
            end else begin
                for (int lane = 0; lane < 4; lane++)
                    send_lane_word(lane, no_idle ? $urandom() : IDLE_WORD, -1);
            end
        end else begin
            for (int lane = 0; lane < 4; lane++)
                send_lane_word(lane, data_word(cell_id, cell_word_index - 1, lane), -1);
            cell_word_index = (cell_word_index == 16) ? 0 : cell_word_index + 1;
        end
        slot_count++;
    endtask

    // ------------------------------------------------------------------------
    // Delay line and sampling
    // ------------------------------------------------------------------------

    int  tap_model [4];
    int  cycle;
    bit  aligned_since_training;
    int  unaligned_cycles;

    always @(negedge clock) begin
        // mapper follows new epochs through its credit view
        if (credit_valid && (!mapper_epoch_valid || channel_epoch != mapper_epoch)) begin
            mapper_epoch       = channel_epoch;
            mapper_epoch_valid = 1'b1;
            mapper_sent        = '0;
        end

        // Mapper rule 2, with the lane states for the credit words: two
        // credit cycles (80 cycles) not aligned start a training.
        if (&lane_aligned) begin
            aligned_since_training = 1'b1;
            unaligned_cycles       = 0;
        end else if (aligned_since_training) begin
            unaligned_cycles++;
            if (unaligned_cycles == 80) begin
                training_slots         = TRAINING_BITS / 32;
                cell_word_index        = 0;
                aligned_since_training = 1'b0;
                trainings++;
            end
        end

        while (line_bits[0].size() < 4 * cycle + 200 + skew_bits[3])
            next_slot();

        for (int lane = 0; lane < 4; lane++) begin
            int position;
            int lag;
            position = (phase[lane] + tap_model[lane]) % TAPS_PER_UI;
            lag      = (phase[lane] + tap_model[lane]) / TAPS_PER_UI;
            for (int i = 0; i < 4; i++) begin
                int index;
                index = 4 * cycle + i - lag;
                if (position < CROSSING_TAPS)
                    sample[lane][3 - i] = 1'($urandom_range(1));
                else
                    sample[lane][3 - i] = (index < 0) ? 1'b0 : line_bits[lane][index];
            end
        end
        cycle++;
    end

    always @(posedge clock) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (delay_load[lane])
                tap_model[lane] = 0;
            else if (delay_move[lane] && !delay_direction[lane])
                tap_model[lane] = tap_model[lane] + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Core side model
    // ------------------------------------------------------------------------

    logic [7:0] core_epoch;
    logic [7:0] freed;
    int         update_count;
    int         flushes;

    always @(posedge clock) begin
        credit_update <= 1'b0;
        update_count++;
        if (flush_request && ack_valid && ack_epoch == core_epoch) begin
            core_epoch = core_epoch + 8'd1;
            freed      = '0;
            flushes++;
        end
        if (update_count % 40 == 0) begin
            credit_epoch   <= core_epoch;
            credit_granted <= 8'd32 + freed;
            credit_update  <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO check
    // ------------------------------------------------------------------------

    int          errors;
    int          cells_written;
    int          gaps;
    int          written_id;
    int          last_id;
    logic [5:0]  pointer_previous;

    always @(posedge clock) begin
        if (write_enable) begin
            if (write_address[3:0] == 4'd0)
                written_id = int'(write_data[127:96]);
            for (int lane = 0; lane < 4; lane++) begin
                if (write_data[127 - 32*lane -: 32] !== data_word(written_id, int'(write_address[3:0]), lane)) begin
                    $display("ERROR: FIFO word %0d of cell %0d lane %0d is %h at %0t", write_address[3:0],
                             written_id, lane, write_data[127 - 32*lane -: 32], $time);
                    errors++;
                end
            end
            if (write_address[8:4] != write_pointer[4:0]) begin
                $display("ERROR: FIFO address %h with write pointer %0d", write_address, write_pointer);
                errors++;
            end
        end
        if (write_pointer == pointer_previous + 6'd1) begin
            cells_written++;
            // cells of an epoch that the core has already left are never freed
            if (channel_epoch == core_epoch)
                freed = freed + 8'd1;
            if (written_id <= last_id || written_id == bad_id) begin
                $display("ERROR: cell %0d written after cell %0d", written_id, last_id);
                errors++;
            end else if (written_id != last_id + 1) begin
                gaps++;
            end
            last_id = written_id;
        end
        pointer_previous = write_pointer;
    end

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    function automatic int expected_centre(input int lane);
        int best_start;
        int best_length;
        int run_start;
        int run_length;
        best_length = 0;
        run_length  = 0;
        best_start  = 0;
        run_start   = 0;
        for (int t = 0; t < 128; t++) begin
            if ((phase[lane] + t) % TAPS_PER_UI >= CROSSING_TAPS) begin
                if (run_length == 0)
                    run_start = t;
                run_length++;
            end else begin
                run_length = 0;
            end
            if (run_length > best_length) begin
                best_length = run_length;
                best_start  = run_start;
            end
        end
        return best_start + (best_length - 1) / 2;
    endfunction

    // status count after a number of events, saturating at 0xFFFF
    function automatic logic [15:0] count_after(input logic [15:0] start, input int events);
        return int'(start) + events > 32'hFFFF ? 16'hFFFF : 16'(int'(start) + events);
    endfunction

    localparam int SATURATED_LANE = 1;

    string       scenario;
    int          late_cycles;
    int          expected_losses [4];
    logic [15:0] loss_base [4] = '{default: '0};

    // Saturation takes 65,535 events, and one lane loss with its training
    // lasts about 114 us, so CELL_ERRORS and one lane's LOSS_COUNT are
    // forced to 0xFFFE and only the events after that are real. The
    // monitors take the written values.
    task automatic deposit_counts();
        @(negedge clock);
        force channel.cell_errors = 16'hFFFE;
        force g_lane[SATURATED_LANE].receiver.loss_count = 16'hFFFE;
        cell_deposit                 = 1'b1;
        loss_deposit[SATURATED_LANE] = 1'b1;
        #1;
        release channel.cell_errors;
        release g_lane[SATURATED_LANE].receiver.loss_count;
        @(negedge clock);
        cell_deposit = 1'b0;
        loss_deposit = '0;
        loss_base[SATURATED_LANE] = 16'hFFFE;
        $display("deposit: CELL_ERRORS %0d, lane %0d LOSS_COUNT %0d at %0t", cell_errors, SATURATED_LANE,
                 lane_loss_count[SATURATED_LANE], $time);
        if (cell_errors !== 16'hFFFE || lane_loss_count[SATURATED_LANE] !== 16'hFFFE) begin
            $display("ERROR: deposit: CELL_ERRORS %0d, lane %0d LOSS_COUNT %0d", cell_errors, SATURATED_LANE,
                     lane_loss_count[SATURATED_LANE]);
            errors++;
        end
    endtask

    // The mapper skips one sequence number: one cell error and one flush.
    task automatic skip_sequence();
        logic [15:0] cell_errors_before;
        int          events_before;
        int          flushes_before;
        int          written_before;

        cell_errors_before = cell_errors;
        events_before      = cell_error_events;
        flushes_before     = flushes;
        skip_at_cell       = cells_started + 2;
        for (int k = 0; k < 4000 && cell_error_events == events_before; k++)
            @(posedge clock);
        written_before = cells_written;
        for (int k = 0; k < 8000 && cells_written < written_before + 20; k++)
            @(posedge clock);
        repeat (100) @(posedge clock);

        $display("sequence skip: CELL_ERRORS %0d to %0d with %0d events, %0d flushes", cell_errors_before,
                 cell_errors, cell_error_events - events_before, flushes - flushes_before);
        if (cell_error_events - events_before != 1 || cell_errors !== count_after(cell_errors_before, 1)) begin
            $display("ERROR: sequence skip: CELL_ERRORS %0d to %0d with %0d events, expected 1", cell_errors_before,
                     cell_errors, cell_error_events - events_before);
            errors++;
        end
        if (flushes != flushes_before + 1 || cells_written < written_before + 20) begin
            $display("ERROR: sequence skip: %0d flushes, %0d cells written after it", flushes - flushes_before,
                     cells_written - written_before);
            errors++;
        end
    endtask

    // One lane carries zero words until it leaves Aligned. The channel
    // follows it to Calibrate and trains again under mapper rule 2.
    task automatic lose_lane(input int lane, input bit in_cell);
        string            where;
        logic [3:0][15:0] counts_before;
        int               events_before [4];
        logic [15:0]      cell_errors_before;
        int               cell_events_before;
        int               cell_events;
        int               flushes_before;
        int               written_before;
        int               lost_cycle;
        int               realigned_cycles;

        if (in_cell)
            where = $sformatf("lane %0d lost in a cell", lane);
        else
            where = $sformatf("lane %0d lost in idle", lane);
        counts_before      = lane_loss_count;
        events_before      = loss_events;
        cell_errors_before = cell_errors;
        cell_events_before = cell_error_events;
        flushes_before     = flushes;
        calibrate_seen     = '0;
        cell_state_at_loss = '0;

        // place the zero words
        if (in_cell) begin
            fault_lane_next    = lane;
            fault_at_next_cell = 1'b1;
        end else begin
            mapper_pause = 1'b1;
            wait (cell_word_index == 0);
            repeat (400) @(posedge clock);
            fault_lane  = lane;
            fault_start = slot_count + 1;
            fault_end   = slot_count + 9;
        end
        for (int k = 0; k < 2000 && lane_aligned[lane]; k++)
            @(posedge clock);
        lost_cycle = cycle;
        if (lane_aligned[lane]) begin
            $display("ERROR: %s: the lane stayed Aligned", where);
            errors++;
        end

        // training, realignment and traffic
        for (int k = 0; k < 40000 && !(&lane_aligned && calibrate_seen == 4'b1111); k++)
            @(posedge clock);
        realigned_cycles = cycle - lost_cycle;
        mapper_pause     = 1'b0;
        written_before   = cells_written;
        for (int k = 0; k < 8000 && cells_written < written_before + 20; k++)
            @(posedge clock);
        repeat (100) @(posedge clock);
        cell_events = cell_error_events - cell_events_before;

        $display("%s: LOSS_COUNT %0d %0d %0d %0d, events %0d %0d %0d %0d, cell state %b at the loss",
                 where, lane_loss_count[0], lane_loss_count[1], lane_loss_count[2], lane_loss_count[3],
                 loss_events[0] - events_before[0], loss_events[1] - events_before[1],
                 loss_events[2] - events_before[2], loss_events[3] - events_before[3], cell_state_at_loss);
        $display("%s: CELL_ERRORS %0d to %0d with %0d events, %0d flushes, aligned again after %0d cycles", where,
                 cell_errors_before, cell_errors, cell_events, flushes - flushes_before, realigned_cycles);
        if (in_cell ? (cell_state_at_loss[0] || cell_state_at_loss[5]) : !cell_state_at_loss[0]) begin
            $display("ERROR: %s: the channel was in cell state %b when the lane left", where, cell_state_at_loss);
            errors++;
        end
        for (int other = 0; other < 4; other++) begin
            int rise;
            rise = other == lane ? 1 : 0;
            if (lane_loss_count[other] !== count_after(counts_before[other], rise)
                || loss_events[other] - events_before[other] != rise) begin
                $display("ERROR: %s: lane %0d LOSS_COUNT %0d to %0d with %0d events, expected %0d", where,
                         other, counts_before[other], lane_loss_count[other],
                         loss_events[other] - events_before[other], rise);
                errors++;
            end
            if (!calibrate_seen[other]) begin
                $display("ERROR: %s: lane %0d never entered Calibrate", where, other);
                errors++;
            end
        end
        if (cell_events > 1 || cell_errors !== count_after(cell_errors_before, cell_events)) begin
            $display("ERROR: %s: CELL_ERRORS %0d to %0d with %0d events", where, cell_errors_before, cell_errors,
                     cell_events);
            errors++;
        end
        // a cell error whose flush is released before the loss is seen
        // leaves the loss a flush of its own
        if (flushes < flushes_before + 1 || flushes > flushes_before + 1 + cell_events) begin
            $display("ERROR: %s: %0d flushes", where, flushes - flushes_before);
            errors++;
        end
        if (!(&lane_aligned) || cells_written < written_before + 20) begin
            $display("ERROR: %s: lanes %b aligned and %0d cells written after the loss", where, lane_aligned,
                     cells_written - written_before);
            errors++;
        end
        expected_losses[lane]++;
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "cells";
        errors          = 0;
        cycle           = 0;
        gaps            = 0;
        last_id         = 0;
        written_id      = 0;
        core_epoch      = 8'd1;
        freed           = '0;
        credit_epoch    = '0;
        credit_granted  = '0;
        credit_update   = 1'b0;
        mapper_epoch_valid = 1'b0;
        mapper_sent     = '0;
        cell_id         = 0;
        cells_started   = 0;
        cell_word_index = 0;
        pointer_previous = '0;
        if (!$value$plusargs("late=%d", late_cycles))
            late_cycles = 0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int i = 0; i < skew_bits[lane]; i++)
                line_bits[lane].push_back(1'b0);
            for (int i = 0; i < 43; i++)
                history[lane].push_back(1'b0);
            // scrambled idle words before the training starts
            for (int i = 0; i < late_cycles / 8; i++)
                send_word(lane, IDLE_WORD, -1);
            for (int i = 0; i < TRAINING_BITS; i++) begin
                line_bits[lane].push_back(1'(i % 2 == 0));
                history[lane].push_back(1'(i % 2 == 0));
                void'(history[lane].pop_front());
            end
        end
        case (scenario)
            "cells":    ;
            "sequence": skip_at_cell = 12;
            "damage":   damage_at_cell = 9;
            "no_idle":  no_idle = 1'b1;
            "stale":    stale_at_cell = 15;
            "loss":     ;
            "saturated": ;
            default:    $fatal(1, "unknown scenario %s", scenario);
        endcase

        repeat (10) @(posedge clock);
        reset = 1'b0;

        // no idle word after the training: the lanes give up Slip
        if (scenario == "no_idle") begin
            wait (cycle == 16384);
            if (lane_state != {4{2'd1}}) begin
                $display("ERROR: lanes not in Slip after the training");
                errors++;
            end
            wait (cycle == 34000);
            if (lane_state != '0) begin
                $display("ERROR: lanes in states %b after 17,600 cycles of Slip", lane_state);
                errors++;
            end
            errors += monitor_errors();
            if (errors != 0)
                $fatal(1, "FAIL %s: %0d errors", scenario, errors);
            $display("PASS %s", scenario);
            $finish;
        end

        wait (&lane_aligned);
        $display("aligned at cycle %0d, taps %0d %0d %0d %0d, slip offsets %0d %0d %0d %0d", cycle,
                 lane_tap[0], lane_tap[1], lane_tap[2], lane_tap[3],
                 lane_slip_offset[0], lane_slip_offset[1], lane_slip_offset[2], lane_slip_offset[3]);
        for (int lane = 0; lane < 4; lane++) begin
            if (int'(lane_tap[lane]) != expected_centre(lane) || tap_model[lane] != int'(lane_tap[lane])) begin
                $display("ERROR: lane %0d tap %0d, model %0d, expected centre %0d", lane, lane_tap[lane],
                         tap_model[lane], expected_centre(lane));
                errors++;
            end
        end
        if (cycle > late_cycles + 16384 + 2000) begin
            $display("ERROR: alignment took %0d cycles, training lasts 16384", cycle);
            errors++;
        end

        repeat (12000) @(posedge clock);

        if (scenario == "loss") begin
            lose_lane(2, 1'b0);
            lose_lane(0, 1'b1);
        end

        // events at and one below the top value
        if (scenario == "saturated") begin
            deposit_counts();
            skip_sequence();
            skip_sequence();
            lose_lane(SATURATED_LANE, 1'b0);
            lose_lane(SATURATED_LANE, 1'b0);
        end

        case (scenario)
            "cells": begin
                if (cell_errors != 16'd0 || flushes != 0 || gaps != 0) begin
                    $display("ERROR: %0d cell errors, %0d flushes", cell_errors, flushes);
                    errors++;
                end
            end
            // The cell that a loss cuts and the one before it, whose closing
            // set is mixed, are lost together, so the ids jump once.
            "loss": begin
                if (cell_errors > 16'd1 || gaps != 1 || trainings != 2 || channel_epoch != 8'(1 + flushes)) begin
                    $display("ERROR: %0d cell errors, %0d gaps, %0d trainings, epoch %0d after %0d flushes", cell_errors,
                             gaps, trainings, channel_epoch, flushes);
                    errors++;
                end
            end
            "saturated": begin
                if (cell_errors !== 16'hFFFF || cell_error_events != 2 || gaps != 2
                    || channel_epoch != 8'(1 + flushes)) begin
                    $display("ERROR: CELL_ERRORS %0d with %0d events, %0d gaps, epoch %0d after %0d flushes",
                             cell_errors, cell_error_events, gaps, channel_epoch, flushes);
                    errors++;
                end
            end
            // A cell of another epoch whose sequence is the expected one is
            // dropped without an error, and the next cell takes its number.
            "stale": begin
                if (cell_errors != 16'd0 || flushes != 0 || gaps != 1) begin
                    $display("ERROR: %0d cell errors, %0d flushes, %0d gaps, expected 0, 0 and 1", cell_errors,
                             flushes, gaps);
                    errors++;
                end
            end
            default: begin
                if (cell_errors != 16'd1 || flushes != 1 || gaps != 1) begin
                    $display("ERROR: %0d cell errors, %0d flushes, %0d gaps, expected one each", cell_errors,
                             flushes, gaps);
                    errors++;
                end
                if (channel_epoch != 8'd2 || !credit_valid) begin
                    $display("ERROR: channel epoch %0d valid %0d after the flush", channel_epoch, credit_valid);
                    errors++;
                end
            end
        endcase
        if (cells_written < 60) begin
            $display("ERROR: only %0d cells written", cells_written);
            errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_loss_count[lane] !== count_after(loss_base[lane], expected_losses[lane])
                || loss_events[lane] != expected_losses[lane] || !lane_aligned[lane]) begin
                $display("ERROR: lane %0d LOSS_COUNT %0d with %0d events, expected %0d, aligned %0d", lane,
                         lane_loss_count[lane], loss_events[lane], expected_losses[lane], lane_aligned[lane]);
                errors++;
            end
        end
        errors += monitor_errors();

        $display("%s: %0d cells started, %0d written, %0d cell errors, %0d flushes, epoch %0d",
                 scenario, cells_started, cells_written, cell_errors, flushes, channel_epoch);
        if (errors != 0)
            $fatal(1, "FAIL %s: %0d errors", scenario, errors);
        $display("PASS %s", scenario);
        $finish;
    end

endmodule
