// ============================================================================
// clock_monitor_tb.sv
// Client clock gap and loss detector testbench
// ============================================================================

module clock_monitor_tb;

    // times in ps
    localparam real CORE_PERIOD   = 11110.0;
    localparam real CLIENT_PERIOD = 6666.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic core_clock   = 1'b0;
    logic client_clock = 1'b0;
    logic core_reset   = 1'b1;

    always #5555 core_clock = ~core_clock;

    // The client clock runs at an offset in ppm with jitter on each half
    // period. A stop holds the level for stop_length from stop_start, so the
    // edge interval it falls in grows by exactly that much.
    real client_ppm     = 0.0;
    real client_jitter  = 0.0;
    bit  stop_pending   = 1'b0;
    real stop_start     = 0.0;
    real stop_length    = 0.0;

    initial begin
        #1234;
        forever begin
            real remaining;
            remaining = CLIENT_PERIOD / 2.0 * (1.0 + client_ppm * 1.0e-6)
                        + client_jitter * (real'($urandom_range(2000)) / 1000.0 - 1.0);
            while (remaining > 0.5) begin
                if (stop_pending && stop_start <= $realtime + remaining) begin
                    if (stop_start > $realtime) begin
                        remaining -= stop_start - $realtime;
                        #(stop_start - $realtime);
                    end
                    #(stop_length);
                    stop_pending = 1'b0;
                end else begin
                    #(remaining);
                    remaining = 0.0;
                end
            end
            client_clock = ~client_clock;
        end
    end

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    logic [1:0] heartbeat_count;
    logic       gap;
    logic       lost;
    logic       power_on;
    logic       client_reset;

    initial heartbeat_count = '0;

    always_ff @(posedge client_clock)
        heartbeat_count <= heartbeat_count + 2'd1;

    client_clock_monitor monitor (
        .clock     (core_clock),
        .reset     (core_reset),
        .heartbeat (heartbeat_count[1]),
        .gap       (gap),
        .lost      (lost)
    );

    client_reset_generator reset_generator (
        .clock   (client_clock),
        .request (power_on || lost),
        .reset   (client_reset)
    );

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    int errors;
    int gaps_flagged;
    int silent_most;

    always @(posedge core_clock) begin
        if (gap)
            gaps_flagged++;
        if (!core_reset && int'(monitor.silent_cycles) > silent_most)
            silent_most = int'(monitor.silent_cycles);
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clock);
    endtask

    task automatic error(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0t: %s", $realtime, message);
    endtask

    // A stop of length ps starting phase ps after a core edge; returns the
    // flags it raised.
    task automatic stop_trial(input real length, input real phase, output int flags);
        int flags_before;
        core_cycles(24);
        @(posedge core_clock);
        flags_before       = gaps_flagged;
        stop_start   = $realtime + phase;
        stop_length  = length;
        stop_pending = 1'b1;
        wait (!stop_pending);
        core_cycles(12);
        flags = gaps_flagged - flags_before;
    endtask

    // running clock for a number of core cycles: no flag, count at most 1
    task automatic running(input real ppm, input real jitter, input int cycles, input string what);
        int flags_before;
        client_ppm    = ppm;
        client_jitter = jitter;
        core_cycles(20);
        flags_before      = gaps_flagged;
        silent_most = 0;
        core_cycles(cycles);
        if (gaps_flagged != flags_before || lost)
            error($sformatf("%s: %0d gap flags, lost %0d with the clock running", what, gaps_flagged - flags_before, lost));
        if (silent_most > 1)
            error($sformatf("%s: silent count reached %0d with the clock running", what, silent_most));
        $display("%-34s %0d core cycles, no flag, silent count at most %0d", what, cycles, silent_most);
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    int  flags;
    int  detect;
    int  reset_cycles;
    int  flagged [int];
    int  trials  [int];
    real phase;
    int  early_resets;
    int  double_flags;
    int  early_reset_flags [2];

    initial begin
        errors       = 0;
        gaps_flagged = 0;
        silent_most  = 0;
        power_on     = 1'b1;
        core_cycles(10);
        core_reset = 1'b0;
        power_on   = 1'b0;

        // running clock: nominal, 200 ppm slow and fast, with jitter
        running(0.0, 0.0, 20000, "nominal");
        running(-200.0, 0.0, 60000, "200 ppm slow");
        running(200.0, 0.0, 60000, "200 ppm fast");
        running(-200.0, 150.0, 40000, "200 ppm slow, 150 ps jitter");
        running(200.0, 150.0, 40000, "200 ppm fast, 150 ps jitter");
        client_ppm    = 0.0;
        client_jitter = 0.0;
        if (client_reset) error("client reset asserted with the clock running");

        // short stops are never flagged, at every phase to the core clock
        for (int length = 5000; length <= 29000; length += 4000) begin
            for (int trial = 0; trial < 120; trial++) begin
                phase = CORE_PERIOD * real'(trial) / 120.0;
                stop_trial(real'(length), phase, flags);
                if (flags != 0)
                    error($sformatf("a stop of %0d ps flagged %0d times, phase %0.0f ps", length, flags, phase));
            end
        end
        for (int trial = 0; trial < 300; trial++) begin
            stop_trial(20000.0, CORE_PERIOD * real'($urandom_range(9999)) / 10000.0, flags);
            if (flags != 0)
                error($sformatf("a stop of 20 ns flagged %0d times", flags));
        end
        $display("stops of 5 to 29 ns: no flag in %0d trials", 7 * 120 + 300);

        // 31 to 43 ns: flagged by phase, recorded
        for (int length = 31; length <= 43; length++) begin
            flagged[length] = 0;
            trials[length]  = 0;
            for (int trial = 0; trial < 200; trial++) begin
                phase = CORE_PERIOD * real'(trial) / 200.0;
                stop_trial(real'(length) * 1000.0, phase, flags);
                if (flags > 1)
                    error($sformatf("a stop of %0d ns flagged %0d times", length, flags));
                if (flags == 1)
                    flagged[length]++;
                trials[length]++;
            end
            $display("stop of %0d ns: flagged in %0d of %0d phases", length, flagged[length], trials[length]);
        end
        if (flagged[43] != trials[43])
            error($sformatf("a stop of 43 ns flagged in only %0d of %0d phases", flagged[43], trials[43]));

        // 43 ns and more: exactly one flag, at every phase and with jitter
        for (int k = 0; k < 9; k++) begin
            real length;
            int  misses;
            length = k == 0 ? 43000.0 : (k == 1 ? 45000.0 : (k == 2 ? 50000.0 : (k == 3 ? 60000.0 :
                     (k == 4 ? 80000.0 : (k == 5 ? 100000.0 : (k == 6 ? 200000.0 : (k == 7 ? 500000.0
                     : 900000.0)))))));
            misses = 0;
            client_jitter = k % 2 == 0 ? 0.0 : 100.0;
            for (int trial = 0; trial < 150; trial++) begin
                phase = CORE_PERIOD * real'(trial) / 150.0;
                stop_trial(length, phase, flags);
                if (flags != 1) begin
                    misses++;
                    error($sformatf("a stop of %0.0f ps at phase %0.0f ps flagged %0d times", length, phase, flags));
                end
            end
            $display("stop of %0.0f ns: one flag in %0d of 150 phases", length / 1000.0, 150 - misses);
        end
        client_jitter = 0.0;

        // A core reset inside a stop of 300 ns. After the flag it must not
        // bring a second one; before it the count is recorded.
        early_resets = 0;
        double_flags = 0;
        early_reset_flags = '{0, 0};
        for (int trial = 0; trial < 160; trial++) begin
            int  flags_before;
            real reset_at;
            core_cycles(24);
            @(posedge core_clock);
            flags_before       = gaps_flagged;
            stop_start   = $realtime + CORE_PERIOD * real'(trial % 40) / 40.0;
            stop_length  = 300000.0;
            stop_pending = 1'b1;
            reset_at     = trial < 80 ? 100000.0 + 1300.0 * real'(trial) : 3000.0 + 400.0 * real'(trial - 80);
            #(stop_start - $realtime + reset_at);
            core_reset = 1'b1;
            core_cycles(3);
            #(1000);
            core_reset = 1'b0;
            wait (!stop_pending);
            core_cycles(12);
            flags = gaps_flagged - flags_before;
            if (trial < 80) begin
                if (flags != 1)
                    error($sformatf("stop of 300 ns with a core reset %0.0f ns into it flagged %0d times",
                                    reset_at / 1000.0, flags));
                if (flags > 1)
                    double_flags++;
            end else begin
                if (flags > 1)
                    error($sformatf("stop of 300 ns with a core reset %0.0f ns into it flagged %0d times",
                                    reset_at / 1000.0, flags));
                early_reset_flags[flags > 0 ? 1 : 0]++;
                early_resets++;
            end
        end
        $display("core reset inside a stop of 300 ns: %0d of 80 after the flag flagged twice; %0d before it, %0d of them flagged",
                 double_flags, early_resets, early_reset_flags[1]);

        // 500 ns stop stays under the loss detector and flags one gap
        stop_trial(500000.0, 3000.0, flags);
        core_cycles(200);
        if (lost || flags != 1)
            error($sformatf("a 500 ns stop: lost %0d, %0d gap flags", lost, flags));

        // 3 us stop: loss at 90 core cycles, one gap flag
        core_cycles(40);
        @(posedge core_clock);
        begin
            int flags_before;
            flags_before       = gaps_flagged;
            stop_start   = $realtime + 2000.0;
            stop_length  = 3000000.0;
            stop_pending = 1'b1;
            detect = -1;
            for (int count = 1; count < 260; count++) begin
                @(posedge core_clock);
                if (lost && detect < 0)
                    detect = count;
            end
            wait (!stop_pending);
            $display("lost after %0d core cycles", detect);
            if (detect < 90 || detect > 100)
                error($sformatf("loss seen after %0d core cycles, expected 90 to 100", detect));
            if (!client_reset)
                error("client reset not asserted while the clock is stopped");
            if (gaps_flagged - flags_before != 1)
                error($sformatf("%0d gap flags for a 3 us stop", gaps_flagged - flags_before));
        end

        // release T_cs after the clock returns
        reset_cycles = 0;
        while (client_reset) begin
            @(posedge client_clock);
            reset_cycles++;
        end
        $display("client reset released after %0d client cycles", reset_cycles);
        if (lost || reset_cycles < 1024 || reset_cycles > 1040)
            error($sformatf("client reset held %0d cycles, lost %0d", reset_cycles, lost));

        if (errors != 0)
            $fatal(1, "FAIL clock monitor: %0d errors", errors);
        $display("PASS clock monitor");
        $finish;
    end

endmodule
