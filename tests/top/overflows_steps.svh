// ============================================================================
// overflows_steps.svh
// Repeated FIFO overflow and saturated count scenario
// ============================================================================

    localparam int          OVERRUN_CHANNEL = 2;
    localparam int          OVERRUNS        = 260;
    localparam int          ERROR_CHANNEL   = 1;
    localparam int          LOST_LANE       = 13;
    localparam logic [15:0] COUNT_TOP       = 16'hFFFF;

    localparam realtime OVERRUN_WAIT     = 2_000_000.0;
    localparam realtime OVERRUN_LIMIT    = 2_000_000.0;
    localparam realtime CREDIT_LIMIT     = 150_000_000.0;
    localparam realtime OVERFLOW_POLL    = 26_000_000.0;
    localparam realtime CELL_ERROR_POLL  = 29_000_000.0;
    localparam realtime LANE_LOSS_POLL   = 27_000_000.0;
    localparam realtime CHANNEL_UP_POLL  = 144_000_000.0;
    localparam realtime LANE_BREAK       = 2_000_000.0;

    // ------------------------------------------------------------------------
    // Credit and FIFO write probes
    // ------------------------------------------------------------------------

    function automatic logic credit_used(input int c);
        return int'(mapper.channel_state[c]) == MAPPER_RUNNING && mapper.credit_known[c] && mapper.credit_valid[c]
            && mapper.granted[c] == mapper.sent[c] && mapper.cell_word[c] == 0;
    endfunction

    // The writes of the overrun channel are counted, and the count is kept
    // when the mapper takes a new epoch, so that a cell written between the
    // overrun and the new epoch shows.
    int      overrun_channel_writes = 0;
    int      writes_at_new_epoch    = 0;
    int      epochs_probed          = 0;
    logic    credit_was_used        = 1'b0;
    realtime credit_used_at         = 0.0;

    always @(posedge dut.client_word_clock) begin
        if (dut.client.g_channel[OVERRUN_CHANNEL].payload.write_enable)
            overrun_channel_writes++;
        if (mapper.epochs_started[OVERRUN_CHANNEL] != epochs_probed) begin
            epochs_probed       = mapper.epochs_started[OVERRUN_CHANNEL];
            writes_at_new_epoch = overrun_channel_writes;
        end
        if (credit_used(OVERRUN_CHANNEL) && !credit_was_used)
            credit_used_at = $realtime;
        credit_was_used = credit_used(OVERRUN_CHANNEL);
    end

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // waits for the mapper to use up the credit of an epoch after the one given
    task automatic wait_credit_used(input int c, input int epochs_after, output logic used);
        realtime limit;
        limit = $realtime + CREDIT_LIMIT;
        while (!(credit_used(c) && mapper.epochs_started[c] > epochs_after) && $realtime < limit)
            #100000;
        used = credit_used(c) && mapper.epochs_started[c] > epochs_after;
    endtask

    // Reads of ALARMS go back to back, and each frame brings the reply of
    // the read before it, so a reply counts when it is back within the wait.
    // The reply of the last read comes with the caller's next frame.
    task automatic poll_alarms(input logic [11:0] wanted, input realtime start, input realtime limit,
                               output logic [31:0] value, output logic held, output realtime answered);
        host.results.delete();
        held     = 1'b0;
        value    = 32'hDEADBEEF;
        answered = $realtime;
        register_read_queued(ALARMS);
        while (!held && answered - start <= limit) begin
            register_read_queued(ALARMS);
            answered = $realtime;
            value    = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
            held     = (value[11:0] & wanted) == wanted;
        end
        held = held && answered - start <= limit;
    endtask

    // One cell beyond the credit, then the poll. The count reads follow it
    // and the clear comes last, each frame bringing the reply of the one
    // before, so the echo of the clear comes with the next access.
    task automatic overrun(input int number, inout logic [31:0] flushes, inout logic [31:0] errors,
                           output logic refilled);
        string       name;
        logic [31:0] alarms;
        logic [31:0] flushes_now;
        logic [31:0] errors_now;
        logic        held;
        logic        pin_low;
        logic        pin_high;
        logic        sent;
        realtime     start;
        realtime     answered;
        realtime     credit_gap;
        int          writes_before;
        int          writes;
        int          epochs_before;
        logic [7:0]  epoch_before;
        int          overruns_before;

        name            = $sformatf("overflow_%0d", number);
        epochs_before   = mapper.epochs_started[OVERRUN_CHANNEL];
        epoch_before    = mapper.epoch[OVERRUN_CHANNEL];
        overruns_before = mapper.overruns_sent[OVERRUN_CHANNEL];

        if ($realtime < credit_used_at + OVERRUN_WAIT)
            #(credit_used_at + OVERRUN_WAIT - $realtime);
        credit_gap    = $realtime - credit_used_at;
        writes_before = overrun_channel_writes;
        overrun_request[OVERRUN_CHANNEL] = 1'b1;
        start = $realtime;
        while (mapper.overruns_sent[OVERRUN_CHANNEL] == overruns_before && $realtime < start + OVERRUN_LIMIT)
            #10000;
        overrun_request[OVERRUN_CHANNEL] = 1'b0;
        sent  = mapper.overruns_sent[OVERRUN_CHANNEL] == overruns_before + 1;
        start = $realtime;

        poll_alarms(12'(ALARM_OVERFLOW), start, OVERFLOW_POLL, alarms, held, answered);
        pin_low = alarm_n === 1'b0;
        register_read_queued(channel_address(FLUSH_COUNT, OVERRUN_CHANNEL));
        host.results.delete();
        register_read_queued(CHANNEL_STATUS + 16'(4 * OVERRUN_CHANNEL));
        register_write_queued(ALARMS, 32'(ALARM_OVERFLOW));
        flushes_now = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        errors_now  = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        pin_high    = alarm_n === 1'b1;

        check({name, "_alarm"}, sent && held && alarms[11:0] == 12'(ALARM_OVERFLOW),
              $sformatf("cell %0s %0.1f us after the credit ran out, ALARMS %03h %0.1f us after the cell, poll of %0.0f us %0s",
                        sent ? "sent" : "not sent", credit_gap / 1.0e6, alarms[11:0], (answered - start) / 1.0e6,
                        OVERFLOW_POLL / 1.0e6, held ? "held" : "did not hold"));
        check({name, "_pin"}, pin_low && pin_high,
              $sformatf("alarm_n %0s while the bit was set, %0s after the clear", pin_low ? "low" : "high",
                        pin_high ? "high" : "low"));

        // new epoch and the credit used again
        wait_credit_used(OVERRUN_CHANNEL, epochs_before, refilled);
        writes = (refilled ? writes_at_new_epoch : overrun_channel_writes) - writes_before;
        check({name, "_counts"}, refilled && flushes_now[15:0] == flushes[15:0] + 16'd1
                                 && errors_now[15:0] == errors[15:0] && writes == 0
                                 && mapper.epochs_started[OVERRUN_CHANNEL] == epochs_before + 1
                                 && mapper.epoch[OVERRUN_CHANNEL] == epoch_before + 8'd1
                                 && mapper.granted[OVERRUN_CHANNEL] == 8'd32,
              $sformatf("FLUSH_COUNT %0d then %0d, CELL_ERRORS %0d then %0d, %0d FIFO writes after the cell%0s, epoch %0d then %0d with credit %0d %0s",
                        flushes[15:0], flushes_now[15:0], errors[15:0], errors_now[15:0], writes,
                        refilled ? " before the new epoch" : "", epoch_before, mapper.epoch[OVERRUN_CHANNEL],
                        mapper.granted[OVERRUN_CHANNEL], refilled ? "used" : "not used"));
        flushes = flushes_now;
        errors  = errors_now;
    endtask

    // A count at 0xFFFF takes 65,535 events to reach, too many to simulate,
    // so the register is forced to it for a cycle and released, after which
    // it keeps the value until it counts again.
    task automatic saturate_cell_errors();
        force dut.client.g_channel[ERROR_CHANNEL].unit.cell_errors = COUNT_TOP;
        repeat (2)
            @(posedge dut.client_word_clock);
        release dut.client.g_channel[ERROR_CHANNEL].unit.cell_errors;
    endtask

    task automatic saturate_loss_count();
        force dut.client.g_lane[LOST_LANE].receiver.loss_count = COUNT_TOP;
        repeat (2)
            @(posedge dut.client_word_clock);
        release dut.client.g_lane[LOST_LANE].receiver.loss_count;
    endtask

    task automatic saturated_cell_error();
        logic [31:0] status;
        logic [31:0] flushes;
        logic [31:0] alarms;
        logic        held;
        logic        pin_low;
        realtime     start;
        realtime     answered;

        phase($sformatf("CELL_ERRORS of channel %0d at 0xFFFF, then a cell error", ERROR_CHANNEL));
        saturate_cell_errors();
        register_write(ALARM_ENABLE, 32'(ALARM_CELL_ERROR));
        clear_alarm_bits();
        host.results.delete();
        register_read_queued(CHANNEL_STATUS + 16'(4 * ERROR_CHANNEL));
        register_read_queued(channel_address(FLUSH_COUNT, ERROR_CHANNEL));
        frames_finish();
        status  = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        flushes = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check("cell_errors_saturated", status[15:0] == COUNT_TOP, $sformatf("CHANNEL_STATUS %08h", status));

        cell_error_request[ERROR_CHANNEL] = 1'b1;
        start = $realtime;
        #100000;
        cell_error_request[ERROR_CHANNEL] = 1'b0;
        poll_alarms(12'(ALARM_CELL_ERROR), start, CELL_ERROR_POLL, alarms, held, answered);
        pin_low = alarm_n === 1'b0;
        register_write_queued(ALARMS, 32'(ALARM_CELL_ERROR));
        host.results.delete();
        register_read_queued(CHANNEL_STATUS + 16'(4 * ERROR_CHANNEL));
        register_read_queued(channel_address(FLUSH_COUNT, ERROR_CHANNEL));
        frames_finish();
        check("saturated_cell_error_alarm", held && alarms[11:0] == 12'(ALARM_CELL_ERROR),
              $sformatf("ALARMS %03h %0.1f us after the request, poll of %0.0f us %0s", alarms[11:0],
                        (answered - start) / 1.0e6, CELL_ERROR_POLL / 1.0e6, held ? "held" : "did not hold"));
        check("saturated_cell_error_pin", pin_low && alarm_n === 1'b1,
              $sformatf("alarm_n %0s while the bit was set, %b after the clear", pin_low ? "low" : "high", alarm_n));
        status = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check("saturated_cell_errors_kept", status[15:0] == COUNT_TOP, $sformatf("CHANNEL_STATUS %08h", status));
        status = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check("saturated_cell_error_flush", status[15:0] == flushes[15:0] + 16'd1,
              $sformatf("FLUSH_COUNT %0d then %0d", flushes[15:0], status[15:0]));
        cells_resume("after_saturated_cell_error");
    endtask

    // A break can cut a cell, so CELL_ERROR may come with LANE_LOSS.
    task automatic saturated_lane_loss();
        logic [31:0] status;
        logic [31:0] flushes;
        logic [31:0] alarms;
        logic        held;
        logic        pin_low;
        logic        up;
        realtime     start;
        realtime     answered;
        realtime     limit;

        phase($sformatf("LOSS_COUNT of lane %0d at 0xFFFF, then the lane held low", LOST_LANE));
        saturate_loss_count();
        register_write(ALARM_ENABLE, 32'(ALARM_LANE_LOSS));
        clear_alarm_bits();
        host.results.delete();
        register_read_queued(LANE_STATUS + 16'(4 * LOST_LANE));
        register_read_queued(channel_address(FLUSH_COUNT, LOST_LANE / 4));
        frames_finish();
        status  = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        flushes = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check("loss_count_saturated", status[31:16] == COUNT_TOP && status[1:0] == LANE_STATE_ALIGNED,
              $sformatf("LANE_STATUS %08h", status));

        lane_break[LOST_LANE] = 1'b1;
        start = $realtime;
        #(LANE_BREAK);
        lane_break[LOST_LANE] = 1'b0;
        poll_alarms(12'(ALARM_LANE_LOSS), start, LANE_LOSS_POLL, alarms, held, answered);
        pin_low = alarm_n === 1'b0;
        frames_finish();
        check("saturated_lane_loss_alarm",
              held && (alarms[11:0] & ~12'(ALARM_LANE_LOSS | ALARM_CELL_ERROR)) == 12'd0,
              $sformatf("ALARMS %03h %0.1f us after the break began, poll of %0.0f us %0s", alarms[11:0],
                        (answered - start) / 1.0e6, LANE_LOSS_POLL / 1.0e6, held ? "held" : "did not hold"));

        // channel up again after its training
        limit = start + CHANNEL_UP_POLL;
        up    = 1'b0;
        while (!up && $realtime < limit) begin
            register_read(STATUS, status);
            up = status[STATUS_CHANNEL_UP +: 4] == 4'hF;
        end
        check("saturated_lane_loss_recovered", up, $sformatf("STATUS %08h %0.1f us after the break began", status,
                                                             ($realtime - start) / 1.0e6));

        register_write_queued(ALARMS, 32'(ALARM_LANE_LOSS | ALARM_CELL_ERROR));
        host.results.delete();
        register_read_queued(LANE_STATUS + 16'(4 * LOST_LANE));
        register_read_queued(channel_address(FLUSH_COUNT, LOST_LANE / 4));
        frames_finish();
        check("saturated_lane_loss_pin", pin_low && alarm_n === 1'b1,
              $sformatf("alarm_n %0s while the bit was set, %b after the clear", pin_low ? "low" : "high", alarm_n));
        status = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check("saturated_loss_count_kept", status[31:16] == COUNT_TOP && status[1:0] == LANE_STATE_ALIGNED,
              $sformatf("LANE_STATUS %08h", status));
        status = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check("saturated_lane_loss_flush", status[15:0] != flushes[15:0],
              $sformatf("FLUSH_COUNT %0d then %0d", flushes[15:0], status[15:0]));
        cells_resume("after_saturated_lane_loss");
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic overflows_scenario();
        logic [15:0] generator;
        logic [31:0] flushes;
        logic [31:0] errors;
        logic        used;
        int          segment;
        int          made;

        generator = test_block(PAYLOAD_GENERATOR, OVERRUN_CHANNEL);

        // Each part enables only the alarm it makes, so alarm_n shows that one.
        power_up();
        register_write(ALARM_ENABLE, 32'(ALARM_OVERFLOW));
        cells_resume("overflows_start");
        clear_alarm_bits();
        segment = receiver.segments;

        // payload test, so the core reads nothing from the FIFO
        phase($sformatf("payload generator %0d on", OVERRUN_CHANNEL));
        register_write(generator + TEST_CONTROL, test_control(3, 1'b1));
        wait_test_status("overflows_generator_active", generator, TEST_ACTIVE, TEST_ACTIVE, 150.0);
        wait_credit_used(OVERRUN_CHANNEL, 0, used);
        check("overflows_credit_used", used,
              $sformatf("channel %0d granted %0d, sent %0d", OVERRUN_CHANNEL, mapper.granted[OVERRUN_CHANNEL],
                        mapper.sent[OVERRUN_CHANNEL]));
        host.results.delete();
        register_read_queued(channel_address(FLUSH_COUNT, OVERRUN_CHANNEL));
        register_read_queued(CHANNEL_STATUS + 16'(4 * OVERRUN_CHANNEL));
        frames_finish();
        flushes = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        errors  = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;

        // A channel that got no new epoch stops the run, because every later
        // overrun would wait out the full limit.
        phase($sformatf("%0d cells beyond the credit on channel %0d", OVERRUNS, OVERRUN_CHANNEL));
        made = 0;
        while (used && made < OVERRUNS) begin
            made++;
            overrun(made, flushes, errors, used);
        end
        check("overflows_made", made == OVERRUNS && used, $sformatf("%0d of %0d", made, OVERRUNS));

        phase($sformatf("payload generator %0d off", OVERRUN_CHANNEL));
        register_write(generator + TEST_CONTROL, 32'd0);
        wait_test_status("overflows_generator_left", generator, TEST_ACTIVE, 32'd0, 80.0);
        wait_cells("after_overflows");
        traffic("after_overflows", 1.0);
        check_test_headers(segment, OVERRUN_CHANNEL, 4'b1111);
        expect_alarm_set("after_overflows_alarms", 12'd0, 12'd0);

        saturated_cell_error();
        saturated_lane_loss();

        register_write(ALARM_ENABLE, 32'(ALARMS_EVERY));
        traffic("overflows_end", 1.0);
        expect_alarm_set("overflows_final_alarms", 12'd0, 12'd0);
        finish_run();
    endtask
