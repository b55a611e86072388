// ============================================================================
// framer_testbench.sv
// Self-checking testbench of the four-channel framer
// ============================================================================

`timescale 1ns / 1ps

module framer_testbench;

    parameter bit ENABLE_T5 = 1'b0;
    parameter int SEED      = 7;

    localparam logic [31:0] ALIGNMENT_WORD = 32'h1ACFFC1D;

    // ------------------------------------------------------------------------
    // Clock, reset and device
    // ------------------------------------------------------------------------

    logic clock        = 1'b0;
    logic reset        = 1'b1;
    logic device_reset = 1'b1;

    always #5.5 clock = ~clock;

    logic [3:0][2:0]  t_block;
    logic [3:0]       row_available;
    logic [3:0]       row_take;
    logic [3:0]       row_start;
    logic [3:0][31:0] row_word;
    logic [3:0]       row_word_valid;
    logic [3:0]       row_word_ready;
    logic [3:0]       flush_seen;
    logic [3:0]       flush_seen_clear;
    logic [3:0][7:0]  epoch;
    logic [3:0]       client_up;
    logic [3:0][2:0]  t_next;
    logic [3:0]       rate_request;
    logic [3:0][2:0]  rate_t;
    logic [3:0][2:0]  rate_pending_t;
    logic [3:0][2:0]  rate_countdown;
    logic [3:0][2:0]  rate_configured;
    logic [3:0]       rate_busy;
    logic [3:0]       rate_refused;
    logic [3:0]       rate_refusal;
    logic [3:0][31:0] data_rows;
    logic [3:0][31:0] idle_rows;
    logic [31:0]      block_number;
    logic [3:0][31:0] encoder_word;
    logic [3:0]       encoder_valid;
    logic [3:0][7:0]  encoder_row;
    logic [3:0][2:0]  encoder_word_index;
    logic [3:0]       encoder_block_start;
    logic [3:0][2:0]  encoder_t;
    logic [3:0]       encoder_ready;
    logic [3:0]       encoder_ready_taken;
    logic [3:0]       encoder_ready_held;
    logic [15:0]      line_slot;

    // payload test registers left idle
    logic [3:0]       payload_test;
    logic             test_access_valid       = 1'b0;
    logic             test_access_write       = 1'b0;
    logic [7:0]       test_access_address     = '0;
    logic [31:0]      test_access_write_data  = '0;
    logic [3:0]       test_access_byte_enable = '0;
    logic [31:0]      test_access_read_data;
    logic             test_access_error;

    framer #(.ENABLE_T5(ENABLE_T5)) dut (.*);

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    typedef enum int {
        CHECK_KNOWN_ANSWER,
        CHECK_HEADER,
        CHECK_COUNTDOWN,
        CHECK_REFUSAL,
        CHECK_STRADDLE,
        CHECK_IDLE_PRBS,
        CHECK_DATA_ROWS,
        CHECK_SEQUENCE,
        CHECK_COUNTERS,
        CHECK_THROUGHPUT,
        CHECK_RESTART,
        CHECK_LINE_RULE,
        CHECK_COUNT
    } check_t;

    string check_name [CHECK_COUNT] = '{"crc known answer", "header fields and crc",
        "countdown sequence", "refusal", "rate straddle", "idle prbs continuity",
        "data rows", "row sequence and lockstep", "row counters", "throughput", "core restart",
        "restart by line slot"};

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

    // ------------------------------------------------------------------------
    // Random numbers (xorshift, identical in every simulator)
    // ------------------------------------------------------------------------

    int unsigned random_state = 32'h9E3779B9 ^ SEED;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return (random_next() % 100) < percent;
    endfunction

    // ------------------------------------------------------------------------
    // Reference CRC-32 (bit-serial, MSB first)
    // ------------------------------------------------------------------------

    function automatic logic [31:0] reference_crc(input logic [1023:0] bits, input int length);
        logic [31:0] state = '1;
        for (int i = length - 1; i >= 0; i--) begin
            if (state[31] ^ bits[i])
                state = (state << 1) ^ 32'h04C11DB7;
            else
                state = state << 1;
        end
        return ~state;
    endfunction

    logic [71:0] known_text = "123456789";
    logic [31:0] known_crc;

    header_crc #(.WIDTH(72)) known_answer (
        .data (known_text),
        .crc  (known_crc)
    );

    // ------------------------------------------------------------------------
    // Stimulus controls
    // ------------------------------------------------------------------------

    int available_percent [4] = '{70, 100, 0, 45};
    int ready_percent         = 85;
    int valid_percent         = 80;
    bit flush_events          = 1'b1;

    // ------------------------------------------------------------------------
    // Line slot count
    // ------------------------------------------------------------------------

    // The line has decided 1024 slots for each block and 4 for each row that
    // the framer has reached, plus line_lead. LEAD_PAST puts the line past a change as soon
    // as its countdown 0 header is built, which the restarts of the first
    // part of the scenario assume. LEAD_STEADY is the steady running figure:
    // header k is built 3,427.7 to 3,609.3 line cycles (857 to 902 slots)
    // after the line decides slot 1024(k - 4) + 948, and the core count lags
    // by up to 2.4 slots more (functional specification, section 4.3).
    localparam int LEAD_PAST   = 1024;
    localparam int LEAD_STEADY = -2270;

    int          line_lead   = LEAD_PAST;
    bit          line_pinned = 1'b0;
    logic [15:0] line_pin    = '0;

    // The framer registers the count, compares it in a registered stage, and
    // the compare clears the change's recent flag on the next edge, so a
    // count reaches the restart decision three edges after it is presented.
    // A pinned count is held for those three edges before the reset, and the
    // model judges a restart by the count presented three edges earlier.
    localparam int LINE_LAG = 3;

    logic [15:0] line_history [LINE_LAG - 1];

    // ------------------------------------------------------------------------
    // Reference models
    // ------------------------------------------------------------------------

    typedef struct {
        logic [2:0]  t;
        logic [2:0]  pending;
        logic [2:0]  countdown;
        logic        held;
        logic [2:0]  held_t;
        logic        refused;
        logic        refused_since;
        logic [2:0]  t_before;
        logic        recent;
        logic [15:0] recent_slot;
        longint      recent_cycle;
    } rate_model_t;

    typedef struct {
        logic [15:0] block;
        logic [2:0]  t;
        logic [2:0]  pending;
        logic [2:0]  countdown;
        logic [7:0]  epoch;
        logic [7:0]  status;
    } header_model_t;

    rate_model_t   rate      [4];
    header_model_t expected_header [4];
    logic [15:0]   block_expected;

    // headers of blocks 0 to 4 since the last restart, as sent
    typedef struct {
        bit         seen;
        logic [2:0] t;
        logic [2:0] pending;
        logic [2:0] countdown;
        logic [2:0] descriptor_t;
        logic       refused;
    } header_record_t;

    header_record_t header_log [4][5];

    // idle sequence history, bit 0 the newest
    logic [30:0]   prbs_history [4];
    longint        prbs_count   [4];

    // row currently sent to each encoder
    logic [31:0]   row_words   [4][8];
    logic [31:0]   sent_words  [4][8];
    int            row_kind_expected [4];   // 0 header, 1 data, 2 idle
    int            next_kind   [4];
    logic [7:0]    row_expected;
    logic [2:0]    word_expected;
    logic [2:0]    block_t_from_descriptor [4];
    int            data_count  [4];
    int            idle_count  [4];
    bit            launch_pending;
    int            headers_seen;
    longint        cycle;
    longint        last_block_start;
    int            block_cycles;

    logic [3:0]    last_refused_bit;
    bit            seen_t5 = 1'b0;

    // countdown trace of channel 0 after the first request
    bit            trace_active;
    int            trace_length;
    logic [8:0]    trace [8];

    // ingress model: words offered in stream order, and words handed to the
    // framer and not yet sent
    logic [31:0]   offered [4][$];
    logic [31:0]   handed  [4][$];
    int            payload_serial [4];
    localparam int BUFFER_WORDS = 4;

    function automatic int last_info_column(input logic [2:0] t);
        return 255 - 10 * int'(t);
    endfunction

    function automatic logic [31:0] mask_of(input logic [2:0] t, input int w);
        logic [31:0] mask;
        for (int j = 0; j < 32; j++)
            mask[31-j] = (32 * w + j) <= last_info_column(t);
        return mask;
    endfunction

    function automatic bit prbs_next(input int c);
        bit value;
        if (prbs_count[c] < 31)
            value = 1'b1;
        else
            value = prbs_history[c][30] ^ prbs_history[c][27];
        prbs_history[c] = {prbs_history[c][29:0], value};
        prbs_count[c]++;
        return value;
    endfunction

    function automatic bit t_valid(input logic [2:0] t);
        return t >= 3'd2 && t <= (ENABLE_T5 ? 3'd5 : 3'd4);
    endfunction

    function automatic logic [2:0] configured_of(input int c);
        return rate[c].held ? rate[c].held_t : rate[c].pending;
    endfunction

    // rate state of the device reset
    task automatic reset_rates();
        for (int c = 0; c < 4; c++)
            rate[c] = '{t: 3'd2, pending: 3'd2, countdown: 3'd0, held: 1'b0, held_t: 3'd2, refused: 1'b0,
                        refused_since: 1'b0, t_before: 3'd2, recent: 1'b0, recent_slot: '0, recent_cycle: 0};
    endtask

    // slot reached by the count, judged over the 16-bit wrap
    function automatic bit slot_reached(input logic [15:0] count, input logic [15:0] slot);
        logic [15:0] difference;
        difference = count - slot;
        return !difference[15];
    endfunction

    // A core restart keeps the rate state. A change whose countdown 0 header
    // was built while the line had not reached its slot is undone, and block
    // 0 announces the latest t asked for. Otherwise a countdown becomes a
    // held request, which block 0 announces again.
    task automatic reset_models();
        for (int c = 0; c < 4; c++) begin
            if (rate[c].recent) begin
                if (!rate[c].held)
                    rate[c].held_t = rate[c].countdown != 3'd0 ? rate[c].pending : rate[c].t;
                rate[c].t         = rate[c].t_before;
                rate[c].held      = 1'b1;
                rate[c].countdown = 3'd0;
            end else if (rate[c].countdown != 3'd0) begin
                rate[c].held      = 1'b1;
                rate[c].held_t    = rate[c].pending;
                rate[c].countdown = 3'd0;
            end
            rate[c].recent = 1'b0;
            for (int block = 0; block < 5; block++)
                header_log[c][block].seen = 1'b0;
            prbs_history[c]      = '0;
            prbs_count[c]        = 0;
            row_kind_expected[c] = 0;
            next_kind[c]         = 0;
            data_count[c]        = 0;
            idle_count[c]        = 0;
        end
        block_expected = '0;
        row_expected   = '0;
        word_expected  = '0;
        launch_pending = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Header check of one emitted row 0
    // ------------------------------------------------------------------------

    task automatic check_header(input int c);
        logic [127:0]  header;
        logic [95:0]   fields;
        header_model_t model;
        logic [2:0]    t_field;
        header = {sent_words[c][0], sent_words[c][1], sent_words[c][2], sent_words[c][3]};
        fields = header[127:32];
        model  = expected_header[c];
        t_field = fields[45:43];
        check(CHECK_HEADER, fields[95:64] == ALIGNMENT_WORD, $sformatf("channel %0d alignment %h", c, fields[95:64]));
        check(CHECK_HEADER, fields[63:62] == 2'(c), $sformatf("channel %0d channel field %0d", c, fields[63:62]));
        check(CHECK_HEADER, fields[61:46] == model.block, $sformatf("channel %0d block %0d expected %0d", c, fields[61:46], model.block));
        check(CHECK_HEADER, fields[36:29] == model.epoch, $sformatf("channel %0d epoch %h expected %h", c, fields[36:29], model.epoch));
        check(CHECK_HEADER, fields[28:21] == model.status && fields[20:0] == '0,
              $sformatf("channel %0d status %b expected %b", c, fields[28:21], model.status));
        check(CHECK_HEADER, header[31:0] == reference_crc(1024'(fields), 96),
              $sformatf("channel %0d crc %h expected %h", c, header[31:0], reference_crc(1024'(fields), 96)));
        check(CHECK_COUNTDOWN, t_field == model.t && fields[42:40] == model.pending && fields[39:37] == model.countdown,
              $sformatf("channel %0d t/pending/countdown %0d/%0d/%0d expected %0d/%0d/%0d", c,
                        t_field, fields[42:40], fields[39:37], model.t, model.pending, model.countdown));
        check(CHECK_REFUSAL, fields[23] == model.status[2],
              $sformatf("channel %0d header refused bit %b expected %b", c, fields[23], model.status[2]));
        check(CHECK_STRADDLE, block_t_from_descriptor[c] == t_field,
              $sformatf("channel %0d descriptor t %0d header t %0d", c, block_t_from_descriptor[c], t_field));
        for (int w = 4; w < 8; w++)
            check(CHECK_HEADER, sent_words[c][w] == (32'hAAAAAAAA & mask_of(t_field, w)),
                  $sformatf("channel %0d fill word %0d %h", c, w, sent_words[c][w]));
        last_refused_bit[c] = fields[23];
        if (fields[61:46] < 16'd5)
            header_log[c][3'(fields[61:46])] = '{seen: 1'b1, t: t_field, pending: fields[42:40],
                                             countdown: fields[39:37], descriptor_t: block_t_from_descriptor[c],
                                             refused: fields[23]};
        if (c == 0 && trace_active && trace_length < 8) begin
            trace[trace_length] = {t_field, fields[42:40], fields[39:37]};
            trace_length++;
        end
    endtask

    task automatic check_idle_row(input int c, input logic [2:0] t);
        int  length;
        bit  expected_bit;
        int  mismatches;
        length     = last_info_column(t);
        mismatches = 0;
        check(CHECK_IDLE_PRBS, sent_words[c][0][31] == 1'b0, $sformatf("channel %0d idle flag set", c));
        for (int column = 1; column < 256; column++) begin
            logic actual;
            actual = sent_words[c][column / 32][31 - column % 32];
            if (column <= length) begin
                expected_bit = prbs_next(c);
                if (actual !== expected_bit)
                    mismatches++;
            end else if (actual !== 1'b0) begin
                mismatches++;
            end
        end
        check(CHECK_IDLE_PRBS, mismatches == 0, $sformatf("channel %0d idle row %0d: %0d bits differ", c, row_expected, mismatches));
    endtask

    task automatic check_data_row(input int c, input logic [2:0] t);
        int mismatches;
        mismatches = 0;
        for (int w = 0; w < 8; w++)
            if (sent_words[c][w] !== (row_words[c][w] & mask_of(t, w)))
                mismatches++;
        check(CHECK_DATA_ROWS, mismatches == 0 && sent_words[c][0][31] == 1'b1,
              $sformatf("channel %0d data row %0d: %0d words differ", c, row_expected, mismatches));
    endtask

    // ------------------------------------------------------------------------
    // Ingress and encoder stimulus, monitor
    // ------------------------------------------------------------------------

    logic [3:0] row_word_valid_next;

    // Words 0 to 2 of a row do not depend on t, so like the ingress the
    // model offers them before the take and the rest after it.
    task automatic offer_row_start(input int c);
        logic [31:0] word;
        for (int w = 0; w < 3; w++) begin
            word = random_next();
            if (w == 0)
                word[31] = 1'b1;
            offered[c].push_back(word);
        end
    endtask

    task automatic build_data_row(input int c, input logic [2:0] t);
        for (int w = 3; w < 8; w++)
            offered[c].push_back(random_next() & mask_of(t, w));
        offer_row_start(c);
        payload_serial[c]++;
    endtask

    always @(posedge clock) begin
        cycle <= cycle + 1;
        if (reset) begin
            row_available       <= '0;
            row_word_valid      <= '0;
            encoder_ready       <= '0;
            encoder_ready_taken <= '0;
            encoder_ready_held  <= '0;
            for (int c = 0; c < 4; c++) begin
                offered[c].delete();
                handed[c].delete();
                offer_row_start(c);
            end
        end else begin
            logic header_now;
            logic row_end;
            logic [15:0] line_seen;
            header_now = launch_pending || (encoder_valid[0] && encoder_row[0] == 8'd255 && encoder_word_index[0] == 3'd7);
            row_end    = encoder_valid[0] && encoder_word_index[0] == 3'd7;

            // registered outputs against the models, before this edge
            for (int c = 0; c < 4; c++) begin
                check(CHECK_COUNTDOWN, rate_t[c] == rate[c].t && rate_pending_t[c] == rate[c].pending
                      && rate_countdown[c] == rate[c].countdown,
                      $sformatf("channel %0d rate status %0d/%0d/%0d expected %0d/%0d/%0d", c, rate_t[c],
                                rate_pending_t[c], rate_countdown[c], rate[c].t, rate[c].pending, rate[c].countdown));
                check(CHECK_REFUSAL, rate_busy[c] == (rate[c].held || rate[c].countdown != 0)
                      && rate_refused[c] == rate[c].refused,
                      $sformatf("channel %0d busy/refused %b%b expected %b%b", c, rate_busy[c], rate_refused[c],
                                rate[c].held || rate[c].countdown != 0, rate[c].refused));
                check(CHECK_RESTART, rate_configured[c] == configured_of(c),
                      $sformatf("channel %0d configured t %0d expected %0d", c, rate_configured[c], configured_of(c)));
                check(CHECK_COUNTERS, data_rows[c] == 32'(data_count[c]) && idle_rows[c] == 32'(idle_count[c]),
                      $sformatf("channel %0d rows %0d/%0d expected %0d/%0d", c, data_rows[c], idle_rows[c],
                                data_count[c], idle_count[c]));
            end
            check(CHECK_COUNTERS, block_number[15:0] == block_expected, "block number output");

            // lockstep and row order
            check(CHECK_SEQUENCE, encoder_valid == {4{encoder_valid[0]}}, $sformatf("valid not in lockstep %b", encoder_valid));
            if (encoder_valid[0]) begin
                check(CHECK_SEQUENCE, &encoder_ready, "word passed while an encoder was not ready");
                for (int c = 0; c < 4; c++) begin
                    check(CHECK_SEQUENCE, encoder_row[c] == row_expected && encoder_word_index[c] == word_expected,
                          $sformatf("channel %0d at row %0d word %0d expected %0d %0d", c, encoder_row[c],
                                    encoder_word_index[c], row_expected, word_expected));
                    check(CHECK_SEQUENCE, encoder_block_start[c] == (row_expected == 0 && word_expected == 0),
                          "block start flag");
                    if (encoder_block_start[c])
                        block_t_from_descriptor[c] = encoder_t[c];
                    if (encoder_t[c] == 3'd5)
                        seen_t5 = 1'b1;
                    check(CHECK_STRADDLE, encoder_t[c] == expected_header[c].t,
                          $sformatf("channel %0d encoder t %0d during a block of t %0d", c, encoder_t[c], expected_header[c].t));
                    sent_words[c][word_expected] = encoder_word[c];
                    if (row_kind_expected[c] == 1) begin
                        check(CHECK_DATA_ROWS, handed[c].size() != 0, "data word passed without a handshake");
                        row_words[c][word_expected] = handed[c].size() != 0 ? handed[c].pop_front() : 'x;
                    end
                end
                if (row_expected == 0 && word_expected == 0) begin
                    if (block_cycles > 0 && ready_percent == 100 && valid_percent == 100)
                        check(CHECK_THROUGHPUT, cycle - last_block_start == 2048,
                              $sformatf("block took %0d cycles", cycle - last_block_start));
                    block_cycles     = int'(cycle - last_block_start);
                    last_block_start = cycle;
                end
            end
            for (int c = 0; c < 4; c++)
                check(CHECK_SEQUENCE, row_take[c] == (row_end && encoder_row[0] != 8'd255 && row_available[c])
                      && row_start[c] == (row_end && encoder_row[0] != 8'd255),
                      $sformatf("channel %0d row take %b row start %b", c, row_take[c], row_start[c]));

            // row complete
            if (row_end) begin
                for (int c = 0; c < 4; c++) begin
                    case (row_kind_expected[c])
                        0:       check_header(c);
                        1:       check_data_row(c, expected_header[c].t);
                        default: check_idle_row(c, expected_header[c].t);
                    endcase
                end
                if (row_expected == 0) headers_seen++;
            end

            // line count as the restart decision sees it
            line_seen       = line_history[1];
            line_history[1] = line_history[0];
            line_history[0] = line_slot;

            // rate model and header capture, with the values of this cycle
            for (int c = 0; c < 4; c++) begin
                bit refuse_now;
                refuse_now = 1'b0;
                if (rate[c].recent && cycle - rate[c].recent_cycle >= longint'(LINE_LAG) - 1
                    && slot_reached(line_seen, rate[c].recent_slot))
                    rate[c].recent = 1'b0;
                if (rate_request[c]) begin
                    if (!rate[c].held && rate[c].countdown == 0 && t_valid(t_next[c])) begin
                        rate[c].held_t  = t_next[c];
                        rate[c].refused = 1'b0;
                    end else begin
                        refuse_now      = 1'b1;
                        rate[c].refused = 1'b1;
                    end
                end
                if (header_now) begin
                    if (rate[c].held) begin
                        rate[c].pending   = rate[c].held_t;
                        rate[c].countdown = 3'd4;
                        rate[c].held      = 1'b0;
                    end else if (rate[c].countdown != 0) begin
                        rate[c].countdown--;
                        if (rate[c].countdown == 0) begin
                            rate[c].t_before     = rate[c].t;
                            rate[c].t            = rate[c].pending;
                            rate[c].recent       = 1'b1;
                            rate[c].recent_slot  = 16'(1024 * (launch_pending ? 0 : int'(block_expected) + 1)
                                                       + c + 990);
                            rate[c].recent_cycle = cycle;
                        end
                    end
                    expected_header[c] = '{block: launch_pending ? 16'd0 : block_expected + 16'd1, t: rate[c].t, pending: rate[c].pending,
                                           countdown: rate[c].countdown, epoch: epoch[c],
                                           status: {5'b0, rate[c].refused_since || refuse_now, flush_seen[c], client_up[c]}};
                    rate[c].refused_since = 1'b0;
                    check(CHECK_HEADER, flush_seen_clear[c], "flush_seen_clear missing at the header");
                end else begin
                    check(CHECK_HEADER, !flush_seen_clear[c], "flush_seen_clear outside a header");
                    if (refuse_now)
                        rate[c].refused_since = 1'b1;
                end
                if (rate_request[c] && !refuse_now)
                    rate[c].held = 1'b1;
            end
            if (header_now) begin
                block_expected = launch_pending ? 16'd0 : block_expected + 16'd1;
                launch_pending = 1'b0;
            end

            // advance expected position and the row type
            if (encoder_valid[0]) begin
                word_expected = word_expected + 3'd1;
                if (row_end) begin
                    row_expected = row_expected + 8'd1;
                    for (int c = 0; c < 4; c++) begin
                        if (row_expected == 0)
                            row_kind_expected[c] = 0;
                        else
                            row_kind_expected[c] = row_available[c] ? 1 : 2;
                        if (row_expected != 0 && row_available[c]) data_count[c]++;
                        if (row_expected != 0 && !row_available[c]) idle_count[c]++;
                    end
                end
            end

            // ingress: hand over, take a new row, present words
            for (int c = 0; c < 4; c++) begin
                if (row_word_valid[c] && row_word_ready[c]) begin
                    handed[c].push_back(offered[c].pop_front());
                    check(CHECK_DATA_ROWS, handed[c].size() <= BUFFER_WORDS,
                          $sformatf("channel %0d holds %0d words", c, handed[c].size()));
                    row_word_valid_next[c] = 1'b0;
                end else begin
                    row_word_valid_next[c] = row_word_valid[c];
                end
                if (row_take[c])
                    build_data_row(c, t_block[c]);
                if (!row_word_valid_next[c] && offered[c].size() != 0 && chance(valid_percent))
                    row_word_valid_next[c] = 1'b1;
                row_word_valid[c] <= row_word_valid_next[c];
                row_word[c]       <= offered[c].size() != 0 ? offered[c][0] : 'x;
                row_available[c]  <= chance(available_percent[c]);
            end

            // Encoder model: ready follows the look-ahead value that this
            // cycle's transfer selects.
            for (int c = 0; c < 4; c++) begin
                encoder_ready[c]       <= encoder_valid[c] ? encoder_ready_taken[c] : encoder_ready_held[c];
                encoder_ready_taken[c] <= chance(ready_percent);
                encoder_ready_held[c]  <= chance(ready_percent);
            end

            // flush_seen is sticky until cleared, and a set wins over the clear
            for (int c = 0; c < 4; c++) begin
                bit set_now;
                set_now = flush_events && chance(1) && chance(10);
                if (set_now)
                    flush_seen[c] <= 1'b1;
                else if (flush_seen_clear[c])
                    flush_seen[c] <= 1'b0;
            end

        end

        if (line_pinned)
            line_slot <= line_pin;
        else
            line_slot <= 16'(1024 * int'(block_expected) + 4 * int'(row_expected) + line_lead);
    end

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic wait_blocks(input int count);
        int target;
        target = headers_seen + count;
        while (headers_seen < target)
            @(posedge clock);
    endtask

    task automatic wait_rows(input int count);
        repeat (count) begin
            @(posedge clock);
            while (!(encoder_valid[0] && encoder_word_index[0] == 3'd7))
                @(posedge clock);
        end
    endtask

    task automatic request(input int c, input logic [2:0] t);
        @(negedge clock);
        t_next[c]       = t;
        rate_request[c] = 1'b1;
        @(negedge clock);
        rate_request[c] = 1'b0;
    endtask

    // The countdown moves once a block, at the header (functional
    // specification, section 4.3). A block is 2,048 sequencer steps, which
    // take 2,048 cycles at full speed. With the stalls of this bench every
    // encoder is ready in 85% of cycles and all four in 52%, so a block takes
    // about 3,900 cycles. A header that has not come within 8,192 cycles is
    // missing, and the wait fails instead of running into the time-out.
    localparam int BLOCK_STEPS       = 2048;
    localparam int HEADER_WAIT_LIMIT = 4 * BLOCK_STEPS;

    // Called at a negedge, returns at the negedge of the next header capture,
    // which can be the current cycle
    task automatic wait_header(input string what);
        int cycles;
        cycles = 0;
        while (!dut.sequencer.header_capture && cycles < HEADER_WAIT_LIMIT) begin
            @(negedge clock);
            cycles++;
        end
        check(CHECK_COUNTDOWN, dut.sequencer.header_capture,
              $sformatf("%s: no header within %0d cycles", what, HEADER_WAIT_LIMIT));
    endtask

    // rate status after the next header
    task automatic expect_next_header(input int c, input logic [2:0] t, input logic [2:0] pending,
                                      input logic [2:0] countdown, input string what);
        wait_header(what);
        @(negedge clock);
        check(CHECK_COUNTDOWN, rate_t[c] == t && rate_pending_t[c] == pending && rate_countdown[c] == countdown,
              $sformatf("%s: channel %0d t/pending/countdown %0d/%0d/%0d at the header, expected %0d/%0d/%0d",
                        what, c, rate_t[c], rate_pending_t[c], rate_countdown[c], t, pending, countdown));
    endtask

    // place a request in the cycle in which a header is captured
    task automatic request_at_header(input int c, input logic [2:0] t, input string what);
        wait_header(what);
        t_next[c]       = t;
        rate_request[c] = 1'b1;
        @(negedge clock);
        rate_request[c] = 1'b0;
    endtask

    task automatic expect_status(input int c, input bit busy, input bit refused, input string what);
        @(negedge clock);
        check(CHECK_REFUSAL, rate_busy[c] == busy && rate_refused[c] == refused,
              $sformatf("%s: channel %0d busy/refused %b%b expected %b%b", what, c, rate_busy[c],
                        rate_refused[c], busy, refused));
    endtask

    task automatic core_reset(input int cycles);
        @(negedge clock);
        reset = 1'b1;
        repeat (cycles) @(negedge clock);
        reset_models();
        reset = 1'b0;
    endtask

    task automatic device_reset_pulse(input int cycles);
        @(negedge clock);
        reset        = 1'b1;
        device_reset = 1'b1;
        repeat (cycles) @(negedge clock);
        reset_rates();
        reset_models();
        device_reset = 1'b0;
        reset        = 1'b0;
    endtask

    // rate status in the first cycle after a restart
    task automatic expect_rate(input int c, input logic [2:0] t, input logic [2:0] pending,
                               input logic [2:0] configured, input bit busy, input bit refused, input string what);
        check(CHECK_RESTART, rate_t[c] == t && rate_pending_t[c] == pending && rate_countdown[c] == 3'd0
              && rate_configured[c] == configured && rate_busy[c] == busy && rate_refused[c] == refused,
              $sformatf("%s: channel %0d t/pending/countdown/configured %0d/%0d/%0d/%0d busy/refused %b%b, expected %0d/%0d/0/%0d %b%b",
                        what, c, rate_t[c], rate_pending_t[c], rate_countdown[c], rate_configured[c],
                        rate_busy[c], rate_refused[c], t, pending, configured, busy, refused));
    endtask

    // ------------------------------------------------------------------------
    // Restarts judged by the line slot count
    // ------------------------------------------------------------------------

    task automatic request_all(input logic [2:0] t);
        @(negedge clock);
        t_next       = {4{t}};
        rate_request = '1;
        @(negedge clock);
        rate_request = '0;
    endtask

    // rate status of every channel after the next header
    task automatic expect_header_all(input logic [2:0] t, input logic [2:0] pending, input logic [2:0] countdown,
                                     input string what);
        wait_header(what);
        @(negedge clock);
        for (int c = 0; c < 4; c++)
            check(CHECK_LINE_RULE, rate_t[c] == t && rate_pending_t[c] == pending && rate_countdown[c] == countdown
                  && rate_busy[c] == (countdown != 3'd0),
                  $sformatf("%s: channel %0d t/pending/countdown/busy %0d/%0d/%0d/%b, expected %0d/%0d/%0d/%b",
                            what, c, rate_t[c], rate_pending_t[c], rate_countdown[c], rate_busy[c], t, pending,
                            countdown, countdown != 3'd0));
    endtask

    // Device reset, then every channel from 2 to t_new. Returns after the
    // header of block 5, the first coded at t_new.
    task automatic fresh_change(input logic [2:0] t_new, input string what);
        device_reset_pulse(3);
        wait_rows(10);
        request_all(t_new);
        for (int value = 4; value >= 1; value--)
            expect_header_all(3'd2, t_new, 3'(value), $sformatf("%s, countdown %0d", what, value));
        expect_header_all(t_new, t_new, 3'd0, $sformatf("%s, countdown 0", what));
    endtask

    // Core restart. With with_request set, every channel asks for t_request in
    // the first cycle after the reset, which is the cycle that builds header
    // 0. Returns after that cycle.
    task automatic restart(input bit with_request, input logic [2:0] t_request);
        @(negedge clock);
        reset = 1'b1;
        repeat (2) @(negedge clock);
        reset_models();
        reset = 1'b0;
        if (with_request) begin
            t_next       = {4{t_request}};
            rate_request = '1;
        end
        @(negedge clock);
        rate_request = '0;
    endtask

    // count pinned for LINE_LAG edges before the reset
    task automatic restart_at_count(input logic [15:0] count);
        @(negedge clock);
        line_pin    = count;
        line_pinned = 1'b1;
        repeat (LINE_LAG) @(negedge clock);
        restart(1'b0, 3'd0);
        line_pinned = 1'b0;
    endtask

    // Blocks 0 to 4 after a restart, from the cycle after header 0. A channel
    // whose block 0 is coded at first_t and announces another t takes it at
    // block 4. Block 0 shows status bit 2 where a request was refused.
    task automatic expect_restart(input logic [3:0][2:0] first_t, input logic [3:0][2:0] announced,
                                  input bit refusal, input string what);
        logic [2:0] t;
        logic [2:0] countdown;
        bit         changing;

        // status after block 0
        for (int c = 0; c < 4; c++) begin
            changing = first_t[c] != announced[c];
            check(CHECK_LINE_RULE, rate_t[c] == first_t[c] && rate_pending_t[c] == announced[c]
                  && rate_countdown[c] == (changing ? 3'd4 : 3'd0) && rate_busy[c] == changing
                  && (!refusal || rate_refused[c]),
                  $sformatf("%s: channel %0d after block 0 t/pending/countdown/busy/refused %0d/%0d/%0d/%b/%b, expected %0d/%0d/%0d/%b/%s",
                            what, c, rate_t[c], rate_pending_t[c], rate_countdown[c], rate_busy[c], rate_refused[c],
                            first_t[c], announced[c], changing ? 4 : 0, changing, refusal ? "1" : "-"));
        end

        // status after blocks 1 to 4
        for (int block = 1; block < 5; block++) begin
            wait_header(what);
            @(negedge clock);
            for (int c = 0; c < 4; c++) begin
                changing  = first_t[c] != announced[c];
                t         = changing && block < 4 ? first_t[c] : announced[c];
                countdown = changing ? 3'(4 - block) : 3'd0;
                check(CHECK_LINE_RULE, rate_t[c] == t && rate_pending_t[c] == announced[c]
                      && rate_countdown[c] == countdown && rate_busy[c] == (countdown != 3'd0),
                      $sformatf("%s: channel %0d after block %0d t/pending/countdown/busy %0d/%0d/%0d/%b, expected %0d/%0d/%0d/%b",
                                what, c, block, rate_t[c], rate_pending_t[c], rate_countdown[c], rate_busy[c],
                                t, announced[c], countdown, countdown != 3'd0));
            end
        end

        // headers as sent, once row 0 of block 4 is out
        wait_rows(1);
        @(negedge clock);
        for (int c = 0; c < 4; c++) begin
            changing = first_t[c] != announced[c];
            for (int block = 0; block < 5; block++) begin
                header_record_t header;
                header    = header_log[c][block];
                t         = changing && block < 4 ? first_t[c] : announced[c];
                countdown = changing ? 3'(4 - block) : 3'd0;
                check(CHECK_LINE_RULE, header.seen && header.t == t && header.descriptor_t == t
                      && header.pending == announced[c] && header.countdown == countdown
                      && (block != 0 || header.refused == refusal),
                      $sformatf("%s: channel %0d header %0d seen %b t/descriptor/pending/countdown/refused %0d/%0d/%0d/%0d/%b, expected %0d/%0d/%0d/%0d/%b",
                                what, c, block, header.seen, header.t, header.descriptor_t, header.pending,
                                header.countdown, header.refused, t, t, announced[c], countdown,
                                block == 0 ? refusal : header.refused));
            end
        end
    endtask

    // Every channel from 2 to t_new and a restart at each point of the rule.
    // The second request of the last two asks for t = 3.
    task automatic line_rule_restarts(input logic [2:0] t_new);
        string      tag;
        logic [2:0] second;
        tag    = $sformatf("2 to %0d", t_new);
        second = 3'd3;

        // counting down, with a request in the build cycle of block 0
        device_reset_pulse(3);
        wait_rows(10);
        request_all(t_new);
        for (int value = 4; value >= 2; value--)
            expect_header_all(3'd2, t_new, 3'(value), $sformatf("%s, countdown %0d", tag, value));
        wait_rows(60);
        restart(1'b1, second);
        expect_restart({4{3'd2}}, {4{t_new}}, 1'b1, $sformatf("%s, restart while counting down", tag));

        // Block 4 showed countdown 0. At row 100 the count is about 2,860
        // slots below the slot of the change.
        wait_rows(100);
        restart(1'b1, second);
        expect_restart({4{3'd2}}, {4{t_new}}, 1'b1, $sformatf("%s, restart below the slot", tag));

        // The slot of channel c is 4096 + c + 990, so count 4096 + 990 + j
        // is at the slot of channel j and one below that of channel j + 1.
        for (int j = -1; j < 4; j++) begin
            logic [3:0][2:0] first_t;
            for (int c = 0; c < 4; c++)
                first_t[c] = c > j ? 3'd2 : t_new;
            wait_rows(20);
            restart_at_count(16'(4096 + 990 + j));
            expect_restart(first_t, {4{t_new}}, 1'b0, $sformatf("%s, restart at count %0d", tag, 4096 + 990 + j));
        end

        // well past, about 1,030 slots at block 9 row 50
        fresh_change(t_new, $sformatf("%s, change before a late restart", tag));
        for (int block = 6; block < 10; block++)
            expect_header_all(t_new, t_new, 3'd0, $sformatf("%s, block %0d before a late restart", tag, block));
        wait_rows(50);
        restart(1'b0, 3'd0);
        expect_restart({4{t_new}}, {4{t_new}}, 1'b0, $sformatf("%s, restart well past the slot", tag));

        // below the slot with a second request held
        fresh_change(t_new, $sformatf("%s, change before a second request", tag));
        request_all(second);
        for (int c = 0; c < 4; c++)
            check(CHECK_LINE_RULE, rate_busy[c] && !rate_refused[c] && rate_configured[c] == second,
                  $sformatf("%s: channel %0d second request not held", tag, c));
        wait_rows(30);
        restart(1'b0, 3'd0);
        expect_restart({4{3'd2}}, {4{second}}, 1'b0, $sformatf("%s, restart with a second request held", tag));

        // below the slot with a second change counting down, block 7 row 50
        fresh_change(t_new, $sformatf("%s, change before a second countdown", tag));
        request_all(second);
        expect_header_all(t_new, second, 3'd4, $sformatf("%s, second countdown 4", tag));
        expect_header_all(t_new, second, 3'd3, $sformatf("%s, second countdown 3", tag));
        wait_rows(50);
        restart(1'b0, 3'd0);
        expect_restart({4{3'd2}}, {4{second}}, 1'b0, $sformatf("%s, restart with a second change counting down", tag));
    endtask

    // The 16-bit count wraps every 64 blocks. Channels 0 and 1 take t_new at
    // block 63, channels 2 and 3 at block 64, whose slot 66,526 + c reads
    // 990 + c after the wrap. At block 66 row 100 the line has decided 65,714
    // slots and the count reads 178, past the slots of block 63 and short of
    // those of block 64.
    task automatic line_rule_wrap(input logic [2:0] t_new);
        logic [3:0][2:0] first_t;
        device_reset_pulse(3);
        // Full speed to block 66. The block cut by the device reset is not
        // timed.
        ready_percent = 100;
        valid_percent = 100;
        block_cycles  = 0;

        // channels 0 and 1 ask in block 58, channels 2 and 3 in block 59
        for (int block = 58; block < 60; block++) begin
            while (block_expected != 16'(block))
                @(negedge clock);
            wait_rows(10);
            @(negedge clock);
            for (int c = 2 * (block - 58); c < 2 * (block - 57); c++) begin
                t_next[c]       = t_new;
                rate_request[c] = 1'b1;
            end
            @(negedge clock);
            rate_request = '0;
        end
        while (block_expected != 16'd66)
            @(negedge clock);
        wait_rows(100);
        ready_percent = 85;
        valid_percent = 80;
        for (int c = 0; c < 4; c++)
            check(CHECK_LINE_RULE, rate_t[c] == t_new && rate_countdown[c] == 3'd0,
                  $sformatf("channel %0d not at t = %0d before the restart across the wrap", c, t_new));
        restart(1'b0, 3'd0);
        for (int c = 0; c < 4; c++)
            first_t[c] = c < 2 ? t_new : 3'd2;
        expect_restart(first_t, {4{t_new}}, 1'b0, $sformatf("2 to %0d, restart across the count wrap", t_new));
    endtask

    int    total_failures;
    logic [8:0] trace_expected [5] = '{{3'd2, 3'd3, 3'd4}, {3'd2, 3'd3, 3'd3}, {3'd2, 3'd3, 3'd2},
                                       {3'd2, 3'd3, 3'd1}, {3'd3, 3'd3, 3'd0}};
    logic [8:0] restart_trace_expected [5] = '{{3'd4, 3'd3, 3'd4}, {3'd4, 3'd3, 3'd3}, {3'd4, 3'd3, 3'd2},
                                               {3'd4, 3'd3, 3'd1}, {3'd3, 3'd3, 3'd0}};

    initial begin
        rate_request = '0;
        t_next       = {4{3'd2}};
        epoch        = {8'h11, 8'h22, 8'h33, 8'h44};
        client_up    = 4'b1011;
        flush_seen   = '0;
        cycle        = 0;
        headers_seen = 0;
        block_cycles = 0;
        last_block_start = 0;
        trace_active = 1'b0;
        trace_length = 0;
        for (int c = 0; c < 4; c++) payload_serial[c] = 0;
        reset_rates();
        reset_models();

        // known answer of the CRC definition
        #1;
        check(CHECK_KNOWN_ANSWER, known_crc == 32'hFC891918, $sformatf("header_crc('123456789') = %h", known_crc));
        check(CHECK_KNOWN_ANSWER, reference_crc(1024'(known_text), 72) == 32'hFC891918, "testbench reference crc");

        repeat (5) @(negedge clock);
        reset_models();
        device_reset = 1'b0;
        reset        = 1'b0;

        // full speed: 2,048 cycles a block
        ready_percent = 100;
        valid_percent = 100;
        wait_blocks(3);
        ready_percent = 85;
        valid_percent = 80;

        // a change of channel 0 from 2 to 3, refused requests during it
        trace_active = 1'b1;
        wait_rows(40);
        request(0, 3'd3);
        request(1, 3'd4);
        expect_status(0, 1'b1, 1'b0, "first request held");
        wait_rows(2);
        request(1, 3'd3);                      // second before the header: refused
        expect_status(1, 1'b1, 1'b1, "second request before the header");
        request(2, 3'd5);                      // refused unless t = 5 is built
        expect_status(2, ENABLE_T5, !ENABLE_T5, "request for t = 5");
        request(3, 3'd2);                      // current t: countdown, no change
        expect_status(3, 1'b1, 1'b0, "request for the current t");
        wait_blocks(1);
        check(CHECK_REFUSAL, last_refused_bit[1] && !last_refused_bit[0] && !last_refused_bit[3]
              && last_refused_bit[2] == !ENABLE_T5, $sformatf("header refused bits %b", last_refused_bit));
        wait_blocks(1);
        wait_rows(100);
        request(0, 3'd4);                      // during the countdown: refused
        expect_status(0, 1'b1, 1'b1, "request during the countdown");
        epoch[1] = 8'h23;
        client_up[2] = 1'b1;
        wait_blocks(4);
        check(CHECK_REFUSAL, rate_t[0] == 3'd3 && rate_countdown[0] == 3'd0, "refused request changed t");
        trace_active = 1'b0;
        check(CHECK_COUNTDOWN, trace_length >= 5, "countdown trace too short");
        for (int i = 0; i < 5; i++)
            check(CHECK_COUNTDOWN, trace[i] == trace_expected[i],
                  $sformatf("header %0d after the request: t/pending/countdown %0d/%0d/%0d", i,
                            trace[i][8:6], trace[i][5:3], trace[i][2:0]));

        // invalid t and requests that meet the header
        request(0, 3'd1);
        request(1, 3'd6);
        request(2, 3'd0);
        request(3, 3'd7);
        wait_blocks(1);
        for (int c = 0; c < 4; c++)
            expect_status(c, 1'b0, 1'b1, "request for an invalid t");
        request_at_header(0, 3'd4, "request in the header cycle");
        @(negedge clock);
        check(CHECK_REFUSAL, rate_busy[0] && !rate_refused[0] && rate_countdown[0] == 3'd0,
              "request in the header cycle not held");
        expect_next_header(0, 3'd3, 3'd4, 3'd4, "held request");

        // one countdown value a header, then a request with the change
        for (int value = 3; value >= 1; value--)
            expect_next_header(0, 3'd3, 3'd4, 3'(value), $sformatf("countdown %0d", value));
        request_at_header(0, 3'd2, "request in the header of the change");
        @(negedge clock);
        check(CHECK_COUNTDOWN, rate_t[0] == 3'd4 && rate_pending_t[0] == 3'd4 && rate_countdown[0] == 3'd0,
              $sformatf("channel 0 t/pending/countdown %0d/%0d/%0d at the header of the change, expected 4/4/0",
                        rate_t[0], rate_pending_t[0], rate_countdown[0]));
        check(CHECK_REFUSAL, rate_refused[0] && !rate_busy[0] && rate_t[0] == 3'd4,
              "request in the header that ends the countdown");
        wait_blocks(1);
        check(CHECK_REFUSAL, last_refused_bit[0], "refusal in the header cycle missing from that header");
        wait_blocks(1);
        request(3, 3'd4);
        request(2, 3'd3);
        wait_blocks(2);

        // core reset in mid-block, traffic on
        wait_rows(77);
        core_reset(3);
        wait_blocks(2);
        request(0, 3'd4);
        wait_blocks(6);

        // core restart with a countdown running on channel 0, a request held on
        // channel 1, a refusal after an accepted request on channel 2 and a
        // refused request on channel 3
        request(0, 3'd3);
        wait_blocks(2);
        wait_rows(30);
        request(1, 3'd4);
        request(2, 3'd4);
        request(2, 3'd2);
        request(3, 3'd7);
        @(negedge clock);
        check(CHECK_RESTART, rate_countdown[0] inside {[3'd1:3'd3]} && rate_pending_t[0] == 3'd3
              && rate_t[0] == 3'd4 && rate_configured[0] == 3'd3,
              $sformatf("channel 0 not counting down before the restart: %0d/%0d/%0d", rate_t[0],
                        rate_pending_t[0], rate_countdown[0]));
        check(CHECK_RESTART, rate_busy[1] && rate_countdown[1] == 3'd0 && rate_configured[1] == 3'd4,
              "channel 1 request not held before the restart");
        check(CHECK_RESTART, rate_refused[2] && rate_configured[2] == 3'd4 && rate_refused[3],
              "refusals before the restart");
        core_reset(2);
        trace_active = 1'b1;
        trace_length = 0;
        expect_rate(0, 3'd4, 3'd3, 3'd3, 1'b1, 1'b0, "countdown at the restart");
        expect_rate(1, 3'd4, 3'd4, 3'd4, 1'b1, 1'b0, "request held at the restart");
        expect_rate(2, 3'd3, 3'd3, 3'd4, 1'b1, 1'b1, "accepted then refused");
        expect_rate(3, 3'd4, 3'd4, 3'd4, 1'b0, 1'b1, "refused request");
        wait_blocks(3);
        check(CHECK_RESTART, rate_t == {3'd4, 3'd3, 3'd4, 3'd4} && rate_busy == 4'b0111,
              "t before the announced changes end");
        wait_blocks(3);
        check(CHECK_RESTART, rate_t == {3'd4, 3'd4, 3'd4, 3'd3} && rate_countdown == '0 && rate_busy == 4'b0000,
              "t after the announced changes");
        trace_active = 1'b0;
        check(CHECK_RESTART, trace_length >= 5, "restart trace too short");
        for (int i = 0; i < 5; i++)
            check(CHECK_RESTART, trace[i] == restart_trace_expected[i],
                  $sformatf("header %0d after the restart: t/pending/countdown %0d/%0d/%0d", i,
                            trace[i][8:6], trace[i][5:3], trace[i][2:0]));

        // restart in the cycle after countdown 4
        request(3, 3'd3);
        expect_next_header(3, 3'd4, 3'd3, 3'd4, "first header after the request");
        core_reset(1);
        expect_rate(3, 3'd4, 3'd3, 3'd3, 1'b1, 1'b0, "restart right after countdown 4");
        wait_blocks(6);
        check(CHECK_RESTART, rate_t[3] == 3'd3 && !rate_busy[3], "change announced again after countdown 4");

        // device reset: every channel back to t = 2
        request(0, 3'd4);
        wait_rows(50);
        device_reset_pulse(3);
        for (int c = 0; c < 4; c++)
            expect_rate(c, 3'd2, 3'd2, 3'd2, 1'b0, 1'b0, "device reset");
        wait_blocks(2);

        // every channel idle across a rate change
        available_percent = '{0, 0, 0, 0};
        request(1, 3'd2);
        wait_blocks(6);
        wait_rows(10);

        // restarts against the line slot count, at the steady lead
        available_percent = '{70, 100, 0, 45};
        line_lead         = LEAD_STEADY;
        line_rule_restarts(3'd4);
        line_rule_wrap(3'd4);
        if (ENABLE_T5)
            line_rule_restarts(3'd5);

        check(CHECK_STRADDLE, seen_t5 == ENABLE_T5, $sformatf("blocks coded with t = 5: %b", seen_t5));

        total_failures = 0;
        for (int i = 0; i < CHECK_COUNT; i++) begin
            $display("%-28s %7d passed %5d failed", check_name[i], passes[i], failures[i]);
            total_failures += failures[i];
            if (passes[i] == 0) begin
                $display("FAIL %s never ran", check_name[i]);
                total_failures++;
            end
        end
        $display("blocks %0d, data rows %0d %0d %0d %0d, idle rows %0d %0d %0d %0d", headers_seen,
                 data_count[0], data_count[1], data_count[2], data_count[3],
                 idle_count[0], idle_count[1], idle_count[2], idle_count[3]);
        if (total_failures == 0)
            $display("PASS framer_testbench ENABLE_T5=%0d", ENABLE_T5);
        else
            $fatal(1, "FAIL framer_testbench: %0d failures", total_failures);
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "FAIL framer_testbench: time-out");
    end

endmodule
