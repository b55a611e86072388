// ============================================================================
// prbs_checker_reference.sv
// Release 2.5 sequence checker, kept as proof reference
// ============================================================================

// Copy of rtl/prbs/prbs_checker.sv as released in 2.5 (commit 128b2f3, the
// same file up to 369566b), renamed in its banner, module line and tap check.

module prbs_checker_reference #(
    parameter int WIDTH = 4
) (
    input  logic                       clock,
    input  logic                       reset,
    input  logic [1:0]                 pattern,
    input  logic                       invert,
    input  logic                       enable,
    input  logic                       restart,
    input  logic                       data_valid,
    input  logic [WIDTH-1:0]           data,
    output logic                       locked,
    output logic                       lock_lost,
    output logic [$clog2(WIDTH+1)-1:0] error_count
);

    localparam int RUN_WORDS    = 64 / WIDTH;
    localparam int WINDOW_WORDS = 256 / WIDTH;
    localparam int WINDOW_BITS  = $clog2(WINDOW_WORDS);
    localparam int ERROR_BITS   = $clog2(WIDTH + 1);

    // recurrence a[n] = a[n - long] ^ a[n - short]
    function automatic int search_long(input logic [1:0] code);
        case (code)
            2'd0:    return 7;
            2'd1:    return 15;
            2'd2:    return 23;
            default: return 31;
        endcase
    endfunction

    function automatic int search_short(input logic [1:0] code);
        case (code)
            2'd0:    return 6;
            2'd1:    return 14;
            2'd2:    return 18;
            default: return 28;
        endcase
    endfunction

    // While locked, every tap must reach past the word in flight and the one
    // before it, so the lock taken on the last word can still pick the
    // history entry of that word a cycle later. The checker therefore uses
    // the recurrence of the polynomial raised to the smallest power of two
    // whose short tap covers two words, for example
    // (x^7 + x^6 + 1)^8 = x^56 + x^48 + 1 at 16 bits a cycle, which the
    // sequence also obeys.
    function automatic int own_power(input logic [1:0] code);
        int power;
        power = 1;
        while (search_short(code) * power < 2 * WIDTH)
            power = power * 2;
        return power;
    endfunction

    function automatic int own_long(input logic [1:0] code);
        return search_long(code) * own_power(code);
    endfunction

    function automatic int own_short(input logic [1:0] code);
        return search_short(code) * own_power(code);
    endfunction

    function automatic int longest_own();
        int longest;
        longest = 0;
        for (int code = 0; code < 4; code++)
            if (own_long(2'(code)) > longest)
                longest = own_long(2'(code));
        return longest;
    endfunction

    // The run that takes the lock must hold every tap of the first locked
    // word, because bits before the run may be the checker's own copy.
    // packed tables, one byte a code (every tap is at most 64, checked below)
    localparam logic [3:0][7:0] SEARCH_LONG  = {8'(search_long(2'd3)), 8'(search_long(2'd2)),
                                                8'(search_long(2'd1)), 8'(search_long(2'd0))};
    localparam logic [3:0][7:0] SEARCH_SHORT = {8'(search_short(2'd3)), 8'(search_short(2'd2)),
                                                8'(search_short(2'd1)), 8'(search_short(2'd0))};
    localparam logic [3:0][7:0] OWN_LONG     = {8'(own_long(2'd3)), 8'(own_long(2'd2)),
                                                8'(own_long(2'd1)), 8'(own_long(2'd0))};
    localparam logic [3:0][7:0] OWN_SHORT    = {8'(own_short(2'd3)), 8'(own_short(2'd2)),
                                                8'(own_short(2'd1)), 8'(own_short(2'd0))};
    localparam int OWN_LONGEST      = longest_own();
    localparam int OLDER_BITS  = OWN_LONGEST - WIDTH;

    if (OWN_LONGEST > 64) begin : g_tap_check
        $error("prbs_checker_reference: own tap %0d reaches past the lock run", OWN_LONGEST);
    end

    // misses are counted in nibbles, then the nibble counts are added
    localparam int NIBBLES = (WIDTH + 3) / 4;

    function automatic logic [2:0] nibble_ones(input logic [WIDTH-1:0] value, input int nibble);
        logic [2:0] count;
        count = '0;
        for (int i = 4 * nibble; i < 4 * nibble + 4 && i < WIDTH; i++)
            count = count + {2'b0, value[i]};
        return count;
    endfunction

    function automatic logic [ERROR_BITS-1:0] sum_nibbles(input logic [NIBBLES-1:0][2:0] counts);
        logic [ERROR_BITS-1:0] sum;
        sum = '0;
        for (int n = 0; n < NIBBLES; n++)
            sum = sum + ERROR_BITS'(counts[n]);
        return sum;
    endfunction

    // ------------------------------------------------------------------------
    // Prediction
    // ------------------------------------------------------------------------

    // PATTERN and INVERT are taken a cycle late, which a restart covers.
    // The code is held one-hot, which keeps each prediction two LUT levels
    // deep.
    logic [3:0] code_held;
    logic       invert_held;

    always_ff @(posedge clock) begin
        for (int code = 0; code < 4; code++)
            code_held[code] <= pattern == 2'(code);
        invert_held <= invert;
    end

    // The history holds the received bits while searching and the checker's
    // own copy of the sequence while locked. Every word is predicted both
    // ways, and the search judges the registered misses a cycle later. The
    // lock it takes there already applies to the word being predicted, whose
    // own copy goes into the history, so the lock still falls at the end of
    // the word that completes the run. The latest word waits as its own copy
    // and its lock beside the received bits, and enters the history when the
    // next word arrives, which keeps the lock decision off the history inputs.
    logic [OLDER_BITS-1:0] history;
    logic [WIDTH-1:0]      latest_own;
    logic                  latest_locked;
    logic [WIDTH-1:0]      predicted_search;
    logic [WIDTH-1:0]      predicted_own;
    logic                  locked_now;

    // history[0] is the last bit of the word before the latest one. Bit i of
    // a word (i = 0 earliest) sits at stream[WIDTH - 1 - i], and the bit d
    // places before it at stream[WIDTH - 1 - i + d]. The own taps never reach
    // the word in flight or the latest one, which are left zero in own_stream.
    logic [OLDER_BITS+2*WIDTH-1:0] own_stream;
    logic [WIDTH-1:0]              tap_search;
    logic [WIDTH-1:0]              tap_own;

    // The search always predicts from received bits, so after a lost lock it
    // does not start from the checker's own copy.
    logic [30:0]       received;
    logic [WIDTH+30:0] received_stream;

    assign own_stream      = {history, {(2 * WIDTH){1'b0}}};
    assign received_stream = {received, data};

    always_comb begin
        for (int i = 0; i < WIDTH; i++) begin
            tap_search[i] = 1'b0;
            tap_own[i]    = 1'b0;
            for (int code = 0; code < 4; code++) begin
                tap_search[i] = tap_search[i] | (code_held[code]
                              & (received_stream[WIDTH-1-i+int'(SEARCH_LONG[code])] ^ received_stream[WIDTH-1-i+int'(SEARCH_SHORT[code])]));
                tap_own[i]    = tap_own[i] | (code_held[code]
                              & (own_stream[WIDTH-1-i+int'(OWN_LONG[code])] ^ own_stream[WIDTH-1-i+int'(OWN_SHORT[code])]));
            end
            predicted_search[WIDTH-1-i] = tap_search[i] ^ invert_held;
            predicted_own[WIDTH-1-i]    = tap_own[i] ^ invert_held;
        end
    end

    always_ff @(posedge clock)
        if (reset) begin
            history       <= '0;
            received      <= '0;
            latest_own    <= '0;
            latest_locked <= 1'b0;
        end else if (data_valid) begin
            history       <= {history[OLDER_BITS-WIDTH-1:0],
                              latest_locked && !lock_lost ? latest_own : received[WIDTH-1:0]};
            received      <= {received[30-WIDTH:0], data};
            latest_own    <= predicted_own;
            latest_locked <= locked_now;
        end else if (lock_lost) begin
            latest_locked <= 1'b0;
        end

    // ------------------------------------------------------------------------
    // Search and lock
    // ------------------------------------------------------------------------

    // Over a run of correct predictions the register state moves on without
    // ever reaching or leaving the stuck state, so the stuck rule reduces to
    // requiring one bit other than the stuck value among the run's 64 bits.
    logic                   word_valid;
    logic                   word_locked;
    logic [WIDTH-1:0]       word_miss_search;
    logic [WIDTH-1:0]       word_miss_own;
    logic                   word_unstuck;
    logic                   searched;
    logic                   run_last;
    logic                   lock_taken;
    logic [WINDOW_BITS-1:0] count;
    logic                   run_unstuck;
    logic                   counted;
    logic [ERROR_BITS-1:0]  word_errors;
    logic [3:0]             window_errors;
    logic                   window_full;
    logic [4:0]             window_sum;
    logic                   window_end;
    logic                   unlock;

    assign searched   = word_valid && !(word_locked && !lock_lost) && !locked;
    assign run_last   = int'(count) == RUN_WORDS - 1;
    assign lock_taken = searched && word_miss_search == '0 && run_last && (run_unstuck || word_unstuck);
    assign locked_now = locked || lock_taken;

    always_ff @(posedge clock) begin
        if (reset) begin
            word_valid <= 1'b0;
        end else begin
            word_valid   <= data_valid && enable && !restart;
            word_locked  <= locked_now;
            word_unstuck <= data != {WIDTH{invert_held}};
        end
        word_miss_search <= data ^ predicted_search;
        word_miss_own    <= data ^ predicted_own;
    end

    // The run that takes the lock leaves count and run_unstuck at zero, and
    // they stay there while locked, so a lock loss only has to clear locked.
    always_ff @(posedge clock) begin
        if (reset || restart || !enable) begin
            locked      <= 1'b0;
            count       <= '0;
            run_unstuck <= 1'b0;
        end else if (searched) begin
            if (word_miss_search != '0 || run_last) begin
                count       <= '0;
                run_unstuck <= 1'b0;
            end else begin
                count       <= count + 1'b1;
                run_unstuck <= run_unstuck || word_unstuck;
            end
            locked <= lock_taken;
        end else if (unlock) begin
            locked <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    // The misses of a locked word are counted in nibbles, summed a cycle
    // later and added to the window a cycle after that. The window stage
    // therefore runs on counted_locked, the lock of the cycle before with an
    // ending lock already cleared, and keeps its own word count, so that a
    // restart in the cycle after a full window cannot hide its loss. Words
    // behind a window that ends the lock are dropped.
    //
    // A lock now ends a cycle later than the window, so the word that
    // arrives in the cycle of the loss is still predicted as locked. The
    // registered loss undoes that a cycle later: the word is searched and
    // enters the history as received bits, so the search resumes at the
    // same word as with a single-cycle count. Keeping the loss off
    // locked_now keeps the window sum off the history path. Older history
    // entries may also turn to received bits, which is harmless because the
    // next lock's taps reach only into its own run.
    logic                    nibbles_valid;
    logic [NIBBLES-1:0][2:0] nibble_errors;
    logic                    counted_locked;
    logic [WINDOW_BITS-1:0]  window_count;

    assign window_sum = 5'(window_errors) + 5'(word_errors);
    assign window_end = counted && counted_locked && int'(window_count) == WINDOW_WORDS - 1;
    assign unlock     = window_end && (window_full || window_sum[4]);

    always_ff @(posedge clock) begin
        if (reset) begin
            nibbles_valid  <= 1'b0;
            nibble_errors  <= '0;
            counted        <= 1'b0;
            counted_locked <= 1'b0;
            window_count   <= '0;
            word_errors    <= '0;
            error_count    <= '0;
            window_errors  <= '0;
            window_full    <= 1'b0;
            lock_lost      <= 1'b0;
        end else begin
            nibbles_valid  <= word_valid && word_locked;
            for (int n = 0; n < NIBBLES; n++)
                nibble_errors[n] <= word_valid && word_locked ? nibble_ones(word_miss_own, n) : 3'd0;
            counted        <= nibbles_valid;
            counted_locked <= locked && !unlock;
            word_errors    <= sum_nibbles(nibble_errors);
            error_count    <= counted && counted_locked ? word_errors : '0;
            lock_lost      <= unlock;
            if (!counted_locked)
                window_count <= '0;
            else if (counted)
                window_count <= window_count + 1'b1;
            if (!counted_locked || window_end) begin
                window_errors <= '0;
                window_full   <= 1'b0;
            end else if (counted) begin
                window_errors <= window_sum[3:0];
                window_full   <= window_full || window_sum[4];
            end
        end
    end

endmodule
