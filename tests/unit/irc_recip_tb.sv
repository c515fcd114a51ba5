// ----------------------------------------------------------------------------
// irc_recip_tb.sv : pivot reciprocal testbench
// ----------------------------------------------------------------------------

module irc_recip_tb;

    localparam int RECIP_LATENCY = 11;

    logic        clk = 1'b0;
    logic        rst;
    logic        start;
    logic [23:0] pivot;
    logic        done;
    logic [14:0] q;
    logic [4:0]  p;

    always #5 clk = ~clk;

    irc_recip dut (
        .clk   (clk),
        .rst   (rst),
        .start (start),
        .pivot (pivot),
        .done  (done),
        .q     (q),
        .p     (p)
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %s", message);
        end
    endtask

    initial begin
        string       cases;
        string       header;
        int          fd;
        int          count;
        int          vectors;
        logic [31:0] f_pivot;
        logic [31:0] f_q;
        logic [31:0] f_p;
        logic [31:0] f_gap;

        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases";
        end
        fd = $fopen({cases, "/unit_recip.txt"}, "r");
        if (fd == 0) begin
            fail({"cannot open ", cases, "/unit_recip.txt"});
        end else begin
            void'($fgets(header, fd));
        end

        rst = 1'b1;
        start = 1'b0;
        pivot = '0;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        vectors = 0;
        while (fd != 0) begin
            count = $fscanf(fd, "%h %h %h %h\n", f_pivot, f_q, f_p, f_gap);
            if (count != 4) begin
                break;
            end
            vectors++;

            start = 1'b1;
            pivot = f_pivot[23:0];
            @(negedge clk);
            start = 1'b0;
            pivot = 24'hx;
            for (int cycle = 1; cycle < RECIP_LATENCY; cycle++) begin
                checks++;
                if (done !== 1'b0) begin
                    fail($sformatf("pivot %h: done early at cycle %0d", f_pivot, cycle));
                end
                @(negedge clk);
            end
            checks++;
            if (done !== 1'b1) begin
                fail($sformatf("pivot %h: no done at cycle %0d", f_pivot, RECIP_LATENCY));
            end
            if (q !== f_q[14:0] || p !== f_p[4:0]) begin
                fail($sformatf("pivot %h: q %h p %0d, expected q %h p %0d", f_pivot, q, p, f_q[14:0], f_p[4:0]));
            end
            for (int cycle = 0; cycle < f_gap; cycle++) begin
                @(negedge clk);
                checks++;
                if (done !== 1'b0) begin
                    fail($sformatf("pivot %h: done held", f_pivot));
                end
            end
        end

        if (vectors == 0) begin
            fail("no vectors");
        end
        if (errors == 0) begin
            $display("PASS irc_recip_tb vectors=%0d checks=%0d", vectors, checks);
        end else begin
            $display("FAIL irc_recip_tb errors=%0d vectors=%0d", errors, vectors);
        end
        $finish;
    end

endmodule
