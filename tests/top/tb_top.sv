// ============================================================================
// tb_top.sv
// Self-checking device testbench with mapper, line and host
// ============================================================================
`timescale 1ps / 1ps

module tb_top;

    localparam real SUPERBLOCK_NS = 27_307.0;

    // global page
    localparam logic [15:0] IDENTITY     = 16'h0000;
    localparam logic [15:0] SCRATCH      = 16'h0008;
    localparam logic [15:0] CONTROL      = 16'h000C;
    localparam logic [15:0] STATUS       = 16'h0010;
    localparam logic [15:0] ALARMS       = 16'h0014;
    localparam logic [15:0] ALARM_ENABLE = 16'h0018;

    // core page, channel in address bits 7:6
    localparam logic [15:0] T_NEXT       = 16'h0100;
    localparam logic [15:0] RATE_CONTROL = 16'h0104;
    localparam logic [15:0] RATE_STATUS  = 16'h0108;
    localparam logic [15:0] EPOCH        = 16'h0110;
    localparam logic [15:0] FLUSH_COUNT  = 16'h0114;
    localparam logic [15:0] DATA_ROWS    = 16'h0118;
    localparam logic [15:0] IDLE_ROWS    = 16'h011C;
    localparam logic [15:0] BLOCK_COUNT  = 16'h0120;

    // client page
    localparam logic [15:0] LANE_STATUS    = 16'h0200;
    localparam logic [15:0] CHANNEL_STATUS = 16'h0240;

    localparam logic [31:0] IDENTITY_VALUE = 32'h4D424643;
    localparam int          STATUS_CHANNEL_UP  = 12;
    localparam int          STATUS_LINE_RUNNING = 16;
    localparam logic [5:0]  ALARM_CLOCK_LOSS = 6'b000001;
    localparam logic [5:0]  ALARM_LANE_LOSS  = 6'b000010;
    localparam logic [5:0]  ALARM_CELL_ERROR = 6'b000100;
    localparam logic [5:0]  ALARM_OVERFLOW   = 6'b001000;
    localparam logic [5:0]  ALARM_UNDERFLOW  = 6'b010000;
    localparam logic [5:0]  ALARM_REFUSAL    = 6'b100000;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int    passed = 0;
    int    failed = 0;
    string scenario;

    function automatic void check(input string name, input logic ok, input string detail = "");
        if (ok)
            passed++;
        else
            failed++;
        $display("CHECK %-28s %s at %0d ns %s", name, ok ? "PASS" : "FAIL", $time / 1000, detail);
    endfunction

    function automatic void phase(input string text);
        $display("PHASE at %0d ns: %s", $time / 1000, text);
        mapper.note(text);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic line_reference = 1'b0;
    logic oscillator     = 1'b0;
    logic reference_stop = 1'b0;

    // 150 MHz exactly, with the fractional picoseconds carried forward
    initial begin
        realtime edge_time;
        edge_time = 0.0;
        forever begin
            edge_time = edge_time + 1.0e6 / 300.0;
            #(edge_time - $realtime);
            line_reference = ~line_reference & ~reference_stop;
        end
    end

    always #20000 oscillator = ~oscillator;

    // The mapper crystal drifts between -200 and +200 ppm in steps and ramps.
    real drift_ppm = 150.0;

    initial forever begin
        real now_us;
        #1000000;
        now_us = $realtime / 1.0e6;
        if (now_us < 250.0)
            drift_ppm = 150.0;
        else if (now_us < 450.0)
            drift_ppm = 150.0 - 350.0 * (now_us - 250.0) / 200.0;
        else if (now_us < 700.0)
            drift_ppm = 200.0 - 250.0 * (now_us - 450.0) / 250.0;
        else if (now_us < 900.0)
            drift_ppm = -200.0;
        else
            drift_ppm = 100.0 * $sin(now_us / 50.0) + 90.0;
    end

    // ------------------------------------------------------------------------
    // Device, mapper, far end and host
    // ------------------------------------------------------------------------

    logic        reset_n      = 1'b0;
    logic        mapper_reset = 1'b1;
    logic        clock_hold   = 1'b0;
    logic [15:0] lane_break   = '0;
    logic [15:0] lane_noise   = '0;
    logic [3:0]  cell_error_request = '0;
    logic [3:0]  overrun_request    = '0;
    logic        pause_cells  = 1'b0;
    logic        credit_stuck = 1'b0;
    logic        client_clock;
    logic [15:0] client_data;
    logic        credit;
    logic [15:0] line_data;
    logic        line_clock;
    logic        spi_clock;
    logic        spi_select_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        alarm_n;

    client_mapper mapper (
        .mapper_reset       (mapper_reset),
        .drift_ppm          (drift_ppm),
        .clock_hold         (clock_hold),
        .lane_break         (lane_break),
        .lane_noise         (lane_noise),
        .cell_error_request (cell_error_request),
        .overrun_request    (overrun_request),
        .pause_cells        (pause_cells),
        .credit_stuck       (credit_stuck),
        .credit             (credit),
        .client_clock       (client_clock),
        .client_data        (client_data)
    );

    mortarboard_top dut (
        .client_clock   (client_clock),
        .client_data    (client_data),
        .credit         (credit),
        .line_reference (line_reference),
        .line_data      (line_data),
        .line_clock     (line_clock),
        .oscillator     (oscillator),
        .reset_n        (reset_n),
        .spi_clock      (spi_clock),
        .spi_select_n   (spi_select_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .alarm_n        (alarm_n)
    );

    line_receiver receiver (
        .line_clock (line_clock),
        .line_data  (line_data)
    );

    spi_host host (
        .spi_clock    (spi_clock),
        .spi_select_n (spi_select_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso)
    );

    // ------------------------------------------------------------------------
    // Output monitors
    // ------------------------------------------------------------------------

    // A two-state simulator cannot show an X here. The check still
    // runs, and a four-state simulator gives it meaning.
    logic outputs_watched = 1'b0;
    int   unknown_outputs = 0;
    int   miso_while_idle = 0;

    always @(credit or line_clock or line_data or alarm_n or spi_miso) begin
        if (outputs_watched && $isunknown({credit, line_clock, line_data, alarm_n, spi_miso}))
            unknown_outputs++;
    end

    always @(spi_miso) begin
        if (outputs_watched && spi_select_n && spi_miso)
            miso_while_idle++;
    end

    // alarm_n history for the phase checks
    logic alarm_seen_low = 1'b0;

    always @(negedge alarm_n)
        alarm_seen_low = 1'b1;

    // Rule 1 of the payload checker input: a channel's FIFO writes come at
    // least three client_word cycles apart. The checker's own assertion
    // covers its queue.
    localparam int WRITE_SPACING = 3;

    int write_spacing_errors = 0;

    for (genvar c = 0; c < 4; c++) begin : g_write_spacing
        int since_write = WRITE_SPACING;

        always @(posedge dut.client_word_clock) begin
            if (since_write < WRITE_SPACING)
                since_write++;
            if (dut.client.g_channel[c].payload.write_enable) begin
                if (since_write < WRITE_SPACING) begin
                    write_spacing_errors++;
                    $error("tb_top: channel %0d FIFO writes %0d client_word cycles apart, at least %0d needed",
                           c, since_write, WRITE_SPACING);
                end
                since_write = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register helpers
    // ------------------------------------------------------------------------

    function automatic logic [15:0] channel_address(input logic [15:0] base, input int c);
        return base | 16'(c << 6);
    endfunction

    task automatic read_channels(input logic [15:0] base, output logic [31:0] value [4],
                                 input logic any_fe = 1'b0);
        host.results.delete();
        for (int c = 0; c < 4; c++)
            host.read_queued(channel_address(base, c), any_fe);
        host.finish();
        for (int c = 0; c < 4; c++)
            value[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
    endtask

    task automatic wait_link(input string name, input real limit_us, output logic up);
        logic [31:0] status;
        realtime     limit;
        limit = $realtime + limit_us * 1.0e6;
        up    = 1'b0;
        while ($realtime < limit) begin
            host.read_register(STATUS, status, 1'b0, 1'b1);
            if (!host.last_fe && status[STATUS_CHANNEL_UP +: 4] == 4'hF && status[STATUS_LINE_RUNNING]) begin
                up = 1'b1;
                break;
            end
            #10000000;
        end
        check(name, up, $sformatf("STATUS %08h", status));
    endtask

    // rate change of every channel, then wait for the countdown to end
    task automatic change_rate(input int t);
        for (int c = 0; c < 4; c++)
            host.write_queued(channel_address(T_NEXT, c), 32'(t));
        for (int c = 0; c < 4; c++) begin
            host.write_queued(channel_address(RATE_CONTROL, c), 32'd1);
            receiver.note_event($sformatf("rate_request %0d %0d", c, t));
        end
        host.finish();
        phase($sformatf("rate change to t = %0d requested", t));
    endtask

    task automatic wait_rate(input int t, input real limit_us);
        logic [31:0] status [4];
        logic        done;
        logic        pending_seen;
        realtime     limit;
        limit        = $realtime + limit_us * 1.0e6;
        done         = 1'b0;
        pending_seen = 1'b0;
        while (!done && $realtime < limit) begin
            read_channels(RATE_STATUS, status);
            done = 1'b1;
            for (int c = 0; c < 4; c++) begin
                if (int'(status[c][2:0]) != t)
                    done = 1'b0;
                if (int'(status[c][6:4]) == t && status[c][10:8] != 3'd0 && int'(status[c][2:0]) != t)
                    pending_seen = 1'b1;
            end
            if (!done)
                #5000000;
        end
        check($sformatf("rate_t%0d_reached", t), done,
              $sformatf("RATE_STATUS %08h %08h %08h %08h, countdown %0s", status[0], status[1], status[2],
                        status[3], pending_seen ? "seen" : "not caught by a poll"));
        for (int c = 0; c < 4; c++)
            check($sformatf("rate_t%0d_no_refusal_%0d", t, c), !status[c][17],
                  $sformatf("RATE_STATUS %08h", status[c]));
    endtask

    // data and idle row counters of all channels
    task automatic row_counts(output longint data [4], output longint idle [4]);
        logic [31:0] value [4];
        read_channels(DATA_ROWS, value);
        for (int c = 0; c < 4; c++)
            data[c] = value[c];
        read_channels(IDLE_ROWS, value);
        for (int c = 0; c < 4; c++)
            idle[c] = value[c];
    endtask

    // Cells flow again once every channel has sent a FIFO's worth, and the
    // row counters are left one more superblock to settle.
    task automatic wait_cells(input string name);
        int      start [4];
        logic    flowing;
        realtime limit;
        for (int c = 0; c < 4; c++)
            start[c] = mapper.cells_sent[c];
        limit   = $realtime + 400.0e6;
        flowing = 1'b0;
        while (!flowing && $realtime < limit) begin
            #5000000;
            flowing = 1'b1;
            for (int c = 0; c < 4; c++)
                if (mapper.cells_sent[c] - start[c] < 40)
                    flowing = 1'b0;
        end
        check({name, "_cells_flow"}, flowing, "");
        #(SUPERBLOCK_NS * 1000.0);
    endtask

    // superblocks of traffic with the idle share checked
    task automatic traffic(input string name, input real superblocks, input logic with_taps = 1'b0);
        longint  data_before [4];
        longint  idle_before [4];
        longint  data_after [4];
        longint  idle_after [4];
        int      cells_before [4];
        realtime window_end;
        row_counts(data_before, idle_before);
        for (int c = 0; c < 4; c++)
            cells_before[c] = mapper.cells_sent[c];
        window_end = $realtime + superblocks * SUPERBLOCK_NS * 1000.0;
        if (with_taps)
            check_taps();
        if (window_end > $realtime)
            #(window_end - $realtime);
        row_counts(data_after, idle_after);
        for (int c = 0; c < 4; c++) begin
            longint data_rows;
            longint idle_rows;
            data_rows = data_after[c] - data_before[c];
            idle_rows = idle_after[c] - idle_before[c];
            check($sformatf("%s_full_rate_%0d", name, c),
                  data_rows > 0 && idle_rows * 200 <= data_rows + idle_rows,
                  $sformatf("data rows %0d, idle rows %0d, cells sent %0d", data_rows, idle_rows,
                            mapper.cells_sent[c] - cells_before[c]));
        end
    endtask

    task automatic clear_alarms();
        host.write_register(ALARMS, 32'h3F);
        #200000;
        alarm_seen_low = 1'b0;
    endtask

    task automatic expect_alarms(input string name, input logic [5:0] required, input logic [5:0] allowed);
        logic [31:0] value;
        host.read_register(ALARMS, value);
        check(name, (value[5:0] & required) == required && (value[5:0] & ~(required | allowed)) == 6'd0,
              $sformatf("ALARMS %02h, required %02h, allowed %02h, alarm_n went low %0d", value[5:0],
                        required, allowed, alarm_seen_low));
        if (required != 6'd0)
            check({name, "_pin"}, alarm_seen_low, "");
    endtask

    // Lane taps against the eye that the mapper's skew implies: a tap puts the
    // sample in the middle of the bit when skew + 25 ps x tap is half a UI.
    // half of the lanes, every channel and the lane with the whole-word skew
    localparam int TAP_LANES [8] = '{0, 3, 5, 6, 9, 10, 12, 15};

    task automatic check_taps();
        int worst;
        int worst_lane;
        worst      = 0;
        worst_lane = 0;
        host.results.delete();
        foreach (TAP_LANES[i])
            host.read_queued(LANE_STATUS + 16'(4 * TAP_LANES[i]));
        host.finish();
        foreach (TAP_LANES[i]) begin
            int          l;
            logic [31:0] value;
            real         ideal;
            real         distance;
            l        = TAP_LANES[i];
            value    = host.results.size() > 0 ? host.results.pop_front() : 32'd0;
            ideal    = (833.3 - real'(mapper.lane_skew[l])) / 25.0;
            distance = real'(value[8:2]) - ideal;
            while (distance > 33.3)
                distance -= 66.67;
            while (distance < -33.3)
                distance += 66.67;
            if (distance < 0.0)
                distance = -distance;
            if (distance > worst) begin
                worst      = int'(distance);
                worst_lane = l;
            end
            if (value[1:0] != 2'd2)
                check($sformatf("lane_%0d_aligned", l), 1'b0, $sformatf("LANE_STATUS %08h", value));
        end
        check("lane_taps_centred", worst <= 10,
              $sformatf("worst lane %0d is %0d taps from the eye centre", worst_lane, worst));
    endtask

    // ------------------------------------------------------------------------
    // Scenario steps
    // ------------------------------------------------------------------------

    task automatic power_up();
        logic [31:0] value;
        logic        up;
        phase("device and mapper reset");
        #2000000;
        mapper_reset = 1'b0;
        #1000000;
        reset_n = 1'b1;
        #30000000;
        outputs_watched = 1'b1;
        check("alarm_n_after_reset", alarm_n === 1'b1, $sformatf("alarm_n %b", alarm_n));
        host.read_register(IDENTITY, value);
        check("identity", value == IDENTITY_VALUE, $sformatf("ID %08h", value));
        host.write_register(SCRATCH, 32'hA5C3_0FF1);
        host.read_register(SCRATCH, value);
        check("scratch", value == 32'hA5C3_0FF1, $sformatf("SCRATCH %08h", value));
        host.parity_probe(SCRATCH);
        host.read_register(SCRATCH, value);
        check("parity_error_ignored", value == 32'hA5C3_0FF1, $sformatf("SCRATCH %08h", value));
        host.write_register(STATUS, 32'd0, 1'b1);
        wait_link("link_up", 400.0, up);
        if (!up)
            finish_run();
        phase("link up");
        clear_alarms();
        host.write_register(ALARM_ENABLE, 32'h3F);
        #1000000;
        check("alarm_n_clear", alarm_n === 1'b1, "");
    endtask

    task automatic client_clock_stop(input real stop_ns, input string name, input logic must_flush);
        logic [31:0] flushes_before [4];
        logic [31:0] flushes_after [4];
        logic [31:0] during [4];
        int          segments_before;
        int          cells_at_stop [4];
        int          polls;
        int          moved;
        logic        up;
        longint      data_at [4];
        longint      idle_at [4];

        segments_before = receiver.segments;
        read_channels(FLUSH_COUNT, flushes_before);
        clear_alarms();
        phase($sformatf("client clock held for %0.0f ns", stop_ns));
        clock_hold = 1'b1;
        #(stop_ns * 1000.0);
        clock_hold = 1'b0;

        // Data rows only until the begun cells are drained, then idle rows
        // until the mapper sends again. The mapper may start one cell before
        // it sees the credit lane go, so its count is taken later.
        #10000000;
        for (int c = 0; c < 4; c++)
            cells_at_stop[c] = mapper.cells_sent[c];
        row_counts(data_at, idle_at);
        polls = 0;
        moved = 0;
        while (must_flush) begin
            logic quiet;
            quiet = 1'b1;
            for (int c = 0; c < 4; c++)
                if (mapper.cells_sent[c] != cells_at_stop[c])
                    quiet = 1'b0;
            if (!quiet || $realtime > 4.0e9)
                break;
            read_channels(DATA_ROWS, during);
            polls++;
            for (int c = 0; c < 4; c++)
                if (mapper.cells_sent[c] == cells_at_stop[c] && during[c] != 32'(data_at[c]))
                    moved++;
            #20000000;
        end
        if (must_flush)
            check({name, "_idle_rows_only"}, polls > 0 && moved == 0,
                  $sformatf("%0d polls while the mapper was silent, %0d saw data rows move", polls, moved));
        wait_link({name, "_retrained"}, 500.0, up);
        check({name, "_no_line_restart"}, receiver.segments == segments_before,
              $sformatf("line starts %0d before, %0d after", segments_before, receiver.segments));
        read_channels(FLUSH_COUNT, flushes_after);
        if (must_flush)
            for (int c = 0; c < 4; c++)
                check($sformatf("%s_flushed_%0d", name, c), flushes_after[c] != flushes_before[c],
                      $sformatf("FLUSH_COUNT %0d then %0d", flushes_before[c], flushes_after[c]));
    endtask

    // The mapper must slip onto the next alignment word and go on with its
    // credit state, so the channels see no flush.
    task automatic credit_word_loss(input real stuck_ns, input string name);
        logic [31:0] flushes_before [4];
        logic [31:0] flushes_after [4];
        int          slips;
        int          retrains;
        read_channels(FLUSH_COUNT, flushes_before);
        slips    = mapper.alignment_slips;
        retrains = mapper.credit_retrains;
        phase($sformatf("credit lane stuck low at the mapper for %0.0f ns", stuck_ns));
        credit_stuck = 1'b1;
        #(stuck_ns * 1000.0);
        credit_stuck = 1'b0;
        wait_cells(name);
        check({name, "_slipped"}, mapper.alignment_slips > slips && mapper.credit_retrains == retrains,
              $sformatf("%0d alignment slips, %0d retrains", mapper.alignment_slips - slips,
                        mapper.credit_retrains - retrains));
        read_channels(FLUSH_COUNT, flushes_after);
        for (int c = 0; c < 4; c++)
            check($sformatf("%s_no_flush_%0d", name, c), flushes_after[c] == flushes_before[c],
                  $sformatf("FLUSH_COUNT %0d then %0d", flushes_before[c], flushes_after[c]));
        expect_alarms({name, "_alarms"}, 6'd0, 6'd0);
    endtask

    task automatic domain_reset(input int bit_number, input string name, input logic line_restarts);
        int          segments_before;
        logic [31:0] value;
        logic [31:0] rate_before;
        logic        up;
        segments_before = receiver.segments;
        host.read_register(RATE_STATUS, rate_before);
        phase($sformatf("%s reset through CONTROL", name));
        host.write_register(CONTROL, 32'(1 << bit_number));
        #2000000;
        host.write_register(CONTROL, 32'd0);
        wait_link({name, "_reset_recovered"}, 500.0, up);
        if (line_restarts) begin
            check({name, "_reset_line_restart"}, receiver.segments == segments_before + 1,
                  $sformatf("line starts %0d before, %0d after", segments_before, receiver.segments));
            host.read_register(RATE_STATUS, value);
            check({name, "_reset_rate_kept"}, value == rate_before,
                  $sformatf("RATE_STATUS %08h before, %08h after", rate_before, value));
        end
    endtask

    task automatic finish_run();
        phase("end of run");
        #2000000;
        check("outputs_known", unknown_outputs == 0,
              $sformatf("%0d unknown output values (two-state simulator, see the four-state run)",
                        unknown_outputs));
        check("payload_write_spacing", write_spacing_errors == 0,
              $sformatf("%0d FIFO writes closer than %0d client_word cycles", write_spacing_errors, WRITE_SPACING));
        check("miso_quiet_when_deselected", miso_while_idle == 0, $sformatf("%0d", miso_while_idle));
        check("spi_replies", host.errors == 0,
              $sformatf("%0d frames, %0d replies checked, %0d wrong", host.frames, host.checked, host.errors));
        check("line_receiver", receiver.errors == 0,
              $sformatf("%0d line starts, %0d rows, %0d errors, worst marker skew %0.0f ps",
                        receiver.segments, receiver.rows_written, receiver.errors, receiver.worst_skew_ps));
        for (int c = 0; c < 4; c++)
            $display("mapper channel %0d: %0d cells sent, %0d trainings, %0d epochs", c,
                     mapper.cells_sent[c], mapper.trainings[c], mapper.epochs_started[c]);
        $display("mapper credit lane retrains %0d, alignment slips %0d", mapper.credit_retrains,
                 mapper.alignment_slips);
        receiver.close();
        $display("tb_top: %0d checks passed, %0d failed", passed, failed);
        $finish;

        // nothing after the end of the run may execute
        wait (1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    initial begin
        int planted_rows;
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "ci";
        $display("tb_top: scenario %s", scenario);

        // The planted run stops once the first line start has carried
        // enough slots for every lane to deliver the row with the flipped bit.
        if (scenario == "planted") begin
            if (!$value$plusargs("stop_rows=%d", planted_rows))
                planted_rows = 9000;
            power_up_short();
            while (!(receiver.segments >= 1 && receiver.segment_rows >= longint'(planted_rows)) && $realtime < 600.0e6)
                #1000000;
            finish_run();
        end

        if (scenario == "restart")
            restart_scenario();
        if (scenario == "prbs")
            prbs_scenario();
        if (scenario == "rate5")
            rate5_scenario();
        if (scenario == "resets")
            resets_scenario();
        if (scenario == "gaps")
            gaps_scenario();
        if (scenario == "latency")
            latency_scenario();
        if (scenario == "operation")
            operation_scenario();
        if (scenario == "light")
            light_scenario();
        if (scenario == "cutoff")
            cutoff_scenario();
        if (scenario == "lanes")
            lanes_scenario();
        if (scenario == "overflows")
            overflows_scenario();

        power_up();
        traffic("t2", 3.5, 1'b1);

        change_rate(3);
        wait_rate(3, 250.0);
        traffic("t3", 3.5);

        // the countdown to t = 4 runs through the client outage
        change_rate(4);
        client_clock_stop(2000.0, "clock_stop", 1'b1);
        expect_alarms("clock_stop_alarms", ALARM_CLOCK_LOSS, ALARM_LANE_LOSS | ALARM_CELL_ERROR);
        clear_alarms();
        wait_rate(4, 250.0);
        wait_cells("after_clock_stop");
        traffic("t4", 3.5);
        credit_word_loss(2000.0, "credit_loss");

        if (scenario == "release") begin
            release_steps();
        end

        domain_reset(1, "core", 1'b1);
        wait_cells("after_core_reset");
        traffic("after_core_reset", 2.0);
        expect_alarms("final_alarms", 6'd0, 6'd0);
        finish_run();
    end

    task automatic power_up_short();
        phase("device and mapper reset");
        #2000000;
        mapper_reset = 1'b0;
        #1000000;
        reset_n = 1'b1;
    endtask

    // longer run with the remaining disturbances
    task automatic release_steps();
        logic up;
        clear_alarms();

        // A gap between cells, where the damaged word is an idle word. The
        // core flags it and flushes every channel all the same.
        pause_cells = 1'b1;
        #3000000;
        client_clock_stop(500.0, "clock_gap", 1'b0);
        pause_cells = 1'b0;
        clear_alarms();
        wait_cells("after_gap");
        traffic("after_gap", 2.0);

        phase("lane 9 held low for 3 us");
        lane_break[9] = 1'b1;
        #3000000;
        lane_break[9] = 1'b0;
        #5000000;
        wait_link("lane_retrain_recovered", 400.0, up);
        expect_alarms("lane_retrain_alarms", ALARM_LANE_LOSS, ALARM_CELL_ERROR);
        clear_alarms();
        wait_cells("after_lane_retrain");
        traffic("after_lane_retrain", 2.0);

        phase("cell with a bad start word parity on channel 2");
        cell_error_request[2] = 1'b1;
        #100000;
        cell_error_request[2] = 1'b0;
        #20000000;
        expect_alarms("cell_error_alarms", ALARM_CELL_ERROR, 6'd0);
        clear_alarms();
        wait_cells("after_cell_error");
        traffic("after_cell_error", 2.0);

        domain_reset(0, "client", 1'b0);
        clear_alarms();
        wait_cells("after_client_reset");
        traffic("after_client_reset", 2.0);

        domain_reset(2, "line", 1'b1);
        clear_alarms();
        wait_cells("after_line_reset");
        traffic("long_run", 20.0);
        expect_alarms("long_run_alarms", 6'd0, 6'd0);
    endtask

    `include "restart_steps.svh"
    `include "prbs_steps.svh"
    `include "rate5_steps.svh"
    `include "resets_steps.svh"
    `include "gaps_steps.svh"
    `include "latency_steps.svh"
    `include "operation_steps.svh"
    `include "light_steps.svh"
    `include "cutoff_steps.svh"
    `include "lanes_steps.svh"
    `include "overflows_steps.svh"
`ifdef HEADER_PROBE
    `include "header_probe.svh"
`endif

endmodule
