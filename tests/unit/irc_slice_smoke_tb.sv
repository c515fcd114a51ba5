// ----------------------------------------------------------------------------
// irc_slice_smoke_tb.sv : irc_slice smoke bench on model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module irc_slice_smoke_tb #(
    parameter int LANES = 4
);

    localparam int MAX_SLOTS   = 8;
    localparam int MAX_INPUTS  = 16384;
    localparam int MAX_OUTPUTS = 16384;
    localparam int MAX_BANDS   = 64;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         core_rst_n;
    logic         in_valid;
    logic         in_ready;
    logic [255:0] in_data;
    logic         in_kind;
    logic         in_last;
    logic         out_valid;
    logic         out_ready;
    logic [255:0] out_data;
    logic [8:0]   cfg_rbs;
    logic [15:0]  cfg_load;
    logic [15:0]  cfg_floor;
    logic         sts_busy;
    logic         sts_error;
    logic [1:0]   scan_out;

    always #5 clk = ~clk;

    irc_slice #(
        .LANES (LANES)
    ) dut (
        .core_clk   (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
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
    // Vectors and options
    // ------------------------------------------------------------------------

    logic [47:0]  config_words   [MAX_SLOTS + 1];
    logic [255:0] input_words    [MAX_INPUTS];
    logic [255:0] expected_words [MAX_OUTPUTS];

    string case_path;
    int    out_ready_pct;
    int    in_valid_pct;
    int    ready_lag;
    int    in_credit;
    int    credit_left;
    int    seed;
    int    flip_kind;
    longint reset_at;
    logic   restart = 1'b0;
    int     restart_slot;
    int    slot_count;
    int    input_total;
    int    output_total;
    int    slot_rbs    [MAX_SLOTS];
    int    slot_first  [MAX_SLOTS];
    int    slot_output [MAX_SLOTS];

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    longint cycle;
    int     input_index;
    int     output_index;
    int     mismatches;
    int     protocol_errors;
    int     error_pulses;
    int     fifo_peak;
    logic   ready_history [4];
    logic   out_ready_history [2];

    int     band_count;
    int     band_end_word [MAX_BANDS];
    longint band_end_cycle [MAX_BANDS];
    int     band_rbs [MAX_BANDS];
    int     band_slot [MAX_BANDS];
    longint slot_start_cycle [MAX_SLOTS];
    longint slot_cov_cycle [MAX_SLOTS];
    longint slot_end_cycle [MAX_SLOTS];
    longint idle_cov [MAX_SLOTS][LANES];
    longint idle_solve [MAX_SLOTS][LANES];
    longint hold_cycles [MAX_SLOTS];
    int     seq_slot;
    logic [2:0] last_phase;

    function automatic string describe(input logic [255:0] word);
        return $sformatf("w_exp %0d g_mant %03x s_exp %0d rb %0d last %0d x0 %07x",
                         $signed(word[230:224]), word[242:231], $signed(word[249:243]),
                         word[253:250], word[254], word[27:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Set-up
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $fatal(1, "FAIL: +case=<path prefix> is required");
        end
        if (!$value$plusargs("out_ready_pct=%d", out_ready_pct)) out_ready_pct = 70;
        if (!$value$plusargs("in_valid_pct=%d", in_valid_pct)) in_valid_pct = 80;
        if (!$value$plusargs("ready_lag=%d", ready_lag)) ready_lag = 0;
        if (ready_lag < 0 || ready_lag > 3) $fatal(1, "FAIL: +ready_lag must be 0 to 3");
        if (!$value$plusargs("in_credit=%d", in_credit)) in_credit = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("flip_kind=%d", flip_kind)) flip_kind = -1;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
        void'($urandom(seed));

        for (int i = 0; i < MAX_INPUTS; i++) input_words[i] = 'x;
        for (int i = 0; i < MAX_OUTPUTS; i++) expected_words[i] = 'x;
        $readmemh({case_path, ".cfg.hex"}, config_words);
        $readmemh({case_path, ".in.hex"}, input_words);
        $readmemh({case_path, ".out.hex"}, expected_words);

        slot_count   = int'(config_words[0]);
        input_total  = 0;
        output_total = 0;
        band_count   = 0;
        for (int s = 0; s < slot_count; s++) begin
            int remaining;
            slot_rbs[s]   = int'(config_words[s + 1][40:32]);
            slot_first[s]  = input_total;
            slot_output[s] = output_total;
            input_total  += 60 * slot_rbs[s];
            remaining     = slot_rbs[s];
            while (remaining > 0) begin
                int rb;
                rb = (remaining > 12) ? 12 : remaining;
                output_total           += 48 * rb;
                band_end_word[band_count] = output_total;
                band_rbs[band_count]      = rb;
                band_slot[band_count]     = s;
                band_count++;
                remaining -= rb;
            end
        end
        if (^expected_words[output_total - 1] === 1'bx || ^input_words[input_total - 1] === 1'bx) begin
            $fatal(1, "FAIL: vector files of %s are shorter than their configuration", case_path);
        end
        $display("case %s: LANES %0d, %0d slots, %0d input words, %0d slice words",
                 case_path, LANES, slot_count, input_total, output_total);
    end

    // ------------------------------------------------------------------------
    // Reset and stimulus (driven on the falling edge)
    // ------------------------------------------------------------------------

    initial begin
        core_rst_n = 1'b0;
        in_valid   = 1'b0;
        in_data    = '0;
        in_kind    = 1'b0;
        in_last    = 1'b0;
        out_ready  = 1'b0;
        cfg_rbs    = 9'd0;
        cfg_load   = 16'd0;
        cfg_floor  = 16'd0;
        repeat (20) @(negedge clk);
        core_rst_n = 1'b1;

        // A core reset in mid-run ends the slots in progress; the stream
        // restarts at the first slot that had not been sent completely
        if (reset_at > 0) begin
            int slot;
            while (cycle < reset_at) @(negedge clk);
            core_rst_n = 1'b0;
            repeat (20) @(negedge clk);
            slot = 0;
            while (slot + 1 < slot_count && input_index > slot_first[slot + 1]) slot++;
            if (input_index > slot_first[slot] && slot + 1 < slot_count && input_index == slot_first[slot + 1]) slot++;
            $display("core reset at cycle %0d, stream restarts at slot %0d", reset_at, slot);
            restart_slot = slot;
            restart      = 1'b1;
            @(negedge clk);
            @(negedge clk);
            restart      = 1'b0;
            core_rst_n   = 1'b1;
        end
    end

    always @(negedge clk) begin
        int slot;
        int offset;
        if (restart) begin
            input_index <= slot_first[restart_slot];
        end
        if (core_rst_n) begin
            out_ready <= ($urandom_range(99) < out_ready_pct);
            in_valid  <= 1'b0;
            // With +in_credit=N, N words may follow the last cycle in_ready was high
            if (in_ready) begin
                credit_left = in_credit;
            end
            if (input_index < input_total && $urandom_range(99) < in_valid_pct
                && ((in_credit > 0) ? (credit_left > 0) : ((ready_lag == 0) ? in_ready : ready_history[ready_lag - 1]))) begin
                credit_left = credit_left - 1;
                slot = 0;
                while (slot + 1 < slot_count && input_index >= slot_first[slot + 1]) slot++;
                offset = input_index - slot_first[slot];
                in_valid  <= 1'b1;
                in_data   <= input_words[input_index];
                in_kind   <= (offset >= 12 * slot_rbs[slot]) ^ (input_index == flip_kind);
                in_last   <= offset == 60 * slot_rbs[slot] - 1;
                if (offset == 0) begin
                    cfg_rbs   <= 9'(slot_rbs[slot]);
                    cfg_load  <= config_words[slot + 1][31:16];
                    cfg_floor <= config_words[slot + 1][15:0];
                end
                input_index <= input_index + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks and measurements (sampled on the rising edge)
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;
        ready_history[0] <= in_ready;
        for (int k = 1; k < 4; k++) ready_history[k] <= ready_history[k - 1];
        out_ready_history[0] <= out_ready;
        out_ready_history[1] <= out_ready_history[0];

        if (restart) begin
            output_index <= slot_output[restart_slot];
            seq_slot     <= restart_slot;
            last_phase   <= 3'd0;
        end
        if (core_rst_n) begin
            if (sts_error) begin
                error_pulses <= error_pulses + 1;
            end
            if (int'(dut.fifo_count) > fifo_peak) fifo_peak <= int'(dut.fifo_count);
            if (dut.fifo_count > 4'd5) begin
                $display("FAIL: input FIFO overflow at cycle %0d", cycle);
                protocol_errors <= protocol_errors + 1;
            end
            if (out_valid) begin
                if (!out_ready_history[1]) begin
                    $display("FAIL: out_valid at cycle %0d without out_ready two cycles earlier", cycle);
                    protocol_errors <= protocol_errors + 1;
                end
                if (output_index >= output_total) begin
                    $display("FAIL: extra slice word at cycle %0d", cycle);
                    mismatches <= mismatches + 1;
                end else if (out_data !== expected_words[output_index]) begin
                    if (mismatches < 8) begin
                        $display("MISMATCH word %0d cycle %0d", output_index, cycle);
                        $display("  got      %s", describe(out_data));
                        $display("  expected %s", describe(expected_words[output_index]));
                    end
                    mismatches <= mismatches + 1;
                end
                for (int b = 0; b < band_count; b++) begin
                    if (band_end_word[b] == output_index + 1) band_end_cycle[b] <= cycle;
                end
                output_index <= output_index + 1;
            end

            // Phase times and lane use per slot
            last_phase <= dut.u_seq.phase;
            if (last_phase == 3'd0 && dut.u_seq.phase != 3'd0) slot_start_cycle[seq_slot] <= cycle;
            if (last_phase == 3'd2 && dut.u_seq.phase == 3'd3) slot_cov_cycle[seq_slot] <= cycle;
            if (last_phase == 3'd3 && dut.u_seq.phase == 3'd0) begin
                slot_end_cycle[seq_slot] <= cycle;
                seq_slot <= seq_slot + 1;
            end
            for (int l = 0; l < LANES; l++) begin
                if (!dut.lane_op_valid[l] && dut.u_seq.phase == 3'd2) idle_cov[seq_slot][l] <= idle_cov[seq_slot][l] + 1;
                if (!dut.lane_op_valid[l] && dut.u_seq.phase == 3'd3) idle_solve[seq_slot][l] <= idle_solve[seq_slot][l] + 1;
            end
            if (dut.solve_hold) hold_cycles[seq_slot] <= hold_cycles[seq_slot] + 1;
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    initial begin
        longint last_progress;
        int     last_count;
        int     expected_pulses;
        cycle           = 0;
        input_index     = 0;
        output_index    = 0;
        mismatches      = 0;
        protocol_errors = 0;
        error_pulses    = 0;
        fifo_peak       = 0;
        credit_left     = 0;
        seq_slot        = 0;
        last_phase      = 3'd0;
        for (int k = 0; k < 4; k++) ready_history[k] = 1'b0;
        for (int s = 0; s < MAX_SLOTS; s++) begin
            hold_cycles[s] = 0;
            for (int l = 0; l < LANES; l++) begin
                idle_cov[s][l]   = 0;
                idle_solve[s][l] = 0;
            end
        end
        last_progress = 0;
        last_count    = 0;
        while (output_index < output_total || sts_busy) begin
            @(posedge clk);
            if (output_index != last_count) begin
                last_count    = output_index;
                last_progress = cycle;
            end
            if (cycle - last_progress > 200000) begin
                $display("FAIL: no slice word for 200000 cycles (%0d of %0d words)", output_index, output_total);
                $finish;
            end
        end
        repeat (50) @(posedge clk);

        // Measurements
        for (int s = 0; s < slot_count; s++) begin
            $display("slot %0d: %0d RBs, %0d cycles (covariance %0d, factor and solve %0d), LDL hold %0d",
                     s, slot_rbs[s], slot_end_cycle[s] - slot_start_cycle[s],
                     slot_cov_cycle[s] - slot_start_cycle[s], slot_end_cycle[s] - slot_cov_cycle[s],
                     hold_cycles[s]);
            for (int l = 0; l < LANES; l++) begin
                $display("  lane %0d idle: %0d covariance cycles, %0d solve cycles", l, idle_cov[s][l], idle_solve[s][l]);
            end
        end
        for (int b = 0; b < band_count; b++) begin
            if (b > 0 && band_slot[b] == band_slot[b - 1]) begin
                $display("subband %0d (slot %0d, %0d RBs): last word %0d cycles after the previous subband's",
                         b, band_slot[b], band_rbs[b], band_end_cycle[b] - band_end_cycle[b - 1]);
            end
        end

        $display("input FIFO peak occupancy %0d", fifo_peak);
        expected_pulses = (flip_kind >= 0) ? 1 : 0;
        if (error_pulses != expected_pulses) begin
            $display("FAIL: %0d sts_error pulses, expected %0d", error_pulses, expected_pulses);
            protocol_errors++;
        end
        if (mismatches == 0 && protocol_errors == 0 && output_index == output_total) begin
            $display("PASS: %0d slice words match the model", output_total);
        end else begin
            $display("FAIL: %0d mismatches, %0d protocol errors, %0d of %0d words", mismatches, protocol_errors,
                     output_index, output_total);
        end
        $finish;
    end

endmodule
