// ============================================================================
// line_receiver.sv
// Far-end line capture, lane marker search and skew check
// ============================================================================
`timescale 1ps / 1ps

module line_receiver #(
    parameter real UNIT_INTERVAL_PS = 1.0e6 / 600.0,
    parameter real SKEW_LIMIT_PS    = 1667.0,
    parameter real STOP_GAP_PS      = 5000.0
) (
    input logic        line_clock,
    input logic [15:0] line_data
);

    localparam logic [31:0] MARKER         = 32'hF6F62828;
    localparam logic [95:0] TRAINING_BITS  = {24{4'hA}};
    localparam int          MARKER_WAIT    = 8;

    // line slot layout
    localparam int          LEAD_ROWS       = 24;
    localparam int          STAGGER         = 130;
    localparam int          SLOTS_PER_BLOCK = 1024;
    localparam logic [31:0] ALIGNMENT_WORD  = 32'h1ACFFC1D;

    // ------------------------------------------------------------------------
    // File and planted fault
    // ------------------------------------------------------------------------

    integer line_file = 0;
    int     flip_segment = -1;
    int     flip_row     = -1;
    int     flip_lane    = 0;

    initial begin
        string name;
        string flip;
        if (!$value$plusargs("linefile=%s", name))
            name = "line.txt";
        line_file = $fopen(name, "w");
        if (line_file == 0)
            $fatal(1, "line_receiver: cannot open %s", name);
        if ($value$plusargs("flip_line=%s", flip)) begin
            if ($sscanf(flip, "%d,%d,%d", flip_segment, flip_row, flip_lane) != 3)
                $fatal(1, "line_receiver: +flip_line=SEGMENT,ROW,LANE expected, got %s", flip);
            $display("line_receiver: planted fault, segment %0d row %0d lane %0d MSB flipped",
                     flip_segment, flip_row, flip_lane);
        end
    end

    // ------------------------------------------------------------------------
    // Results the testbench reads
    // ------------------------------------------------------------------------

    int      segments;
    longint  rows_written;
    longint  segment_rows;
    int      errors;
    real     worst_skew_ps;
    logic    running;
    longint  clock_stops;

    initial begin
        segments      = 0;
        rows_written  = 0;
        segment_rows  = 0;
        errors        = 0;
        worst_skew_ps = 0.0;
        running       = 1'b0;
        clock_stops   = 0;
    end

    function automatic void fail(input string text);
        errors++;
        $display("line_receiver: ERROR at %0t ps: %s", $time, text);
    endfunction

    // ------------------------------------------------------------------------
    // Pin edges
    // ------------------------------------------------------------------------

    realtime     lane_edge [16];
    logic [15:0] data_previous;

    initial begin
        data_previous = '0;
        for (int l = 0; l < 16; l++)
            lane_edge[l] = 0.0;
    end

    always @(line_data) begin
        for (int l = 0; l < 16; l++)
            if (line_data[l] != data_previous[l])
                lane_edge[l] = $realtime;
        data_previous = line_data;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    longint      sample_count;
    logic [127:0] history [16];
    realtime     bit_start [16][128];
    logic        found [16];
    longint      found_at [16];
    longint      first_found_at;
    logic        any_found;
    logic [127:0] pending [16];
    int          pending_count [16];

    initial begin
        sample_count = 0;
        any_found    = 1'b0;
        for (int l = 0; l < 16; l++) begin
            history[l]       = '0;
            found[l]         = 1'b0;
            pending[l]       = '0;
            pending_count[l] = 0;
        end
    end

    task automatic hunt();
        for (int l = 0; l < 16; l++) begin
            found[l] = 1'b0;
            pending_count[l] = 0;
        end
        any_found = 1'b0;
        running   = 1'b0;
    endtask

    // A line start is 96 training bits and the marker on a lane. The writer
    // keeps the last 64 training bits, so the marker starts on a digit.
    task automatic start_segment();
        realtime earliest;
        realtime latest;
        segments++;
        segment_rows = 0;
        clear_headers();
        $fwrite(line_file, "# line_start\n");
        earliest = 0.0;
        latest   = 0.0;
        for (int l = 0; l < 16; l++) begin
            longint  at;
            realtime arrival;
            if (!found[l]) begin
                fail($sformatf("line start %0d: no lane marker on lane %0d", segments, l));
                at = first_found_at;
            end else begin
                at = found_at[l];
            end
            pending_count[l] = int'(sample_count - at) + 96;
            pending[l]       = history[l];
            arrival          = bit_start[l][(at - 31) % 128];
            if (l == 0 || arrival < earliest)
                earliest = arrival;
            if (l == 0 || arrival > latest)
                latest = arrival;
        end
        if (latest - earliest > worst_skew_ps)
            worst_skew_ps = latest - earliest;
        if (latest - earliest >= SKEW_LIMIT_PS)
            fail($sformatf("line start %0d: lane markers arrive %0.0f ps apart", segments, latest - earliest));
        $display("line_receiver: line start %0d at %0t ps, marker skew %0.0f ps", segments, $time,
                 latest - earliest);
        running = 1'b1;
        write_rows();
    endtask

    // ------------------------------------------------------------------------
    // Block headers
    // ------------------------------------------------------------------------

    // Header segments 0 to 7 of each channel's row 0 are collected from the
    // lanes as they arrive, in a ring of four blocks per channel.
    typedef struct {
        int          segment;
        int          channel;
        int          block;
        logic [2:0]  t;
        logic [2:0]  pending_t;
        logic [2:0]  countdown;
        logic [7:0]  epoch;
        logic [7:0]  status;
        logic [3:0]  test;
        logic        good;
    } header_t;

    header_t     headers [$];
    int          headers_hidden;
    logic        headers_may_hide;
    logic [15:0] slot_word [16];
    logic [15:0] header_parts [4][4][8];
    logic [7:0]  header_seen [4][4];
    int          header_block [4][4];

    initial begin
        headers_hidden   = 0;
        headers_may_hide = 1'b0;
        clear_headers();
    end

    function automatic void clear_headers();
        for (int c = 0; c < 4; c++)
            for (int i = 0; i < 4; i++) begin
                header_seen[c][i]  = '0;
                header_block[c][i] = -1;
            end
    endfunction

    function automatic logic [31:0] header_crc(input logic [95:0] bits);
        logic [31:0] crc;
        crc = '1;
        for (int i = 95; i >= 0; i--) begin
            logic feedback;
            feedback = crc[31] ^ bits[i];
            crc      = {crc[30:0], 1'b0};
            if (feedback)
                crc ^= 32'h04C11DB7;
        end
        return ~crc;
    endfunction

    // bit 127 is column 0
    function automatic void take_header(input int c, input int k, input logic [127:0] bits);
        header_t header;
        header.segment   = segments;
        header.channel   = c;
        header.block     = k;
        header.t         = bits[77:75];
        header.pending_t = bits[74:72];
        header.countdown = bits[71:69];
        header.epoch     = bits[68:61];
        header.status    = bits[60:53];
        header.test      = bits[52:49];
        header.good      = bits[127:96] == ALIGNMENT_WORD && bits[95:94] == 2'(c)
                           && bits[93:78] == 16'(k) && bits[48:32] == '0
                           && bits[31:0] == header_crc(bits[127:32]);
        if (!header.good) begin
            if (headers_may_hide) begin
                headers_hidden++;
            end else begin
                fail($sformatf("line start %0d channel %0d block %0d: header %032h is not valid", segments,
                               c, k, bits));
            end
        end
        headers.push_back(header);
    endfunction

    // segment of lane l in line slot m: row n = m - lD carries segment (l + n) mod 16
    function automatic void take_slot(input int l, input longint m, input logic [15:0] word);
        longint n;
        int     c;
        int     k;
        int     g;
        int     ring;
        logic [127:0] bits;
        n = m - longint'(l) * STAGGER;
        if (n < 0 || n % SLOTS_PER_BLOCK >= 4)
            return;
        c    = int'(n % SLOTS_PER_BLOCK);
        k    = int'(n / SLOTS_PER_BLOCK);
        g    = int'((l + n) % 16);
        ring = k % 4;
        if (g >= 8)
            return;
        if (header_block[c][ring] != k) begin
            header_block[c][ring] = k;
            header_seen[c][ring]  = '0;
        end
        header_parts[c][ring][g] = word;
        header_seen[c][ring][g]  = 1'b1;
        if (header_seen[c][ring] == 8'hFF) begin
            for (int i = 0; i < 8; i++)
                bits[127 - 16*i -: 16] = header_parts[c][ring][i];
            take_header(c, k, bits);
            header_seen[c][ring] = '0;
        end
    endfunction

    // index of the newest header of a channel in a line start, or -1
    function automatic int find_header(input int segment, input int c, input int k);
        for (int i = headers.size() - 1; i >= 0; i--)
            if (headers[i].segment == segment && headers[i].channel == c && headers[i].block == k)
                return i;
        return -1;
    endfunction

    task automatic write_rows();
        forever begin
            logic [63:0] row;
            for (int l = 0; l < 16; l++)
                if (pending_count[l] < 4)
                    return;
            for (int l = 0; l < 16; l++) begin
                row[63 - 4*l -: 4] = 4'(pending[l] >> (pending_count[l] - 4));
                pending_count[l] -= 4;
            end
            if (segments - 1 == flip_segment && segment_rows == longint'(flip_row))
                row[63 - 4*flip_lane] = ~row[63 - 4*flip_lane];
            $fwrite(line_file, "%h\n", row);
            if (segment_rows >= LEAD_ROWS) begin
                longint position;
                position = segment_rows - LEAD_ROWS;
                for (int l = 0; l < 16; l++) begin
                    slot_word[l] = {slot_word[l][11:0], row[63 - 4*l -: 4]};
                    if (position % 4 == 3)
                        take_slot(l, position / 4, slot_word[l]);
                end
            end
            segment_rows++;
            rows_written++;
        end
    endtask

    task automatic take_sample(input logic [15:0] sample);
        logic restart;
        restart = 1'b0;
        for (int l = 0; l < 16; l++) begin
            history[l]                       = {history[l][126:0], sample[l]};
            bit_start[l][sample_count % 128] = lane_edge[l];
            if (history[l][31:0] == MARKER && history[l][127:32] == TRAINING_BITS) begin
                if (running) begin
                    restart = 1'b1;
                end else if (!found[l]) begin
                    found[l]    = 1'b1;
                    found_at[l] = sample_count;
                    if (!any_found) begin
                        any_found      = 1'b1;
                        first_found_at = sample_count;
                    end
                end
            end
            if (running) begin
                pending[l] = {pending[l][126:0], sample[l]};
                pending_count[l]++;
            end
        end

        // a line start that the clock did not announce
        if (restart) begin
            fail($sformatf("line start %0d: training and marker without a clock stop", segments + 1));
            hunt();
            for (int l = 0; l < 16; l++)
                if (history[l][31:0] == MARKER && history[l][127:32] == TRAINING_BITS) begin
                    found[l]       = 1'b1;
                    found_at[l]    = sample_count;
                    any_found      = 1'b1;
                    first_found_at = sample_count;
                end
        end

        if (running) begin
            write_rows();
        end else if (any_found) begin
            logic all;
            all = 1'b1;
            for (int l = 0; l < 16; l++)
                all &= found[l];
            if (all || sample_count - first_found_at >= MARKER_WAIT)
                start_segment();
        end
    endtask

    // ------------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------------

    // The forwarded clock toggles with the data, so every lane is sampled
    // half a unit interval after each clock edge.
    realtime last_clock_edge;

    initial last_clock_edge = 0.0;

    always @(line_clock) begin
        realtime gap;
        gap             = $realtime - last_clock_edge;
        last_clock_edge = $realtime;
        if (gap > STOP_GAP_PS) begin
            if (running)
                $fwrite(line_file, "# clock stopped for %0.0f ns\n", gap / 1000.0);
            clock_stops++;
            hunt();
        end
        #(UNIT_INTERVAL_PS / 2.0);
        sample_count++;
        take_sample(line_data);
    end

    // testbench event in the capture, placed at the current line cycle
    function automatic void note_event(input string text);
        if (line_file != 0)
            $fwrite(line_file, "# %s\n", text);
    endfunction

    task automatic close();
        if (line_file != 0) begin
            $fclose(line_file);
            line_file = 0;
        end
    endtask

    final close();

endmodule
