// ----------------------------------------------------------------------------
// irc_ldl_tb.sv : LDL factor unit with lane 0 and bank models
// ----------------------------------------------------------------------------

module irc_ldl_tb;

    localparam int TIMEOUT = 200000;

    logic         clk = 1'b0;
    logic         rst;

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Factor unit
    // ------------------------------------------------------------------------

    logic         start;
    logic [4:0]   subband;
    logic         busy;
    logic         done;
    logic         cov_req;
    logic [7:0]   cov_addr;
    logic         cov_gnt;
    logic [127:0] cov_rdata;
    logic         fac_req;
    logic [7:0]   fac_addr;
    logic [127:0] fac_wdata;
    logic         fac_gnt;
    logic         ldl_op_req;
    logic         ldl_op_gnt;
    logic [1:0]   ldl_op_kind;
    logic [1:0]   ldl_op_init;
    logic [79:0]  ldl_op_init_val;
    logic         ldl_op_neg;
    logic         ldl_op_conj;
    logic [31:0]  ldl_op_a_val;
    logic [31:0]  ldl_op_b_val;
    logic [5:0]   ldl_op_shift;
    logic         ldl_op_last;
    logic         res_valid;
    logic [79:0]  res_acc;
    logic [31:0]  res16;

    irc_ldl dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .start          (start),
        .subband        (subband),
        .busy           (busy),
        .done           (done),
        .cov_req        (cov_req),
        .cov_addr       (cov_addr),
        .cov_gnt        (cov_gnt),
        .cov_rdata      (cov_rdata),
        .fac_req        (fac_req),
        .fac_addr       (fac_addr),
        .fac_wdata      (fac_wdata),
        .fac_gnt        (fac_gnt),
        .op_req         (ldl_op_req),
        .op_gnt         (ldl_op_gnt),
        .op_kind        (ldl_op_kind),
        .op_init        (ldl_op_init),
        .op_init_val    (ldl_op_init_val),
        .op_neg         (ldl_op_neg),
        .op_conj        (ldl_op_conj),
        .op_a_val       (ldl_op_a_val),
        .op_b_val       (ldl_op_b_val),
        .op_shift       (ldl_op_shift),
        .op_last        (ldl_op_last),
        .lane_res_valid (res_valid),
        .lane_res_acc   (res_acc),
        .lane_res16     (res16)
    );

    // ------------------------------------------------------------------------
    // Lane 0, shared with solver-like traffic on the column accumulators
    // ------------------------------------------------------------------------

    logic        slot_ldl;
    logic        other_valid;
    logic [1:0]  other_acc;
    logic [1:0]  other_init;
    logic [31:0] other_a;
    logic [31:0] other_b;
    logic        other_last;

    assign slot_ldl = ldl_op_req & ldl_op_gnt;

    irc_lane u_lane (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .active        (1'b1),
        .op_valid      (slot_ldl | other_valid),
        .op_kind       (slot_ldl ? ldl_op_kind : 2'd0),
        .op_acc        (slot_ldl ? 3'd4 : {1'b0, other_acc}),
        .op_init       (slot_ldl ? ldl_op_init : other_init),
        .op_init_idx   (3'd0),
        .op_init_val   (slot_ldl ? ldl_op_init_val : 80'd0),
        .op_neg        (slot_ldl ? ldl_op_neg : 1'b0),
        .op_conj       (slot_ldl ? ldl_op_conj : 1'b1),
        .op_a_src      (2'd2),
        .op_a_idx      (3'd0),
        .op_a_val      (slot_ldl ? ldl_op_a_val : other_a),
        .op_b_src      (1'b0),
        .op_b_idx      (3'd0),
        .op_b_val      (slot_ldl ? ldl_op_b_val : other_b),
        .op_shift      (slot_ldl ? ldl_op_shift : 6'd11),
        .op_last       (slot_ldl ? ldl_op_last : other_last),
        .op_wb         (1'b0),
        .op_wb_idx     (3'd0),
        .op_gain       (1'b0),
        .op_gain_clear (1'b0),
        .bus           (256'd0),
        .ld_valid      (1'b0),
        .ld_col        (2'd0),
        .ld_data       (256'd0),
        .rd_col        (2'd0),
        .rd_data       (),
        .rd_gain       (),
        .res_valid     (res_valid),
        .res_acc       (res_acc),
        .res16         (res16)
    );

    // ------------------------------------------------------------------------
    // Bank models and grants, all driven on the falling edge
    // ------------------------------------------------------------------------

    logic [127:0] cov_bank [256];
    logic [127:0] fac_bank [256];
    logic [127:0] read_pipe [2];
    int           op_percent;
    int           cov_percent;
    int           fac_percent;
    int           hold_limit;
    int           hold_left;
    int           writes;
    int           stray_writes;
    int           cycle;

    function automatic logic chance(input int percent);
        return int'($urandom_range(99)) < percent;
    endfunction

    always @(negedge clk) begin
        cycle++;

        cov_rdata    = read_pipe[1];
        read_pipe[1] = read_pipe[0];
        read_pipe[0] = 'x;
        cov_gnt      = chance(cov_percent);
        if (cov_req && cov_gnt) begin
            read_pipe[0] = cov_bank[cov_addr];
        end

        fac_gnt = chance(fac_percent);
        if (fac_req && fac_gnt) begin
            fac_bank[fac_addr] = fac_wdata;
            writes++;
            if (fac_addr < 8'(9 * int'(subband)) || fac_addr > 8'(9 * int'(subband) + 8)) begin
                stray_writes++;
            end
        end

        if (hold_left > 0) begin
            hold_left--;
            ldl_op_gnt = 1'b0;
        end else if (hold_limit > 0 && chance(1)) begin
            hold_left  = int'($urandom_range(hold_limit));
            ldl_op_gnt = 1'b0;
        end else begin
            ldl_op_gnt = chance(op_percent);
        end

        other_valid = ~(ldl_op_req & ldl_op_gnt) & chance(60);
        other_acc   = 2'($urandom_range(3));
        other_init  = chance(30) ? 2'd1 : 2'd0;
        other_a     = $urandom;
        other_b     = $urandom;
        other_last  = chance(40);
    end

    // ------------------------------------------------------------------------
    // Reciprocal window: pivot result to the first SCALE that uses it
    // ------------------------------------------------------------------------

    int pivot_cycle = -1;
    int window_max = 0;

    always @(negedge clk) begin
        #2;
        if (dut.capture && dut.capture_dest == dut.DEST_PIVOT) begin
            pivot_cycle = cycle;
        end
        if (slot_ldl && ldl_op_kind == 2'd2 && pivot_cycle >= 0) begin
            if (op_percent == 100 && hold_limit == 0 && cycle - pivot_cycle > window_max) begin
                window_max = cycle - pivot_cycle;
            end
            pivot_cycle = -1;
        end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %s", message);
        end
    endtask

    initial begin
        string        cases;
        string        header;
        string        kind_name [5];
        int           fd;
        int           count;
        int           vectors;
        int           start_cycle;
        int           full_min;
        int           full_max;
        int           full_count;
        logic [31:0]  f_kind;
        logic [31:0]  f_subband;
        logic [31:0]  f_op;
        logic [31:0]  f_cov;
        logic [31:0]  f_fac;
        logic [31:0]  f_hold;
        logic [127:0] f_cov_word [11];
        logic [127:0] f_fac_word [9];
        int           kind_count [5];

        kind_name = '{"random", "rank1", "rank3", "weak", "zero"};
        kind_count = '{0, 0, 0, 0, 0};
        full_min = TIMEOUT;
        full_max = 0;
        full_count = 0;

        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        fd = $fopen({cases, "/unit_ldl.txt"}, "r");
        if (fd == 0) begin
            fail({"cannot open ", cases, "/unit_ldl.txt"});
        end else begin
            void'($fgets(header, fd));
        end

        op_percent = 100;
        cov_percent = 100;
        fac_percent = 100;
        hold_limit = 0;
        hold_left = 0;
        cycle = 0;
        start = 1'b0;
        subband = '0;
        rst = 1'b1;
        repeat (20) @(negedge clk);
        #1;
        rst = 1'b0;

        vectors = 0;
        while (fd != 0) begin
            count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                            f_kind, f_subband, f_op, f_cov, f_fac, f_hold,
                            f_cov_word[0], f_cov_word[1], f_cov_word[2], f_cov_word[3], f_cov_word[4],
                            f_cov_word[5], f_cov_word[6], f_cov_word[7], f_cov_word[8], f_cov_word[9],
                            f_cov_word[10], f_fac_word[0], f_fac_word[1], f_fac_word[2], f_fac_word[3],
                            f_fac_word[4], f_fac_word[5], f_fac_word[6], f_fac_word[7], f_fac_word[8]);
            if (count != 26) begin
                break;
            end
            vectors++;
            kind_count[f_kind]++;

            // Other subbands hold noise, so a wrong base address shows up
            for (int w = 0; w < 256; w++) begin
                cov_bank[w] = {$urandom, $urandom, $urandom, $urandom};
                fac_bank[w] = {$urandom, $urandom, $urandom, $urandom};
            end
            for (int w = 0; w < 11; w++) begin
                cov_bank[11 * f_subband + w] = f_cov_word[w];
            end
            op_percent = f_op;
            cov_percent = f_cov;
            fac_percent = f_fac;
            hold_limit = f_hold;
            hold_left = 0;
            writes = 0;
            stray_writes = 0;

            @(negedge clk);
            #1;
            start = 1'b1;
            subband = f_subband[4:0];
            start_cycle = cycle;
            @(negedge clk);
            #1;
            start = 1'b0;
            while (!done && cycle - start_cycle < TIMEOUT) begin
                @(negedge clk);
                #1;
                if (!done && !busy) begin
                    fail($sformatf("case %0d: busy dropped before done", vectors));
                    break;
                end
            end
            if (!done) begin
                fail($sformatf("case %0d: no done", vectors));
                break;
            end
            if (f_op == 100 && f_cov == 100 && f_fac == 100 && f_hold == 0) begin
                full_count++;
                full_min = (cycle - start_cycle < full_min) ? cycle - start_cycle : full_min;
                full_max = (cycle - start_cycle > full_max) ? cycle - start_cycle : full_max;
            end
            pivot_cycle = -1;
            @(negedge clk);
            #1;
            if (done || busy) begin
                fail($sformatf("case %0d: done or busy held", vectors));
            end

            checks++;
            if (writes != 9 || stray_writes != 0) begin
                fail($sformatf("case %0d: %0d writes, %0d outside the subband", vectors, writes, stray_writes));
            end
            for (int w = 0; w < 9; w++) begin
                checks++;
                if (fac_bank[9 * f_subband + w] !== f_fac_word[w]) begin
                    fail($sformatf("case %0d (%s, subband %0d) word %0d: got %h expected %h", vectors,
                                   kind_name[f_kind], f_subband, w, fac_bank[9 * f_subband + w], f_fac_word[w]));
                end
            end
        end

        if (vectors == 0) begin
            fail("no vectors");
        end
        $display("cases: random %0d, rank1 %0d, rank3 %0d, weak %0d, zero %0d",
                 kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4]);
        if (full_count > 0) begin
            $display("cycles per factor at full grant: %0d to %0d over %0d cases", full_min, full_max, full_count);
            $display("reciprocal window at full grant: %0d cycles", window_max);
            if (window_max == 0 || window_max > 13) begin
                fail("reciprocal window not met");
            end
        end
        if (errors == 0) begin
            $display("PASS irc_ldl_tb vectors=%0d checks=%0d", vectors, checks);
        end else begin
            $display("FAIL irc_ldl_tb errors=%0d vectors=%0d", errors, vectors);
        end
        $finish;
    end

endmodule
