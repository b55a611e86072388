// ============================================================================
// client_mapper.sv
// Behavioural client mapper with its credit lane receiver
// ============================================================================
`timescale 1ps / 1ps

module client_mapper #(
    parameter int  TRAINING_CYCLES = 16384,
    parameter int  SKEWED_LANE     = 6,
    parameter int  JITTER_PS       = 120,
    parameter real FLIGHT_PS       = 900.0,
    parameter real GRACE_NS        = 25000.0,
    parameter longint SEED         = 64'h2545F4914F6CDD1D
) (
    input  logic        mapper_reset,
    input  real         drift_ppm,
    input  logic        clock_hold,
    input  logic [15:0] lane_break,
    input  logic [15:0] lane_noise,
    input  logic [3:0]  cell_error_request,
    input  logic [3:0]  overrun_request,
    input  logic        pause_cells,
    input  logic        credit_stuck,
    input  logic        credit,
    output logic        client_clock,
    output logic [15:0] client_data
);

    localparam logic [31:0] IDLE_WORD     = 32'h6193BD41;
    localparam logic [31:0] TRAINING_WORD = 32'hAAAAAAAA;
    localparam logic [7:0]  START_CODE    = 8'hD5;
    localparam real         NOMINAL_UI    = 1.0e6 / 600.0;
    localparam int          TRAINING_WORDS = TRAINING_CYCLES * 4 / 32;

    typedef enum logic [1:0] {
        TRAINING,
        SETTLING,
        RUNNING
    } channel_state_t;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // own generator, so a run does not depend on the simulator's seeding
    longint unsigned random_state = SEED;

    function automatic longint unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    // A noise word's top byte holds only bits 5, 3 and 1, so it lies at least
    // five bits from the start code and is never the idle word's. The words
    // come from a generator of their own, so noise leaves the cell data as it
    // would be without it.
    longint unsigned noise_state = SEED ^ 64'h9E37_79B9_7F4A_7C15;

    function automatic logic [31:0] noise_word();
        noise_state = noise_state ^ (noise_state << 13);
        noise_state = noise_state ^ (noise_state >> 7);
        noise_state = noise_state ^ (noise_state << 17);
        return {noise_state[63:56] & 8'h2A, noise_state[23:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Event and cell log
    // ------------------------------------------------------------------------

    integer cell_file = 0;

    initial begin
        string name;
        if (!$value$plusargs("cellfile=%s", name))
            name = "cells.txt";
        cell_file = $fopen(name, "w");
        if (cell_file == 0)
            $fatal(1, "client_mapper: cannot open %s", name);
    end

    function automatic void note(input string text);
        $fwrite(cell_file, "# %0t ps %s\n", $time, text);
    endfunction

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    channel_state_t  channel_state [4];
    int              training_left [4];
    realtime         settle_end [4];
    logic            credit_known [4];
    logic [7:0]      epoch [4];
    logic [7:0]      granted [4];
    logic [7:0]      sent [4];
    logic            credit_valid [4];
    logic            credit_test [4];
    logic [3:0]      lanes_aligned [4];
    int              not_aligned_words [4];
    int              cell_word [4];
    int              cell_gap [4];
    int              gap_left [4];
    logic [2047:0]   cell_data [4];
    logic [7:0]      cell_sequence [4];
    logic [7:0]      cell_epoch [4];
    logic [3:0]      cell_damage [4];

    // counters the testbench reads
    int              cells_sent [4];
    int              trainings [4];
    int              credit_retrains;
    int              alignment_slips;
    int              epochs_started [4];
    int              overruns_sent [4];

    logic [3:0]      error_pending;
    logic [3:0]      overrun_pending;

    task automatic start_training(input int c, input string reason);
        channel_state[c] = TRAINING;
        training_left[c] = TRAINING_WORDS;
        cell_word[c]     = 0;
        trainings[c]++;
        for (int q = 0; q < 4; q++)
            stop_lane_pattern(4*c+q, "channel training");
        note($sformatf("training channel %0d (%s)", c, reason));
    endtask

    task automatic discard_credit_state(input string reason);
        for (int c = 0; c < 4; c++) begin
            credit_known[c]      = 1'b0;
            credit_valid[c]      = 1'b0;
            credit_test[c]       = 1'b0;
            lanes_aligned[c]     = 4'b0;
            not_aligned_words[c] = 0;
        end
        for (int l = 0; l < 16; l++)
            stop_lane_pattern(l, reason);
        credit_retrains++;
        note($sformatf("credit lane receiver retrains (%s)", reason));
    endtask

    initial begin
        for (int c = 0; c < 4; c++) begin
            channel_state[c]     = TRAINING;
            training_left[c]     = TRAINING_WORDS;
            settle_end[c]        = 0.0;
            credit_known[c]      = 1'b0;
            epoch[c]             = 8'd0;
            granted[c]           = 8'd0;
            sent[c]              = 8'd0;
            credit_valid[c]      = 1'b0;
            credit_test[c]       = 1'b0;
            lanes_aligned[c]     = 4'b0;
            not_aligned_words[c] = 0;
            cell_word[c]         = 0;
            cell_gap[c]          = 0;
            gap_left[c]          = 0;
            cell_damage[c]       = 4'b0;
            cells_sent[c]        = 0;
            trainings[c]         = 0;
            epochs_started[c]    = 0;
            overruns_sent[c]     = 0;
        end
        credit_retrains = 0;
        alignment_slips = 0;
        error_pending   = 4'b0;
        overrun_pending = 4'b0;
    end

    // rule 5
    function automatic logic may_start_cell(input int c);
        logic [7:0] outstanding;
        outstanding = granted[c] - sent[c];
        return !pause_cells && channel_state[c] == RUNNING && credit_known[c] && credit_valid[c]
            && !credit_test[c] && lanes_aligned[c] == 4'hF && outstanding >= 8'd1 && outstanding <= 8'd32;
    endfunction

    // A requested overrun breaks rule 5 once, with the credit used up and
    // every other condition of the rule met.
    function automatic logic may_overrun(input int c);
        return overrun_pending[c] && !pause_cells && channel_state[c] == RUNNING && credit_known[c]
            && credit_valid[c] && !credit_test[c] && lanes_aligned[c] == 4'hF && granted[c] == sent[c];
    endfunction

    function automatic logic [31:0] start_word(input logic [7:0] sequence_number, input logic [7:0] cell_epoch_value,
                                               input int lane_in_channel);
        logic [31:0] word;
        word     = {START_CODE, sequence_number, cell_epoch_value, 2'(lane_in_channel), 6'b0};
        word[0]  = ~^word[31:1];
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Test patterns
    // ------------------------------------------------------------------------

    // a[n] = a[n - N] xor a[n - K] from a[0] to a[N - 1] all one, bit 0 of
    // history the latest
    typedef struct {
        int          taps_n;
        int          taps_k;
        logic        invert;
        longint      position;
        logic [30:0] history;
    } pattern_t;

    function automatic pattern_t pattern_start(input int code, input logic invert);
        pattern_t p;
        case (code)
            0:       begin p.taps_n = 7;  p.taps_k = 6;  end
            1:       begin p.taps_n = 15; p.taps_k = 14; end
            2:       begin p.taps_n = 23; p.taps_k = 18; end
            default: begin p.taps_n = 31; p.taps_k = 28; end
        endcase
        p.invert   = invert;
        p.position = 0;
        p.history  = '0;
        return p;
    endfunction

    function automatic logic pattern_bit(inout pattern_t p);
        logic value;
        if (p.position < p.taps_n)
            value = 1'b1;
        else
            value = p.history[p.taps_n - 1] ^ p.history[p.taps_k - 1];
        p.history = {p.history[29:0], value};
        p.position++;
        return value ^ p.invert;
    endfunction

    // Lane pattern: sent unscrambled in place of the lane word while the
    // channel shows Test (rule 6).
    pattern_t    lane_pattern [16];
    logic [15:0] lane_pattern_on;
    logic [31:0] pattern_word [16];
    int          pattern_lanes = 16;
    int          lane_injects_pending [16];
    int          lane_injects_sent [16];
    int          lane_stops_on_test_clear [16];

    // Payload pattern: cell bits taken from one sequence that runs on from cell to cell.
    pattern_t    payload_pattern [4];
    logic [3:0]  payload_pattern_on;
    int          payload_injects_pending [4];
    int          payload_injects_sent [4];

    initial begin
        lane_pattern_on    = '0;
        payload_pattern_on = '0;
        for (int l = 0; l < 16; l++) begin
            lane_injects_pending[l]     = 0;
            lane_injects_sent[l]        = 0;
            lane_stops_on_test_clear[l] = 0;
        end
        for (int c = 0; c < 4; c++) begin
            payload_injects_pending[c] = 0;
            payload_injects_sent[c]    = 0;
        end
    end

    // host request; refused unless the channel shows Test
    function automatic logic start_lane_pattern(input int l, input int code, input logic invert);
        if (!credit_test[l / 4]) begin
            note($sformatf("lane %0d pattern refused, channel %0d does not show Test", l, l / 4));
            return 1'b0;
        end
        lane_pattern[l]    = pattern_start(code, invert);
        lane_pattern_on[l] = 1'b1;
        note($sformatf("lane %0d sends pattern %0d invert %0d", l, code, invert));
        return 1'b1;
    endfunction

    function automatic void stop_lane_pattern(input int l, input string reason);
        if (!lane_pattern_on[l])
            return;
        lane_pattern_on[l] = 1'b0;
        note($sformatf("lane %0d pattern stopped (%s)", l, reason));
    endfunction

    function automatic void inject_lane(input int l);
        lane_injects_pending[l]++;
    endfunction

    function automatic void start_payload_pattern(input int c, input int code, input logic invert);
        payload_pattern[c]    = pattern_start(code, invert);
        payload_pattern_on[c] = 1'b1;
        note($sformatf("channel %0d cells carry pattern %0d invert %0d", c, code, invert));
    endfunction

    function automatic void stop_payload_pattern(input int c);
        payload_pattern_on[c] = 1'b0;
        note($sformatf("channel %0d cells carry random data", c));
    endfunction

    function automatic void inject_payload(input int c);
        payload_injects_pending[c]++;
    endfunction

    function automatic logic [31:0] lane_pattern_word(input int l);
        logic [31:0] word;
        for (int i = 31; i >= 0; i--)
            word[i] = pattern_bit(lane_pattern[l]);
        if (lane_injects_pending[l] > 0) begin
            int i;
            i       = 31 - int'(next_random() % 32);
            word[i] = ~word[i];
            lane_injects_pending[l]--;
            lane_injects_sent[l]++;
            note($sformatf("lane %0d pattern bit inverted", l));
        end
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // Lane words
    // ------------------------------------------------------------------------

    logic [31:0] plain_word [16];
    logic        plain_training [16];
    logic [31:0] held_word;
    logic        held_training;
    logic [42:0] scrambler [16];
    logic [31:0] line_word [16];
    int          noise_words;
    realtime     noise_started_at;

    initial begin
        held_word        = TRAINING_WORD;
        held_training    = 1'b1;
        noise_words      = 0;
        noise_started_at = 0.0;
        for (int l = 0; l < 16; l++)
            scrambler[l] = '0;
    end

    task automatic next_words();
        for (int c = 0; c < 4; c++) begin
            // rule 1, training restarts on every word while the reset is held
            if (mapper_reset) begin
                channel_state[c] = TRAINING;
                training_left[c] = TRAINING_WORDS;
                cell_word[c]     = 0;
            end

            if (channel_state[c] == SETTLING && $realtime >= settle_end[c]) begin
                channel_state[c] = RUNNING;
                note($sformatf("channel %0d settling time over", c));
            end

            if (channel_state[c] == TRAINING) begin
                for (int q = 0; q < 4; q++) begin
                    plain_word[4*c+q]     = TRAINING_WORD;
                    plain_training[4*c+q] = 1'b1;
                end
                training_left[c]--;
                if (training_left[c] == 0) begin
                    channel_state[c] = SETTLING;
                    settle_end[c]    = $realtime + GRACE_NS * 1000.0;
                    note($sformatf("channel %0d training done", c));
                end
                continue;
            end

            if (cell_word[c] == 0 && gap_left[c] == 0 && (may_start_cell(c) || may_overrun(c))) begin
                if (payload_pattern_on[c]) begin
                    // cell bit b is cell_data[2047 - b]
                    for (int b = 0; b < 2048; b++)
                        cell_data[c][2047 - b] = pattern_bit(payload_pattern[c]);
                    if (payload_injects_pending[c] > 0) begin
                        int b;
                        b = int'(next_random() % 2048);
                        cell_data[c][2047 - b] = ~cell_data[c][2047 - b];
                        payload_injects_pending[c]--;
                        payload_injects_sent[c]++;
                        note($sformatf("channel %0d cell %0d payload bit %0d inverted", c, sent[c], b));
                    end
                end else begin
                    for (int i = 0; i < 32; i++)
                        cell_data[c][64*i +: 64] = next_random();
                end
                cell_sequence[c] = sent[c];
                cell_epoch[c]    = epoch[c];
                cell_damage[c]   = 4'b0;
                if (error_pending[c]) begin
                    error_pending[c]                       = 1'b0;
                    cell_damage[c][next_random() % 4] = 1'b1;
                    note($sformatf("channel %0d cell %0d gets a bad start word parity", c, sent[c]));
                end
                if (may_overrun(c)) begin
                    overrun_pending[c] = 1'b0;
                    overruns_sent[c]++;
                    note($sformatf("channel %0d cell %0d sent beyond the credit of %0d", c, sent[c], granted[c]));
                end
                sent[c]++;
                cells_sent[c]++;
                cell_word[c] = 1;
                $fwrite(cell_file, "cell %0d %0d %0d %h\n", c, cell_epoch[c], cell_sequence[c], cell_data[c]);
                for (int q = 0; q < 4; q++) begin
                    plain_word[4*c+q]     = start_word(cell_sequence[c], cell_epoch[c], q) ^ {31'b0, cell_damage[c][q]};
                    plain_training[4*c+q] = 1'b0;
                end
            end else if (cell_word[c] != 0) begin
                // data word j of lane q holds cell bits 128j + 32q to 128j + 32q + 31
                for (int q = 0; q < 4; q++) begin
                    plain_word[4*c+q]     = cell_data[c][2047 - 128*(cell_word[c]-1) - 32*q -: 32];
                    plain_training[4*c+q] = 1'b0;
                end
                cell_word[c] = (cell_word[c] == 16) ? 0 : cell_word[c] + 1;

                // light load, up to cell_gap idle words after each cell
                if (cell_word[c] == 0 && cell_gap[c] > 0)
                    gap_left[c] = int'(next_random() % longint'(cell_gap[c] + 1));
            end else begin
                for (int q = 0; q < 4; q++) begin
                    plain_word[4*c+q]     = IDLE_WORD;
                    plain_training[4*c+q] = 1'b0;
                end
                if (gap_left[c] > 0)
                    gap_left[c]--;
            end
        end

        // whole-word skew on one lane
        begin
            logic [31:0] word;
            logic        training;
            word                         = plain_word[SKEWED_LANE];
            training                     = plain_training[SKEWED_LANE];
            plain_word[SKEWED_LANE]      = held_word;
            plain_training[SKEWED_LANE]  = held_training;
            held_word                    = word;
            held_training                = training;
        end

        // A loop bound held in a variable keeps the pattern code from being
        // unrolled and copied for every lane.
        for (int l = 0; l < pattern_lanes; l++)
            if (lane_pattern_on[l])
                pattern_word[l] = lane_pattern_word(l);

        // Noise is put in after the whole-word skew, so that it starts at the
        // same boundary on every lane. A broken lane is held low, and the
        // scrambler history takes the zeros, so the lane descrambles again
        // once the break ends.
        for (int l = 0; l < 16; l++) begin
            logic [31:0] word;
            logic [31:0] plain;
            plain = lane_noise[l] && !plain_training[l] ? noise_word() : plain_word[l];
            word  = plain_training[l] ? TRAINING_WORD : plain ^ scrambler[l][42:11];
            if (lane_pattern_on[l])
                word = pattern_word[l];
            if (lane_break[l])
                word = '0;
            scrambler[l] = {scrambler[l][10:0], word};
            line_word[l] = word;
        end

        // noise start and length, for the testbench
        if (lane_noise != '0) begin
            if (noise_words == 0)
                noise_started_at = $realtime;
            noise_words++;
        end else begin
            noise_words = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Clock and bit timing
    // ------------------------------------------------------------------------

    logic        mapper_clock;
    longint      edge_count;
    realtime     last_edge;
    realtime     unit_interval;
    logic [15:0] lane_bit;
    int          bit_index;

    initial begin
        realtime next_edge;
        mapper_clock  = 1'b0;
        client_clock  = 1'b0;
        edge_count    = 0;
        bit_index     = 0;
        last_edge     = 0.0;
        unit_interval = NOMINAL_UI;
        lane_bit      = '0;
        next_edge     = 1234.0;
        forever begin
            unit_interval = NOMINAL_UI / (1.0 + drift_ppm * 1.0e-6);
            next_edge     = next_edge + unit_interval;
            if (next_edge > $realtime)
                #(next_edge - $realtime);

            // the clock is held low, so the hold starts after a falling edge
            if (!mapper_clock && clock_hold) begin
                note("client clock held");
                wait (!clock_hold);
                note("client clock released");
                next_edge = $realtime;
            end

            if (bit_index == 0)
                next_words();
            for (int l = 0; l < 16; l++)
                lane_bit[l] = line_word[l][31 - bit_index];
            bit_index = (bit_index + 1) % 32;

            last_edge    = $realtime;
            mapper_clock = ~mapper_clock;
            client_clock = mapper_clock;
            edge_count++;
        end
    end

    // Every lane has its own static skew plus jitter on each edge, and the
    // DELAYF calibration has to find the open part of the eye.
    int          lane_skew [16];
    logic        data_pin [16];

    initial begin
        for (int l = 0; l < 16; l++)
            lane_skew[l] = JITTER_PS + 40 + ((l * 173) % 420);
    end

    for (genvar l = 0; l < 16; l++) begin : g_lane
        initial begin
            data_pin[l] = 1'b0;
            forever begin
                logic value;
                int   delay;
                @(edge_count);
                value = lane_bit[l];
                delay = lane_skew[l] + int'(next_random() % (2 * JITTER_PS + 1)) - JITTER_PS;
                #(delay);
                data_pin[l] = value;
            end
        end
        assign client_data[l] = data_pin[l];
    end

    // ------------------------------------------------------------------------
    // Credit lane receiver
    // ------------------------------------------------------------------------

    // The sample point follows the credit edges while the receiver hunts,
    // half a unit interval after them.
    logic        credit_far;
    realtime     sample_phase;
    logic        hunting;

    initial begin
        credit_far   = 1'b1;
        sample_phase = NOMINAL_UI / 2.0;
        hunting      = 1'b1;
    end

    always @(credit) begin
        logic value;
        value = credit;
        #(FLIGHT_PS);
        credit_far = value;
    end

    always @(credit_far) begin
        realtime offset;
        if (hunting) begin
            offset = $realtime - last_edge;
            while (offset >= unit_interval)
                offset = offset - unit_interval;
            offset = offset + unit_interval / 2.0;
            if (offset >= unit_interval)
                offset = offset - unit_interval;
            sample_phase = offset;
        end
    end

    // Scrambled words cannot alternate for this long, because 43 is odd and
    // only a run of 21 plain ones would allow it.
    localparam int TRAINING_RUN_BITS = 64;

    logic [42:0] credit_history;
    logic [31:0] credit_window;
    int          credit_bits;
    int          credit_slot;
    int          alternating_bits;
    logic        training_seen;

    initial begin
        credit_history   = '0;
        credit_window    = '0;
        credit_bits      = 0;
        credit_slot      = 0;
        alternating_bits = 0;
        training_seen    = 1'b0;
    end

    task automatic credit_word(input logic [31:0] word, input int c);
        logic good;
        good = (^word) && word[31:26] == 6'b110000 && int'(word[25:24]) == c && word[2] == 1'b0;
        if (!good)
            return;

        // rules 3 and 4: a new epoch restarts the cell numbering
        if (!credit_known[c] || word[15:8] != epoch[c]) begin
            credit_known[c] = 1'b1;
            epoch[c]        = word[15:8];
            sent[c]         = 8'd0;
            epochs_started[c]++;
            note($sformatf("channel %0d epoch %0d granted %0d", c, word[15:8], word[23:16]));
        end
        granted[c]       = word[23:16];
        credit_valid[c]  = word[3];
        lanes_aligned[c] = word[7:4];
        if (word[1] != credit_test[c])
            note($sformatf("channel %0d Test %0d", c, word[1]));
        credit_test[c]   = word[1];

        // rule 6, the pattern ends with Test
        if (!word[1])
            for (int q = 0; q < 4; q++)
                if (lane_pattern_on[4*c+q]) begin
                    lane_stops_on_test_clear[4*c+q]++;
                    stop_lane_pattern(4*c+q, "Test clear");
                end

        // rule 2, applied once the lanes have had time to align after training,
        // and not while the channel is in test
        if (word[1]) begin
            not_aligned_words[c] = 0;
        end else if (word[7:4] != 4'hF) begin
            not_aligned_words[c]++;
            if (not_aligned_words[c] >= 2 && channel_state[c] == RUNNING)
                start_training(c, $sformatf("lanes %b not aligned", word[7:4]));
        end else begin
            not_aligned_words[c] = 0;
            if (channel_state[c] == SETTLING) begin
                channel_state[c] = RUNNING;
                note($sformatf("channel %0d lanes aligned", c));
            end
        end
    endtask

    always @(edge_count) begin
        logic sampled;
        logic plain;
        #(sample_phase);
        // an unconnected credit_stuck reads as released
        sampled        = credit_stuck === 1'b1 ? 1'b0 : credit_far;
        plain          = sampled ^ credit_history[42];

        // rule 3, training on the credit lane ends the credit state
        alternating_bits = sampled != credit_history[0] ? alternating_bits + 1 : 0;
        if (alternating_bits < TRAINING_RUN_BITS) begin
            training_seen = 1'b0;
        end else if (!training_seen) begin
            training_seen = 1'b1;
            hunting       = 1'b1;
            discard_credit_state("training on the credit lane");
        end

        credit_history = {credit_history[41:0], sampled};
        credit_window  = {credit_window[30:0], plain};
        if (hunting) begin
            if (credit_window == IDLE_WORD) begin
                hunting     = 1'b0;
                credit_bits = 0;
                credit_slot = 0;
                note("credit lane aligned");
            end
        end else begin
            credit_bits++;
            if (credit_bits == 32) begin
                credit_bits = 0;
                credit_slot = (credit_slot + 1) % 5;
                if (credit_slot == 0) begin
                    // rule 3, slip onto the next alignment word with the credit state kept
                    if (credit_window != IDLE_WORD) begin
                        hunting = 1'b1;
                        alignment_slips++;
                        note($sformatf("credit lane alignment word missed, got %08h", credit_window));
                    end
                end else begin
                    credit_word(credit_window, credit_slot - 1);
                end
            end
        end
    end

    // credit state in the event log, +mapper_trace=NS
    initial begin
        int period_ns;
        if ($value$plusargs("mapper_trace=%d", period_ns))
            forever begin
                #(longint'(period_ns) * 1000);
                for (int c = 0; c < 4; c++)
                    note($sformatf("channel %0d state %0d epoch %0d granted %0d sent %0d valid %0d aligned %b cells %0d",
                                   c, channel_state[c], epoch[c], granted[c], sent[c], credit_valid[c],
                                   lanes_aligned[c], cells_sent[c]));
            end
    end

    always @(posedge mapper_reset) begin
        note("mapper reset");
        for (int c = 0; c < 4; c++)
            trainings[c]++;
        hunting = 1'b1;
        discard_credit_state("mapper reset");
    end

    // cell error and overrun requests from the testbench
    initial forever begin
        @(cell_error_request);
        for (int c = 0; c < 4; c++)
            if (cell_error_request[c])
                error_pending[c] = 1'b1;
    end

    initial forever begin
        @(overrun_request);
        for (int c = 0; c < 4; c++)
            if (overrun_request[c])
                overrun_pending[c] = 1'b1;
    end

    final begin
        if (cell_file != 0)
            $fclose(cell_file);
    end

endmodule
