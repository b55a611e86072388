// ============================================================================
// interleaver_line_tb.sv
// Encoder rows to line lane bits, checked bit by bit
// ============================================================================

`timescale 1ps / 1ps

module interleaver_line_tb #(
    parameter int LANE_STAGGER    = 130,
    parameter int MARGIN          = 32,
    parameter int BANK_DEPTH_LOW  = 1024,
    parameter int BANK_DEPTH_HIGH = 2048,
    parameter int TRAINING_CYCLES = 4096,
    parameter int SUPERBLOCKS     = 3,
    parameter int VALID_PERCENT   = 95,
    parameter int RESTART         = 1,
    parameter int UNDERFLOW_TEST  = 0,
    parameter int SLOT_WIDTH      = 16,
    parameter int SEED            = 1
);

    localparam int ADDRESS_WIDTH = $clog2(BANK_DEPTH_HIGH);
    localparam int LEAD_LIMIT    = ((BANK_DEPTH_LOW - 7 * LANE_STAGGER < BANK_DEPTH_HIGH - 15 * LANE_STAGGER)
                                    ? BANK_DEPTH_LOW - 7 * LANE_STAGGER
                                    : BANK_DEPTH_HIGH - 15 * LANE_STAGGER) - MARGIN;
    localparam int LAST_SLOT     = 15 * LANE_STAGGER + SUPERBLOCKS * 1024;
    localparam int RESTART_SLOT  = 15 * LANE_STAGGER + 517;

    localparam logic [15:0] FILL_SEGMENT = 16'hCA53;
    localparam logic [31:0] LANE_MARKER  = 32'hF6F62828;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // both clocks wander by a picosecond a half period, so no phase repeats
    logic core_clock = 1'b0;
    logic line_clock = 1'b0;
    logic core_reset_request = 1'b1;
    logic line_reset_request = 1'b1;
    logic core_reset = 1'b1;
    logic line_reset = 1'b1;

    int seed = SEED;

    initial begin
        void'($urandom(seed));
        #1234;
        forever #(5555 + $urandom_range(0, 1)) core_clock = ~core_clock;
    end

    initial begin
        #777;
        forever #(3333 + $urandom_range(0, 1)) line_clock = ~line_clock;
    end

    // asserted at once, released on an edge of its clock
    always @(posedge core_clock or posedge core_reset_request)
        if (core_reset_request) core_reset <= 1'b1;
        else                    core_reset <= 1'b0;

    always @(posedge line_clock or posedge line_reset_request)
        if (line_reset_request) line_reset <= 1'b1;
        else                    line_reset <= 1'b0;

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    function automatic logic [15:0] segment_value(int slot, int segment);
        logic [31:0] x;
        x = 32'(slot) * 32'd16 + 32'(segment) + 32'(SEED) * 32'h01000193;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x[15:0];
    endfunction

    // lane l in line slot m carries segment (l + n) mod 16 of slot n = m - lD
    function automatic logic [15:0] expected_segment(int lane, int line_slot);
        int slot;
        if (line_slot < lane * LANE_STAGGER)
            return FILL_SEGMENT;
        slot = line_slot - lane * LANE_STAGGER;
        return segment_value(slot, (lane + slot) % 16);
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic [127:0]              encoder_data [4];
    logic [3:0]                encoder_valid;
    logic [3:0]                encoder_beat;
    logic [7:0]                encoder_row [4];
    logic [3:0]                encoder_block_first;
    logic [3:0]                encoder_ready;
    logic [SLOT_WIDTH-1:0]     line_slot;
    logic [SLOT_WIDTH-1:0]     writer_count;
    logic                      read_enable;
    logic [ADDRESS_WIDTH-1:0]  read_address;
    logic [15:0]               read_data [16];
    logic [3:0]                line_bits [16];
    logic [3:0]                clock_bits;
    logic [1:0]                line_state;
    logic                      underflow;
    logic [15:0]               underflow_count;

    diagonal_interleaver #(
        .SLOT_WIDTH      (SLOT_WIDTH),
        .LANE_STAGGER    (LANE_STAGGER),
        .MARGIN          (MARGIN),
        .BANK_DEPTH_LOW  (BANK_DEPTH_LOW),
        .BANK_DEPTH_HIGH (BANK_DEPTH_HIGH)
    ) interleaver (
        .core_clock          (core_clock),
        .core_reset          (core_reset),
        .encoder_data        (encoder_data),
        .encoder_valid       (encoder_valid),
        .encoder_beat        (encoder_beat),
        .encoder_row         (encoder_row),
        .encoder_block_first (encoder_block_first),
        .encoder_ready       (encoder_ready),
        .line_clock          (line_clock),
        .line_reset          (line_reset),
        .line_slot           (line_slot),
        .writer_count        (writer_count),
        .line_slot_seen      (),
        .read_enable         (read_enable),
        .read_address        (read_address),
        .read_data           (read_data)
    );

    line_transmitter #(
        .SLOT_WIDTH      (SLOT_WIDTH),
        .ADDRESS_WIDTH   (ADDRESS_WIDTH),
        .LANE_STAGGER    (LANE_STAGGER),
        .MARGIN          (MARGIN),
        .TRAINING_CYCLES (TRAINING_CYCLES)
    ) transmitter (
        .clock           (line_clock),
        .reset           (line_reset),
        .device_reset    (line_reset),
        .writer_count    (writer_count),
        .line_slot       (line_slot),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .read_data       (read_data),
        .line_bits       (line_bits),
        .clock_bits      (clock_bits),
        .line_state      (line_state),
        .underflow       (underflow),
        .underflow_count (underflow_count),

        // lane tests left off
        .test_access_valid       (1'b0),
        .test_access_write       (1'b0),
        .test_access_address     (8'h00),
        .test_access_write_data  (32'h0),
        .test_access_byte_enable (4'h0),
        .test_access_read_data   (),
        .test_access_error       ()
    );

    // ------------------------------------------------------------------------
    // Encoder models
    // ------------------------------------------------------------------------

    int block [4];
    int row   [4];

    function automatic logic [127:0] beat_data(int slot, int beat);
        logic [127:0] data;
        for (int position = 0; position < 8; position++)
            data[127 - 16 * position -: 16] = segment_value(slot, 8 * beat + position);
        return data;
    endfunction

    for (genvar channel = 0; channel < 4; channel++) begin : g_encoder
        always_comb begin
            encoder_row[channel]         = 8'(row[channel]);
            encoder_block_first[channel] = (row[channel] == 0) && !encoder_beat[channel];
            encoder_data[channel]        = beat_data(1024 * block[channel] + 4 * row[channel] + channel,
                                                     int'(encoder_beat[channel]));
        end

        always @(posedge core_clock) begin
            if (core_reset) begin
                block[channel]         <= 0;
                row[channel]           <= 0;
                encoder_beat[channel]  <= 1'b0;
                encoder_valid[channel] <= 1'b1;
            end else begin
                if (encoder_valid[channel] && encoder_ready[channel]) begin
                    encoder_beat[channel] <= !encoder_beat[channel];
                    if (encoder_beat[channel]) begin
                        if (row[channel] == 255) begin
                            row[channel]   <= 0;
                            block[channel] <= block[channel] + 1;
                        end else begin
                            row[channel] <= row[channel] + 1;
                        end
                    end
                end
                if (!encoder_valid[channel] || encoder_ready[channel])
                    encoder_valid[channel] <= $urandom_range(0, 99) < VALID_PERCENT;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Check state
    // ------------------------------------------------------------------------

    typedef enum { WAITING, TRAINING, MARKER, DATA, DONE } check_state_type;

    check_state_type check_state = WAITING;
    int  training_cycles;
    int  start_due;
    int  marker_nibble;
    int  check_slot;
    int  check_nibble;
    int  runs_done = 0;
    longint bits_checked = 0;
    logic restarting = 1'b0;

    int   errors = 0;
    int   lead_maximum = -1000000;
    int   limit_stalls = 0;
    logic paced [SUPERBLOCKS + 8];

    initial
        for (int superblock = 0; superblock < SUPERBLOCKS + 8; superblock++)
            paced[superblock] = 1'b0;

    // ------------------------------------------------------------------------
    // Port and lead checks
    // ------------------------------------------------------------------------

    always @(posedge core_clock) begin
        if (core_reset && encoder_ready !== 4'b0000) begin
            errors++;
            $display("ERROR: encoder_ready %b while the core is in reset", encoder_ready);
        end
    end

    // entered slots against the next line slot, sampled across domains
    always @(posedge core_clock) begin
        int lead;
        if (!core_reset && !line_reset) begin
            lead = int'($signed(SLOT_WIDTH'(interleaver.bus.slot + SLOT_WIDTH'(interleaver.bus.beat)
                                             - 1'b1 - line_slot)));
            if (lead > lead_maximum)
                lead_maximum = lead;
            if (lead > LEAD_LIMIT) begin
                errors++;
                $display("ERROR: lead %0d above the limit %0d", lead, LEAD_LIMIT);
            end
            if (line_state == 2'd2 && !interleaver.bus.beat && !interleaver.bus.permit
                    && encoder_valid[interleaver.bus.slot[1:0]]) begin
                limit_stalls++;
                if (check_slot / 1024 < SUPERBLOCKS + 8)
                    paced[check_slot / 1024] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line checker
    // ------------------------------------------------------------------------

    task automatic lane_error(int lane, logic [3:0] seen, logic [3:0] expected, string what);
        errors++;
        if (errors <= 12)
            $display("ERROR: %s lane %0d slot %0d nibble %0d: saw %b expected %b at %0t",
                     what, lane, check_slot, check_nibble, seen, expected, $time);
    endtask

    always @(posedge line_clock) begin
        if (line_reset) begin
            check_state     <= TRAINING;
            training_cycles <= 0;
            start_due       <= 0;
        end else begin
            if (clock_bits !== 4'b1010)
                lane_error(16, clock_bits, 4'b1010, "forwarded clock");
            case (check_state)
                TRAINING: begin
                    if (line_bits[0] == 4'b1010) begin
                        training_cycles <= training_cycles + 1;
                        if (training_cycles >= TRAINING_CYCLES && writer_count >= SLOT_WIDTH'(MARGIN))
                            start_due <= start_due + 1;
                        if (start_due == 12) begin
                            errors++;
                            $display("ERROR: line still training with the writer %0d slots ahead", writer_count);
                        end
                        for (int lane = 1; lane < 16; lane++)
                            if (line_bits[lane] !== 4'b1010)
                                lane_error(lane, line_bits[lane], 4'b1010, "training");
                    end else begin
                        if (training_cycles < TRAINING_CYCLES) begin
                            errors++;
                            $display("ERROR: training lasted %0d cycles", training_cycles);
                        end
                        if (writer_count < SLOT_WIDTH'(MARGIN)) begin
                            errors++;
                            $display("ERROR: line started with the writer %0d slots ahead", writer_count);
                        end
                        $display("line start after %0d training cycles, writer %0d slots ahead at %0t",
                                 training_cycles, writer_count, $time);
                        for (int lane = 0; lane < 16; lane++)
                            if (line_bits[lane] !== LANE_MARKER[31:28])
                                lane_error(lane, line_bits[lane], LANE_MARKER[31:28], "marker");
                        check_state   <= MARKER;
                        marker_nibble <= 1;
                    end
                end
                MARKER: begin
                    for (int lane = 0; lane < 16; lane++)
                        if (line_bits[lane] !== LANE_MARKER[31 - 4 * marker_nibble -: 4])
                            lane_error(lane, line_bits[lane], LANE_MARKER[31 - 4 * marker_nibble -: 4], "marker");
                    if (marker_nibble == 7) begin
                        check_state  <= DATA;
                        check_slot   <= 0;
                        check_nibble <= 0;
                    end
                    marker_nibble <= marker_nibble + 1;
                end
                DATA: begin
                    for (int lane = 0; lane < 16; lane++) begin
                        logic [15:0] segment;
                        logic [3:0]  expected;
                        segment  = expected_segment(lane, check_slot);
                        expected = segment[15 - 4 * check_nibble -: 4];
                        if (UNDERFLOW_TEST == 0 && line_bits[lane] !== expected)
                            lane_error(lane, line_bits[lane], expected, "data");
                    end
                    if (UNDERFLOW_TEST == 0)
                        bits_checked <= bits_checked + 64;
                    check_nibble <= (check_nibble + 1) % 4;
                    if (check_nibble == 3) begin
                        check_slot <= check_slot + 1;
                        if (RESTART != 0 && runs_done == 0 && check_slot + 1 == RESTART_SLOT) begin
                            check_state <= DONE;
                            runs_done   <= 1;
                            restarting  <= 1'b1;
                        end else if (check_slot + 1 == LAST_SLOT) begin
                            check_state <= DONE;
                            runs_done   <= runs_done + 1;
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        repeat (20) @(posedge line_clock);
        core_reset_request = 1'b0;
        repeat (7) @(posedge line_clock);
        line_reset_request = 1'b0;

        // Restart in mid-traffic. A line reset also restarts the core, and
        // the core comes back late, so training must outlast T_lt until the
        // writer leads. A core reset is followed by the line reset and both
        // are released together.
        if (RESTART != 0) begin
            wait (restarting);
            $display("restart at line slot %0d with lead peak %0d, %0t", check_slot, lead_maximum, $time);
            #3001;
            if (RESTART == 1) begin
                line_reset_request = 1'b1;
                #2;
                core_reset_request = 1'b1;
                repeat (30) @(posedge core_clock);
                #1234;
                line_reset_request = 1'b0;
                repeat (TRAINING_CYCLES + TRAINING_CYCLES / 2) @(posedge line_clock);
                core_reset_request = 1'b0;
            end else begin
                core_reset_request = 1'b1;
                #40000;
                line_reset_request = 1'b1;
                repeat (30) @(posedge core_clock);
                #1234;
                core_reset_request = 1'b0;
                line_reset_request = 1'b0;
            end
        end

        wait (runs_done == ((RESTART != 0) ? 2 : 1));
        repeat (10) @(posedge line_clock);

        if (UNDERFLOW_TEST != 0) begin
            if (underflow_count == 0) begin
                errors++;
                $display("ERROR: slow encoders raised no underflow alarm");
            end
        end else begin
            if (underflow_count != 0) begin
                errors++;
                $display("ERROR: %0d underflow alarms", underflow_count);
            end
            if (lead_maximum != LEAD_LIMIT) begin
                errors++;
                $display("ERROR: lead peaked at %0d, limit %0d never reached", lead_maximum, LEAD_LIMIT);
            end
            for (int superblock = 0; superblock < SUPERBLOCKS; superblock++)
                if (!paced[superblock]) begin
                    errors++;
                    $display("ERROR: the lead limit never held the writer in superblock %0d", superblock);
                end
        end

        $display("D %0d, M %0d, banks %0d/%0d, lead limit %0d, lead peak %0d, %0d stall cycles at the limit, %0d underflows",
                 LANE_STAGGER, MARGIN, BANK_DEPTH_LOW, BANK_DEPTH_HIGH, LEAD_LIMIT, lead_maximum,
                 limit_stalls, underflow_count);
        $display("%0d lane bits checked over %0d line starts, %0d errors", bits_checked, runs_done, errors);
        if (errors != 0)
            $fatal(1, "FAIL interleaver_line_tb");
        $display("PASS interleaver_line_tb");
        $finish;
    end

    initial begin
        #(64'(LAST_SLOT + RESTART_SLOT + 3 * TRAINING_CYCLES / 4 + 4000) * 4 * 6667 * 2);
        $fatal(1, "FAIL interleaver_line_tb: time-out at check slot %0d", check_slot);
    end

endmodule
