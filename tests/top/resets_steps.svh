// ============================================================================
// resets_steps.svh
// Single-domain reset scenario of the device testbench
// ============================================================================

    localparam logic [15:0] VERSION     = 16'h0004;
    localparam logic [15:0] CLIENT_GAPS = 16'h0020;
    localparam logic [15:0] LINE_STATUS = 16'h0300;

    localparam logic [31:0] VERSION_VALUE          = 32'h0002_0600;
    localparam int          STATUS_CLIENT_IN_RESET = 4;

    localparam logic [11:0] ALARM_LOSS_OF_CLIENT   = 12'h007;
    localparam logic [11:0] ALARM_CLIENT_CLOCK_GAP = 12'h400;
    localparam logic [11:0] ALARM_MANAGEMENT_PLL   = 12'h800;
    localparam logic [11:0] ALARMS_EVERY           = 12'hFFF;

    localparam int CLIENT_DOMAIN = 0;
    localparam int CORE_DOMAIN   = 1;
    localparam int LINE_DOMAIN   = 2;

    // the rates every channel runs at through both scenarios
    localparam int MIXED_RATES [4] = '{2, 3, 4, 5};

    // ------------------------------------------------------------------------
    // Reset and lock probes
    // ------------------------------------------------------------------------

    int management_resets    = 0;
    int client_resets        = 0;
    int client_releases      = 0;
    int core_resets          = 0;
    int line_resets          = 0;
    int management_pll_drops = 0;

    always @(posedge dut.management_reset) management_resets++;
    always @(posedge dut.core_reset)       core_resets++;
    always @(posedge dut.line_reset)       line_resets++;

    always @(negedge dut.management_pll_lock)
        if (reset_n)
            management_pll_drops++;

    // client reset edges
    realtime client_reset_rose_at = 0.0;
    realtime client_released_at   = 0.0;

    always @(posedge dut.client_reset) begin
        client_resets++;
        client_reset_rose_at = $realtime;
    end

    always @(negedge dut.client_reset) begin
        client_releases++;
        client_released_at = $realtime;
    end

    // The settling counter steps on every client edge once the clock is
    // back, so the edge at which it reaches CLIENT_SETTLE - SETTLE_LEAD times
    // the release SETTLE_LEAD + 1 edges ahead. The period is taken over the
    // SETTLE_SPAN edges before it.
    localparam int CLIENT_SETTLE = 1024;
    localparam int SETTLE_LEAD   = 64;
    localparam int SETTLE_SPAN   = 32;

    realtime settle_span_start  = 0.0;
    realtime settle_lead_at     = 0.0;
    realtime client_word_period = 0.0;

    always @(dut.resets.settle_count) begin
        if (dut.client_reset && int'(dut.resets.settle_count) == CLIENT_SETTLE - SETTLE_LEAD - SETTLE_SPAN)
            settle_span_start = $realtime;
        if (dut.client_reset && int'(dut.resets.settle_count) == CLIENT_SETTLE - SETTLE_LEAD
            && settle_span_start > settle_lead_at) begin
            client_word_period = ($realtime - settle_span_start) / SETTLE_SPAN;
            settle_lead_at     = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing probes
    // ------------------------------------------------------------------------

    logic [2:0] crossing_request;
    logic [2:0] crossing_in_reset;

    assign crossing_request  = {dut.control.line_crossing.request, dut.control.core_crossing.request,
                                dut.control.client_crossing.request};
    assign crossing_in_reset = {dut.control.line_crossing.domain_in_reset,
                                dut.control.core_crossing.domain_in_reset,
                                dut.control.client_crossing.domain_in_reset};

    // Each crossing takes a request at the management edge after the one
    // that raised it. The access counts as first when the edge that raised it
    // was also the first to show the domain out of reset.
    int         watched        = -1;
    logic       watched_seen   = 1'b0;
    logic       watched_first  = 1'b0;
    logic       watched_early  = 1'b0;
    realtime    watched_taken  = 0.0;
    logic [2:0] in_reset_last  = '1;
    realtime    released_at [3] = '{0.0, 0.0, 0.0};

    always @(negedge dut.management_clock) begin
        for (int d = 0; d < 3; d++)
            if (in_reset_last[d] && !crossing_in_reset[d])
                released_at[d] = management_edge;
        if (watched >= 0 && !watched_seen && crossing_request[watched]) begin
            watched_seen  = 1'b1;
            watched_first = !crossing_in_reset[watched] && in_reset_last[watched];
            watched_early = crossing_in_reset[watched];
            watched_taken = management_edge + management_period;
        end
        in_reset_last = crossing_in_reset;
    end

    function automatic void watch(input int domain);
        watched       = domain;
        watched_seen  = 1'b0;
        watched_first = 1'b0;
        watched_early = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Placing an access
    // ------------------------------------------------------------------------

    // The oscillator, the line reference and every PLL output repeat their
    // phases every 200 ns, so steps started at the same point of that cycle
    // meet every clock but the client's at the same phase. The point is 5 ns
    // after an oscillator rising edge, clear of the management edges.
    localparam realtime CYCLE_OF_CLOCKS = 200_000.0;
    localparam realtime CYCLE_POINT     = 25_000.0;

    function automatic realtime aligned_time(input realtime after);
        return CYCLE_POINT + CYCLE_OF_CLOCKS * $ceil((after - CYCLE_POINT) / CYCLE_OF_CLOCKS);
    endfunction

    // A frame is shifted in 6.65 us after its select falls.
    localparam realtime FRAME_SHIFT = 6_800_000.0;

    // from select rising to the edge at which the crossing takes the request
    realtime access_latency [3] = '{0.0, 0.0, 0.0};

    // from the aligned release step to the edge that shows the domain out of reset
    realtime release_delay [3] = '{0.0, 0.0, 0.0};

    task automatic measure_latency(input string name, input int domain, input logic [15:0] address);
        realtime rise;
        host.hold_select = 1'b1;
        watch(domain);
        fork
            frame(host.command(1'b1, address, 32'd0, 4'hF));
            begin
                @(negedge spi_select_n);
                #(FRAME_SHIFT);
                rise = aligned_time($realtime);
                #(rise - $realtime);
                host.hold_select = 1'b0;
            end
        join
        frames_finish();
        watched = -1;
        access_latency[domain] = watched_taken - rise;
        check({name, "_access_latency"}, watched_seen && !host.last_fe,
              $sformatf("request taken %0.1f ns after the select rose", access_latency[domain] / 1000.0));
    endtask

    // Releases a CONTROL reset with the select of the clearing write rising
    // at an aligned time. With the release measured on an earlier reset of
    // the domain, a read of ADDRESS is shifted during the reset and its
    // select raised so that the crossing takes it at the edge after the one
    // that first shows the domain out of reset.
    task automatic control_release(input string name, input int domain, input logic predict,
                                   input logic [15:0] address, output logic [31:0] value);
        realtime anchor;
        logic    late;
        late             = 1'b0;
        value            = 32'hDEADBEEF;
        host.hold_select = 1'b1;
        if (predict)
            watch(domain);
        host.results.delete();
        fork
            begin
                register_write_queued(CONTROL, 32'd0);
                if (predict)
                    frame(host.command(1'b1, address, 32'd0, 4'hF));
                frames_finish();
            end
            begin
                @(negedge spi_select_n);
                #(FRAME_SHIFT);
                anchor = aligned_time($realtime);
                #(anchor - $realtime);
                host.hold_select = 1'b0;
                if (predict) begin
                    realtime rise;
                    @(posedge spi_select_n);
                    host.hold_select = 1'b1;
                    rise = anchor + release_delay[domain] + management_period - access_latency[domain];
                    @(negedge spi_select_n);
                    #(FRAME_SHIFT);
                    if (rise < $realtime)
                        late = 1'b1;
                    else
                        #(rise - $realtime);
                    host.hold_select = 1'b0;
                end
            end
        join
        host.hold_select = 1'b0;
        if (predict) begin
            watched = -1;
            value   = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
            check({name, "_first_cycle"}, !late && watched_seen && watched_first,
                  $sformatf("access %0s", late ? "not ready, the release comes within one frame of the clear"
                                        : !watched_seen ? "not seen"
                                        : watched_first ? "in the first management cycle out of reset"
                                        : "outside the first management cycle out of reset"));
            check({name, "_first_cycle_no_fe"}, !host.last_fe,
                  $sformatf("reply FE %0d, data %08h", host.last_fe, value));
        end else begin
            realtime limit;
            limit = $realtime + 100.0e6;
            while (crossing_in_reset[domain] && $realtime < limit)
                #100000;
            #100000;
            release_delay[domain] = released_at[domain] - anchor;
            check({name, "_release_measured"}, !crossing_in_reset[domain] && released_at[domain] > anchor,
                  $sformatf("domain seen out of reset %0.1f ns after the clearing write",
                            release_delay[domain] / 1000.0));
        end
    endtask

    // ------------------------------------------------------------------------
    // Common checks
    // ------------------------------------------------------------------------

    task automatic clear_alarm_bits();
        register_write(ALARMS, 32'(ALARMS_EVERY));
        #200000;
        alarm_seen_low = 1'b0;
    endtask

    task automatic expect_alarm_set(input string name, input logic [11:0] required, input logic [11:0] allowed);
        logic [31:0] value;
        register_read(ALARMS, value);
        check(name, (value[11:0] & required) == required && (value[11:0] & ~(required | allowed)) == 12'd0
                    && value[31:12] == '0,
              $sformatf("ALARMS %03h, required %03h, allowed %03h", value[11:0], required, allowed));
    endtask

    task automatic read_all_channels(input logic [15:0] base, output logic [31:0] value [4]);
        host.results.delete();
        for (int c = 0; c < 4; c++)
            register_read_queued(channel_address(base, c));
        frames_finish();
        for (int c = 0; c < 4; c++)
            value[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
    endtask

    // rate state and T_NEXT of every channel, for the checks that a reset keeps them
    typedef struct {
        logic [31:0] rate [4];
        logic [31:0] t_next [4];
        logic [31:0] epoch [4];
        logic [31:0] flushes [4];
        int          segments;
        longint      clock_stops;
        int          headers;
        int          trainings [4];
        int          credit_retrains;
        int          management_resets;
        int          client_resets;
        int          client_releases;
        int          core_resets;
        int          line_resets;
    } snapshot_t;

    task automatic take_snapshot(output snapshot_t s, input logic flushes = 1'b0);
        if (flushes) begin
            host.results.delete();
            for (int c = 0; c < 4; c++)
                register_read_queued(channel_address(EPOCH, c));
            for (int c = 0; c < 4; c++)
                register_read_queued(channel_address(FLUSH_COUNT, c));
            frames_finish();
            for (int c = 0; c < 4; c++)
                s.epoch[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
            for (int c = 0; c < 4; c++)
                s.flushes[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        end
        for (int c = 0; c < 4; c++) begin
            s.rate[c]   = rate_status_value(MIXED_RATES[c], MIXED_RATES[c], 0, MIXED_RATES[c], 1'b0);
            s.t_next[c] = 32'(MIXED_RATES[c]);
        end
        s.segments          = receiver.segments;
        s.clock_stops       = receiver.clock_stops;
        s.headers           = receiver.headers.size();
        for (int c = 0; c < 4; c++)
            s.trainings[c] = mapper.trainings[c];
        s.credit_retrains   = mapper.credit_retrains;
        s.management_resets = management_resets;
        s.client_resets     = client_resets;
        s.client_releases   = client_releases;
        s.core_resets       = core_resets;
        s.line_resets       = line_resets;
    endtask

    // four registers of every channel in one run of frames
    task automatic read_two_sets(input logic [15:0] first, input logic [15:0] second, output logic [31:0] one [4],
                                 output logic [31:0] other [4]);
        host.results.delete();
        for (int c = 0; c < 4; c++)
            register_read_queued(channel_address(first, c));
        for (int c = 0; c < 4; c++)
            register_read_queued(channel_address(second, c));
        frames_finish();
        for (int c = 0; c < 4; c++)
            one[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        for (int c = 0; c < 4; c++)
            other[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
    endtask

    task automatic expect_rates_kept(input string name, input snapshot_t earlier);
        logic [31:0] rate [4];
        logic [31:0] t_next [4];
        read_two_sets(RATE_STATUS, T_NEXT, rate, t_next);
        for (int c = 0; c < 4; c++)
            check($sformatf("%s_rate_kept_%0d", name, c), rate[c] == earlier.rate[c] && t_next[c] == earlier.t_next[c],
                  $sformatf("RATE_STATUS %08h then %08h, T_NEXT %0d then %0d", earlier.rate[c], rate[c],
                            earlier.t_next[c], t_next[c]));
    endtask

    task automatic expect_flushed(input string name, input snapshot_t earlier, input logic by_count);
        logic [31:0] epoch [4];
        logic [31:0] flushes [4];
        read_two_sets(EPOCH, FLUSH_COUNT, epoch, flushes);
        for (int c = 0; c < 4; c++)
            check($sformatf("%s_flushed_%0d", name, c),
                  epoch[c][7:0] != earlier.epoch[c][7:0] && (!by_count || flushes[c][15:0] != earlier.flushes[c][15:0]),
                  $sformatf("EPOCH %0d then %0d, FLUSH_COUNT %0d then %0d", earlier.epoch[c][7:0], epoch[c][7:0],
                            earlier.flushes[c][15:0], flushes[c][15:0]));
    endtask

    task automatic expect_line_kept(input string name, input snapshot_t earlier);
        logic [31:0] status;
        register_read(LINE_STATUS, status);
        check({name, "_no_line_restart"}, receiver.segments == earlier.segments
                                          && receiver.clock_stops == earlier.clock_stops
                                          && line_resets == earlier.line_resets && core_resets == earlier.core_resets
                                          && status[1:0] == 2'd2,
              $sformatf("line starts %0d then %0d, clock stops %0d then %0d, line resets %0d, core resets %0d, LINE_STATUS %08h",
                        earlier.segments, receiver.segments, earlier.clock_stops, receiver.clock_stops,
                        line_resets - earlier.line_resets, core_resets - earlier.core_resets, status));
    endtask

    // Every header of the running line start since the snapshot shows the
    // channel's own t with no change under way.
    task automatic expect_headers_steady(input string name, input snapshot_t earlier);
        int    seen [4];
        int    wrong;
        string first_wrong;
        wrong       = 0;
        first_wrong = "";
        seen        = '{0, 0, 0, 0};
        for (int i = earlier.headers; i < receiver.headers.size(); i++) begin
            int c;
            if (receiver.headers[i].segment != receiver.segments)
                continue;
            c = receiver.headers[i].channel;
            seen[c]++;
            if (!receiver.headers[i].good || int'(receiver.headers[i].t) != MIXED_RATES[c]
                || int'(receiver.headers[i].pending_t) != MIXED_RATES[c] || receiver.headers[i].countdown != 3'd0) begin
                if (wrong == 0)
                    first_wrong = $sformatf(", first channel %0d block %0d t/pending/countdown %0d/%0d/%0d", c,
                                            receiver.headers[i].block, receiver.headers[i].t,
                                            receiver.headers[i].pending_t, receiver.headers[i].countdown);
                wrong++;
            end
        end
        check({name, "_headers_keep_t"}, wrong == 0 && seen[0] > 0 && seen[1] > 0 && seen[2] > 0 && seen[3] > 0,
              $sformatf("headers %0d %0d %0d %0d, %0d wrong%s", seen[0], seen[1], seen[2], seen[3], wrong, first_wrong));
    endtask

    function automatic logic reply_echoes(input logic [63:0] reply, input logic [63:0] request, input logic [31:0] data);
        return reply[63] && reply[62:55] == request[62:55] && reply[54:53] == 2'b00 && reply[52:33] == request[52:33]
               && reply[32:1] == data && reply[0] == ^reply[62:1];
    endfunction

    // ------------------------------------------------------------------------
    // Management reset
    // ------------------------------------------------------------------------

    // The management PLL model loses lock while its reference keeps running,
    // so the oscillator domain goes on as in the device.
    task automatic management_unlock(input real microseconds);
        force dut.clocks.management_pll.reference_lost = 1'b1;
        #(microseconds * 1.0e6);
        release dut.clocks.management_pll.reference_lost;
    endtask

    task automatic management_reset_step(input string name, input logic client_held);
        snapshot_t   earlier;
        logic [63:0] ignored;
        logic [63:0] first;
        logic [63:0] reply [3];
        logic [31:0] value;
        int          drops;

        register_write(SCRATCH, 32'h5EED_0001);
        if (client_held) begin
            register_write(CONTROL, 32'h1);
            #5000000;
        end
        clear_alarm_bits();
        take_snapshot(earlier);
        drops   = management_pll_drops;
        ignored = host.command(1'b0, channel_address(T_NEXT, 0), 32'(earlier.t_next[0] == 32'd5 ? 3 : 5), 4'hF);
        first   = host.command(1'b1, channel_address(RATE_STATUS, 3), 32'd0, 4'hF);
        phase($sformatf("management PLL loses lock%0s", client_held ? ", client reset held" : ""));

        // The frames go straight to the host, whose queue is idle. The frame
        // sent during the reset writes T_NEXT and must leave no trace.
        fork
            management_unlock(7.5);
            begin
                #500000;
                host.shift(ignored, reply[0]);

                // The select falls just after the management reset does, so
                // the first sample that the pin synchronizer takes out of
                // reset is also the first to see the frame. That is the
                // first cycle for a frame. Its access is made at its end,
                // 6.6 us later, and its reply comes back in the next frame.
                @(negedge dut.management_reset);
                host.shift(first, reply[1]);
                host.shift(64'd0, reply[2]);
            end
        join
        host.outstanding_valid = 1'b0;

        check({name, "_pll_unlocked"}, management_pll_drops == drops + 1 && management_resets == earlier.management_resets + 1,
              $sformatf("%0d losses of lock, %0d management resets", management_pll_drops - drops,
                        management_resets - earlier.management_resets));
        check({name, "_frame_ignored"}, reply[1] == 64'd0, $sformatf("first reply after the reset %016h", reply[1]));
        check({name, "_first_frame"}, reply_echoes(reply[2], first, earlier.rate[3]),
              $sformatf("reply %016h, expected the echo of %016h with RATE_STATUS %08h", reply[2], first,
                        earlier.rate[3]));
        register_write(ALARM_ENABLE, 32'(ALARMS_EVERY));

        // nothing outside the management domain moved
        expect_line_kept(name, earlier);
        expect_rates_kept(name, earlier);
        expect_headers_steady(name, earlier);
        check({name, "_other_domains_kept"}, client_resets == earlier.client_resets
                                             && client_releases == earlier.client_releases,
              $sformatf("client resets %0d, releases %0d", client_resets - earlier.client_resets,
                        client_releases - earlier.client_releases));
        register_read(SCRATCH, value);
        check({name, "_global_page_reset"}, value == 32'd0, $sformatf("SCRATCH %08h", value));
        register_read(RESTARTS, value);
        check({name, "_no_restart_counted"}, value == 32'd0, $sformatf("RESTARTS %08h", value));
        expect_alarm_set({name, "_alarms"}, ALARM_MANAGEMENT_PLL, 12'd0);

        if (client_held) begin
            register_read(CONTROL, value);
            check({name, "_control_kept"}, value == 32'h1, $sformatf("CONTROL %08h", value));
            register_read(STATUS, value);
            check({name, "_client_still_in_reset"}, value[STATUS_CLIENT_IN_RESET] && dut.client_reset,
                  $sformatf("STATUS %08h", value));
            register_write(CONTROL, 32'd0);
        end else begin
            for (int c = 0; c < 4; c++)
                check($sformatf("%s_cells_flow_through_%0d", name, c), mapper.trainings[c] == earlier.trainings[c],
                      $sformatf("%0d trainings", mapper.trainings[c] - earlier.trainings[c]));
        end
        clear_alarm_bits();
    endtask

    // ------------------------------------------------------------------------
    // Client reset
    // ------------------------------------------------------------------------

    localparam logic [31:0] CLIENT_TEST_CONTROL = 32'h0000_0003;
    localparam logic [31:0] LINE_TEST_CONTROL   = 32'h0000_0002;

    task automatic client_reset_step();
        snapshot_t   earlier;
        logic [31:0] value;
        logic        up;

        clear_alarm_bits();
        take_snapshot(earlier, 1'b1);
        phase("client reset through CONTROL");
        register_write(CONTROL, 32'h1);
        #2000000;
        register_read(CHANNEL_STATUS, value, 1'b1);
        register_write(test_block(LANE_CHECKER, 0) + TEST_CONTROL, 32'h0000_0006, 1'b1);

        // T_cs after the clear is shorter than a frame and the select gap,
        // so the first access a host can make comes about 1.3 us later.
        register_write(CONTROL, 32'd0);
        register_read(test_block(LANE_CHECKER, 0) + TEST_CONTROL, value);
        check("client_reset_next_access", !host.last_fe && value == CLIENT_TEST_CONTROL,
              $sformatf("lane checker CONTROL %08h, FE %0d", value, host.last_fe));

        wait_link("client_reset_recovered", 500.0, up);
        for (int c = 0; c < 4; c++)
            check($sformatf("client_reset_lanes_retrained_%0d", c), mapper.trainings[c] > earlier.trainings[c],
                  $sformatf("%0d trainings", mapper.trainings[c] - earlier.trainings[c]));
        check("client_reset_credit_lane_trained", mapper.credit_retrains > earlier.credit_retrains,
              $sformatf("%0d credit lane retrains", mapper.credit_retrains - earlier.credit_retrains));
        check("client_reset_alone", client_resets == earlier.client_resets + 1
                                    && management_resets == earlier.management_resets,
              $sformatf("client resets %0d, management resets %0d", client_resets - earlier.client_resets,
                        management_resets - earlier.management_resets));
        expect_flushed("client_reset", earlier, 1'b1);
        expect_line_kept("client_reset", earlier);
        expect_rates_kept("client_reset", earlier);
        expect_headers_steady("client_reset", earlier);
        expect_alarm_set("client_reset_alarms", 12'd0, ALARM_LOSS_OF_CLIENT);
        clear_alarm_bits();
    endtask

    // A stop of 3 us is a clock loss, so the client domain is reset and
    // released T_cs after the clock returns. The stop is placed mid-traffic
    // and the release is measured against the return and the client edge.
    task automatic client_loss_measure(input string name);
        realtime anchor;
        realtime stop_at;
        realtime limit;
        realtime lag;
        real     cycles;
        int      resets;
        logic    up;

        phase("client clock stopped for 3 us");
        resets     = client_resets;
        stop_at    = $realtime;
        clock_hold = 1'b1;
        anchor     = aligned_time($realtime + 3.0e6);
        #(anchor - $realtime);
        clock_hold = 1'b0;

        limit = $realtime + 100.0e6;
        #1000000;
        while (crossing_in_reset[CLIENT_DOMAIN] && $realtime < limit)
            #100000;

        // The release is stamped on the falling management edge after the
        // rising one that shows it, and the poll can wake between the two.
        #(management_period);

        lag    = released_at[CLIENT_DOMAIN] - client_released_at;
        cycles = client_word_period > 0.0 ? (client_released_at - anchor) / client_word_period : 0.0;
        check({name, "_clock_loss_reset"}, client_resets == resets + 1 && client_reset_rose_at > stop_at
                                           && client_reset_rose_at < anchor,
              $sformatf("%0d client resets, asserted %0.1f ns into the stop", client_resets - resets,
                        (client_reset_rose_at - stop_at) / 1000.0));
        check({name, "_release_after_t_cs"}, client_released_at > anchor && cycles >= real'(CLIENT_SETTLE)
                                             && cycles <= real'(CLIENT_SETTLE + 16),
              $sformatf("client domain out of reset %0.1f client cycles of %0.3f ns after the clock returned",
                        cycles, client_word_period / 1000.0));
        check({name, "_release_measured"}, !crossing_in_reset[CLIENT_DOMAIN] && released_at[CLIENT_DOMAIN] > anchor
                                           && lag > management_period && lag <= 2.0 * management_period,
              $sformatf("client seen out of reset %0.1f ns after the clock returned, %0.1f ns after the client domain",
                        (released_at[CLIENT_DOMAIN] - anchor) / 1000.0, lag / 1000.0));
        wait_link({name, "_recovered"}, 500.0, up);
        clear_alarm_bits();
    endtask

    // A read of the lane checker is shifted during the clock-loss reset and
    // its select held low. The select is raised from the release that the
    // settling counter foretells, so that the request comes up at the
    // management edge at which the crossing's flag falls, the second after
    // the client release. A try that misses that edge is repeated after the
    // link is back.
    localparam int RELEASE_TRIES = 3;

    task automatic client_release_access(input string name);
        logic [63:0] read;
        logic [31:0] value;
        logic        fe;
        logic        first;
        logic        up;
        int          tries;
        int          edges;
        realtime     predicted;
        string       outcome;

        read    = host.command(1'b1, test_block(LANE_CHECKER, 0) + TEST_CONTROL, 32'd0, 4'hF);
        edges   = int'($ceil(access_latency[CLIENT_DOMAIN] / management_period));
        first   = 1'b0;
        tries   = 0;
        value   = 32'hDEADBEEF;
        fe      = 1'b1;
        outcome = "not tried";
        while (!first && tries < RELEASE_TRIES) begin
            realtime anchor;
            realtime stop_at;
            logic    ready;

            tries++;
            phase($sformatf("client clock stopped for 3 us, access at the client release, try %0d", tries));
            host.results.delete();
            host.hold_select = 1'b1;
            watch(CLIENT_DOMAIN);
            ready      = 1'b0;
            predicted  = 0.0;
            stop_at    = $realtime;
            clock_hold = 1'b1;
            fork
                begin
                    anchor = aligned_time($realtime + 3.0e6);
                    #(anchor - $realtime);
                    clock_hold = 1'b0;
                end
                begin
                    #500000;
                    frame(read, 1'b0, 1'b1);
                    frames_finish();
                end
                begin
                    realtime limit;
                    realtime rise;
                    @(negedge spi_select_n);
                    #(FRAME_SHIFT);
                    limit = $realtime + 20.0e6;
                    while (settle_lead_at < stop_at && $realtime < limit)
                        #10000;
                    if (settle_lead_at > stop_at) begin
                        predicted = settle_lead_at + real'(SETTLE_LEAD + 1) * client_word_period;
                        rise      = edge_after(management_edge, management_period, predicted, 2)
                                    - (real'(edges) - 1.5) * management_period;
                        if (rise > $realtime) begin
                            #(rise - $realtime);
                            ready = 1'b1;
                        end
                    end
                    host.hold_select = 1'b0;
                end
            join
            watched = -1;
            value   = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
            fe      = host.last_fe;
            first   = watched_seen && watched_first;
            outcome = !ready ? (predicted == 0.0 ? "with no release foretold" : "not ready")
                      : !watched_seen ? "not seen"
                      : first ? "in the first management cycle out of reset"
                      : watched_early ? "while the client was in reset"
                      : "after the first management cycle out of reset";

            // a miss still has a defined reply
            if (watched_seen && watched_early)
                check($sformatf("%s_in_reset_fe_%0d", name, tries), fe && value == 32'd0,
                      $sformatf("access in reset, lane checker CONTROL %08h, FE %0d", value, fe));
            else if (watched_seen && !first)
                check($sformatf("%s_late_access_%0d", name, tries), !fe && value == CLIENT_TEST_CONTROL,
                      $sformatf("access after the first cycle, lane checker CONTROL %08h, FE %0d", value, fe));
            if (!first && tries < RELEASE_TRIES) begin
                $display("%s: try %0d missed, access %s", name, tries, outcome);
                wait_link($sformatf("%s_recovered_%0d", name, tries), 500.0, up);
                clear_alarm_bits();
            end
        end

        check({name, "_first_cycle"}, first,
              $sformatf("access %0s on try %0d of %0d, release foretold at %0.3f ns, client reset fell at %0.3f ns",
                        outcome, tries, RELEASE_TRIES, predicted / 1000.0, client_released_at / 1000.0));
        check({name, "_first_cycle_data"}, first && !fe && value == CLIENT_TEST_CONTROL,
              $sformatf("lane checker CONTROL %08h, FE %0d%0s", value, fe, first ? "" : ", no access in the first cycle"));
        wait_link({name, "_recovered"}, 500.0, up);
        clear_alarm_bits();
    endtask

    // ------------------------------------------------------------------------
    // Core and line resets
    // ------------------------------------------------------------------------

    realtime line_started_at = 0.0;

    always @(posedge dut.line_running)
        line_started_at = $realtime;

    // STATUS is polled from the release until LINE_RUNNING reads 1. A read
    // that returns 0 began before the line ran, and the read that returns 1
    // ended after it ran, so the bit follows the line and not a held flag.
    task automatic line_running_again(input string name);
        logic [31:0] value;
        realtime     released;
        realtime     start;
        int          zeros;
        logic        agrees;
        released = released_at[LINE_DOMAIN];
        value    = '0;
        zeros    = 0;
        agrees   = 1'b1;
        while (!value[STATUS_LINE_RUNNING] && $realtime - released < 75.0e6) begin
            start = $realtime;
            register_read(STATUS, value);
            if (!value[STATUS_LINE_RUNNING])
                zeros++;
            if (value[STATUS_LINE_RUNNING] ? line_started_at < released || dut.line_reset
                                           : line_started_at > released && line_started_at <= start)
                agrees = 1'b0;
        end
        check({name, "_line_running_again"}, value[STATUS_LINE_RUNNING] && agrees,
              $sformatf("STATUS %08h after %0d reads of 0, line running %0.2f us after the release%0s", value, zeros,
                        (line_started_at - released) / 1.0e6, agrees ? "" : ", a read disagrees with the line"));
    endtask

    // A CONTROL reset of the core (bit 1) or the line (bit 2). The first of
    // each measures the release, the second reads the domain's own page in
    // the first management cycle that shows it out of reset. Both hold the
    // line, whose own running flag keeps its value there.
    task automatic datapath_reset_step(input string name, input int domain, input logic predict);
        snapshot_t   earlier;
        logic [31:0] value;
        logic [31:0] changed;
        logic [15:0] own_address;
        logic [15:0] test_address;
        logic [31:0] expected;
        logic        up;
        int          rates [4];

        own_address  = domain == CORE_DOMAIN ? channel_address(RATE_STATUS, 2) : test_block(LANE_GENERATOR, 0) + TEST_CONTROL;
        test_address = domain == CORE_DOMAIN ? channel_address(T_NEXT, 1) : test_block(LANE_GENERATOR, 0) + TEST_CONTROL;
        clear_alarm_bits();
        take_snapshot(earlier, 1'b1);
        expected = domain == CORE_DOMAIN ? earlier.rate[2] : LINE_TEST_CONTROL;
        changed  = domain == CORE_DOMAIN ? 32'(earlier.t_next[1] == 32'd2 ? 4 : 2) : 32'h0000_0001;
        phase($sformatf("%s reset through CONTROL", domain == CORE_DOMAIN ? "core" : "line"));
        register_write(CONTROL, domain == CORE_DOMAIN ? 32'h2 : 32'h4);
        #2000000;

        // a domain in reset answers FE and takes no write
        if (!predict) begin
            register_read(STATUS, value);
            check({name, "_line_running_held"}, !value[STATUS_LINE_RUNNING] && value[STATUS_LINE_IN_RESET] && dut.line_reset,
                  $sformatf("STATUS %08h, the line's own flag %0d", value, dut.line_running));
            register_read(domain == CORE_DOMAIN ? channel_address(RATE_STATUS, 0) : LINE_STATUS, value, 1'b1);
            register_write(test_address, changed, 1'b1);
        end
        control_release(name, domain, predict, own_address, value);
        if (predict)
            check({name, "_first_cycle_data"}, value == expected,
                  $sformatf("read %08h, expected %08h", value, expected));

        line_running_again(name);
        wait_link({name, "_recovered"}, 500.0, up);
        check({name, "_line_restart"}, receiver.segments == earlier.segments + 1,
              $sformatf("line starts %0d then %0d", earlier.segments, receiver.segments));
        check({name, "_resets"}, core_resets == earlier.core_resets + 1 && client_resets == earlier.client_resets
                                 && (domain == CORE_DOMAIN || line_resets == earlier.line_resets + 1),
              $sformatf("core resets %0d, line resets %0d, client resets %0d", core_resets - earlier.core_resets,
                        line_resets - earlier.line_resets, client_resets - earlier.client_resets));
        expect_rates_kept(name, earlier);
        register_read(test_address, value);
        check({name, "_write_in_reset_not_taken"},
              value == (domain == CORE_DOMAIN ? earlier.t_next[1] : LINE_TEST_CONTROL),
              $sformatf("%04h reads %08h", test_address, value));
        expect_flushed(name, earlier, 1'b0);
        for (int c = 0; c < 4; c++)
            check_restart_headers(name, earlier.segments + 1, c, MIXED_RATES[c], MIXED_RATES[c]);
        register_read(RESTARTS, value);
        check({name, "_not_counted"}, value == 32'd0, $sformatf("RESTARTS %08h", value));
        expect_alarm_set({name, "_alarms"}, 12'd0, 12'd0);
        rates = MIXED_RATES;
        wait_channel_rates({name, "_rates"}, rates, 10.0);
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    // ten more cells on every channel, enough to show that traffic is back
    task automatic cells_resume(input string name);
        int      start [4];
        logic    flowing;
        realtime limit;
        for (int c = 0; c < 4; c++)
            start[c] = mapper.cells_sent[c];
        limit   = $realtime + 400.0e6;
        flowing = 1'b0;
        while (!flowing && $realtime < limit) begin
            #2000000;
            flowing = 1'b1;
            for (int c = 0; c < 4; c++)
                if (mapper.cells_sent[c] - start[c] < 10)
                    flowing = 1'b0;
        end
        check({name, "_cells_flow"}, flowing, "");
    endtask

    task automatic mixed_rate_start();
        int          rates [4];
        logic [31:0] value;
        power_up();
        register_write(ALARM_ENABLE, 32'(ALARMS_EVERY));
        register_read(VERSION, value);
        check("version", value == VERSION_VALUE, $sformatf("VERSION %08h", value));
        rates = '{0, 3, 4, 5};
        request_rates(rates);
        rates = MIXED_RATES;
        wait_channel_rates("mixed_rates", rates, 300.0);
        $display("COMPARE --max-t 5");
    endtask

    task automatic resets_scenario();
        mixed_rate_start();
        register_write(test_block(LANE_CHECKER, 0) + TEST_CONTROL, CLIENT_TEST_CONTROL);
        register_write(test_block(LANE_GENERATOR, 0) + TEST_CONTROL, LINE_TEST_CONTROL);
        measure_latency("client", CLIENT_DOMAIN, test_block(LANE_CHECKER, 0) + TEST_CONTROL);
        measure_latency("core", CORE_DOMAIN, channel_address(RATE_STATUS, 2));
        measure_latency("line", LINE_DOMAIN, LINE_STATUS);
        cells_resume("resets_start");

        management_reset_step("management_reset", 1'b0);
        cells_resume("after_management_reset");

        management_reset_step("management_reset_client_held", 1'b1);
        cells_resume("after_management_reset_client_held");

        client_reset_step();
        cells_resume("after_client_reset");
        client_loss_measure("client_release_measure");
        cells_resume("after_client_release_measure");
        client_release_access("client_release");
        cells_resume("after_client_release");

        datapath_reset_step("core_reset", CORE_DOMAIN, 1'b0);
        cells_resume("after_core_reset");
        datapath_reset_step("core_reset_first_cycle", CORE_DOMAIN, 1'b1);
        cells_resume("after_core_reset_first_cycle");

        datapath_reset_step("line_reset", LINE_DOMAIN, 1'b0);
        cells_resume("after_line_reset");
        datapath_reset_step("line_reset_first_cycle", LINE_DOMAIN, 1'b1);
        cells_resume("after_line_reset_first_cycle");

        traffic("resets_end", 1.0);
        register_write(test_block(LANE_CHECKER, 0) + TEST_CONTROL, 32'd0);
        register_write(test_block(LANE_GENERATOR, 0) + TEST_CONTROL, 32'd0);
        expect_alarm_set("resets_final_alarms", 12'd0, 12'd0);
        finish_run();
    endtask
