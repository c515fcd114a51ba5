// ----------------------------------------------------------------------------
// irc_lane_tb.sv : lane testbench against model operation streams
// ----------------------------------------------------------------------------

module irc_lane_tb;

    logic         clk = 1'b0;
    logic         rst;
    logic         active;
    logic         op_valid;
    logic [1:0]   op_kind;
    logic [2:0]   op_acc;
    logic [1:0]   op_init;
    logic [2:0]   op_init_idx;
    logic [79:0]  op_init_val;
    logic         op_neg;
    logic         op_conj;
    logic [1:0]   op_a_src;
    logic [2:0]   op_a_idx;
    logic [31:0]  op_a_val;
    logic         op_b_src;
    logic [2:0]   op_b_idx;
    logic [31:0]  op_b_val;
    logic [5:0]   op_shift;
    logic         op_last;
    logic         op_wb;
    logic [2:0]   op_wb_idx;
    logic         op_gain;
    logic         op_gain_clear;
    logic [255:0] bus;
    logic         ld_valid;
    logic [1:0]   ld_col;
    logic [255:0] ld_data;
    logic [1:0]   rd_col;
    logic [255:0] rd_data;
    logic [35:0]  rd_gain;
    logic         res_valid;
    logic [79:0]  res_acc;
    logic [31:0]  res16;

    always #5 clk = ~clk;

    irc_lane dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .active        (active),
        .op_valid      (op_valid),
        .op_kind       (op_kind),
        .op_acc        (op_acc),
        .op_init       (op_init),
        .op_init_idx   (op_init_idx),
        .op_init_val   (op_init_val),
        .op_neg        (op_neg),
        .op_conj       (op_conj),
        .op_a_src      (op_a_src),
        .op_a_idx      (op_a_idx),
        .op_a_val      (op_a_val),
        .op_b_src      (op_b_src),
        .op_b_idx      (op_b_idx),
        .op_b_val      (op_b_val),
        .op_shift      (op_shift),
        .op_last       (op_last),
        .op_wb         (op_wb),
        .op_wb_idx     (op_wb_idx),
        .op_gain       (op_gain),
        .op_gain_clear (op_gain_clear),
        .bus           (bus),
        .ld_valid      (ld_valid),
        .ld_col        (ld_col),
        .ld_data       (ld_data),
        .rd_col        (rd_col),
        .rd_data       (rd_data),
        .rd_gain       (rd_gain),
        .res_valid     (res_valid),
        .res_acc       (res_acc),
        .res16         (res16)
    );

    int errors = 0;
    int checks = 0;

    task automatic idle();
        op_valid = 1'b0;
        ld_valid = 1'b0;
        op_kind = '0; op_acc = '0; op_init = '0; op_init_idx = '0; op_init_val = '0;
        op_neg = 1'b0; op_conj = 1'b0; op_a_src = '0; op_a_idx = '0; op_a_val = '0;
        op_b_src = 1'b0; op_b_idx = '0; op_b_val = '0; op_shift = '0; op_last = 1'b0;
        op_wb = 1'b0; op_wb_idx = '0; op_gain = 1'b0; op_gain_clear = 1'b0;
        bus = '0; ld_col = '0; ld_data = '0; rd_col = '0;
    endtask

    task automatic report(input string name, input int line, input logic [255:0] got, input logic [255:0] want);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %s line %0d: got %h expected %h", name, line, got, want);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream player
    // ------------------------------------------------------------------------

    task automatic play(input string path);
        int          fd;
        int          count;
        int          line;
        string       header;
        logic [31:0]  f_valid, f_kind, f_acc, f_init, f_init_idx, f_neg, f_conj, f_a_src, f_a_idx;
        logic [31:0]  f_b_src, f_b_idx, f_shift, f_last, f_wb, f_wb_idx, f_gain, f_gain_clear;
        logic [31:0]  f_ld_valid, f_ld_col, f_rd_col, f_active, f_res_valid, f_check_rd, f_check_gain;
        logic [79:0]  f_init_val, f_res_acc;
        logic [31:0]  f_a_val, f_b_val, f_res16;
        logic [255:0] f_bus, f_ld_data, f_rd_data;
        logic [35:0]  f_gain_value;

        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s", path);
            errors++;
            return;
        end
        void'($fgets(header, fd));

        rst = 1'b1;
        active = 1'b0;
        idle();
        repeat (3) @(negedge clk);
        rst = 1'b0;
        active = 1'b1;

        line = 0;
        while (1) begin
            count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                            f_valid, f_kind, f_acc, f_init, f_init_idx, f_init_val, f_neg, f_conj,
                            f_a_src, f_a_idx, f_a_val, f_b_src, f_b_idx, f_b_val, f_shift, f_last,
                            f_wb, f_wb_idx, f_gain, f_gain_clear, f_bus, f_ld_valid, f_ld_col,
                            f_ld_data, f_rd_col, f_active, f_res_valid, f_res_acc, f_res16,
                            f_check_rd, f_rd_data, f_check_gain, f_gain_value);
            if (count != 33) begin
                break;
            end
            line++;

            @(negedge clk);
            op_valid      = f_valid[0];
            op_kind       = f_kind[1:0];
            op_acc        = f_acc[2:0];
            op_init       = f_init[1:0];
            op_init_idx   = f_init_idx[2:0];
            op_init_val   = f_init_val;
            op_neg        = f_neg[0];
            op_conj       = f_conj[0];
            op_a_src      = f_a_src[1:0];
            op_a_idx      = f_a_idx[2:0];
            op_a_val      = f_a_val;
            op_b_src      = f_b_src[0];
            op_b_idx      = f_b_idx[2:0];
            op_b_val      = f_b_val;
            op_shift      = f_shift[5:0];
            op_last       = f_last[0];
            op_wb         = f_wb[0];
            op_wb_idx     = f_wb_idx[2:0];
            op_gain       = f_gain[0];
            op_gain_clear = f_gain_clear[0];
            bus           = f_bus;
            ld_valid      = f_ld_valid[0];
            ld_col        = f_ld_col[1:0];
            ld_data       = f_ld_data;
            rd_col        = f_rd_col[1:0];
            active        = f_active[0];
            #1;

            checks++;
            if (res_valid !== f_res_valid[0]) begin
                report("res_valid", line, 256'(res_valid), 256'(f_res_valid[0]));
            end else if (res_valid) begin
                checks++;
                if (res_acc !== f_res_acc) begin
                    report("res_acc", line, 256'(res_acc), 256'(f_res_acc));
                end
                if (res16 !== f_res16) begin
                    report("res16", line, 256'(res16), 256'(f_res16));
                end
            end
            if (f_check_rd[0]) begin
                checks++;
                if (rd_data !== f_rd_data) begin
                    report("rd_data", line, rd_data, f_rd_data);
                end
            end
            if (f_check_gain[0]) begin
                checks++;
                if (rd_gain !== f_gain_value) begin
                    report("rd_gain", line, 256'(rd_gain), 256'(f_gain_value));
                end
            end
        end
        $fclose(fd);

        if (line == 0) begin
            $display("ERROR no vectors in %s", path);
            errors++;
        end
        $display("%s: %0d cycles", path, line);
        @(negedge clk);
        idle();
    endtask

    initial begin
        string cases;
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        play({cases, "/unit_lane_random.txt"});
        play({cases, "/unit_lane_solve.txt"});
        if (errors == 0 && checks > 0) begin
            $display("PASS irc_lane_tb checks=%0d", checks);
        end else begin
            $display("FAIL irc_lane_tb errors=%0d checks=%0d", errors, checks);
        end
        $finish;
    end

endmodule
