// ============================================================================
// gaps_steps.svh
// Client clock gap scenario of the device testbench
// ============================================================================

    // The detector can be switched off to show that a cell damaged by a gap
    // reaches the line and fails the compare. The flag's path is given at
    // the build, for example +define+CLIENT_GAP_FLAG=dut.client.clock_monitor.gap.
`ifdef CLIENT_GAP_FLAG
    initial
        if ($test$plusargs("gap_detector_off")) begin
            $display("tb_top: client clock gap flag forced low");
            force `CLIENT_GAP_FLAG = 1'b0;
        end
`else
    initial
        if ($test$plusargs("gap_detector_off"))
            $fatal(1, "tb_top: +gap_detector_off needs a build with CLIENT_GAP_FLAG defined");
`endif

    // A lane loses a bit at a stop only when its DELAYF holds the bit for
    // more than a unit interval, which is when skew and tap delay exceed it.
    task automatic count_holding_lanes(output int lanes [4]);
        logic [31:0] value;
        lanes = '{0, 0, 0, 0};
        host.results.delete();
        for (int l = 0; l < 16; l++)
            register_read_queued(LANE_STATUS + 16'(4 * l));
        frames_finish();
        for (int l = 0; l < 16; l++) begin
            value = host.results.size() > 0 ? host.results.pop_front() : 32'd0;
            if (mapper.lane_skew[l] + 25 * int'(value[8:2]) > 1667)
                lanes[l / 4]++;
        end
    endtask

    // Stops the forwarded clock inside data word WORD (1 to 16) of a cell of
    // channel C. The mapper holds the clock low from the rising edge that
    // follows, so the stop lasts from that edge's due time to the release.
    task automatic gap_step(input string name, input real gap_ns, input int c, input int word);
        snapshot_t   earlier;
        logic [31:0] gaps_before;
        logic [31:0] value;
        realtime     due;
        realtime     limit;
        logic        placed;

        clear_alarm_bits();
        take_snapshot(earlier, 1'b1);
        register_read(CLIENT_GAPS, gaps_before);

        // the mapper's cell_word is one ahead of the word on the lanes
        limit  = $realtime + 50.0e6;
        placed = 1'b0;
        while (!placed && $realtime < limit) begin
            @(negedge client_clock);
            placed = mapper.cell_word[c] == word + 1 && mapper.bit_index >= 12 && mapper.bit_index <= 20;
        end
        check({name, "_placed"}, placed, $sformatf("channel %0d data word %0d", c, word));
        phase($sformatf("client clock stopped for %0.0f ns in data word %0d of channel %0d", gap_ns, word, c));
        clock_hold = 1'b1;
        due        = $realtime + mapper.unit_interval;
        #(due + gap_ns * 1000.0 - $realtime);
        clock_hold = 1'b0;

        #20000000;
        cells_resume(name);
        register_read(CLIENT_GAPS, value);
        check({name, "_counted"}, !host.last_fe && value == gaps_before + 32'd1,
              $sformatf("CLIENT_GAPS %0d then %0d, FE %0d", gaps_before, value, host.last_fe));
        expect_alarm_set({name, "_alarms"}, ALARM_CLIENT_CLOCK_GAP, 12'h006);
        expect_flushed(name, earlier, 1'b1);
        expect_line_kept(name, earlier);
        expect_rates_kept(name, earlier);
        expect_headers_steady(name, earlier);
        clear_alarm_bits();
    endtask

    task automatic gaps_scenario();
        int lanes [4];

        mixed_rate_start();
        wait_cells("gaps_start");
        count_holding_lanes(lanes);
        check("gaps_can_damage", lanes[1] > 0 && lanes[2] > 0 && lanes[3] > 0,
              $sformatf("lanes with more than a unit interval of delay per channel %0d %0d %0d %0d", lanes[0],
                        lanes[1], lanes[2], lanes[3]));

        gap_step("gap_43ns", 43.0, 1, 4);
        gap_step("gap_500ns", 500.0, 2, 9);
        gap_step("gap_950ns", 950.0, 3, 13);

        traffic("gaps_end", 1.0);
        expect_alarm_set("gaps_final_alarms", 12'd0, 12'd0);
        finish_run();
    endtask
