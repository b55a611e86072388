// ============================================================================
// client_test_registers_tb.sv
// Checker register pages against a count model
// ============================================================================

module client_test_registers_tb;

    logic clock = 1'b0;
    always #5 clock = ~clock;

    logic             reset;
    logic             access_valid;
    logic             access_write;
    logic [8:0]       access_address;
    logic [31:0]      access_write_data;
    logic [3:0]       access_byte_enable;
    logic [31:0]      access_read_data;
    logic             access_error;
    logic [15:0][1:0] lane_pattern;
    logic [15:0]      lane_invert;
    logic [15:0]      lane_enable;
    logic [15:0]      lane_restart;
    logic [15:0]      lane_active;
    logic [15:0]      lane_locked;
    logic [15:0]      lane_lock_lost;
    logic [15:0][2:0] lane_errors;
    logic [3:0][1:0]  payload_pattern;
    logic [3:0]       payload_invert;
    logic [3:0]       payload_enable;
    logic [3:0]       payload_restart;
    logic [3:0]       payload_locked;
    logic [3:0]       payload_lock_lost;
    logic [3:0][4:0]  payload_errors;

    client_test_registers dut (.*);

    // ------------------------------------------------------------------------
    // Count model
    // ------------------------------------------------------------------------

    // A CLEAR drops the count and keeps the errors presented in its cycle.
    longint expected [20];
    int     failures;
    bit     random_errors;
    bit     clearing [20];

    always @(posedge clock) begin
        for (int b = 0; b < 20; b++) begin
            if (clearing[b])
                expected[b] = 0;
            expected[b] += b < 16 ? int'(lane_errors[b]) : int'(payload_errors[b-16]);
            if (expected[b] > 64'hFFFF_FFFF)
                expected[b] = 64'hFFFF_FFFF;
        end
        if (random_errors) begin
            for (int b = 0; b < 16; b++)
                lane_errors[b] <= $urandom_range(9) < 3 ? 3'($urandom_range(4)) : 3'd0;
            for (int c = 0; c < 4; c++)
                payload_errors[c] <= $urandom_range(9) < 5 ? 5'($urandom_range(16)) : 5'd0;
        end else begin
            lane_errors    <= '0;
            payload_errors <= '0;
        end
    end

    function automatic logic [8:0] block_address(input int b, input int offset);
        return b < 16 ? {1'b0, 4'(b), 4'(offset)} : {1'b1, 4'(b - 16), 4'(offset)};
    endfunction

    // ------------------------------------------------------------------------
    // Access
    // ------------------------------------------------------------------------

    // One access in one cycle, driven from the falling edge, so that the
    // strobe meets exactly one rising edge. CLEAR takes effect in the model
    // at that edge too.
    task automatic access(input logic write, input logic [8:0] address, input logic [31:0] value,
                          input logic [3:0] enables, output logic [31:0] read_value, output logic error);
        @(negedge clock);
        access_valid       = 1'b1;
        access_write       = write;
        access_address     = address;
        access_write_data  = value;
        access_byte_enable = enables;
        #1;
        for (int b = 0; b < 20; b++)
            clearing[b] = write && enables[1] && value[8] && address == block_address(b, 0);
        @(posedge clock);
        #1;
        for (int b = 0; b < 20; b++)
            clearing[b] = 1'b0;
        access_valid = 1'b0;

        // decode and read stages behind the command stage, with the address
        // held, sampled ahead of the edge that ends the read stage's cycle
        repeat (3) @(posedge clock);
        read_value   <= access_read_data;
        error        <= access_error;
        #1;
        access_write = 1'b0;
    endtask

    task automatic write_register(input logic [8:0] address, input logic [31:0] value, input logic [3:0] enables);
        logic [31:0] ignored;
        logic        error;
        access(1'b1, address, value, enables, ignored, error);
        if (error) begin
            $display("ERROR: write to 0x%03h refused", address);
            failures++;
        end
    endtask

    task automatic expect_read(input string what, input logic [8:0] address, input logic [31:0] expected_value);
        logic [31:0] value;
        logic        error;
        access(1'b0, address, '0, '0, value, error);
        if (error || value !== expected_value) begin
            $display("ERROR: %s: 0x%03h reads 0x%08h error %0d, expected 0x%08h", what, address, value, error,
                     expected_value);
            failures++;
        end
    endtask

    task automatic expect_error(input string what, input logic write, input logic [8:0] address);
        logic [31:0] value;
        logic        error;
        access(write, address, 32'hFFFF_FFFF, 4'hF, value, error);
        if (!error || value !== '0) begin
            $display("ERROR: %s: 0x%03h gives error %0d, data 0x%08h", what, address, error, value);
            failures++;
        end
    endtask

    task automatic check_counts(input string what);
        // a visit every 20 cycles, then the RAM write
        random_errors = 1'b0;
        repeat (25) @(posedge clock);
        for (int b = 0; b < 20; b++)
            expect_read($sformatf("%s, block %0d", what, b), block_address(b, 8), 32'(expected[b]));
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    int restarts [20];

    always @(posedge clock)
        for (int b = 0; b < 20; b++)
            if (b < 16 ? lane_restart[b] : payload_restart[b-16])
                restarts[b]++;

    initial begin
        failures          = 0;
        random_errors     = 1'b0;
        reset             = 1'b1;
        access_valid      = 1'b0;
        access_write      = 1'b0;
        access_address    = '0;
        access_write_data = '0;
        access_byte_enable = '0;
        lane_active       = '0;
        lane_locked       = '0;
        lane_lock_lost    = '0;
        payload_locked    = '0;
        payload_lock_lost = '0;
        lane_errors       = '0;
        payload_errors    = '0;
        for (int b = 0; b < 20; b++) begin
            expected[b] = 0;
            clearing[b] = 1'b0;
            restarts[b] = 0;
        end
        repeat (4) @(posedge clock);
        reset <= 1'b0;
        @(posedge clock);

        // map and access types
        expect_read("CONTROL after reset", block_address(7, 0), 32'h0);
        expect_error("offset 0x0C", 1'b0, block_address(3, 12));
        expect_error("misaligned", 1'b0, block_address(3, 1));
        expect_error("payload block 4", 1'b0, {1'b1, 8'h40});
        expect_error("payload page end", 1'b0, {1'b1, 8'hF0});
        expect_error("ERRORS write", 1'b1, block_address(2, 8));

        // CONTROL fields, byte enables and the restart on a new pattern
        write_register(block_address(5, 0), 32'hFFFF_FEFF, 4'b1110);
        expect_read("CONTROL without byte 0", block_address(5, 0), 32'h0);
        write_register(block_address(5, 0), 32'hFFFF_FEFF, 4'b0001);
        expect_read("CONTROL fields", block_address(5, 0), 32'h0000_0017);
        write_register(block_address(5, 0), 32'h0000_0017, 4'b0001);
        write_register(block_address(18, 0), 32'h0000_0012, 4'b0001);
        expect_read("payload CONTROL", block_address(18, 0), 32'h0000_0012);
        if (restarts[5] != 1 || restarts[18] != 1 || lane_enable != 16'h0020 || payload_enable != 4'b0100
            || lane_pattern[5] != 2'd3 || !lane_invert[5] || payload_pattern[2] != 2'd2) begin
            $display("ERROR: restarts %0d %0d, enables %04h %01h", restarts[5], restarts[18], lane_enable,
                     payload_enable);
            failures++;
        end

        // STATUS and the W1C LOCK_LOST, with a set in the cycle of the clear
        @(negedge clock);
        lane_active[5]    = 1'b1;
        lane_locked[5]    = 1'b1;
        lane_lock_lost[5] = 1'b1;
        @(negedge clock);
        lane_lock_lost[5] = 1'b0;
        expect_read("STATUS with a loss", block_address(5, 4), 32'h7);
        fork
            write_register(block_address(5, 4), 32'h4, 4'b0001);
            begin
                @(negedge clock);
                lane_lock_lost[5] = 1'b1;
                @(negedge clock);
                lane_lock_lost[5] = 1'b0;
            end
        join
        expect_read("STATUS after a clear that met a loss", block_address(5, 4), 32'h7);
        write_register(block_address(5, 4), 32'h4, 4'b0010);
        expect_read("STATUS after a clear without byte 0", block_address(5, 4), 32'h7);
        write_register(block_address(5, 4), 32'h4, 4'b0001);
        expect_read("STATUS after W1C", block_address(5, 4), 32'h3);
        expect_read("payload STATUS follows ENABLE", block_address(18, 4), 32'h1);

        // counts, with CLEARs landing among random errors
        random_errors = 1'b1;
        repeat (3000) @(posedge clock);
        check_counts("random errors");
        for (int round = 0; round < 200; round++) begin
            int b;
            b = $urandom_range(19);
            random_errors = 1'b1;
            repeat ($urandom_range(60)) @(posedge clock);
            write_register(block_address(b, 0), 32'h0000_0100, 4'b0010);
            repeat ($urandom_range(3)) @(posedge clock);
            random_errors = 1'b0;
            repeat (25) @(posedge clock);
            expect_read($sformatf("CLEAR among errors, block %0d", b), block_address(b, 8), 32'(expected[b]));
        end
        check_counts("CLEARs among errors");

        // saturation at 2^32 - 1
        random_errors = 1'b0;
        repeat (25) @(posedge clock);
        // written on every cycle of a full round, so no visit in flight
        // puts the old count back
        repeat (25) begin
            @(negedge clock);
            dut.errors_memory[9] = 32'hFFFF_FFF0;
        end
        expected[9] = 64'hFFFF_FFF0;
        @(posedge clock);
        random_errors = 1'b1;
        repeat (500) @(posedge clock);
        check_counts("saturation");
        expect_read("saturated count", block_address(9, 8), 32'hFFFF_FFFF);

        // device reset
        reset <= 1'b1;
        repeat (2) @(posedge clock);
        reset <= 1'b0;
        for (int b = 0; b < 20; b++)
            expected[b] = 0;
        check_counts("after the device reset");
        expect_read("CONTROL after the device reset", block_address(5, 0), 32'h0);

        if (failures != 0)
            $fatal(1, "FAIL client_test_registers: %0d errors", failures);
        $display("PASS client_test_registers");
        $finish;
    end

endmodule
