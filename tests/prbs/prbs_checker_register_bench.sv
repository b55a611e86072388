// ============================================================================
// prbs_checker_register_bench.sv
// Register checks of the client checker pages
// ============================================================================

`timescale 1ns / 1ps

module prbs_checker_register_bench #(
    parameter int SEED = 1
) (
    input  logic clock,
    input  logic start,
    output logic done,
    output int   failure_count
);

    localparam int          BLOCKS   = 20;
    localparam int          SETTLE   = 2 * BLOCKS + 8;
    localparam logic [31:0] SATURATE = 32'hFFFF_FFFF;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic              reset              = 1'b1;
    logic              access_valid       = 1'b0;
    logic              access_write       = 1'b0;
    logic [8:0]        access_address     = '0;
    logic [31:0]       access_write_data  = '0;
    logic [3:0]        access_byte_enable = '0;
    logic [31:0]       access_read_data;
    logic              access_error;
    logic [15:0][1:0]  lane_pattern;
    logic [15:0]       lane_invert;
    logic [15:0]       lane_enable;
    logic [15:0]       lane_restart;
    logic [15:0]       lane_active        = '0;
    logic [15:0]       lane_locked        = '0;
    logic [15:0]       lane_lock_lost     = '0;
    logic [15:0][2:0]  lane_errors        = '0;
    logic [3:0][1:0]   payload_pattern;
    logic [3:0]        payload_invert;
    logic [3:0]        payload_enable;
    logic [3:0]        payload_restart;
    logic [3:0]        payload_locked     = '0;
    logic [3:0]        payload_lock_lost  = '0;
    logic [3:0][4:0]   payload_errors     = '0;

    client_test_registers registers (.*);

    // blocks 0 to 15 are lane checkers, 16 to 19 payload checkers
    logic [BLOCKS-1:0][1:0] pattern;
    logic [BLOCKS-1:0]      invert;
    logic [BLOCKS-1:0]      enable;
    logic [BLOCKS-1:0]      restart;
    logic [BLOCKS-1:0]      active;
    logic [BLOCKS-1:0]      locked;
    logic [BLOCKS-1:0]      lock_lost;
    int                     errors [BLOCKS];
    int                     random_errors [BLOCKS];
    int                     forced_errors [BLOCKS];

    assign pattern = {payload_pattern, lane_pattern};
    assign invert  = {payload_invert, lane_invert};
    assign enable  = {payload_enable, lane_enable};
    assign restart = {payload_restart, lane_restart};

    always_comb begin
        lane_active       = active[15:0];
        lane_locked       = locked[15:0];
        payload_locked    = locked[19:16];
        lane_lock_lost    = lock_lost[15:0];
        payload_lock_lost = lock_lost[19:16];
        for (int b = 0; b < BLOCKS; b++)
            errors[b] = random_errors[b] + forced_errors[b];
        for (int b = 0; b < 16; b++)
            lane_errors[b] = 3'(errors[b]);
        for (int c = 0; c < 4; c++)
            payload_errors[c] = 5'(errors[16 + c]);
    end

    function automatic logic [8:0] block_address(input int block, input int offset);
        return block < 16 ? 9'(16 * block + offset) : 9'(256 + 16 * (block - 16) + offset);
    endfunction

    function automatic int most_errors(input int block);
        return block < 16 ? 4 : 16;
    endfunction

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    typedef enum int {
        CHECK_RESET_VALUE,
        CHECK_CONTROL,
        CHECK_STROBE,
        CHECK_STATUS,
        CHECK_LOCK_LOST,
        CHECK_ERRORS,
        CHECK_CLEAR,
        CHECK_CLEAR_COLLISION,
        CHECK_SATURATION,
        CHECK_UNMAPPED,
        CHECK_DEVICE_RESET,
        CHECK_COUNT
    } check_t;

    string check_name [CHECK_COUNT] = '{"reset values", "control and byte enables", "restart pulse",
        "status", "lock_lost w1c", "errors count", "clear", "clear with error", "errors saturate", "unmapped offsets",
        "device reset"};

    function automatic string padded(input string text, input int width);
        string result = text;
        while (result.len() < width)
            result = {result, " "};
        return result;
    endfunction

    int passes   [CHECK_COUNT];
    int failures [CHECK_COUNT];

    task automatic check(input check_t which, input bit condition, input string message);
        if (condition) begin
            passes[which]++;
        end else begin
            failures[which]++;
            if (failures[which] <= 5)
                $display("FAIL client page %s at %0t: %s", check_name[which], $realtime, message);
        end
    endtask

    int unsigned random_state = 32'hBB67AE85 ^ (SEED * 32'h9E3779B9);

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Error traffic and the expected counts
    // ------------------------------------------------------------------------

    // Counts follow the CLEAR rule: a clear in the cycle of an error leaves that cycle's errors.
    bit          traffic = 1'b0;
    int          traffic_percent = 30;
    bit          silent [BLOCKS];
    logic [31:0] expected_errors [BLOCKS];
    int          restart_pulses [BLOCKS];

    function automatic bit clear_at_edge(input int block);
        return access_valid && access_write && access_address == block_address(block, 0) &&
               access_byte_enable[1] && access_write_data[8];
    endfunction

    // The registers take the reset through a copy register of their own, so
    // the errors of the first cycle after it are dropped too.
    logic reset_copy = 1'b1;

    always @(posedge clock)
        reset_copy <= reset;

    always @(posedge clock) begin
        for (int b = 0; b < BLOCKS; b++) begin
            if (reset || reset_copy)
                expected_errors[b] = '0;
            else if (clear_at_edge(b))
                expected_errors[b] = 32'(errors[b]);
            else if (64'(expected_errors[b]) + 64'(errors[b]) > 64'(SATURATE))
                expected_errors[b] = SATURATE;
            else
                expected_errors[b] += 32'(errors[b]);
            restart_pulses[b] += restart[b];
        end
        #1;
        for (int b = 0; b < BLOCKS; b++)
            random_errors[b] = traffic && !silent[b] && (random_next() % 100) < traffic_percent ?
                               int'(random_next() % (most_errors(b) + 1)) : 0;
    end

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    task automatic next_edge();
        @(posedge clock);
        #1;
    endtask

    task automatic access(input bit write, input logic [8:0] address, input logic [31:0] data,
                          input logic [3:0] byte_enable, output logic [31:0] read_data, output logic error);
        access_write       = write;
        access_address     = address;
        access_write_data  = data;
        access_byte_enable = byte_enable;

        // the command, decode and read stages see the address ahead of the strobe
        repeat (3) next_edge();
        access_valid       = 1'b1;
        @(negedge clock);
        read_data = access_read_data;
        error     = access_error;
        next_edge();
        access_valid      = 1'b0;
        access_write      = 1'b0;
        access_write_data = random_next();
    endtask

    task automatic write_register(input logic [8:0] address, input logic [31:0] data, input logic [3:0] byte_enable,
                                  output logic error);
        logic [31:0] ignored;
        access(1'b1, address, data, byte_enable, ignored, error);
    endtask

    task automatic read_register(input logic [8:0] address, output logic [31:0] data, output logic error);
        access(1'b0, address, 32'h0, 4'hF, data, error);
    endtask

    // ------------------------------------------------------------------------
    // Expected control state
    // ------------------------------------------------------------------------

    logic [31:0] control_model [BLOCKS];

    task automatic expect_controls(input check_t which, input string when);
        logic [31:0] data;
        logic        error;
        for (int b = 0; b < BLOCKS; b++) begin
            read_register(block_address(b, 0), data, error);
            check(which, !error && data === control_model[b],
                  $sformatf("%s: CONTROL %0d reads %h error %0d, expected %h", when, b, data, error,
                            control_model[b]));
            check(which, pattern[b] === control_model[b][1:0] && invert[b] === control_model[b][2] &&
                  enable[b] === control_model[b][4],
                  $sformatf("%s: outputs of block %0d are pattern %0d invert %0d enable %0d, CONTROL %h", when, b,
                            pattern[b], invert[b], enable[b], control_model[b]));
        end
    endtask

    task automatic expect_errors(input check_t which, input string when);
        logic [31:0] data;
        logic        error;
        for (int b = 0; b < BLOCKS; b++) begin
            read_register(block_address(b, 8), data, error);
            check(which, !error && data === expected_errors[b],
                  $sformatf("%s: ERRORS %0d reads %h error %0d, expected %h", when, b, data, error,
                            expected_errors[b]));
        end
    endtask

    task automatic quiet();
        traffic = 1'b0;
        repeat (SETTLE) next_edge();
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic reset_values();
        logic [31:0] data;
        logic        error;
        for (int b = 0; b < BLOCKS; b++)
            control_model[b] = '0;
        expect_controls(CHECK_RESET_VALUE, "after device reset");
        expect_errors(CHECK_RESET_VALUE, "after device reset");
        for (int b = 0; b < BLOCKS; b++) begin
            read_register(block_address(b, 4), data, error);
            check(CHECK_RESET_VALUE, !error && data === 32'h0,
                  $sformatf("STATUS %0d reads %h error %0d with its inputs low", b, data, error));
        end
        check(CHECK_RESET_VALUE, restart === '0, $sformatf("restart %b after reset", restart));
    endtask

    task automatic control_checks();
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] updated;
        logic [3:0]  byte_enable;
        logic        error;
        int          block;
        int          earlier [BLOCKS];

        for (int i = 0; i < 400; i++) begin
            block       = int'(random_next() % BLOCKS);
            value       = random_next();
            byte_enable = 4'(random_next());
            if (random_next() % 3 == 0)
                value[2:0] = control_model[block][2:0];
            updated = control_model[block];
            if (byte_enable[0])
                updated[7:0] = value[7:0] & 8'h17;
            earlier = restart_pulses;
            write_register(block_address(block, 0), value, byte_enable, error);
            check(CHECK_CONTROL, !error, $sformatf("write of CONTROL %0d gave error", block));
            // the write lands three cycles after its strobe, and the restart a cycle later
            repeat (4) next_edge();
            for (int b = 0; b < BLOCKS; b++)
                check(CHECK_STROBE, restart_pulses[b] - earlier[b] ==
                      int'(b == block && updated[2:0] != control_model[block][2:0]),
                      $sformatf("block %0d: %0d restart pulses after CONTROL %0d went %h to %h", b,
                                restart_pulses[b] - earlier[b], block, control_model[block], updated));
            control_model[block] = updated;
            if (i % 20 == 0)
                expect_controls(CHECK_CONTROL, $sformatf("write %0d", i));
        end
        expect_controls(CHECK_CONTROL, "after random writes");

        // strobes read as 0
        write_register(block_address(17, 0), 32'h0000_0313, 4'h3, error);
        control_model[17] = 32'h13;
        next_edge();
        read_register(block_address(17, 0), data, error);
        check(CHECK_STROBE, data === 32'h13, $sformatf("CONTROL with strobes written reads %h", data));
        expect_controls(CHECK_CONTROL, "after strobes");
    endtask

    task automatic status_checks();
        logic [31:0] data;
        logic        error;
        for (int i = 0; i < 200; i++) begin
            int block = int'(random_next() % BLOCKS);
            active[15:0] = 16'(random_next());
            locked       = BLOCKS'(random_next());
            read_register(block_address(block, 4), data, error);
            check(CHECK_STATUS, !error && data === {29'b0, 1'b0, locked[block],
                                                    block < 16 ? active[block] : enable[block]},
                  $sformatf("STATUS %0d reads %h with ACTIVE input %0d, ENABLE %0d, LOCK %0d", block, data,
                            active[block], enable[block], locked[block]));
        end
        active = '0;
        locked = '0;
    endtask

    task automatic pulse_lock_lost(input int block);
        lock_lost[block] = 1'b1;
        next_edge();
        lock_lost[block] = 1'b0;
    endtask

    // The bench presents a read's address two cycles ahead of its strobe, so
    // it waits a cycle first: a loss reaches LOCK_LOST three cycles after its
    // input, and a W1C lands two cycles after its strobe.
    task automatic expect_lock_lost(input int block, input bit value, input string when);
        logic [31:0] data;
        logic        error;
        next_edge();
        read_register(block_address(block, 4), data, error);
        check(CHECK_LOCK_LOST, !error && data[2] === value,
              $sformatf("%s: STATUS %0d reads %h, LOCK_LOST expected %0d", when, block, data, value));
    endtask

    task automatic lock_lost_checks();
        logic error;
        for (int b = 0; b < BLOCKS; b++) begin
            expect_lock_lost(b, 1'b0, "before any loss");
            pulse_lock_lost(b);
            repeat (int'(random_next() % 4)) next_edge();
            expect_lock_lost(b, 1'b1, "after a loss");
            for (int other = 0; other < BLOCKS; other++)
                if (other != b)
                    expect_lock_lost(other, 1'b0, $sformatf("after a loss on block %0d", b));

            // a write of 0, or without byte enable 0, keeps the bit
            write_register(block_address(b, 4), 32'hFFFF_FFFB, 4'hF, error);
            check(CHECK_LOCK_LOST, !error, "STATUS write of 0 gave error");
            expect_lock_lost(b, 1'b1, "after writing 0");
            write_register(block_address(b, 4), 32'hFFFF_FFFF, 4'hE, error);
            expect_lock_lost(b, 1'b1, "after writing 1 without byte enable 0");

            // W1C clears it
            write_register(block_address(b, 4), 32'h0000_0004, 4'h1, error);
            check(CHECK_LOCK_LOST, !error, "STATUS W1C gave error");
            expect_lock_lost(b, 1'b0, "after W1C");

            // a loss in the cycle of the W1C wins
            pulse_lock_lost(b);
            lock_lost[b] = 1'b1;
            write_register(block_address(b, 4), 32'h0000_0004, 4'h1, error);
            lock_lost[b] = 1'b0;
            expect_lock_lost(b, 1'b1, "loss in the cycle of W1C");

            // W1C in the cycle after a loss clears it
            pulse_lock_lost(b);
            write_register(block_address(b, 4), 32'h0000_0004, 4'h1, error);
            expect_lock_lost(b, 1'b0, "W1C in the cycle after a loss");
        end
        expect_controls(CHECK_LOCK_LOST, "after STATUS writes");
    endtask

    // Counts with traffic on every block, then CLEARs in traffic
    task automatic error_checks();
        logic [31:0] data;
        logic        error;
        logic [31:0] low;
        logic [31:0] high;

        // no clear: every read lies between the count SETTLE cycles ago and now
        traffic = 1'b1;
        for (int i = 0; i < 300; i++) begin
            int block = int'(random_next() % BLOCKS);
            low = expected_errors[block];
            repeat (int'(random_next() % (2 * SETTLE)) + SETTLE) next_edge();
            read_register(block_address(block, 8), data, error);
            high = expected_errors[block];
            check(CHECK_ERRORS, !error && data >= low && data <= high,
                  $sformatf("ERRORS %0d reads %0d, expected %0d to %0d", block, data, low, high));
        end
        quiet();
        expect_errors(CHECK_ERRORS, "after traffic");

        // CLEAR without byte enable 1 does nothing, and CLEAR leaves CONTROL
        for (int b = 0; b < BLOCKS; b++)
            write_register(block_address(b, 0), control_model[b] | 32'h0000_0100, 4'hD, error);
        quiet();
        expect_errors(CHECK_CLEAR, "after CLEAR without byte enable 1");
        expect_controls(CHECK_CLEAR, "after CLEAR without byte enable 1");

        // CLEARs in traffic, each in a cycle without an error on its block
        traffic = 1'b1;
        for (int i = 0; i < 200; i++) begin
            int block = int'(random_next() % BLOCKS);
            silent[block] = 1'b1;
            repeat (2) next_edge();
            write_register(block_address(block, 0), control_model[block] | 32'h100, 4'h2, error);
            silent[block] = 1'b0;
            check(CHECK_CLEAR, !error, "CLEAR gave error");
            repeat (int'(random_next() % 30)) next_edge();
        end
        quiet();
        expect_errors(CHECK_CLEAR, "after traffic with CLEARs");

        // CLEARs in traffic at random, some in a cycle with errors
        traffic = 1'b1;
        for (int i = 0; i < 200; i++) begin
            int block = int'(random_next() % BLOCKS);
            write_register(block_address(block, 0), control_model[block] | 32'h100, 4'h2, error);
            repeat (int'(random_next() % 30)) next_edge();
        end
        quiet();
        expect_errors(CHECK_CLEAR_COLLISION, "after traffic with CLEARs colliding with errors");
        clear_all();
    endtask

    // CLEAR of every block without errors, to bring the counts back to 0
    task automatic clear_all();
        logic error;
        quiet();
        for (int b = 0; b < BLOCKS; b++)
            write_register(block_address(b, 0), control_model[b] | 32'h100, 4'h2, error);
        quiet();
    endtask

    // Errors in the cycles before, of and after a CLEAR: the last two count
    task automatic clear_collision_checks();
        logic error;
        for (int b = 0; b < BLOCKS; b++) begin
            int before_clear = 1 + int'(random_next() % most_errors(b));
            int with_clear   = 1 + int'(random_next() % most_errors(b));
            int after_clear  = int'(random_next() % (most_errors(b) + 1));
            traffic = 1'b1;
            repeat (25) next_edge();
            traffic = 1'b0;
            next_edge();
            forced_errors[b] = before_clear;
            next_edge();
            forced_errors[b] = with_clear;
            write_register(block_address(b, 0), control_model[b] | 32'h100, 4'h2, error);
            forced_errors[b] = after_clear;
            next_edge();
            forced_errors[b] = 0;
            quiet();
            check(CHECK_CLEAR_COLLISION, expected_errors[b] == 32'(with_clear + after_clear), "model out of step");
            expect_errors(CHECK_CLEAR_COLLISION,
                          $sformatf("block %0d with %0d, %0d and %0d errors in the cycles before, of and after CLEAR",
                                    b, before_clear, with_clear, after_clear));
            clear_all();

            // CLEAR alone
            write_register(block_address(b, 0), 32'h0000_0100, 4'h2, error);
            quiet();
            check(CHECK_CLEAR, expected_errors[b] == 0, "model out of step");
            expect_errors(CHECK_CLEAR, $sformatf("CLEAR of block %0d", b));
        end
        expect_controls(CHECK_CLEAR, "after CLEARs");
    endtask

    // The count is brought near its limit by writing the counter memory directly,
    // because 2^32 errors would take 2^28 cycles at the most a checker can give.
    task automatic saturation_checks();
        logic [31:0] data;
        logic        error;
        int          blocks [2] = '{5, 18};
        foreach (blocks[i]) begin
            int b = blocks[i];
            quiet();
            wait (registers.write_block == 5'(b));
            next_edge();
            registers.errors_memory[b] = SATURATE - 32'd40;
            expected_errors[b]         = SATURATE - 32'd40;
            repeat (SETTLE) next_edge();
            read_register(block_address(b, 8), data, error);
            check(CHECK_SATURATION, data == SATURATE - 32'd40,
                  $sformatf("ERRORS %0d reads %h after the count was set to %h", b, data, SATURATE - 32'd40));

            // 30 errors, 30 more pass the limit, and 30 more keep it there
            for (int step = 0; step < 3; step++) begin
                int each = b < 16 ? 3 : 15;
                repeat (30 / each) begin
                    forced_errors[b] = each;
                    next_edge();
                end
                forced_errors[b] = 0;
                quiet();
                read_register(block_address(b, 8), data, error);
                check(CHECK_SATURATION, !error && data == (step == 0 ? SATURATE - 32'd10 : SATURATE) &&
                      data == expected_errors[b],
                      $sformatf("ERRORS %0d reads %h after %0d more errors", b, data, 30 * (step + 1)));
            end
            write_register(block_address(b, 0), control_model[b] | 32'h100, 4'h2, error);
            quiet();
            read_register(block_address(b, 8), data, error);
            check(CHECK_SATURATION, data == 0, $sformatf("ERRORS %0d reads %h after CLEAR of a full count", b, data));
        end
    endtask

    task automatic unmapped_checks();
        logic [31:0] data;
        logic        error;
        for (int address = 0; address < 512; address++) begin
            int  block  = address < 256 ? address / 16 : 16 + (address - 256) / 16;
            int  offset = address % 16;
            bit  mapped = block < BLOCKS && (offset == 0 || offset == 4 || offset == 8);
            read_register(9'(address), data, error);
            check(CHECK_UNMAPPED, error == !mapped, $sformatf("read of %03h: error %0d", address, error));
            if (!mapped || offset == 8) begin
                write_register(9'(address), 32'hFFFF_FFFF, 4'hF, error);
                check(CHECK_UNMAPPED, error, $sformatf("write of %03h gave no error", address));
            end
        end
        expect_controls(CHECK_UNMAPPED, "after writes to unmapped offsets and ERRORS");
        expect_errors(CHECK_UNMAPPED, "after writes to unmapped offsets and ERRORS");
    endtask

    task automatic device_reset_checks();
        logic        error;
        logic [31:0] data;
        int          earlier [BLOCKS];

        for (int b = 0; b < BLOCKS; b++) begin
            write_register(block_address(b, 0), 32'h0000_0016, 4'h1, error);
            control_model[b] = 32'h16;
        end
        lock_lost = '1;
        next_edge();
        lock_lost = '0;
        traffic = 1'b1;
        repeat (60) next_edge();

        // reset in mid-traffic, with a write during it
        reset = 1'b1;
        next_edge();
        earlier = restart_pulses;
        write_register(block_address(3, 0), 32'h0000_0013, 4'hF, error);
        reset = 1'b0;
        traffic = 1'b0;
        for (int b = 0; b < BLOCKS; b++)
            control_model[b] = '0;
        repeat (SETTLE) next_edge();
        check(CHECK_DEVICE_RESET, restart_pulses[3] == earlier[3], "restart pulse from a write during reset");
        expect_controls(CHECK_DEVICE_RESET, "after device reset");
        expect_errors(CHECK_DEVICE_RESET, "after device reset");
        for (int b = 0; b < BLOCKS; b++)
            expect_lock_lost(b, 1'b0, "after device reset");

        // an access in the first cycle after reset completes
        reset = 1'b1;
        next_edge();
        reset = 1'b0;
        write_register(block_address(19, 0), 32'h0000_0011, 4'h1, error);
        control_model[19] = 32'h11;
        check(CHECK_DEVICE_RESET, !error, "write in the first cycle after reset gave error");
        expect_controls(CHECK_DEVICE_RESET, "write in the first cycle after reset");
        reset = 1'b1;
        next_edge();
        reset = 1'b0;
        read_register(block_address(19, 0), data, error);
        check(CHECK_DEVICE_RESET, !error && data == 0,
              $sformatf("read in the first cycle after reset: %h error %0d", data, error));
        control_model[19] = '0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        done          = 1'b0;
        failure_count = 0;
        active        = '0;
        locked        = '0;
        lock_lost     = '0;
        for (int b = 0; b < BLOCKS; b++) begin
            random_errors[b] = 0;
            forced_errors[b] = 0;
        end
        wait (start);
        repeat (3) next_edge();
        reset = 1'b0;
        repeat (SETTLE) next_edge();

        reset_values();
        control_checks();
        status_checks();
        lock_lost_checks();
        error_checks();
        clear_collision_checks();
        saturation_checks();
        unmapped_checks();
        device_reset_checks();

        for (int i = 0; i < CHECK_COUNT; i++) begin
            $display("client page  %s %6d passed %5d failed", padded(check_name[i], 24), passes[i], failures[i]);
            failure_count += failures[i];
            if (passes[i] + failures[i] == 0) begin
                $display("FAIL client page %s never ran", check_name[i]);
                failure_count++;
            end
        end
        done = 1'b1;
    end

endmodule
