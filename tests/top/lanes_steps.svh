// ============================================================================
// lanes_steps.svh
// All-lanes loss scenario of the device testbench
// ============================================================================

    localparam int         NOISE_WORDS        = 38;
    localparam int         PHASE_WINDOWS      = 8;
    localparam int         CELL_LOSSES        = 2;
    localparam real        PHASE_STEP         = 2_500.0;
    localparam real        PHASE_AIM          = 1_000.0;
    localparam real        PHASE_TOLERANCE    = 1_250.0;
    localparam realtime    PLACE_LIMIT        = 200_000_000.0;
    localparam realtime    RECOVERY_LIMIT     = 300_000_000.0;
    localparam realtime    RESET_LIMIT        = 20_000_000.0;
    localparam logic [1:0] LANE_STATE_ALIGNED = 2'd2;
    localparam int         MAPPER_RUNNING     = 2;

    // ------------------------------------------------------------------------
    // Departure probe
    // ------------------------------------------------------------------------

    // Lane states are taken on the falling client_word edge, clear of their
    // updates. A departure is the lane's own when its LOSS_COUNT has risen
    // by then, and the client reset's when it has not.
    longint            client_cycle       = 0;
    logic              departures_watched = 1'b0;
    logic [15:0]       lanes_were_aligned = '0;
    logic [15:0]       departed           = '0;
    logic [15:0]       departed_own       = '0;
    longint            departure_cycle [16];
    longint            client_reset_cycle = 0;
    logic [15:0][15:0] loss_count_at_start;
    logic [15:0][4:0]  slip_at_start;
    logic [15:0][6:0]  tap_at_start;

    always @(negedge dut.client_word_clock) begin
        logic [15:0] aligned;
        client_cycle++;
        for (int l = 0; l < 16; l++)
            aligned[l] = dut.client.lane_state[l] == LANE_STATE_ALIGNED;
        if (departures_watched) begin
            for (int l = 0; l < 16; l++)
                if (lanes_were_aligned[l] && !aligned[l] && !departed[l]) begin
                    departed[l]        = 1'b1;
                    departed_own[l]    = dut.client.lane_loss_count[l] != loss_count_at_start[l];
                    departure_cycle[l] = client_cycle;
                end
            if (dut.client_reset && client_reset_cycle == 0)
                client_reset_cycle = client_cycle;
        end
        lanes_were_aligned = aligned;
    end

    // ------------------------------------------------------------------------
    // Placing the noise
    // ------------------------------------------------------------------------

    task automatic word_boundary();
        do
            @(client_clock);
        while (mapper.bit_index != 1);
    endtask

    // time after the last management rising edge, modulo its period
    function automatic real management_phase(input realtime at);
        real offset;
        offset = at - management_edge;
        while (offset >= management_period)
            offset -= management_period;
        while (offset < 0.0)
            offset += management_period;
        return offset;
    endfunction

    function automatic real phase_distance(input real offset, input real target);
        real distance;
        distance = offset - target;
        while (distance > management_period / 2.0)
            distance -= management_period;
        while (distance < -management_period / 2.0)
            distance += management_period;
        return distance < 0.0 ? -distance : distance;
    endfunction

    // the open window within the aim of an offset, or -1
    function automatic int open_window(input logic [PHASE_WINDOWS-1:0] open, input real offset);
        for (int k = 0; k < PHASE_WINDOWS; k++)
            if (open[k] && phase_distance(offset, k * PHASE_STEP) <= PHASE_AIM)
                return k;
        return -1;
    endfunction

    function automatic logic lanes_all_aligned();
        for (int l = 0; l < 16; l++)
            if (dut.client.lane_state[l] != LANE_STATE_ALIGNED)
                return 1'b0;
        return 1'b1;
    endfunction

    // The word that the next boundary sends is data word cell_word of a
    // channel's cell. From word 2 on, the skewed lane is inside the cell too.
    function automatic logic cells_in_data();
        for (int c = 0; c < 4; c++)
            if (mapper.cell_word[c] < 2 || int'(mapper.channel_state[c]) != MAPPER_RUNNING)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic logic cells_idle();
        for (int c = 0; c < 4; c++)
            if (mapper.cell_word[c] != 0 || int'(mapper.channel_state[c]) != MAPPER_RUNNING)
                return 1'b0;
        return 1'b1;
    endfunction

    // Noise goes on at the first word boundary that meets the case: for a
    // loss between cells, one that falls in a phase window still open, for
    // a loss in cells, one inside the data words of every channel. The
    // windows are taken in the order in which the drifting mapper clock
    // reaches them, because waiting for each in turn costs up to 80 us a loss
    // where the drift passes through zero.
    task automatic place_noise(input string name, input logic in_cells, inout logic [PHASE_WINDOWS-1:0] open,
                               output int window, output real measured);
        realtime limit;
        realtime next_boundary;
        logic    placed;
        logic    fits;
        limit  = $realtime + PLACE_LIMIT;
        placed = 1'b0;
        window = -1;
        while (!placed && $realtime < limit) begin
            word_boundary();
            next_boundary = mapper.last_edge + 32.0 * mapper.unit_interval;
            fits          = lanes_all_aligned() && (in_cells ? cells_in_data() : cells_idle());
            if (in_cells)
                placed = fits;
            else if (fits)
                window = open_window(open, management_phase(next_boundary));
            if (window >= 0)
                placed = 1'b1;
        end

        lane_noise = '1;
        word_boundary();
        loss_count_at_start = dut.client.lane_loss_count;
        slip_at_start       = dut.client.lane_slip_offset;
        tap_at_start        = dut.client.lane_tap;
        lanes_were_aligned  = '1;
        departed            = '0;
        departed_own        = '0;
        client_reset_cycle  = 0;
        departures_watched  = 1'b1;
        measured            = management_phase(mapper.noise_started_at);
        if (!in_cells && window >= 0) begin
            placed = phase_distance(measured, window * PHASE_STEP) <= PHASE_TOLERANCE;
            open[window] = 1'b0;
        end
        check({name, "_placed"}, placed && mapper.noise_words == 1,
              $sformatf("noise from %0.3f ns, %0.3f ns after a management edge%0s", mapper.noise_started_at / 1000.0,
                        measured / 1000.0, in_cells ? ", every channel in data words"
                                      : window >= 0 ? $sformatf(", window %0d at %0.1f ns", window, window * PHASE_STEP / 1000.0)
                                      : ", no open window reached"));
    endtask

    // ------------------------------------------------------------------------
    // One loss
    // ------------------------------------------------------------------------

    logic [31:0] flushes_last [4];

    // waits up to a limit for the client reset to reach a level
    task automatic client_reset_level(input logic level, output logic reached);
        realtime limit;
        limit = $realtime + RESET_LIMIT;
        while (dut.client_reset !== level && $realtime < limit)
            #10000;
        reached = dut.client_reset === level;
    endtask

    task automatic all_lanes_loss(input string name, input logic in_cells, inout logic [PHASE_WINDOWS-1:0] open);
        logic [31:0] lane_status [16];
        logic [31:0] channel_status [4];
        logic [31:0] flushes [4];
        logic [31:0] alarms;
        logic [31:0] status;
        logic [11:0] expected;
        int          window;
        real         noise_phase;
        realtime     start;
        realtime     limit;
        logic        reset_seen;
        logic        released;
        logic        up;
        int          own;
        longint      first;
        longint      last;
        int          lost_counts;
        int          cell_errors;
        string       offsets;

        check({name, "_alarm_n_high"}, alarm_n === 1'b1, $sformatf("alarm_n %b", alarm_n));
        pause_cells = !in_cells;
        if (in_cells)
            cells_resume(name);
        else
            #2000000;

        place_noise(name, in_cells, open, window, noise_phase);
        start = $realtime;
        phase($sformatf("noise on all lanes for %0d words %0s, %0.3f ns after a management edge", NOISE_WORDS,
                        in_cells ? "inside cells" : "between cells", noise_phase / 1000.0));
        repeat (NOISE_WORDS - 1)
            word_boundary();
        lane_noise  = '0;
        pause_cells = 1'b0;

        // departures until the client reset has reached every lane
        client_reset_level(1'b1, reset_seen);
        check({name, "_client_reset"}, reset_seen, $sformatf("client reset %0s", reset_seen ? "seen" : "not seen"));
        #100000;
        departures_watched = 1'b0;
        own   = 0;
        first = 0;
        last  = 0;
        for (int l = 0; l < 16; l++)
            if (departed_own[l]) begin
                if (own == 0 || departure_cycle[l] < first)
                    first = departure_cycle[l];
                if (own == 0 || departure_cycle[l] > last)
                    last = departure_cycle[l];
                own++;
            end
        offsets = "";
        for (int l = 0; l < 16; l++)
            offsets = {offsets, $sformatf(" %0d/%0d", slip_at_start[l], tap_at_start[l])};
        $display("%s: lanes %b left Aligned on their own words over %0d client cycles, client reset %0d cycles after the first; slip offset/tap of lanes 0 to 15:%s",
                 name, departed_own, last - first, client_reset_cycle - first, offsets);

        // Between cells every lane meets its fourth noise word at the same
        // line time, and every lane centres its taps in the same eye, so all
        // sixteen leave in one client cycle. In cells the skewed lane is a
        // word behind its channel, which takes it to Calibrate first.
        if (!in_cells)
            check({name, "_departures"}, own == 16 && last == first,
                  $sformatf("%0d of 16 lanes left on their own words, spread %0d client cycles", own, last - first));

        // Nothing counts between the client reset and the lanes' return to
        // Aligned, and the flushes are over long before, so the counters are
        // read while the channels train.
        client_reset_level(1'b0, released);
        #1000000;
        host.results.delete();
        for (int l = 0; l < 16; l++)
            register_read_queued(LANE_STATUS + 16'(4 * l));
        for (int c = 0; c < 4; c++)
            register_read_queued(CHANNEL_STATUS + 16'(4 * c));
        for (int c = 0; c < 4; c++)
            register_read_queued(channel_address(FLUSH_COUNT, c));
        frames_finish();
        lost_counts = 0;
        cell_errors = 0;
        for (int l = 0; l < 16; l++) begin
            lane_status[l] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
            if (lane_status[l][31:16] != 16'd0)
                lost_counts++;
        end
        for (int c = 0; c < 4; c++) begin
            channel_status[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
            if (channel_status[c][15:0] != 16'd0)
                cell_errors++;
        end
        for (int c = 0; c < 4; c++)
            flushes[c] = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
        check({name, "_client_counts_cleared"}, released && lost_counts == 0 && cell_errors == 0,
              $sformatf("LOSS_COUNT above 0 on %0d lanes, CELL_ERRORS above 0 on %0d channels, LANE_STATUS 0 %08h, CHANNEL_STATUS 0 %08h",
                        lost_counts, cell_errors, lane_status[0], channel_status[0]));
        for (int c = 0; c < 4; c++) begin
            check($sformatf("%s_flushed_%0d", name, c), flushes[c][15:0] - flushes_last[c][15:0] >= 16'd1
                                                         && flushes[c][31:16] == 16'd0,
                  $sformatf("FLUSH_COUNT %0d then %0d", flushes_last[c], flushes[c]));
            flushes_last[c] = flushes[c];
        end

        // channels up and the line running
        limit = start + RECOVERY_LIMIT;
        up    = 1'b0;
        while (!up && $realtime < limit) begin
            register_read(STATUS, status);
            up = status[STATUS_CHANNEL_UP +: 4] == 4'hF && status[STATUS_LINE_RUNNING];
        end
        check({name, "_recovered"}, up, $sformatf("STATUS %08h %0.1f us after the noise began", status,
                                                  ($realtime - start) / 1.0e6));

        host.results.delete();
        register_read_queued(ALARMS);
        register_write_queued(ALARMS, 32'(ALARMS_EVERY));
        frames_finish();
        alarms = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;

        expected = in_cells ? 12'(ALARM_LANE_LOSS | ALARM_CELL_ERROR) : 12'(ALARM_LANE_LOSS);
        check({name, "_alarms"}, alarms == 32'(expected),
              $sformatf("ALARMS %03h, expected %03h, noise %0.3f ns after a management edge, spread %0d client cycles",
                        alarms, expected, noise_phase / 1000.0, last - first));
        check({name, "_alarm_pin"}, alarm_seen_low, "");
        #200000;
        alarm_seen_low = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic lanes_scenario();
        logic [PHASE_WINDOWS-1:0] open;

        power_up();
        register_write(ALARM_ENABLE, 32'(ALARMS_EVERY));
        cells_resume("lanes_start");
        read_all_channels(FLUSH_COUNT, flushes_last);
        clear_alarm_bits();

        // between cells, one loss in each window of the management period
        open = '1;
        for (int i = 0; i < PHASE_WINDOWS; i++)
            all_lanes_loss($sformatf("idle_loss_%0d", i), 1'b0, open);

        for (int i = 0; i < CELL_LOSSES; i++)
            all_lanes_loss($sformatf("cell_loss_%0d", i), 1'b1, open);

        cells_resume("lanes_end");
        expect_alarm_set("lanes_final_alarms", 12'd0, 12'd0);
        finish_run();
    endtask
