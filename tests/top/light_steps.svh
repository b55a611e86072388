// ============================================================================
// light_steps.svh
// Lightly loaded channels for the framer stall count
// ============================================================================

    // Up to this many idle lane words after each cell, so the FIFO of
    // channels 1 to 3 runs empty between cells and rows change often
    // between idle and data. Channel 2 gets about one cell a block.
    localparam int LIGHT_GAPS [4] = '{0, 34, 1000, 8};

    // idle rows of each channel in the window, loaded channel first
    task automatic light_rows(input string name, input real superblocks);
        longint data_before [4];
        longint idle_before [4];
        longint data_after [4];
        longint idle_after [4];
        row_counts(data_before, idle_before);
        #(superblocks * SUPERBLOCK_NS * 1000.0);
        row_counts(data_after, idle_after);
        for (int c = 0; c < 4; c++) begin
            longint data_rows;
            longint idle_rows;
            data_rows = data_after[c] - data_before[c];
            idle_rows = idle_after[c] - idle_before[c];
            check($sformatf("%s_load_%0d", name, c),
                  LIGHT_GAPS[c] == 0 ? idle_rows * 200 <= data_rows + idle_rows
                                     : data_rows > 0 && idle_rows * 20 >= data_rows + idle_rows,
                  $sformatf("data rows %0d, idle rows %0d", data_rows, idle_rows));
        end
    endtask

    task automatic light_scenario();
        power_up();
        for (int c = 0; c < 4; c++)
            mapper.cell_gap[c] = LIGHT_GAPS[c];
        phase("channels 1 to 3 lightly loaded");
        light_rows("light_t2", 4.0);

        change_rate(4);
        wait_rate(4, 250.0);
        light_rows("light_t4", 3.0);

        change_rate(5);
        wait_rate(5, 250.0);
        light_rows("light_t5", 3.0);

        $display("COMPARE --max-t 5");
        finish_run();
    endtask
