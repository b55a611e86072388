// ============================================================================
// client_lane_receiver.sv
// Client lane calibration, descrambling and word alignment
// ============================================================================

module client_lane_receiver #(
    parameter int TAP_CYCLES    = 64,
    parameter int SETTLE_CYCLES = 4
) (
    input  logic        clock,
    input  logic        reset,

    input  logic [3:0]  sample,
    input  logic        retrain,
    input  logic        hold,

    output logic        delay_load,
    output logic        delay_move,
    output logic        delay_direction,

    output logic [31:0] word,
    output logic        word_valid,
    output logic [1:0]  word_role,
    output logic        word_good,

    output logic [1:0]  state,
    output logic        held,
    output logic [6:0]  tap,
    output logic [4:0]  slip_offset,
    output logic [15:0] loss_count,
    output logic        loss_counted
);

    localparam logic [31:0] IDLE_WORD  = 32'h6193BD41;
    localparam logic [7:0]  START_CODE = 8'hD5;

    localparam logic [1:0] STATE_CALIBRATE = 2'd0;
    localparam logic [1:0] STATE_SLIP      = 2'd1;
    localparam logic [1:0] STATE_ALIGNED   = 2'd2;

    localparam logic [1:0] ROLE_DATA    = 2'd0;
    localparam logic [1:0] ROLE_IDLE    = 2'd1;
    localparam logic [1:0] ROLE_START   = 2'd2;
    localparam logic [1:0] ROLE_INVALID = 2'd3;

    typedef enum logic [1:0] {
        PHASE_SEARCH,
        PHASE_SWEEP,
        PHASE_CENTRE
    } phase_t;

    localparam int DWELL_BITS = $clog2(TAP_CYCLES);

    function automatic logic at_most_one_set(input logic [7:0] value);
        logic seen;
        logic twice;
        seen  = 1'b0;
        twice = 1'b0;
        for (int i = 0; i < 8; i++) begin
            twice = twice | (seen & value[i]);
            seen  = seen | value[i];
        end
        return !twice;
    endfunction

    // Taps only ever move upward from a load, so DIRECTION stays at the
    // increasing setting.
    assign delay_direction = 1'b0;

    // ------------------------------------------------------------------------
    // Descrambler
    // ------------------------------------------------------------------------

    // line_history[0] is the latest line bit, line_history[42] the bit 43 back
    logic [3:0]  sample_register;
    logic [42:0] line_history;
    logic [3:0]  descrambled;
    logic [3:0]  descrambled_previous;

    always_ff @(posedge clock) begin
        sample_register      <= sample;
        line_history         <= {line_history[38:0], sample_register};
        descrambled          <= sample_register ^ line_history[42:39];
        descrambled_previous <= descrambled;
    end

    // ------------------------------------------------------------------------
    // Word boundary
    // ------------------------------------------------------------------------

    // slip_offset o delays the boundary by o bits: nibble shift (-o) mod 4 and
    // capture phase (o + 3) / 4 mod 8, so one step is always one bit.
    logic [1:0]  nibble_shift;
    logic [2:0]  capture_phase;
    logic [7:0]  nibble_pair;
    logic [3:0]  shifted_nibble;
    logic [2:0]  phase_counter;
    logic [27:0] assembly;
    logic [31:0] captured;
    logic        captured_valid;

    assign nibble_shift   = 2'(-slip_offset);
    assign capture_phase  = 3'((slip_offset + 5'd3) >> 2);
    assign nibble_pair    = {descrambled_previous, descrambled};
    assign shifted_nibble = nibble_pair[{1'b0, nibble_shift} +: 4];

    always_ff @(posedge clock) begin
        if (reset) begin
            phase_counter  <= '0;
            assembly       <= '0;
            captured       <= '0;
            captured_valid <= 1'b0;
        end else begin
            phase_counter  <= phase_counter + 3'd1;
            assembly       <= {assembly[23:0], shifted_nibble};
            captured_valid <= phase_counter == capture_phase;
            if (phase_counter == capture_phase)
                captured <= {assembly[27:0], shifted_nibble};
        end
    end

    // ------------------------------------------------------------------------
    // Word classification
    // ------------------------------------------------------------------------

    // classified a cycle after the capture, while the word stands still
    logic       classified;
    logic       odd_weight;
    logic       is_idle;
    logic       is_start_code;
    logic       near_start_code;
    logic       zero_field;
    logic       control_valid;

    always_ff @(posedge clock) begin
        if (reset)
            classified <= 1'b0;
        else
            classified <= captured_valid;
        odd_weight      <= ^captured;
        is_idle         <= captured == IDLE_WORD;
        is_start_code   <= captured[31:24] == START_CODE;
        near_start_code <= at_most_one_set(captured[31:24] ^ START_CODE);
        zero_field      <= captured[5:1] == 5'd0;
    end

    // the capture register holds the word for eight cycles, past word_valid
    assign word = captured;
    assign control_valid   = odd_weight && (is_idle || is_start_code);

    // ------------------------------------------------------------------------
    // Lane state
    // ------------------------------------------------------------------------

    // Yosys would recode the phase and fold the lane clear into its next
    // state logic, so it is kept as a plain register with a reset.
    (* fsm_encoding = "none" *)
    phase_t                calibrate_phase;
    logic [1:0]            current_state;
    logic [DWELL_BITS-1:0] dwell;
    logic                  tap_good;
    logic                  training_sample;
    logic [7:0]            run_length;
    logic [6:0]            run_start;
    logic [7:0]            best_length;
    logic [6:0]            best_start;
    logic [6:0]            centre_tap;
    logic [1:0]            idle_run;
    logic [1:0]            invalid_run;
    logic [4:0]            data_remaining;
    logic                  skip_next;
    logic                  judged;
    logic                  judged_good;
    logic                  sweep_done;
    logic                  calibrate_request;
    logic                  at_centre;
    logic                  loss_request;
    logic [6:0]            judged_tap;

    assign training_sample = sample_register == 4'b1010 || sample_register == 4'b0101;

    // The state leaves through a copy, so that its loads in the channels and
    // the status page do not draw the state logic away from the lane.
    always_ff @(posedge clock) begin
        if (reset)
            state <= STATE_CALIBRATE;
        else
            state <= current_state;
    end

    // Run bookkeeping works on the verdict of the tap judged a cycle earlier,
    // which keeps the dwell counter out of the run arithmetic.
    logic       verdict;
    logic       run_closes;
    logic [7:0] candidate_length;
    logic [6:0] candidate_start;
    logic       candidate_better;
    logic [7:0] final_length;
    logic [6:0] final_start;
    logic       run_not_shorter;
    logic       run_longer;

    // run lengths change once per tap, so their comparison is registered
    always_ff @(posedge clock) begin
        run_not_shorter <= run_length >= best_length;
        run_longer      <= run_length > best_length;
    end

    assign verdict          = tap_good && (training_sample || int'(dwell) < SETTLE_CYCLES);
    assign candidate_length = judged_good ? run_length + 8'd1 : run_length;
    assign candidate_start  = (judged_good && run_length == 8'd0) ? judged_tap : run_start;
    assign run_closes       = !judged_good || judged_tap == 7'd127;
    assign candidate_better = run_closes && (judged_good ? run_not_shorter : run_longer);
    assign final_length     = candidate_better ? candidate_length : best_length;
    assign final_start      = candidate_better ? candidate_start : best_start;

    logic dwell_end;
    assign dwell_end = int'(dwell) == TAP_CYCLES - 1;

    // dwell_end a cycle ahead, from a register: the tap moves and judgements
    // take it, the dwell count itself keeps the compare
    logic dwell_last;

    if (TAP_CYCLES < 2) begin : g_dwell_check
        $error("client_lane_receiver: TAP_CYCLES %0d below 2", TAP_CYCLES);
    end

    // Compared a cycle late. Moves come every other cycle, and the flags are
    // used only in a cycle after no move.
    logic dwell_started;

    always_ff @(posedge clock) begin
        at_centre     <= tap == centre_tap;
        dwell_started <= dwell != '0;
    end

    // The slip offset and its turn count change only at a classified word,
    // and words are classified at least two cycles apart, so their last
    // values are compared a cycle late (checked in simulation below).
    logic slip_wrap;
    logic slip_give_up;

    always_ff @(posedge clock) begin
        slip_wrap    <= slip_offset == 5'd31;
        slip_give_up <= slip_offset == 5'd31 && dwell[4:0] == 5'd31;
    end

    // Loss is counted apart from the lane clear. A loss request is only
    // ever raised with a calibrate request, so it always falls in a clear.
    // The count saturates, and every loss leaves as loss_counted, also
    // once the count has reached its top value.
    logic loss_step;

    assign loss_step    = loss_request && loss_count != 16'hFFFF;
    assign loss_counted = loss_request;

    always_ff @(posedge clock) begin
        if (reset)
            loss_count <= '0;
        else if (loss_step)
            loss_count <= loss_count + 16'd1;
    end

    // A lane that gives up asks for Calibrate and enters it a cycle later,
    // which keeps the word checks off the calibration registers.
    always_ff @(posedge clock) begin
        if (reset || retrain || calibrate_request) begin
            calibrate_request <= 1'b0;
            loss_request      <= 1'b0;
            current_state     <= STATE_CALIBRATE;
            calibrate_phase   <= PHASE_SEARCH;
            tap               <= '0;
            dwell             <= '0;
            dwell_last        <= 1'b0;
            tap_good          <= 1'b1;
            run_length        <= '0;
            run_start         <= '0;
            best_length       <= '0;
            best_start        <= '0;
            centre_tap        <= '0;
            slip_offset       <= '0;
            idle_run          <= '0;
            invalid_run       <= '0;
            data_remaining    <= '0;
            skip_next         <= 1'b0;
            judged            <= 1'b0;
            judged_good       <= 1'b0;
            judged_tap        <= '0;
            sweep_done        <= 1'b0;
            delay_load        <= 1'b1;
            delay_move        <= 1'b0;
            word_valid        <= 1'b0;
            word_role         <= ROLE_INVALID;
            word_good         <= 1'b0;
            held              <= 1'b0;
        end else begin
            delay_load <= 1'b0;
            delay_move <= 1'b0;
            word_valid <= 1'b0;
            judged     <= 1'b0;
            sweep_done <= 1'b0;
            held       <= hold && current_state == STATE_ALIGNED;
            dwell_last <= 1'b0;

            case (current_state)
                // delay sweep
                STATE_CALIBRATE: begin
                    dwell      <= dwell_end ? '0 : dwell + 1'b1;
                    dwell_last <= int'(dwell) == TAP_CYCLES - 2;
                    tap_good   <= verdict;
                    case (calibrate_phase)
                        // the tap is judged at the end of its dwell and acted on
                        // in the next cycle, inside the settling time
                        PHASE_SEARCH: begin
                            if (dwell_last) begin
                                tap_good    <= 1'b1;
                                judged      <= 1'b1;
                                judged_good <= verdict;
                            end
                            if (judged) begin
                                if (judged_good) begin
                                    calibrate_phase <= PHASE_SWEEP;
                                    tap             <= '0;
                                    dwell           <= '0;
                                    dwell_last      <= 1'b0;
                                    delay_load      <= 1'b1;
                                    run_length      <= '0;
                                    best_length     <= '0;
                                end else if (tap == 7'd127) begin
                                    tap        <= '0;
                                    delay_load <= 1'b1;
                                end else begin
                                    tap        <= tap + 7'd1;
                                    delay_move <= 1'b1;
                                end
                            end
                        end

                        PHASE_SWEEP: begin
                            if (dwell_last) begin
                                tap_good    <= 1'b1;
                                judged      <= 1'b1;
                                judged_good <= verdict;
                                judged_tap  <= tap;
                                if (tap != 7'd127) begin
                                    tap        <= tap + 7'd1;
                                    delay_move <= 1'b1;
                                end
                            end
                            if (judged) begin
                                run_length  <= judged_good ? candidate_length : 8'd0;
                                run_start   <= candidate_start;
                                best_length <= final_length;
                                best_start  <= final_start;
                                sweep_done <= judged_tap == 7'd127;
                            end
                            if (sweep_done) begin
                                tap        <= '0;
                                dwell      <= '0;
                                dwell_last <= 1'b0;
                                delay_load <= 1'b1;
                                if (best_length == 8'd0)
                                    calibrate_phase <= PHASE_SEARCH;
                                else
                                    calibrate_phase <= PHASE_CENTRE;
                            end
                        end

                        default: begin
                            // one move every other cycle, after two cycles for the load
                            if (dwell == '0)
                                centre_tap <= best_start + 7'((best_length - 8'd1) >> 1);
                            if (dwell_started && !delay_move) begin
                                if (at_centre) begin
                                    current_state <= STATE_SLIP;
                                    idle_run      <= '0;
                                    skip_next     <= 1'b1;
                                    dwell         <= '0;
                                    dwell_last    <= 1'b0;
                                end else begin
                                    tap        <= tap + 7'd1;
                                    delay_move <= 1'b1;
                                end
                            end
                        end
                    endcase
                end

                // bit slip to the idle word
                STATE_SLIP: begin
                    if (classified) begin
                        word_valid <= 1'b1;
                        word_role  <= is_idle ? ROLE_IDLE : ROLE_INVALID;
                        word_good  <= is_idle;
                        if (skip_next) begin
                            skip_next <= 1'b0;
                        end else if (is_idle) begin
                            idle_run <= idle_run + 2'd1;
                            if (idle_run == 2'd3) begin
                                current_state  <= STATE_ALIGNED;
                                invalid_run    <= '0;
                                data_remaining <= '0;
                            end
                        end else begin
                            idle_run    <= '0;
                            slip_offset <= slip_offset + 5'd1;
                            skip_next   <= 1'b1;
                            // Slip reuses dwell to count turns of the offset. 32 turns
                            // outlast any training, so the tap itself must be wrong.
                            if (slip_wrap)
                                dwell <= dwell + 1'b1;
                            if (slip_give_up)
                                calibrate_request <= 1'b1;
                        end
                    end
                end

                // control word check, none while held for the lane test
                default: begin
                    if (held) begin
                        invalid_run    <= '0;
                        data_remaining <= '0;
                    end else if (classified) begin
                        word_valid <= 1'b1;
                        if (data_remaining != 5'd0) begin
                            word_role      <= ROLE_DATA;
                            word_good      <= 1'b1;
                            data_remaining <= data_remaining - 5'd1;
                        end else begin
                            word_good <= control_valid && (is_idle || zero_field);
                            // A start code one bit away still frames the cell, so a
                            // damaged start word costs one cell rather than the lane.
                            if (is_idle) begin
                                word_role <= ROLE_IDLE;
                            end else if (near_start_code) begin
                                word_role      <= ROLE_START;
                                data_remaining <= 5'd16;
                            end else begin
                                word_role <= ROLE_INVALID;
                            end

                            if (control_valid) begin
                                invalid_run <= '0;
                            end else begin
                                invalid_run <= invalid_run + 2'd1;
                                if (invalid_run == 2'd3) begin
                                    calibrate_request <= 1'b1;
                                    loss_request      <= 1'b1;
                                end
                            end
                        end
                    end
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    // the register taken for the end of the dwell must match the compare
    always @(posedge clock) begin
        if (!reset && current_state == STATE_CALIBRATE && dwell_last != dwell_end)
            $error("client_lane_receiver: dwell_last %0b against dwell %0d", dwell_last, dwell);
        if (!reset && !retrain && !calibrate_request && current_state == STATE_SLIP && classified && !skip_next
                && (slip_wrap != (slip_offset == 5'd31)
                    || slip_give_up != (slip_offset == 5'd31 && dwell[4:0] == 5'd31)))
            $error("client_lane_receiver: slip compare stale at offset %0d, turn %0d", slip_offset, dwell[4:0]);
    end
`endif

endmodule
