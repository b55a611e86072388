// ============================================================================
// cutoff_steps.svh
// Restarts that cut off the headers of a rate change
// ============================================================================

    localparam int CUTOFF_STAGGER     = 130;
    localparam int CUTOFF_LANE_SLOTS  = 15 * CUTOFF_STAGGER;
    localparam int CUTOFF_LEAD_ROWS   = 24;
    localparam int CUTOFF_MARGIN      = 70;
    localparam int CUTOFF_KEPT_MARGIN = 100;

    // The CONTROL write leaves the select low until the line nears the
    // target. Its release reaches the core reset in about eight slots.
    localparam int CUTOFF_RELEASE_LEAD = 10;
    localparam int CUTOFF_SHIFT_SLOTS  = 400;

    // ------------------------------------------------------------------------
    // Framer headers and the line slot
    // ------------------------------------------------------------------------

    // Blocks of the current core start: the last header built, and per
    // channel the last countdown 4 and countdown 0 headers with the line
    // slot of the latter's build. A core reset clears them.
    int      cutoff_built_block             = -1;
    int      cutoff_announced [4]           = '{-1, -1, -1, -1};
    int      cutoff_announced_count [4]     = '{0, 0, 0, 0};
    int      cutoff_ended [4]               = '{-1, -1, -1, -1};
    int      cutoff_ended_slot [4]          = '{-1, -1, -1, -1};
    int      cutoff_ended_at_reset [4]      = '{-1, -1, -1, -1};
    int      cutoff_ended_slot_at_reset [4] = '{-1, -1, -1, -1};
    int      cutoff_line_slot               = 0;
    int      cutoff_reset_slot              = -1;
    int      cutoff_stop_slots              = -1;
    realtime cutoff_release_time            = 0.0;
    realtime cutoff_reset_time              = 0.0;
    realtime cutoff_start_time              = 0.0;

    always @(posedge dut.line_word_clock)
        if (!dut.line_reset)
            cutoff_line_slot = int'(dut.line_slot);

    always @(posedge dut.core_clock)
        if (!dut.core_reset && dut.channel_framer.header_capture)
            cutoff_built_block = int'(dut.channel_framer.header_block_number);

    for (genvar c = 0; c < 4; c++) begin : g_cutoff_headers
        always @(posedge dut.core_clock) begin
            if (!dut.core_reset && dut.channel_framer.header_capture) begin
                if (dut.channel_framer.channel[c].framer.request_held) begin
                    cutoff_announced[c] = int'(dut.channel_framer.header_block_number);
                    cutoff_announced_count[c]++;
                end
                if (dut.channel_framer.channel[c].framer.countdown == 3'd1) begin
                    cutoff_ended[c]      = int'(dut.channel_framer.header_block_number);
                    cutoff_ended_slot[c] = cutoff_line_slot;
                end
            end
        end
    end

    always @(posedge dut.core_reset) begin
        cutoff_reset_time          = $realtime;
        cutoff_reset_slot          = cutoff_line_slot;
        cutoff_ended_at_reset      = cutoff_ended;
        cutoff_ended_slot_at_reset = cutoff_ended_slot;
        cutoff_built_block         = -1;
        cutoff_announced           = '{-1, -1, -1, -1};
        cutoff_ended               = '{-1, -1, -1, -1};
        cutoff_ended_slot          = '{-1, -1, -1, -1};
    end

    always @(negedge dut.core_reset)
        cutoff_start_time = $realtime;

    // The receiver sees the stop when the clock returns, before the marker
    // of the next line start, so its row count is still that of the old one.
    always @(negedge receiver.running)
        cutoff_stop_slots = int'((receiver.segment_rows - CUTOFF_LEAD_ROWS) / 4);

    task automatic wait_line_slot(input int slot);
        while (cutoff_line_slot < slot && !dut.line_reset)
            @(posedge dut.line_word_clock);
    endtask

    task automatic wait_built(input int block, input real limit_us);
        realtime limit;
        limit = $realtime + limit_us * 1.0e6;
        while (cutoff_built_block < block && $realtime < limit)
            @(posedge dut.core_clock);
    endtask

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // REQUEST on channel c taken by the header of block, or by the next one
    // built if the framer is already past it; returns the block of the
    // countdown 4 header, -1 if none came.
    task automatic request_at(input int c, input int t, input int block, output int announced);
        int      count;
        realtime limit;
        wait_built(block - 1, 200.0);
        count = cutoff_announced_count[c];
        register_write_queued(channel_address(RATE_CONTROL, c), 32'd1);
        receiver.note_event($sformatf("rate_request %0d %0d", c, t));
        limit = $realtime + 60.0e6;
        while (cutoff_announced_count[c] == count && $realtime < limit)
            @(posedge dut.core_clock);
        announced = cutoff_announced_count[c] == count ? -1 : cutoff_announced[c];
        phase($sformatf("channel %0d: t = %0d requested, countdown 4 in block %0d", c, t, announced));
    endtask

    // Polls STATUS until the core and line are held in reset and the line
    // is not running (operation manual, restarts, step 4).
    task automatic wait_held(input string name);
        logic [31:0] status;
        logic        held;
        realtime     limit;
        limit = $realtime + 25.0e6;
        held  = 1'b0;
        while (!held && $realtime < limit) begin
            register_read(STATUS, status);
            held = status[STATUS_CORE_IN_RESET] && status[STATUS_LINE_IN_RESET] && !status[STATUS_LINE_RUNNING];
        end
        check({name, "_held"}, held, $sformatf("STATUS %08h", status));
    endtask

    // A restart that lands while the line sends slot 1024 K + c + 1880 of
    // the undone channel c, K being the block of its countdown 4 header:
    // after the build of its countdown 0 header (block K + 4) and before
    // the row of header K leaves lane 15 in slot 1024 K + c + 1950. The
    // kept channel's change started at K - 4, so its countdown 1 header left
    // the line some 950 slots before and its countdown 0 header has not. The
    // left channel's change started earlier still, so its countdown 0 header
    // left whole. earliest is the first block the left change may start at,
    // so that blocks 0 to 5 after an earlier restart show no new change.
    task automatic cut_countdowns(input string name, input logic [31:0] control, input int undone,
                                  input int kept, input int left, input int from [4], input int to [4],
                                  input int earliest, output int segment);
        int          left_block;
        int          kept_block;
        int          undone_block;
        int          target;
        int          stop;
        int          undone_start_leaves;
        int          kept_one_leaves;
        int          kept_zero_leaves;
        int          left_zero_leaves;
        logic        up;
        logic [31:0] status;

        phase($sformatf("%s: channels %0d, %0d and %0d counting down", name, undone, kept, left));
        foreach (to[c])
            if (to[c] != from[c])
                register_write_queued(channel_address(T_NEXT, c), 32'(to[c]));
        frames_finish();

        // requests
        request_at(left, to[left], earliest, left_block);
        request_at(kept, to[kept], left_block + 1, kept_block);
        request_at(undone, to[undone], kept_block + 4, undone_block);
        check({name, "_requests_placed"}, left_block >= 0 && kept_block > left_block
                                          && undone_block == kept_block + 4,
              $sformatf("countdown 4 headers in blocks %0d, %0d and %0d of channels %0d, %0d and %0d", left_block,
                        kept_block, undone_block, left, kept, undone));

        // restart
        segment = receiver.segments;
        target  = 1024 * undone_block + undone + CUTOFF_LANE_SLOTS - CUTOFF_MARGIN;
        wait_line_slot(target - CUTOFF_SHIFT_SLOTS);
        phase($sformatf("%s: CONTROL %08h held for line slot %0d", name, control, target));
        host.hold_select = 1'b1;
        fork
            register_write_queued(CONTROL, control);
            begin
                wait_line_slot(target - CUTOFF_RELEASE_LEAD);
                while (cutoff_ended[undone] != undone_block + 4 && !dut.core_reset)
                    @(posedge dut.core_clock);
                cutoff_release_time = $realtime;
                host.hold_select    = 1'b0;
            end
        join
        wait_held(name);
        register_write(CONTROL, 32'd0);
        wait_link({name, "_recovered"}, 500.0, up);
        check({name, "_line_start"}, receiver.segments == segment + 1,
              $sformatf("line starts %0d before, %0d after", segment, receiver.segments));

        // The undone channel is back at its old t with the change announced.
        // Its block 4 is built about 90 us after the core start, and this
        // read lands some 25 us before that.
        register_read(channel_address(RATE_STATUS, undone), status);
        check({name, "_rate_status"}, rate_status_matches(status, from[undone], to[undone], 1'b0, 1'b0),
              $sformatf("RATE_STATUS %0d %08h, expected T %0d, PENDING_T %0d, countdown 1 to 4, read %0.1f us after the core start",
                        undone, status, from[undone], to[undone], ($realtime - cutoff_start_time) / 1.0e6));

        // where the line stopped
        stop                = cutoff_stop_slots;
        undone_start_leaves = 1024 * undone_block + undone + CUTOFF_LANE_SLOTS;
        kept_one_leaves     = 1024 * (undone_block - 1) + kept + CUTOFF_LANE_SLOTS;
        kept_zero_leaves    = 1024 * undone_block + kept + CUTOFF_LANE_SLOTS;
        left_zero_leaves    = 1024 * (left_block + 4) + left + CUTOFF_LANE_SLOTS;
        $display("%s: select released %0.1f ns before the core reset; line stopped after %0d slots, line slot %0d at the core reset",
                 name, (cutoff_reset_time - cutoff_release_time) / 1000.0, stop, cutoff_reset_slot);
        check({name, "_stop_undone"}, cutoff_ended_at_reset[undone] == undone_block + 4 && stop <= undone_start_leaves,
              $sformatf("line stopped after %0d slots; channel %0d countdown 0 header of block %0d built at line slot %0d, countdown 4 row leaves lane 15 in slot %0d",
                        stop, undone, cutoff_ended_at_reset[undone], cutoff_ended_slot_at_reset[undone],
                        undone_start_leaves));
        check({name, "_stop_kept"}, stop >= kept_one_leaves + CUTOFF_KEPT_MARGIN && stop <= kept_zero_leaves,
              $sformatf("line stopped after %0d slots; channel %0d countdown 1 row left lane 15 in slot %0d, countdown 0 row leaves in slot %0d",
                        stop, kept, kept_one_leaves, kept_zero_leaves));
        check({name, "_stop_left"}, stop > left_zero_leaves,
              $sformatf("line stopped after %0d slots; channel %0d countdown 0 row left lane 15 in slot %0d", stop,
                        left, left_zero_leaves));
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic cutoff_scenario();
        int rates [4];
        int from [4];
        int first;
        int second;

        power_up();

        // core reset: channel 1 undone, 2 kept, 3 left whole
        from  = '{2, 2, 2, 2};
        rates = '{2, 4, 4, 4};
        cut_countdowns("core_cut", 32'h2, 1, 2, 3, from, rates, 6, first);

        // line reset: channel 0 undone, 2 kept, 3 left whole
        from  = rates;
        rates = '{4, 4, 2, 2};
        cut_countdowns("line_cut", 32'h4, 0, 2, 3, from, rates, 6, second);

        check_restart_headers("core_cut", first + 1, 0, 2, 2);
        check_restart_headers("core_cut", first + 1, 1, 2, 4);
        check_restart_headers("core_cut", first + 1, 2, 4, 4);
        check_restart_headers("core_cut", first + 1, 3, 4, 4);
        check_restart_headers("line_cut", second + 1, 0, 2, 4);
        check_restart_headers("line_cut", second + 1, 1, 4, 4);
        check_restart_headers("line_cut", second + 1, 2, 2, 2);
        check_restart_headers("line_cut", second + 1, 3, 2, 2);
        wait_channel_rates("cutoff_rates", rates, 200.0);
        expect_alarm_bits("final_alarms", 10'd0, 10'd0);
        finish_run();
    endtask
