// ----------------------------------------------------------------------------
// irc_slot_tb.sv : full-bandwidth slot run of irc_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module irc_slot_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int ADDR_ENABLE  = 'h04;
    localparam int ADDR_STATUS  = 'h14;
    localparam int ADDR_RBS     = 'h20;
    localparam int ADDR_DROPPED = 'h30;

    localparam int MAX_SLOTS    = 8;
    localparam int POOL_WORDS   = 100000;
    localparam int POOL_BEATS   = 80000;
    localparam int STALL_LIMIT  = 100000;
    localparam int SLOT_LIMIT   = 530000;
    localparam string CASE_DIR  = "tests/cases/";

    // Estimator source orders
    localparam int SOURCE_ROUND_ROBIN = 0;
    localparam int SOURCE_SERIAL      = 1;
    localparam int SOURCE_PRIORITY    = 2;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // 943 ps split into 472 ps low and 471 ps high, and 10 ns for reg_clk
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;

    always begin
        #0.472;
        core_clk = 1'b1;
        #0.471;
        core_clk = 1'b0;
    end

    initial begin
        #3.217;
        forever begin
            reg_clk = 1'b1;
            #5.0;
            reg_clk = 1'b0;
            #5.0;
        end
    end

    // Rising core_clk edges since time zero; a transfer sampled at a falling
    // edge completes at edge cycle + 1
    int cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         core_rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic [3:0]   in_ready;
    logic [255:0] in_data = '0;
    logic [1:0]   in_carrier = '0;
    logic         in_kind = 1'b0;
    logic         in_last = 1'b0;
    logic         out_valid;
    logic         out_ready = 1'b1;
    logic [255:0] out_data;
    logic [7:0]   out_exp;
    logic [15:0]  out_sinr;
    logic [1:0]   out_carrier;
    logic [4:0]   out_subband;
    logic [7:0]   out_tone;
    logic [1:0]   out_layer;
    logic         out_last;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [9:0]   scan_out;

    irc_top dut (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .in_carrier  (in_carrier),
        .in_kind     (in_kind),
        .in_last     (in_last),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data),
        .out_exp     (out_exp),
        .out_sinr    (out_sinr),
        .out_carrier (out_carrier),
        .out_subband (out_subband),
        .out_tone    (out_tone),
        .out_layer   (out_layer),
        .out_last    (out_last),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .scan_in     (10'b0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40) begin
            $display("SLOT ERROR at cycle %0d: %s", cycle, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [255:0] word_pool [POOL_WORDS];
    logic [319:0] beat_pool [POOL_BEATS];

    string slot_name  [MAX_SLOTS];
    int    slot_rbs   [MAX_SLOTS];
    int    slot_words [MAX_SLOTS];
    int    slot_beats [MAX_SLOTS];
    int    word_base  [MAX_SLOTS];
    int    beat_base  [MAX_SLOTS];
    int    slot_count = 0;
    int    words_used = 0;
    int    beats_used = 0;

    // Every slot uses the reset values of LOAD, FLOOR and SINR_FLOOR
    function automatic int load_slot(string name);
        logic [31:0] info [8];
        int id;
        int rbs;
        for (id = 0; id < slot_count; id++) begin
            if (slot_name[id] == name) begin
                return id;
            end
        end
        for (int index = 0; index < 8; index++) begin
            info[index] = '0;
        end
        $readmemh({CASE_DIR, name, ".info.hex"}, info);
        rbs = int'(info[0]);
        if (rbs == 0 || int'(info[4]) != 60 * rbs || int'(info[5]) != 48 * rbs
                || info[1] != 32'h40 || info[2] != 32'h10 || info[3] != 32'h1) begin
            fail($sformatf("case %s: missing or inconsistent info file", name));
            return -1;
        end
        if (slot_count == MAX_SLOTS || words_used + 60 * rbs > POOL_WORDS
                || beats_used + 48 * rbs > POOL_BEATS) begin
            fail($sformatf("case %s: vector pool full", name));
            return -1;
        end

        id = slot_count;
        slot_count++;
        slot_name[id]  = name;
        slot_rbs[id]   = rbs;
        slot_words[id] = 60 * rbs;
        slot_beats[id] = 48 * rbs;
        word_base[id]  = words_used;
        beat_base[id]  = beats_used;
        words_used += slot_words[id];
        beats_used += slot_beats[id];

        // Sentinels catch files shorter than the info says
        word_pool[word_base[id] + slot_words[id] - 1] = '1;
        beat_pool[beat_base[id] + slot_beats[id] - 1] = '1;
        $readmemh({CASE_DIR, name, ".word.hex"}, word_pool, word_base[id]);
        $readmemh({CASE_DIR, name, ".beat.hex"}, beat_pool, beat_base[id]);
        if (&word_pool[word_base[id] + slot_words[id] - 1] || &beat_pool[beat_base[id] + slot_beats[id] - 1]) begin
            fail($sformatf("case %s: vector file shorter than the info says", name));
        end
        return id;
    endfunction

    // ------------------------------------------------------------------------
    // Register master
    // ------------------------------------------------------------------------

    task automatic reg_access(input bit write, input int addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        int waited;
        @(negedge reg_clk);
        reg_write = write;
        reg_addr  = 8'(addr);
        reg_wdata = wdata;
        reg_req   = 1'b1;
        waited = 0;
        while (!reg_ack && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
        if (!reg_ack) begin
            fail($sformatf("no reg_ack for the access to 0x%02x", addr));
        end
        rdata = reg_rdata;
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
    endtask

    task automatic reg_write_value(int addr, int value);
        logic [31:0] unused;
        reg_access(1'b1, addr, 32'(value), unused);
    endtask

    task automatic reg_expect(int addr, logic [31:0] value);
        logic [31:0] data;
        reg_access(1'b0, addr, '0, data);
        if (data !== value) begin
            fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", addr, data, value));
        end
    endtask

    // ------------------------------------------------------------------------
    // Estimator
    // ------------------------------------------------------------------------

    // One slot per carrier and scenario; -1 leaves the carrier idle
    int  carrier_slot [4];
    int  sent         [4];
    int  first_word   [4];
    int  last_word    [4];
    int  source;
    bit  driving = 1'b0;
    int  turn = 0;
    int  last_progress = 0;

    function automatic bit words_left(int c);
        return carrier_slot[c] >= 0 && sent[c] < slot_words[carrier_slot[c]];
    endfunction

    // Serial source, only the lowest carrier with words left may send
    function automatic bit may_send(int c);
        if (!words_left(c)) begin
            return 1'b0;
        end
        if (source == SOURCE_SERIAL) begin
            for (int k = 0; k < c; k++) begin
                if (words_left(k)) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // The estimator decides at the falling edge, where the registered
    // in_ready already holds its value for the coming rising edge. The
    // round-robin source offers the next ready carrier in turn, and the
    // priority source the lowest ready carrier that has words left.
    initial begin
        forever begin
            int c;
            int id;
            @(negedge core_clk);
            in_valid = 1'b0;
            if (!driving) begin
                continue;
            end
            c = -1;
            for (int step = 0; step < 4; step++) begin
                int candidate;
                candidate = source == SOURCE_ROUND_ROBIN ? (turn + step) % 4 : step;
                if (c < 0 && may_send(candidate) && in_ready[candidate]) begin
                    c = candidate;
                end
            end
            if (c < 0) begin
                continue;
            end
            turn = (c + 1) % 4;
            id = carrier_slot[c];
            in_valid   = 1'b1;
            in_carrier = 2'(c);
            in_data    = word_pool[word_base[id] + sent[c]];
            in_kind    = sent[c] >= 12 * slot_rbs[id];
            in_last    = sent[c] == slot_words[id] - 1;
            if (sent[c] == 0) begin
                first_word[c] = cycle + 1;
            end
            if (in_last) begin
                last_word[c] = cycle + 1;
            end
            sent[c]++;
            last_progress = cycle + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Combiner
    // ------------------------------------------------------------------------

    int  beats_seen [4];
    int  last_beat  [4];
    int  mismatches = 0;

    // out_ready stays high, so every beat with out_valid at the falling edge
    // is transferred at the next rising edge
    initial begin
        forever begin
            int c;
            int id;
            int beat;
            logic [319:0] record;
            @(negedge core_clk);
            if (out_valid !== 1'b1) begin
                if (out_valid !== 1'b0) begin
                    fail("out_valid is unknown");
                end
                continue;
            end
            c = int'(out_carrier);
            id = carrier_slot[c];
            if (id < 0 || beats_seen[c] >= slot_beats[id]) begin
                fail($sformatf("unexpected beat on carrier %0d (subband %0d tone %0d layer %0d)",
                               c, out_subband, out_tone, out_layer));
                continue;
            end
            beat = beats_seen[c];
            record = beat_pool[beat_base[id] + beat];
            if (out_data !== record[255:0] || out_exp !== record[263:256] || out_sinr !== record[279:264]
                    || out_subband !== record[284:280] || out_tone !== record[295:288]
                    || out_layer !== record[297:296] || out_last !== record[304]) begin
                string data_note;
                data_note = "";
                if (out_data !== record[255:0]) begin
                    data_note = ", data differs";
                end
                mismatches++;
                fail($sformatf("carrier %0d slot %s beat %0d: got sb %0d tone %0d layer %0d last %0d exp %0d sinr %0d, expected sb %0d tone %0d layer %0d last %0d exp %0d sinr %0d%s",
                               c, slot_name[id], beat, out_subband, out_tone, out_layer, out_last,
                               out_exp, out_sinr, record[284:280], record[295:288], record[297:296],
                               record[304], record[263:256], record[279:264], data_note));
            end
            beats_seen[c]++;
            last_beat[c] = cycle + 1;
            last_progress = cycle + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------------

    int limit_cycles;
    bit all_pass = 1'b1;
    int used_carriers = 0;

    function automatic bit carrier_done(int c);
        return carrier_slot[c] < 0
            || (sent[c] == slot_words[carrier_slot[c]] && beats_seen[c] == slot_beats[carrier_slot[c]]);
    endfunction

    task automatic run_scenario(string name, string names[4], int order);
        int first;
        int last;
        int worst;
        int span;
        int errors_before;
        bit pass;
        string figure;
        string verdict;

        // Bandwidths are written while every carrier is idle
        for (int c = 0; c < 4; c++) begin
            carrier_slot[c] = names[c] == "" ? -1 : load_slot(names[c]);
            sent[c] = 0;
            beats_seen[c] = 0;
            first_word[c] = -1;
            last_word[c] = -1;
            last_beat[c] = -1;
            if (carrier_slot[c] >= 0) begin
                reg_write_value(ADDR_RBS + 4 * c, slot_rbs[carrier_slot[c]]);
                used_carriers |= 1 << c;
            end
        end
        for (int c = 0; c < 4; c++) begin
            if (names[c] != "" && carrier_slot[c] < 0) begin
                $display("SCENARIO %s slot %s missing, FAIL", name, names[c]);
                all_pass = 1'b0;
                return;
            end
        end
        errors_before = errors;
        source = order;
        last_progress = cycle;
        driving = 1'b1;

        while (!(carrier_done(0) && carrier_done(1) && carrier_done(2) && carrier_done(3))) begin
            @(negedge core_clk);
            if (cycle - last_progress > STALL_LIMIT) begin
                for (int c = 0; c < 4; c++) begin
                    if (carrier_slot[c] >= 0) begin
                        fail($sformatf("%s: carrier %0d stalled after %0d of %0d words and %0d of %0d beats",
                                       name, c, sent[c], slot_words[carrier_slot[c]],
                                       beats_seen[c], slot_beats[carrier_slot[c]]));
                    end
                end
                break;
            end
        end
        driving = 1'b0;
        repeat (40) @(negedge core_clk);

        // From a slot's first accepted word to its last weight, per carrier and
        // across the carriers that run together
        first = -1;
        last = -1;
        worst = 0;
        pass = 1'b1;
        for (int c = 0; c < 4; c++) begin
            int id;
            id = carrier_slot[c];
            if (id < 0) begin
                continue;
            end
            if (!carrier_done(c)) begin
                pass = 1'b0;
                $display("SCENARIO %s carrier %0d, %0d RBs: incomplete, %0d of %0d beats",
                         name, c, slot_rbs[id], beats_seen[c], slot_beats[id]);
                continue;
            end
            span = last_beat[c] - first_word[c];
            $display("SCENARIO %s carrier %0d, %0d RBs: first word at cycle %0d, last word at cycle %0d, last weight at cycle %0d, %0d cycles",
                     name, c, slot_rbs[id], first_word[c], last_word[c], last_beat[c], span);
            worst = span > worst ? span : worst;
            first = (first < 0 || first_word[c] < first) ? first_word[c] : first;
            last = last_beat[c] > last ? last_beat[c] : last;
        end
        if (order != SOURCE_SERIAL) begin
            worst = last - first;
        end else begin
            $display("SCENARIO %s serial source: %0d cycles from the first word to the last weight, not judged",
                     name, last - first);
        end

        // Enable in force for every carrier that has had a slot, nothing busy, no error
        reg_expect(ADDR_STATUS, 32'(used_carriers << 8));
        for (int c = 0; c < 4; c++) begin
            reg_expect(ADDR_DROPPED + 4 * c, 0);
        end

        pass = pass && worst <= limit_cycles && errors == errors_before;
        figure = order == SOURCE_SERIAL ? "worst carrier slot" : "slot";
        verdict = pass ? "PASS" : "FAIL";
        $display("SCENARIO %s %s: %0d cycles, limit %0d, %0d beat mismatches, %s", name,
                 figure, worst, limit_cycles, mismatches, verdict);
        all_pass = all_pass && pass;
        mismatches = 0;
    endtask

    initial begin
        string list;
        string names [4];
        int    start;
        if (!$value$plusargs("limit_cycles=%d", limit_cycles)) begin
            limit_cycles = SLOT_LIMIT;
        end
        if (!$value$plusargs("scenarios=%s", list)) begin
            list = "equal,mixed,sequential,priority,priority_mixed";
        end

        // Power-on reset, then every carrier enabled
        #400.0;
        core_rst_n = 1'b1;
        #30.0;
        reg_rst_n = 1'b1;
        repeat (8) @(negedge reg_clk);
        reg_write_value(ADDR_ENABLE, 'hF);

        // Comma-separated scenario names
        start = 0;
        for (int index = 0; index <= list.len(); index++) begin
            string name;
            if (index < list.len() && list[index] != ",") begin
                continue;
            end
            name = list.substr(start, index - 1);
            start = index + 1;
            case (name)
                "equal": begin
                    names = '{"slot_full0", "slot_full1", "slot_full2", "slot_full3"};
                    run_scenario(name, names, SOURCE_ROUND_ROBIN);
                end
                "mixed": begin
                    names = '{"slot_bw217", "slot_bw051", "slot_full3", "slot_bw106"};
                    run_scenario(name, names, SOURCE_ROUND_ROBIN);
                end
                "sequential": begin
                    names = '{"slot_full0", "slot_full1", "slot_full2", "slot_full3"};
                    run_scenario(name, names, SOURCE_SERIAL);
                end
                "priority": begin
                    names = '{"slot_full0", "slot_full1", "slot_full2", "slot_full3"};
                    run_scenario(name, names, SOURCE_PRIORITY);
                end
                "priority_mixed": begin
                    names = '{"slot_full0", "slot_bw051", "slot_bw217", "slot_bw106"};
                    run_scenario(name, names, SOURCE_PRIORITY);
                end
                "short": begin
                    names = '{"slot_bw051", "", "", ""};
                    run_scenario(name, names, SOURCE_ROUND_ROBIN);
                end
                "corrupt": begin
                    names = '{"", "slot_bad012", "", ""};
                    run_scenario(name, names, SOURCE_ROUND_ROBIN);
                end
                default: begin
                    $display("SCENARIO %s unknown, FAIL", name);
                    all_pass = 1'b0;
                end
            endcase
        end

        if (all_pass && errors == 0) begin
            $display("SLOT PASS");
        end else begin
            $display("SLOT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
