// ============================================================================
// lock_supervisor_testbench.sv
// PLL loss events and datapath lock testbench
// ============================================================================

`timescale 1ns / 1ps

module lock_supervisor_testbench;

    parameter int SEED = 5;

    localparam realtime PERIOD = 40.0;

    // ------------------------------------------------------------------------
    // Clock, reset and device
    // ------------------------------------------------------------------------

    logic clock   = 1'b0;
    logic reset_n = 1'b0;
    logic reset;

    always #(PERIOD / 2) clock = ~clock;

    reset_sync oscillator_sync (
        .clock          (clock),
        .async_reset_in (~reset_n),
        .reset_out      (reset)
    );

    logic line_pll_lock       = 1'b0;
    logic core_pll_lock       = 1'b0;
    logic management_pll_lock = 1'b0;
    logic datapath_locked;
    logic line_unlock;
    logic core_unlock;
    logic management_unlock;
    logic datapath_restart;

    lock_supervisor dut (.*);

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    typedef enum int {
        CHECK_ACQUISITION,
        CHECK_SHORT_LOSS,
        CHECK_LOSS_EVENTS,
        CHECK_DATAPATH_RESTART,
        CHECK_DATAPATH_LOCKED,
        CHECK_COUNT
    } check_t;

    string check_name [CHECK_COUNT] = '{"acquisition", "short loss", "loss events", "datapath restart",
                                         "datapath locked"};

    int passes   [CHECK_COUNT];
    int failures [CHECK_COUNT];

    task automatic check(input check_t which, input bit condition, input string message);
        if (condition) begin
            passes[which]++;
        end else begin
            failures[which]++;
            if (failures[which] <= 5)
                $display("FAIL %s at %0t: %s", check_name[which], $realtime, message);
        end
    endtask

    int unsigned random_state = 32'h6C8E9CF5 ^ SEED;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic realtime random_time(input realtime low, input realtime high);
        return low + (high - low) * real'(random_next() % 10000) / 10000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    int line_events;
    int core_events;
    int management_events;
    int restart_events;

    always @(posedge clock) begin
        line_events       += int'(line_unlock);
        core_events       += int'(core_unlock);
        management_events += int'(management_unlock);
        restart_events    += int'(datapath_restart);
    end

    task automatic clear_counts();
        line_events       = 0;
        core_events       = 0;
        management_events = 0;
        restart_events    = 0;
    endtask

    task automatic expect_counts(input check_t which, input int line, input int core, input int management,
                                 input int restart, input string what);
        check(which, line_events == line && core_events == core && management_events == management,
              $sformatf("%s: unlock events line %0d core %0d management %0d, expected %0d %0d %0d", what,
                        line_events, core_events, management_events, line, core, management));
        check(CHECK_DATAPATH_RESTART, restart_events == restart,
              $sformatf("%s: %0d datapath restarts, expected %0d", what, restart_events, restart));
    endtask

    // ------------------------------------------------------------------------
    // datapath_locked against the line and core locks
    // ------------------------------------------------------------------------

    // A loss in the cycle before an edge must show low after that edge, and
    // both locks steady for five cycles must show high.
    bit      datapath_loss_in_cycle = 1'b0;
    bit      datapath_acquired      = 1'b0;
    realtime datapath_lock_since    = 0.0;
    int      locked_low_checks;
    int      locked_high_checks;

    always @(negedge line_pll_lock or negedge core_pll_lock)
        datapath_loss_in_cycle = 1'b1;

    always @(posedge line_pll_lock or posedge core_pll_lock)
        if (line_pll_lock && core_pll_lock)
            datapath_lock_since = $realtime;

    always @(posedge clock) begin
        bit      loss;
        bit      locked;
        realtime steady;
        loss   = datapath_loss_in_cycle || !line_pll_lock || !core_pll_lock;
        locked = line_pll_lock && core_pll_lock;
        steady = $realtime - datapath_lock_since;
        datapath_loss_in_cycle = 1'b0;
        if (reset)
            datapath_acquired = 1'b0;
        #(1.0);
        if (datapath_acquired) begin
            if (loss) begin
                check(CHECK_DATAPATH_LOCKED, !datapath_locked, "datapath_locked high after a loss of lock");
                locked_low_checks++;
            end else if (locked && steady >= 5 * PERIOD) begin
                check(CHECK_DATAPATH_LOCKED, datapath_locked,
                      $sformatf("datapath_locked low with both locks up for %0.1f ns", steady));
                locked_high_checks++;
            end else if (locked && steady < 2 * PERIOD) begin
                check(CHECK_DATAPATH_LOCKED, !datapath_locked,
                      $sformatf("datapath_locked high %0.1f ns after the lock returned", steady));
            end
        end
        if (!reset && locked && steady >= 5 * PERIOD)
            datapath_acquired = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // a point inside an oscillator cycle, away from its edge
    task automatic off_edge(input realtime offset);
        @(posedge clock);
        #(offset);
    endtask

    task automatic lose(ref logic lock, input realtime length);
        lock = 1'b0;
        #(length);
        lock = 1'b1;
    endtask

    task automatic settle(input int cycles = 20);
        repeat (cycles) @(posedge clock);
        #(1.0);
    endtask

    task automatic device_reset(input bit locked_during_reset);
        reset_n = 1'b0;
        clear_counts();
        line_pll_lock       = locked_during_reset;
        core_pll_lock       = locked_during_reset;
        management_pll_lock = locked_during_reset;
        settle(8);
        // chatter while in reset sets nothing
        for (int i = 0; i < 6; i++) begin
            #(random_time(3.0, 70.0));
            line_pll_lock = ~line_pll_lock;
            core_pll_lock = ~core_pll_lock;
            management_pll_lock = ~management_pll_lock;
        end
        line_pll_lock       = locked_during_reset;
        core_pll_lock       = locked_during_reset;
        management_pll_lock = locked_during_reset;
        #(random_time(3.0, 70.0));
        reset_n = 1'b1;
        settle(6);
    endtask

    realtime loss_lengths [6] = '{3.0, 25.0, 45.0, 130.0, 1000.0, 20000.0};
    int      shorts;
    int      spacing_counts [int];

    initial begin
        for (int i = 0; i < CHECK_COUNT; i++) begin
            passes[i]   = 0;
            failures[i] = 0;
        end
        locked_low_checks  = 0;
        locked_high_checks = 0;
        clear_counts();

        // acquisition after reset_n: locks rise in any order, and none is a loss
        for (int trial = 0; trial < 12; trial++) begin
            device_reset(trial % 4 == 3);
            case (trial % 3)
                0: begin
                    #(random_time(5.0, 900.0)) line_pll_lock = 1'b1;
                    #(random_time(5.0, 900.0)) core_pll_lock = 1'b1;
                    #(random_time(5.0, 900.0)) management_pll_lock = 1'b1;
                end
                1: begin
                    #(random_time(5.0, 900.0)) management_pll_lock = 1'b1;
                    #(random_time(0.0, 30.0))  line_pll_lock = 1'b1;
                    #(random_time(0.0, 30.0))  core_pll_lock = 1'b1;
                end
                default: begin
                    #(random_time(5.0, 900.0)) core_pll_lock = 1'b1;
                    #(random_time(5.0, 900.0)) line_pll_lock = 1'b1;
                    management_pll_lock = 1'b1;
                end
            endcase
            settle(30);
            expect_counts(CHECK_ACQUISITION, 0, 0, 0, 0, $sformatf("acquisition %0d", trial));
            check(CHECK_ACQUISITION, datapath_locked, $sformatf("acquisition %0d: datapath_locked low", trial));
        end

        // a loss shorter than an oscillator cycle, at every phase of the cycle
        shorts = 0;
        for (realtime offset = 1.0; offset < PERIOD - 0.5; offset += 1.3) begin
            for (int pll = 0; pll < 3; pll++) begin
                realtime length;
                length = random_time(0.5, 6.0);
                clear_counts();
                off_edge(offset);
                case (pll)
                    0:       lose(line_pll_lock, length);
                    1:       lose(core_pll_lock, length);
                    default: lose(management_pll_lock, length);
                endcase
                settle(12);
                expect_counts(CHECK_SHORT_LOSS, int'(pll == 0), int'(pll == 1), int'(pll == 2), int'(pll < 2),
                              $sformatf("%0.1f ns loss of PLL %0d at %0.1f ns into the cycle", length, pll, offset));
                shorts++;
            end
        end

        // every later loss of one PLL, of any length, raises one event
        foreach (loss_lengths[i]) begin
            for (int pll = 0; pll < 3; pll++) begin
                for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
                    clear_counts();
                    off_edge(random_time(1.0, PERIOD - 1.0));
                    case (pll)
                        0:       lose(line_pll_lock, loss_lengths[i]);
                        1:       lose(core_pll_lock, loss_lengths[i]);
                        default: lose(management_pll_lock, loss_lengths[i]);
                    endcase
                    settle(12);
                    expect_counts(CHECK_LOSS_EVENTS, int'(pll == 0), int'(pll == 1), int'(pll == 2), int'(pll < 2),
                                  $sformatf("%0.0f ns loss of PLL %0d", loss_lengths[i], pll));
                    check(CHECK_DATAPATH_LOCKED, datapath_locked, "datapath_locked low after the lock returned");
                end
            end
        end

        // line and core lost together count one restart, with one event each
        for (int trial = 0; trial < 24; trial++) begin
            realtime stagger;
            clear_counts();
            stagger = random_time(0.0, 300.0);
            off_edge(random_time(1.0, PERIOD - 1.0));
            fork
                lose(line_pll_lock, random_time(2.0, 500.0));
                begin
                    #(trial % 2 == 0 ? 0.0 : stagger);
                    lose(core_pll_lock, random_time(2.0, 500.0));
                end
            join
            settle(12);
            expect_counts(CHECK_LOSS_EVENTS, 1, 1, 0, 1, $sformatf("line and core together, trial %0d", trial));
        end

        // the line PLL drops while the core PLL is still out from its own loss
        clear_counts();
        off_edge(7.0);
        core_pll_lock = 1'b0;
        settle(6);
        #(3.0);
        lose(line_pll_lock, 100.0);
        settle(4);
        core_pll_lock = 1'b1;
        settle(12);
        expect_counts(CHECK_LOSS_EVENTS, 1, 1, 0, 1, "line loss inside a core loss");

        // management loss leaves the datapath alone
        clear_counts();
        off_edge(11.0);
        lose(management_pll_lock, 3000.0);
        settle(12);
        expect_counts(CHECK_LOSS_EVENTS, 0, 0, 1, 0, "management loss of 3 us");

        // two losses of one PLL with the lock back in between; apart by five
        // cycles or more they must count twice, closer the count is recorded
        for (realtime spacing = 1.0; spacing < 10 * PERIOD; spacing += 3.7) begin
            int bucket;
            clear_counts();
            off_edge(random_time(1.0, PERIOD - 1.0));
            lose(line_pll_lock, random_time(1.0, 60.0));
            #(spacing);
            lose(line_pll_lock, random_time(1.0, 60.0));
            settle(12);
            bucket = int'(spacing / PERIOD);
            if (!spacing_counts.exists(bucket))
                spacing_counts[bucket] = 0;
            if (line_events == 2)
                spacing_counts[bucket]++;
            if (spacing >= 5 * PERIOD)
                expect_counts(CHECK_LOSS_EVENTS, 2, 0, 0, 2, $sformatf("two line losses %0.1f ns apart", spacing));
        end
        foreach (spacing_counts[bucket])
            $display("two line losses %0d to %0d cycles apart: %0d trials counted twice", bucket, bucket + 1,
                     spacing_counts[bucket]);

        // a PLL that never locked after reset_n is not armed
        device_reset(1'b0);
        clear_counts();
        #(100.0) management_pll_lock = 1'b1;
        #(200.0) line_pll_lock = 1'b1;
        settle(10);
        off_edge(13.0);
        lose(line_pll_lock, 200.0);
        settle(12);
        $display("line loss before the core PLL first locked: %0d line events, %0d datapath restarts",
                 line_events, restart_events);
        check(CHECK_LOSS_EVENTS, line_events == 1, "line loss after its own first lock raised no event");
        core_pll_lock = 1'b1;
        settle(30);
        clear_counts();
        off_edge(21.0);
        lose(core_pll_lock, 50.0);
        settle(12);
        expect_counts(CHECK_LOSS_EVENTS, 0, 1, 0, 1, "core loss after its late first lock");

        $display("%0d short losses, datapath_locked checked low %0d and high %0d times", shorts,
                 locked_low_checks, locked_high_checks);
        check(CHECK_DATAPATH_LOCKED, locked_low_checks > 100 && locked_high_checks > 1000, "too few lock checks");
        begin
            int total;
            total = 0;
            for (int i = 0; i < CHECK_COUNT; i++) begin
                $display("%-24s %7d passed %5d failed", check_name[i], passes[i], failures[i]);
                total += failures[i];
                if (passes[i] == 0) begin
                    $display("FAIL %s never ran", check_name[i]);
                    total++;
                end
            end
            if (total == 0)
                $display("PASS lock_supervisor_testbench");
            else
                $fatal(1, "FAIL lock_supervisor_testbench: %0d failures", total);
        end
        $finish;
    end

    initial begin
        #10ms;
        $fatal(1, "FAIL lock_supervisor_testbench: time-out");
    end

endmodule
