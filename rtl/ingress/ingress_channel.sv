// ============================================================================
// ingress_channel.sv
// Channel FIFO, flush, credits and row gearbox
// ============================================================================

module ingress_channel (
    // client side
    input  logic         client_clock,
    input  logic         client_reset,
    input  logic         write_enable,
    input  logic [8:0]   write_address,
    input  logic [127:0] write_data,
    input  logic [5:0]   write_pointer,
    output logic [7:0]   client_credit_epoch,
    output logic [7:0]   client_credit_granted,
    output logic         client_credit_update,
    input  logic [7:0]   client_ack_epoch,
    input  logic         client_ack_valid,
    input  logic         client_flush_request,
    input  logic         client_aligned,

    // core side
    input  logic         core_clock,
    input  logic         core_reset,
    input  logic         device_reset,
    input  logic         flush_request,
    input  logic         flush_restart,

    // framer
    input  logic [2:0]   t_block,
    input  logic         payload_test = 1'b0,
    output logic         row_available,
    input  logic         row_take,
    input  logic         row_start,
    output logic [31:0]  row_word,
    output logic         row_word_valid,
    input  logic         row_word_ready,
    output logic         flush_active,
    output logic         flush_seen,
    input  logic         flush_seen_clear,
    output logic [7:0]   epoch,
    output logic [5:0]   fifo_level,
    output logic [15:0]  flush_count,
    output logic         client_up
);

    typedef enum logic [1:0] {
        FLUSH_NONE,
        FLUSH_DRAIN,
        FLUSH_WAIT
    } flush_state_t;

    // information bits after the flag, 255 - 10t
    function automatic logic [7:0] row_bits(input logic [2:0] t);
        case (t)
            3'd3:    return 8'd225;
            3'd4:    return 8'd215;
            3'd5:    return 8'd205;
            default: return 8'd235;
        endcase
    endfunction

    // Word w uses the next chunk when its columns 32w + 32 - offset and up
    // hold information, that is when the offset reaches 32(w + 1) - (255 - 10t).
    // 32 stands for never.
    function automatic logic [5:0] next_threshold(input logic [2:0] t, input logic [2:0] w);
        case ({w, t})
            {3'd6, 3'd4}: return 6'd9;
            {3'd6, 3'd5}: return 6'd19;
            {3'd7, 3'd3}: return 6'd31;
            {3'd7, 3'd4}: return 6'd32;
            {3'd7, 3'd5}: return 6'd32;
            default:      return (w == 3'd7) ? 6'd21 : 6'd0;
        endcase
    endfunction

    // information columns of row word w, column 32w in bit 31
    function automatic logic [31:0] row_mask(input logic [2:0] t, input logic [2:0] w);
        case ({w, t})
            {3'd6, 3'd4}: return 32'hFFFFFF00;
            {3'd6, 3'd5}: return 32'hFFFC0000;
            {3'd7, 3'd3}: return 32'hC0000000;
            {3'd7, 3'd4}: return 32'h00000000;
            {3'd7, 3'd5}: return 32'h00000000;
            default:      return (w == 3'd7) ? 32'hFFF00000 : 32'hFFFFFFFF;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // FIFO memory
    // ------------------------------------------------------------------------

    logic [127:0] memory [512];
    logic [127:0] read_data;
    logic         read_enable;
    logic [8:0]   read_address;

    always_ff @(posedge client_clock) begin
        if (write_enable)
            memory[write_address] <= write_data;
    end

    always_ff @(posedge core_clock) begin
        if (read_enable)
            read_data <= memory[read_address];
    end

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    logic [5:0]  write_pointer_seen;
    logic [15:0] published;
    logic [10:0] acknowledge_seen;
    logic        seen_aligned;
    logic        seen_flush_request;
    logic        seen_ack_valid;
    logic [7:0]  seen_ack_epoch;

    // The source register follows the write pointer every cycle, and the
    // pointer itself survives a client reset, so no reset is wanted here.
    gray_pointer_sync #(.WIDTH(6)) write_pointer_sync (
        .source_clock      (client_clock),
        .source_reset      (1'b0),
        .source_value      (write_pointer),
        .destination_clock (core_clock),
        .destination_reset (core_reset),
        .destination_value (write_pointer_seen)
    );

    // The values are snapshots, so busy and valid are not needed.
    /* verilator lint_off PINCONNECTEMPTY */

    // Credits cross on the device reset so that a core reset never sends
    // a cleared value in place of the epoch.
    handshake_sync #(.WIDTH(16)) credit_sync (
        .source_clock      (core_clock),
        .source_reset      (device_reset),
        .source_value      (published),
        .source_busy       (),
        .destination_clock (client_clock),
        .destination_reset (client_reset),
        .destination_value ({client_credit_epoch, client_credit_granted}),
        .destination_valid (client_credit_update)
    );

    handshake_sync #(.WIDTH(11)) acknowledge_sync (
        .source_clock      (client_clock),
        .source_reset      (client_reset),
        .source_value      ({client_aligned, client_flush_request, client_ack_valid, client_ack_epoch}),
        .source_busy       (),
        .destination_clock (core_clock),
        .destination_reset (core_reset),
        .destination_value (acknowledge_seen),
        .destination_valid ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    assign {seen_aligned, seen_flush_request, seen_ack_valid, seen_ack_epoch} = acknowledge_seen;

    // ------------------------------------------------------------------------
    // Read pointer and flush
    // ------------------------------------------------------------------------

    flush_state_t       flush_state;
    logic [5:0]         read_cell;
    logic [3:0]         word_index;
    logic [7:0]         freed;
    logic [5:0]         cells_committed;
    logic signed [12:0] unconsumed;
    logic [2:0]         ram_words;
    logic               owed;
    logic               head_valid;
    logic               head_finishing;
    logic [1:0]         chunk_index;
    logic               can_read;
    logic               issue;
    logic               flush_trigger;
    logic               reset_step;
    logic               released;

    // The decoded pointer is registered to keep the Gray decode off the
    // row accounting paths. A later pointer only makes the FIFO look emptier.
    logic [5:0] write_pointer_register;

    always_ff @(posedge core_clock) begin
        if (core_reset)
            write_pointer_register <= '0;
        else
            write_pointer_register <= write_pointer_seen;
    end

    assign cells_committed = write_pointer_register - read_cell;
    assign owed            = unconsumed < 0;

    // A row taken in the cycle a flush or a payload test starts was granted
    // on waiting cells, so the drain may begin one more cell to complete it.
    // A payload test then starts no cell until it ends.
    logic draining;

    assign draining = flush_state == FLUSH_DRAIN || (flush_state == FLUSH_NONE && payload_test);

    always_comb begin
        if (draining)
            can_read = word_index != 4'd0 || (owed && cells_committed != 6'd0);
        else if (flush_state == FLUSH_NONE)
            can_read = cells_committed != 6'd0;
        else
            can_read = 1'b0;
    end

    assign issue        = can_read && (!head_valid || head_finishing);
    assign read_enable  = issue;
    assign read_address = {read_cell[4:0], word_index};

    assign flush_trigger = flush_request || seen_flush_request || !seen_ack_valid || seen_ack_epoch != epoch;
    // row_available and the RAM word count behind it each lag a cycle, so a
    // row granted on waiting cells can still be taken in the first two drain
    // cycles. The reset step waits for the count to clear and for a take in
    // its own cycle, and the drain completes such a take with one more cell.
    assign reset_step    = flush_state == FLUSH_DRAIN && word_index == 4'd0 && !owed && !row_take
                        && ram_words == 3'd0;
    assign released      = flush_state == FLUSH_NONE;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            flush_state  <= FLUSH_DRAIN;
            read_cell    <= '0;
            word_index   <= '0;
            freed        <= '0;
            flush_seen   <= 1'b0;
        end else begin
            if (issue) begin
                word_index <= word_index + 4'd1;
                if (word_index == 4'd15) begin
                    read_cell <= read_cell + 6'd1;
                    freed     <= freed + 8'd1;
                end
            end

            case (flush_state)
                FLUSH_NONE:
                    if (flush_trigger)
                        flush_state <= FLUSH_DRAIN;
                FLUSH_DRAIN:
                    if (reset_step) begin
                        flush_state <= FLUSH_WAIT;
                        read_cell   <= '0;
                        freed       <= '0;
                    end
                // the client side may acknowledge after a clock gap, so a gap
                // while waiting runs the flush again under a new epoch
                default:
                    if (flush_restart)
                        flush_state <= FLUSH_DRAIN;
                    else if (!flush_request && seen_ack_valid && seen_ack_epoch == epoch)
                        flush_state <= FLUSH_NONE;
            endcase

            if (reset_step)
                flush_seen <= 1'b1;
            else if (flush_seen_clear)
                flush_seen <= 1'b0;
        end
    end

    // epoch, flush count and published credit live through a core reset
    always_ff @(posedge core_clock) begin
        if (device_reset) begin
            epoch       <= '0;
            flush_count <= '0;
            published   <= '0;
        end else begin
            if (reset_step && !core_reset) begin
                epoch <= epoch + 8'd1;
                if (flush_count != 16'hFFFF)
                    flush_count <= flush_count + 16'd1;
            end
            if (!core_reset && flush_state != FLUSH_DRAIN)
                published <= {epoch, 8'd32 + freed};
        end
    end

    assign flush_active = flush_state != FLUSH_NONE;
    assign fifo_level   = released ? cells_committed : 6'd0;
    assign client_up    = released && seen_aligned && !flush_request;

    // ------------------------------------------------------------------------
    // Chunk window
    // ------------------------------------------------------------------------

    // The RAM output register is the word being cut into chunks. The next
    // read is issued with its last chunk, so the chunks run on without a gap.
    // Four window chunks and the head hold any rest of a row below 256 bits,
    // so a drain always reads the last word of its cell without a row taken.
    logic [31:0]      window [4];
    logic [2:0]       window_count;
    logic             window_pop;
    logic             window_fill;
    logic [2:0]       window_after_pop;
    logic [3:0][31:0] head_chunks;

    assign window_after_pop = window_count - 3'(window_pop);
    assign window_fill      = head_valid && window_count != 3'd4;
    assign head_finishing   = window_fill && chunk_index == 2'd3;
    assign head_chunks      = read_data;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            head_valid   <= 1'b0;
            chunk_index  <= '0;
            window_count <= 3'd1;
            window[0]    <= '0;
        end else begin
            if (issue)
                head_valid <= 1'b1;
            else if (head_finishing)
                head_valid <= 1'b0;
            if (window_fill)
                chunk_index <= chunk_index + 2'd1;

            if (window_pop) begin
                window[0] <= window[1];
                window[1] <= window[2];
                window[2] <= window[3];
            end
            if (window_fill)
                window[window_after_pop[1:0]] <= head_chunks[2'd3 - chunk_index];
            window_count <= window_after_pop + 3'(window_fill);
        end
    end

    // ------------------------------------------------------------------------
    // Row gearbox
    // ------------------------------------------------------------------------

    // Word w of a row is 32 bits of the client stream starting one bit
    // before the row's first payload bit, at offset bit_offset into the
    // window head. The data flag takes the place of that first bit.
    logic       committed;
    logic [2:0] word_next;
    logic [4:0] bit_offset;
    logic [2:0] row_t;
    logic [3:0] row_advance;
    logic       pending;
    logic [2:0] pending_t;

    logic       commit;
    logic [7:0] row_t_bits;
    logic       need_head;
    logic       need_next;
    logic       data_ready;
    logic       load;

    logic [31:0] queue [2];
    logic        queue_valid;
    logic        queue_full;
    logic        read_slot;
    logic        write_slot;
    logic        consume;

    // The framer's take and step reach only pending and the queue pointers,
    // so the window and the funnel are driven from registers alone. Words 0
    // to 2 of a row are the same at every t, so they are loaded before the
    // take and wait through idle rows, here or in the framer's buffer. With
    // the stale row_t of an uncommitted row they still get the whole-word
    // mask and readiness.
    assign commit     = pending && !committed;
    assign row_t_bits = row_bits(row_t);
    assign need_head  = word_next != 3'd7 || row_t_bits > 8'd224;
    assign need_next  = bit_offset != 5'd0 && {1'b0, bit_offset} >= next_threshold(row_t, word_next);
    assign data_ready = (!need_head || window_count != 3'd0) && (!need_next || window_count >= 3'd2);
    assign load       = (committed || word_next < 3'd3) && !queue_full && data_ready;
    assign window_pop = load && (!committed || {1'b0, word_next} < row_advance);
    assign consume    = queue_valid && row_word_ready;

    // word contents
    logic [31:0] window_word;
    logic [31:0] word_bits;

    // funnel: bits 63 - offset down to 32 - offset of the window pair
    always_comb begin
        logic [46:0] by_16;
        logic [38:0] by_8;
        logic [34:0] by_4;
        logic [32:0] by_2;
        by_16       = bit_offset[4] ? {window[0][15:0], window[1][31:1]} : {window[0], window[1][31:17]};
        by_8        = bit_offset[3] ? by_16[38:0] : by_16[46:8];
        by_4        = bit_offset[2] ? by_8[34:0]  : by_8[38:4];
        by_2        = bit_offset[1] ? by_4[32:0]  : by_4[34:2];
        window_word = bit_offset[0] ? by_2[31:0]  : by_2[32:1];
    end

    always_comb begin
        word_bits = window_word & row_mask(row_t, word_next);
        if (word_next == 3'd0)
            word_bits[31] = 1'b1;
    end

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            committed   <= 1'b0;
            word_next   <= '0;
            bit_offset  <= 5'd31;
            row_t       <= 3'd2;
            row_advance <= '0;
            pending     <= 1'b0;
            pending_t   <= 3'd2;
        end else begin
            pending <= row_take || (pending && !commit);
            if (row_take)
                pending_t <= t_block;

            if (commit) begin
                committed   <= 1'b1;
                row_t       <= pending_t;
                row_advance <= 4'(({4'd0, bit_offset} + {1'b0, row_bits(pending_t)}) >> 5);
            end

            if (load) begin
                word_next <= word_next + 3'd1;
                if (word_next == 3'd7) begin
                    committed  <= 1'b0;
                    bit_offset <= bit_offset + row_t_bits[4:0];
                end
            end
        end
    end

    // two-word queue toward the framer
    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            queue_valid <= 1'b0;
            queue_full  <= 1'b0;
            read_slot   <= 1'b0;
            write_slot  <= 1'b0;
            queue[0]    <= '0;
            queue[1]    <= '0;
        end else begin
            queue_valid <= queue_full || load || (queue_valid && !consume);
            queue_full  <= queue_full ? !consume : (queue_valid && load && !consume);
            read_slot   <= read_slot ^ consume;
            write_slot  <= write_slot ^ load;
            if (load)
                queue[write_slot] <= word_bits;
        end
    end

    assign row_word       = queue[read_slot];
    assign row_word_valid = queue_valid;

    // ------------------------------------------------------------------------
    // Row accounting
    // ------------------------------------------------------------------------

    logic               has_cell;
    logic               more_cells;
    logic [2:0]         remaining_clamped;
    logic signed [12:0] available;
    logic signed [12:0] available_register;

    // RAM words toward a row, clamped at seven. A drain counts only the begun cell.
    always_comb begin
        if (draining) begin
            has_cell   = word_index != 4'd0;
            more_cells = 1'b0;
        end else if (flush_state == FLUSH_NONE) begin
            has_cell   = cells_committed != 6'd0;
            more_cells = cells_committed > 6'd1;
        end else begin
            has_cell   = 1'b0;
            more_cells = 1'b0;
        end
        if (more_cells || (has_cell && word_index <= 4'd9))
            remaining_clamped = 3'd7;
        else if (has_cell)
            remaining_clamped = 3'(5'd16 - {1'b0, word_index});
        else
            remaining_clamped = 3'd0;
        available = unconsumed + $signed({3'd0, ram_words, 7'd0});
    end

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            unconsumed         <= '0;
            ram_words          <= '0;
            row_available      <= 1'b0;
            available_register <= '0;
        end else begin
            // A word issued now moves into unconsumed and leaves the RAM count.
            // With the clamp at seven this can only underestimate.
            ram_words          <= remaining_clamped - 3'(issue && remaining_clamped != 3'd0);
            available_register <= available;
            unconsumed <= unconsumed + (issue ? 13'sd128 : 13'sd0)
                        - (row_take ? $signed({5'd0, row_bits(t_block)}) : 13'sd0);
            row_available <= !row_take && !pending
                          && available >= $signed({5'd0, row_bits(t_block)});
        end
    end

`ifndef SYNTHESIS
    // no idle row while more than a row is available outside a flush or test
    always @(posedge core_clock) begin
        if (!core_reset && row_start && !row_take && !pending && released && !payload_test
            && available_register > $signed({5'd0, row_bits(t_block)}))
            $error("ingress_channel: idle row taken with %0d bits available", available_register);
        if (!core_reset && row_take && !row_available)
            $error("ingress_channel: row taken while none was available");
        if (!core_reset && window_pop && window_count == 3'd0)
            $error("ingress_channel: gearbox window ran dry");
    end
`endif

endmodule
