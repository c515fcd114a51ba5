// ----------------------------------------------------------------------------
// irc_slice_tb.sv : self-checking testbench of irc_slice
// ----------------------------------------------------------------------------

// The clock period comes from a plusarg, so delays are variables
/* verilator lint_off ZERODLY */

module irc_slice_tb;

    import irc_tb_cases::*;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int JOB_FLIP_KIND  = 1;
    localparam int JOB_EARLY_LAST = 2;
    localparam int JOB_NO_LAST    = 4;
    localparam int JOB_PAUSED     = 8;

    localparam int RESET_CYCLES   = 16;
    localparam int CREDIT         = 4;
    localparam int STALL_LIMIT    = 40000;
    localparam int ERROR_LATENCY  = 64;

    localparam int SUBBAND_CYCLES_MAX = 14500;

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    real  period_ns = 0.943;
    real  core_high;
    real  core_low;
    logic core_clk = 1'b0;
    int   cycle = 0;
    int   core_rises_sent = 0;

    initial begin
        int period_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.943;
        end
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        core_high = real'(period_ps / 2) / 1000.0;
        core_low  = real'(period_ps - period_ps / 2) / 1000.0;
        forever begin
            #(core_low * 1ns);
            core_clk = 1'b1;
            core_rises_sent++;
            #(core_high * 1ns);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Every rising edge that the generator makes must reach a process on the
    // clock (lost-edge guard). The plusarg lose_edge=N leaves edge N out of
    // the count, so that the guard can be seen to fail.
    int core_rises_seen = 0;
    int lose_edge = 0;
    bit core_edge_lost = 1'b0;

    initial begin
        void'($value$plusargs("lose_edge=%d", lose_edge));
    end

    always @(posedge core_clk) begin
        if (!core_edge_lost && core_rises_seen + 1 == lose_edge) begin
            core_edge_lost = 1'b1;
        end else begin
            core_rises_seen++;
        end
    end

    function automatic real now_ns();
        return $realtime / 1ns;
    endfunction

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         core_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [1:0]   scan_in = '0;
    logic [1:0]   scan_out;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [255:0] in_data = '0;
    logic         in_kind = 1'b0;
    logic         in_last = 1'b0;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [255:0] out_data;
    logic [8:0]   cfg_rbs = 9'd273;
    logic [15:0]  cfg_load = 16'h0040;
    logic [15:0]  cfg_floor = 16'h0010;
    logic         sts_busy;
    logic         sts_error;

    irc_slice dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .in_kind    (in_kind),
        .in_last    (in_last),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .cfg_rbs    (cfg_rbs),
        .cfg_load   (cfg_load),
        .cfg_floor  (cfg_floor),
        .sts_busy   (sts_busy),
        .sts_error  (sts_error)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int    errors = 0;
    string test_name;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40) begin
            $display("BENCH FAIL at %0.3f ns: %s", now_ns(), text);
        end
    endfunction

    function automatic void note(string text);
        $display("[%0.3f ns] %s", now_ns(), text);
    endfunction

    function automatic int chance(int percent);
        return int'($urandom_range(99, 0) < percent);
    endfunction

    // ------------------------------------------------------------------------
    // Input driver
    // ------------------------------------------------------------------------

    // A word may be sent in a cycle when in_ready is high or when fewer than
    // four words have been sent since it was last seen high
    int  job_slot  [$];
    int  job_flags [$];
    int  job_arg   [$];
    bit  active = 1'b0;
    int  active_slot;
    int  active_flags;
    int  active_arg;
    int  active_index;
    int  in_credit = 0;
    int  jobs_submitted = 0;
    int  jobs_started = 0;
    int  words_sent = 0;
    int  first_word_cycle = -1;
    bit  drive_enable = 1'b0;
    bit  scramble_cfg = 1'b0;
    int  gap_percent = 0;
    int  pause_permille = 0;
    int  pause_max = 1;
    int  pause_left = 0;
    int  last_word_pause = 0;
    int  bad_words = 0;
    int  bad_word_cycle [$];

    initial begin
        forever begin
            int  rbs;
            bit  flip;
            @(negedge core_clk);
            in_valid = 1'b0;
            if (!drive_enable) begin
                in_credit = 0;
                continue;
            end
            if (in_ready) begin
                in_credit = CREDIT;
            end
            if (!active && job_slot.size() > 0) begin
                active       = 1'b1;
                active_slot  = job_slot.pop_front();
                active_flags = job_flags.pop_front();
                active_arg   = job_arg.pop_front();
                active_index = 0;
            end
            if (!active || in_credit == 0 || chance(gap_percent) != 0) begin
                continue;
            end

            // Long pauses, and one before the last word of every slot
            if (pause_left > 0) begin
                pause_left--;
                continue;
            end
            if (int'($urandom_range(999, 0)) < pause_permille) begin
                pause_left = int'($urandom_range(pause_max, 1));
                continue;
            end
            if (last_word_pause > 0 && word_last(active_slot, active_index) && pause_left == 0
                    && (active_flags & JOB_PAUSED) == 0) begin
                pause_left = last_word_pause;
                active_flags |= JOB_PAUSED;
                continue;
            end

            rbs = slot_rbs[active_slot];
            in_valid = 1'b1;
            in_data  = slot_word(active_slot, active_index);
            in_kind  = word_kind(active_slot, active_index);
            in_last  = word_last(active_slot, active_index);
            flip = 1'b0;
            if ((active_flags & JOB_FLIP_KIND) != 0 && active_index == active_arg) begin
                in_kind = !in_kind;
                flip = 1'b1;
            end
            if ((active_flags & JOB_EARLY_LAST) != 0 && active_index == active_arg) begin
                in_last = 1'b1;
                flip = 1'b1;
            end
            if ((active_flags & JOB_NO_LAST) != 0 && word_last(active_slot, active_index)) begin
                in_last = 1'b0;
                flip = 1'b1;
            end
            if (flip) begin
                bad_words++;
                bad_word_cycle.push_back(cycle + 1);
            end

            // The configuration holds the slot's values in the cycle of its
            // first word; with scramble_cfg it is random in every other word
            if (active_index == 0) begin
                cfg_rbs   = 9'(rbs);
                cfg_load  = 16'(slot_load[active_slot]);
                cfg_floor = 16'(slot_floor[active_slot]);
                jobs_started++;
                if (first_word_cycle < 0) begin
                    first_word_cycle = cycle + 1;
                end
            end else if (scramble_cfg) begin
                cfg_rbs   = 9'($urandom_range(511, 0));
                cfg_load  = 16'($urandom_range(65535, 0));
                cfg_floor = 16'($urandom_range(65535, 0));
            end
            in_credit--;
            words_sent++;
            active_index++;
            if (active_index == slot_words[active_slot]) begin
                active = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output queue model and checker
    // ------------------------------------------------------------------------

    // The queue offers out_ready while it has room for four words, and takes
    // every word presented with out_valid
    int  expect_slot [$];
    int  expect_beat = 0;
    int  words_seen = 0;
    int  last_word_cycle = 0;
    int  queue_words = 0;
    int  queue_size = 16;
    int  drain_percent = 100;
    int  drain_stall_permille = 0;
    int  drain_stall_max = 1;
    int  drain_stall = 0;
    int  out_credit = 0;
    bit  monitor_enable = 1'b0;

    function automatic void check_word();
        int id;
        logic [255:0] expected;
        if (expect_slot.size() == 0) begin
            fail("unexpected slice word");
            return;
        end
        id = expect_slot[0];
        expected = slice_pool[beat_base[id] + expect_beat];
        if (out_data !== expected) begin
            fail($sformatf("slot %s word %0d: got %h, expected %h", slot_name[id], expect_beat,
                           out_data, expected));
        end
        words_seen++;
        last_word_cycle = cycle + 1;
        expect_beat++;
        if (expect_beat == slot_beats[id]) begin
            void'(expect_slot.pop_front());
            expect_beat = 0;
        end
    endfunction

    initial begin
        forever begin
            @(negedge core_clk);
            if (queue_words > 0) begin
                if (drain_stall > 0) begin
                    drain_stall--;
                end else if (int'($urandom_range(999, 0)) < drain_stall_permille) begin
                    drain_stall = int'($urandom_range(drain_stall_max - 1, 0));
                end else if (chance(drain_percent) != 0) begin
                    queue_words--;
                end
            end
            out_ready = queue_size - queue_words >= CREDIT;
            if (out_ready) begin
                out_credit = CREDIT;
            end
            if (monitor_enable && out_valid) begin
                if (out_credit == 0) begin
                    fail("slice word sent without queue credit");
                end else begin
                    out_credit--;
                end
                queue_words++;
                check_word();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status checks
    // ------------------------------------------------------------------------

    int error_pulses = 0;
    bit error_last = 1'b0;

    initial begin
        forever begin
            @(negedge core_clk);
            if (monitor_enable && sts_error && !error_last) begin
                error_pulses++;
                if (bad_word_cycle.size() == 0) begin
                    fail("sts_error pulse without a bad word");
                end else begin
                    if (cycle - bad_word_cycle[0] > ERROR_LATENCY) begin
                        fail($sformatf("sts_error %0d cycles after the bad word", cycle - bad_word_cycle[0]));
                    end
                    void'(bad_word_cycle.pop_front());
                end
            end
            if (bad_word_cycle.size() > 0 && cycle - bad_word_cycle[0] > ERROR_LATENCY) begin
                fail("no sts_error pulse for a bad word");
                void'(bad_word_cycle.pop_front());
            end
            error_last = monitor_enable && sts_error;
        end
    end

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------

    task automatic submit(string name, int flags = 0, int arg = 0);
        int id;
        id = load_slot(name);
        if (id < 0) begin
            return;
        end
        job_slot.push_back(id);
        job_flags.push_back(flags);
        job_arg.push_back(arg);
        expect_slot.push_back(id);
        jobs_submitted++;
    endtask

    function automatic bit all_done();
        return !active && job_slot.size() == 0 && expect_slot.size() == 0;
    endfunction

    task automatic wait_done(string what);
        int last_progress;
        int progress;
        last_progress = cycle;
        progress = words_seen + words_sent;
        while (!all_done()) begin
            @(negedge core_clk);
            if (words_seen + words_sent != progress) begin
                progress = words_seen + words_sent;
                last_progress = cycle;
            end
            if (cycle - last_progress > STALL_LIMIT) begin
                fail($sformatf("%s: stalled with %0d slots awaiting output, %0d words of the current slot sent",
                               what, expect_slot.size(), active_index));
                finish();
            end
        end
        repeat (32) @(negedge core_clk);
        if (sts_busy) begin
            fail($sformatf("%s: sts_busy still high with no slot in progress", what));
        end
    endtask

    // sts_busy must be high once a slot's words are arriving
    task automatic check_busy_in_slot();
        wait (active && active_index >= 16);
        @(negedge core_clk);
        if (!sts_busy) begin
            fail("sts_busy low in mid-slot");
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    task automatic reset_pulse(int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        drive_enable = 1'b0;
        repeat (cycles) begin
            @(negedge core_clk);
        end
        core_rst_n = 1'b1;
    endtask

    // One shift cycle with every clock gate open as the reset starts. The
    // monitors are off because a netlist shifts its flip-flops here, and the
    // reset must clear whatever that leaves behind.
    task automatic scan_reset();
        monitor_enable = 1'b0;
        @(negedge core_clk);
        core_rst_n   = 1'b0;
        drive_enable = 1'b0;
        scan_en      = 1'b1;
        scan_in      = 2'($urandom_range(3, 0));
        @(negedge core_clk);
        scan_en = 1'b0;
        scan_in = '0;
        repeat (RESET_CYCLES - 1) begin
            @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        repeat (4) begin
            @(negedge core_clk);
        end
        queue_words    = 0;
        drain_stall    = 0;
        monitor_enable = 1'b1;
        drive_enable   = 1'b1;
    endtask

    // out_valid must be low from four cycles into the reset until it ends
    initial begin
        int low_cycles;
        low_cycles = 0;
        forever begin
            @(negedge core_clk);
            low_cycles = core_rst_n ? 0 : low_cycles + 1;
            if (low_cycles > 4 && out_valid) begin
                fail("out_valid high during reset");
            end
            if (low_cycles > 4 && sts_busy) begin
                fail("sts_busy high during reset");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Finish
    // ------------------------------------------------------------------------

    task automatic finish();
        errors += load_errors;

        // Lost-edge guard, compared in the middle of a low phase where no
        // edge is on its way, and printed past the cap on failures
        @(negedge core_clk);
        #(core_low / 2.0 * 1ns);
        if (core_rises_seen != core_rises_sent) begin
            errors++;
            $display("BENCH FAIL at %0.3f ns: lost-edge guard: %0d core_clk rising edges generated, %0d seen",
                     now_ns(), core_rises_sent, core_rises_seen);
        end

        if (error_pulses != bad_words) begin
            fail($sformatf("%0d sts_error pulses for %0d bad words", error_pulses, bad_words));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors in test %s", errors, test_name);
        end
        $finish;
    endtask

    initial begin
        real limit_us;
        if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
            limit_us = 400.0;
        end
        #(limit_us * 1us);
        fail($sformatf("watchdog: test %s still running after %0.1f us, %0d slots awaiting output, word %0d of the current slot",
                       test_name, limit_us, expect_slot.size(), active_index));
        finish();
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    task automatic run_slots(string names [$], string what);
        foreach (names[k]) begin
            submit(names[k]);
        end
        wait_done(what);
    endtask

    task automatic test_workload();
        int id;
        int per_subband;
        gap_percent = 5;
        scramble_cfg = 1'b1;
        queue_size = 16;
        drain_stall_permille = 2;
        drain_stall_max = 40;
        id = load_slot("wl0");
        submit("wl0");
        check_busy_in_slot();
        wait_done("workload");
        per_subband = (last_word_cycle - first_word_cycle) / slot_subbands[id];
        $display("FIGURE subband_cycles %0d", per_subband);
        if (per_subband > SUBBAND_CYCLES_MAX) begin
            fail($sformatf("%0d cycles per subband, above the limit of %0d", per_subband, SUBBAND_CYCLES_MAX));
        end
        note($sformatf("%0d slice words from cycle %0d to cycle %0d", words_seen, first_word_cycle, last_word_cycle));
    endtask

    task automatic test_slots();
        gap_percent = 0;
        scramble_cfg = 1'b1;
        queue_size = 6;
        drain_percent = 30;
        drain_stall_permille = 10;
        drain_stall_max = 200;
        run_slots('{"ctl00", "ctl01", "ctl02", "ctl03", "ctl08"}, "back-to-back slots");
    endtask

    task automatic test_pauses();
        gap_percent = 2;
        pause_permille = 3;
        pause_max = 600;
        last_word_pause = 1500;
        drain_stall_permille = 2;
        drain_stall_max = 100;
        run_slots('{"ctl12", "ctl03", "ctl10", "ctl01"}, "input pauses");
    endtask

    task automatic test_reset();
        int threshold;
        gap_percent = 3;
        scramble_cfg = 1'b1;
        drain_stall_permille = 5;
        drain_stall_max = 30;
        submit("ctl04");
        submit("ctl05");
        threshold = 20 + int'($urandom_range(180, 0));
        wait (words_seen >= threshold);
        note($sformatf("reset after %0d slice words", words_seen));
        reset_pulse(RESET_CYCLES);
        job_slot.delete();
        job_flags.delete();
        job_arg.delete();
        expect_slot.delete();
        expect_beat = 0;
        active = 1'b0;
        queue_words = 0;
        drain_stall = 0;
        drive_enable = 1'b1;
        submit("ctl04");
        submit("ctl02");
        wait_done("slots after reset");

        // A second reset while the residuals of a slot arrive
        submit("ctl06");
        wait (active && active_index >= 20);
        reset_pulse(RESET_CYCLES);
        job_slot.delete();
        expect_slot.delete();
        expect_beat = 0;
        active = 1'b0;
        queue_words = 0;
        drive_enable = 1'b1;
        submit("ctl06");
        wait_done("slot after reset during residuals");

        // Shift cycle while idle
        scan_reset();
        submit("ctl09");
        wait_done("slot after a shift cycle and reset");
    endtask

    task automatic test_error();
        gap_percent = 5;
        submit("ctl03", JOB_FLIP_KIND, 10);
        submit("ctl08", JOB_FLIP_KIND, 100);
        submit("ctl14", JOB_EARLY_LAST, 50);
        submit("ctl01", JOB_NO_LAST);
        submit("ctl00");
        wait_done("slots with bad flags");
        if (bad_words != 4) begin
            fail($sformatf("bench setup: %0d bad words sent", bad_words));
        end
    endtask

    task automatic test_config();
        gap_percent = 5;
        scramble_cfg = 1'b1;
        run_slots('{"cfg0", "cfg1", "cfg2", "cfg3"}, "load and floor");
        run_slots('{"ctl07"}, "default load and floor");
    endtask

    // Subbands 16 and above of a long carrier
    task automatic test_long();
        gap_percent = 2;
        scramble_cfg = 1'b1;
        drain_stall_permille = 2;
        drain_stall_max = 40;
        run_slots('{"long"}, "long carrier");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        note($sformatf("test %s, seed %0d", test_name, seed));
        repeat (RESET_CYCLES + 4) begin
            @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        repeat (4) begin
            @(negedge core_clk);
        end
        drive_enable = 1'b1;
        monitor_enable = 1'b1;
        case (test_name)
            "workload":  test_workload();
            "slots":     test_slots();
            "numerics1": run_slots('{"rank1", "rank3", "weakant"}, "numerics");
            "numerics2": run_slots('{"layers", "highamp", "lowamp", "satbank", "satword"}, "numerics");
            "snr":       run_slots('{"snrfull", "snrshort"}, "known SNR");
            "short":     run_slots('{"len01", "len05"}, "short last subband");
            "pauses":    test_pauses();
            "reset":     test_reset();
            "error":     test_error();
            "config":    test_config();
            "long":      test_long();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        finish();
    end

endmodule
