// ============================================================================
// management_testbench.sv
// Self-checking testbench of SPI access and register blocks
// ============================================================================

`timescale 1ns / 1ps

module management_testbench;

    parameter int SEED      = 11;
    parameter bit ENABLE_T5 = 1'b1;

    // SPI host figures: 10 MHz, and the assumed pad and board delay of MISO
    localparam realtime SCLK_HALF     = 50.0;
    localparam realtime MISO_DELAY    = 5.0;
    localparam realtime HOST_SETUP    = 15.0;
    localparam realtime HOST_HOLD     = 5.0;
    localparam realtime SLOW_GAP      = 1600.0;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // 50 MHz minus 200 ppm, so the 10 MHz SPI clock drifts through every phase
    logic management_clock_free = 1'b0;
    logic core_clock_free       = 1'b0;
    logic client_clock_free     = 1'b0;
    logic line_clock_free       = 1'b0;
    logic oscillator_clock      = 1'b0;
    logic core_run              = 1'b1;
    logic client_run            = 1'b1;
    logic line_run              = 1'b1;

    always #10.002 management_clock_free = ~management_clock_free;
    always #5.5556 core_clock_free       = ~core_clock_free;
    always #3.3331 client_clock_free     = ~client_clock_free;
    always #20.0   oscillator_clock      = ~oscillator_clock;
    initial begin
        #1.7;
        forever #3.3334 line_clock_free = ~line_clock_free;
    end

    logic management_clock;
    logic core_clock;
    logic client_clock;
    logic line_clock;

    assign management_clock = management_clock_free;
    assign core_clock       = core_clock_free & core_run;
    assign client_clock     = client_clock_free & client_run;
    assign line_clock       = line_clock_free & line_run;

    logic power_on        = 1'b1;
    logic device_hold     = 1'b0;
    logic management_hold = 1'b0;
    logic core_hold       = 1'b0;
    logic client_hold     = 1'b0;
    logic line_hold       = 1'b0;

    logic management_reset;
    logic management_device_reset;
    logic oscillator_reset;
    logic core_reset;
    logic core_device_reset;
    logic client_reset;
    logic client_device_reset;
    logic line_reset;
    logic client_reset_request;
    logic core_reset_request;
    logic line_reset_request;

    // CONTROL reaches the core and line resets two management cycles later,
    // as through the line sequencer of the device
    logic [1:0] core_request_stages = '0;
    logic [1:0] line_request_stages = '0;

    always @(posedge management_clock) begin
        core_request_stages <= {core_request_stages[0], core_reset_request};
        line_request_stages <= {line_request_stages[0], line_reset_request};
    end

    // The PLLs behind the lock supervisor are apart from the lock inputs of
    // STATUS, so that STATUS can take random values without loss events.
    logic line_pll      = 1'b1;
    logic core_pll      = 1'b1;
    logic management_pll = 1'b1;

    reset_sync management_reset_unit (.clock(management_clock),
                                      .async_reset_in(power_on | device_hold | management_hold | !management_pll),
                                      .reset_out(management_reset));
    reset_sync management_device_unit (.clock(management_clock), .async_reset_in(power_on | device_hold),
                                       .reset_out(management_device_reset));
    reset_sync oscillator_reset_unit (.clock(oscillator_clock), .async_reset_in(power_on | device_hold),
                                      .reset_out(oscillator_reset));
    reset_sync core_device_unit  (.clock(core_clock), .async_reset_in(power_on | device_hold),
                                  .reset_out(core_device_reset));
    reset_sync core_reset_unit   (.clock(core_clock),
                                  .async_reset_in(power_on | device_hold | core_hold | core_request_stages[1]
                                                  | !line_pll | !core_pll),
                                  .reset_out(core_reset));
    reset_sync client_reset_unit (.clock(client_clock), .async_reset_in(power_on | device_hold | client_hold | client_reset_request),
                                  .reset_out(client_reset));
    reset_sync client_device_unit (.clock(client_clock), .async_reset_in(power_on | device_hold),
                                   .reset_out(client_device_reset));
    reset_sync line_reset_unit   (.clock(line_clock),
                                  .async_reset_in(power_on | device_hold | line_hold | line_request_stages[1]
                                                  | !line_pll | !core_pll),
                                  .reset_out(line_reset));

    // oscillator domain events, as in the device
    logic datapath_locked;
    logic line_unlock;
    logic core_unlock;
    logic management_unlock;
    logic datapath_restart;

    lock_supervisor locks (
        .clock               (oscillator_clock),
        .reset               (oscillator_reset),
        .line_pll_lock       (line_pll),
        .core_pll_lock       (core_pll),
        .management_pll_lock (management_pll),
        .datapath_locked     (datapath_locked),
        .line_unlock         (line_unlock),
        .core_unlock         (core_unlock),
        .management_unlock   (management_unlock),
        .datapath_restart    (datapath_restart)
    );

    // client clock gaps, counted in the core domain as the client link does
    logic        client_clock_gap = 1'b0;
    logic [15:0] client_gap_count;

    always @(posedge core_clock) begin
        if (core_device_reset)
            client_gap_count <= '0;
        else if (client_clock_gap && client_gap_count != 16'hFFFF)
            client_gap_count <= client_gap_count + 16'd1;
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic              spi_sclk = 1'b0;
    logic              spi_cs_n = 1'b1;
    logic              spi_mosi = 1'b0;
    logic              spi_miso;
    logic              alarm_n;
    logic              line_pll_lock, core_pll_lock, management_pll_lock, client_clock_present;
    logic              client_clock_loss = 1'b0;
    logic [3:0]        rate_refusal = '0;
    logic [3:0][2:0]   t_next;
    logic [3:0]        rate_request;
    logic [3:0][2:0]   rate_t, rate_pending_t, rate_countdown, rate_configured;
    logic [3:0]        rate_busy, rate_refused;
    logic [3:0][5:0]   fifo_level;
    logic [3:0][7:0]   core_epoch;
    logic [3:0][15:0]  flush_count;
    logic [3:0][31:0]  data_rows, idle_rows;
    logic [31:0]       block_number;
    logic              lane_loss = 1'b0, cell_error = 1'b0, fifo_overflow = 1'b0;
    logic [15:0][1:0]  lane_state;
    logic [15:0][6:0]  lane_tap;
    logic [15:0][4:0]  lane_slip_offset;
    logic [15:0][15:0] lane_loss_count;
    logic [3:0][15:0]  cell_errors;
    logic [3:0][7:0]   client_epoch;
    logic [3:0]        channel_up;
    logic              interleaver_underflow = 1'b0;
    logic              line_running;
    logic [1:0]        line_state;
    logic [15:0]       underflow_count;

    // test pattern pages without their register blocks answer FE
    logic              client_test_access_valid, client_test_access_write;
    logic [8:0]        client_test_access_address;
    logic [31:0]       client_test_access_write_data;
    logic [3:0]        client_test_access_byte_enable;
    logic [31:0]       client_test_access_read_data = '0;
    logic              client_test_access_error = 1'b1;
    logic              core_test_access_valid, core_test_access_write;
    logic [7:0]        core_test_access_address;
    logic [31:0]       core_test_access_write_data;
    logic [3:0]        core_test_access_byte_enable;
    logic [31:0]       core_test_access_read_data = '0;
    logic              core_test_access_error = 1'b1;
    logic              line_test_access_valid, line_test_access_write;
    logic [7:0]        line_test_access_address;
    logic [31:0]       line_test_access_write_data;
    logic [3:0]        line_test_access_byte_enable;
    logic [31:0]       line_test_access_read_data = '0;
    logic              line_test_access_error = 1'b1;

    management #(.TIMEOUT(64), .ENABLE_T5(ENABLE_T5)) dut (.*);

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    typedef enum int {
        CHECK_REPLY_BITS,
        CHECK_SPI_TIMING,
        CHECK_PARITY_ERROR,
        CHECK_UNMAPPED,
        CHECK_RESET_FE,
        CHECK_AFTER_RESET,
        CHECK_W1C_SET,
        CHECK_FRAME_LENGTH,
        CHECK_TIMEOUT,
        CHECK_RATE_CONTROL,
        CHECK_FIELDS,
        CHECK_COUNTER,
        CHECK_ALARM_PIN,
        CHECK_RESTART,
        CHECK_T_NEXT_KEPT,
        CHECK_KEPT,
        CHECK_EVENT_IN_RESET,
        CHECK_RESET_OVER_ACCESS,
        CHECK_HELD_REQUEST,
        CHECK_CLIENT_GAPS,
        CHECK_COUNT
    } check_t;

    string check_name [CHECK_COUNT] = '{"reply bits", "spi timing", "parity error", "unmapped fe",
        "domain in reset fe", "access after reset", "w1c against set", "frame length", "time-out",
        "rate control", "register fields", "counter read", "alarm pin", "restart alarms", "t_next kept",
        "kept by management reset", "event in management reset", "reset over an access",
        "request through reset", "client gaps"};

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

    int unsigned random_state = 32'h2545F491 ^ SEED;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic realtime random_time(input realtime low, input realtime high);
        return low + (high - low) * real'(random_next() % 10000) / 10000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    function automatic logic [63:0] seal(input logic [63:0] frame, input bit parity_error, input bit bus_error);
        logic [63:0] reply;
        reply     = frame;
        reply[63] = 1'b1;
        reply[54] = parity_error;
        reply[53] = bus_error;
        reply[0]  = ^reply[62:1];
        return reply;
    endfunction

    function automatic logic [63:0] make_frame(input bit read, input bit write, input logic [15:0] address,
                                               input logic [31:0] data, input logic [3:0] byte_enable = 4'hF,
                                               input logic [4:0] target = 5'd0, input bit broadcast = 1'b0);
        logic [63:0] frame;
        frame = {1'b1, target, broadcast, read, write, 1'b0, 1'b0, byte_enable, address, data, 1'b0};
        frame[0] = ^frame[62:1];
        return frame;
    endfunction

    function automatic logic [63:0] read_frame(input logic [15:0] address);
        return make_frame(1'b1, 1'b0, address, 32'h0);
    endfunction

    function automatic logic [63:0] write_frame(input logic [15:0] address, input logic [31:0] data,
                                                input logic [3:0] byte_enable = 4'hF);
        return make_frame(1'b0, 1'b1, address, data, byte_enable);
    endfunction

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------

    logic [31:0]     model_scratch;
    logic [2:0]      model_control;
    logic [11:0]     model_alarms;
    logic [11:0]     model_alarm_enable;
    logic [15:0]     model_client_gaps;
    logic [15:0]     model_core_restarts;
    logic [15:0]     model_line_restarts;
    logic [3:0][2:0] model_t_next;
    int              model_requests [4];
    logic [2:0]      model_request_t [4];
    bit              model_core_in_reset, model_client_in_reset, model_line_in_reset;
    bit              model_line_stopped;

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                          input logic [3:0] byte_enable);
        logic [31:0] result;
        for (int b = 0; b < 4; b++)
            result[8*b +: 8] = byte_enable[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
        return result;
    endfunction

    function automatic logic [31:0] expected_status();
        return {15'b0, line_running && !model_line_in_reset, channel_up, 3'b0, client_clock_present, 1'b0,
                model_line_in_reset, model_core_in_reset, model_client_in_reset, 1'b0,
                management_pll_lock, core_pll_lock, line_pll_lock};
    endfunction

    // decode as the interface specification gives it; returns the reply
    function automatic logic [63:0] model_frame(input logic [63:0] frame, input int bits, output bit counting);
        logic [15:0] address;
        logic [7:0]  offset;
        logic [1:0]  channel;
        logic [31:0] data;
        logic [31:0] value;
        logic [3:0]  byte_enable;
        bit          read, write, error;
        logic [63:0] reply;
        counting = 1'b0;
        if (bits != 64 || !frame[63])
            return '0;
        if ((^frame[62:1]) != frame[0])
            return seal(frame, 1'b1, 1'b0);
        if (frame[62:58] != 5'd0 && !frame[57])
            return '0;
        read  = frame[56];
        write = frame[55];
        if (read == write)
            return seal(frame, 1'b0, 1'b1);
        byte_enable = frame[52:49];
        address     = frame[48:33];
        data        = frame[32:1];
        offset      = address[7:0];
        channel     = offset[7:6];
        value       = '0;
        error       = 1'b0;
        if (address[1:0] != 2'b00) begin
            error = 1'b1;
        end else begin
            case (address[15:8])
                8'h00: case (offset)
                    8'h00: begin value = 32'h4D424643; error = write; end
                    8'h04: begin value = ENABLE_T5 ? 32'h00020600 : 32'h00020601; error = write; end
                    8'h08: begin value = model_scratch; if (write) model_scratch = merge(value, data, byte_enable); end
                    8'h0C: begin value = {29'b0, model_control};
                                 if (write) model_control = merge(value, data, byte_enable) & 32'h7; end
                    8'h10: begin value = expected_status(); error = write; end
                    8'h14: begin value = {20'b0, model_alarms};
                                 if (write && byte_enable[0]) model_alarms[7:0] &= ~data[7:0];
                                 if (write && byte_enable[1]) model_alarms[11:8] &= ~data[11:8]; end
                    8'h18: begin value = {20'b0, model_alarm_enable};
                                 if (write) model_alarm_enable = 12'(merge(value, data, byte_enable)); end
                    8'h1C: begin value = {model_line_restarts, model_core_restarts}; error = write; end
                    8'h20: begin value = {16'b0, model_client_gaps}; error = write; end
                    default: error = 1'b1;
                endcase
                8'h01: if (model_core_in_reset) begin
                    error = 1'b1;
                end else begin
                    case (offset[5:0])
                        6'h00: begin value = {29'b0, model_t_next[channel]};
                                     if (write && byte_enable[0]) model_t_next[channel] = data[2:0]; end
                        6'h04: if (write && byte_enable[0] && data[0]) begin
                                   model_requests[channel]++;
                                   model_request_t[channel] = model_t_next[channel];
                               end
                        6'h08: begin value = {14'b0, rate_refused[channel], rate_busy[channel], 1'b0,
                                              rate_configured[channel], 1'b0, rate_countdown[channel], 1'b0,
                                              rate_pending_t[channel], 1'b0, rate_t[channel]}; error = write; end
                        6'h0C: begin value = 32'(fifo_level[channel]);  error = write; end
                        6'h10: begin value = 32'(core_epoch[channel]);  error = write; end
                        6'h14: begin value = 32'(flush_count[channel]); error = write; end
                        6'h18: begin value = data_rows[channel]; counting = channel == 0 && read; error = write; end
                        6'h1C: begin value = idle_rows[channel]; error = write; end
                        6'h20: begin value = block_number;       error = write; end
                        default: error = 1'b1;
                    endcase
                end
                8'h02: if (model_client_in_reset || write) begin
                    error = 1'b1;
                end else if (offset < 8'h40) begin
                    value = {lane_loss_count[offset[5:2]], 2'b0, lane_slip_offset[offset[5:2]],
                             lane_tap[offset[5:2]], lane_state[offset[5:2]]};
                end else if (offset < 8'h50) begin
                    value = {7'b0, channel_up[offset[3:2]], client_epoch[offset[3:2]], cell_errors[offset[3:2]]};
                end else begin
                    error = 1'b1;
                end
                8'h03: if (model_line_in_reset || model_line_stopped || write || offset != 8'h00)
                    error = 1'b1;
                else
                    value = {underflow_count, 14'b0, line_state};
                default: error = 1'b1;
            endcase
        end
        reply = frame;
        if (read)
            reply[32:1] = error ? 32'h0 : value;
        return seal(reply, 1'b0, error);
    endfunction

    // ------------------------------------------------------------------------
    // SPI host
    // ------------------------------------------------------------------------

    logic    miso_pin = 1'b0;
    realtime miso_change = 0.0;
    realtime last_rise   = 0.0;
    bit      in_frame    = 1'b0;
    bit      rise_seen   = 1'b0;
    realtime setup_minimum  = 1000.0;
    realtime change_minimum = 1000.0;
    realtime change_maximum = 0.0;

    always @(spi_miso) miso_pin <= #(MISO_DELAY) spi_miso;

    always @(miso_pin) begin
        if (in_frame && rise_seen) begin
            check(CHECK_SPI_TIMING, $realtime - last_rise >= HOST_HOLD,
                  $sformatf("MISO changed %0.1f ns after the rising edge", $realtime - last_rise));
            if ($realtime - last_rise < change_minimum) change_minimum = $realtime - last_rise;
            if ($realtime - last_rise > change_maximum) change_maximum = $realtime - last_rise;
        end
        miso_change = $realtime;
    end

    logic [63:0] expected_reply;
    bit          expected_known;
    bit          expected_counting;
    logic [31:0] counter_low;
    logic [31:0] counter_at_frame_end;
    int          frames;

    // One frame: shifts out frame, returns the reply to the previous frame.
    // A longer frame starts with extra one bits, so its last 64 bits are a
    // valid frame; a shorter one stops before the end of frame.
    task automatic spi_frame(input logic [63:0] frame, input int bits, output logic [63:0] reply,
                             input realtime gap = SLOW_GAP);
        int extra;
        extra    = bits > 64 ? bits - 64 : 0;
        reply    = '0;
        spi_cs_n = 1'b0;
        in_frame = 1'b1;
        rise_seen = 1'b0;
        #(5.0);
        spi_mosi = extra > 0 ? 1'b1 : frame[63];
        #(random_time(95.0, 140.0));
        for (int i = 0; i < bits; i++) begin
            spi_sclk = 1'b1;
            check(CHECK_SPI_TIMING, $realtime - miso_change >= HOST_SETUP,
                  $sformatf("MISO changed %0.1f ns before the rising edge", $realtime - miso_change));
            if ($realtime - miso_change < setup_minimum)
                setup_minimum = $realtime - miso_change;
            if (i < 64)
                reply[63-i] = miso_pin;
            last_rise = $realtime;
            rise_seen = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
            #(5.0);
            if (i + 1 < extra)
                spi_mosi = 1'b1;
            else if (i + 1 - extra < 64)
                spi_mosi = frame[63-(i+1-extra)];
            else
                spi_mosi = 1'b0;
            #(SCLK_HALF - 5.0);
        end
        #(random_time(0.0, 30.0));
        spi_cs_n = 1'b1;
        in_frame = 1'b0;
        counter_at_frame_end = data_rows[0];
        frames++;
        #(gap);
    endtask

    // a frame whose reply is checked against the model, bit by bit
    task automatic transact(input logic [63:0] frame, input int bits = 64, input realtime gap = SLOW_GAP);
        logic [63:0] reply;
        logic [63:0] compare_mask;
        logic [31:0] counter_high;
        bit          counting;
        counter_high = data_rows[0];
        spi_frame(frame, bits, reply, gap);
        if (expected_known) begin
            // a short frame shifts out only its own number of reply bits
            compare_mask = expected_counting ? ~(64'h1FFFFFFFE | 64'h1) : '1;
            if (bits < 64)
                compare_mask &= ~((64'h1 << (64 - bits)) - 64'h1);
            check(CHECK_REPLY_BITS, (reply & compare_mask) === (expected_reply & compare_mask),
                  $sformatf("reply %h expected %h, bits %h differ", reply, expected_reply,
                            (reply ^ expected_reply) & compare_mask));
            if (expected_counting) begin
                check(CHECK_COUNTER, reply[32:1] >= counter_low && reply[32:1] <= counter_high
                      && (^reply[62:1]) == reply[0],
                      $sformatf("counter read %h outside %h..%h", reply[32:1], counter_low, counter_high));
            end
        end
        last_reply        = reply;
        counter_low       = counter_at_frame_end;
        expected_reply    = model_frame(frame, bits, counting);
        expected_counting = counting;
        expected_known    = 1'b1;
    endtask

    logic [63:0] last_reply;

    // the reply of the frame just sent, by sending a harmless read
    task automatic fetch_reply(output logic [63:0] reply);
        transact(read_frame(16'h0004));
        reply = last_reply;
    endtask

    // ------------------------------------------------------------------------
    // Domain-side monitors and event helpers
    // ------------------------------------------------------------------------

    int         requests_seen [4];
    logic [2:0] request_t_seen [4];
    int         requests_in_reset;

    always @(posedge core_clock) begin
        for (int c = 0; c < 4; c++) begin
            if (rate_request[c]) begin
                requests_seen[c]++;
                request_t_seen[c] = t_next[c];
                if (core_reset) requests_in_reset++;
            end
        end
    end

    always @(posedge core_clock) begin
        if (core_reset)
            data_rows[0] <= 32'h0000FFF0;
        else
            data_rows[0] <= data_rows[0] + 32'd1;
    end

    task automatic client_pulse(ref logic signal_to_pulse);
        @(posedge client_clock_free);
        signal_to_pulse <= 1'b1;
        @(posedge client_clock_free);
        signal_to_pulse <= 1'b0;
    endtask

    task automatic fire_lane_loss();
        @(posedge client_clock_free);
        lane_loss <= 1'b1;
        @(posedge client_clock_free);
        lane_loss <= 1'b0;
    endtask

    task automatic settle(input realtime duration = 2000.0);
        #(duration);
    endtask

    // ------------------------------------------------------------------------
    // Status stimulus
    // ------------------------------------------------------------------------

    task automatic randomize_status();
        {line_pll_lock, core_pll_lock, management_pll_lock, client_clock_present} = 4'(random_next());
        channel_up   = 4'(random_next());
        line_running = 1'(random_next());
        line_state   = 2'(random_next() % 3);
        underflow_count = 16'(random_next());
        block_number = random_next();
        for (int c = 0; c < 4; c++) begin
            rate_t[c]         = 3'(random_next());
            rate_pending_t[c] = 3'(random_next());
            rate_countdown[c] = 3'(random_next());
            rate_configured[c] = 3'(random_next());
            rate_busy[c]      = 1'(random_next());
            rate_refused[c]   = 1'(random_next());
            fifo_level[c]     = 6'(random_next());
            core_epoch[c]     = 8'(random_next());
            flush_count[c]    = 16'(random_next());
            idle_rows[c]      = random_next();
            if (c != 0) data_rows[c] = random_next();
            cell_errors[c]    = 16'(random_next());
            client_epoch[c]   = 8'(random_next());
        end
        for (int l = 0; l < 16; l++) begin
            lane_state[l]       = 2'(random_next() % 3);
            lane_tap[l]         = 7'(random_next());
            lane_slip_offset[l] = 5'(random_next());
            lane_loss_count[l]  = 16'(random_next());
        end
    endtask

    // ------------------------------------------------------------------------
    // Access across a reset release
    // ------------------------------------------------------------------------

    // cycle-level view of each request against the synchronized in-reset flag
    int  flag_low_cycles [3];
    bit  issued_flag [3];
    int  issued_cycles_after [3];
    bit  issued [3];

    always @(posedge management_clock) begin
        logic [2:0] flags;
        logic [2:0] requests;
        flags    = {dut.line_in_reset, dut.client_in_reset, dut.core_in_reset};
        requests = {dut.line_request, dut.client_request, dut.core_request};
        for (int d = 0; d < 3; d++) begin
            if (requests[d] && !issued[d]) begin
                issued[d]              = 1'b1;
                issued_flag[d]         = flags[d];
                issued_cycles_after[d] = flag_low_cycles[d];
            end
            flag_low_cycles[d] = flags[d] ? 0 : flag_low_cycles[d] + 1;
        end
    end

    int first_cycle_hits [3];
    int fe_trials [3];
    int good_trials [3];

    // domain 0 core (T_NEXT write), 1 client (LANE_STATUS read), 2 line (LINE_STATUS read)
    task automatic reset_release_trial(input int domain, input realtime offset);
        logic [63:0] frame;
        logic [63:0] reply;
        logic [63:0] unused_reply;
        logic [2:0]  value;
        realtime     frame_length;
        value = 3'd3 + 3'(random_next() % 2);
        case (domain)
            0:       frame = write_frame(16'h0100, {29'b0, value});
            1:       frame = read_frame(16'h0208);
            default: frame = read_frame(16'h0300);
        endcase
        case (domain)
            0:       core_hold = 1'b1;
            1:       client_hold = 1'b1;
            default: line_hold = 1'b1;
        endcase
        settle(400.0);
        issued[domain] = 1'b0;
        frame_length = 64 * 2 * SCLK_HALF + 120.0;
        fork
            spi_frame(frame, 64, unused_reply, SLOW_GAP);
            begin
                #(frame_length + offset);
                case (domain)
                    0:       core_hold = 1'b0;
                    1:       client_hold = 1'b0;
                    default: line_hold = 1'b0;
                endcase
            end
        join
        model_core_in_reset   = 1'b0;
        model_client_in_reset = 1'b0;
        model_line_in_reset   = 1'b0;
        // a hold is no loss of lock, so it counts no restart
        // the reply of this frame comes with the next one
        spi_frame(read_frame(domain == 0 ? 16'h0100 : (domain == 1 ? 16'h0208 : 16'h0300)), 64, reply, SLOW_GAP);
        check(CHECK_AFTER_RESET, issued[domain], "no request issued");
        check(CHECK_AFTER_RESET, reply[53] == issued_flag[domain],
              $sformatf("domain %0d: FE %b with the in-reset flag %b at the request", domain, reply[53],
                        issued_flag[domain]));
        if (!issued_flag[domain] && issued_cycles_after[domain] == 0)
            first_cycle_hits[domain]++;
        if (reply[53]) fe_trials[domain]++; else good_trials[domain]++;
        spi_frame(read_frame(16'h0004), 64, unused_reply, SLOW_GAP);
        if (domain == 0) begin
            check(CHECK_AFTER_RESET, unused_reply[32:1] == (reply[53] ? 32'(model_t_next[0]) : 32'(value)),
                  $sformatf("T_NEXT %0d after a write with FE %b of %0d", unused_reply[32:1], reply[53], value));
            if (!reply[53]) model_t_next[0] = value;
        end else begin
            check(CHECK_AFTER_RESET, unused_reply[53] == 1'b0 && unused_reply[32:1] == (domain == 1
                  ? {lane_loss_count[2], 2'b0, lane_slip_offset[2], lane_tap[2], lane_state[2]}
                  : {underflow_count, 14'b0, line_state}), "status read after the release");
        end
        expected_known = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Restarts and lock losses
    // ------------------------------------------------------------------------

    task automatic read_value(input logic [15:0] address, output logic [31:0] value);
        transact(read_frame(address));
        transact(read_frame(16'h0004));
        value = last_reply[32:1];
    endtask

    // a read outside the model, for values that only the bench counts
    task automatic raw_read(input logic [15:0] address, output logic [31:0] value);
        logic [63:0] reply;
        spi_frame(read_frame(address), 64, reply);
        spi_frame(read_frame(16'h0004), 64, reply);
        value = reply[32:1];
        expected_known = 1'b0;
    endtask

    // model of one loss of lock after the first lock
    task automatic model_loss(input bit line, input bit core);
        if (line) model_alarms[6] = 1'b1;
        if (line || core) model_alarms[7] = 1'b1;
        model_alarms[9:8] = 2'b11;
        if (model_core_restarts != 16'hFFFF) model_core_restarts++;
        if (model_line_restarts != 16'hFFFF) model_line_restarts++;
    endtask

    // The line PLL is the core PLL's reference, so a line loss takes the
    // core lock with it.
    task automatic lock_loss(input bit line, input bit core, input realtime length = 300.0,
                             input realtime wait_after = 800.0);
        if (line) line_pll = 1'b0;
        if (line || core) core_pll = 1'b0;
        #(length);
        line_pll = 1'b1;
        if (line) #(40.0);
        core_pll = 1'b1;
        model_loss(line, core);
        settle(wait_after);
    endtask

    task automatic expect_restarts(input logic [11:0] alarms, input logic [15:0] core, input logic [15:0] line,
                                   input string what, input check_t which = CHECK_RESTART);
        logic [31:0] value;
        read_value(16'h0014, value);
        check(which, value == 32'(alarms), $sformatf("%s: ALARMS %h expected %h", what, value, alarms));
        read_value(16'h001C, value);
        check(which, value == {line, core}, $sformatf("%s: RESTARTS %h expected %h", what, value, {line, core}));
    endtask

    task automatic restart_checks();
        logic [31:0] value;
        settle(200.0);
        transact(write_frame(16'h0014, 32'hFFF, 4'h3));

        // Domain holds from the top level and CONTROL resets are no loss of
        // lock, so none of the release trials counted.
        read_value(16'h001C, value);
        check(CHECK_RESTART, value == 32'h0, $sformatf("RESTARTS %h after the release trials", value));
        expect_restarts(12'h000, 16'd0, 16'd0, "after the clear");

        // restarts requested through CONTROL are not counted
        transact(write_frame(16'h000C, 32'h2));
        settle(500.0);
        transact(write_frame(16'h000C, 32'h0));
        settle(500.0);
        transact(write_frame(16'h000C, 32'h4));
        settle(500.0);
        transact(write_frame(16'h000C, 32'h0));
        settle(500.0);
        transact(write_frame(16'h000C, 32'h6));
        settle(500.0);
        transact(write_frame(16'h000C, 32'h0));
        settle(500.0);
        expect_restarts(12'h000, 16'd0, 16'd0, "requested restarts");

        // A CONTROL bit set for one cycle, which no SPI write can do: the
        // domain reset rises after the bit has cleared and is still requested.
        @(posedge management_clock);
        #(1.0);
        force dut.global_page.control = 3'b010;
        @(posedge management_clock);
        #(1.0);
        force dut.global_page.control = 3'b000;
        @(posedge management_clock);
        #(1.0);
        release dut.global_page.control;
        settle(500.0);
        expect_restarts(12'h000, 16'd0, 16'd0, "one-cycle request");

        // each loss counts once in both fields and sets its own alarms
        lock_loss(1'b0, 1'b1);
        expect_restarts(12'h380, 16'd1, 16'd1, "core PLL loss");
        lock_loss(1'b1, 1'b0);
        expect_restarts(12'h3C0, 16'd2, 16'd2, "line PLL loss");
        lock_loss(1'b1, 1'b1, 2000.0);
        expect_restarts(12'h3C0, 16'd3, 16'd3, "line and core PLL loss");

        // a loss while CONTROL holds the core and line in reset counts too
        transact(write_frame(16'h000C, 32'h6));
        settle(300.0);
        lock_loss(1'b0, 1'b1);
        transact(write_frame(16'h000C, 32'h0));
        settle(500.0);
        expect_restarts(12'h3C0, 16'd4, 16'd4, "core PLL loss during a CONTROL reset");

        // a second loss while the first restart is under way counts again
        foreach (loss_spacings[i]) begin
            transact(write_frame(16'h0014, 32'hFFF, 4'h3));
            model_alarms = '0;
            lock_loss(1'b0, 1'b1, 100.0, loss_spacings[i]);
            lock_loss(1'b0, 1'b1, 100.0);
            expect_restarts(12'h380, model_core_restarts, model_line_restarts,
                            $sformatf("two core PLL losses %0.0f ns apart", loss_spacings[i]));
        end

        // Close losses: every datapath_restart event counts, however soon
        // it follows the one before.
        for (int k = 0; k < 24; k++) begin
            int   events_before;
            logic [31:0] restarts_before;
            raw_read(16'h001C, restarts_before);
            events_before = restart_events_seen;
            @(posedge oscillator_clock);
            #(2.0 + 1.5 * k);
            core_pll = 1'b0;
            #(3.0);
            core_pll = 1'b1;
            #(150.0 + 2.5 * k);
            core_pll = 1'b0;
            #(3.0);
            core_pll = 1'b1;
            settle(1000.0);
            raw_read(16'h001C, value);
            check(CHECK_RESTART, value[15:0] - restarts_before[15:0] == 16'(restart_events_seen - events_before)
                  && value[31:16] - restarts_before[31:16] == 16'(restart_events_seen - events_before),
                  $sformatf("losses %0.1f ns apart: %0d restart events, RESTARTS %h from %h", 153.0 + 2.5 * k,
                            restart_events_seen - events_before, value, restarts_before));
            close_loss_counts[restart_events_seen - events_before]++;
            model_core_restarts = value[15:0];
            model_line_restarts = value[31:16];
        end
        $display("close core PLL losses: %0d counted once, %0d counted twice", close_loss_counts[1],
                 close_loss_counts[2]);
        model_alarms[9:7] = 3'b111;

        // bits 11-8 clear only with byte enable 1, and drive the pin when enabled
        transact(write_frame(16'h0018, 32'h200));
        transact(read_frame(16'h0004));
        check(CHECK_RESTART, alarm_n == 1'b0, "alarm pin high with LINE_RESTART set and enabled");
        transact(write_frame(16'h0014, 32'hF00, 4'h1));
        expect_restarts(12'h380, model_core_restarts, model_line_restarts, "clear without byte enable 1");
        transact(write_frame(16'h0014, 32'hF00, 4'h2));
        transact(read_frame(16'h0004));
        check(CHECK_RESTART, alarm_n == 1'b1, "alarm pin low after LINE_RESTART cleared");
        transact(write_frame(16'h0018, 32'h0));
        transact(write_frame(16'h0014, 32'hFF, 4'h1));
        model_alarms = '0;
        expect_restarts(12'h000, model_core_restarts, model_line_restarts, "clear with byte enable 1");

        // a loss shorter than an oscillator cycle counts, at several phases
        for (int k = 0; k < 6; k++) begin
            @(posedge oscillator_clock);
            #(3.0 + 6.0 * k);
            lock_loss(k % 2 == 0, 1'b1, 5.0);
            expect_restarts(k % 2 == 0 ? 12'h3C0 : 12'h380, model_core_restarts, model_line_restarts,
                            $sformatf("5 ns loss %0.0f ns into the oscillator cycle", 3.0 + 6.0 * k));
            transact(write_frame(16'h0014, 32'hFFF, 4'h3));
            model_alarms = '0;
        end

        // RESTARTS is read-only and saturates
        transact(write_frame(16'h001C, 32'h0));
        force dut.global_page.core_restarts = 16'hFFFE;
        force dut.global_page.line_restarts = 16'hFFFD;
        @(posedge management_clock);
        #(1.0);
        release dut.global_page.core_restarts;
        release dut.global_page.line_restarts;
        model_core_restarts = 16'hFFFE;
        model_line_restarts = 16'hFFFD;
        lock_loss(1'b0, 1'b1);
        lock_loss(1'b0, 1'b1);
        expect_restarts(12'h380, 16'hFFFF, 16'hFFFF, "saturation");
        lock_loss(1'b1, 1'b1);
        expect_restarts(12'h3C0, 16'hFFFF, 16'hFFFF, "saturation held");
        transact(write_frame(16'h0014, 32'hFFF, 4'h3));
        model_alarms = '0;
        transact(read_frame(16'h0004));
    endtask

    realtime loss_spacings [5] = '{2000.0, 1000.0, 500.0, 300.0, 220.0};
    int      close_loss_counts [3] = '{0, 0, 0};
    int      restart_events_seen = 0;

    always @(posedge oscillator_clock)
        if (datapath_restart)
            restart_events_seen++;

    // Run from a process of its own, because Verilator 5.046 loses a fork
    // variable when it splits a main sequence of this length.
    bit restart_checks_start = 1'b0;
    bit restart_checks_done  = 1'b0;

    initial begin
        wait (restart_checks_start);
        restart_checks();
        restart_checks_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // W1C against a hardware set
    // ------------------------------------------------------------------------

    longint management_cycle;
    longint set_cycle;
    longint clear_cycle;
    int     collisions;

    always @(posedge management_clock) begin
        management_cycle <= management_cycle + 1;
        if (dut.global_page.alarm_set[1])
            set_cycle <= management_cycle;
        if (dut.global_page.alarm_clear[1])
            clear_cycle <= management_cycle;
    end

    task automatic w1c_trial(input realtime offset);
        logic [63:0] reply;
        logic [63:0] unused_reply;
        bit          expected_bit;
        realtime     frame_length;
        fire_lane_loss();
        settle(500.0);
        set_cycle    = -1;
        clear_cycle  = -1;
        frame_length = 64 * 2 * SCLK_HALF + 120.0;
        fork
            spi_frame(write_frame(16'h0014, 32'h2, 4'h1), 64, unused_reply, SLOW_GAP);
            begin
                #(frame_length + offset);
                fire_lane_loss();
            end
        join
        spi_frame(read_frame(16'h0014), 64, unused_reply, SLOW_GAP);
        spi_frame(read_frame(16'h0004), 64, reply, SLOW_GAP);
        check(CHECK_W1C_SET, set_cycle >= 0 && clear_cycle >= 0, "set or clear not seen");
        expected_bit = set_cycle >= clear_cycle;
        if (set_cycle == clear_cycle)
            collisions++;
        check(CHECK_W1C_SET, reply[2] == expected_bit,
              $sformatf("ALARMS[1] %b with the set in cycle %0d and the clear in cycle %0d", reply[2],
                        set_cycle, clear_cycle));
        model_alarms[1] = reply[2];
        expected_known  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Client clock gaps
    // ------------------------------------------------------------------------

    task automatic client_gap();
        @(posedge core_clock_free);
        client_clock_gap <= 1'b1;
        @(posedge core_clock_free);
        client_clock_gap <= 1'b0;
        model_alarms[10] = 1'b1;
        if (model_client_gaps != 16'hFFFF)
            model_client_gaps++;
    endtask

    // reads of CLIENT_GAPS while gaps are counted
    task automatic client_gap_reads();
        logic [63:0] reply;
        logic [15:0] count_before;
        logic [15:0] previous;
        int          reads;
        count_before = model_client_gaps;
        previous     = count_before;
        reads        = 0;
        fork
            for (int g = 0; g < 40; g++) begin
                #(random_time(60.0, 900.0));
                client_gap();
            end
            for (int r = 0; r < 12; r++) begin
                spi_frame(read_frame(16'h0020), 64, reply, 300.0);
                if (r > 0) begin
                    check(CHECK_CLIENT_GAPS, !reply[53] && reply[32:17] == 16'h0 && reply[16:1] >= previous
                          && reply[16:1] <= model_client_gaps,
                          $sformatf("CLIENT_GAPS %h read while counting, previous %h, count now %h", reply[32:1],
                                    previous, model_client_gaps));
                    previous = reply[16:1];
                    reads++;
                end
            end
        join
        settle(300.0);
        spi_frame(read_frame(16'h0020), 64, reply, 300.0);
        spi_frame(read_frame(16'h0004), 64, reply, 300.0);
        check(CHECK_CLIENT_GAPS, reply[32:1] == 32'(model_client_gaps) && model_client_gaps == count_before + 16'd40,
              $sformatf("CLIENT_GAPS %h after 40 gaps from %h", reply[32:1], count_before));
        expected_known = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Domain reset over an access
    // ------------------------------------------------------------------------

    // The rule of the specification, watched in the management domain: FE
    // when the synchronized reset shows from the request until two cycles
    // after the answer is seen.
    bit      window_open [3];
    bit      window_reset_seen [3];
    int      window_after_answer [3];
    bit      window_answer_last [3];
    realtime domain_answer_time [3];
    realtime domain_request_time [3];

    always @(posedge management_clock) begin
        logic [2:0] flags;
        logic [2:0] requests;
        logic [2:0] answers;
        flags    = {dut.line_in_reset, dut.client_in_reset, dut.core_in_reset};
        requests = {dut.line_request, dut.client_request, dut.core_request};
        answers  = {dut.line_crossing.acknowledge_seen, dut.client_crossing.acknowledge_seen,
                    dut.core_crossing.acknowledge_seen};
        for (int d = 0; d < 3; d++) begin
            if (requests[d]) begin
                window_open[d]         = 1'b1;
                window_reset_seen[d]   = flags[d];
                window_after_answer[d] = -1;
                domain_request_time[d] = $realtime;
            end else if (window_open[d]) begin
                window_reset_seen[d] |= flags[d];
                if (window_after_answer[d] < 0) begin
                    if (answers[d])
                        window_after_answer[d] = 0;
                end else begin
                    window_after_answer[d]++;
                    if (window_after_answer[d] == 2)
                        window_open[d] = 1'b0;
                end
            end
        end
    end

    always @(posedge dut.core_crossing.acknowledge)
        domain_answer_time[0] = $realtime;
    always @(posedge dut.line_crossing.acknowledge)
        domain_answer_time[2] = $realtime;

    int over_access_fe;
    int over_access_good;
    int over_access_near;

    // A read of DATA_ROWS or LINE_STATUS with the domain's reset asserted
    // at offset from the end of the frame.
    task automatic reset_over_access_trial(input int domain, input realtime offset);
        logic [63:0] reply;
        logic [63:0] unused_reply;
        logic [31:0] counter_at_request;
        logic [31:0] counter_at_reset;
        realtime     reset_time;
        realtime     frame_length;
        bit          fe_required;
        frame_length = 64 * 2 * SCLK_HALF + 120.0;
        domain_answer_time[domain] = 1.0e12;
        window_open[domain] = 1'b0;
        counter_at_request = '0;
        counter_at_reset = '0;
        fork
            spi_frame(read_frame(domain == 0 ? 16'h0118 : 16'h0300), 64, unused_reply, SLOW_GAP);
            // bounded, so a frame that never reaches the bus still ends the trial
            for (int cycle = 0; cycle < 400; cycle++) begin
                @(posedge management_clock);
                if (domain == 0 ? dut.core_request : dut.line_request) begin
                    counter_at_request = data_rows[0];
                    break;
                end
            end
            begin
                #(frame_length + offset);
                reset_time = $realtime;
                counter_at_reset = data_rows[0];
                if (domain == 0) core_hold = 1'b1; else line_hold = 1'b1;
                #(300.0);
                core_hold = 1'b0;
                line_hold = 1'b0;
            end
        join
        spi_frame(read_frame(16'h0004), 64, reply, SLOW_GAP);
        fe_required = reset_time <= domain_answer_time[domain] + 20.0;
        check(CHECK_RESET_OVER_ACCESS, reply[53] == window_reset_seen[domain],
              $sformatf("domain %0d, reset %0.1f ns after the frame: FE %b, reset seen in the window %b", domain,
                        offset, reply[53], window_reset_seen[domain]));
        check(CHECK_RESET_OVER_ACCESS, !fe_required || reply[53],
              $sformatf("domain %0d: no FE with the reset %0.1f ns after the domain answered", domain,
                        reset_time - domain_answer_time[domain]));
        if (reply[53])
            check(CHECK_RESET_OVER_ACCESS, reply[32:1] == 32'h0, "read data with FE");
        else if (domain == 0)
            check(CHECK_RESET_OVER_ACCESS, reply[32:1] >= counter_at_request && reply[32:1] <= counter_at_reset,
                  $sformatf("DATA_ROWS %h outside %h..%h, the values before the reset", reply[32:1],
                            counter_at_request, counter_at_reset));
        else
            check(CHECK_RESET_OVER_ACCESS, reply[32:1] == {underflow_count, 14'b0, line_state}, "LINE_STATUS");
        if (reply[53]) over_access_fe++; else over_access_good++;
        if (reset_time > domain_answer_time[domain] - 12.0 && reset_time < domain_answer_time[domain] + 40.0)
            over_access_near++;
        expected_known = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Management reset while an access is passed on
    // ------------------------------------------------------------------------

    int          held_taken;
    int          held_dropped;
    bit          held_trial_active = 1'b0;
    int          held_strobes;
    logic [10:0] held_address_sent;
    logic [31:0] held_data_sent;

    // every strobe in the core domain carries what the host sent
    always @(posedge core_clock) begin
        if (held_trial_active && dut.core_access_valid) begin
            held_strobes++;
            check(CHECK_HELD_REQUEST, dut.core_access_write && dut.core_access_address == held_address_sent
                  && dut.core_access_write_data == held_data_sent && dut.core_access_byte_enable == 4'hF,
                  $sformatf("core access write %b address %h data %h byte enables %h, the host sent a write of %h to %h",
                            dut.core_access_write, dut.core_access_address, dut.core_access_write_data,
                            dut.core_access_byte_enable, held_data_sent, held_address_sent));
        end
    end

    // REQUEST of channel 1 or a T_NEXT write of channel 2, with the
    // management reset at offset from the end of the frame
    task automatic held_request_trial(input bit rate_request_write, input realtime offset);
        logic [63:0] unused_reply;
        logic [2:0]  value;
        int          seen_before [4];
        realtime     frame_length;
        frame_length = 64 * 2 * SCLK_HALF + 120.0;
        value = model_t_next[2] == 3'd3 ? 3'd4 : 3'd3;
        for (int c = 0; c < 4; c++)
            seen_before[c] = requests_seen[c];
        held_address_sent = rate_request_write ? 11'h144 : 11'h180;
        held_data_sent    = rate_request_write ? 32'h1 : 32'(value);
        held_strobes      = 0;
        held_trial_active = 1'b1;
        fork
            spi_frame(rate_request_write ? write_frame(16'h0144, 32'h1) : write_frame(16'h0180, 32'(value)), 64,
                      unused_reply, SLOW_GAP);
            begin
                #(frame_length + offset);
                management_hold = 1'b1;
                #(60.0);
                management_hold = 1'b0;
            end
        join
        settle(300.0);
        held_trial_active = 1'b0;
        check(CHECK_HELD_REQUEST, held_strobes <= 1, $sformatf("%0d core accesses from one request", held_strobes));
        if (rate_request_write) begin
            check(CHECK_HELD_REQUEST, requests_seen[1] - seen_before[1] <= 1 && requests_seen[0] == seen_before[0]
                  && requests_seen[2] == seen_before[2] && requests_seen[3] == seen_before[3]
                  && (requests_seen[1] == seen_before[1] || request_t_seen[1] == model_t_next[1]),
                  $sformatf("REQUEST through a management reset %0.1f ns after the frame: requests %0d %0d %0d %0d",
                            offset, requests_seen[0] - seen_before[0], requests_seen[1] - seen_before[1],
                            requests_seen[2] - seen_before[2], requests_seen[3] - seen_before[3]));
            if (requests_seen[1] != seen_before[1]) held_taken++; else held_dropped++;
        end else begin
            check(CHECK_HELD_REQUEST, (t_next[2] == value || t_next[2] == model_t_next[2]) && t_next[0] == model_t_next[0]
                  && t_next[1] == model_t_next[1] && t_next[3] == model_t_next[3],
                  $sformatf("T_NEXT %0d %0d %0d %0d after a write of %0d to channel 2 through a management reset",
                            t_next[0], t_next[1], t_next[2], t_next[3], value));
            if (t_next[2] == value) held_taken++; else held_dropped++;
            model_t_next[2] = t_next[2];
        end
        management_reset_model();
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    // a management reset clears SCRATCH and the pending reply only
    task automatic management_reset_model();
        model_scratch     = '0;
        expected_reply    = '0;
        expected_known    = 1'b1;
        expected_counting = 1'b0;
    endtask

    task automatic reset_model();
        management_reset_model();
        model_control       = '0;
        model_alarms        = '0;
        model_alarm_enable  = '0;
        model_core_restarts = '0;
        model_line_restarts = '0;
        model_client_gaps   = '0;
    endtask

    logic [15:0] unmapped_addresses [16] = '{16'h0024, 16'h00FC, 16'h0124, 16'h013C, 16'h0250, 16'h02FC,
        16'h0304, 16'h03FC, 16'h0400, 16'h0404, 16'h04FC, 16'h0500, 16'hFFFC, 16'h0009, 16'h0102, 16'h0201};

    // the core reset that CONTROL holds must not fall in a management reset
    bit watch_core_reset   = 1'b0;
    bit core_reset_dropped = 1'b0;

    always @(negedge core_reset)
        if (watch_core_reset)
            core_reset_dropped = 1'b1;

    int total_failures;
    int reply_mark;
    logic [63:0] reply;
    logic [63:0] frame;

    initial begin
        management_cycle = 0;
        frames = 0;
        collisions = 0;
        requests_in_reset = 0;
        for (int c = 0; c < 4; c++) begin
            requests_seen[c] = 0;
            model_requests[c] = 0;
        end
        for (int d = 0; d < 3; d++) begin
            first_cycle_hits[d] = 0;
            fe_trials[d] = 0;
            good_trials[d] = 0;
            flag_low_cycles[d] = 0;
        end
        randomize_status();
        data_rows[0] = 32'h0000FFF0;
        model_t_next = {4{3'd2}};
        model_core_in_reset = 1'b0;
        model_client_in_reset = 1'b0;
        model_line_in_reset = 1'b0;
        model_line_stopped = 1'b0;
        reset_model();
        #(300.0);
        power_on = 1'b0;
        settle(500.0);

        // identity, scratch with byte enables, every reply bit
        transact(read_frame(16'h0000));
        transact(read_frame(16'h0004));
        transact(write_frame(16'h0008, 32'hA5A5_5A5A));
        transact(write_frame(16'h0008, 32'h1234_5678, 4'b0101));
        transact(write_frame(16'h0008, 32'hFFFF_FFFF, 4'b1000));
        transact(read_frame(16'h0008));

        // drifting phase: random accesses over every page
        for (int i = 0; i < 160; i++) begin
            logic [15:0] address;
            case (random_next() % 8)
                0: address = 16'h0008;
                1: address = 16'h0010;
                2: address = 16'h0100 + 16'(64 * (random_next() % 4)) + 16'(4 * (random_next() % 9));
                3: address = 16'h0200 + 16'(4 * (random_next() % 20));
                4: address = 16'h0300;
                5: address = 16'h0018;
                6: address = 16'h000C;
                default: address = (random_next() % 2) == 0 ? 16'h0000 : 16'h0020;
            endcase
            if (address == 16'h000C || (random_next() % 2) == 0)
                transact(read_frame(address));
            else if (address[15:8] == 8'h01 && address[5:0] == 6'h04)
                transact(read_frame(address));
            else
                transact(make_frame(1'b0, 1'b1, address, random_next(), 4'(random_next())));
            if (i % 40 == 39) randomize_status();
        end
        transact(read_frame(16'h0004));

        // status fields
        reply_mark = failures[CHECK_REPLY_BITS];
        randomize_status();
        settle(500.0);
        transact(read_frame(16'h0010));
        for (int c = 0; c < 4; c++)
            for (int r = 0; r < 9; r++)
                transact(read_frame(16'h0100 + 16'(64 * c) + 16'(4 * r)));
        for (int r = 0; r < 20; r++)
            transact(read_frame(16'h0200 + 16'(4 * r)));
        transact(read_frame(16'h0300));
        transact(read_frame(16'h0004));
        check(CHECK_FIELDS, failures[CHECK_REPLY_BITS] == reply_mark, "register fields differ from the model");

        // counter read while counting
        for (int i = 0; i < 6; i++)
            transact(read_frame(16'h0118));
        transact(read_frame(16'h0004));

        // parity error: no access, PE echoed
        frame = write_frame(16'h0008, 32'hDEAD_BEEF);
        frame[0] = ~frame[0];
        transact(frame);
        transact(read_frame(16'h0008));
        transact(read_frame(16'h0004));
        check(CHECK_PARITY_ERROR, last_reply[32:1] == model_scratch && model_scratch != 32'hDEAD_BEEF,
              "write with a parity error changed SCRATCH");
        spi_frame(frame, 64, reply);
        spi_frame(read_frame(16'h0004), 64, reply);
        check(CHECK_PARITY_ERROR, reply == seal(frame, 1'b1, 1'b0) && reply[54] && !reply[53],
              $sformatf("parity error reply %h", reply));
        expected_known = 1'b0;
        transact(read_frame(16'h0004));

        // unmapped addresses, read-only writes, RD = WR, other targets
        reply_mark = failures[CHECK_REPLY_BITS];
        foreach (unmapped_addresses[i]) begin
            logic [15:0] address;
            address = unmapped_addresses[i];
            spi_frame(read_frame(address), 64, reply);
            spi_frame(write_frame(address, 32'h5555_AAAA), 64, reply);
            check(CHECK_UNMAPPED, reply == seal({read_frame(address)}, 1'b0, 1'b1),
                  $sformatf("read of %h replied %h", address, reply));
            spi_frame(read_frame(16'h0004), 64, reply);
            check(CHECK_UNMAPPED, reply == seal(write_frame(address, 32'h5555_AAAA), 1'b0, 1'b1),
                  $sformatf("write of %h replied %h", address, reply));
        end
        expected_known = 1'b0;
        transact(read_frame(16'h0008));
        transact(write_frame(16'h0000, 32'h0));
        transact(write_frame(16'h0010, 32'h0));
        transact(write_frame(16'h0108, 32'h0));
        transact(write_frame(16'h0200, 32'h0));
        transact(write_frame(16'h0300, 32'h0));
        transact(make_frame(1'b1, 1'b1, 16'h0008, 32'h0));
        transact(make_frame(1'b0, 1'b0, 16'h0008, 32'h0));
        transact(make_frame(1'b0, 1'b1, 16'h0008, 32'h7777_0000, 4'hF, 5'd3, 1'b0));
        transact(make_frame(1'b0, 1'b1, 16'h0008, 32'h0101_0101, 4'hF, 5'd9, 1'b1));
        transact(read_frame(16'h0008));
        transact(read_frame(16'h0004));
        check(CHECK_UNMAPPED, model_scratch == 32'h0101_0101, "broadcast write");
        check(CHECK_UNMAPPED, failures[CHECK_REPLY_BITS] == reply_mark, "error replies differ from the model");

        // frames of 63 and 65 bits and with ST = 0
        transact(write_frame(16'h0008, 32'h0BAD_0063), 63);
        transact(write_frame(16'h0008, 32'h0BAD_0065), 65);
        transact(64'h0);
        transact(read_frame(16'h0008));
        transact(read_frame(16'h0004));
        check(CHECK_FRAME_LENGTH, last_reply[32:1] == 32'h0101_0101, "a discarded frame changed SCRATCH");
        spi_frame(write_frame(16'h0008, 32'h0BAD_0065), 65, reply);
        spi_frame(read_frame(16'h0008), 64, reply);
        check(CHECK_FRAME_LENGTH, reply == 64'h0, $sformatf("reply after a 65-bit frame %h", reply));
        spi_frame(write_frame(16'h0008, 32'h0BAD_0063), 63, reply);
        spi_frame(read_frame(16'h0008), 64, reply);
        check(CHECK_FRAME_LENGTH, reply == 64'h0, $sformatf("reply after a 63-bit frame %h", reply));
        spi_frame(read_frame(16'h0004), 64, reply);
        check(CHECK_FRAME_LENGTH, reply[32:1] == 32'h0101_0101, "SCRATCH after discarded frames");
        expected_known = 1'b0;
        transact(read_frame(16'h0004));

        // rate control into the core domain
        transact(write_frame(16'h0180, 32'h4));
        transact(write_frame(16'h0184, 32'h1));
        transact(write_frame(16'h0184, 32'h1, 4'b1110));
        transact(write_frame(16'h0184, 32'h0));
        transact(write_frame(16'h01C0, 32'h5));
        transact(write_frame(16'h01C4, 32'h1));
        transact(read_frame(16'h0184));
        transact(read_frame(16'h0004));
        for (int c = 0; c < 4; c++)
            check(CHECK_RATE_CONTROL, requests_seen[c] == model_requests[c]
                  && (model_requests[c] == 0 || request_t_seen[c] == model_request_t[c]),
                  $sformatf("channel %0d: %0d requests, expected %0d", c, requests_seen[c], model_requests[c]));
        check(CHECK_RATE_CONTROL, model_requests[2] == 1 && model_requests[3] == 1, "requests not exercised");

        // alarms: set, enable, pin, clear
        reply_mark = failures[CHECK_REPLY_BITS];
        fire_lane_loss();
        @(posedge core_clock_free) client_clock_loss <= 1'b1;
        @(posedge core_clock_free) client_clock_loss <= 1'b0;
        @(posedge line_clock_free) interleaver_underflow <= 1'b1;
        @(posedge line_clock_free) interleaver_underflow <= 1'b0;
        @(posedge core_clock_free) rate_refusal <= 4'b0100;
        @(posedge core_clock_free) rate_refusal <= 4'b0000;
        @(posedge client_clock_free) cell_error <= 1'b1;
        @(posedge client_clock_free) cell_error <= 1'b0;
        settle(500.0);
        model_alarms |= 12'b0000_0011_0111;
        transact(write_frame(16'h0018, 32'h0));
        transact(read_frame(16'h0014));
        check(CHECK_ALARM_PIN, alarm_n == 1'b1, "alarm pin low with no alarm enabled");
        transact(write_frame(16'h0018, 32'h10));
        transact(read_frame(16'h0004));
        check(CHECK_ALARM_PIN, alarm_n == 1'b0, "alarm pin high with an enabled alarm set");
        transact(write_frame(16'h0014, 32'h10));
        transact(read_frame(16'h0014));
        check(CHECK_ALARM_PIN, alarm_n == 1'b1, "alarm pin low after the clear");
        @(posedge client_clock_free) fifo_overflow <= 1'b1;
        @(posedge client_clock_free) fifo_overflow <= 1'b0;
        settle(500.0);
        model_alarms[3] = 1'b1;
        transact(write_frame(16'h0018, 32'h08));
        transact(read_frame(16'h0014));
        check(CHECK_ALARM_PIN, alarm_n == 1'b0, "alarm pin for the FIFO overflow");
        transact(write_frame(16'h0014, 32'hFFF, 4'h3));
        transact(read_frame(16'h0014));
        check(CHECK_ALARM_PIN, alarm_n == 1'b1 && failures[CHECK_REPLY_BITS] == reply_mark, "alarm register");

        // client clock gaps: CLIENT_CLOCK_GAP, its pin enable and CLIENT_GAPS
        reply_mark = failures[CHECK_REPLY_BITS];
        transact(read_frame(16'h0020));
        client_gap();
        settle(500.0);
        transact(read_frame(16'h0014));
        transact(write_frame(16'h0018, 32'h400));
        transact(read_frame(16'h0020));
        check(CHECK_ALARM_PIN, alarm_n == 1'b0, "alarm pin for CLIENT_CLOCK_GAP");
        transact(write_frame(16'h0014, 32'h400, 4'h1));
        transact(write_frame(16'h0014, 32'h400, 4'h2));
        model_alarms[10] = 1'b0;
        transact(read_frame(16'h0014));
        check(CHECK_ALARM_PIN, alarm_n == 1'b1, "alarm pin after CLIENT_CLOCK_GAP cleared");
        transact(write_frame(16'h0020, 32'h0));
        transact(write_frame(16'h0018, 32'h0));
        transact(read_frame(16'h0004));
        check(CHECK_CLIENT_GAPS, failures[CHECK_REPLY_BITS] == reply_mark && model_client_gaps == 16'd1,
              "CLIENT_GAPS and CLIENT_CLOCK_GAP after one gap");
        client_gap_reads();
        transact(write_frame(16'h0014, 32'hFFF, 4'h3));
        model_alarms = '0;
        transact(read_frame(16'h0004));

        // W1C against a hardware set, swept across the clear cycle
        for (int k = 0; k < 70; k++)
            w1c_trial(-150.0 + 3.0 * k);
        check(CHECK_W1C_SET, collisions > 0, "no trial put the set in the cycle of the clear");
        $display("w1c trials: %0d with the set in the clear cycle", collisions);
        transact(read_frame(16'h0004));

        // domains in reset through CONTROL: FE at once, nothing changes
        reply_mark = failures[CHECK_REPLY_BITS];
        line_running = 1'b1;
        transact(write_frame(16'h0100, 32'h3));
        transact(write_frame(16'h000C, 32'h7));
        settle(500.0);
        model_core_in_reset = 1'b1;
        model_client_in_reset = 1'b1;
        model_line_in_reset = 1'b1;
        begin
            int requests_before;
            requests_before = requests_seen[0] + requests_seen[1] + requests_seen[2] + requests_seen[3];
            // short gaps: the refusal must come from the in-reset flag, not the time-out
            transact(read_frame(16'h0010), 64, 300.0);
            transact(write_frame(16'h0100, 32'h4), 64, 300.0);
            transact(write_frame(16'h0104, 32'h1), 64, 300.0);
            transact(read_frame(16'h0108), 64, 300.0);
            transact(read_frame(16'h0200), 64, 300.0);
            transact(read_frame(16'h0244), 64, 300.0);
            transact(read_frame(16'h0300), 64, 300.0);
            transact(read_frame(16'h0010), 64, 300.0);
            check(CHECK_RESET_FE, failures[CHECK_REPLY_BITS] == reply_mark, "replies while the domains are in reset");
            check(CHECK_T_NEXT_KEPT, t_next[0] == 3'd3, $sformatf("T_NEXT %0d after a core reset", t_next[0]));
            check(CHECK_RESET_FE, t_next[0] == 3'd3 && requests_in_reset == 0
                  && requests_seen[0] + requests_seen[1] + requests_seen[2] + requests_seen[3] == requests_before,
                  "an access changed a domain in reset");
        end
        transact(write_frame(16'h000C, 32'h0));
        check(CHECK_FIELDS, last_reply[1 + 16] == 1'b0 && last_reply[1 + 6] == 1'b1,
              $sformatf("STATUS %h with the line held and its own flag still 1", last_reply[32:1]));
        reply_mark = failures[CHECK_REPLY_BITS];
        settle(500.0);
        model_core_in_reset = 1'b0;
        model_client_in_reset = 1'b0;
        model_line_in_reset = 1'b0;
        transact(read_frame(16'h0100));
        transact(read_frame(16'h0010));
        transact(read_frame(16'h0004));
        check(CHECK_FIELDS, last_reply[1 + 16] == 1'b1 && last_reply[1 + 6] == 1'b0,
              $sformatf("STATUS %h after the line left reset", last_reply[32:1]));
        check(CHECK_RESET_FE, failures[CHECK_REPLY_BITS] == reply_mark, "registers after the domain resets");

        // each reset alone, released around the access
        for (int k = 0; k < 40; k++)
            reset_release_trial(0, -120.0 + 5.0 * k);
        for (int k = 0; k < 24; k++)
            reset_release_trial(1, -100.0 + 7.0 * k);
        for (int k = 0; k < 24; k++)
            reset_release_trial(2, -100.0 + 7.0 * k);
        for (int d = 0; d < 3; d++) begin
            $display("release trials, domain %0d: %0d FE, %0d completed, %0d in the first cycle", d,
                     fe_trials[d], good_trials[d], first_cycle_hits[d]);
            check(CHECK_AFTER_RESET, fe_trials[d] > 0 && good_trials[d] > 0 && first_cycle_hits[d] > 0,
                  $sformatf("domain %0d: the sweep missed the release", d));
        end
        transact(read_frame(16'h0004));

        // a stopped line clock without reset: time-out
        reply_mark = failures[CHECK_REPLY_BITS];
        @(negedge line_clock_free);
        line_run = 1'b0;
        model_line_stopped = 1'b1;
        transact(read_frame(16'h0300));
        transact(read_frame(16'h0004));
        check(CHECK_TIMEOUT, last_reply[53] == 1'b1, "no FE from a stopped domain");
        // a reply that is not ready yet reads as zero
        transact(read_frame(16'h0300), 64, 300.0);
        expected_reply = '0;
        transact(read_frame(16'h0004));
        check(CHECK_TIMEOUT, last_reply == 64'h0, "reply read before the time-out ended");
        // a short frame that ends while an access waits is discarded
        transact(read_frame(16'h0300), 64, 300.0);
        spi_frame(write_frame(16'h0008, 32'h0BAD_0008), 8, reply, SLOW_GAP);
        spi_frame(read_frame(16'h0008), 64, reply, SLOW_GAP);
        check(CHECK_FRAME_LENGTH, reply == 64'h0, $sformatf("reply after a frame that ended in an access %h", reply));
        expected_known = 1'b0;
        @(negedge line_clock_free);
        line_run = 1'b1;
        model_line_stopped = 1'b0;
        settle(500.0);
        transact(read_frame(16'h0300));
        transact(read_frame(16'h0004));
        check(CHECK_TIMEOUT, last_reply[53] == 1'b0 && failures[CHECK_REPLY_BITS] == reply_mark, "line page after the clock returns");

        // a stopped client clock with its reset asserted, as the loss detector does
        reply_mark = failures[CHECK_REPLY_BITS];
        @(negedge client_clock_free);
        client_run = 1'b0;
        client_hold = 1'b1;
        settle(300.0);
        model_client_in_reset = 1'b1;
        transact(read_frame(16'h0204), 64, 300.0);
        transact(read_frame(16'h0010), 64, 300.0);
        transact(read_frame(16'h0004));
        @(negedge client_clock_free);
        client_run = 1'b1;
        settle(200.0);
        client_hold = 1'b0;
        settle(500.0);
        model_client_in_reset = 1'b0;
        transact(read_frame(16'h0204));
        transact(read_frame(16'h0004));
        check(CHECK_RESET_FE, failures[CHECK_REPLY_BITS] == reply_mark, "client page with its clock stopped");

        // restart alarms and counters
        reply_mark = failures[CHECK_REPLY_BITS];
        restart_checks_start = 1'b1;
        wait (restart_checks_done);
        check(CHECK_RESTART, failures[CHECK_REPLY_BITS] == reply_mark, "replies during the restart checks");

        // Management reset in mid-frame: SCRATCH clears, and CONTROL,
        // ALARMS, ALARM_ENABLE, RESTARTS and CLIENT_GAPS stay, with the
        // core reset that CONTROL holds kept asserted throughout.
        reply_mark = failures[CHECK_REPLY_BITS];
        lock_loss(1'b0, 1'b1);
        client_gap();
        fire_lane_loss();
        model_alarms[1] = 1'b1;
        settle(500.0);
        transact(write_frame(16'h0140, 32'h3));
        transact(write_frame(16'h0018, 32'h202));
        transact(write_frame(16'h000C, 32'h2));
        transact(write_frame(16'h0008, 32'h600D_F00D));
        settle(500.0);
        model_core_in_reset = 1'b1;
        core_reset_dropped = 1'b0;
        watch_core_reset = 1'b1;
        fork
            spi_frame(write_frame(16'h0008, 32'hBAD0_BAD0), 64, reply);
            begin
                #(3000.0);
                management_hold = 1'b1;
                #(200.0);
                management_hold = 1'b0;
            end
        join
        management_reset_model();
        model_t_next[1] = 3'd3;
        settle(500.0);
        check(CHECK_KEPT, alarm_n == 1'b0, "alarm pin after a management reset with LINE_RESTART enabled");
        transact(read_frame(16'h0008));
        transact(read_frame(16'h000C));
        transact(read_frame(16'h0014));
        transact(read_frame(16'h0018));
        transact(read_frame(16'h001C));
        transact(read_frame(16'h0020));
        transact(read_frame(16'h0140));
        transact(read_frame(16'h0010));
        watch_core_reset = 1'b0;
        check(CHECK_KEPT, !core_reset_dropped && core_reset, "the core reset held by CONTROL fell in a management reset");
        transact(write_frame(16'h000C, 32'h0));
        settle(500.0);
        model_core_in_reset = 1'b0;
        transact(read_frame(16'h0140));
        transact(read_frame(16'h0004));
        check(CHECK_KEPT, failures[CHECK_REPLY_BITS] == reply_mark, "registers after a management reset");

        // Events during a management reset wait and are set when it ends:
        // line and core loss, a gap, a lane loss and a management PLL loss.
        reply_mark = failures[CHECK_REPLY_BITS];
        transact(write_frame(16'h0014, 32'hFFF, 4'h3));
        model_alarms = '0;
        transact(read_frame(16'h0004));
        management_hold = 1'b1;
        settle(200.0);
        lock_loss(1'b1, 1'b0, 300.0, 200.0);
        client_gap();
        fire_lane_loss();
        model_alarms[1] = 1'b1;
        settle(2000.0);
        management_hold = 1'b0;
        settle(500.0);
        management_reset_model();
        transact(read_frame(16'h0014));
        transact(read_frame(16'h001C));
        transact(read_frame(16'h0020));
        transact(read_frame(16'h0004));
        check(CHECK_EVENT_IN_RESET, failures[CHECK_REPLY_BITS] == reply_mark,
              "events during a management reset, read after it");
        for (int k = 0; k < 4; k++) begin
            realtime length;
            length = k == 0 ? 4.0 : (k == 1 ? 15.0 : (k == 2 ? 300.0 : 5000.0));
            reply_mark = failures[CHECK_REPLY_BITS];
            transact(write_frame(16'h0014, 32'hFFF, 4'h3));
            model_alarms = '0;
            transact(read_frame(16'h0004));
            @(posedge oscillator_clock);
            #(7.0 + 9.0 * k);
            management_pll = 1'b0;
            #(length);
            management_pll = 1'b1;
            settle(1000.0);
            model_alarms[11] = 1'b1;
            management_reset_model();
            transact(read_frame(16'h0014));
            transact(read_frame(16'h000C));
            transact(read_frame(16'h0004));
            check(CHECK_EVENT_IN_RESET, failures[CHECK_REPLY_BITS] == reply_mark,
                  $sformatf("MANAGEMENT_PLL_UNLOCK after a %0.0f ns loss", length));
        end
        transact(write_frame(16'h0014, 32'hFFF, 4'h3));
        model_alarms = '0;
        transact(read_frame(16'h0004));

        // domain reset over an access, swept across the answer
        over_access_fe = 0;
        over_access_good = 0;
        over_access_near = 0;
        for (int k = 0; k < 120; k++)
            reset_over_access_trial(0, -40.0 + 3.1 * k);
        for (int k = 0; k < 60; k++)
            reset_over_access_trial(2, -40.0 + 5.3 * k);
        $display("reset over an access: %0d FE, %0d completed, %0d with the reset near the answer",
                 over_access_fe, over_access_good, over_access_near);
        check(CHECK_RESET_OVER_ACCESS, over_access_fe > 20 && over_access_good > 20 && over_access_near > 5,
              "the sweep missed the answer");
        transact(read_frame(16'h0004));

        // management reset while an access is passed on
        held_taken = 0;
        held_dropped = 0;
        for (int k = 0; k < 40; k++)
            held_request_trial(1'b1, -30.0 + 4.0 * k);
        for (int k = 0; k < 40; k++)
            held_request_trial(1'b0, -30.0 + 4.0 * k);
        $display("management reset during an access: %0d taken, %0d dropped", held_taken, held_dropped);
        check(CHECK_HELD_REQUEST, held_taken > 0 && held_dropped > 0, "the sweep missed the request");
        expected_known = 1'b0;
        transact(read_frame(16'h0004));

        // T_NEXT through a core reset, then a device reset clears every global register
        reply_mark = failures[CHECK_REPLY_BITS];
        transact(write_frame(16'h0180, 32'h4));
        transact(write_frame(16'h0140, 32'h3));
        core_hold = 1'b1;
        settle(300.0);
        core_hold = 1'b0;
        settle(500.0);
        model_t_next[1] = 3'd3;
        model_t_next[2] = 3'd4;
        transact(read_frame(16'h0180));
        transact(read_frame(16'h0140));
        transact(read_frame(16'h0004));
        check(CHECK_T_NEXT_KEPT, t_next[1] == 3'd3 && t_next[2] == 3'd4,
              $sformatf("T_NEXT %0d %0d after a core restart", t_next[1], t_next[2]));
        lock_loss(1'b1, 1'b0);
        client_gap();
        transact(write_frame(16'h0018, 32'hFFF));
        transact(write_frame(16'h000C, 32'h1));
        transact(write_frame(16'h0008, 32'h1));
        settle(300.0);
        // the PLLs drop with reset_n, as at power-up, and set no alarm
        device_hold = 1'b1;
        line_pll = 1'b0;
        core_pll = 1'b0;
        management_pll = 1'b0;
        settle(300.0);
        line_pll = 1'b1;
        core_pll = 1'b1;
        management_pll = 1'b1;
        settle(200.0);
        device_hold = 1'b0;
        settle(1500.0);
        reset_model();
        model_t_next = {4{3'd2}};
        transact(read_frame(16'h0140));
        transact(read_frame(16'h0008));
        transact(read_frame(16'h000C));
        transact(read_frame(16'h0014));
        transact(read_frame(16'h0018));
        transact(read_frame(16'h001C));
        transact(read_frame(16'h0020));
        transact(read_frame(16'h0004));
        check(CHECK_T_NEXT_KEPT, t_next == {4{3'd2}}, "T_NEXT after a device reset");
        check(CHECK_KEPT, failures[CHECK_REPLY_BITS] == reply_mark && alarm_n && !client_reset_request,
              "global registers after a device reset");

        total_failures = 0;
        for (int i = 0; i < CHECK_COUNT; i++) begin
            $display("%-24s %7d passed %5d failed", check_name[i], passes[i], failures[i]);
            total_failures += failures[i];
            if (passes[i] == 0) begin
                $display("FAIL %s never ran", check_name[i]);
                total_failures++;
            end
        end
        $display("frames %0d; MISO at the host changes %0.1f to %0.1f ns after SCLK rises, setup at least %0.1f ns",
                 frames, change_minimum, change_maximum, setup_minimum);
        if (total_failures == 0)
            $display("PASS management_testbench");
        else
            $fatal(1, "FAIL management_testbench: %0d failures", total_failures);
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "FAIL management_testbench: time-out");
    end

endmodule
