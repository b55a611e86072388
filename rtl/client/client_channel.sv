// ============================================================================
// client_channel.sv
// Channel deskew, cell acceptance and FIFO write side
// ============================================================================

module client_channel #(
    parameter int RELEASE_CYCLES = 4
) (
    input  logic         clock,
    input  logic         reset,

    // lanes 4c to 4c + 3
    input  logic [3:0][31:0] lane_word,
    input  logic [3:0]       lane_word_valid,
    input  logic [3:0][1:0]  lane_word_role,
    input  logic [3:0]       lane_word_good,
    input  logic [3:0]       lane_aligned,

    // lane test
    input  logic [3:0]       test_enable,
    input  logic [3:0]       lane_held,
    output logic             in_test,
    output logic             test_flag,

    // credit from the core side
    input  logic [7:0]   credit_epoch,
    input  logic [7:0]   credit_granted,
    input  logic         credit_update,

    // acknowledge to the core side
    output logic [7:0]   ack_epoch,
    output logic         ack_valid,
    output logic         flush_request,
    output logic         channel_aligned,

    // FIFO write port
    output logic         write_enable,
    output logic [8:0]   write_address,
    output logic [127:0] write_data,
    output logic [5:0]   write_pointer,

    // credit word fields
    output logic [7:0]   epoch,
    output logic [7:0]   granted,
    output logic         credit_valid,

    // status
    output logic [15:0]  cell_errors,
    output logic [7:0]   overflow_count,
    output logic         cell_error_counted,
    output logic         overflow_counted
);

    localparam logic [1:0] ROLE_DATA    = 2'd0;
    localparam logic [1:0] ROLE_IDLE    = 2'd1;
    localparam logic [1:0] ROLE_START   = 2'd2;
    localparam logic [1:0] ROLE_INVALID = 2'd3;

    typedef enum logic [2:0] {
        CELL_GAP,
        CELL_WRITE,
        CELL_CLOSE,
        CELL_DISCARD,
        CELL_START,
        CELL_HUNT
    } cell_state_t;

    // ------------------------------------------------------------------------
    // Lane alignment
    // ------------------------------------------------------------------------

    // Registered, because the four lane states come from across the edge.
    // A lane held for its test passes no words, so cells stop while any
    // lane is held and the deskew buffers stay empty.
    logic all_aligned;
    logic cell_abort;
    logic lanes_aligned;
    logic lanes_aligned_previous;
    logic lane_departure;

    always_ff @(posedge clock) begin
        if (reset) begin
            all_aligned            <= 1'b0;
            lanes_aligned          <= 1'b0;
            lanes_aligned_previous <= 1'b0;
        end else begin
            all_aligned            <= &lane_aligned && lane_held == 4'b0000;
            lanes_aligned          <= &lane_aligned;
            lanes_aligned_previous <= lanes_aligned;
        end
    end

    assign channel_aligned = lanes_aligned;
    assign lane_departure  = lanes_aligned_previous && !lanes_aligned;

    // ------------------------------------------------------------------------
    // Deskew buffers
    // ------------------------------------------------------------------------

    // entry: word, role, good
    logic [3:0][34:0] head;
    logic [3:0][2:0]  fill;
    logic [3:0]       pop;
    logic [3:0]       pop_pending;
    logic             deskew_overflow;
    logic [3:0]       lane_overflow;

    // a word arriving at a full buffer is dropped and the buffers restart
    // in the next cycle
    always_ff @(posedge clock) begin
        if (reset)
            deskew_overflow <= 1'b0;
        else
            deskew_overflow <= |lane_overflow;
    end

    // The cell logic drops a cell while the lanes are not all aligned or a
    // deskew buffer has overflowed. Both terms are taken into one flop a
    // cycle ahead, so the cell state sees a single abort input.
    always_ff @(posedge clock) begin
        if (reset)
            cell_abort <= 1'b1;
        else
            cell_abort <= !(&lane_aligned && lane_held == 4'b0000) || deskew_overflow;
    end

    // The write slot is kept one-hot and encoded in front of the LUT RAM,
    // because its write address inputs need about 40 ps more hold than a
    // flop input, which a flop in the next slice does not always give.
    for (genvar lane = 0; lane < 4; lane++) begin : g_deskew
        logic [34:0] entries [4];
        logic [3:0]  write_slot;
        logic [1:0]  write_index;
        logic [1:0]  read_index;
        logic        push;

        assign push                = all_aligned && lane_word_valid[lane] && fill[lane] != 3'd4;
        assign lane_overflow[lane] = all_aligned && lane_word_valid[lane] && fill[lane] == 3'd4;
        assign head[lane]          = entries[read_index];
        assign write_index         = {write_slot[2] | write_slot[3], write_slot[1] | write_slot[3]};

        // configuration clears the buffer, so a head read before the first
        // push shows no role rather than an unknown one
        initial
            for (int entry = 0; entry < 4; entry++)
                entries[entry] = '0;

        always_ff @(posedge clock) begin
            if (push)
                entries[write_index] <= {lane_word[lane], lane_word_role[lane], lane_word_good[lane]};
        end

        always_ff @(posedge clock) begin
            if (reset || !all_aligned || deskew_overflow) begin
                write_slot <= 4'b0001;
                read_index <= '0;
                fill[lane] <= '0;
            end else begin
                if (push)
                    write_slot <= {write_slot[2:0], write_slot[3]};
                if (pop_pending[lane])
                    read_index <= read_index + 2'd1;
                fill[lane] <= fill[lane] + 3'(push) - 3'(pop_pending[lane]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pop decision
    // ------------------------------------------------------------------------

    logic [3:0] present;
    logic [3:0] is_idle_like;
    logic       heads_ready;

    // Decisions work on heads registered a cycle earlier, taken only when
    // neither a pop nor a push into an empty buffer has moved a head since.
    // A pop is then carried out in the following cycle, so a set leaves at
    // most every third cycle, well above one per eight-cycle lane word.
    logic [3:0][34:0] head_register;
    logic [3:0]       present_register;
    logic             head_steady;
    logic [3:0]       push_into_empty;

    // Role summaries of the four heads are registered with them, so the
    // pop decision and the verdicts on a popped set start at single flops.
    logic [3:0] head_data;
    logic [3:0] head_start;
    logic [3:0] head_idle;
    logic       heads_data;
    logic       heads_start;
    logic       heads_idle_like;
    logic       heads_closing;
    logic       heads_mixed;

    always_ff @(posedge clock) begin
        head_register    <= head;
        heads_data       <= &head_data;
        heads_start      <= &head_start;
        heads_idle_like  <= &(~head_data & ~head_start);
        heads_closing    <= &(head_start | head_idle);
        heads_mixed      <= |head_start && !(&head_start) && !(|head_data);
        present_register <= present;
        head_steady      <= pop_pending == 4'b0000 && push_into_empty == 4'b0000
                         && !reset && all_aligned && !deskew_overflow;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_role
        assign present[lane]         = fill[lane] != 3'd0;
        assign push_into_empty[lane] = all_aligned && lane_word_valid[lane] && !present[lane];
        assign head_data[lane]       = head[lane][2:1] == ROLE_DATA;
        assign head_start[lane]      = head[lane][2:1] == ROLE_START;
        assign head_idle[lane]       = head[lane][2:1] == ROLE_IDLE;
        assign is_idle_like[lane]    = head_register[lane][2:1] == ROLE_IDLE
                                    || head_register[lane][2:1] == ROLE_INVALID;
    end

    // A lane whose head is idle waits behind a lane showing a start word, so
    // it is popped alone until its own start word reaches the head.
    assign heads_ready   = &present_register && head_steady && all_aligned && !deskew_overflow
                        && pop_pending == 4'b0000;
    assign pop           = !heads_ready ? 4'b0000 : heads_mixed ? is_idle_like : 4'b1111;

    always_ff @(posedge clock) begin
        if (reset || !all_aligned || deskew_overflow)
            pop_pending <= '0;
        else
            pop_pending <= pop;
    end

    // ------------------------------------------------------------------------
    // Popped heads
    // ------------------------------------------------------------------------

    // Roles of a popped set are registered with it. Start words are checked
    // one stage later, in CELL_START, which is safe because pops are at least
    // two cycles apart.
    logic [5:0]  cell_in;
    logic [3:0]  data_index;
    logic        data_last;
    logic [7:0]  expected_sequence;
    logic        epoch_valid;
    logic        released;
    logic [2:0]  release_count;
    logic        flush_pending;
    logic        test_flush;
    logic        credit_ok;

    logic             popped;
    logic             popped_start;
    logic             popped_overflow;
    logic [3:0][31:0] popped_word;
    logic             all_start;
    logic             closing_good;
    logic             data_error;
    logic             gap_error;
    logic             close_error;
    logic [3:0]       start_good;
    logic [2:0]       fields_agree;
    logic             start_valid;
    logic             sequence_match;
    logic             epoch_match;
    logic             start_fit;

    // The verdict on a popped set is registered for each state that can
    // take it, which keeps the head roles out of the cell state and error
    // logic. A mixed set is an error only in CELL_CLOSE.
    logic       control_bad;
    logic [3:0] lane_start_good;

    assign control_bad = !(heads_start || heads_idle_like);

    for (genvar lane = 0; lane < 4; lane++) begin : g_start
        assign lane_start_good[lane] = head_register[lane][0] && head_register[lane][10:9] == 2'(lane);
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            popped          <= 1'b0;
            popped_start    <= 1'b0;
            popped_overflow <= 1'b0;
            all_start       <= 1'b0;
            closing_good    <= 1'b0;
            data_error      <= 1'b0;
            gap_error       <= 1'b0;
            close_error     <= 1'b0;
            start_good      <= '0;
            credit_ok       <= 1'b0;
        end else begin
            popped          <= heads_ready && !heads_mixed;
            popped_start    <= heads_ready && !heads_mixed && heads_start;
            popped_overflow <= deskew_overflow;
            all_start       <= heads_start;
            closing_good    <= heads_closing;
            data_error      <= heads_ready && !heads_mixed && !heads_data;
            gap_error       <= heads_ready && !heads_mixed && control_bad;
            close_error     <= heads_ready && (heads_mixed || !heads_closing || control_bad);
            start_good      <= lane_start_good;
            credit_ok       <= 8'(granted - expected_sequence) != 8'd0 && 8'(granted - expected_sequence) <= 8'd32;
        end
        popped_word  <= {head_register[3][34:3], head_register[2][34:3],
                         head_register[1][34:3], head_register[0][34:3]};
        fields_agree <= {head_register[3][26:11] == head_register[0][26:11],
                         head_register[2][26:11] == head_register[0][26:11],
                         head_register[1][26:11] == head_register[0][26:11]};
    end

    // start word checks, one stage behind the pop
    always_ff @(posedge clock) begin
        if (reset) begin
            start_valid    <= 1'b0;
            sequence_match <= 1'b0;
            epoch_match    <= 1'b0;
            start_fit      <= 1'b0;
        end else begin
            start_valid    <= &start_good && &fields_agree;
            sequence_match <= popped_word[0][23:16] == expected_sequence;
            epoch_match    <= popped_word[0][15:8] == epoch;
            start_fit      <= &start_good && &fields_agree && popped_word[0][23:16] == expected_sequence
                           && popped_word[0][15:8] == epoch;
        end
    end

    // ------------------------------------------------------------------------
    // Cell state
    // ------------------------------------------------------------------------

    // The credit pair is taken into local flops as it arrives and its epoch
    // is compared a cycle later, because the crossing's destination flops
    // belong to the ingress and can be placed far from the cell logic. A pair
    // therefore acts two cycles after its update. Updates come at least two
    // cycles apart, so the held pair is still the same one when it acts.
    logic       counting;
    logic       new_epoch;
    logic       update_held;
    logic       update_taken;
    logic [7:0] epoch_held;
    logic [7:0] granted_held;

    always_ff @(posedge clock) begin
        if (reset) begin
            update_held  <= 1'b0;
            update_taken <= 1'b0;
            new_epoch    <= 1'b0;
        end else begin
            update_held  <= credit_update;
            update_taken <= update_held;
            new_epoch    <= update_held && (!epoch_valid || epoch_held != epoch);
        end
        if (credit_update) begin
            epoch_held   <= credit_epoch;
            granted_held <= credit_granted;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock)
        if (!reset && credit_update && update_held)
            $error("client_channel: credit updates in consecutive cycles");
`endif

    assign counting = released && !flush_pending;

    // cell outcome of a popped set of start words
    typedef enum logic [1:0] {
        START_ACCEPT,
        START_SILENT,
        START_ERROR,
        START_OVERFLOW
    } start_outcome_t;

    start_outcome_t start_outcome;
    logic           start_accept;
    logic           start_silent;

    // The cell state takes the outcome from two flags built from registered
    // checks, so it does not wait for the full outcome decode.
    assign start_accept = start_fit && counting && credit_ok;
    assign start_silent = start_valid && !(counting && epoch_match);

    always_comb begin
        if (!start_valid)
            start_outcome = START_ERROR;
        else if (!counting || !epoch_match)
            start_outcome = START_SILENT;
        else if (!sequence_match)
            start_outcome = START_ERROR;
        else if (!credit_ok)
            start_outcome = START_OVERFLOW;
        else
            start_outcome = START_ACCEPT;
    end

    // error events
    logic cell_error;
    logic overflow;
    logic cell_error_step;
    logic overflow_step;
    logic flush_event;

    // The counts saturate. Every counted cell error and overflow leaves as
    // cell_error_counted and overflow_counted, also at a saturated count.
    assign cell_error_step = cell_error_counted && cell_errors != 16'hFFFF;
    assign overflow_step   = overflow_counted && overflow_count != 8'hFF;

    always_comb begin
        cell_error = 1'b0;
        overflow   = 1'b0;
        if (popped_overflow) begin
            cell_error = 1'b1;
        end else if (cell_in[CELL_START]) begin
            cell_error = start_outcome == START_ERROR;
            overflow   = start_outcome == START_OVERFLOW;
        end else begin
            cell_error = (cell_in[CELL_GAP] && gap_error) || (cell_in[CELL_CLOSE] && close_error)
                      || ((cell_in[CELL_WRITE] || cell_in[CELL_DISCARD]) && data_error);
        end
    end

    // Next cell state. Each verdict flag is set only on a popped set, and a
    // mixed set in CELL_CLOSE raises close_error, so no state needs popped
    // beside its flags. A new epoch overrides an abort. The state is held
    // one-hot and each state is entered by a sum of terms of the flags,
    // because the binary decode put six gates behind the flags.
    logic [5:0] cell_enter;
    logic       data_abort;
    logic       close_abort;
    logic       gap_abort;

    assign data_abort  = cell_abort || data_error;
    assign close_abort = cell_abort || close_error;
    assign gap_abort   = cell_abort || gap_error;

    always_comb begin
        cell_enter[CELL_WRITE]   = (cell_in[CELL_WRITE] && !new_epoch && !data_abort && !(popped && data_last))
                                || (cell_in[CELL_START] && !new_epoch && !cell_abort && start_accept);
        cell_enter[CELL_DISCARD] = (cell_in[CELL_WRITE] && new_epoch)
                                || (cell_in[CELL_DISCARD] && !data_abort && !(popped && data_last))
                                || (cell_in[CELL_START] && (new_epoch
                                                            || (!cell_abort && !start_accept && start_silent)));
        cell_enter[CELL_CLOSE]   = (cell_in[CELL_WRITE] && !new_epoch && !data_abort && popped && data_last)
                                || (cell_in[CELL_CLOSE] && !new_epoch && !close_abort
                                    && !popped_start && !popped);
        cell_enter[CELL_START]   = (cell_in[CELL_CLOSE] && !new_epoch && !close_abort && popped_start)
                                || ((cell_in[CELL_HUNT] || cell_in[CELL_GAP]) && !gap_abort && popped_start);
        cell_enter[CELL_GAP]     = (cell_in[CELL_DISCARD] && !data_abort && popped && data_last)
                                || (cell_in[CELL_CLOSE] && (new_epoch
                                                            || (!close_abort && !popped_start && popped)))
                                || (cell_in[CELL_GAP] && !gap_abort && !popped_start);
        cell_enter[CELL_HUNT]    = (cell_in[CELL_WRITE] && !new_epoch && data_abort)
                                || (cell_in[CELL_DISCARD] && data_abort)
                                || (cell_in[CELL_START] && !new_epoch && (cell_abort
                                                                          || (!start_accept && !start_silent)))
                                || (cell_in[CELL_CLOSE] && !new_epoch && close_abort)
                                || (cell_in[CELL_HUNT] && (gap_abort || !popped_start))
                                || (cell_in[CELL_GAP] && gap_abort);
    end

    // Flush causes of a released channel. A failed start set while a flush
    // is already pending changes nothing, so the start term needs no counting.
    assign flush_event = popped_overflow || lane_departure
                      || (cell_in[CELL_START] && (!start_valid || (epoch_match && !(sequence_match && credit_ok))))
                      || (cell_in[CELL_GAP] && gap_error)
                      || (cell_in[CELL_CLOSE] && close_error)
                      || ((cell_in[CELL_WRITE] || cell_in[CELL_DISCARD]) && data_error);

    always_ff @(posedge clock) begin
        if (reset) begin
            cell_in           <= 6'(1) << CELL_HUNT;
            data_index        <= '0;
            data_last         <= 1'b0;
            expected_sequence <= '0;
            epoch_valid       <= 1'b0;
            epoch             <= '0;
            granted           <= '0;
            released          <= 1'b0;
            release_count     <= '0;
            ack_epoch         <= '0;
            ack_valid         <= 1'b0;
            flush_pending     <= 1'b0;
            cell_errors       <= '0;
            overflow_count    <= '0;
            cell_error_counted <= 1'b0;
            overflow_counted   <= 1'b0;
            write_enable      <= 1'b0;
        end else begin
            write_enable <= 1'b0;

            // cells
            cell_in <= cell_enter;
            if (!cell_abort && cell_in[CELL_START]) begin
                data_index <= '0;
                data_last  <= 1'b0;
                if (start_accept)
                    expected_sequence <= expected_sequence + 8'd1;
            end
            if (!cell_abort && popped && !data_error && (cell_in[CELL_WRITE] || cell_in[CELL_DISCARD])) begin
                data_index   <= data_index + 4'd1;
                data_last    <= data_index == 4'd14;
                write_enable <= cell_in[CELL_WRITE];
            end

            // A cell counts only once every lane shows a control word behind it,
            // so a clock gap or slip inside the cell discards it. A start word
            // with a bit error still closes the cell before it.
            if (!cell_abort && popped && cell_in[CELL_CLOSE] && closing_good)
                write_pointer <= write_pointer + 6'd1;

            // Errors are counted a cycle late, because the counters sit by
            // the management crossing that reads them, away from the cell logic.
            cell_error_counted <= cell_error && counting;
            overflow_counted   <= overflow && counting;
            if (cell_error_step)
                cell_errors <= cell_errors + 16'd1;
            if (overflow_step)
                overflow_count <= overflow_count + 8'd1;
            if ((flush_event || test_flush) && released)
                flush_pending <= 1'b1;

            // credit and release
            if (update_taken && !new_epoch)
                granted <= granted_held;

            if (new_epoch) begin
                epoch             <= epoch_held;
                granted           <= granted_held;
                epoch_valid       <= 1'b1;
                released          <= 1'b0;
                release_count     <= 3'(RELEASE_CYCLES);
                write_pointer     <= '0;
                expected_sequence <= '0;
            end else if (epoch_valid && !released) begin
                release_count <= release_count - 3'd1;
                if (release_count == 3'd1) begin
                    released      <= 1'b1;
                    ack_epoch     <= epoch;
                    ack_valid     <= 1'b1;
                    flush_pending <= 1'b0;
                end
            end
        end
    end

    // The FIFO address and word are taken on every popped set, whatever the
    // cell state, so their 137 flops see a single-flop enable instead of the
    // cell decision. Sets are popped at least three cycles apart, so the word
    // never changes at the edge that writes it.
    always_ff @(posedge clock) begin
        if (popped) begin
            write_address <= {write_pointer[4:0], data_index};
            write_data    <= {popped_word[0], popped_word[1], popped_word[2], popped_word[3]};
        end
    end

`ifndef SYNTHESIS
    always @(posedge clock) begin
        if (!reset && cell_abort != (!all_aligned || popped_overflow))
            $error("client_channel: cell_abort %0d against the aligned and overflow flags", cell_abort);
        if (!reset && data_last != (data_index == 4'd15))
            $error("client_channel: data_last %0d against data_index %0d", data_last, data_index);
        if (!reset && start_fit != (start_valid && epoch_match && sequence_match))
            $error("client_channel: start_fit %0d against the start checks", start_fit);
        if (!reset && popped_start != (popped && all_start))
            $error("client_channel: popped_start %0d against popped and all_start", popped_start);
    end

    always @(posedge clock)
        if (!reset && write_enable && popped)
            $error("client_channel: set popped while its FIFO word is written");
`endif

    // ------------------------------------------------------------------------
    // Lane test
    // ------------------------------------------------------------------------

    // The channel enters the test once every lane whose ENABLE is set is
    // held, and leaves it when the last ENABLE clears. Both run a flush. A
    // flush asked for while an epoch is being released waits for the
    // release, so that it retires an epoch of its own. Test stays set in the
    // credit words until the epoch of the exit flush is released. The flush
    // request is registered, which keeps the entry logic off the flush path.
    logic [3:0] test_enable_register;
    logic [3:0] held_register;
    logic       test_entry;
    logic       test_exit;
    logic       test_change;
    logic       test_leaving;
    logic       test_flush_waiting;
    logic       release_done;

    assign test_entry   = !in_test && test_enable_register != 4'b0000
                       && (held_register | ~test_enable_register) == 4'b1111;
    assign test_exit    = in_test && test_enable_register == 4'b0000;
    assign test_flush   = test_change || test_flush_waiting;
    assign release_done = epoch_valid && !released && !new_epoch && release_count == 3'd1;

    always_ff @(posedge clock) begin
        if (reset) begin
            test_enable_register <= '0;
            held_register        <= '0;
            in_test              <= 1'b0;
            test_change          <= 1'b0;
            test_leaving         <= 1'b0;
            test_flush_waiting   <= 1'b0;
        end else begin
            test_enable_register <= test_enable;
            held_register        <= lane_held;
            test_change          <= test_entry || test_exit;
            if (test_entry)
                in_test <= 1'b1;
            else if (test_exit)
                in_test <= 1'b0;
            if (test_exit)
                test_leaving <= 1'b1;
            else if (release_done && !test_flush)
                test_leaving <= 1'b0;
            if (test_flush)
                test_flush_waiting <= !released;
        end
    end

    assign test_flag = in_test || test_leaving;

    // The write pointer keeps its value through a client reset and is cleared
    // only by a release, so the Gray crossing never sees a jump that the core
    // has not already been told to ignore.
    initial write_pointer = '0;

    assign flush_request = flush_pending;
    assign credit_valid  = released;

`ifndef SYNTHESIS
    // The binary next-state decision of release 2.2 runs beside the one-hot
    // state as a reference.
    cell_state_t cell_state;
    cell_state_t cell_next;

    always_comb begin
        cell_next = cell_state;
        case (cell_state)
            CELL_WRITE:
                if (new_epoch)                      cell_next = CELL_DISCARD;
                else if (cell_abort || data_error)  cell_next = CELL_HUNT;
                else if (popped && data_last)       cell_next = CELL_CLOSE;
            CELL_DISCARD:
                if (cell_abort || data_error)       cell_next = CELL_HUNT;
                else if (popped && data_last)       cell_next = CELL_GAP;
            CELL_START:
                if (new_epoch)                      cell_next = CELL_DISCARD;
                else if (cell_abort)                cell_next = CELL_HUNT;
                else if (start_accept)              cell_next = CELL_WRITE;
                else if (start_silent)              cell_next = CELL_DISCARD;
                else                                cell_next = CELL_HUNT;
            CELL_CLOSE:
                if (new_epoch)                      cell_next = CELL_GAP;
                else if (cell_abort || close_error) cell_next = CELL_HUNT;
                else if (popped_start)              cell_next = CELL_START;
                else if (popped)                    cell_next = CELL_GAP;
            CELL_HUNT:
                if (cell_abort || gap_error)        cell_next = CELL_HUNT;
                else if (popped_start)              cell_next = CELL_START;
            default:
                if (cell_abort || gap_error)        cell_next = CELL_HUNT;
                else if (popped_start)              cell_next = CELL_START;
                else if (popped)                    cell_next = CELL_GAP;
        endcase
    end

    always_ff @(posedge clock) begin
        if (reset)
            cell_state <= CELL_HUNT;
        else
            cell_state <= cell_next;
        if (!reset && cell_in != 6'(1) << cell_state)
            $error("client_channel: one-hot state %b against the reference state %0d", cell_in, cell_state);
    end
`endif

endmodule
