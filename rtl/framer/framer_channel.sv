// ============================================================================
// framer_channel.sv
// Header, data and idle rows of one channel
// ============================================================================

module framer_channel #(
    parameter logic [1:0] CHANNEL   = 2'd0,
    parameter bit         ENABLE_T5 = 1'b0
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        device_reset,

    // row sequencer
    input  logic        step,
    input  logic [7:0]  row,
    input  logic [2:0]  word_index,
    input  logic        header_capture,
    input  logic        row_decide,
    input  logic [15:0] header_block_number,
    output logic        channel_ready,

    // line slots decided since the line start, as the core sees them
    input  logic [15:0] line_slot,

    // ingress
    output logic [2:0]  t_block,
    input  logic        row_available,
    output logic        row_take,
    input  logic [31:0] row_word,
    input  logic        row_word_valid,
    output logic        row_word_ready,
    input  logic        flush_seen,
    output logic        flush_seen_clear,
    input  logic [7:0]  epoch,
    input  logic        client_up,

    // payload test
    input  logic        test_enable,
    input  logic [1:0]  test_pattern,
    input  logic        test_invert,
    input  logic        test_inject,
    output logic        test_active,
    output logic        payload_test,

    // rate control
    input  logic [2:0]  t_next,
    input  logic        rate_request,
    output logic [2:0]  rate_t,
    output logic [2:0]  rate_pending_t,
    output logic [2:0]  rate_countdown,
    output logic [2:0]  rate_configured,
    output logic        rate_busy,
    output logic        rate_refused,
    output logic        rate_refusal,

    // row counters
    output logic [31:0] data_rows,
    output logic [31:0] idle_rows,

    // encoder
    output logic [31:0] encoder_word,
    output logic        encoder_valid,
    output logic [7:0]  encoder_row,
    output logic [2:0]  encoder_word_index,
    output logic        encoder_block_start,
    output logic [2:0]  encoder_t,
    input  logic        encoder_ready,
    input  logic        encoder_ready_taken,
    input  logic        encoder_ready_held
);

    localparam logic [31:0] ALIGNMENT_WORD = 32'h1ACFFC1D;
    localparam logic [31:0] FILL_WORD      = 32'hAAAAAAAA;
    localparam logic [2:0]  T_RESET        = 3'd2;
    localparam logic [2:0]  T_MAXIMUM      = ENABLE_T5 ? 3'd5 : 3'd4;

    typedef enum logic [1:0] {
        ROW_HEADER,
        ROW_DATA,
        ROW_IDLE,
        ROW_TEST
    } row_kind_t;

    // ------------------------------------------------------------------------
    // Column layout
    // ------------------------------------------------------------------------

    // Word w holds columns 32w..32w+31 with column 32w in bit 31. Information
    // columns run from 0 to 255 - 10t, the rest of the row is parity. Both
    // tables are indexed by {t, word}.
    function automatic logic [63:0][31:0] build_masks();
        logic [63:0][31:0] table_value;
        logic [31:0]       word_mask;
        for (int t = 0; t < 8; t++)
            for (int word = 0; word < 8; word++) begin
                for (int j = 0; j < 32; j++)
                    word_mask[31-j] = (32 * word + j) <= 255 - 10 * t;
                table_value[8*t + word] = word_mask;
            end
        return table_value;
    endfunction

    function automatic logic [63:0][5:0] build_idle_bits();
        logic [63:0][5:0] table_value;
        int first_column;
        int last_column;
        for (int t = 0; t < 8; t++) begin
            for (int word = 0; word < 8; word++) begin
                first_column = (word == 0) ? 1 : 32 * word;
                last_column  = 32 * word + 31;
                if (last_column > 255 - 10 * t)
                    last_column = 255 - 10 * t;
                table_value[8*t + word] = (last_column >= first_column) ? 6'(last_column - first_column + 1) : 6'd0;
            end
        end
        return table_value;
    endfunction

    localparam logic [63:0][31:0] MASKS     = build_masks();
    localparam logic [63:0][5:0]  IDLE_BITS = build_idle_bits();

    // ------------------------------------------------------------------------
    // Rate change
    // ------------------------------------------------------------------------

    logic [2:0] t_current;
    logic [2:0] t_pending;
    logic [2:0] countdown;
    logic       request_held;
    logic [2:0] request_t;
    logic       refused;
    logic       refused_since_header;
    logic [2:0] t_before;
    logic       change_recent;
    logic [15:0] change_slot;
    logic       change_left;
    logic [2:0] restart_target;

    logic       t_allowed;
    logic       busy;
    logic       accept;
    logic       refuse;
    logic [2:0] t_following;
    logic [2:0] pending_following;
    logic [2:0] countdown_following;

    assign t_allowed = (t_next >= 3'd2) && (t_next <= T_MAXIMUM);
    assign busy      = request_held || (countdown != 3'd0);
    assign accept    = rate_request && !busy && t_allowed;
    assign refuse    = rate_request && !accept;

    // header values of the block about to start
    always_comb begin
        t_following         = t_current;
        pending_following   = t_pending;
        countdown_following = countdown;
        if (request_held) begin
            pending_following   = request_t;
            countdown_following = 3'd4;
        end else if (countdown != 3'd0) begin
            countdown_following = countdown - 3'd1;
            if (countdown == 3'd1)
                t_following = t_pending;
        end
    end

    // A change stays recent from the build of its countdown 0 header of
    // block k until the line has decided slot 1024k + c + 990, 64 slots after
    // the row of the countdown 1 header has left lane 15 (functional
    // specification, section 4.3). The count lags the line, which only keeps
    // a change recent longer. change_left is cleared in the cycle that sets
    // change_slot, so it is never judged against the slot of an older change.
    // Only the sign of the difference is used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] change_difference;
    /* verilator lint_on UNUSEDSIGNAL */
    assign change_difference = line_slot - change_slot;

    always_ff @(posedge clock) begin
        if (device_reset || reset || (header_capture && countdown == 3'd1))
            change_left <= 1'b0;
        else
            change_left <= !change_difference[15];
    end

    // block 0 after a restart that undoes the last change announces the
    // latest t asked for
    always_comb begin
        if (request_held)
            restart_target = request_t;
        else if (countdown != 3'd0)
            restart_target = t_pending;
        else
            restart_target = t_current;
    end

    // A request that arrives with the header is held for the next header,
    // because accept needs request_held low and the two never overlap. The
    // rate state is on the device reset. A core restart turns a recent change
    // back into a held request at the t before it, and a countdown into a held
    // request, so block 0 announces the change again with countdown 4, and a
    // header captured in the reset is dropped.
    always_ff @(posedge clock) begin
        if (device_reset) begin
            t_current            <= T_RESET;
            t_pending            <= T_RESET;
            countdown            <= '0;
            request_held         <= 1'b0;
            request_t            <= T_RESET;
            refused              <= 1'b0;
            refused_since_header <= 1'b0;
            rate_refusal         <= 1'b0;
            t_before             <= T_RESET;
            change_recent        <= 1'b0;
            change_slot          <= '0;
        end else begin
            if (header_capture && !reset) begin
                t_current    <= t_following;
                t_pending    <= pending_following;
                countdown    <= countdown_following;
                request_held <= 1'b0;
            end
            // the header being built shows countdown 0
            if (header_capture && !reset && countdown == 3'd1) begin
                t_before      <= t_current;
                change_recent <= 1'b1;
                change_slot   <= {header_block_number[5:0], 10'd0} + 16'(CHANNEL) + 16'd990;
            end else if (!reset && change_left) begin
                change_recent <= 1'b0;
            end
            if (reset && change_recent) begin
                t_current     <= t_before;
                countdown     <= '0;
                request_held  <= 1'b1;
                request_t     <= restart_target;
                change_recent <= 1'b0;
            end else if (reset && countdown != 3'd0) begin
                countdown    <= '0;
                request_held <= 1'b1;
                request_t    <= t_pending;
            end
            if (accept) begin
                request_held <= 1'b1;
                request_t    <= t_next;
                refused      <= 1'b0;
            end
            if (refuse)
                refused <= 1'b1;

            if (header_capture && !reset)
                refused_since_header <= 1'b0;
            else if (refuse)
                refused_since_header <= 1'b1;

            rate_refusal <= refuse;
        end
    end

    assign rate_t          = t_current;
    assign rate_pending_t  = t_pending;
    assign rate_countdown  = countdown;
    assign rate_configured = request_held ? request_t : t_pending;
    assign rate_busy       = busy;
    assign rate_refused    = refused;
    assign t_block         = t_current;

    // ------------------------------------------------------------------------
    // Payload test state
    // ------------------------------------------------------------------------

    // The channel is pending while ENABLE is set and the test is not yet
    // on, so a clear while pending ends the pending state at once.
    logic       test_on;
    logic       test_pending;
    logic       test_entry;
    logic [1:0] test_pattern_held;
    logic       test_invert_held;
    logic [3:0] header_test;

    // While the channel is pending the ingress counts only its row buffer
    // and the begun cell, so no row available at a header means the begun
    // cell has been read and the test can start with this block.
    assign test_pending = test_enable && !test_on;
    assign test_entry   = test_pending && header_capture && !row_available;

    // a core reset drops the test, which ENABLE then enters again
    always_ff @(posedge clock) begin
        if (reset)
            test_on <= 1'b0;
        else if (test_on)
            test_on <= test_enable || !header_capture;
        else
            test_on <= test_entry;
    end

    // The pattern follows CONTROL until the test is on, so it is latched by
    // the entry header without the header strobe in its path.
    always_ff @(posedge clock) begin
        if (reset) begin
            test_pattern_held <= '0;
            test_invert_held  <= 1'b0;
        end else if (!test_on) begin
            test_pattern_held <= test_pattern;
            test_invert_held  <= test_invert;
        end
    end

    always_comb begin
        if (test_entry)
            header_test = {1'b1, test_pattern, test_invert};
        else if (test_on && test_enable)
            header_test = {1'b1, test_pattern_held, test_invert_held};
        else
            header_test = 4'b0;
    end

    assign test_active  = test_on;
    assign payload_test = test_enable || test_on;

    // ------------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------------

    logic [95:0] header_fields;
    logic [31:0] header_check;
    logic [31:0] header_check_next;
    logic [7:0]  header_status;

    assign header_status = {5'b0, refused_since_header || refuse, flush_seen, client_up};

    always_ff @(posedge clock) begin
        if (reset)
            header_fields <= '0;
        else if (header_capture)
            header_fields <= {ALIGNMENT_WORD, CHANNEL, header_block_number, t_following,
                              pending_following, countdown_following, epoch, header_status, header_test,
                              17'b0};
    end

    header_crc #(.WIDTH(96)) header_check_unit (
        .data (header_fields),
        .crc  (header_check_next)
    );

    // The check word is needed at word 3, three steps after the fields load.
    always_ff @(posedge clock) begin
        if (reset)
            header_check <= '0;
        else
            header_check <= header_check_next;
    end

    assign flush_seen_clear = header_capture;

    // ------------------------------------------------------------------------
    // Row type
    // ------------------------------------------------------------------------

    row_kind_t row_kind;
    row_kind_t row_kind_decided;
    row_kind_t row_kind_following;

    // the kind of the next row comes from registers only, so step is its enable
    always_comb begin
        if (test_active)
            row_kind_decided = ROW_TEST;
        else if (row_available)
            row_kind_decided = ROW_DATA;
        else
            row_kind_decided = ROW_IDLE;
    end

    // every row of a test block is a data row of the generator
    assign row_take = row_decide && row_available && !test_active;

    always_comb begin
        if (header_capture)
            row_kind_following = ROW_HEADER;
        else if (row_decide)
            row_kind_following = row_kind_decided;
        else
            row_kind_following = row_kind;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            row_kind  <= ROW_HEADER;
            data_rows <= '0;
            idle_rows <= '0;
        end else begin
            row_kind <= row_kind_following;

            if (row_decide && (row_available || test_active))
                data_rows <= data_rows + 32'd1;
            if (row_decide && !row_available && !test_active)
                idle_rows <= idle_rows + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Row word buffer
    // ------------------------------------------------------------------------

    // Words are taken from the ingress ahead of their step, so the word for
    // the next cycle is known from the count and this cycle's transfers.
    logic [3:0][31:0] buffer;
    logic [1:0]       buffer_read;
    logic [1:0]       buffer_write;
    logic [2:0]       buffer_count;
    logic             buffer_push;
    logic             buffer_pop;
    logic             word_following;
    logic [31:0]      data_word;

    assign row_word_ready = buffer_count != 3'd4;
    assign buffer_push    = row_word_valid && row_word_ready;
    assign buffer_pop     = step && row_kind == ROW_DATA;
    assign word_following = buffer_push || buffer_count > 3'(buffer_pop);
    assign data_word      = buffer[buffer_read];

    always_ff @(posedge clock) begin
        if (reset) begin
            buffer_read  <= '0;
            buffer_write <= '0;
            buffer_count <= '0;
        end else begin
            buffer_read  <= buffer_read + 2'(buffer_pop);
            buffer_write <= buffer_write + 2'(buffer_push);
            buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
        end
    end

    always_ff @(posedge clock) begin
        if (buffer_push)
            buffer[buffer_write] <= row_word;
    end

    // ------------------------------------------------------------------------
    // Readiness for the next cycle
    // ------------------------------------------------------------------------

    // A step is a take at the encoder, because step is only set when every
    // encoder is ready, so step picks which of its look-ahead values holds.
    logic encoder_following;

    assign encoder_following = step ? encoder_ready_taken : encoder_ready_held;
    assign channel_ready     = encoder_following && (row_kind_following != ROW_DATA || word_following);

    // ------------------------------------------------------------------------
    // Idle and test sequences
    // ------------------------------------------------------------------------

    function automatic int tap_long(input logic [1:0] code);
        case (code)
            2'd0:    return 7;
            2'd1:    return 15;
            2'd2:    return 23;
            default: return 31;
        endcase
    endfunction

    function automatic int tap_short(input logic [1:0] code);
        case (code)
            2'd0:    return 6;
            2'd1:    return 14;
            2'd2:    return 18;
            default: return 28;
        endcase
    endfunction

    // The taps times the largest power of two that keeps them within the
    // state (a[n] = a[n-28] xor a[n-24] for PRBS-7), so most new bits are
    // one XOR of two state bits.
    function automatic int tap_long_wide(input logic [1:0] code);
        case (code)
            2'd0:    return 28;
            2'd1:    return 30;
            2'd2:    return 23;
            default: return 31;
        endcase
    endfunction

    function automatic int tap_short_wide(input logic [1:0] code);
        case (code)
            2'd0:    return 24;
            2'd1:    return 28;
            2'd2:    return 18;
            default: return 28;
        endcase
    endfunction

    function automatic logic [30:0] sequence_start(input logic [1:0] code);
        for (int i = 0; i < 31; i++)
            if (i < tap_long(code))
                sequence_start[i] = 1'b1;
            else
                sequence_start[i] = sequence_start[i-tap_long(code)] ^ sequence_start[i-tap_short(code)];
    endfunction

    function automatic logic [62:0] sequence_extend(input logic [30:0] state, input logic [1:0] code);
        sequence_extend[30:0] = state;
        for (int i = 31; i < 63; i++)
            sequence_extend[i] = sequence_extend[i-tap_long_wide(code)] ^ sequence_extend[i-tap_short_wide(code)];
    endfunction

    localparam logic [30:0] START_PRBS_7  = sequence_start(2'd0);
    localparam logic [30:0] START_PRBS_15 = sequence_start(2'd1);
    localparam logic [30:0] START_PRBS_23 = sequence_start(2'd2);
    localparam logic [30:0] START_PRBS_31 = sequence_start(2'd3);

    // prbs_state[i] is a[n+i], the next 31 bits of the idle sequence, and
    // payload_state holds the same for the test sequence. A row is either
    // idle or a test row, so the two share the engine that moves them on.
    logic [30:0] prbs_state;
    logic [30:0] payload_state;
    logic [30:0] payload_first;
    logic [30:0] sequence_state;
    logic [1:0]  sequence_pattern;
    logic [30:0] prbs_next;
    logic [62:0] prbs_extended;
    logic [5:0]  prbs_advance;

    assign sequence_state   = row_kind == ROW_TEST ? payload_state : prbs_state;
    assign sequence_pattern = row_kind == ROW_TEST ? test_pattern_held : 2'd3;

    always_comb begin
        case (sequence_pattern)
            2'd0:    prbs_extended = sequence_extend(sequence_state, 2'd0);
            2'd1:    prbs_extended = sequence_extend(sequence_state, 2'd1);
            2'd2:    prbs_extended = sequence_extend(sequence_state, 2'd2);
            default: prbs_extended = sequence_extend(sequence_state, 2'd3);
        endcase
    end

    assign prbs_advance = IDLE_BITS[{t_current, word_index}];

    always_comb begin
        case (prbs_advance)
            6'd2:    prbs_next = prbs_extended[2 +: 31];
            6'd12:   prbs_next = prbs_extended[12 +: 31];
            6'd14:   prbs_next = prbs_extended[14 +: 31];
            6'd24:   prbs_next = prbs_extended[24 +: 31];
            6'd31:   prbs_next = prbs_extended[31 +: 31];
            6'd32:   prbs_next = prbs_extended[32 +: 31];
            default: prbs_next = sequence_state;
        endcase
    end

    always_ff @(posedge clock) begin
        if (reset)
            prbs_state <= '1;
        else if (step && row_kind == ROW_IDLE)
            prbs_state <= prbs_next;
    end

    always_comb begin
        case (test_pattern)
            2'd0:    payload_first = START_PRBS_7;
            2'd1:    payload_first = START_PRBS_15;
            2'd2:    payload_first = START_PRBS_23;
            default: payload_first = START_PRBS_31;
        endcase
    end

    // held at a[0] until the test is on, so every entry starts afresh
    always_ff @(posedge clock) begin
        if (reset)
            payload_state <= '1;
        else if (!test_on)
            payload_state <= payload_first;
        else if (step && row_kind == ROW_TEST)
            payload_state <= prbs_next;
    end

    // An injection waits for the next word that carries payload, because the
    // last word of a row holds none at some t.
    logic inject_pending;
    logic payload_advance;

    assign payload_advance = step && row_kind == ROW_TEST && prbs_advance != 6'd0;

    always_ff @(posedge clock) begin
        if (reset)
            inject_pending <= 1'b0;
        else
            inject_pending <= test_on && (test_inject || (inject_pending && !payload_advance));
    end

    // ------------------------------------------------------------------------
    // Encoder word
    // ------------------------------------------------------------------------

    logic [31:0] mask;
    logic [31:0] sequence_word;
    logic        sequence_invert;
    logic [31:0] header_word;
    logic [31:0] raw_word;

    assign mask = MASKS[{t_current, word_index}];

    // idle and test rows, which differ in the flag and the inversion
    assign sequence_invert = row_kind == ROW_TEST && test_invert_held;

    always_comb begin
        if (word_index == 3'd0) begin
            sequence_word[31] = row_kind == ROW_TEST;
            for (int i = 0; i < 31; i++)
                sequence_word[30-i] = prbs_extended[i] ^ sequence_invert;
            sequence_word[30] = sequence_word[30] ^ inject_pending;
        end else begin
            for (int i = 0; i < 32; i++)
                sequence_word[31-i] = prbs_extended[i] ^ sequence_invert;
            sequence_word[31] = sequence_word[31] ^ inject_pending;
        end
    end

    always_comb begin
        case (word_index)
            3'd0:    header_word = header_fields[95:64];
            3'd1:    header_word = header_fields[63:32];
            3'd2:    header_word = header_fields[31:0];
            3'd3:    header_word = header_check;
            default: header_word = FILL_WORD;
        endcase
    end

    always_comb begin
        case (row_kind)
            ROW_HEADER: raw_word = header_word;
            ROW_DATA:   raw_word = data_word;
            default:    raw_word = sequence_word;
        endcase
    end

    assign encoder_word        = raw_word & mask;
    assign encoder_valid       = step;
    assign encoder_row         = row;
    assign encoder_word_index  = word_index;
    assign encoder_block_start = row == 8'd0 && word_index == 3'd0;
    assign encoder_t           = t_current;

`ifndef SYNTHESIS
    always @(posedge clock) begin
        if (!reset && step && !encoder_ready)
            $error("framer_channel %0d: word sent while the encoder was not ready", CHANNEL);
        if (!reset && buffer_pop && buffer_count == 3'd0)
            $error("framer_channel %0d: data word sent from an empty buffer", CHANNEL);
    end
`endif

endmodule
