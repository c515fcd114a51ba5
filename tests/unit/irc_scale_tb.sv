// ----------------------------------------------------------------------------
// irc_scale_tb.sv : scaler against the reference model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module irc_scale_tb;

    localparam int MAX_CASES = 8192;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         port_clear = 1'b1;
    logic [15:0]  cfg_sinr_floor = 16'd0;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [255:0] in_word = '0;
    logic [16:0]  in_tag = '0;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [255:0] out_data;
    logic [7:0]   out_exp;
    logic [15:0]  out_sinr;
    logic [1:0]   out_carrier;
    logic [4:0]   out_subband;
    logic [7:0]   out_tone;
    logic [1:0]   out_layer;
    logic         out_last;

    always #0.5 clk = ~clk;

    irc_scale dut (
        .clk            (clk),
        .rst            (rst),
        .port_clear     (port_clear),
        .scan_en        (1'b0),
        .cfg_sinr_floor (cfg_sinr_floor),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_word        (in_word),
        .in_carrier     (in_tag[16:15]),
        .in_subband     (in_tag[14:10]),
        .in_tone        (in_tag[9:2]),
        .in_layer       (in_tag[1:0]),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_exp        (out_exp),
        .out_sinr       (out_sinr),
        .out_carrier    (out_carrier),
        .out_subband    (out_subband),
        .out_tone       (out_tone),
        .out_layer      (out_layer),
        .out_last       (out_last)
    );

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    logic [15:0]  case_floor [MAX_CASES];
    logic [16:0]  case_tag   [MAX_CASES];
    logic [255:0] case_word  [MAX_CASES];
    logic [255:0] case_data  [MAX_CASES];
    logic [7:0]   case_exp   [MAX_CASES];
    logic [15:0]  case_sinr  [MAX_CASES];
    int           case_count = 0;

    task automatic load_cases(input string path);
        int    handle;
        int    fields;
        string header;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        void'($fgets(header, handle));
        while (!$feof(handle) && case_count < MAX_CASES) begin
            fields = $fscanf(handle, "%h %h %h %h %h %h\n", case_floor[case_count], case_tag[case_count],
                             case_word[case_count], case_data[case_count], case_exp[case_count], case_sinr[case_count]);
            if (fields == 6) begin
                case_count++;
            end
        end
        $fclose(handle);
    endtask

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    int     errors = 0;
    int     received = 0;
    int     cycle = 0;
    int     last_beat_cycle = 0;
    int     slow_beats = 0;
    int     group_start = 0;
    logic   held = 1'b0;
    logic [255:0] held_data;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (held && (!out_valid || out_data != held_data)) begin
            $display("ERROR cycle %0d: output changed while stalled", cycle);
            errors++;
        end
        held <= out_valid && !out_ready;
        held_data <= out_data;
        if (out_valid && out_ready) begin
            if (received >= case_count) begin
                $display("ERROR unexpected output beat");
                errors++;
            end else begin
                if (out_data != case_data[received] || out_exp != case_exp[received] || out_sinr != case_sinr[received]
                    || {out_carrier, out_subband, out_tone, out_layer} != case_tag[received]
                    || out_last != case_word[received][254]) begin
                    if (errors < 10) begin
                        $display("ERROR case %0d: got %h %h %h, expected %h %h %h", received,
                                 out_data, out_exp, out_sinr, case_data[received], case_exp[received], case_sinr[received]);
                    end
                    errors++;
                end
                if (received > group_start && cycle - last_beat_cycle > 4) begin
                    slow_beats++;
                end
            end
            last_beat_cycle <= cycle;
            received++;
        end
    end

    // Words go to the two dividers in turn. A word taken 8 cycles after the
    // word two before it restarts a divider in the cycle after its last step.
    int capture_cycle [2] = '{-100, -100};
    int captures = 0;
    int restarts = 0;

    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            if (cycle - capture_cycle[captures % 2] == 8) begin
                restarts++;
            end
            capture_cycle[captures % 2] <= cycle;
            captures++;
        end
    end

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    int pass_mode = 0;

    task automatic drain(input int expected);
        int timeout;
        timeout = 0;
        while (received < expected && timeout < 10000) begin
            @(posedge clk);
            timeout++;
        end
        if (received < expected) begin
            $display("ERROR timeout waiting for output %0d", received);
            errors++;
            received = expected;
        end
    endtask

    task automatic run_pass(input int mode);
        pass_mode = mode;
        received = 0;
        for (int index = 0; index < case_count; index++) begin
            if (index == 0 || case_floor[index] != case_floor[index - 1]) begin
                @(negedge clk);
                in_valid = 1'b0;
                drain(index);
                @(negedge clk);
                cfg_sinr_floor = case_floor[index];
                group_start = index;
            end
            @(negedge clk);
            while (mode == 1 && ($urandom % 4) == 0) begin
                in_valid = 1'b0;
                @(negedge clk);
            end
            in_valid = 1'b1;
            in_word = case_word[index];
            in_tag = case_tag[index];

            // in_ready only changes on the rising edge, so it is sampled mid-cycle
            while (!in_ready) begin
                @(negedge clk);
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        drain(case_count);
    endtask

    always @(negedge clk) begin
        if (pass_mode == 1) begin
            out_ready = ($urandom % 3) != 0;
        end else begin
            out_ready = 1'b1;
        end
    end

    initial begin
        string path;
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/top_scale.txt";
        end
        load_cases(path);
        if (case_count == 0) begin
            $display("FAIL no cases in %s", path);
            $finish;
        end
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        port_clear = 1'b0;

        run_pass(0);
        if (slow_beats != 0) begin
            $display("ERROR %0d output beats came later than 4 cycles after the previous one", slow_beats);
            errors++;
        end
        if (restarts < case_count / 2) begin
            $display("ERROR only %0d of %0d words restarted a divider at once", restarts, case_count);
            errors++;
        end
        run_pass(1);

        if (errors == 0) begin
            $display("PASS irc_scale_tb: %0d words, two passes", case_count);
        end else begin
            $display("FAIL irc_scale_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
