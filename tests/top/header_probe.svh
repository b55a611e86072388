// ============================================================================
// header_probe.svh
// Header build and rate request timing events in the line capture
// ============================================================================

    // Built with +define+HEADER_PROBE only. Times are in ns, and each event
    // lands in the capture at the line cycle the receiver has reached.
    // step is registered, so a stall is reported with the readiness of the
    // cycle before it, for the encoders and for the channels as a whole.
    logic [3:0] probe_encoder_ready;
    logic [3:0] probe_channel_ready;

    for (genvar c = 0; c < 4; c++) begin : g_probe
        always @(posedge dut.core_clock)
            probe_encoder_ready[c] <= dut.channel_framer.channel[c].framer.encoder_following;
    end

    always @(posedge dut.core_clock)
        probe_channel_ready <= dut.channel_framer.channel_ready;

    always @(posedge dut.core_clock) begin
        if (!dut.core_reset && dut.channel_framer.header_capture)
            receiver.note_event($sformatf("probe_header %0d %0d", dut.channel_framer.header_block_number,
                                          $time / 1000));
        for (int c = 0; c < 4; c++)
            if (dut.channel_framer.rate_request[c])
                receiver.note_event($sformatf("probe_arrival %0d %0d", c, $time / 1000));
        if (!dut.core_reset && !dut.channel_framer.step
            && (dut.channel_framer.row != 8'd0 || dut.channel_framer.word_index != 3'd0))
            receiver.note_event($sformatf("probe_stall %0d %0d %04b %04b %0d", dut.channel_framer.row,
                                          dut.channel_framer.word_index, probe_encoder_ready,
                                          probe_channel_ready, $time / 1000));
    end

    // end of a frame that writes RATE_CONTROL of a channel
    always @(posedge spi_select_n)
        if (dut.control.spi.receive[55] && dut.control.spi.receive[48:41] == 8'h01
            && dut.control.spi.receive[38:33] == 6'h04)
            receiver.note_event($sformatf("probe_select %0d %0d", dut.control.spi.receive[40:39], $time / 1000));
