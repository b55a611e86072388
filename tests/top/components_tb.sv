// ============================================================================
// components_tb.sv
// Top-level testbench models checked against each other
// ============================================================================
`timescale 1ps / 1ps

module components_tb;

    localparam real UI = 1.0e6 / 600.0;

    string part;
    int    errors = 0;

    function automatic void fail(input string text);
        errors++;
        $display("components_tb: ERROR at %0t ps: %s", $time, text);
    endfunction

    initial begin
        if (!$value$plusargs("part=%s", part))
            part = "mapper";
    end

    // ------------------------------------------------------------------------
    // Mapper against a plain far end
    // ------------------------------------------------------------------------

    logic        mapper_reset = 1'b1;
    real         drift_ppm    = 180.0;
    logic        clock_hold   = 1'b0;
    logic [15:0] lane_break   = '0;
    logic [3:0]  cell_error_request = '0;
    logic        credit;
    logic        client_clock;
    logic [15:0] client_data;

    client_mapper #(
        .TRAINING_CYCLES (2048),
        .GRACE_NS        (8000.0)
    ) mapper (
        .mapper_reset       (mapper_reset),
        .drift_ppm          (drift_ppm),
        .clock_hold         (clock_hold),
        .lane_break         (lane_break),
        .lane_noise         (16'd0),
        .cell_error_request (cell_error_request),
        .overrun_request    (4'd0),
        .pause_cells        (1'b0),
        .credit_stuck       (1'b0),
        .credit             (credit),
        .client_clock       (client_clock),
        .client_data        (client_data)
    );

    // far end: credit lane from the device's own transmitter on the forwarded clock
    logic       word_clock;
    logic       gearbox_reset = 1'b1;
    logic       credit_reset  = 1'b1;
    logic [3:0] credit_bits;
    logic [3:0][7:0] far_epoch;
    logic [3:0][7:0] far_granted;
    logic [3:0]      far_valid;
    logic [15:0]     far_aligned;

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI    (client_clock),
        .RST     (gearbox_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (word_clock)
    );

    credit_lane_transmitter #(
        .TRAINING_CYCLES (2048)
    ) credit_lane (
        .clock           (word_clock),
        .reset           (credit_reset),
        .channel_epoch   (far_epoch),
        .channel_granted (far_granted),
        .channel_valid   (far_valid),
        .channel_test    (4'b0000),
        .lane_aligned    (far_aligned),
        .credit_bits     (credit_bits)
    );

    ODDRX2F credit_serializer (
        .SCLK (word_clock),
        .ECLK (client_clock),
        .RST  (gearbox_reset),
        .D0   (credit_bits[3]),
        .D1   (credit_bits[2]),
        .D2   (credit_bits[1]),
        .D3   (credit_bits[0]),
        .Q    (credit)
    );

    // far end lanes, all sampled 900 ps after the forwarded edge
    localparam logic [31:0] IDLE_WORD = 32'h6193BD41;

    logic [42:0] far_history [16];
    logic [31:0] far_window [16];
    int          far_bits [16];
    int          idle_run [16];
    logic        far_locked [16];
    int          force_down_lane = -1;
    logic [31:0] lane_queue [16][$];
    int          received [4];
    int          received_epoch_cells [4];
    int          expected_sequence [4];
    int          far_cell_file;

    initial begin
        for (int l = 0; l < 16; l++) begin
            far_history[l] = '0;
            far_window[l]  = '0;
            far_bits[l]    = 0;
            idle_run[l]    = 0;
            far_locked[l]  = 1'b0;
        end
        for (int c = 0; c < 4; c++) begin
            far_epoch[c]           = 8'(16 * c + 3);
            received[c]            = 0;
            received_epoch_cells[c] = 0;
            expected_sequence[c]   = 0;
        end
        far_cell_file = 0;
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            far_granted[c] = 8'(32 + received_epoch_cells[c]);
            far_valid[c]   = far_locked[4*c] && far_locked[4*c+1] && far_locked[4*c+2] && far_locked[4*c+3];
        end
        for (int l = 0; l < 16; l++)
            far_aligned[l] = far_locked[l] && l != force_down_lane;
    end

    task automatic channel_cells(input int c);
        forever begin
            logic [3:0] start;
            logic [3:0] idle;
            for (int q = 0; q < 4; q++)
                if (lane_queue[4*c+q].size() == 0)
                    return;
            for (int q = 0; q < 4; q++) begin
                start[q] = lane_queue[4*c+q][0][31:24] == 8'hD5;
                idle[q]  = lane_queue[4*c+q][0] == IDLE_WORD;
            end
            if (start == 4'hF) begin
                logic [2047:0] cell_bits;
                logic [7:0]    sequence_number;
                logic [7:0]    cell_epoch;
                for (int q = 0; q < 4; q++)
                    if (lane_queue[4*c+q].size() < 17)
                        return;
                sequence_number = lane_queue[4*c][0][23:16];
                cell_epoch      = lane_queue[4*c][0][15:8];
                for (int q = 0; q < 4; q++) begin
                    logic [31:0] word;
                    word = lane_queue[4*c+q].pop_front();
                    if (word[23:8] != {sequence_number, cell_epoch} || int'(word[7:6]) != q || !(^word))
                        fail($sformatf("channel %0d lane %0d start word %08h", c, q, word));
                    for (int j = 0; j < 16; j++)
                        cell_bits[2047 - 128*j - 32*q -: 32] = lane_queue[4*c+q].pop_front();
                end
                if (cell_epoch == far_epoch[c]) begin
                    if (int'(sequence_number) != expected_sequence[c] % 256)
                        fail($sformatf("channel %0d sequence %0d, expected %0d", c, sequence_number,
                                       expected_sequence[c] % 256));
                    if (int'(8'(far_granted[c] - sequence_number)) > 32 || far_granted[c] == sequence_number)
                        fail($sformatf("channel %0d cell %0d sent without credit", c, sequence_number));
                    expected_sequence[c]++;
                    received_epoch_cells[c]++;
                    received[c]++;
                    $fwrite(far_cell_file, "cell %0d %0d %0d %h\n", c, cell_epoch, sequence_number, cell_bits);
                end
            end else if (start != 4'h0 && (start | idle) == 4'hF) begin
                for (int q = 0; q < 4; q++)
                    if (idle[q])
                        void'(lane_queue[4*c+q].pop_front());
            end else begin
                if (start != 4'h0 || idle != 4'hF)
                    for (int q = 0; q < 4; q++)
                        if (lane_queue[4*c+q][0][31:24] != 8'hD5 && lane_queue[4*c+q][0] != IDLE_WORD)
                            fail($sformatf("channel %0d lane %0d word %08h between cells", c, q,
                                           lane_queue[4*c+q][0]));
                for (int q = 0; q < 4; q++)
                    void'(lane_queue[4*c+q].pop_front());
            end
        end
    endtask

    always @(client_clock) begin
        logic [15:0] sample;
        if (part == "mapper") begin
            #900;
            sample = client_data;
            for (int l = 0; l < 16; l++) begin
                logic plain;
                plain          = sample[l] ^ far_history[l][42];
                far_history[l] = {far_history[l][41:0], sample[l]};
                far_window[l]  = {far_window[l][30:0], plain};
                if (!far_locked[l]) begin
                    if (idle_run[l] == 0) begin
                        if (far_window[l] == IDLE_WORD) begin
                            idle_run[l] = 1;
                            far_bits[l] = 0;
                        end
                    end else begin
                        far_bits[l]++;
                        if (far_bits[l] == 32) begin
                            far_bits[l] = 0;
                            if (far_window[l] == IDLE_WORD) begin
                                idle_run[l]++;
                                if (idle_run[l] == 4)
                                    far_locked[l] = 1'b1;
                            end else begin
                                idle_run[l] = 0;
                            end
                        end
                    end
                end else begin
                    far_bits[l]++;
                    if (far_bits[l] == 32) begin
                        far_bits[l] = 0;
                        if (far_window[l] == 32'hFFFFFFFF) begin
                            far_locked[l] = 1'b0;
                            idle_run[l]   = 0;
                            lane_queue[l].delete();
                        end else begin
                            lane_queue[l].push_back(far_window[l]);
                        end
                    end
                end
            end
            for (int c = 0; c < 4; c++)
                channel_cells(c);
        end
    end

    // Training is plain 1010, which descrambles to all ones because 43 is odd.

    // ------------------------------------------------------------------------
    // Line receiver against a replayed capture
    // ------------------------------------------------------------------------

    logic        line_edge = 1'b0;
    logic        line_word_clock;
    logic        line_gearbox_reset = 1'b1;
    logic [3:0]  line_bits [16];
    logic [15:0] line_serial;
    logic [15:0] line_data;
    logic        line_clock;
    logic        lane_late;
    logic        late_serial;

    // +lane_late puts lane 5 1.8 ns (72 DELAYF taps) late, so the skew check must trip
    initial lane_late = $test$plusargs("lane_late");

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (72)
    ) late_lane (
        .A         (line_serial[5]),
        .LOADN     (1'b1),
        .MOVE      (1'b0),
        .DIRECTION (1'b0),
        .Z         (late_serial),
        .CFLAG     ()
    );

    always_comb begin
        line_data    = line_serial;
        line_data[5] = lane_late ? late_serial : line_serial[5];
    end

    CLKDIVF #(.DIV("2.0")) line_divider (
        .CLKI    (line_edge),
        .RST     (line_gearbox_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (line_word_clock)
    );

    for (genvar l = 0; l < 16; l++) begin : g_line
        ODDRX2F serializer (
            .SCLK (line_word_clock),
            .ECLK (line_edge),
            .RST  (line_gearbox_reset),
            .D0   (line_bits[l][3]),
            .D1   (line_bits[l][2]),
            .D2   (line_bits[l][1]),
            .D3   (line_bits[l][0]),
            .Q    (line_serial[l])
        );
    end

    ODDRX2F clock_serializer (
        .SCLK (line_word_clock),
        .ECLK (line_edge),
        .RST  (line_gearbox_reset),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (line_clock)
    );

    line_receiver receiver (
        .line_clock (line_clock),
        .line_data  (line_data)
    );

    logic line_run = 1'b0;

    initial begin
        for (int l = 0; l < 16; l++)
            line_bits[l] = 4'hA;
    end

    always begin
        #1667;
        if (line_run)
            line_edge = ~line_edge;
    end

    task automatic replay_line(input string name);
        integer source;
        string  text;
        int     rows;
        source = $fopen(name, "r");
        if (source == 0) begin
            fail($sformatf("cannot open %s", name));
            return;
        end
        rows = 0;
        line_run = 1'b1;
        while ($fgets(text, source)) begin
            logic [63:0] row;
            if (text.substr(0, 0) == "#") begin
                if (text.len() >= 12 && text.substr(0, 11) == "# line_start" && rows > 0) begin
                    line_gearbox_reset = 1'b1;
                    for (int l = 0; l < 16; l++)
                        line_bits[l] = 4'hA;
                    #200000;
                end
                continue;
            end
            if ($sscanf(text, "%h", row) != 1)
                continue;
            if (line_gearbox_reset) begin
                #20000;
                @(negedge line_edge);
                line_gearbox_reset = 1'b0;
            end

            // the serializers take the word on the rising edge
            @(negedge line_word_clock);
            for (int l = 0; l < 16; l++)
                line_bits[l] = row[63 - 4*l -: 4];
            rows++;
        end
        $fclose(source);

        // stop the edge clock once the last word has left the serializers
        @(posedge line_word_clock);
        #13000;
        line_run = 1'b0;
        #20000;
        $display("components_tb: replayed %0d line rows", rows);
    endtask

    // ------------------------------------------------------------------------
    // SPI host against the management block
    // ------------------------------------------------------------------------

    logic management_clock = 1'b0;
    logic management_reset = 1'b1;
    logic core_clock       = 1'b0;
    logic core_reset       = 1'b1;
    logic spi_clock;
    logic spi_select_n;
    logic spi_mosi;
    logic spi_miso;
    logic alarm_n;
    logic [3:0][2:0] t_next;
    logic [3:0]      rate_request;

    always #10000 management_clock = ~management_clock;
    always #5555 core_clock = ~core_clock;

    spi_host host (
        .spi_clock    (spi_clock),
        .spi_select_n (spi_select_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    management management_block (
        .management_clock      (management_clock),
        .management_reset      (management_reset),
        .core_clock            (core_clock),
        .core_reset            (core_reset),
        .client_clock          (core_clock),
        .client_reset          (core_reset),
        .client_device_reset   (core_reset),
        .line_clock            (core_clock),
        .line_reset            (core_reset),
        .spi_sclk              (spi_clock),
        .spi_cs_n              (spi_select_n),
        .spi_mosi              (spi_mosi),
        .spi_miso              (spi_miso),
        .alarm_n               (alarm_n),
        .client_reset_request  (),
        .core_reset_request    (),
        .line_reset_request    (),
        .line_pll_lock         (1'b1),
        .core_pll_lock         (1'b1),
        .management_pll_lock   (1'b1),
        .client_clock_present  (1'b1),
        .client_clock_loss     (1'b0),
        .rate_refusal          (4'b0),
        .t_next                (t_next),
        .rate_request          (rate_request),
        .rate_t                ({4{3'd2}}),
        .rate_pending_t        ({4{3'd2}}),
        .rate_countdown        ('0),
        .rate_busy             (4'b0),
        .rate_refused          (4'b0),
        .fifo_level            ('0),
        .core_epoch            ('0),
        .flush_count           ('0),
        .data_rows             ('0),
        .idle_rows             ('0),
        .block_number          ('0),
        .lane_loss             (1'b0),
        .cell_error            (1'b0),
        .fifo_overflow         (1'b0),
        .lane_state            ('0),
        .lane_tap              ('0),
        .lane_slip_offset      ('0),
        .lane_loss_count       ('0),
        .cell_errors           ('0),
        .client_epoch          ('0),
        .channel_up            (4'hF),
        .interleaver_underflow (1'b0),
        .line_running          (1'b1),
        .line_state            (2'd2),
        .underflow_count       ('0),

        // test pattern pages answer FE here
        .client_test_access_valid       (),
        .client_test_access_write       (),
        .client_test_access_address     (),
        .client_test_access_write_data  (),
        .client_test_access_byte_enable (),
        .client_test_access_read_data   ('0),
        .client_test_access_error       (1'b1),
        .core_test_access_valid         (),
        .core_test_access_write         (),
        .core_test_access_address       (),
        .core_test_access_write_data    (),
        .core_test_access_byte_enable   (),
        .core_test_access_read_data     ('0),
        .core_test_access_error         (1'b1),
        .line_test_access_valid         (),
        .line_test_access_write         (),
        .line_test_access_address       (),
        .line_test_access_write_data    (),
        .line_test_access_byte_enable   (),
        .line_test_access_read_data     ('0),
        .line_test_access_error         (1'b1)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------------
    // Parts
    // ------------------------------------------------------------------------

    initial begin
        string name;
        #1;
        if (part == "mapper") begin
            if (!$value$plusargs("farcells=%s", name))
                name = "far_cells.txt";
            far_cell_file = $fopen(name, "w");
            #20000000;
            mapper_reset = 1'b0;
            #100000;
            gearbox_reset = 1'b0;
            #100000;
            credit_reset = 1'b0;
            #60000000;
            for (int c = 0; c < 4; c++)
                if (received[c] < 20)
                    fail($sformatf("channel %0d: %0d cells received", c, received[c]));

            // new epoch on channel 2, then a lane that reports not aligned on channel 1
            far_epoch[2] = far_epoch[2] + 8'd1;
            received_epoch_cells[2] = 0;
            expected_sequence[2]    = 0;
            #10000000;
            // the device flushes the channel, so the epoch moves on
            force_down_lane = 5;
            far_epoch[1] = far_epoch[1] + 8'd1;
            received_epoch_cells[1] = 0;
            expected_sequence[1]    = 0;
            #2000000;
            force_down_lane = -1;
            if (mapper.trainings[1] != 1)
                fail($sformatf("channel 1 trained %0d times after its reset, expected 1", mapper.trainings[1]));
            #60000000;
            drift_ppm = -190.0;
            #20000000;
            for (int c = 0; c < 4; c++) begin
                $display("components_tb: channel %0d sent %0d cells, received %0d", c,
                         mapper.cells_sent[c], received[c]);
                if (mapper.cells_sent[c] - received[c] > 34 || received[c] < 100)
                    fail($sformatf("channel %0d: %0d sent, %0d received", c, mapper.cells_sent[c], received[c]));
            end
            $fclose(far_cell_file);
        end else if (part == "line") begin
            if (!$value$plusargs("replay=%s", name))
                name = "line_in.txt";
            replay_line(name);
            receiver.close();
            if (receiver.errors != 0)
                fail($sformatf("line receiver reported %0d errors", receiver.errors));
        end else if (part == "spi") begin
            logic [31:0] value;
            #1000000;
            management_reset = 1'b0;
            core_reset       = 1'b0;
            #2000000;
            host.read_register(16'h0000, value);
            $display("components_tb: identity %08h", value);
            host.write_register(16'h0008, 32'hC0FFEE42);
            host.read_register(16'h0008, value);
            if (value != 32'hC0FFEE42)
                fail($sformatf("scratch read %08h", value));
            host.write_queued(16'h0140, 32'd3);
            host.write_queued(16'h0144, 32'd1);
            host.finish();
            if (t_next[1] != 3'd3)
                fail($sformatf("T_NEXT of channel 1 is %0d", t_next[1]));
            host.read_register(16'h0010, value);
            host.write_register(16'h0010, 32'd0, 1'b1);
            host.read_register(16'h0400, value, 1'b1);
            host.parity_probe(16'h0008);
            host.read_register(16'h0008, value);
            if (value != 32'hC0FFEE42)
                fail($sformatf("scratch after the parity probe %08h", value));
            core_reset = 1'b1;
            host.read_register(16'h0104, value, 1'b1);
            $display("components_tb: %0d frames, %0d replies checked", host.frames, host.checked);
            errors += host.errors;
        end else begin
            fail($sformatf("unknown part %s", part));
        end
        $display("components_tb: %s %s", part, errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
