// ============================================================================
// latency_steps.svh
// Test page write latency scenario of the device testbench
// ============================================================================

    // The oscillator runs 200 ppm slow in this scenario. With the testbench's
    // own oscillator the core and line clocks keep one phase against the
    // management clock, so their request synchronizers would show a single
    // delay.
    localparam realtime SLOW_OSCILLATOR_HALF = 20_004.0;

    logic slow_oscillator = 1'b0;

    initial begin
        string name;
        if ($value$plusargs("scenario=%s", name) && name == "latency") begin
            force oscillator = slow_oscillator;
            forever #(SLOW_OSCILLATOR_HALF) slow_oscillator = ~slow_oscillator;
        end
    end

    // ------------------------------------------------------------------------
    // Targets
    // ------------------------------------------------------------------------

    // CONTROL flops of each block, {ENABLE, INVERT, PATTERN}
    localparam int CLIENT_FLOPS = 0;
    localparam int CORE_FLOPS   = 1;
    localparam int LINE_FLOPS   = 2;
    localparam int LANE_COPIES  = 3;

    // Domain cycles from the first domain edge after the crossing request
    // to the edge at which the flops take the value, read from the RTL:
    // synchronizer, command stage, write select, strobe flop and CONTROL on
    // the client and line pages, synchronizer and CONTROL on the core page.
    localparam int TARGETS = 5;

    localparam logic [15:0] TARGET_BASE [TARGETS]   = '{16'h0400, 16'h0500, 16'h0600, 16'h0700, 16'h0700};
    localparam int          TARGET_FLOPS [TARGETS]  = '{CLIENT_FLOPS, CLIENT_FLOPS, CORE_FLOPS, LINE_FLOPS,
                                                        LANE_COPIES};
    localparam int          TARGET_DOMAIN [TARGETS] = '{CLIENT_DOMAIN, CLIENT_DOMAIN, CORE_DOMAIN, LINE_DOMAIN,
                                                        LINE_DOMAIN};
    localparam int          TARGET_CYCLES [TARGETS] = '{5, 5, 2, 5, 6};

    localparam int TIMED_WRITES = 8;

    function automatic string target_name(input int target);
        case (target)
            0:       return "client_lane_checker";
            1:       return "payload_checker";
            2:       return "payload_generator";
            3:       return "line_lane_generator";
            default: return "line_lane_copy";
        endcase
    endfunction

    logic [79:0] client_flops;
    logic [15:0] core_flops;
    logic [63:0] line_flops;
    logic [63:0] lane_copies;

    assign client_flops = {dut.client.test_registers.enable, dut.client.test_registers.invert,
                           dut.client.test_registers.pattern};
    assign core_flops   = {dut.channel_framer.test_registers.blocks.enable,
                           dut.channel_framer.test_registers.blocks.invert,
                           dut.channel_framer.test_registers.blocks.pattern};
    assign line_flops   = {dut.line_lanes.test_registers.blocks.enable, dut.line_lanes.test_registers.blocks.invert,
                           dut.line_lanes.test_registers.blocks.pattern};
    assign lane_copies  = {dut.line_lanes.lane_test_enable, dut.line_lanes.lane_test_invert,
                           dut.line_lanes.lane_test_pattern};

    function automatic logic [3:0] flops_of(input int flops, input int block);
        case (flops)
            CLIENT_FLOPS: return {client_flops[60 + block], client_flops[40 + block], client_flops[2 * block +: 2]};
            CORE_FLOPS:   return {core_flops[12 + block], core_flops[8 + block], core_flops[2 * block +: 2]};
            LINE_FLOPS:   return {line_flops[48 + block], line_flops[32 + block], line_flops[2 * block +: 2]};
            default:      return {lane_copies[48 + block], lane_copies[32 + block], lane_copies[2 * block +: 2]};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------

    realtime flops_changed_at [4] = '{0.0, 0.0, 0.0, 0.0};
    int      flops_changes [4]    = '{0, 0, 0, 0};

    always @(client_flops) begin
        flops_changed_at[CLIENT_FLOPS] = $realtime;
        flops_changes[CLIENT_FLOPS]++;
    end

    always @(core_flops) begin
        flops_changed_at[CORE_FLOPS] = $realtime;
        flops_changes[CORE_FLOPS]++;
    end

    always @(line_flops) begin
        flops_changed_at[LINE_FLOPS] = $realtime;
        flops_changes[LINE_FLOPS]++;
    end

    always @(lane_copies) begin
        flops_changed_at[LANE_COPIES] = $realtime;
        flops_changes[LANE_COPIES]++;
    end

    // last edge of each clock and its period averaged over 64 edges, the
    // management clock last
    localparam int MANAGEMENT_CLOCK = 3;

    realtime last_edge [4]      = '{0.0, 0.0, 0.0, 0.0};
    realtime average_period [4] = '{1.0e6 / 150.0, 1.0e6 / 90.0, 1.0e6 / 150.0, 20_000.0};
    realtime span_start [4]     = '{0.0, 0.0, 0.0, 0.0};
    int      span_edges [4]     = '{0, 0, 0, 0};

    function automatic void clock_edge(input int clock);
        if (span_edges[clock] == 64) begin
            average_period[clock] = ($realtime - span_start[clock]) / 64.0;
            span_edges[clock]     = 0;
        end
        if (span_edges[clock] == 0)
            span_start[clock] = $realtime;
        span_edges[clock]++;
        last_edge[clock] = $realtime;
    endfunction

    always @(posedge dut.client_word_clock) clock_edge(CLIENT_DOMAIN);
    always @(posedge dut.core_clock)        clock_edge(CORE_DOMAIN);
    always @(posedge dut.line_word_clock)   clock_edge(LINE_DOMAIN);
    always @(posedge dut.management_clock)  clock_edge(MANAGEMENT_CLOCK);

    // The last SCLK rising edge of a frame and its select rising. For a
    // timed write, also the management edge that first samples the select,
    // the edge three later that raises the crossing request, and the next
    // edge of the domain clock, to report the phases met.
    realtime sclk_rose_at        = 0.0;
    realtime frame_last_edge     = 0.0;
    realtime select_rose_at      = 0.0;
    realtime select_sampled_at   = 0.0;
    realtime request_raised_at   = 0.0;
    realtime domain_sampled_at   = 0.0;
    int      timed_domain        = -1;

    always @(posedge spi_clock)
        if (!spi_select_n)
            sclk_rose_at = $realtime;

    always @(posedge spi_select_n) begin
        frame_last_edge = sclk_rose_at;
        select_rose_at  = $realtime;
        if (timed_domain >= 0) begin
            @(posedge dut.management_clock);
            select_sampled_at = $realtime;
            repeat (3) @(posedge dut.management_clock);
            request_raised_at = $realtime;
            case (timed_domain)
                CLIENT_DOMAIN: @(posedge dut.client_word_clock);
                CORE_DOMAIN:   @(posedge dut.core_clock);
                default:       @(posedge dut.line_word_clock);
            endcase
            domain_sampled_at = $realtime;
        end
    end

    // ------------------------------------------------------------------------
    // Timed writes
    // ------------------------------------------------------------------------

    // +latency_tighten=N moves both bounds N domain cycles inwards, to show
    // that the check fails.
    int      latency_tighten = 0;
    realtime latency_least [TARGETS];
    realtime latency_most [TARGETS];
    logic    near_minimum [TARGETS];
    logic    near_maximum [TARGETS];
    int      latency_passed [TARGETS];

    // rounding of the simulated clock edges to 1 ps
    localparam realtime EDGE_TOLERANCE = 5.0;

    // One write's latency against the derived bounds: from the last SCLK
    // rising edge through the select, 3 to 4 management cycles to the
    // crossing request, then TARGET_CYCLES to TARGET_CYCLES + 1 domain cycles.
    task automatic judge_write(input int target, input int write_number, input int block, input logic [2:0] value);
        realtime domain_period;
        realtime management_period_now;
        realtime select_delay;
        realtime latency;
        realtime lower;
        realtime upper;
        int      flops;
        logic    in_bounds;
        logic    taken;
        string   phases;

        flops                 = TARGET_FLOPS[target];
        domain_period         = average_period[TARGET_DOMAIN[target]];
        management_period_now = average_period[MANAGEMENT_CLOCK];
        select_delay          = select_rose_at - frame_last_edge;
        latency               = flops_changed_at[flops] - frame_last_edge;
        lower = select_delay + 3.0 * management_period_now + TARGET_CYCLES[target] * domain_period;
        upper = select_delay + 4.0 * management_period_now + (TARGET_CYCLES[target] + 1) * domain_period;

        if (latency < lower + domain_period)
            near_minimum[target] = 1'b1;
        if (latency > upper - domain_period)
            near_maximum[target] = 1'b1;
        if (latency < latency_least[target])
            latency_least[target] = latency;
        if (latency > latency_most[target])
            latency_most[target] = latency;

        lower     = lower + latency_tighten * domain_period;
        upper     = upper - latency_tighten * domain_period;
        taken     = flops_changes[flops] == 1 && flops_of(flops, block) == {1'b0, value};
        in_bounds = latency >= lower - EDGE_TOLERANCE && latency <= upper + EDGE_TOLERANCE;
        if (taken && in_bounds)
            latency_passed[target]++;
        phases = $sformatf("select %0.2f ns before a management edge, request %0.2f ns before a domain edge",
                           (select_sampled_at - select_rose_at) / 1000.0,
                           (domain_sampled_at - request_raised_at) / 1000.0);
        check($sformatf("latency_%s_%0d", target_name(target), write_number), taken && in_bounds,
              $sformatf("block %0d, %0d changes, CONTROL %h, %0.3f ns after the last SCLK edge, bounds %0.3f to %0.3f, %s",
                        block, flops_changes[flops], flops_of(flops, block), latency / 1000.0, lower / 1000.0,
                        upper / 1000.0, phases));
    endtask

    // Shifts a frame so that its select rises SELECT_FRACTION of a
    // management cycle before the management edge that samples it. With a
    // REQUEST_FRACTION from 0 to 1, that edge is also chosen so that the
    // crossing request, three management edges later, comes about that
    // fraction of a domain cycle before a domain edge. The frame and the
    // select take SELECT_SETUP plus 129 SCLK half periods.
    localparam int PLACEMENT_EDGES = 4000;

    task automatic place_select(input int domain, input real select_fraction, input real request_fraction);
        realtime frame_length;
        realtime management_period_now;
        realtime domain_period;
        realtime sampled;
        realtime request;
        real     fraction;

        frame_length          = host.SELECT_SETUP_PS + 129.0 * host.HALF_PERIOD_PS;
        management_period_now = average_period[MANAGEMENT_CLOCK];
        domain_period         = average_period[domain];
        sampled = edge_after(last_edge[MANAGEMENT_CLOCK], management_period_now,
                             $realtime + frame_length + management_period_now, 1);
        if (request_fraction >= 0.0)
            for (int k = 0; k < PLACEMENT_EDGES; k++) begin
                request  = sampled + 3.0 * management_period_now;
                fraction = (edge_after(last_edge[domain], domain_period, request, 1) - request) / domain_period;
                if (fraction > request_fraction - 0.1 && fraction < request_fraction + 0.1)
                    break;
                sampled = sampled + management_period_now;
            end
        #(sampled - select_fraction * management_period_now - frame_length - $realtime);
    endtask

    // The first write of a target is placed near the lowest latency and the
    // second near the highest. The others take spread select phases and
    // whatever domain phase the drift gives.
    logic [2:0] written [4][20];

    task automatic timed_writes(input int target);
        int         block;
        int         flops;
        real        select_fraction;
        real        request_fraction;
        logic [2:0] value;

        flops = TARGET_FLOPS[target];
        for (int i = 0; i < TIMED_WRITES; i++) begin
            case (target)
                0:       block = (5 * i) % 16;
                1:       block = 16 + i % 4;
                2:       block = i % 4;
                default: block = (7 * i + 2) % 16;
            endcase
            value                 = written[flops][block] + 3'd1;
            written[flops][block] = value;

            select_fraction  = 0.1 + 0.16 * real'((5 * i) % 6);
            request_fraction = -1.0;
            if (i == 0) begin
                select_fraction  = 0.02;
                request_fraction = 0.2;
            end else if (i == 1) begin
                select_fraction  = 0.98;
                request_fraction = 0.8;
            end
            place_select(TARGET_DOMAIN[target], select_fraction, request_fraction);
            flops_changes = '{0, 0, 0, 0};
            timed_domain  = TARGET_DOMAIN[target];
            register_write_queued(TARGET_BASE[target] + 16'(16 * (block % 16)) + TEST_CONTROL, 32'(value));
            timed_domain  = -1;

            judge_write(target, i, block, value);
            if (target == 3)
                judge_write(4, i, block, value);
        end
    endtask

    task automatic latency_scenario();
        void'($value$plusargs("latency_tighten=%d", latency_tighten));
        for (int target = 0; target < TARGETS; target++) begin
            latency_least[target]  = 1.0e12;
            latency_most[target]   = 0.0;
            near_minimum[target]   = 1'b0;
            near_maximum[target]   = 1'b0;
            latency_passed[target] = 0;
        end
        foreach (written[flops, block])
            written[flops][block] = 3'd0;

        power_up();
        phase("test page writes timed from the last SCLK edge");
        for (int target = 0; target < 4; target++)
            timed_writes(target);
        frames_finish();

        // each window must be met near both ends, or a bound one cycle too
        // wide would pass unseen
        for (int target = 0; target < TARGETS; target++)
            check($sformatf("latency_%s_range", target_name(target)), near_minimum[target] && near_maximum[target],
                  $sformatf("%0d of %0d writes in bounds, %0.3f to %0.3f ns, lowest domain cycle %0s, highest %0s",
                            latency_passed[target], TIMED_WRITES, latency_least[target] / 1000.0,
                            latency_most[target] / 1000.0, near_minimum[target] ? "reached" : "missed",
                            near_maximum[target] ? "reached" : "missed"));
        finish_run();
    endtask
