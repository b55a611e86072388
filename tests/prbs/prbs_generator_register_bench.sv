// ============================================================================
// prbs_generator_register_bench.sv
// Register checks of the generator pages
// ============================================================================

`timescale 1ns / 1ps

module prbs_generator_register_bench #(
    parameter int BLOCKS = 4,
    parameter int SEED   = 1
) (
    input  logic clock,
    input  logic start,
    output logic done,
    output int   failure_count
);

    localparam string PAGE = BLOCKS == 4 ? "core" : "line";

    // cycles from an access to the outputs
    localparam int WRITE_LATENCY = BLOCKS == 4 ? 1 : 3;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic                   reset              = 1'b1;
    logic                   access_valid       = 1'b0;
    logic                   access_write       = 1'b0;
    logic [7:0]             access_address     = '0;
    logic [31:0]            access_write_data  = '0;
    logic [3:0]             access_byte_enable = '0;
    logic [31:0]            access_read_data;
    logic                   access_error;
    logic [BLOCKS-1:0][1:0] pattern;
    logic [BLOCKS-1:0]      invert;
    logic [BLOCKS-1:0]      enable;
    logic [BLOCKS-1:0]      inject;
    logic [BLOCKS-1:0]      active             = '0;

    if (BLOCKS == 4) begin : core
        core_test_registers registers (.*);
    end else begin : line
        line_test_registers registers (.*);
    end

    // ------------------------------------------------------------------------
    // Check bookkeeping
    // ------------------------------------------------------------------------

    typedef enum int {
        CHECK_RESET_VALUE,
        CHECK_CONTROL,
        CHECK_STROBE,
        CHECK_LATENCY,
        CHECK_STATUS,
        CHECK_UNMAPPED,
        CHECK_DEVICE_RESET,
        CHECK_COUNT
    } check_t;

    string check_name [CHECK_COUNT] = '{"reset values", "control and byte enables", "inject strobe",
        "write latency", "status", "unmapped offsets", "device reset"};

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
                $display("FAIL %s page %s at %0t: %s", PAGE, check_name[which], $realtime, message);
        end
    endtask

    int unsigned random_state = 32'h6A09E667 ^ (SEED * 32'h9E3779B9);

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Access and strobe monitor
    // ------------------------------------------------------------------------

    int inject_pulses [BLOCKS];

    always @(negedge clock)
        for (int b = 0; b < BLOCKS; b++)
            inject_pulses[b] += inject[b];

    task automatic next_edge();
        @(posedge clock);
        #1;
    endtask

    // read data and error are combinational and sampled before the edge that writes
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          input logic [3:0] byte_enable, output logic [31:0] read_data, output logic error);
        access_valid       = 1'b1;
        access_write       = write;
        access_address     = address;
        access_write_data  = data;
        access_byte_enable = byte_enable;
        @(negedge clock);
        read_data = access_read_data;
        error     = access_error;
        next_edge();
        access_valid = 1'b0;
        access_write = 1'b0;
        access_write_data = $urandom;
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] byte_enable,
                                  output logic error);
        logic [31:0] ignored;
        access(1'b1, address, data, byte_enable, ignored, error);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic error);
        access(1'b0, address, 32'h0, 4'hF, data, error);
    endtask

    // ------------------------------------------------------------------------
    // Expected state
    // ------------------------------------------------------------------------

    logic [31:0] control_model [BLOCKS];

    function automatic logic [31:0] control_update(input logic [31:0] old, input logic [31:0] data,
                                                   input logic [3:0] byte_enable);
        logic [31:0] value = old;
        if (byte_enable[0])
            value[7:0] = data[7:0] & 8'h17;
        return value;
    endfunction

    task automatic expect_controls(input check_t which, input string when);
        logic [31:0] data;
        logic        error;
        for (int b = 0; b < BLOCKS; b++) begin
            read_register(8'(16 * b), data, error);
            check(which, !error && data === control_model[b],
                  $sformatf("%s: CONTROL %0d reads %h error %0d, expected %h", when, b, data, error,
                            control_model[b]));
            check(which, pattern[b] === control_model[b][1:0] && invert[b] === control_model[b][2] &&
                  enable[b] === control_model[b][4],
                  $sformatf("%s: outputs of block %0d are pattern %0d invert %0d enable %0d, CONTROL %h", when, b,
                            pattern[b], invert[b], enable[b], control_model[b]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic reset_values();
        logic [31:0] data;
        logic        error;
        for (int b = 0; b < BLOCKS; b++)
            control_model[b] = '0;
        expect_controls(CHECK_RESET_VALUE, "after device reset");
        check(CHECK_RESET_VALUE, inject === '0, $sformatf("inject %b after reset", inject));
        for (int b = 0; b < BLOCKS; b++) begin
            read_register(8'(16 * b + 4), data, error);
            check(CHECK_RESET_VALUE, !error && data === 32'h0,
                  $sformatf("STATUS %0d reads %h error %0d with ACTIVE low", b, data, error));
        end
    endtask

    function automatic bit outputs_match(input int b, input logic [31:0] control);
        return pattern[b] === control[1:0] && invert[b] === control[2] && enable[b] === control[4];
    endfunction

    task automatic control_checks();
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] previous;
        logic [3:0]  byte_enable;
        logic        error;
        bit          injected;
        int          block;
        int          earlier [BLOCKS];

        for (int i = 0; i < 300; i++) begin
            block       = int'(random_next() % BLOCKS);
            value       = random_next();
            byte_enable = 4'(random_next());

            // no strobe in half of the writes, to keep inject countable
            if (random_next() % 2)
                value[9] = 1'b0;
            earlier = inject_pulses;
            write_register(8'(16 * block), value, byte_enable, error);
            check(CHECK_CONTROL, !error, $sformatf("write of CONTROL %0d gave error", block));
            previous             = control_model[block];
            control_model[block] = control_update(control_model[block], value, byte_enable);
            injected             = value[9] && byte_enable[1];

            // old outputs and no strobe until the write latency, then both at once
            for (int cycle = 1; cycle <= WRITE_LATENCY; cycle++) begin
                check(CHECK_LATENCY, outputs_match(block, cycle < WRITE_LATENCY ? previous : control_model[block])
                      && inject[block] === (cycle == WRITE_LATENCY && injected),
                      $sformatf("cycle %0d after CONTROL %0d write %h: pattern %0d invert %0d enable %0d inject %0d",
                                cycle, block, value, pattern[block], invert[block], enable[block], inject[block]));
                if (cycle < WRITE_LATENCY)
                    next_edge();
            end
            repeat (2) next_edge();
            for (int b = 0; b < BLOCKS; b++)
                check(CHECK_STROBE, inject_pulses[b] - earlier[b] ==
                      int'(b == block && value[9] && byte_enable[1]),
                      $sformatf("block %0d: %0d inject pulses after CONTROL %0d write %h with enables %b", b,
                                inject_pulses[b] - earlier[b], block, value, byte_enable));
            if (i % 10 == 0)
                expect_controls(CHECK_CONTROL, $sformatf("write %0d", i));
        end
        expect_controls(CHECK_CONTROL, "after random writes");

        // strobes read as 0
        write_register(8'h0, 32'h0000_0317, 4'h3, error);
        control_model[0] = 32'h17;
        repeat (WRITE_LATENCY - 1) next_edge();
        read_register(8'h0, data, error);
        check(CHECK_STROBE, data === 32'h17, $sformatf("CONTROL with strobes written reads %h", data));

        // a write with access_valid low changes nothing
        access_valid       = 1'b0;
        access_write       = 1'b1;
        access_address     = 8'h0;
        access_write_data  = 32'h0000_0200;
        access_byte_enable = 4'hF;
        earlier = inject_pulses;
        repeat (3) next_edge();
        access_write = 1'b0;
        next_edge();
        check(CHECK_STROBE, inject_pulses[0] == earlier[0], "inject pulse without access_valid");
        expect_controls(CHECK_CONTROL, "write without access_valid");
    endtask

    task automatic status_checks();
        logic [31:0] data;
        logic        error;
        for (int i = 0; i < 40; i++) begin
            int block = int'(random_next() % BLOCKS);
            active = BLOCKS'(random_next());
            read_register(8'(16 * block + 4), data, error);
            check(CHECK_STATUS, !error && data === {31'b0, active[block]},
                  $sformatf("STATUS %0d reads %h with ACTIVE %b", block, data, active[block]));
        end
    endtask

    task automatic unmapped_checks();
        logic [31:0] data;
        logic        error;
        for (int address = 0; address < 256; address++) begin
            bit mapped = address / 16 < BLOCKS && (address % 16 == 0 || address % 16 == 4);
            read_register(8'(address), data, error);
            check(CHECK_UNMAPPED, error == !mapped,
                  $sformatf("read of offset %02h: error %0d", address, error));
            if (!mapped) begin
                write_register(8'(address), 32'hFFFF_FFFF, 4'hF, error);
                check(CHECK_UNMAPPED, error, $sformatf("write of offset %02h gave no error", address));
            end
        end
        expect_controls(CHECK_UNMAPPED, "after writes to unmapped offsets");
    endtask

    task automatic device_reset_checks();
        logic error;
        int   earlier [BLOCKS];

        // a write during reset is lost, and one in the first cycle after takes effect
        for (int b = 0; b < BLOCKS; b++)
            write_register(8'(16 * b), 32'h0000_0015, 4'h1, error);
        reset = 1'b1;
        next_edge();
        earlier = inject_pulses;
        write_register(8'h0, 32'h0000_0213, 4'hF, error);
        reset = 1'b0;
        repeat (WRITE_LATENCY) next_edge();
        check(CHECK_DEVICE_RESET, inject_pulses[0] == earlier[0], "inject pulse from a write during reset");
        for (int b = 0; b < BLOCKS; b++)
            control_model[b] = '0;
        expect_controls(CHECK_DEVICE_RESET, "after device reset");

        reset = 1'b1;
        next_edge();
        reset = 1'b0;
        write_register(8'(16 * (BLOCKS - 1)), 32'h0000_0216, 4'h3, error);
        control_model[BLOCKS - 1] = 32'h16;
        repeat (WRITE_LATENCY) next_edge();
        check(CHECK_DEVICE_RESET, !error && inject_pulses[BLOCKS - 1] == earlier[BLOCKS - 1] + 1,
              $sformatf("write in the first cycle after reset: error %0d, %0d inject pulses", error,
                        inject_pulses[BLOCKS - 1] - earlier[BLOCKS - 1]));
        expect_controls(CHECK_DEVICE_RESET, "write in the first cycle after reset");
    endtask

    initial begin
        done          = 1'b0;
        failure_count = 0;
        wait (start);
        repeat (3) next_edge();
        reset = 1'b0;

        reset_values();
        control_checks();
        status_checks();
        unmapped_checks();
        device_reset_checks();

        for (int i = 0; i < CHECK_COUNT; i++) begin
            $display("%s page  %s %6d passed %5d failed", PAGE, padded(check_name[i], 24), passes[i], failures[i]);
            failure_count += failures[i];
            if (passes[i] + failures[i] == 0) begin
                $display("FAIL %s page %s never ran", PAGE, check_name[i]);
                failure_count++;
            end
        end
        done = 1'b1;
    end

endmodule
