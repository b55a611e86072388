// ============================================================================
// spi_host.sv
// Board controller SPI host, mode 0, 64-bit access frames
// ============================================================================
`timescale 1ps / 1ps

module spi_host #(
    // 10 MHz from the host's own crystal, 37 ppm slow
    parameter real HALF_PERIOD_PS = 50_001.85,
    parameter real SELECT_SETUP_PS = 200_000.0,
    parameter real SELECT_GAP_PS   = 1_600_000.0
) (
    output logic spi_clock,
    output logic spi_select_n,
    output logic spi_mosi,
    input  logic spi_miso
);

    // frame fields, bit 63 first on the wire
    localparam int ST = 63;
    localparam int BC = 57;
    localparam int RD = 56;
    localparam int WR = 55;
    localparam int PE = 54;
    localparam int FE = 53;

    initial begin
        spi_clock    = 1'b0;
        spi_select_n = 1'b1;
        spi_mosi     = 1'b0;
    end

    int errors   = 0;
    int frames   = 0;
    int checked  = 0;
    logic quiet  = 1'b0;

    // the testbench may hold the select low after the last bit to time the access
    logic hold_select = 1'b0;

    function automatic void fail(input string text);
        errors++;
        $display("spi_host: ERROR at %0t ps: %s", $time, text);
    endfunction

    function automatic logic [63:0] command(input logic read, input logic [15:0] address,
                                            input logic [31:0] data, input logic [3:0] byte_enable);
        logic [63:0] frame;
        frame          = '0;
        frame[ST]      = 1'b1;
        frame[RD]      = read;
        frame[WR]      = !read;
        frame[52:49]   = byte_enable;
        frame[48:33]   = address;
        frame[32:1]    = read ? 32'd0 : data;
        frame[0]       = ^frame[62:1];
        return frame;
    endfunction

    // ------------------------------------------------------------------------
    // Frame on the wire
    // ------------------------------------------------------------------------

    // MOSI changes on the falling edge and MISO is taken on the rising edge.
    task automatic shift(input logic [63:0] transmit, output logic [63:0] received);
        spi_select_n = 1'b0;
        spi_mosi     = transmit[63];
        #(SELECT_SETUP_PS);
        for (int i = 63; i >= 0; i--) begin
            spi_mosi = transmit[i];
            #(HALF_PERIOD_PS);
            spi_clock   = 1'b1;
            received[i] = spi_miso;
            #(HALF_PERIOD_PS);
            spi_clock = 1'b0;
        end
        #(HALF_PERIOD_PS);
        wait (!hold_select);
        spi_select_n = 1'b1;
        spi_mosi     = 1'b0;
        frames++;
        #(SELECT_GAP_PS);
    endtask

    // ------------------------------------------------------------------------
    // Accesses
    // ------------------------------------------------------------------------

    // The reply to a frame comes back during the next one, so each access
    // remembers what it sent and checks the reply when the next frame ends.
    logic [63:0] outstanding;
    logic        outstanding_valid = 1'b0;
    logic        outstanding_fe;
    logic        outstanding_any_fe;
    logic [31:0] last_read;
    logic        last_fe;
    logic [31:0] results [$];

    // With silence allowed, an all-zero reply is counted as no answer
    // instead of an error, for a host that polls a device in reset.
    logic        silence_allowed = 1'b0;
    logic        last_silent     = 1'b0;
    int          silent_replies  = 0;

    task automatic check_reply(input logic [63:0] reply);
        string what;
        if (!outstanding_valid)
            return;
        what = $sformatf("%s 0x%04h", outstanding[RD] ? "read" : "write", outstanding[48:33]);
        last_silent = silence_allowed && reply == 64'd0;
        if (last_silent) begin
            silent_replies++;
            last_read = '0;
            last_fe   = 1'b0;
            if (outstanding[RD])
                results.push_back(32'd0);
            return;
        end
        checked++;
        last_read = reply[32:1];
        last_fe   = reply[FE];
        if (outstanding[RD])
            results.push_back(reply[32:1]);
        if (!reply[ST])
            fail($sformatf("%s: reply %016h has no start bit", what, reply));
        if (reply[0] != ^reply[62:1])
            fail($sformatf("%s: reply %016h parity wrong", what, reply));
        if (reply[62:55] != outstanding[62:55] || reply[52:33] != outstanding[52:33])
            fail($sformatf("%s: reply %016h does not echo %016h", what, reply, outstanding));
        if (!outstanding[RD] && reply[32:1] != outstanding[32:1])
            fail($sformatf("%s: reply %016h does not echo the write data", what, reply));
        if (reply[PE])
            fail($sformatf("%s: reply %016h reports a parity error", what, reply));
        if (!outstanding_any_fe && reply[FE] != outstanding_fe)
            fail($sformatf("%s: reply %016h FE %0d, expected %0d", what, reply, reply[FE], outstanding_fe));
        if (reply[FE] && outstanding[RD] && reply[32:1] != 32'd0)
            fail($sformatf("%s: reply %016h has FE with nonzero data", what, reply));
    endtask

    task automatic send(input logic [63:0] frame, input logic expect_fe, input logic any_fe);
        logic [63:0] reply;
        shift(frame, reply);
        check_reply(reply);
        outstanding        = frame;
        outstanding_valid  = frame[ST];
        outstanding_fe     = expect_fe;
        outstanding_any_fe = any_fe;
    endtask

    // an all-zero frame has no start bit, so it only carries the last reply back
    task automatic finish();
        send(64'd0, 1'b0, 1'b0);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                  input logic expect_fe = 1'b0);
        send(command(1'b0, address, data, 4'hF), expect_fe, 1'b0);
        finish();
    endtask

    task automatic write_queued(input logic [15:0] address, input logic [31:0] data);
        send(command(1'b0, address, data, 4'hF), 1'b0, 1'b0);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                                 input logic expect_fe = 1'b0, input logic any_fe = 1'b0);
        send(command(1'b1, address, 32'd0, 4'hF), expect_fe, any_fe);
        finish();
        data = results.pop_back();
        results.delete();
    endtask

    // read data arrives in order in results, the last one after finish()
    task automatic read_queued(input logic [15:0] address, input logic any_fe = 1'b0);
        send(command(1'b1, address, 32'd0, 4'hF), 1'b0, any_fe);
    endtask

    // a frame with the wrong parity must come back with PE and no access
    task automatic parity_probe(input logic [15:0] address);
        logic [63:0] frame;
        logic [63:0] reply;
        frame    = command(1'b0, address, 32'h5A5A_0F0F, 4'hF);
        frame[0] = ~frame[0];
        shift(frame, reply);
        check_reply(reply);
        outstanding_valid = 1'b0;
        shift(64'd0, reply);
        checked++;
        if (!reply[ST] || !reply[PE] || reply[0] != ^reply[62:1])
            fail($sformatf("parity probe: reply %016h, expected ST and PE with good parity", reply));
    endtask

endmodule
