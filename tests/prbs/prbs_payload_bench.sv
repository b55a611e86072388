// ============================================================================
// prbs_payload_bench.sv
// Payload checker on 128-bit FIFO words
// ============================================================================

`timescale 1ns / 1ps

module prbs_payload_bench #(
    parameter int SEED = 1
) (
    input  logic clock,
    input  logic start,
    output logic done,
    output int   failure_count
);

    localparam int WORD_BITS  = 128;
    localparam int CELL_WORDS = 16;
    localparam int LOCK_BITS  = 64;
    localparam int HELD_LIMIT = 5;
    localparam int DRAIN      = 64;

    int tap_n [4] = '{7, 15, 23, 31};
    int tap_k [4] = '{6, 14, 18, 28};

    // earliest legal writes after a long stall, then one every eight cycles
    int fastest_run [10] = '{0, 3, 6, 9, 12, 15, 20, 28, 36, 44};

    // extra cycles beyond the earliest legal write, one stall a cell
    int stall_lengths [5] = '{2, 7, 15, 28, 45};

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         reset        = 1'b1;
    logic [1:0]   pattern      = '0;
    logic         invert       = 1'b0;
    logic         enable       = 1'b0;
    logic         restart      = 1'b0;
    logic         write_enable = 1'b0;
    logic [127:0] write_data   = '0;
    logic         locked;
    logic         lock_lost;
    logic [4:0]   error_count;

    payload_checker checker_unit (.*);

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    typedef enum int {
        CHECK_LOCK,
        CHECK_ERRORS,
        CHECK_CLEAN,
        CHECK_NO_LOCK,
        CHECK_SPACING,
        CHECK_FASTEST,
        CHECK_HELD,
        CHECK_COVERAGE,
        CHECK_COUNT
    } check_t;

    string check_name [CHECK_COUNT] = '{
        "lock after 64 predictions",
        "errors equal injections",
        "no errors without injection",
        "no false lock",
        "writes obey rules 1 and 2",
        "fastest run cycles",
        "words held at most 5",
        "coverage"
    };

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
                $display("FAIL payload %s at %0t: %s", check_name[which], $realtime, message);
        end
    endtask

    int unsigned random_state = 32'h3C6EF372 ^ (SEED * 32'h9E3779B9);

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % limit);
    endfunction

    // ------------------------------------------------------------------------
    // Sequence source
    // ------------------------------------------------------------------------

    int          source_code;
    bit          sense;
    logic [63:0] source_state;
    bit          seed_bits [$];

    // bit i of the state is the sequence bit sent i + 1 bits ago
    function automatic void source_start(input int code);
        logic [63:0] seed;
        source_code = code;
        do
            seed = {32'(random_next()), 32'(random_next())} & ((64'd1 << tap_n[code]) - 64'd1);
        while (seed == '0);
        source_state = seed;
        seed_bits.delete();
        for (int i = tap_n[code] - 1; i >= 0; i--)
            seed_bits.push_back(seed[i]);
    endfunction

    function automatic bit source_bit();
        bit value;
        if (seed_bits.size() > 0)
            return seed_bits.pop_front();
        value        = source_state[tap_n[source_code] - 1] ^ source_state[tap_k[source_code] - 1];
        source_state = {source_state[62:0], value};
        return value;
    endfunction

    function automatic logic [127:0] next_word();
        logic [127:0] word;
        for (int i = 0; i < WORD_BITS; i++)
            word[WORD_BITS - 1 - i] = source_bit() ^ sense;
        return word;
    endfunction

    // A word whose last bits give the checker exactly the given number of
    // correct predictions in a row. The sequence starts afresh at bit p, and
    // bit p - 1 is chosen so that the prediction of bit p + N - 1 misses,
    // whatever the checker held before the word.
    function automatic logic [127:0] lock_word(input int code, input int correct);
        bit           bits [WORD_BITS];
        logic [127:0] word;
        int           first = WORD_BITS - tap_n[code] - correct;
        int           missed = first + tap_n[code] - 1;

        source_start(code);
        for (int i = first; i < WORD_BITS; i++)
            bits[i] = source_bit();
        for (int i = 0; i < first - 1; i++)
            bits[i] = 1'(random_next() >> 7);
        bits[first - 1] = !(bits[missed] ^ bits[missed - tap_k[code]]);

        for (int i = 0; i < WORD_BITS; i++)
            word[WORD_BITS - 1 - i] = bits[i] ^ sense;
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    longint error_sum;
    int     lost_count;

    always @(negedge clock) begin
        error_sum  += longint'(error_count);
        lost_count += int'(lock_lost);
    end

    int cycle;

    task automatic next_edge();
        @(posedge clock);
        #1;
        cycle++;
    endtask

    // ------------------------------------------------------------------------
    // Write scheduler
    // ------------------------------------------------------------------------

    // Rule 2 in slack form: with s(j) = w(j) - 8j, a write needs
    // s(J) >= s(j) - 28 for every j <= J - 4, so only the peak slack of the
    // writes older than the last three matters.
    int write_count;
    int last_write;
    int recent_slack [$];
    int slack_peak = -(1 << 30);

    // last writes for the direct check of both rules
    int recent_writes [$];

    // spec model of the queue, free cycle of every word still held
    int word_free [$];
    int last_free = -(1 << 30);
    int most_held;

    // runs of writes at the earliest legal cycle
    int run_start;
    int run_position;
    bit run_full;
    int spaced_three;
    int full_runs;
    int injected;
    int injected_at [7];

    function automatic int rule_earliest();
        if (write_count == 0)
            return -(1 << 30);
        return (last_write + 3 > 8 * write_count + slack_peak - 28) ? last_write + 3
                                                                    : 8 * write_count + slack_peak - 28;
    endfunction

    function automatic bit breaks_rules(input int target);
        for (int distance = 1; distance <= recent_writes.size(); distance++) begin
            int gap = target - recent_writes[recent_writes.size() - distance];
            if (distance == 1 && gap < 3)
                return 1'b1;
            if (distance >= 4 && gap < 4 + 8 * (distance - 4))
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // Returns the words held when the write arrives, not counting one that
    // leaves in the same cycle. The checker starts a word in the cycle after
    // its write at the earliest and frees it seven cycles after the start.
    function automatic int record_write(input int target);
        int held_before;
        int begin_cycle;

        while (word_free.size() > 0 && word_free[0] <= target)
            void'(word_free.pop_front());
        held_before = word_free.size();
        begin_cycle = (target + 1 > last_free + 1) ? target + 1 : last_free + 1;
        last_free   = begin_cycle + 7;
        word_free.push_back(last_free);
        if (word_free.size() > most_held)
            most_held = word_free.size();

        recent_slack.push_back(target - 8 * write_count);
        if (recent_slack.size() > 3) begin
            int oldest = recent_slack.pop_front();
            if (oldest > slack_peak)
                slack_peak = oldest;
        end
        recent_writes.push_back(target);
        if (recent_writes.size() > 40)
            void'(recent_writes.pop_front());
        if (write_count > 0 && target - last_write == 3)
            spaced_three++;
        last_write = target;
        write_count++;
        return held_before;
    endfunction

    task automatic write_word(input int target, input logic [127:0] data);
        while (cycle < target)
            next_edge();
        write_enable = 1'b1;
        write_data   = data;
        next_edge();
        write_enable = 1'b0;
    endtask

    // One word at the earliest cycle that both rules allow, or later by the
    // given delay, with a single-bit error in some of them.
    task automatic send(input int delay, input int inject_percent);
        int           bound = rule_earliest();
        int           target = ((bound > cycle) ? bound : cycle) + delay;
        logic [127:0] word = next_word();
        int           percent = inject_percent;

        // run bookkeeping
        if (target > bound) begin
            run_full     = target - last_write >= 36 || write_count == 0;
            run_start    = target;
            run_position = 0;
            full_runs   += int'(run_full);
        end else begin
            run_position++;
        end
        if (run_full && run_position < 10)
            check(CHECK_FASTEST, target - run_start == fastest_run[run_position],
                  $sformatf("run word %0d at cycle %0d, expected %0d", run_position + 1, target - run_start,
                            fastest_run[run_position]));

        // single-bit error
        if (run_full && run_position < 7)
            percent = inject_percent > 0 ? 50 : 0;
        if (random_below(100) < percent) begin
            int position = random_below(WORD_BITS);
            word[position] = !word[position];
            injected++;
            if (run_full && run_position < 7)
                injected_at[run_position]++;
        end

        place(target, word);
    endtask

    task automatic place(input int target, input logic [127:0] word);
        int held_before;

        check(CHECK_SPACING, !breaks_rules(target), $sformatf("write %0d at cycle %0d", write_count, target));
        held_before = record_write(target);
        check(CHECK_HELD, held_before < HELD_LIMIT,
              $sformatf("write at cycle %0d finds %0d words held", target, held_before));
        write_word(target, word);
    endtask

    // a lock word goes in after a drain, so its write is never early
    task automatic place_alone(input logic [127:0] word);
        int bound = rule_earliest();
        place((bound > cycle) ? bound : cycle, word);
    endtask

    task automatic send_random(input int words, input int inject_percent);
        repeat (words) begin
            int roll = random_below(100);
            int delay = roll < 55 ? 0 :
                        roll < 85 ? 1 + random_below(7) :
                        roll < 97 ? 8 + random_below(33) : 41 + random_below(80);
            send(delay, inject_percent);
        end
    endtask

    // every stall length before every word of a cell
    task automatic send_stalled_cells(input int inject_percent);
        foreach (stall_lengths[length])
            for (int stall_word = 0; stall_word < CELL_WORDS; stall_word++)
                for (int word = 0; word < CELL_WORDS; word++)
                    send(word == stall_word ? stall_lengths[length] : 0, inject_percent);
    endtask

    task automatic drain();
        repeat (DRAIN) next_edge();
    endtask

    task automatic start_stream(input int code, input bit new_sense);
        pattern = 2'(code);
        invert  = new_sense;
        sense   = new_sense;
        restart = 1'b1;
        next_edge();
        restart = 1'b0;
        repeat (3) next_edge();
        clear_counts();
    endtask

    function automatic void clear_counts();
        error_sum  = 0;
        lost_count = 0;
        injected   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Rule 2 broken on purpose
    // ------------------------------------------------------------------------

    // Twelve words three cycles apart. The run stops at the checker's
    // assertion, and run.sh expects it at the write the model names.
    task automatic rule_break_run();
        int first;
        bit expected = 1'b0;

        start_stream(3, 1'b0);
        place_alone(lock_word(3, LOCK_BITS));
        drain();
        $display("payload rule-break locked %0d, writing 12 words 3 cycles apart", locked);

        first = cycle;
        for (int word = 0; word < 12; word++) begin
            int    target = first + 3 * word;
            string note = breaks_rules(target) ? ", breaks rule 2" : "";
            int    held_before = record_write(target);
            if (held_before >= HELD_LIMIT && !expected) begin
                note     = {note, ", assertion expected"};
                expected = 1'b1;
            end
            $display("payload rule-break write %0d at cycle +%0d, %0d words held%s", word, target - first, held_before,
                     note);
            write_word(target, next_word());
        end
        drain();
        $display("FAIL payload rule-break run raised no checker assertion");
        failure_count = 1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        done          = 1'b0;
        failure_count = 0;
        wait (start);
        repeat (3) next_edge();
        reset  = 1'b0;
        enable = 1'b1;

        if ($test$plusargs("payload_rule_break")) begin
            rule_break_run();
            done = 1'b1;
        end else begin
            for (int code = 0; code < 4; code++)
                for (int code_sense = 0; code_sense < 2; code_sense++) begin
                    string name;

                    name = $sformatf("pattern %0d invert %0d", code, code_sense);

                    // one prediction short of lock, then exactly enough
                    start_stream(code, 1'(code_sense));
                    place_alone(lock_word(code, LOCK_BITS - 1));
                    drain();
                    check(CHECK_LOCK, !locked && lost_count == 0, $sformatf("%s: locked on 63 predictions", name));
                    start_stream(code, 1'(code_sense));
                    place_alone(lock_word(code, LOCK_BITS));
                    drain();
                    check(CHECK_LOCK, locked && lost_count == 0, $sformatf("%s: no lock on 64 predictions", name));

                    // clean traffic
                    clear_counts();
                    send_random(256, 0);
                    send_stalled_cells(0);
                    drain();
                    check(CHECK_CLEAN, locked && error_sum == 0 && lost_count == 0,
                          $sformatf("%s: locked %0d, %0d errors, %0d losses", name, locked, error_sum, lost_count));

                    // single errors
                    clear_counts();
                    send_stalled_cells(20);
                    send_random(256, 20);
                    drain();
                    check(CHECK_ERRORS, locked && lost_count == 0 && error_sum == longint'(injected),
                          $sformatf("%s: %0d errors counted, %0d injected, %0d losses", name, error_sum, injected,
                                    lost_count));

                    // the next pattern's data never locks
                    start_stream(code, 1'(code_sense));
                    source_start((code + 1) % 4);
                    send_random(32, 0);
                    drain();
                    check(CHECK_NO_LOCK, !locked && error_sum == 0 && lost_count == 0,
                          $sformatf("%s locked on pattern %0d", name, (code + 1) % 4));
                end

            // coverage
            for (int position = 0; position < 7; position++)
                check(CHECK_COVERAGE, injected_at[position] > 0,
                      $sformatf("no error injected in word %0d of a fastest run", position + 1));
            check(CHECK_COVERAGE, most_held == HELD_LIMIT, $sformatf("at most %0d words held", most_held));

            $display("payload  %0d words written, %0d of them 3 cycles after the last, %0d fastest runs, at most %0d held",
                     write_count, spaced_three, full_runs, most_held);
            $display("payload  errors injected in words 1 to 7 of fastest runs: %0d %0d %0d %0d %0d %0d %0d",
                     injected_at[0], injected_at[1], injected_at[2], injected_at[3], injected_at[4], injected_at[5],
                     injected_at[6]);
            for (int i = 0; i < CHECK_COUNT; i++) begin
                $display("payload  %s %6d passed %5d failed", padded(check_name[i], 28), passes[i], failures[i]);
                failure_count += failures[i];
                if (passes[i] + failures[i] == 0) begin
                    $display("FAIL payload %s never ran", check_name[i]);
                    failure_count++;
                end
            end
            done = 1'b1;
        end
    end

endmodule
