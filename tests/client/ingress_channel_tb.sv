// ============================================================================
// ingress_channel_tb.sv
// Row gearbox, flush and core reset testbench
// ============================================================================

module ingress_channel_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic client_clock = 1'b0;
    logic core_clock   = 1'b0;
    logic client_reset = 1'b1;
    logic core_reset   = 1'b1;
    logic device_reset = 1'b1;

    logic client_run = 1'b1;

    always #3333 if (client_run) client_clock = ~client_clock;
    always #5555 core_clock   = ~core_clock;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         write_enable;
    logic [8:0]   write_address;
    logic [127:0] write_data;
    logic [5:0]   write_pointer;
    logic [7:0]   client_credit_epoch;
    logic [7:0]   client_credit_granted;
    logic         client_credit_update;
    logic [7:0]   client_ack_epoch;
    logic         client_ack_valid;
    logic         client_flush_request;
    logic         flush_request;
    logic         flush_restart = 1'b0;
    logic [2:0]   t_block;
    logic         row_available;
    logic         row_take;
    logic         row_start;
    logic [31:0]  row_word;
    logic         row_word_valid;
    logic         row_word_ready;
    logic         flush_active;
    logic         flush_seen;
    logic         flush_seen_clear;
    logic [7:0]   epoch;
    logic [5:0]   fifo_level;
    logic [15:0]  flush_count;
    logic         client_up;

    ingress_channel dut (
        .client_clock          (client_clock),
        .client_reset          (client_reset),
        .write_enable          (write_enable),
        .write_address         (write_address),
        .write_data            (write_data),
        .write_pointer         (write_pointer),
        .client_credit_epoch   (client_credit_epoch),
        .client_credit_granted (client_credit_granted),
        .client_credit_update  (client_credit_update),
        .client_ack_epoch      (client_ack_epoch),
        .client_ack_valid      (client_ack_valid),
        .client_flush_request  (client_flush_request),
        .client_aligned        (1'b1),
        .core_clock            (core_clock),
        .core_reset            (core_reset),
        .device_reset          (device_reset),
        .flush_request         (flush_request),
        .flush_restart         (flush_restart),
        .t_block               (t_block),
        .row_available         (row_available),
        .row_take              (row_take),
        .row_start             (row_start),
        .row_word              (row_word),
        .row_word_valid        (row_word_valid),
        .row_word_ready        (row_word_ready),
        .flush_active          (flush_active),
        .flush_seen            (flush_seen),
        .flush_seen_clear      (flush_seen_clear),
        .epoch                 (epoch),
        .fifo_level            (fifo_level),
        .flush_count           (flush_count),
        .client_up             (client_up)
    );

    // ------------------------------------------------------------------------
    // Cell contents
    // ------------------------------------------------------------------------

    function automatic logic [127:0] cell_word(input int id, input int index);
        logic [31:0] mix;
        mix = 32'(id) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77;
        return {32'(id), 32'(index) ^ 32'hA5A50000, mix, ~mix ^ 32'(id << 7)};
    endfunction

    // ------------------------------------------------------------------------
    // Client side model
    // ------------------------------------------------------------------------

    int         cell_interval = 136;
    int         next_id       = 1;
    logic [7:0] held_epoch;
    logic       held_epoch_valid;
    logic [7:0] held_granted;
    logic [7:0] sent;
    int         release_wait;
    logic       released;
    int         word_number;
    int         current_id;
    int         gap_count;
    int         cells_written;
    logic       flush_asked;
    int         slot_id [32];

    always_ff @(posedge client_clock) begin
        if (client_reset) begin
            write_enable         <= 1'b0;
            write_pointer        <= '0;
            held_epoch_valid     <= 1'b0;
            held_epoch           <= '0;
            held_granted         <= '0;
            sent                 <= '0;
            release_wait         <= 0;
            released             <= 1'b0;
            word_number          <= -1;
            gap_count            <= 0;
            client_ack_epoch     <= '0;
            client_ack_valid     <= 1'b0;
            client_flush_request <= 1'b0;
        end else begin
            write_enable <= 1'b0;
            if (client_credit_update) begin
                if (!held_epoch_valid || client_credit_epoch != held_epoch) begin
                    held_epoch       <= client_credit_epoch;
                    held_epoch_valid <= 1'b1;
                    held_granted     <= client_credit_granted;
                    write_pointer    <= '0;
                    sent             <= '0;
                    released         <= 1'b0;
                    release_wait     <= 4;
                    word_number      <= -1;
                end else begin
                    held_granted <= client_credit_granted;
                end
            end else if (held_epoch_valid && !released) begin
                release_wait <= release_wait - 1;
                if (release_wait == 1) begin
                    released             <= 1'b1;
                    client_ack_epoch     <= held_epoch;
                    client_ack_valid     <= 1'b1;
                    client_flush_request <= 1'b0;
                end
            end else if (released) begin
                if (flush_asked)
                    client_flush_request <= 1'b1;
                gap_count <= gap_count + 1;
                if (word_number >= 0) begin
                    write_enable  <= 1'b1;
                    write_address <= {write_pointer[4:0], 4'(word_number)};
                    write_data    <= cell_word(current_id, word_number);
                    word_number   <= (word_number == 15) ? -1 : word_number + 1;
                    if (word_number == 15) begin
                        write_pointer <= write_pointer + 6'd1;
                        cells_written <= cells_written + 1;
                    end
                end else if (gap_count >= cell_interval && 8'(held_granted - sent) >= 8'd1
                             && 8'(held_granted - sent) <= 8'd32) begin
                    gap_count   <= 0;
                    word_number <= 0;
                    current_id  <= next_id;
                    slot_id[write_pointer[4:0]] <= next_id;
                    next_id     <= next_id + 1;
                    sent        <= sent + 8'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Framer model
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        KIND_HEADER,
        KIND_DATA,
        KIND_IDLE
    } kind_t;

    kind_t       kind;
    logic [7:0]  row;
    logic [2:0]  word_index;
    logic        step;
    int          stall_percent = 10;
    logic        stall;
    logic [2:0]  t_schedule [4] = '{3'd2, 3'd3, 3'd4, 3'd5};
    int          block_count;
    int          data_rows;
    int          idle_rows;
    logic        hold_rows;

    assign step           = !core_reset && !stall && !hold_rows && (kind != KIND_DATA || row_word_valid);
    assign row_start      = step && word_index == 3'd7 && row != 8'd255;
    assign row_take       = row_start && row_available;
    assign row_word_ready = step && kind == KIND_DATA;

    always_ff @(posedge core_clock)
        stall <= ($urandom_range(99) < stall_percent);

    // delivered payload
    bit delivered [$];
    int last_id;
    int cells_delivered;
    int errors;
    int flush_mark;
    int last_flush_mark;
    int earlier_flush_mark;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            kind             <= KIND_HEADER;
            row              <= '0;
            word_index       <= '0;
            t_block          <= t_schedule[0];
            flush_seen_clear <= 1'b0;
        end else begin
            flush_seen_clear <= 1'b0;
            if (step) begin
                word_index <= word_index + 3'd1;
                if (word_index == 3'd7) begin
                    row <= row + 8'd1;
                    if (row == 8'd255) begin
                        kind             <= KIND_HEADER;
                        block_count      <= block_count + 1;
                        t_block          <= t_schedule[(block_count + 1) % 4];
                        flush_seen_clear <= 1'b1;
                    end else begin
                        kind <= row_take ? KIND_DATA : KIND_IDLE;
                        if (row_take)
                            data_rows <= data_rows + 1;
                        else
                            idle_rows <= idle_rows + 1;
                    end
                end
            end

            if (row_word_ready) begin
                for (int i = 0; i < 32; i++) begin
                    int column;
                    column = 32 * int'(word_index) + i;
                    if (column == 0) begin
                        if (row_word[31] !== 1'b1) begin
                            $display("ERROR: data row flag not set");
                            errors++;
                        end
                    end else if (column <= 255 - 10 * int'(t_block)) begin
                        delivered.push_back(row_word[31 - i]);
                    end else if (row_word[31 - i] !== 1'b0) begin
                        $display("ERROR: parity column %0d not zero", column);
                        errors++;
                    end
                end
            end
        end
    end

    // cells begun by the reader, in order
    bit track_begun;
    int begun [$];
    int owed_starts;
    int gearbox_stalls;

    always @(posedge core_clock) begin
        if (!core_reset && dut.issue && dut.word_index == 4'd0) begin
            if (dut.flush_state == 2'd1) begin
                if (!dut.owed) begin
                    $display("ERROR: cell begun in a drain with no row owed at %0t", $time);
                    errors++;
                end
                owed_starts++;
            end
            begun.push_back(slot_id[dut.read_cell[4:0]]);
        end
    end

    // a taken data row must never wait for its next word
    always @(posedge core_clock)
        if (!core_reset && !stall && !hold_rows && kind == KIND_DATA && !row_word_valid)
            gearbox_stalls++;

    // whole-cell check of the delivered stream
    always @(posedge core_clock) begin
        while (delivered.size() >= 2048) begin
            logic [2047:0] cell_bits;
            int id;
            for (int i = 0; i < 2048; i++)
                cell_bits[2047 - i] = delivered.pop_front();
            id = int'(cell_bits[2047:2016]);
            for (int j = 0; j < 16; j++) begin
                if (cell_bits[2047 - 128*j -: 128] !== cell_word(id, j)) begin
                    $display("ERROR: cell %0d word %0d differs at %0t", id, j, $time);
                    errors++;
                    break;
                end
            end
            if (track_begun) begin
                if (begun.size() == 0) begin
                    $display("ERROR: cell %0d delivered but never begun", id);
                    errors++;
                end else if (begun[0] != id) begin
                    $display("ERROR: cell %0d delivered where cell %0d was begun", id, begun[0]);
                    errors++;
                end
                if (begun.size() != 0)
                    void'(begun.pop_front());
            end
            if (id <= last_id) begin
                $display("ERROR: cell %0d delivered after cell %0d", id, last_id);
                errors++;
            end else if (id != last_id + 1 && earlier_flush_mark == flush_mark) begin
                // the drained cell may end after its flush, so look one cell further back
                $display("ERROR: cells %0d to %0d missing without a flush", last_id + 1, id - 1);
                errors++;
            end
            last_id            = id;
            earlier_flush_mark = last_flush_mark;
            last_flush_mark    = flush_mark;
            cells_delivered++;
        end
    end

    always @(posedge core_clock)
        if (flush_active)
            flush_mark = flush_mark + 1;

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    string scenario;
    logic [7:0] epoch_before;
    int         t_fixed;
    int         flush_limit = 5000;
    int         flushes_done;
    int         offset_hits [16];
    int         phase_hits [32];

    // ------------------------------------------------------------------------
    // Client clock gap during a flush: cells written under a stale epoch
    // ------------------------------------------------------------------------

    bit stale_window = 1'b0;
    bit stale_cells [int];
    int stale_delivered = 0;
    int last_id_seen = 0;

    task automatic gap_error(input string message);
        $display("ERROR: %s", message);
        errors++;
    endtask

    always @(posedge client_clock)
        if (stale_window && write_enable)
            stale_cells[int'(write_data[127:96])] = 1'b1;

    always @(posedge core_clock) begin
        if (stale_window && !flush_active)
            gap_error("flush released on the acknowledgement of a stale epoch");
        if (last_id != last_id_seen) begin
            last_id_seen = last_id;
            if (stale_cells.exists(last_id)) begin
                stale_delivered++;
                gap_error($sformatf("cell %0d, written under a stale epoch, delivered", last_id));
            end
        end
    end

    task automatic run_core(input int cycles);
        repeat (cycles) @(posedge core_clock);
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "steady";
        if ($value$plusargs("t=%d", t_fixed)) begin
            if (t_fixed < 2 || t_fixed > 5)
                $fatal(1, "t = %0d outside 2 to 5", t_fixed);
            t_schedule = '{3'(t_fixed), 3'(t_fixed), 3'(t_fixed), 3'(t_fixed)};
        end
        flush_request = 1'b0;
        flush_asked   = 1'b0;
        hold_rows     = 1'b0;
        errors        = 0;
        last_id       = 0;
        flush_mark    = 0;
        last_flush_mark = 0;
        earlier_flush_mark = 0;

        run_core(20);
        device_reset = 1'b0;
        core_reset   = 1'b0;
        @(posedge client_clock);
        client_reset = 1'b0;

        case (scenario)
            // every t, with framer stalls
            "steady": begin
                run_core(45000);
                if (cells_delivered < 100) begin
                    $display("ERROR: only %0d cells delivered", cells_delivered);
                    errors++;
                end
                if (flush_count != 16'd1 || epoch != 8'd1) begin
                    $display("ERROR: flush count %0d epoch %0d after start", flush_count, epoch);
                    errors++;
                end
            end

            // flushes from the core side and from the client side, mid-cell
            "flush": begin
                run_core(9000);
                for (int k = 0; k < 6; k++) begin
                    epoch_before = epoch;
                    hold_rows = 1'b1;
                    run_core(300 * k);
                    hold_rows = 1'b0;
                    wait (dut.word_index == 4'd5);
                    @(negedge core_clock);
                    if (k % 2 == 0) begin
                        flush_request = 1'b1;
                        @(negedge core_clock);
                        flush_request = 1'b0;
                    end else begin
                        flush_asked = 1'b1;
                        wait (flush_active);
                        flush_asked = 1'b0;
                    end
                    wait (!flush_active);
                    if (epoch != epoch_before + 8'd1) begin
                        $display("ERROR: epoch %0d after flush from %0d", epoch, epoch_before);
                        errors++;
                    end
                    run_core(3000 + 1000 * k);
                end
                run_core(6000);
                if (flush_count != 16'd7) begin
                    $display("ERROR: flush count %0d, expected 7", flush_count);
                    errors++;
                end
            end

            // core reset with the FIFO full and the client waiting for credit
            "core_reset": begin
                cell_interval = 20;
                run_core(6000);
                hold_rows = 1'b1;
                run_core(3000);
                if (fifo_level != 6'd32) begin
                    $display("ERROR: FIFO level %0d before the reset, expected 32", fifo_level);
                    errors++;
                end
                epoch_before = epoch;
                @(negedge core_clock);
                core_reset = 1'b1;
                delivered.delete();
                flush_mark = flush_mark + 1;
                run_core(30);
                @(negedge core_clock);
                core_reset = 1'b0;
                hold_rows  = 1'b0;
                if (row_available !== 1'b0) begin
                    $display("ERROR: row available in the first cycle after the core reset");
                    errors++;
                end
                run_core(3000);
                if (epoch != epoch_before + 8'd1) begin
                    $display("ERROR: epoch %0d after core reset from %0d", epoch, epoch_before);
                    errors++;
                end
                run_core(20000);
                if (fifo_level > 6'd32) begin
                    $display("ERROR: FIFO level %0d", fifo_level);
                    errors++;
                end
            end

            // 200 core flushes in a row at one t, each raised mid-cell
            "flushes": begin
                track_begun = 1'b1;
                run_core(3000);
                for (int k = 0; k < 200; k++) begin
                    int target;
                    int extra;
                    int waited;
                    int offset;

                    // vary the FIFO fill, cell word and chunk at the flush
                    cell_interval = (k % 4 == 3) ? 20 : 136;
                    hold_rows = 1'b1;
                    run_core(150 * (k % 5));
                    hold_rows = 1'b0;
                    // Every fourth flush meets a row take, which may leave a row owed.
                    target = (k % 4 == 3) ? 13 + (k / 4) % 3 : 1 + (k * 7) % 15;
                    extra  = (target == 15 || k % 4 == 3) ? 0 : (k / 15) % 4;
                    waited = 0;
                    do begin
                        @(negedge core_clock);
                        waited++;
                    end while (!(dut.word_index == 4'(target) && !flush_active && (k % 4 != 3 || row_take))
                               && waited < flush_limit);
                    if (waited >= flush_limit) begin
                        $display("ERROR: flush %0d found no cell at word %0d", k, target);
                        errors++;
                        break;
                    end
                    repeat (extra) @(negedge core_clock);
                    offset = int'(dut.word_index);
                    offset_hits[offset]++;
                    phase_hits[dut.bit_offset]++;

                    epoch_before  = epoch;
                    flush_request = 1'b1;
                    @(negedge core_clock);
                    flush_request = 1'b0;
                    waited = 0;
                    while (flush_active && waited < flush_limit) begin
                        @(negedge core_clock);
                        waited++;
                    end
                    if (flush_active) begin
                        $display("ERROR: flush %0d at cell word %0d not released after %0d cycles, drain at word %0d",
                                 k, offset, flush_limit, dut.word_index);
                        errors++;
                        break;
                    end
                    if (epoch != epoch_before + 8'd1) begin
                        $display("ERROR: epoch %0d after flush %0d from %0d", epoch, k, epoch_before);
                        errors++;
                    end
                    flushes_done++;
                    run_core(200 + (k * 131) % 1500);
                end

                // let the last drained bits out behind new data
                cell_interval = 136;
                run_core(6000);
                if (flushes_done != 200 || flush_count != 16'd201) begin
                    $display("ERROR: %0d flushes released, flush count %0d, expected 200 and 201",
                             flushes_done, flush_count);
                    errors++;
                end
                for (int w = 1; w < 16; w++)
                    if (flushes_done == 200 && offset_hits[w] == 0) begin
                        $display("ERROR: no flush at cell word %0d", w);
                        errors++;
                    end
                if (begun.size() > 2) begin
                    $display("ERROR: %0d begun cells not delivered", begun.size());
                    errors++;
                end
                begin
                    int phases;
                    phases = 0;
                    foreach (phase_hits[i])
                        if (phase_hits[i] != 0)
                            phases++;
                    $display("flushes: t = %0d, %0d gearbox bit offsets, %0d cells begun on an owed row",
                             t_schedule[0], phases, owed_starts);
                end
            end

            // ----------------------------------------------------------------
            // Client clock gap while the flush waits for its release
            // ----------------------------------------------------------------

            // The client clock stops after the client took the new epoch and
            // before it acknowledged, and the gap restarts the flush. The
            // next epoch is kept from the client for 300 client cycles, so
            // it acknowledges the old one and writes whole cells under it.
            "gap_restart": begin
                cell_interval = 4;
                run_core(9000);
                for (int k = 0; k < 4; k++) begin
                    logic [15:0] count_before;
                    int          delivered_before;
                    epoch_before = epoch;
                    count_before = flush_count;
                    @(negedge core_clock);
                    flush_request = 1'b1;
                    @(negedge core_clock);
                    flush_request = 1'b0;
                    @(posedge client_clock iff (held_epoch == epoch_before + 8'd1 && !released));
                    #(100 + 1500 * k);
                    client_run = 1'b0;
                    run_core(10 + 7 * k);
                    if (dut.flush_state != 2'd2)
                        gap_error($sformatf("flush not waiting for its release, state %0d", dut.flush_state));
                    @(negedge core_clock);
                    flush_request = 1'b1;
                    flush_restart = 1'b1;
                    @(negedge core_clock);
                    flush_request = 1'b0;
                    flush_restart = 1'b0;
                    run_core(20);
                    if (epoch != epoch_before + 8'd2 || flush_count != count_before + 16'd2)
                        gap_error($sformatf("epoch %0d, FLUSH_COUNT %0d after a gap in the wait, from %0d and %0d",
                                            epoch, flush_count, epoch_before, count_before));
                    force dut.credit_sync.request_seen = 1'b1;
                    stale_window = 1'b1;
                    delivered_before = cells_delivered;
                    client_run = 1'b1;
                    repeat (300) @(posedge client_clock);
                    release dut.credit_sync.request_seen;
                    wait (client_ack_valid && client_ack_epoch == epoch_before + 8'd2);
                    @(posedge client_clock);
                    stale_window = 1'b0;
                    run_core(6000);
                    if (cells_delivered == delivered_before)
                        gap_error("no cell delivered after the restarted flush");
                end
                run_core(6000);
                $display("gap_restart: %0d cells written under a stale epoch, %0d of them delivered", stale_cells.size(),
                         stale_delivered);
                if (stale_cells.size() == 0)
                    gap_error("no cell was written under the stale epoch");
                if (flush_count != 16'd9)
                    gap_error($sformatf("FLUSH_COUNT %0d, expected 9", flush_count));
            end

            default: $fatal(1, "unknown scenario %s", scenario);
        endcase

        if (gearbox_stalls != 0) begin
            $display("ERROR: gearbox stalled a data row for %0d cycles", gearbox_stalls);
            errors++;
        end

        $display("%s: %0d cells written, %0d delivered, %0d data rows, %0d idle rows, epoch %0d, %0d flushes, %0d stall cycles",
                 scenario, cells_written, cells_delivered, data_rows, idle_rows, epoch, flush_count, gearbox_stalls);
        if (errors != 0)
            $fatal(1, "FAIL %s: %0d errors", scenario, errors);
        $display("PASS %s", scenario);
        $finish;
    end

endmodule
