// ============================================================================
// line_start_sequencer_tb.sv
// Gearbox start order against behavioural clock cells
// ============================================================================

`timescale 1ps / 1ps

module line_start_sequencer_tb;

    // ------------------------------------------------------------------------
    // Clocks and stimulus
    // ------------------------------------------------------------------------

    logic management_clock = 1'b0;
    logic pll_edge = 1'b0;
    logic device_reset = 1'b1;
    logic line_reset_request = 1'b0;
    logic core_reset_request = 1'b0;
    logic pll_locked = 1'b0;

    always #10000 management_clock = ~management_clock;

    initial begin
        #1111;
        forever #1667 pll_edge = ~pll_edge;
    end

    logic edge_stop;
    logic gearbox_reset;
    logic line_domain_reset_release;
    logic core_restart;

    line_start_sequencer sequencer (
        .clock                     (management_clock),
        .reset                     (device_reset),
        .line_reset_request        (line_reset_request),
        .core_reset_request        (core_reset_request),
        .pll_locked                (pll_locked),
        .edge_stop                 (edge_stop),
        .gearbox_reset             (gearbox_reset),
        .line_domain_reset_release (line_domain_reset_release),
        .core_restart              (core_restart)
    );

    // ------------------------------------------------------------------------
    // Clock cell models
    // ------------------------------------------------------------------------

    // The stop is taken while the edge clock is low, so the gated clock has
    // no runt pulse. Each gearbox sees the reset through its own route delay,
    // spread over more than one edge-clock period.
    logic stop_taken = 1'b0;
    logic edge_clock;
    logic word_clock = 1'b0;
    logic divider_reset;
    logic gearbox_reset_seen [17];
    logic gearbox_phase [17];

    always @(negedge pll_edge)
        stop_taken <= edge_stop;

    assign edge_clock = pll_edge && !stop_taken;

    assign #(700) divider_reset = gearbox_reset;

    always @(posedge edge_clock or posedge divider_reset)
        if (divider_reset) word_clock <= 1'b0;
        else               word_clock <= ~word_clock;

    for (genvar gearbox = 0; gearbox < 17; gearbox++) begin : g_gearbox
        assign #(100 + 290 * gearbox) gearbox_reset_seen[gearbox] = gearbox_reset;

        always @(posedge edge_clock or posedge gearbox_reset_seen[gearbox])
            if (gearbox_reset_seen[gearbox]) gearbox_phase[gearbox] <= 1'b0;
            else                             gearbox_phase[gearbox] <= ~gearbox_phase[gearbox];
    end

    // ------------------------------------------------------------------------
    // Order check
    // ------------------------------------------------------------------------

    typedef enum { HOLD, STOP, RELEASE, RESTART, RUN, ILLEGAL } step_type;

    function automatic step_type observed(logic stopped, logic held, logic released, logic restarting);
        case ({stopped, held, released, restarting})
            4'b0101: return HOLD;
            4'b1101: return STOP;
            4'b1001: return RELEASE;
            4'b0001: return RESTART;
            4'b0010: return RUN;
            default: return ILLEGAL;
        endcase
    endfunction

    int       errors = 0;
    int       runs = 0;
    int       dwell = 0;
    int       quiet = 0;
    int       since_cause = 1000;
    int       aligned_edges = 0;
    step_type step = HOLD;
    logic     defined = 1'b0;
    logic     glitch = 1'b0;
    int       since_glitch = 1000;

    task automatic order_error(string what);
        errors++;
        if (errors <= 12)
            $display("ERROR: %s at %0t", what, $time);
    endtask

    always @(posedge management_clock) begin
        step_type now;
        now = observed(edge_stop, gearbox_reset, line_domain_reset_release, core_restart);

        if (device_reset || line_reset_request || core_reset_request || !pll_locked || glitch) begin
            quiet       = 0;
            since_cause = 0;
        end else begin
            quiet++;
            since_cause++;
        end
        since_glitch = glitch ? 0 : since_glitch + 1;

        // outputs are defined from the first edge under reset
        if (!defined)
            defined = device_reset;
        else if (now == ILLEGAL)
            order_error($sformatf("output combination %b%b%b%b", edge_stop, gearbox_reset,
                                  line_domain_reset_release, core_restart));
        else if (since_glitch < 3) begin
            // An unknown step drives the RESTART pattern for one cycle, and
            // any step may follow a glitch, but the line must stay held.
            if (now != step && now != HOLD && now != RESTART)
                order_error($sformatf("%s from %s after a step glitch", now.name(), step.name()));
            if (now != step)
                dwell = 1;
            else
                dwell++;
        end else if (now != step) begin
            case (now)
                HOLD:
                    if (since_cause > 4)
                        order_error($sformatf("restart from %s with no cause", step.name()));
                STOP:
                    if (step != HOLD || quiet < sequencer.LOCK_WAIT)
                        order_error($sformatf("edge clock stopped from %s after %0d quiet cycles", step.name(), quiet));
                RELEASE:
                    if (step != STOP || dwell < sequencer.STOP_WAIT)
                        order_error($sformatf("gearboxes released from %s after %0d cycles", step.name(), dwell));
                RESTART:
                    if (step != RELEASE || dwell < sequencer.RESET_WAIT)
                        order_error($sformatf("edge clock restarted from %s after %0d cycles", step.name(), dwell));
                RUN: begin
                    if (step != RESTART || dwell < sequencer.START_WAIT)
                        order_error($sformatf("line released from %s after %0d cycles", step.name(), dwell));
                    runs++;
                end
                default: ;
            endcase
            dwell = 1;
        end else begin
            dwell++;
        end

        if (now != ILLEGAL)
            step = now;

        if (since_cause == 4 && step != HOLD && !device_reset)
            order_error($sformatf("still in %s four cycles after a restart cause", step.name()));
    end

    // every gearbox and the divider leave reset on the same edge-clock edge
    always @(negedge edge_clock) begin
        if (line_domain_reset_release) begin
            aligned_edges++;
            for (int gearbox = 0; gearbox < 17; gearbox++)
                if (gearbox_phase[gearbox] != word_clock)
                    order_error($sformatf("gearbox %0d word phase %b against divider %b",
                                          gearbox, gearbox_phase[gearbox], word_clock));
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic wait_run(int expected_runs);
        int cycles;
        cycles = 0;
        while (runs < expected_runs) begin
            @(posedge management_clock);
            cycles++;
            if (cycles > sequencer.LOCK_WAIT + 200) begin
                order_error($sformatf("no line release after %0d cycles", cycles));
                return;
            end
        end
        repeat (100) @(posedge management_clock);
    endtask

    // Force the step register to an encoding that the typedef leaves unused,
    // as an oscillator glitch would leave it, and expect the first step on
    // the next edge.
    task automatic glitch_step(int encoding);
        var type(sequencer.step) first_step;
        first_step = first_step.first();
        @(negedge management_clock);
        glitch = 1'b1;
        force sequencer.step = type(sequencer.step)'(encoding);
        #1 release sequencer.step;
        if (int'(sequencer.step) != encoding)
            order_error($sformatf("step encoding %0d did not hold after the release", encoding));
        @(posedge management_clock);
        #1;
        if (sequencer.step != first_step)
            order_error($sformatf("step encoding %0d followed by %0d, not %s", encoding,
                                  int'(sequencer.step), first_step.name()));
        @(negedge management_clock);
        glitch = 1'b0;
    endtask

    task automatic wait_step(step_type target);
        int cycles;
        cycles = 0;
        while (step != target) begin
            @(posedge management_clock);
            cycles++;
            if (cycles > sequencer.LOCK_WAIT + 200) begin
                order_error($sformatf("step %s never seen", target.name()));
                return;
            end
        end
        repeat (3) @(posedge management_clock);
    endtask

    // unused step encodings
    int unused_steps [$];

    initial begin
        var type(sequencer.step) named;
        for (int encoding = 0; encoding < 2 ** $bits(sequencer.step); encoding++) begin
            bit found;
            found = 1'b0;
            named = named.first();
            repeat (named.num()) begin
                found |= int'(named) == encoding;
                named = named.next();
            end
            if (!found)
                unused_steps.push_back(encoding);
        end
    end

    initial begin
        int glitch_edges;

        // power-up, lock after 5 us
        repeat (10) @(posedge management_clock);
        device_reset = 1'b0;
        #5000000;
        pll_locked = 1'b1;
        wait_run(1);

        // line reset request, one cycle
        @(negedge management_clock) line_reset_request = 1'b1;
        @(negedge management_clock) line_reset_request = 1'b0;
        wait_run(2);

        // core reset request held for 100 cycles
        @(negedge management_clock) core_reset_request = 1'b1;
        repeat (100) @(negedge management_clock);
        if (!core_restart || line_domain_reset_release)
            order_error("core reset request left the line running");
        core_reset_request = 1'b0;
        wait_run(3);

        // lock lost while the edge clock is stopped
        @(negedge management_clock) line_reset_request = 1'b1;
        @(negedge management_clock) line_reset_request = 1'b0;
        wait_step(STOP);
        pll_locked = 1'b0;
        repeat (30) @(negedge management_clock);
        pll_locked = 1'b1;
        wait_run(4);

        // line reset request while the gearboxes leave reset
        @(negedge management_clock) line_reset_request = 1'b1;
        @(negedge management_clock) line_reset_request = 1'b0;
        wait_step(RELEASE);
        @(negedge management_clock) line_reset_request = 1'b1;
        @(negedge management_clock) line_reset_request = 1'b0;
        wait_run(5);

        // device reset in mid-run
        @(negedge management_clock) device_reset = 1'b1;
        repeat (5) @(negedge management_clock);
        device_reset = 1'b0;
        wait_run(6);

        // Each unused step encoding in turn, in RUN, STOP and RELEASE, and a
        // whole line start after each.
        if (unused_steps.size() == 0)
            order_error("the step typedef leaves no encoding unused");
        foreach (unused_steps[index]) begin
            case (index % 3)
                0: ;
                1: begin
                    @(negedge management_clock) line_reset_request = 1'b1;
                    @(negedge management_clock) line_reset_request = 1'b0;
                    wait_step(STOP);
                end
                default: begin
                    @(negedge management_clock) line_reset_request = 1'b1;
                    @(negedge management_clock) line_reset_request = 1'b0;
                    wait_step(RELEASE);
                end
            endcase
            $display("step encoding %0d forced in %s", unused_steps[index], step.name());
            glitch_step(unused_steps[index]);
            glitch_edges = aligned_edges;
            wait_run(7 + index);
            if (aligned_edges == glitch_edges)
                order_error($sformatf("no aligned edge-clock edge after step encoding %0d", unused_steps[index]));
        end

        $display("%0d line starts (%0d after a step glitch), %0d edge-clock edges checked for gearbox alignment, %0d errors",
                 runs, unused_steps.size(), aligned_edges, errors);
        if (errors != 0 || runs != 6 + unused_steps.size() || aligned_edges == 0)
            $fatal(1, "FAIL line_start_sequencer_tb");
        $display("PASS line_start_sequencer_tb");
        $finish;
    end

    initial begin
        #1000000000;
        $fatal(1, "FAIL line_start_sequencer_tb: time-out after %0d line starts", runs);
    end

endmodule
