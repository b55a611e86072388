// ============================================================================
// tb_gate.sv
// Smoke testbench for the synthesized netlist
// ============================================================================
`timescale 1ps / 1ps

module tb_gate;

    localparam real SUPERBLOCK_NS = 27_307.0;

    localparam logic [15:0] IDENTITY = 16'h0000;
    localparam logic [15:0] STATUS   = 16'h0010;

    localparam logic [31:0] IDENTITY_VALUE      = 32'h4D424643;
    localparam int          STATUS_CHANNEL_UP   = 12;
    localparam int          STATUS_LINE_RUNNING = 16;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    function automatic void check(input string name, input logic ok, input string detail = "");
        if (ok)
            passed++;
        else
            failed++;
        $display("CHECK %-28s %s at %0d ns %s", name, ok ? "PASS" : "FAIL", $time / 1000, detail);
    endfunction

    function automatic void phase(input string text);
        $display("PHASE at %0d ns: %s", $time / 1000, text);
        mapper.note(text);
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic line_reference = 1'b0;
    logic oscillator     = 1'b0;

    // 150 MHz exactly, with the fractional picoseconds carried forward
    initial begin
        realtime edge_time;
        edge_time = 0.0;
        forever begin
            edge_time = edge_time + 1.0e6 / 300.0;
            #(edge_time - $realtime);
            line_reference = ~line_reference;
        end
    end

    always #20000 oscillator = ~oscillator;

    // ------------------------------------------------------------------------
    // Device, mapper, far end and host
    // ------------------------------------------------------------------------

    logic        reset_n      = 1'b0;
    logic        mapper_reset = 1'b1;
    logic        client_clock;
    logic [15:0] client_data;
    logic        credit;
    logic [15:0] line_data;
    logic        line_clock;
    logic        spi_clock;
    logic        spi_select_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        alarm_n;

    // the mapper crystal is held 150 ppm fast
    client_mapper mapper (
        .mapper_reset       (mapper_reset),
        .drift_ppm          (150.0),
        .clock_hold         (1'b0),
        .lane_break         (16'd0),
        .lane_noise         (16'd0),
        .cell_error_request (4'd0),
        .overrun_request    (4'd0),
        .pause_cells        (1'b0),
        .credit             (credit),
        .client_clock       (client_clock),
        .client_data        (client_data)
    );

    mortarboard_top dut (
        .client_clock   (client_clock),
        .client_data    (client_data),
        .credit         (credit),
        .line_reference (line_reference),
        .line_data      (line_data),
        .line_clock     (line_clock),
        .oscillator     (oscillator),
        .reset_n        (reset_n),
        .spi_clock      (spi_clock),
        .spi_select_n   (spi_select_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .alarm_n        (alarm_n)
    );

    line_receiver receiver (
        .line_clock (line_clock),
        .line_data  (line_data)
    );

    spi_host host (
        .spi_clock    (spi_clock),
        .spi_select_n (spi_select_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso)
    );

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    task automatic finish_run();
        phase("end of run");
        check("spi_replies", host.errors == 0,
              $sformatf("%0d frames, %0d replies checked, %0d wrong", host.frames, host.checked, host.errors));
        check("line_receiver", receiver.errors == 0,
              $sformatf("%0d line starts, %0d rows, %0d errors, worst marker skew %0.0f ps",
                        receiver.segments, receiver.rows_written, receiver.errors, receiver.worst_skew_ps));
        for (int c = 0; c < 4; c++)
            $display("mapper channel %0d: %0d cells sent, %0d trainings", c, mapper.cells_sent[c],
                     mapper.trainings[c]);
        receiver.close();
        $display("tb_gate: %0d checks passed, %0d failed", passed, failed);
        $finish;
        wait (1'b0);
    endtask

    initial begin
        logic [31:0] value;
        logic        up;
        realtime     limit;
        real         superblocks;

        if (!$value$plusargs("superblocks=%f", superblocks))
            superblocks = 4.0;

        phase("device and mapper reset");
        #2000000;
        mapper_reset = 1'b0;
        #1000000;
        reset_n = 1'b1;
        #30000000;
        check("alarm_n_after_reset", alarm_n === 1'b1, $sformatf("alarm_n %b", alarm_n));

        host.read_register(STATUS, value, 1'b0, 1'b1);
        check("pll_lock", value[2:0] == 3'b111, $sformatf("STATUS %08h", value));
        host.read_register(IDENTITY, value);
        check("identity", value == IDENTITY_VALUE, $sformatf("ID %08h", value));

        // every lane sent training and its marker
        limit = $realtime + 200.0e6;
        while (receiver.segments == 0 && $realtime < limit)
            #1000000;
        check("line_markers", receiver.segments > 0 && receiver.errors == 0,
              $sformatf("%0d line starts, %0d errors, marker skew %0.0f ps", receiver.segments,
                        receiver.errors, receiver.worst_skew_ps));
        if (receiver.segments == 0)
            finish_run();

        // every channel trained and the line sends superblocks
        limit = $realtime + 400.0e6;
        up    = 1'b0;
        while (!up && $realtime < limit) begin
            host.read_register(STATUS, value, 1'b0, 1'b1);
            up = !host.last_fe && value[STATUS_CHANNEL_UP +: 4] == 4'hF && value[STATUS_LINE_RUNNING];
            if (!up)
                #10000000;
        end
        check("client_training", up, $sformatf("STATUS %08h", value));
        if (!up || superblocks <= 0.0)
            finish_run();
        phase("link up");

        #(superblocks * SUPERBLOCK_NS * 1000.0);
        finish_run();
    end

endmodule
