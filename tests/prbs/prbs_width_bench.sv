// ============================================================================
// prbs_width_bench.sv
// Generator and checker checks at one bus width
// ============================================================================

`timescale 1ns / 1ps

module prbs_width_bench #(
    parameter int WIDTH         = 4,
    parameter bit CHECKER_TESTS = 1'b1,
    parameter int SEED          = 1
) (
    input  logic clock,
    input  logic start,
    output logic done,
    output int   failure_count
);

    localparam int COUNT_WIDTH     = $clog2(WIDTH + 1);
    localparam int SEQUENCE_LENGTH = 1 << 16;
    localparam int LATENCY         = 3;
    // the window is summed a cycle after the errors are counted
    localparam int LOSS_LATENCY    = LATENCY + 1;
    localparam int LOCK_BITS       = 64;
    localparam int WINDOW          = 256;
    localparam int LOSS_ERRORS     = 16;

    localparam logic [31:0] IDLE_WORD = 32'h6193BD41;

    int tap_n [4] = '{7, 15, 23, 31};
    int tap_k [4] = '{6, 14, 18, 28};

    // ------------------------------------------------------------------------
    // Devices under test
    // ------------------------------------------------------------------------

    logic             reset = 1'b1;

    logic [1:0]       generator_pattern = '0;
    logic             generator_invert  = 1'b0;
    logic             generator_restart = 1'b0;
    logic             generator_advance = 1'b0;
    logic             generator_inject  = 1'b0;
    logic [WIDTH-1:0] generator_bits;

    logic [1:0]             checker_pattern = '0;
    logic                   checker_invert  = 1'b0;
    logic                   checker_enable  = 1'b0;
    logic                   checker_restart = 1'b0;
    logic                   drive_valid     = 1'b0;
    logic [WIDTH-1:0]       drive_data      = '0;
    logic                   loopback        = 1'b0;
    logic                   checker_valid;
    logic [WIDTH-1:0]       checker_data;
    logic                   checker_locked;
    logic                   checker_lock_lost;
    logic [COUNT_WIDTH-1:0] checker_error_count;

    prbs_generator #(.WIDTH(WIDTH)) pattern_generator (
        .clock   (clock),
        .reset   (reset),
        .pattern (generator_pattern),
        .invert  (generator_invert),
        .restart (generator_restart),
        .advance (generator_advance),
        .inject  (generator_inject),
        .bits    (generator_bits)
    );

    assign checker_valid = loopback ? generator_advance : drive_valid;
    assign checker_data  = loopback ? generator_bits : drive_data;

    prbs_checker #(.WIDTH(WIDTH)) pattern_checker (
        .clock       (clock),
        .reset       (reset),
        .pattern     (checker_pattern),
        .invert      (checker_invert),
        .enable      (checker_enable),
        .restart     (checker_restart),
        .data_valid  (checker_valid),
        .data        (checker_data),
        .locked      (checker_locked),
        .lock_lost   (checker_lock_lost),
        .error_count (checker_error_count)
    );

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    typedef enum int {
        CHECK_GENERATOR_SEQUENCE,
        CHECK_GENERATOR_RESTART,
        CHECK_GENERATOR_INJECT,
        CHECK_LOCK_TIME,
        CHECK_RELOCK,
        CHECK_NO_LOCK,
        CHECK_ERROR_COUNT,
        CHECK_WINDOW,
        CHECK_LOCK_LOST_PULSE,
        CHECK_CHECKER_RESTART,
        CHECK_ENABLE_RESET,
        CHECK_LOOPBACK,
        CHECK_COUNT
    } check_t;

    string check_name [CHECK_COUNT] = '{"generator sequence", "generator restart", "generator inject",
        "lock time", "relock after a loss", "no false lock", "error count", "loss window", "lock_lost pulse",
        "checker restart", "enable and reset", "generator to checker"};

    function automatic string padded(input string text, input int width);
        string result = text;
        while (result.len() < width)
            result = {result, " "};
        return result;
    endfunction

    int passes   [CHECK_COUNT];
    int failures [CHECK_COUNT];

    task automatic check(input check_t which, input bit condition, input string message);
        if (condition) begin
            passes[which]++;
        end else begin
            failures[which]++;
            if (failures[which] <= 5)
                $display("FAIL width %0d %s at %0t: %s", WIDTH, check_name[which], $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Random numbers (xorshift)
    // ------------------------------------------------------------------------

    int unsigned random_state = 32'h2545F491 ^ (SEED * 32'h9E3779B9);

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return (random_next() % 100) < percent;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % unsigned'(high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Reference sequences from the all-ones start
    // ------------------------------------------------------------------------

    bit reference [4][SEQUENCE_LENGTH];

    initial begin
        for (int p = 0; p < 4; p++) begin
            for (int n = 0; n < tap_n[p]; n++)
                reference[p][n] = 1'b1;
            for (int n = tap_n[p]; n < SEQUENCE_LENGTH; n++)
                reference[p][n] = reference[p][n - tap_n[p]] ^ reference[p][n - tap_k[p]];
        end
    end

    function automatic logic [WIDTH-1:0] expected_word(input int pattern, input int position, input bit invert);
        for (int i = 0; i < WIDTH; i++)
            expected_word[WIDTH - 1 - i] = reference[pattern][position + i] ^ invert;
    endfunction

    // ------------------------------------------------------------------------
    // Checker input stream and its reference search
    // ------------------------------------------------------------------------

    bit stream [$];

    task automatic append_constant(input bit value, input int length);
        repeat (length) stream.push_back(value);
    endtask

    task automatic append_random(input int length);
        repeat (length) stream.push_back(1'(random_next() >> 7));
    endtask

    // any phase: the register starts from a random nonzero state
    task automatic append_prbs(input int pattern, input bit invert, input int length);
        bit history [] = new[length];
        bit zero = 1'b1;
        for (int i = 0; i < tap_n[pattern]; i++) begin
            history[i] = 1'(random_next() >> 11);
            zero &= !history[i];
        end
        if (zero)
            history[0] = 1'b1;
        for (int n = tap_n[pattern]; n < length; n++)
            history[n] = history[n - tap_n[pattern]] ^ history[n - tap_k[pattern]];
        for (int n = 0; n < length; n++)
            stream.push_back(history[n] ^ invert);
    endtask

    task automatic append_scrambled_idle(input int length);
        bit scrambled [] = new[length + 43];
        int offset = random_range(0, 31);
        for (int i = 0; i < 43; i++)
            scrambled[i] = 1'(random_next() >> 9);
        for (int n = 0; n < length; n++) begin
            scrambled[n + 43] = IDLE_WORD[31 - ((n + offset) % 32)] ^ scrambled[n];
            stream.push_back(scrambled[n + 43]);
        end
    endtask

    task automatic append_training(input int length);
        bit phase = 1'(random_next() >> 3);
        for (int n = 0; n < length; n++)
            stream.push_back(phase ^ n[0]);
    endtask

    // First bit at which 64 predictions in a row are correct, searching from 'from' with the count at 0
    function automatic int reference_lock(input int pattern, input bit invert, input int from);
        int count = 0;
        for (int n = from; n < stream.size(); n++) begin
            bit stuck = 1'b1;
            for (int i = 1; i <= tap_n[pattern]; i++)
                if (stream[n - i] != invert)
                    stuck = 1'b0;
            if (stuck)
                count = 0;
            else if ((stream[n] ^ invert) == (stream[n - tap_n[pattern]] ^ stream[n - tap_k[pattern]] ^ invert ^ invert))
                count++;
            else
                count = 0;
            if (count == LOCK_BITS)
                return n;
        end
        return -1;
    endfunction

    task automatic flip(input int position);
        stream[position] = !stream[position];
    endtask

    // ------------------------------------------------------------------------
    // Checker monitor
    // ------------------------------------------------------------------------

    // fed counts the stream bits taken at clock edges, and events record it
    int     fed;
    longint error_sum;
    bit     locked_before;
    bit     lost_before;
    int     rise_fed [$];
    int     fall_fed [$];
    int     lost_fed [$];
    int     lost_wide;
    int     stray_counts;

    task automatic monitor_clear();
        error_sum = 0;
        rise_fed.delete();
        fall_fed.delete();
        lost_fed.delete();
        lost_wide    = 0;
        stray_counts = 0;
    endtask

    always @(negedge clock) begin
        error_sum += longint'(checker_error_count);

        // a count above WIDTH, or one with no lock in this or the last cycle
        if (int'(checker_error_count) > WIDTH ||
            (checker_error_count != 0 && !checker_locked && !locked_before && !checker_lock_lost))
            stray_counts++;
        if (checker_locked && !locked_before)
            rise_fed.push_back(fed);
        if (!checker_locked && locked_before)
            fall_fed.push_back(fed);
        if (checker_lock_lost) begin
            lost_fed.push_back(fed);
            if (lost_before)
                lost_wide++;
        end
        locked_before = checker_locked;
        lost_before   = checker_lock_lost;
    end

    // ------------------------------------------------------------------------
    // Checker drive
    // ------------------------------------------------------------------------

    // inputs change one time unit after the rising edge
    task automatic next_edge();
        @(posedge clock);
        #1;
    endtask

    task automatic feed(input int from, input int to, input int valid_percent);
        int position = from;
        while (position + WIDTH <= to) begin
            drive_valid = chance(valid_percent);
            for (int i = 0; i < WIDTH; i++)
                drive_data[WIDTH - 1 - i] = drive_valid ? stream[position + i] : 1'(random_next() >> 5);
            @(posedge clock);
            if (drive_valid) begin
                position += WIDTH;
                fed      += WIDTH;
            end
            #1;
        end
        drive_valid = 1'b0;
    endtask

    task automatic idle_cycles(input int count);
        drive_valid = 1'b0;
        repeat (count) next_edge();
    endtask

    task automatic pulse_checker_restart(input int pattern, input bit invert);
        checker_pattern = 2'(pattern);
        checker_invert  = invert;
        checker_restart = 1'b1;
        next_edge();
        checker_restart = 1'b0;
    endtask

    task automatic new_stream(input int pattern, input bit invert);
        idle_cycles(2);
        pulse_checker_restart(pattern, invert);
        idle_cycles(LATENCY);
        stream.delete();
        fed = 0;
        monitor_clear();
    endtask

    function automatic bit in_range(input int value, input int low, input int high);
        return value >= low && value <= high;
    endfunction

    // bits taken once the word holding this bit has gone in
    function automatic int word_end(input int position);
        return (position / WIDTH + 1) * WIDTH;
    endfunction

    // ------------------------------------------------------------------------
    // Generator checks
    // ------------------------------------------------------------------------

    // Consumed words are compared against the reference; 'flips' lists inverted bit positions
    int consumed_position;
    int consumed_flips [$];

    task automatic generator_consume(input int pattern, input bit invert, input bit advance);
        logic [WIDTH-1:0] expected;
        generator_advance = advance;
        @(negedge clock);
        if (advance) begin
            expected = expected_word(pattern, consumed_position, invert);
            for (int i = 0; i < WIDTH; i++)
                if (generator_bits[WIDTH - 1 - i] !== expected[WIDTH - 1 - i])
                    consumed_flips.push_back(consumed_position + i);
            consumed_position += WIDTH;
        end
        @(posedge clock);
        #1;
        generator_advance = 1'b0;
        generator_inject  = 1'b0;
        generator_restart = 1'b0;
    endtask

    task automatic generator_start(input int pattern, input bit invert, input bit advance);
        generator_pattern = 2'(pattern);
        generator_invert  = invert;
        generator_restart = 1'b1;
        generator_advance = advance;
        next_edge();
        generator_restart = 1'b0;
        generator_advance = 1'b0;
        consumed_position = 0;
        consumed_flips.delete();
    endtask

    task automatic generator_sequence_checks(input int pattern, input bit invert);
        int words = (pattern == 0) ? 200 : 10240 / WIDTH;
        logic [WIDTH-1:0] first;

        // first word after restart, before anything is consumed
        generator_start(pattern, invert, 1'b0);
        repeat (3) begin
            @(negedge clock);
            check(CHECK_GENERATOR_RESTART, generator_bits === expected_word(pattern, 0, invert),
                  $sformatf("pattern %0d invert %0d: first word %h, expected %h", pattern, invert,
                            generator_bits, expected_word(pattern, 0, invert)));
            next_edge();
        end

        // long run with random advance
        while (consumed_position < words * WIDTH)
            generator_consume(pattern, invert, chance(70));
        check(CHECK_GENERATOR_SEQUENCE, consumed_flips.size() == 0,
              $sformatf("pattern %0d invert %0d: %0d wrong bits in %0d, first at bit %0d", pattern, invert,
                        consumed_flips.size(), consumed_position,
                        consumed_flips.size() ? consumed_flips[0] : -1));

        // restart in mid-run, with and without advance in the same cycle
        for (int collide = 0; collide < 2; collide++) begin
            repeat (random_range(1, 9))
                generator_consume(pattern, invert, 1'b1);
            generator_pattern = 2'(pattern);
            generator_invert  = invert;
            generator_restart = 1'b1;
            generator_advance = 1'(collide);
            @(negedge clock);
            check(CHECK_GENERATOR_RESTART, generator_bits === expected_word(pattern, 0, invert),
                  $sformatf("pattern %0d invert %0d: word in the restart cycle %h, expected %h", pattern, invert,
                            generator_bits, expected_word(pattern, 0, invert)));
            next_edge();
            generator_restart = 1'b0;
            generator_advance = 1'b0;
            consumed_position = 0;
            consumed_flips.delete();
            @(negedge clock);
            first = generator_bits;
            check(CHECK_GENERATOR_RESTART, first === expected_word(pattern, 0, invert),
                  $sformatf("pattern %0d invert %0d advance %0d: word after restart %h, expected %h", pattern,
                            invert, collide, first, expected_word(pattern, 0, invert)));
            next_edge();
            repeat (40)
                generator_consume(pattern, invert, chance(80));
            check(CHECK_GENERATOR_RESTART, consumed_flips.size() == 0,
                  $sformatf("pattern %0d invert %0d advance %0d: %0d wrong bits after restart", pattern, invert,
                            collide, consumed_flips.size()));
        end
    endtask

    task automatic expect_single_flip(input string name, input int position);
        check(CHECK_GENERATOR_INJECT, consumed_flips.size() == 1 && consumed_flips[0] == position,
              $sformatf("%s: inverted bits %p, expected only bit %0d", name, consumed_flips, position));
        consumed_flips.delete();
    endtask

    task automatic generator_inject_checks(input int pattern, input bit invert);
        int position;

        generator_start(pattern, invert, 1'b0);
        repeat (5)
            generator_consume(pattern, invert, 1'b1);

        // inject on an idle cycle marks the first bit of the next consumed word
        generator_inject = 1'b1;
        generator_consume(pattern, invert, 1'b0);
        repeat (3)
            generator_consume(pattern, invert, 1'b0);
        position = consumed_position;
        repeat (8)
            generator_consume(pattern, invert, 1'b1);
        expect_single_flip("inject", position);

        // two injects before the next consumed word merge
        generator_inject = 1'b1;
        generator_consume(pattern, invert, 1'b0);
        generator_inject = 1'b1;
        generator_consume(pattern, invert, 1'b0);
        position = consumed_position;
        repeat (8)
            generator_consume(pattern, invert, 1'b1);
        expect_single_flip("two injects", position);

        // back-to-back injects on idle cycles, then many words
        for (int i = 0; i < 3; i++) begin
            generator_inject = 1'b1;
            generator_consume(pattern, invert, 1'b0);
        end
        position = consumed_position;
        repeat (20)
            generator_consume(pattern, invert, chance(60));
        expect_single_flip("three injects", position);

        // inject in a cycle that consumes a word hits this word or the next
        generator_inject = 1'b1;
        position = consumed_position;
        generator_consume(pattern, invert, 1'b1);
        repeat (8)
            generator_consume(pattern, invert, 1'b1);
        check(CHECK_GENERATOR_INJECT, consumed_flips.size() == 1 &&
              (consumed_flips[0] == position || consumed_flips[0] == position + WIDTH),
              $sformatf("inject with advance: inverted bits %p, expected bit %0d or %0d", consumed_flips,
                        position, position + WIDTH));
        consumed_flips.delete();

        // a pending inject survives restart and marks a[0]
        generator_inject = 1'b1;
        generator_consume(pattern, invert, 1'b0);
        generator_start(pattern, invert, 1'b0);
        repeat (10)
            generator_consume(pattern, invert, chance(70));
        expect_single_flip("inject then restart", 0);

        // spaced injects each give one inverted bit at a word start
        for (int i = 0; i < 12; i++) begin
            generator_inject = 1'b1;
            generator_consume(pattern, invert, 1'b0);
            position = consumed_position;
            repeat (random_range(1, 6))
                generator_consume(pattern, invert, chance(70));
            while (consumed_position == position)
                generator_consume(pattern, invert, 1'b1);
            expect_single_flip($sformatf("spaced inject %0d", i), position);
        end
    endtask

    // ------------------------------------------------------------------------
    // Checker checks
    // ------------------------------------------------------------------------

    task automatic expect_no_lock(input string name);
        check(CHECK_NO_LOCK, rise_fed.size() == 0 && lost_fed.size() == 0 && error_sum == 0 &&
              !checker_locked,
              $sformatf("%s: %0d locks (first after %0d bits), %0d lock_lost, %0d errors", name,
                        rise_fed.size(), rise_fed.size() ? rise_fed[0] : -1, lost_fed.size(), error_sum));
    endtask

    // Lock at an exact bit, then windows of 15 errors, then a window of 16
    task automatic window_checks(input int pattern, input bit invert);
        int n = tap_n[pattern];
        int offset;
        int preamble;
        int lock_bit;
        int first;
        int relock_bit;
        int expected_errors;

        new_stream(pattern, invert);
        append_constant(invert, n);
        append_prbs(pattern, invert, 4000);
        offset = reference_lock(pattern, invert, n);

        // a longer stuck preamble places the lock at the end of a word
        preamble = (WIDTH - (offset + 1) % WIDTH) % WIDTH;
        repeat (preamble) stream.push_front(invert);
        lock_bit = offset + preamble;
        first    = lock_bit + 1;

        // window 0 and 1: 15 each, packed around the boundary between them
        flip(first + 2 * WIDTH);
        for (int i = 0; i < 14; i++)
            flip(first + WINDOW - 1 - 2 * i);
        for (int i = 0; i < 14; i++)
            flip(first + WINDOW + 2 * i);
        flip(first + 2 * WINDOW - 1);

        // window 2: 16, the last one on its final bit
        flip(first + 2 * WINDOW);
        for (int i = 0; i < 14; i++)
            flip(first + 2 * WINDOW + 100 + 3 * i);
        flip(first + 3 * WINDOW - 1);
        expected_errors = 46;

        relock_bit = reference_lock(pattern, invert, first + 3 * WINDOW);
        feed(0, relock_bit + 40 * WIDTH, 100);
        idle_cycles(LATENCY + 1);

        check(CHECK_LOCK_TIME, rise_fed.size() >= 1 && in_range(rise_fed[0], lock_bit + 1, lock_bit + 1 + LATENCY * WIDTH),
              $sformatf("pattern %0d invert %0d: locked after %0d bits, 64th correct prediction at bit %0d",
                        pattern, invert, rise_fed.size() ? rise_fed[0] : -1, lock_bit));
        check(CHECK_WINDOW, fall_fed.size() >= 1 && fall_fed[0] >= first + 3 * WINDOW &&
              fall_fed[0] <= first + 3 * WINDOW + LOSS_LATENCY * WIDTH,
              $sformatf("pattern %0d invert %0d: lock fell after %0d bits, window of 16 ends at %0d", pattern,
                        invert, fall_fed.size() ? fall_fed[0] : -1, first + 3 * WINDOW));
        check(CHECK_LOCK_LOST_PULSE, lost_fed.size() == 1 && lost_wide == 0 &&
              in_range(lost_fed[0], first + 3 * WINDOW, first + 3 * WINDOW + LOSS_LATENCY * WIDTH),
              $sformatf("pattern %0d invert %0d: lock_lost at %p, %0d wide pulses", pattern, invert, lost_fed,
                        lost_wide));
        check(CHECK_ERROR_COUNT, error_sum == expected_errors && stray_counts == 0,
              $sformatf("pattern %0d invert %0d: %0d errors counted, %0d expected (%0d stray counts)", pattern,
                        invert, error_sum, expected_errors, stray_counts));
        check(CHECK_RELOCK, rise_fed.size() == 2 &&
              in_range(rise_fed[1], relock_bit + 1, relock_bit + 1 + (LATENCY + 1) * WIDTH) && checker_locked,
              $sformatf("pattern %0d invert %0d: locks after %p bits, relock expected after %0d (%0d bits after the window end)",
                        pattern, invert, rise_fed, relock_bit + 1, relock_bit + 1 - (first + 3 * WINDOW)));
    endtask

    // One error in each of the first words after the lock counts once each
    task automatic first_word_checks(input int pattern, input bit invert);
        int n = tap_n[pattern];
        int offset;
        int preamble;
        int lock_bit;

        new_stream(pattern, invert);
        append_constant(invert, n);
        // enough pattern for the lock and the 100 words fed after it
        append_prbs(pattern, invert, 1200 + 100 * WIDTH);
        offset   = reference_lock(pattern, invert, n);
        preamble = (WIDTH - (offset + 1) % WIDTH) % WIDTH;
        repeat (preamble) stream.push_front(invert);
        lock_bit = offset + preamble;

        for (int word = 0; word < 3; word++)
            flip(lock_bit + 1 + word * WIDTH + random_range(0, WIDTH - 1));

        feed(0, word_end(lock_bit) + 100 * WIDTH, 100);
        idle_cycles(LATENCY + 1);
        check(CHECK_ERROR_COUNT, rise_fed.size() == 1 && fall_fed.size() == 0 && lost_fed.size() == 0 &&
              error_sum == 3 && stray_counts == 0,
              $sformatf("pattern %0d invert %0d: errors in the 3 words after the lock gave %0d locks, %0d lock falls, %0d errors counted",
                        pattern, invert, rise_fed.size(), fall_fed.size(), error_sum));
    endtask

    // Data gaps, single errors, and 16 packed errors in one window
    task automatic error_checks(input int pattern, input bit invert);
        int n = tap_n[pattern];
        int lock_bit;
        int first;
        int position;
        int injected = 0;
        int window;
        int cluster;
        int end_bit;

        new_stream(pattern, invert);
        append_constant(invert, n);
        append_random(random_range(20, 200));
        append_prbs(pattern, invert, 12000);
        end_bit  = stream.size() - stream.size() % WIDTH;
        lock_bit = reference_lock(pattern, invert, n);
        first    = lock_bit + 1;

        // single errors spaced apart, at most 13 in any 256 bits
        position = first + 4 * WIDTH;
        repeat (60) begin
            position += random_range(20, 70);
            flip(position);
            injected++;
        end

        // 16 errors in 46 bits in the middle of a later window
        window  = (position - first) / WINDOW + 2;
        cluster = first + window * WINDOW + 100;
        for (int i = 0; i < LOSS_ERRORS; i++)
            flip(cluster + 3 * i);
        injected += LOSS_ERRORS;

        feed(0, end_bit, 70);
        idle_cycles(LATENCY + 1);

        check(CHECK_LOCK_TIME, rise_fed.size() >= 1 &&
              in_range(rise_fed[0], lock_bit + 1, word_end(lock_bit) + LATENCY * WIDTH),
              $sformatf("pattern %0d invert %0d with gaps: locked after %0d bits, 64th correct prediction at bit %0d",
                        pattern, invert, rise_fed.size() ? rise_fed[0] : -1, lock_bit));
        check(CHECK_ERROR_COUNT, error_sum == injected && stray_counts == 0,
              $sformatf("pattern %0d invert %0d with gaps: %0d errors counted, %0d injected", pattern, invert,
                        error_sum, injected));
        check(CHECK_WINDOW, lost_fed.size() == 1 &&
              in_range(lost_fed[0], word_end(cluster + 3 * (LOSS_ERRORS - 1)),
                       first + (window + 1) * WINDOW + LOSS_LATENCY * WIDTH),
              $sformatf("pattern %0d invert %0d: lock_lost at %p, 16 errors from bit %0d, window ends at %0d",
                        pattern, invert, lost_fed, cluster, first + (window + 1) * WINDOW));
        check(CHECK_LOCK_LOST_PULSE, lost_wide == 0 && fall_fed.size() == 1,
              $sformatf("pattern %0d invert %0d: %0d wide pulses, %0d lock falls", pattern, invert, lost_wide,
                        fall_fed.size()));
        check(CHECK_RELOCK, rise_fed.size() == 2 && checker_locked,
              $sformatf("pattern %0d invert %0d: %0d locks, relock missing", pattern, invert, rise_fed.size()));
    endtask

    // Restart while locked, to the same, a wrong and the inverted pattern
    task automatic restart_checks(input int pattern, input bit invert);
        int n = tap_n[pattern];
        int wrong = (pattern + 1 + random_range(0, 2)) % 4;
        int segment;
        int at;

        new_stream(pattern, invert);
        append_random(random_range(0, 50));
        append_prbs(pattern, invert, 16000);
        segment = 2000 - 2000 % WIDTH;

        feed(0, segment, 90);
        check(CHECK_LOCK_TIME, checker_locked && rise_fed.size() == 1,
              $sformatf("pattern %0d invert %0d: not locked before restart", pattern, invert));

        // same pattern: searching again, no lock_lost, locks after 64 to N + 64 bits
        at = fed;
        checker_restart = 1'b1;
        next_edge();
        checker_restart = 1'b0;
        repeat (LATENCY) next_edge();
        check(CHECK_CHECKER_RESTART, !checker_locked && fall_fed.size() == 1,
              $sformatf("pattern %0d invert %0d: still locked after restart", pattern, invert));
        feed(segment, 2 * segment, 90);
        check(CHECK_CHECKER_RESTART, rise_fed.size() == 2 &&
              in_range(rise_fed[1] - at, LOCK_BITS - WIDTH, n + LOCK_BITS + (LATENCY + 1) * WIDTH),
              $sformatf("pattern %0d invert %0d: relock %0d bits after restart", pattern, invert,
                        rise_fed.size() > 1 ? rise_fed[1] - at : -1));

        // wrong pattern never locks on this data
        pulse_checker_restart(wrong, invert);
        feed(2 * segment, 4 * segment, 90);
        check(CHECK_NO_LOCK, rise_fed.size() == 2 && !checker_locked,
              $sformatf("pattern %0d invert %0d: locked with pattern %0d set", pattern, invert, wrong));

        // inverted sense never locks either
        pulse_checker_restart(pattern, !invert);
        feed(4 * segment, 5 * segment, 90);
        check(CHECK_NO_LOCK, rise_fed.size() == 2 && !checker_locked,
              $sformatf("pattern %0d invert %0d: locked with INVERT %0d set", pattern, invert, !invert));

        // and back
        at = fed;
        pulse_checker_restart(pattern, invert);
        feed(5 * segment, 6 * segment, 90);
        check(CHECK_CHECKER_RESTART, rise_fed.size() == 3 && checker_locked &&
              rise_fed[2] - at <= n + LOCK_BITS + (LATENCY + 1) * WIDTH,
              $sformatf("pattern %0d invert %0d: no relock after the pattern was set back", pattern, invert));
        check(CHECK_CHECKER_RESTART, lost_fed.size() == 0 && error_sum == 0,
              $sformatf("pattern %0d invert %0d: restarts gave %0d lock_lost and %0d errors", pattern, invert,
                        lost_fed.size(), error_sum));
    endtask

    // Streams that must never lock a checker set to this pattern
    task automatic false_lock_checks(input int pattern, input bit invert);
        for (int kind = 0; kind < 9; kind++) begin
            string name;
            new_stream(pattern, invert);
            case (kind)
                0: begin name = "scrambled idle words"; append_scrambled_idle(6000); end
                1: begin name = "training"; append_training(3000); end
                2: begin name = "all zeros"; append_constant(1'b0, 2000); end
                3: begin name = "all ones"; append_constant(1'b1, 2000); end
                4: begin name = "random data"; append_random(4000); end
                5: begin name = "inverted sense"; append_prbs(pattern, !invert, 3000); end
                default: begin
                    name = $sformatf("pattern %0d", (pattern + kind - 5) % 4);
                    append_prbs((pattern + kind - 5) % 4, 1'(random_next() >> 4), 3000);
                end
            endcase
            feed(0, stream.size() - stream.size() % WIDTH, 85);
            idle_cycles(LATENCY);
            expect_no_lock($sformatf("pattern %0d invert %0d on %s", pattern, invert, name));
        end
    endtask

    // ENABLE low holds the search, reset returns to searching
    task automatic enable_reset_checks(input int pattern, input bit invert);
        int n = tap_n[pattern];
        int at;

        new_stream(pattern, invert);
        append_prbs(pattern, invert, 6000);
        checker_enable = 1'b0;
        feed(0, 800, 100);
        check(CHECK_ENABLE_RESET, rise_fed.size() == 0 && error_sum == 0,
              $sformatf("pattern %0d invert %0d: locked or counted with ENABLE low", pattern, invert));

        at = fed;
        checker_enable = 1'b1;
        feed(800, 1600, 100);
        check(CHECK_ENABLE_RESET, rise_fed.size() == 1 && rise_fed[0] - at <= n + LOCK_BITS + (LATENCY + 1) * WIDTH,
              $sformatf("pattern %0d invert %0d: no lock after ENABLE", pattern, invert));

        // ENABLE cleared while locked stops counting
        checker_enable = 1'b0;
        flip(1700);
        flip(1800);
        feed(1600, 2400, 100);
        check(CHECK_ENABLE_RESET, !checker_locked && error_sum == 0,
              $sformatf("pattern %0d invert %0d: locked %0d, %0d errors with ENABLE low", pattern, invert,
                        checker_locked, error_sum));
        checker_enable = 1'b1;
        feed(2400, 3200, 100);

        // reset while locked
        check(CHECK_ENABLE_RESET, checker_locked,
              $sformatf("pattern %0d invert %0d: not locked before reset", pattern, invert));
        reset = 1'b1;
        next_edge();
        reset = 1'b0;
        repeat (LATENCY) next_edge();
        check(CHECK_ENABLE_RESET, !checker_locked,
              $sformatf("pattern %0d invert %0d: locked after reset", pattern, invert));
        at = fed;
        feed(3200, 4000, 100);
        check(CHECK_ENABLE_RESET, checker_locked && rise_fed[rise_fed.size() - 1] - at <= n + LOCK_BITS + (LATENCY + 1) * WIDTH,
              $sformatf("pattern %0d invert %0d: no lock after reset", pattern, invert));
        check(CHECK_ENABLE_RESET, error_sum == 0,
              $sformatf("pattern %0d invert %0d: %0d errors around reset", pattern, invert, error_sum));
    endtask

    // Generator feeding the checker, INJECT counted once each
    task automatic loopback_checks(input int pattern, input bit invert);
        int injected = 0;
        new_stream(pattern, invert);
        loopback = 1'b1;
        generator_start(pattern, invert, 1'b0);
        repeat ((tap_n[pattern] + LOCK_BITS) / WIDTH + LATENCY + 2) begin
            generator_advance = 1'b1;
            next_edge();
        end
        check(CHECK_LOOPBACK, checker_locked, $sformatf("pattern %0d invert %0d: no lock on the generator",
                                                        pattern, invert));
        // two consumed words between injects keep them apart
        repeat (25) begin
            int cycles = random_range(40 / WIDTH + 2, 200 / WIDTH + 3);
            int words  = 0;
            generator_inject = 1'b1;
            injected++;
            while (cycles > 0 || words < 2) begin
                generator_advance = chance(75);
                words += generator_advance;
                cycles--;
                next_edge();
                generator_inject = 1'b0;
            end
        end
        generator_advance = 1'b1;
        repeat (LATENCY + 2) next_edge();
        generator_advance = 1'b0;
        loopback = 1'b0;
        check(CHECK_LOOPBACK, error_sum == injected && lost_fed.size() == 0 && checker_locked,
              $sformatf("pattern %0d invert %0d: %0d injects, %0d errors counted, %0d lock_lost", pattern, invert,
                        injected, error_sum, lost_fed.size()));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        done          = 1'b0;
        failure_count = 0;
        wait (start);
        repeat (3) next_edge();
        reset = 1'b0;
        checker_enable = 1'b1;
        next_edge();

        for (int pattern = 0; pattern < 4; pattern++)
            for (int invert = 0; invert < 2; invert++) begin
                generator_sequence_checks(pattern, 1'(invert));
                generator_inject_checks(pattern, 1'(invert));
                if (!CHECKER_TESTS)
                    continue;
                window_checks(pattern, 1'(invert));
                first_word_checks(pattern, 1'(invert));
                error_checks(pattern, 1'(invert));
                restart_checks(pattern, 1'(invert));
                false_lock_checks(pattern, 1'(invert));
                enable_reset_checks(pattern, 1'(invert));
                loopback_checks(pattern, 1'(invert));
            end

        for (int i = 0; i < CHECK_COUNT; i++) begin
            if (!CHECKER_TESTS && i > CHECK_GENERATOR_INJECT)
                continue;
            $display("width %2d  %s %6d passed %5d failed", WIDTH, padded(check_name[i], 24), passes[i], failures[i]);
            failure_count += failures[i];
            if (passes[i] + failures[i] == 0) begin
                $display("FAIL width %0d %s never ran", WIDTH, check_name[i]);
                failure_count++;
            end
        end
        done = 1'b1;
    end

endmodule
