// ============================================================================
// operation_steps.svh
// Operating manual scenario of the device testbench
// ============================================================================

    // ------------------------------------------------------------------------
    // Step list
    // ------------------------------------------------------------------------

    string       step_words [$];
    string       step_section    = "";
    string       step_label      = "";
    logic [31:0] step_memory [int];
    int          step_t_next [4] = '{2, 2, 2, 2};
    logic        step_max_t5     = 1'b0;
    int          steps_run       = 0;
    int          steps_failed    = 0;
    string       first_failed    = "";

    function automatic void split_words(input string line);
        int start;
        step_words.delete();
        start = -1;
        for (int i = 0; i <= line.len(); i++) begin
            logic blank;
            blank = i == line.len() || line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n"
                    || line.getc(i) == "\r";
            if (!blank && start < 0)
                start = i;
            if (blank && start >= 0) begin
                step_words.push_back(line.substr(start, i - 1));
                start = -1;
            end
        end
    endfunction

    function automatic longint decimal(input string text);
        longint value;
        value = 0;
        for (int i = 0; i < text.len(); i++)
            value = value * 10 + longint'(text.getc(i)) - 64'd48;
        return value;
    endfunction

    function automatic string word(input int index);
        return index < step_words.size() ? step_words[index] : "";
    endfunction

    // ------------------------------------------------------------------------
    // Expectations
    // ------------------------------------------------------------------------

    // Terms start at word 15 of a step line: field, rise, low bit, width,
    // operator and number.
    localparam int TERM_FIRST = 15;
    localparam int TERM_WORDS = 6;

    function automatic logic terms_hold(input logic [31:0] value, input logic [31:0] previous, output string seen);
        logic ok;
        int   count;
        ok    = 1'b1;
        seen  = "";
        count = word(14).atoi();
        for (int k = 0; k < count; k++) begin
            int          base;
            logic        rise;
            int          low;
            int          width;
            string       operator;
            logic [31:0] expected;
            logic [31:0] mask;
            logic [31:0] field;
            logic        holds;
            base     = TERM_FIRST + TERM_WORDS * k;
            rise     = word(base + 1) == "1";
            low      = word(base + 2).atoi();
            width    = word(base + 3).atoi();
            operator = word(base + 4);
            expected = word(base + 5).atohex();
            mask     = width >= 32 ? 32'hFFFF_FFFF : (32'd1 << width) - 32'd1;
            field    = rise ? ((value >> low) - (previous >> low)) & mask : (value >> low) & mask;
            case (operator)
                "eq":    holds = field == expected;
                "ne":    holds = field != expected;
                "ge":    holds = field >= expected;
                "le":    holds = field <= expected;
                default: holds = 1'b0;
            endcase
            if (!holds)
                ok = 1'b0;
            seen = {seen, k > 0 ? ", " : "", rise ? "rise " : "",
                    $sformatf("%0s %0s 0x%0h", word(base), operator, field)};
        end
        return ok;
    endfunction

    // Checks made after the step has ended pass its label.
    function automatic void step_check(input logic ok, input string detail, input string label = "");
        if (label == "")
            label = step_label;
        check(label, ok, detail);
        if (!ok) begin
            steps_failed++;
            if (first_failed == "")
                first_failed = label;
        end
    endfunction

    // A step that names LINE_RUNNING in STATUS is also held against the line
    // itself when it ends, because the line's own flag keeps its value while
    // the line is held.
    function automatic void line_running_agrees(input logic [15:0] address, input logic [31:0] value);
        logic named;
        named = 1'b0;
        for (int k = 0; k < word(14).atoi(); k++)
            if (word(TERM_FIRST + TERM_WORDS * k) == "LINE_RUNNING[16]")
                named = 1'b1;
        if (address == 16'h0010 && named)
            step_check(value[16] ? dut.line_running && !dut.line_reset : dut.line_reset || !dut.line_running,
                       $sformatf("LINE_RUNNING %0d, line reset %0d, the line's own flag %0d", value[16], dut.line_reset,
                                 dut.line_running), {step_label, "_line"});
    endfunction

    // +operation_stop ends the run after the first failed step, so that a
    // fault shows alone and not with what it leads to.
    task automatic stop_if_failed();
        if (steps_failed > 0 && $test$plusargs("operation_stop")) begin
            $display("operation: stopped after %0s failed", first_failed);
            finish_run();
        end
    endtask

    // ------------------------------------------------------------------------
    // Accesses
    // ------------------------------------------------------------------------

    // The line compare is told what the writes did: rate requests are
    // listed in the capture, and the payload and line lane tests give their
    // expected error counts and the window of each lane test.
    logic [3:0]  generator_enabled = '0;
    int          generator_injects [4] = '{0, 0, 0, 0};
    logic [15:0] lane_test_enabled = '0;
    int          lane_test_injects [16];
    int          lane_test_pattern [16];
    longint      lane_test_first [16];
    int          lane_test_closing = 0;
    event        lane_test_cleared;

    function automatic void note_write(input logic [15:0] address, input logic [31:0] value, input longint rows_before);
        if (address >= 16'h0100 && address < 16'h0200) begin
            int c;
            c = int'(address[7:6]);
            if (address[5:0] == 6'h00)
                step_t_next[c] = int'(value[2:0]);
            if (address[5:0] == 6'h04 && value[0]) begin
                receiver.note_event($sformatf("rate_request %0d %0d", c, step_t_next[c]));
                if (step_t_next[c] == 5 && !step_max_t5) begin
                    step_max_t5 = 1'b1;
                    $display("COMPARE --max-t 5");
                end
            end
        end

        // An INJECT counts only when the test was already on, as the device
        // ignores it while the generator is not active.
        if (address[15:8] == 8'h06 && address[7:6] == 2'b00 && address[3:0] == 4'h0) begin
            int c;
            c = int'(address[5:4]);
            if (value[9] && value[4] && generator_enabled[c])
                generator_injects[c]++;
            generator_enabled[c] = value[4];
        end
        if (address[15:8] == 8'h07 && address[3:0] == 4'h0) begin
            int l;
            l = int'(address[7:4]);
            if (value[4] && !lane_test_enabled[l]) begin
                lane_test_first[l]        = rows_before;
                lane_test_pattern[l]      = int'(value[2:0]);
                lane_test_injects[l]      = 0;
                receiver.headers_may_hide = 1'b1;
            end else if (value[9] && value[4]) begin
                lane_test_injects[l]++;
            end
            if (!value[4] && lane_test_enabled[l]) begin
                lane_test_closing = l;
                -> lane_test_cleared;
            end
            lane_test_enabled[l] = value[4];
        end
    endfunction

    // The generator hands the lane back at the next slot boundary, so the
    // window closes a little later. The receiver may miss headers for about
    // a superblock after that.
    initial forever begin
        int     l;
        longint first;
        @(lane_test_cleared);
        l     = lane_test_closing;
        first = lane_test_first[l];
        fork
            begin
                #20000000;
                $display("COMPARE --lane-test %0d:%0d:%0d:%0d:%0d --expect-lane-errors %0d=%0d", l,
                         lane_test_pattern[l] & 3, lane_test_pattern[l] >> 2, first, receiver.rows_written, l,
                         lane_test_injects[l]);
                #80000000;
                if (lane_test_enabled == '0)
                    receiver.headers_may_hide = 1'b0;
            end
        join_none
    end

    // A lane test window opens before the write, because the generator can
    // take the lane at a slot boundary before the frame ends.
    task automatic write_step(input logic [15:0] address, input logic [31:0] value);
        longint rows_before;
        rows_before = receiver.rows_written;
        frame(host.command(1'b0, address, value, 4'hF), 1'b0, 1'b1);
        note_write(address, value, rows_before);
        frames_finish();
        step_check(!host.last_silent && !host.last_fe,
                   $sformatf("write 0x%04h = %08h%0s", address, value,
                             host.last_silent ? ", no reply" : host.last_fe ? ", reply FE" : ""));
    endtask

    task automatic read_step(input logic [15:0] address);
        logic [31:0] value;
        logic [31:0] previous;
        string       seen;
        logic        held;
        host.results.delete();
        frame(host.command(1'b1, address, 32'd0, 4'hF), 1'b0, 1'b1);
        frames_finish();
        value    = host.results.size() > 0 ? host.results.pop_back() : 32'hDEADBEEF;
        previous = step_memory.exists(int'(address)) ? step_memory[int'(address)] : 32'd0;
        held     = terms_hold(value, previous, seen);
        step_check(!host.last_silent && !host.last_fe && held,
                   $sformatf("read 0x%04h = %08h%0s%0s%0s", address, value, seen != "" ? ", " : "", seen,
                             host.last_silent ? ", no reply" : host.last_fe ? ", reply FE" : ""));
        if (held && !host.last_silent && !host.last_fe)
            line_running_agrees(address, value);
        step_memory[int'(address)] = value;
    endtask

    // Reads follow each other back to back, and each frame brings the reply
    // of the read before it. A reply counts only if it is back within the
    // wait. One more frame then collects the reply of the last read.
    task automatic poll_step(input logic [15:0] address, input longint limit_ps);
        realtime     start;
        realtime     answered;
        logic [31:0] value;
        logic [31:0] previous;
        string       seen;
        logic        held;
        int          reads;
        int          unanswered;
        start      = $realtime;
        answered   = $realtime;
        previous   = step_memory.exists(int'(address)) ? step_memory[int'(address)] : 32'd0;
        value      = 32'hDEADBEEF;
        held       = 1'b0;
        reads      = 0;
        unanswered = 0;
        seen       = "";
        host.results.delete();
        frame(host.command(1'b1, address, 32'd0, 4'hF), 1'b0, 1'b1);
        while (!held && answered - start <= real'(limit_ps)) begin
            frame(host.command(1'b1, address, 32'd0, 4'hF), 1'b0, 1'b1);
            answered = $realtime;
            value    = host.results.size() > 0 ? host.results.pop_front() : 32'hDEADBEEF;
            reads++;
            if (host.last_silent || host.last_fe)
                unanswered++;
            else
                held = terms_hold(value, previous, seen);
        end
        frames_finish();
        host.results.delete();
        held = held && answered - start <= real'(limit_ps);
        step_check(held, $sformatf("poll 0x%04h %0s after %0.1f us of %0.1f us, %0d reads (%0d FE or no answer), last %08h%0s%0s",
                                   address, held ? "held" : "did not hold", (answered - start) / 1.0e6,
                                   real'(limit_ps) / 1.0e6, reads, unanswered, value, seen != "" ? ", " : "", seen));
        if (held)
            line_running_agrees(address, value);
        step_memory[int'(address)] = value;
    endtask

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // The PLL models lose lock while their references keep running, the way
    // the management scenario does it.
    longint line_unlock_ps       = 0;
    longint core_unlock_ps       = 0;
    longint management_unlock_ps = 0;
    longint clock_stop_ps        = 0;
    longint lane_break_ps        = 0;
    int     lane_broken          = 0;
    event   line_unlock_begin;
    event   core_unlock_begin;
    event   management_unlock_begin;
    event   clock_stop_begin;
    event   lane_break_begin;

    // Each model notices the loss at the end of its current PFD period, so
    // the lock is checked when the loss ends. The lock counters come from the
    // restart and resets scenarios.
    string unlock_label [3];

    initial forever begin
        int losses;
        @(line_unlock_begin);
        losses = line_lock_losses;
        force dut.clocks.line_pll.reference_lost = 1'b1;
        #(line_unlock_ps);
        release dut.clocks.line_pll.reference_lost;
        step_check(line_lock_losses == losses + 1, $sformatf("%0d losses of line PLL lock", line_lock_losses - losses),
                   {unlock_label[0], "_lock_lost"});
    end

    initial forever begin
        int losses;
        @(core_unlock_begin);
        losses = core_lock_losses;
        force dut.clocks.core_pll.reference_lost = 1'b1;
        #(core_unlock_ps);
        release dut.clocks.core_pll.reference_lost;
        step_check(core_lock_losses == losses + 1, $sformatf("%0d losses of core PLL lock", core_lock_losses - losses),
                   {unlock_label[1], "_lock_lost"});
    end

    initial forever begin
        int losses;
        @(management_unlock_begin);
        losses = management_pll_drops;
        force dut.clocks.management_pll.reference_lost = 1'b1;
        #(management_unlock_ps);
        release dut.clocks.management_pll.reference_lost;
        step_check(management_pll_drops == losses + 1,
                   $sformatf("%0d losses of management PLL lock", management_pll_drops - losses),
                   {unlock_label[2], "_lock_lost"});
    end

    initial forever begin
        @(clock_stop_begin);
        clock_hold = 1'b1;
        #(clock_stop_ps);
        clock_hold = 1'b0;
    end

    // The lane's departure and the cell errors of its channel go to the log
    // for the run records.
    initial forever begin
        int          l;
        realtime     began;
        realtime     left;
        logic [15:0] errors;
        @(lane_break_begin);
        l             = lane_broken;
        began         = $realtime;
        left          = 0.0;
        errors        = dut.client.cell_errors[l / 4];
        lane_break[l] = 1'b1;
        while ($realtime < began + real'(lane_break_ps)) begin
            #10000;
            if (left == 0.0 && dut.client.lane_state[l] != 2'd2)
                left = $realtime;
        end
        lane_break[l] = 1'b0;
        $display("operation: lane %0d %0s, channel %0d CELL_ERRORS rose by %0d during the break", l,
                 left > 0.0 ? $sformatf("left Aligned %0.0f ns into the break", (left - began) / 1000.0)
                            : "still Aligned when the break ended",
                 l / 4, dut.client.cell_errors[l / 4] - errors);
    end

    // A mapper sees the device's credit one credit word late, and at t = 2
    // the FIFO drains almost as fast as the lanes fill it, so no mapper
    // model can place a cell beyond the device's credit on demand. The
    // testbench forces the channel's credit check low instead until the next
    // start set that would have been accepted is judged an overflow. The cell
    // is a good cell of the current epoch with the expected sequence number.
    int    overrun_channel = 0;
    string overrun_label   = "";
    event  overrun_begin;

    function automatic logic channel_overflow(input int c);
        case (c)
            0:       return dut.client.g_channel[0].unit.overflow;
            1:       return dut.client.g_channel[1].unit.overflow;
            2:       return dut.client.g_channel[2].unit.overflow;
            default: return dut.client.g_channel[3].unit.overflow;
        endcase
    endfunction

    initial forever begin
        int    c;
        int    cycles;
        logic  seen;
        string label;
        @(overrun_begin);
        c     = overrun_channel;
        label = overrun_label;
        case (c)
            0:       force dut.client.g_channel[0].unit.credit_ok = 1'b0;
            1:       force dut.client.g_channel[1].unit.credit_ok = 1'b0;
            2:       force dut.client.g_channel[2].unit.credit_ok = 1'b0;
            default: force dut.client.g_channel[3].unit.credit_ok = 1'b0;
        endcase
        seen = 1'b0;
        for (cycles = 0; cycles < 3000 && !seen; cycles++) begin
            @(negedge dut.client_word_clock);
            seen = channel_overflow(c);
        end
        @(posedge dut.client_word_clock);
        case (c)
            0:       release dut.client.g_channel[0].unit.credit_ok;
            1:       release dut.client.g_channel[1].unit.credit_ok;
            2:       release dut.client.g_channel[2].unit.credit_ok;
            default: release dut.client.g_channel[3].unit.credit_ok;
        endcase
        step_check(seen, $sformatf("channel %0d overflow %0s after %0d client cycles", c,
                                   seen ? "judged" : "not judged", cycles), {label, "_overflow"});
    end

    // No outside event can make the line reader overtake the writer, so the
    // testbench forces the lead test low for exactly one slot decision. The
    // slot's data was written, so the line bits stay those of the model.
    string underflow_label = "";
    event  underflow_begin;

    initial forever begin
        int    cycles;
        logic  seen;
        string label;
        @(underflow_begin);
        label = underflow_label;
        force dut.line_lanes.control.written_ahead = 1'b0;
        seen = 1'b0;
        for (cycles = 0; cycles < 100 && !seen; cycles++) begin
            @(negedge dut.line_word_clock);
            seen = dut.line_lanes.control.underflow;
        end
        release dut.line_lanes.control.written_ahead;
        step_check(seen, $sformatf("underflow %0s after %0d line cycles", seen ? "raised" : "not raised", cycles),
                   {label, "_underflow"});
    end

    task automatic event_step(input string name, input int index, input longint length_ps, input int pattern,
                              input logic invert, input longint wait_ps);
        realtime start;
        start = $realtime;
        case (name)
            "reset_release": begin
                if (reset_n) begin
                    reset_n = 1'b0;
                    #2000000;
                end
                start       = $realtime;
                reset_n     = 1'b1;
                step_t_next = '{2, 2, 2, 2};
            end
            "line_pll_unlock": begin
                unlock_label[0] = step_label;
                line_unlock_ps  = length_ps;
                -> line_unlock_begin;
            end
            "core_pll_unlock": begin
                unlock_label[1] = step_label;
                core_unlock_ps  = length_ps;
                -> core_unlock_begin;
            end
            "management_pll_unlock": begin
                unlock_label[2]      = step_label;
                management_unlock_ps = length_ps;
                -> management_unlock_begin;
            end
            "client_clock_stop": begin
                clock_stop_ps = length_ps;
                -> clock_stop_begin;
            end
            "lane_break": begin
                lane_broken   = index;
                lane_break_ps = length_ps;
                -> lane_break_begin;
            end
            "cell_error": begin
                cell_error_request[index] = 1'b1;
                #100000;
                cell_error_request[index] = 1'b0;
            end
            "credit_overrun": begin
                overrun_channel = index;
                overrun_label   = step_label;
                -> overrun_begin;
            end
            "underflow_force": begin
                underflow_label = step_label;
                -> underflow_begin;
            end
            "lane_pattern":
                step_check(mapper.start_lane_pattern(index, pattern, invert),
                           $sformatf("mapper sends pattern %0d invert %0d on lane %0d", pattern, invert, index));
            "lane_inject":
                mapper.inject_lane(index);
            "lane_idle":
                mapper.stop_lane_pattern(index, "host");
            "payload_pattern":
                mapper.start_payload_pattern(index, pattern, invert);
            "payload_inject":
                mapper.inject_payload(index);
            "payload_stop":
                mapper.stop_payload_pattern(index);
            default:
                step_check(1'b0, {"event ", name, " unknown to the testbench"});
        endcase
        phase($sformatf("%0s %0d, %0.3f us", name, index, real'(length_ps) / 1.0e6));
        if (start + real'(wait_ps) > $realtime)
            #(start + real'(wait_ps) - $realtime);
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    task automatic run_step(input string line);
        string       kind;
        logic [15:0] address;
        logic [31:0] value;
        longint      wait_ps;
        split_words(line);
        if (step_words.size() < TERM_FIRST || step_words.size() != TERM_FIRST + TERM_WORDS * word(14).atoi()) begin
            check("operation_step_list", 1'b0, {"cannot read: ", line});
            finish_run();
        end
        kind       = word(4);
        address    = 16'(word(6).atohex());
        value      = word(7).atohex();
        wait_ps    = decimal(word(8));
        step_label = word(2) == "1" ? $sformatf("op_%0s_step_%0s", word(1), word(3))
                                    : $sformatf("op_%0s_table_%0s_step_%0s", word(1), word(2), word(3));
        if (word(1) != step_section)
            step_memory.delete();
        step_section = word(1);
        steps_run++;
        $display("STEP %0s %0s %0s", step_label, kind, word(5));
        case (kind)
            "write": begin
                write_step(address, value);
                if (wait_ps > 0)
                    #(wait_ps);
            end
            "read": begin
                read_step(address);
                if (wait_ps > 0)
                    #(wait_ps);
            end
            "poll":
                poll_step(address, wait_ps);
            "wait":
                #(wait_ps);
            "event":
                event_step(word(9), word(10).atoi(), decimal(word(11)), word(12).atoi(), word(13) == "1", wait_ps);
            default: begin
                check("operation_step_list", 1'b0, {"unknown step kind: ", line});
                finish_run();
            end
        endcase
    endtask

    task automatic operation_scenario();
        string path;
        string line;
        int    file;

        file = 0;
        if (!$value$plusargs("steps=%s", path))
            path = "";
        if (path != "")
            file = $fopen(path, "r");
        check("operation_step_list", file != 0, path == "" ? "no +steps= given" : file == 0 ? {"cannot open ", path} : path);
        if (file == 0)
            finish_run();
        host.silence_allowed = 1'b1;

        phase("mapper reset");
        #2000000;
        mapper_reset = 1'b0;
        #1000000;

        while ($fgets(line, file) > 0) begin
            split_words(line);
            if (step_words.size() == 0 || word(0).substr(0, 0) == "#")
                continue;
            if (word(0) == "procedure") begin
                string title;
                title = "procedure";
                for (int i = 1; i < step_words.size(); i++)
                    title = {title, " ", step_words[i]};
                phase(title);
                step_memory.delete();
            end else if (word(0) == "step") begin
                run_step(line);
                stop_if_failed();
            end else begin
                check("operation_step_list", 1'b0, {"cannot read: ", line});
                finish_run();
            end
        end
        $fclose(file);
        for (int c = 0; c < 4; c++)
            if (generator_injects[c] > 0)
                $display("COMPARE --expect-payload-errors %0d=%0d", c, generator_injects[c]);
        check("operation_steps_run", steps_run > 0,
              $sformatf("%0d steps run, %0d failed%0s", steps_run, steps_failed,
                        first_failed == "" ? "" : {", first ", first_failed}));
        $display("operation: %0d steps, %0d failed, %0d replies without an answer", steps_run, steps_failed,
                 host.silent_replies);
        finish_run();
    endtask

    initial
        if ($test$plusargs("scenario=operation")) begin
            wait (reset_n);
            #30000000;
            outputs_watched = 1'b1;
        end
