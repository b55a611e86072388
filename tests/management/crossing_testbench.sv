// ============================================================================
// crossing_testbench.sv
// Register crossing against domain resets around the answer
// ============================================================================

`timescale 1ns / 1ps

module crossing_testbench;

    parameter int RESPONSE_DELAY = 1;

    localparam logic [31:0] RESET_VALUE = 32'h0BAD_0000;
    localparam int          TIMEOUT     = 64;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // 50 MHz less 200 ppm, and the domain 137 ppm fast, so the phase between
    // them walks through every value over the run
    localparam realtime MANAGEMENT_HALF = 10.002;

    localparam realtime management_period = 2.0 * MANAGEMENT_HALF;

    real     domain_mhz = 150.0;
    realtime domain_half;
    realtime domain_period;
    logic    management_clock = 1'b0;
    logic    domain_clock     = 1'b0;

    initial begin
        if (!$value$plusargs("domain_mhz=%f", domain_mhz))
            domain_mhz = 150.0;
        domain_half   = 500.0 / (domain_mhz * 1.000137);
        domain_period = 2.0 * domain_half;
        #1.3;
        forever #(domain_half) domain_clock = ~domain_clock;
    end

    always #(MANAGEMENT_HALF) management_clock = ~management_clock;

    // ------------------------------------------------------------------------
    // Crossing and the domain's register
    // ------------------------------------------------------------------------

    logic        management_reset = 1'b1;
    logic        request          = 1'b0;
    logic        write            = 1'b0;
    logic [7:0]  address          = '0;
    logic [31:0] write_data       = '0;
    logic [3:0]  byte_enable      = '0;
    logic        done;
    logic [31:0] read_data;
    logic        error;
    logic        domain_in_reset;

    logic        domain_reset = 1'b1;
    logic        access_valid;
    logic        access_write;
    logic [7:0]  access_address;
    logic [31:0] access_write_data;
    logic [3:0]  access_byte_enable;
    logic [31:0] access_read_data;

    register_crossing #(
        .ADDRESS_WIDTH  (8),
        .TIMEOUT        (TIMEOUT),
        .RESPONSE_DELAY (RESPONSE_DELAY)
    ) crossing (
        .management_clock   (management_clock),
        .management_reset   (management_reset),
        .request            (request),
        .write              (write),
        .address            (address),
        .write_data         (write_data),
        .byte_enable        (byte_enable),
        .done               (done),
        .read_data          (read_data),
        .error              (error),
        .domain_in_reset    (domain_in_reset),
        .domain_clock       (domain_clock),
        .domain_reset       (domain_reset),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_byte_enable (access_byte_enable),
        .access_read_data   (access_read_data),
        .access_error       (1'b0)
    );

    // one register that the domain reset clears, read data registered
    logic [31:0] register_value;
    logic [31:0] read_register;

    always_ff @(posedge domain_clock) begin
        if (domain_reset) begin
            register_value <= RESET_VALUE;
            read_register  <= '0;
        end else if (access_valid) begin
            read_register <= register_value;
            if (access_write) begin
                for (int b = 0; b < 4; b++)
                    if (access_byte_enable[b])
                        register_value[8*b +: 8] <= access_write_data[8*b +: 8];
            end
        end
    end

    assign access_read_data = read_register;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    function automatic void check(input string name, input logic ok, input string detail);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("crossing_testbench: FAIL %s at %0.3f ns: %s", name, $realtime, detail);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Domain reset
    // ------------------------------------------------------------------------

    // asserted at any moment, released on a domain edge as by a reset synchronizer
    task automatic release_domain();
        @(posedge domain_clock);
        #0.1;
        domain_reset = 1'b0;
    endtask

    task automatic domain_reset_pulse(input realtime at);
        if (at > $realtime)
            #(at - $realtime);
        domain_reset = 1'b1;
        repeat (6) @(posedge domain_clock);
        release_domain();
    endtask

    task automatic wait_domain_out_of_reset();
        while (domain_reset || domain_in_reset)
            @(posedge management_clock);
        repeat (4) @(posedge management_clock);
    endtask

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // The request is raised just after a management edge and taken at the next.
    task automatic issue(input logic is_write, input logic [31:0] data);
        @(posedge management_clock);
        #1.0;
        request     = 1'b1;
        write       = is_write;
        address     = 8'h24;
        write_data  = data;
        byte_enable = 4'hF;
        @(posedge management_clock);
        #1.0;
        request = 1'b0;
    endtask

    task automatic wait_done(output logic got_error, output logic [31:0] got_data, output logic timed_out);
        int cycles;
        cycles    = 0;
        timed_out = 1'b0;
        while (!done && cycles < 4 * TIMEOUT) begin
            @(posedge management_clock);
            #0.5;
            cycles++;
        end
        timed_out = !done;
        got_error = error;
        got_data  = read_data;
        @(posedge management_clock);
        #0.5;
    endtask

    // Time of the domain's answer: the crossing takes the page's response
    // RESPONSE_DELAY domain edges after the edge that takes the strobe. The
    // strobe is seen high half a domain cycle before that edge.
    task automatic answer_time(output realtime answer);
        realtime limit;
        limit = $realtime + 2000.0;
        answer = 0.0;
        while (answer == 0.0 && $realtime < limit) begin
            @(negedge domain_clock);
            if (access_valid)
                answer = $realtime + domain_half + RESPONSE_DELAY * domain_period;
        end
        check("strobe", answer > 0.0, "the access never reached the domain");
    endtask

    // a clean write of a known value, so the reset has something to replace
    task automatic preset(input logic [31:0] value);
        logic        got_error;
        logic [31:0] got_data;
        logic        timed_out;
        issue(1'b1, value);
        wait_done(got_error, got_data, timed_out);
        check("preset", !got_error && !timed_out && register_value == value,
              $sformatf("FE %0d, register %08h", got_error, register_value));
    endtask

    // One access with the domain reset asserting OFFSET after the answer.
    // MUST_FAIL asks for FE, otherwise a normal reply is required.
    int fe_count   = 0;
    int trial_count = 0;

    task automatic trial(input string name, input logic is_write, input realtime offset, input logic must_fail);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic        got_error;
        logic [31:0] got_data;
        logic        timed_out;
        realtime     answer;
        old_value = 32'hC0DE_0000 | 32'(trial_count);
        new_value = 32'h600D_0000 | 32'(trial_count);
        trial_count++;

        // every handshake settles before the next request
        repeat (10) @(posedge management_clock);
        preset(old_value);
        repeat (10) @(posedge management_clock);

        fork
            issue(is_write, new_value);
            begin
                answer_time(answer);
                if (answer > 0.0)
                    domain_reset_pulse(answer + offset);
            end
            wait_done(got_error, got_data, timed_out);
        join
        wait_domain_out_of_reset();
        if (got_error)
            fe_count++;

        check({name, "_no_timeout"}, !timed_out, "no done");
        if (must_fail)
            check(name, got_error && (is_write || got_data == 32'd0),
                  $sformatf("%s, reset %0.2f ns after the answer: FE %0d, data %08h", is_write ? "write" : "read",
                            offset, got_error, got_data));
        else
            check(name, !got_error && (is_write || got_data == old_value),
                  $sformatf("%s, reset %0.2f ns after the answer: FE %0d, data %08h, expected %08h",
                            is_write ? "write" : "read", offset, got_error, got_data, old_value));

        // a reply without FE never carries what the reset left
        check({name, "_no_reset_data"}, got_error || got_data != RESET_VALUE,
              $sformatf("data %08h", got_data));
    endtask

    // An access raised in the first management cycle that shows the domain
    // out of reset, that is in the cycle after the edge at which the
    // synchronized flag falls, must complete normally.
    task automatic first_cycle_trial(input string name, input logic is_write);
        logic        got_error;
        logic [31:0] got_data;
        logic        timed_out;
        logic [31:0] value;
        value = 32'hF1F5_0000 | 32'(trial_count);
        trial_count++;
        domain_reset = 1'b1;
        repeat (8) @(posedge domain_clock);
        fork
            release_domain();
            begin
                do begin
                    @(posedge management_clock);
                    #0.5;
                end while (domain_in_reset);
                #0.5;
                request     = 1'b1;
                write       = is_write;
                address     = 8'h24;
                write_data  = value;
                byte_enable = 4'hF;
                @(posedge management_clock);
                check({name, "_in_first_cycle"}, !domain_in_reset, "flag rose again");
                #1.0;
                request = 1'b0;
                wait_done(got_error, got_data, timed_out);
            end
        join
        check(name, !timed_out && !got_error && (is_write ? register_value == value : got_data == RESET_VALUE),
              $sformatf("%s: FE %0d, data %08h, register %08h", is_write ? "write" : "read", got_error, got_data,
                        register_value));
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        realtime offset;
        realtime step;
        int      swept;
        int      swept_fe;

        #2.0;
        if (domain_period == 0.0)
            $fatal(1, "crossing_testbench: domain period not set");
        repeat (4) @(posedge management_clock);
        #1.0;
        management_reset = 1'b0;
        repeat (4) @(posedge domain_clock);
        release_domain();
        wait_domain_out_of_reset();
        $display("crossing_testbench: domain %0.1f MHz, management 50 MHz, RESPONSE_DELAY %0d", domain_mhz,
                 RESPONSE_DELAY);

        // named points around the answer
        for (int w = 0; w < 2; w++) begin
            logic is_write;
            is_write = w == 1;
            trial("one_cycle_before", is_write, -domain_period + 0.1, 1'b1);
            trial("just_before", is_write, -0.1, 1'b1);
            trial("in_answer_cycle", is_write, 0.1, 1'b1);
            trial("one_cycle_after", is_write, domain_period + 0.1, 1'b1);
            trial("management_cycle_after", is_write, management_period - 0.1, 1'b1);
            trial("well_after", is_write, 10.0 * management_period, 1'b0);
            first_cycle_trial("first_cycle", is_write);
        end

        // sweep from one domain cycle before the answer to one management
        // cycle after it, at a step that moves the phase every time
        step     = 0.37;
        swept    = 0;
        swept_fe = fe_count;
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            offset = -domain_period + 0.05 + 0.13 * repeat_count;
            while (offset <= management_period) begin
                trial("sweep", swept % 2 == 1, offset, 1'b1);
                swept++;
                offset += step;
            end
        end
        $display("crossing_testbench: sweep of %0d accesses, %0d FE", swept, fe_count - swept_fe);

        for (int i = 0; i < 4; i++) begin
            first_cycle_trial("first_cycle_repeat", i % 2 == 1);
            #(3.1 * i);
        end

        $display("crossing_testbench: %0d checks passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0)
            $display("PASS crossing_testbench");
        else
            $display("FAIL crossing_testbench");
        $finish;
    end

    initial begin
        #5_000_000;
        $display("crossing_testbench: time limit");
        $display("FAIL crossing_testbench");
        $finish;
    end

endmodule
