// ============================================================================
// rate5_steps.svh
// Rate changes to and from t = 5 in the device testbench
// ============================================================================

    localparam logic [31:0] RATE_REFUSED        = 32'h0002_0000;
    localparam logic [31:0] RATE_COUNTDOWN      = 32'h0000_0700;
    localparam logic [9:0]  ALARM_RATE_REFUSED  = 10'h020;
    localparam int          HEADER_REFUSED      = 2;
    localparam int          T5_PAYLOAD_BITS     = 205;
    localparam int          T5_PAYLOAD_ERRORS   = 3;

    // changes requested, as OLD:NEW for the straddle checks of the compare
    string rate_changes [$];

    function automatic void note_changes(input int from [4], input int to [4]);
        for (int c = 0; c < 4; c++) begin
            string pair;
            logic  known;
            if (from[c] == to[c])
                continue;
            pair  = $sformatf("%0d:%0d", from[c], to[c]);
            known = 1'b0;
            foreach (rate_changes[i])
                if (rate_changes[i] == pair)
                    known = 1'b1;
            if (!known)
                rate_changes.push_back(pair);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Rate state
    // ------------------------------------------------------------------------

    task automatic read_rate_status(output logic [31:0] status [4]);
        host.results.delete();
        for (int c = 0; c < 4; c++)
            register_read_queued(channel_address(RATE_STATUS, c));
        frames_finish();
        for (int c = 0; c < 4; c++)
            status[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
    endtask

    // RATE_STATUS of a channel going from FROM to TO, or settled at TO when
    // SETTLED is set. A changing channel shows the countdown of its last
    // header, which is checked to lie from 1 to 4.
    function automatic logic rate_status_matches(input logic [31:0] status, input int from, input int to,
                                                 input logic refused, input logic settled,
                                                 input logic repeated = 1'b0);
        logic [31:0] expected;
        logic        changing;
        changing = !settled && (from != to || repeated);
        expected = rate_status_value(settled ? to : from, to, 0, to, changing) | (refused ? RATE_REFUSED : '0);
        if (!changing)
            return status == expected;
        return (status & ~RATE_COUNTDOWN) == expected && status[10:8] >= 3'd1 && status[10:8] <= 3'd4;
    endfunction

    // Polls until every channel matches, then checks each. During a change
    // that means a header countdown from 1 to 4 on every changing channel,
    // and on every channel in REPEATED, which asked for the t it has.
    task automatic check_rate_status(input string name, input int from [4], input int to [4],
                                     input logic [3:0] refused, input logic settled, input real limit_us,
                                     input logic [3:0] repeated = 4'b0000);
        logic [31:0] status [4];
        logic        done;
        realtime     limit;
        limit = $realtime + limit_us * 1.0e6;
        do begin
            read_rate_status(status);
            done = 1'b1;
            for (int c = 0; c < 4; c++)
                if (!rate_status_matches(status[c], from[c], to[c], refused[c], settled, repeated[c]))
                    done = 1'b0;
            if (!done && settled && $realtime < limit)
                #5000000;
        end while (!done && $realtime < limit);
        for (int c = 0; c < 4; c++)
            check($sformatf("%s_%0d", name, c),
                  rate_status_matches(status[c], from[c], to[c], refused[c], settled, repeated[c]),
                  $sformatf("RATE_STATUS %08h, expected T %0d PENDING_T %0d CONFIGURED %0d%0s%0s", status[c],
                            settled ? to[c] : from[c], to[c], to[c],
                            !settled && (from[c] != to[c] || repeated[c]) ? " COUNTDOWN 1-4 BUSY" : " COUNTDOWN 0",
                            refused[c] ? " REFUSED" : ""));
    endtask

    // requests FROM -> TO together, the countdowns, then the new rates
    task automatic change_rates(input string name, input int from [4], input int to [4], input logic [3:0] refused);
        int requests [4];
        for (int c = 0; c < 4; c++)
            requests[c] = from[c] == to[c] ? 0 : to[c];
        note_changes(from, to);
        request_rates(requests);
        check_rate_status({name, "_countdown"}, from, to, refused, 1'b0, 150.0);
        check_rate_status({name, "_settled"}, from, to, refused, 1'b1, 250.0);
    endtask

    task automatic read_block(output int block);
        logic [31:0] value;
        register_read(channel_address(BLOCK_COUNT, 0), value);
        block = int'(value);
    endtask

    // Headers of a channel from block FIRST, read before the request. The
    // request is announced within five blocks with countdown 4, the new t
    // is used from the header with countdown 0, and a request for the t in
    // use counts down the same way with t unchanged.
    task automatic check_change_headers(input string name, input int segment, input int c, input int first,
                                        input int from, input int to, input logic requested);
        realtime limit;
        int      announced;
        int      last;
        int      wrong;
        string   seen;
        limit = $realtime + 300.0e6;
        while (receiver.find_header(segment, c, first + 5) < 0 && $realtime < limit)
            #5000000;
        announced = -1;
        for (int k = first; k <= first + 5 && announced < 0; k++) begin
            int i;
            i = receiver.find_header(segment, c, k);
            if (i >= 0 && receiver.headers[i].countdown != 3'd0)
                announced = k;
        end
        last = announced < 0 ? first + 5 : announced + 5;
        while (receiver.find_header(segment, c, last) < 0 && $realtime < limit)
            #5000000;

        wrong = requested != (announced >= 0) ? 1 : 0;
        seen  = "";
        for (int k = first; k <= last; k++) begin
            int i;
            int expected_t;
            int expected_pending;
            int expected_countdown;
            i = receiver.find_header(segment, c, k);
            if (i < 0) begin
                wrong++;
                seen = {seen, " -"};
                continue;
            end
            seen = {seen, $sformatf(" %0d/%0d/%0d", receiver.headers[i].t, receiver.headers[i].pending_t,
                                    receiver.headers[i].countdown)};
            if (announced < 0 || k < announced) begin
                expected_t         = from;
                expected_pending   = from;
                expected_countdown = 0;
            end else begin
                expected_t         = k < announced + 4 ? from : to;
                expected_pending   = to;
                expected_countdown = k < announced + 4 ? 4 - (k - announced) : 0;
            end
            if (!receiver.headers[i].good || int'(receiver.headers[i].t) != expected_t
                || int'(receiver.headers[i].pending_t) != expected_pending
                || int'(receiver.headers[i].countdown) != expected_countdown)
                wrong++;
        end
        check($sformatf("%s_headers_%0d", name, c), wrong == 0,
              $sformatf("line start %0d blocks %0d-%0d t/pending/countdown%s, %0s %0d to %0d", segment, first,
                        last, seen, requested ? "request" : "no request", from, to));
    endtask

    task automatic check_changes_headers(input string name, input int segment, input int first, input int from [4],
                                         input int to [4], input int requests [4]);
        for (int c = 0; c < 4; c++)
            check_change_headers(name, segment, c, first, from[c], to[c], requests[c] != 0);
    endtask

    // ------------------------------------------------------------------------
    // Refused requests
    // ------------------------------------------------------------------------

    // Headers of blocks FIRST to FIRST + 3 in the running line start. The
    // header built after a refusal carries status bit 2 once.
    task automatic check_refused_headers(input int segment, input int first, input logic [3:0] refused);
        realtime limit;
        limit = $realtime + 300.0e6;
        for (int c = 0; c < 4; c++)
            while (receiver.find_header(segment, c, first + 3) < 0 && $realtime < limit)
                #5000000;
        for (int c = 0; c < 4; c++) begin
            int    marked;
            int    missing;
            string seen;
            marked  = 0;
            missing = 0;
            seen    = "";
            for (int k = first; k <= first + 3; k++) begin
                int i;
                i = receiver.find_header(segment, c, k);
                if (i < 0 || !receiver.headers[i].good) begin
                    missing++;
                    seen = {seen, " -"};
                    continue;
                end
                seen = {seen, $sformatf(" %02h", receiver.headers[i].status)};
                if (receiver.headers[i].status[HEADER_REFUSED])
                    marked++;
            end
            check($sformatf("refusal_header_%0d", c), missing == 0 && marked == (refused[c] ? 1 : 0),
                  $sformatf("line start %0d blocks %0d-%0d status%s, expected bit 2 in %0d header(s)", segment,
                            first, first + 3, seen, refused[c] ? 1 : 0));
        end
    endtask

    // t = 6 on channel 0 and t = 1 on channel 3, both outside 2 to 5
    task automatic refuse_requests(input int rates [4]);
        int          requests [4];
        int          segment;
        logic [31:0] block;
        logic [31:0] value;
        logic [3:0]  refused;

        clear_every_alarm();
        expect_alarm_bits("before_refusal_alarms", 10'd0, 10'd0);
        segment  = receiver.segments;
        requests = '{6, 0, 0, 1};
        refused  = 4'b1001;
        request_rates(requests);

        // The block count is read within a block of the requests reaching
        // the framer, so the first header after them is that block or the
        // next one.
        register_read(channel_address(BLOCK_COUNT, 0), block);
        check_rate_status("refusal_rate_status", rates, rates, refused, 1'b1, 0.0);

        register_read(channel_address(T_NEXT, 0), value);
        check("refusal_t_next_0", value == 32'd6, $sformatf("T_NEXT %08h, expected the 6 written", value));
        register_read(channel_address(T_NEXT, 3), value);
        check("refusal_t_next_3", value == 32'd1, $sformatf("T_NEXT %08h, expected the 1 written", value));
        expect_alarm_bits("refusal_alarms", ALARM_RATE_REFUSED, 10'd0);

        check_refused_headers(segment, int'(block) - 1, refused);
        check_rate_status("after_refusal_rate_status", rates, rates, refused, 1'b1, 0.0);
        clear_every_alarm();
        expect_alarm_bits("refusal_alarms_cleared", 10'd0, 10'd0);
    endtask

    // ------------------------------------------------------------------------
    // Payload test and sustained traffic
    // ------------------------------------------------------------------------

    // Every header of the line start: channel GENERATED shows FIELD in one
    // run of blocks, all coded with t, and no other channel shows a test.
    task automatic check_payload_headers(input string name, input int segment, input int generated,
                                         input logic [3:0] field, input int t);
        int first;
        int last;
        int blocks;
        int wrong;
        first  = -1;
        last   = -1;
        blocks = 0;
        wrong  = 0;
        foreach (receiver.headers[i]) begin
            if (receiver.headers[i].segment != segment || !receiver.headers[i].good
                || receiver.headers[i].test == 4'd0)
                continue;
            if (receiver.headers[i].channel != generated || receiver.headers[i].test != field
                || int'(receiver.headers[i].t) != t)
                wrong++;
            if (receiver.headers[i].channel != generated)
                continue;
            if (first >= 0 && receiver.headers[i].block != last + 1)
                wrong++;
            if (first < 0)
                first = receiver.headers[i].block;
            last = receiver.headers[i].block;
            blocks++;
        end
        check(name, blocks >= 2 && wrong == 0,
              $sformatf("%0d test blocks of channel %0d (blocks %0d to %0d), %0d wrong, expected %04b, t %0d",
                        blocks, generated, first, last, wrong, field, t));
    endtask

    // SUPERBLOCKS of traffic at t = 5 with the idle share checked, and the
    // cells each channel took against 205 bits in each of 255 rows per
    // superblock, the FIFO being full at both ends
    task automatic rate_run(input string name, input real superblocks);
        int      cells_before [4];
        realtime began;
        for (int c = 0; c < 4; c++)
            cells_before[c] = mapper.cells_sent[c];
        began = $realtime;
        traffic(name, superblocks);
        for (int c = 0; c < 4; c++) begin
            real expected;
            real rate;
            int  sent;
            expected = ($realtime - began) / (SUPERBLOCK_NS * 1000.0) * 255.0 * T5_PAYLOAD_BITS / 2048.0;
            sent     = mapper.cells_sent[c] - cells_before[c];
            rate     = real'(sent) * 2048.0 / (($realtime - began) / 1000.0);
            check($sformatf("%s_cell_rate_%0d", name, c),
                  sent >= expected * 0.98 - 2.0 && sent <= expected * 1.02 + 2.0,
                  $sformatf("%0d cells sent in %0.1f us, %0.1f expected at t = 5, %0.4f Gb/s", sent,
                            ($realtime - began) / 1.0e6, expected, rate));
        end
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic rate5_scenario();
        int          from [4];
        int          to [4];
        int          requests [4];
        int          segment;
        int          restart_segment;
        int          restart_from [4];
        int          restart_to [4];
        int          changed_from [4];
        int          changed_to [4];
        int          changed_first;
        int          first_block;
        int          line_losses;
        logic [31:0] value;
        logic [15:0] generator;
        logic [31:0] idle_before [4];
        logic [31:0] idle_after [4];
        logic        full_length;
        string       options;
        logic        up;

        full_length = $test$plusargs("full_length");
        generator   = test_block(PAYLOAD_GENERATOR, 1);

        power_up();
        register_write(ALARM_ENABLE, 32'(ALARMS_ALL));

        // to t = 3 and 5 from t = 2
        from = '{2, 2, 2, 2};
        to   = '{2, 3, 5, 5};
        change_rates("to_2355", from, to, 4'b0000);

        // every direction through t = 5 at once
        from = to;
        to   = '{5, 5, 4, 2};
        change_rates("to_5542", from, to, 4'b0000);

        refuse_requests(to);

        // Core reset through CONTROL during the countdowns to t = 5. Channel
        // 0 keeps the refusal, channel 3 clears it with its accepted request.
        from     = to;
        to       = '{5, 5, 5, 5};
        requests = '{0, 0, 5, 5};
        note_changes(from, to);
        request_rates(requests);
        wait_countdown(2, 3, 150.0);
        segment = receiver.segments;
        phase("core reset through CONTROL during the countdowns to t = 5");
        register_write_queued(CONTROL, 32'h2);
        register_write_queued(CONTROL, 32'h0);
        frames_finish();
        wait_link("t5_core_reset_recovered", 500.0, up);
        check("t5_core_reset_line_start", receiver.segments == segment + 1,
              $sformatf("line starts %0d before, %0d after", segment, receiver.segments));
        check_rate_status("t5_core_reset_countdown", from, to, 4'b0001, 1'b0, 150.0);
        expect_alarm_bits("t5_core_reset_alarms", 10'd0, 10'd0);
        expect_restarts("t5_core_reset_restarts", 0, 0);
        for (int c = 0; c < 4; c++)
            check_restart_headers("t5_core_reset", segment + 1, c, from[c], to[c]);
        check_rate_status("t5_core_reset_settled", from, to, 4'b0001, 1'b1, 200.0);

        // sustained t = 5
        wait_cells("t5");
        rate_run("t5", 3.0);
        expect_alarm_bits("t5_alarms", 10'd0, 10'd0);

        // Line reference stopped during the countdown from t = 5 to 2 on
        // channel 3. Channel 0 still shows its refusal.
        clear_every_alarm();
        from     = to;
        to       = '{5, 5, 5, 2};
        requests = '{0, 0, 0, 2};
        note_changes(from, to);
        request_rates(requests);
        wait_countdown(3, 3, 150.0);
        restart_segment = receiver.segments + 1;
        line_losses     = line_lock_losses;
        phase("line reference stopped for 10 us during the countdown to t = 2");
        reference_stop = 1'b1;
        fork
            begin
                #10000000;
                reference_stop = 1'b0;
                phase("line reference back");
            end
            begin
                logic [31:0] status;
                register_read(STATUS, status);
                check("t5_outage_status", !status[STATUS_LINE_PLL_LOCK] && status[STATUS_CORE_IN_RESET]
                                          && status[STATUS_LINE_IN_RESET],
                      $sformatf("STATUS %08h", status));
                read_at_core_release("t5_pll_restart_access", channel_address(RATE_STATUS, 3), value);
                check("t5_pll_restart_rate_status_3", value[16:12] == 5'h12 && value[6:0] == 7'h25 && !value[17],
                      $sformatf("RATE_STATUS %08h, expected T 5, PENDING_T 2, CONFIGURED 2, BUSY", value));
            end
        join
        check("t5_line_pll_lock_lost", line_lock_losses == line_losses + 1,
              $sformatf("%0d losses of line PLL lock", line_lock_losses - line_losses));
        wait_link("t5_pll_restart_recovered", 500.0, up);
        check_rate_status("t5_pll_restart_countdown", from, to, 4'b0001, 1'b0, 150.0);
        check("t5_pll_restart_line_start", receiver.segments == restart_segment,
              $sformatf("line starts %0d before, %0d after", restart_segment - 1, receiver.segments));
        expect_alarm_bits("t5_pll_restart_alarms",
                          ALARM_LINE_PLL_UNLOCK | ALARM_CORE_PLL_UNLOCK | ALARM_CORE_RESTART | ALARM_LINE_RESTART,
                          10'd0);
        expect_restarts("t5_pll_restarts", 1, 1);
        check_rate_status("t5_pll_restart_settled", from, to, 4'b0001, 1'b1, 200.0);
        restart_from = from;
        restart_to   = to;

        // The headers of each step below are checked during the next one,
        // once the line has carried them, so that no step waits out the
        // interleaver delay.

        // 5 -> 3, a request for t = 5 at t = 5, 5 -> 4 and 2 -> 5
        segment     = receiver.segments;
        from        = to;
        to          = '{3, 5, 4, 5};
        requests    = '{3, 5, 4, 5};
        read_block(first_block);
        note_changes(from, to);
        request_rates(requests);
        check_rate_status("to_3545_countdown", from, to, 4'b0000, 1'b0, 150.0, 4'b0010);
        for (int c = 0; c < 4; c++)
            check_restart_headers("t5_pll_restart", restart_segment, c, restart_from[c], restart_to[c]);
        check_rate_status("to_3545_settled", from, to, 4'b0000, 1'b1, 250.0, 4'b0010);
        changed_from  = from;
        changed_to    = to;
        changed_first = first_block;

        // 3 -> 5 and 4 -> 5 while channel 1 sends PRBS-23 inverted as test
        // payload at t = 5, with errors injected
        from        = to;
        to          = '{5, 5, 5, 5};
        requests    = '{5, 0, 5, 0};
        read_block(first_block);
        note_changes(from, to);
        phase("payload generator 1 on at t = 5");
        register_write_queued(generator + TEST_CONTROL, test_control(2, 1'b1));
        request_rates(requests);
        check_rate_status("to_5555_countdown", from, to, 4'b0000, 1'b0, 150.0);
        wait_test_status("t5_payload_active", generator, TEST_ACTIVE, TEST_ACTIVE, 150.0);
        for (int i = 0; i < T5_PAYLOAD_ERRORS; i++)
            register_write_queued(generator + TEST_CONTROL, test_control(2, 1'b1) | TEST_INJECT);
        frames_finish();
        $display("COMPARE --expect-payload-errors 1=%0d", T5_PAYLOAD_ERRORS);
        check_changes_headers("to_3545", segment, changed_first, changed_from, changed_to, '{3, 5, 4, 5});
        check_rate_status("to_5555_settled", from, to, 4'b0000, 1'b1, 250.0);
        register_write(generator + TEST_CONTROL, 32'd0);
        wait_test_status("t5_payload_left", generator, TEST_ACTIVE, 32'd0, 80.0);

        // Client clock held at t = 5. Idle rows fill every channel until the
        // link has retrained.
        clear_every_alarm();
        read_channels(IDLE_ROWS, idle_before);
        client_clock_stop(2000.0, "t5_clock_stop", 1'b1);
        read_channels(IDLE_ROWS, idle_after);
        for (int c = 0; c < 4; c++)
            check($sformatf("t5_clock_stop_idle_%0d", c), idle_after[c] - idle_before[c] >= 32'(2 * 255),
                  $sformatf("IDLE_ROWS %0d then %0d", idle_before[c], idle_after[c]));
        // a stop that goes on to a clock loss is a gap as well
        expect_alarm_bits("t5_clock_stop_alarms", 12'(ALARM_CLOCK_LOSS) | ALARM_CLOCK_GAP,
                          12'(ALARM_LANE_LOSS | ALARM_CELL_ERROR));
        clear_every_alarm();
        check_changes_headers("to_5555", segment, first_block, from, to, requests);
        check_payload_headers("t5_payload_headers", segment, 1, 4'b1101, 5);
        wait_cells("t5_after_clock_stop");

        // The release list adds a full-length run at t = 5.
        if (full_length)
            rate_run("t5_long", 24.0);
        expect_alarm_bits("t5_final_alarms", 10'd0, 10'd0);

        options = "--max-t 5";
        foreach (rate_changes[i])
            options = {options, " --expect-straddle ", rate_changes[i]};
        $display("COMPARE %s", options);
        finish_run();
    endtask
