// ============================================================================
// restart_steps.svh
// Restart scenario of the device testbench
// ============================================================================

    localparam logic [15:0] RESTARTS = 16'h001C;

    localparam int STATUS_LINE_PLL_LOCK = 0;
    localparam int STATUS_CORE_PLL_LOCK = 1;
    localparam int STATUS_CORE_IN_RESET = 5;
    localparam int STATUS_LINE_IN_RESET = 6;

    localparam logic [9:0] ALARM_LINE_PLL_UNLOCK = 10'h040;
    localparam logic [9:0] ALARM_CORE_PLL_UNLOCK = 10'h080;
    localparam logic [9:0] ALARM_CORE_RESTART    = 10'h100;
    localparam logic [9:0] ALARM_LINE_RESTART    = 10'h200;
    localparam logic [11:0] ALARMS_ALL           = 12'hFFF;
    localparam logic [11:0] ALARM_CLOCK_GAP      = 12'h400;

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // Every task call is inlined by the simulator build, so the steps queue
    // their frames to one process that calls the host. This keeps the C++
    // small and the build time down.
    typedef struct packed {
        logic [63:0] value;
        logic        expect_fe;
        logic        any_fe;
    } frame_request_t;

    frame_request_t frame_requests [$];
    int             frames_requested = 0;
    int             frames_sent      = 0;
    event           frame_queued;
    event           frame_sent;

    initial forever begin
        frame_request_t request;
        while (frame_requests.size() == 0)
            @(frame_queued);
        request = frame_requests.pop_front();
        host.send(request.value, request.expect_fe, request.any_fe);
        frames_sent++;
        -> frame_sent;
    end

    task automatic frame(input logic [63:0] value, input logic expect_fe = 1'b0, input logic any_fe = 1'b0);
        int ticket;
        frames_requested++;
        ticket = frames_requested;
        frame_requests.push_back('{value, expect_fe, any_fe});
        -> frame_queued;
        while (frames_sent < ticket)
            @(frame_sent);
    endtask

    task automatic frames_finish();
        frame(64'd0);
    endtask

    task automatic register_write_queued(input logic [15:0] address, input logic [31:0] data);
        frame(host.command(1'b0, address, data, 4'hF));
    endtask

    task automatic register_read_queued(input logic [15:0] address, input logic any_fe = 1'b0);
        frame(host.command(1'b1, address, 32'd0, 4'hF), 1'b0, any_fe);
    endtask

    task automatic register_write(input logic [15:0] address, input logic [31:0] data,
                                  input logic expect_fe = 1'b0);
        frame(host.command(1'b0, address, data, 4'hF), expect_fe);
        frames_finish();
    endtask

    task automatic register_read(input logic [15:0] address, output logic [31:0] data,
                                 input logic expect_fe = 1'b0);
        frame(host.command(1'b1, address, 32'd0, 4'hF), expect_fe);
        frames_finish();
        data = host.results.size() > 0 ? host.results.pop_back() : 32'hDEADBEEF;
        host.results.delete();
    endtask

    // ------------------------------------------------------------------------
    // Lock and release probes
    // ------------------------------------------------------------------------

    int line_lock_losses = 0;
    int core_lock_losses = 0;

    always @(negedge dut.line_pll_lock)
        if (reset_n)
            line_lock_losses++;

    always @(negedge dut.core_pll_lock)
        if (reset_n)
            core_lock_losses++;

    // last edges of the management and core clocks, to place an access
    realtime management_edge   = 0.0;
    realtime management_period = 20000.0;
    realtime core_edge         = 0.0;
    realtime core_period       = 1.0e6 / 90.0;

    always @(posedge dut.management_clock) begin
        if (management_edge > 0.0 && $realtime - management_edge < 30000.0)
            management_period = $realtime - management_edge;
        management_edge = $realtime;
    end

    always @(posedge dut.core_clock) begin
        if (core_edge > 0.0 && $realtime - core_edge < 16000.0)
            core_period = $realtime - core_edge;
        core_edge = $realtime;
    end

    // the inputs of the core reset synchronizer
    logic core_reset_source;

    assign core_reset_source = !reset_n || !dut.line_pll_lock || !dut.core_pll_lock || dut.core_restart;

    // The access is judged in the cycle in which the crossing sees its
    // request, against the in-reset flag of that cycle and of the one before.
    logic timed_access       = 1'b0;
    logic timed_access_seen  = 1'b0;
    logic timed_access_first = 1'b0;
    logic core_seen_in_reset = 1'b1;

    always @(negedge dut.management_clock) begin
        if (timed_access && !timed_access_seen && dut.control.core_crossing.request) begin
            timed_access_seen  = 1'b1;
            timed_access_first = !dut.control.core_crossing.domain_in_reset && core_seen_in_reset;
        end
        core_seen_in_reset = dut.control.core_crossing.domain_in_reset;
    end

    function automatic realtime edge_after(input realtime last, input realtime period, input realtime after,
                                           input int count);
        realtime first;
        first = last + period * real'(longint'($floor((after - last) / period)) + 1);
        return first + period * real'(count - 1);
    endfunction

    // A read frame is shifted early and its select held low. When the last
    // input of the core reset synchronizer falls, the release is three core
    // edges away and reaches the management side two management edges later.
    // The select then rises so that the pin synchronizer, the frame end and
    // the bus request put the access into that first management cycle.
    task automatic read_at_core_release(input string name, input logic [15:0] address,
                                        output logic [31:0] value);
        host.results.delete();
        host.hold_select   = 1'b1;
        timed_access       = 1'b1;
        timed_access_seen  = 1'b0;
        timed_access_first = 1'b0;
        fork
            frame(host.command(1'b1, address, 32'd0, 4'hF), 1'b0, 1'b0);
            begin
                realtime released;
                realtime seen;
                realtime select_rise;
                if (!core_reset_source)
                    @(posedge core_reset_source);
                @(negedge core_reset_source);
                released    = edge_after(core_edge, core_period, $realtime, 3);
                seen        = edge_after(management_edge, management_period, released, 2);
                select_rise = seen - 2.5 * management_period;
                if (select_rise > $realtime)
                    #(select_rise - $realtime);
                host.hold_select = 1'b0;
            end
        join
        frames_finish();
        timed_access = 1'b0;
        value = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check({name, "_first_cycle"}, timed_access_seen && timed_access_first,
              $sformatf("access %0s the first management cycle out of reset",
                        !timed_access_seen ? "not seen in" : timed_access_first ? "in" : "outside"));
        check({name, "_no_fe"}, !host.last_fe, $sformatf("reply FE %0d, data %08h", host.last_fe, value));
    endtask

    // ------------------------------------------------------------------------
    // Alarms and rates
    // ------------------------------------------------------------------------

    task automatic clear_every_alarm();
        register_write(ALARMS, 32'(ALARMS_ALL));
        #200000;
        alarm_seen_low = 1'b0;
    endtask

    task automatic expect_alarm_bits(input string name, input logic [11:0] required, input logic [11:0] allowed);
        logic [31:0] value;
        register_read(ALARMS, value);
        check(name, (value[11:0] & required) == required && (value[11:0] & ~(required | allowed)) == 12'd0
                    && value[31:12] == '0,
              $sformatf("ALARMS %03h, required %03h, allowed %03h, alarm_n went low %0d", value[11:0],
                        required, allowed, alarm_seen_low));
        if (required != 12'd0)
            check({name, "_pin"}, alarm_seen_low, "");
    endtask

    task automatic expect_restarts(input string name, input int core, input int line);
        logic [31:0] value;
        register_read(RESTARTS, value);
        check(name, value == {16'(line), 16'(core)},
              $sformatf("RESTARTS %08h, expected core %0d line %0d", value, core, line));
    endtask

    // T_NEXT and REQUEST on the channels whose t is not 0
    task automatic request_rates(input int t [4]);
        for (int c = 0; c < 4; c++)
            if (t[c] != 0)
                register_write_queued(channel_address(T_NEXT, c), 32'(t[c]));
        for (int c = 0; c < 4; c++)
            if (t[c] != 0) begin
                register_write_queued(channel_address(RATE_CONTROL, c), 32'd1);
                receiver.note_event($sformatf("rate_request %0d %0d", c, t[c]));
            end
        frames_finish();
        phase($sformatf("rate requests t = %0d %0d %0d %0d (0 none)", t[0], t[1], t[2], t[3]));
    endtask

    // every channel at its t with no change under way
    task automatic wait_channel_rates(input string name, input int t [4], input real limit_us);
        logic [31:0] status [4];
        logic        done;
        realtime     limit;
        limit = $realtime + limit_us * 1.0e6;
        done  = 1'b0;
        while (!done && $realtime < limit) begin
            read_channels(RATE_STATUS, status);
            done = 1'b1;
            for (int c = 0; c < 4; c++)
                if (status[c] != rate_status_value(t[c], t[c], 0, t[c], 1'b0))
                    done = 1'b0;
            if (!done)
                #5000000;
        end
        check(name, done, $sformatf("RATE_STATUS %08h %08h %08h %08h", status[0], status[1], status[2], status[3]));
    endtask

    function automatic logic [31:0] rate_status_value(input int t, input int pending_t, input int countdown,
                                                      input int configured, input logic busy);
        return {15'b0, busy, 1'b0, 3'(configured), 1'b0, 3'(countdown), 1'b0, 3'(pending_t), 1'b0, 3'(t)};
    endfunction

    // Polls one or two channels until the last header of each shows a
    // countdown of at least 2, so that a restart issued within the next
    // 27 us still finds every change in progress.
    task automatic wait_countdown(input int first, input int second, input real limit_us);
        logic [31:0] value [2];
        logic        running;
        realtime     limit;
        limit   = $realtime + limit_us * 1.0e6;
        running = 1'b0;
        while (!running && $realtime < limit) begin
            host.results.delete();
            register_read_queued(channel_address(RATE_STATUS, first));
            register_read_queued(channel_address(RATE_STATUS, second));
            frames_finish();
            for (int i = 0; i < 2; i++)
                value[i] = host.results.size() > 0 ? host.results.pop_front() : 32'd0;
            running = value[0][10:8] >= 3'd2 && value[1][10:8] >= 3'd2;
        end
        check($sformatf("countdown_running_%0d_%0d", first, second), running,
              $sformatf("RATE_STATUS %08h %08h", value[0], value[1]));
    endtask

    // ------------------------------------------------------------------------
    // Headers after a line start
    // ------------------------------------------------------------------------

    // Blocks 0 to 5 of a channel in line start SEGMENT. A change in progress
    // is announced from block 0 with countdown 4 and takes effect at block 4.
    task automatic check_restart_headers(input string name, input int segment, input int c, input int t,
                                         input int pending_t);
        realtime limit;
        int      wrong;
        string   seen;
        limit = $realtime + 400.0e6;
        while (receiver.find_header(segment, c, 5) < 0 && $realtime < limit)
            #5000000;
        wrong = 0;
        seen  = "";
        for (int k = 0; k <= 5; k++) begin
            int i;
            int expected_t;
            int expected_countdown;
            i                  = receiver.find_header(segment, c, k);
            expected_countdown = pending_t == t ? 0 : (k < 4 ? 4 - k : 0);
            expected_t         = pending_t == t || k < 4 ? t : pending_t;
            if (i < 0) begin
                wrong++;
                seen = {seen, " -"};
                continue;
            end
            seen = {seen, $sformatf(" %0d/%0d/%0d", receiver.headers[i].t, receiver.headers[i].pending_t,
                                    receiver.headers[i].countdown)};
            if (!receiver.headers[i].good || int'(receiver.headers[i].t) != expected_t
                || int'(receiver.headers[i].pending_t) != pending_t
                || int'(receiver.headers[i].countdown) != expected_countdown)
                wrong++;
        end
        check($sformatf("%s_headers_%0d", name, c), wrong == 0,
              $sformatf("line start %0d blocks 0-5 t/pending/countdown%s, expected t %0d pending %0d", segment,
                        seen, t, pending_t));
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic restart_scenario();
        int          rates [4];
        int          segment;
        int          line_losses;
        int          core_losses;
        logic [31:0] value;
        logic [31:0] rate_status [4];
        logic        up;

        power_up();
        register_read(ALARMS, value);
        check("start_no_restart_alarms", value[9:6] == 4'd0, $sformatf("ALARMS %03h", value[9:0]));
        expect_restarts("start_restarts", 0, 0);
        register_write(ALARM_ENABLE, 32'(ALARMS_ALL));

        // mixed rates
        rates = '{0, 3, 4, 4};
        request_rates(rates);
        rates = '{2, 3, 4, 4};
        wait_channel_rates("mixed_rates", rates, 300.0);
        traffic("mixed", 2.0);

        // Line reference stopped during a countdown on channel 3
        rates = '{0, 0, 0, 3};
        request_rates(rates);
        wait_countdown(3, 3, 150.0);
        clear_every_alarm();
        segment     = receiver.segments;
        line_losses = line_lock_losses;
        core_losses = core_lock_losses;
        phase("line reference stopped for 10 us");
        reference_stop = 1'b1;
        fork
            begin
                #10000000;
                reference_stop = 1'b0;
                phase("line reference back");
            end
            begin
                logic [31:0] status;
                host.results.delete();
                register_read_queued(STATUS);
                frame(host.command(1'b0, channel_address(T_NEXT, 2), 32'd2, 4'hF), 1'b1, 1'b0);
                status = host.results.size() > 0 ? host.results.pop_front() : 32'd0;
                check("outage_status", !status[STATUS_LINE_PLL_LOCK] && status[STATUS_CORE_IN_RESET]
                                       && status[STATUS_LINE_IN_RESET],
                      $sformatf("STATUS %08h", status));
                read_at_core_release("pll_restart_access", channel_address(RATE_STATUS, 3), value);
                check("pll_restart_rate_status_3", value[16:12] == 5'h13 && value[6:0] == 7'h34 && !value[17],
                      $sformatf("RATE_STATUS %08h, expected T 4, PENDING_T 3, CONFIGURED 3, BUSY", value));
            end
        join
        check("line_pll_lock_lost", line_lock_losses == line_losses + 1,
              $sformatf("%0d losses of line PLL lock", line_lock_losses - line_losses));
        register_read(channel_address(T_NEXT, 2), value);
        check("fe_write_no_change", value == 32'd4, $sformatf("T_NEXT 2 %08h after a write that had FE", value));

        wait_link("pll_restart_recovered", 500.0, up);
        check("pll_restart_line_start", receiver.segments == segment + 1,
              $sformatf("line starts %0d before, %0d after", segment, receiver.segments));
        expect_alarm_bits("pll_restart_alarms",
                          ALARM_LINE_PLL_UNLOCK | ALARM_CORE_RESTART | ALARM_LINE_RESTART
                          | (core_lock_losses != core_losses ? ALARM_CORE_PLL_UNLOCK : 10'd0), 10'd0);
        expect_restarts("pll_restarts", 1, 1);
        check_restart_headers("pll_restart", segment + 1, 0, 2, 2);
        check_restart_headers("pll_restart", segment + 1, 1, 3, 3);
        check_restart_headers("pll_restart", segment + 1, 2, 4, 4);
        check_restart_headers("pll_restart", segment + 1, 3, 4, 3);
        rates = '{2, 3, 4, 3};
        wait_channel_rates("pll_restart_rates", rates, 200.0);
        wait_cells("after_pll_restart");
        traffic("after_pll_restart", 1.0);

        // Core reset through CONTROL during countdowns on channels 0 and 2
        clear_every_alarm();
        expect_alarm_bits("before_core_reset_alarms", 10'd0, 10'd0);
        rates = '{4, 0, 2, 0};
        request_rates(rates);
        wait_countdown(0, 2, 150.0);
        segment = receiver.segments;
        phase("core reset through CONTROL");
        register_write_queued(CONTROL, 32'h2);
        register_write_queued(CONTROL, 32'h0);
        read_at_core_release("core_reset_access", channel_address(RATE_STATUS, 0), value);
        check("core_reset_rate_status_0", value[16:12] == 5'h14 && value[6:0] == 7'h42 && !value[17],
              $sformatf("RATE_STATUS %08h, expected T 2, PENDING_T 4, CONFIGURED 4, BUSY", value));
        wait_link("core_reset_recovered", 500.0, up);
        check("core_reset_line_start", receiver.segments == segment + 1,
              $sformatf("line starts %0d before, %0d after", segment, receiver.segments));
        read_channels(RATE_STATUS, rate_status);
        check("core_reset_rate_status_2", rate_status[2][16:12] == 5'h12 && rate_status[2][6:0] == 7'h24,
              $sformatf("RATE_STATUS %08h, expected T 4, PENDING_T 2, CONFIGURED 2, BUSY", rate_status[2]));
        check("core_reset_rate_status_1", rate_status[1] == rate_status_value(3, 3, 0, 3, 1'b0),
              $sformatf("RATE_STATUS %08h", rate_status[1]));
        expect_alarm_bits("core_reset_alarms", 10'd0, 10'd0);
        expect_restarts("core_reset_restarts", 1, 1);
        check_restart_headers("core_reset", segment + 1, 0, 2, 4);
        check_restart_headers("core_reset", segment + 1, 1, 3, 3);
        check_restart_headers("core_reset", segment + 1, 2, 4, 2);
        check_restart_headers("core_reset", segment + 1, 3, 3, 3);
        rates = '{4, 3, 2, 3};
        wait_channel_rates("core_reset_rates", rates, 200.0);
        wait_cells("after_core_reset");
        traffic("after_core_reset", 1.0);
        expect_alarm_bits("final_alarms", 10'd0, 10'd0);
        finish_run();
    endtask
