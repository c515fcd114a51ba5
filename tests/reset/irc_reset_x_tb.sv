// ----------------------------------------------------------------------------
// irc_reset_x_tb.sv : four-state reset check of irc_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module irc_reset_x_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // 943 ps split into 472 ps low and 471 ps high
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n;
    logic reg_rst_n;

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

    int core_edges = 0;
    int reg_edges = 0;
    int core_low_edges = 0;
    int reg_low_edges = 0;

    always @(posedge core_clk) begin
        core_edges <= core_edges + 1;
        if (core_rst_n === 1'b0) begin
            core_low_edges <= core_low_edges + 1;
        end
    end

    always @(posedge reg_clk) begin
        reg_edges <= reg_edges + 1;
        if (reg_rst_n === 1'b0) begin
            reg_low_edges <= reg_low_edges + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Design under test, every input idle
    // ------------------------------------------------------------------------

    logic [3:0]   in_ready;
    logic         out_valid;
    logic [255:0] out_data;
    logic [7:0]   out_exp;
    logic [15:0]  out_sinr;
    logic [1:0]   out_carrier;
    logic [4:0]   out_subband;
    logic [7:0]   out_tone;
    logic [1:0]   out_layer;
    logic         out_last;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [9:0]   scan_out;

    irc_top dut (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .in_valid    (1'b0),
        .in_ready    (in_ready),
        .in_data     (256'b0),
        .in_carrier  (2'b0),
        .in_kind     (1'b0),
        .in_last     (1'b0),
        .out_valid   (out_valid),
        .out_ready   (1'b1),
        .out_data    (out_data),
        .out_exp     (out_exp),
        .out_sinr    (out_sinr),
        .out_carrier (out_carrier),
        .out_subband (out_subband),
        .out_tone    (out_tone),
        .out_layer   (out_layer),
        .out_last    (out_last),
        .reg_req     (1'b0),
        .reg_write   (1'b0),
        .reg_addr    (8'b0),
        .reg_wdata   (32'b0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (1'b0),
        .scan_in     (10'b0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Watched signals
    // ------------------------------------------------------------------------

    // Ports first, then the reset tree and the handshakes and status between
    // the top's units and the slices
    localparam int SIGNALS = 20;

    logic [127:0] watched      [SIGNALS];
    string        watched_name [SIGNALS];
    bit           on_reg_clk   [SIGNALS];

    assign watched[0]  = {124'b0, in_ready};
    assign watched[1]  = {127'b0, out_valid};
    assign watched[2]  = {127'b0, reg_ack};
    assign watched[3]  = {96'b0, reg_rdata};
    assign watched[4]  = {127'b0, dut.core_rst};
    assign watched[5]  = {127'b0, dut.core_clear};
    assign watched[6]  = {127'b0, dut.reg_rst};
    assign watched[7]  = {127'b0, dut.reg_clear};
    assign watched[8]  = {124'b0, dut.slice_rst_n};
    assign watched[9]  = {124'b0, dut.slice_in_valid};
    assign watched[10] = {124'b0, dut.slice_in_ready};
    assign watched[11] = {124'b0, dut.slice_out_valid};
    assign watched[12] = {124'b0, dut.slice_out_ready};
    assign watched[13] = {124'b0, dut.slice_busy};
    assign watched[14] = {124'b0, dut.slice_error};
    assign watched[15] = {124'b0, dut.head_valid};
    assign watched[16] = {126'b0, dut.word_ready, dut.word_valid};
    assign watched[17] = {124'b0, dut.carrier_enable};
    assign watched[18] = {124'b0, dut.enable_in_force};
    assign watched[19] = dut.dropped;

    initial begin
        watched_name[0]  = "in_ready[3:0]";
        watched_name[1]  = "out_valid";
        watched_name[2]  = "reg_ack";
        watched_name[3]  = "reg_rdata[31:0]";
        watched_name[4]  = "u_core_reset rst";
        watched_name[5]  = "u_core_reset port_clear";
        watched_name[6]  = "u_reg_reset rst";
        watched_name[7]  = "u_reg_reset port_clear";
        watched_name[8]  = "slice core_rst_n[3:0]";
        watched_name[9]  = "slice in_valid[3:0]";
        watched_name[10] = "slice in_ready[3:0]";
        watched_name[11] = "slice out_valid[3:0]";
        watched_name[12] = "slice out_ready[3:0]";
        watched_name[13] = "slice sts_busy[3:0]";
        watched_name[14] = "slice sts_error[3:0]";
        watched_name[15] = "output queue head_valid[3:0]";
        watched_name[16] = "scaler in_ready, in_valid";
        watched_name[17] = "CARRIER_ENABLE[3:0]";
        watched_name[18] = "enable in force[3:0]";
        watched_name[19] = "DROPPED[0:3]";
        for (int index = 0; index < SIGNALS; index++) begin
            on_reg_clk[index] = index == 2 || index == 3 || index == 6 || index == 7;
        end
    end

    // ------------------------------------------------------------------------
    // Resets and checks
    // ------------------------------------------------------------------------

    int  core_reset_cycles;
    int  reg_reset_cycles;
    int  check_cycles;
    int  errors = 0;
    int  samples [SIGNALS];
    int  unknown [SIGNALS];
    int  first_unknown [SIGNALS];

    // The core side is sampled from the 4th edge after core_rst_n rises,
    // when the logic runs, and the register side from the 4th reg_clk edge
    // after reg_rst_n falls, when reg_rdata must already be 0
    bit  core_window = 1'b0;
    bit  reg_window = 1'b0;
    bit  reset_window = 1'b0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 40) begin
            $display("RESET-X ERROR at %0.3f ns: %s", $realtime, text);
        end
    endfunction

    function automatic void sample(bit reg_side);
        for (int index = 0; index < SIGNALS; index++) begin
            if (on_reg_clk[index] != reg_side) begin
                continue;
            end
            samples[index]++;
            if ($isunknown(watched[index])) begin
                if (unknown[index] == 0) begin
                    first_unknown[index] = reg_side ? reg_edges : core_edges;
                end
                unknown[index]++;
            end
        end
    endfunction

    always @(negedge core_clk) begin
        if (reset_window && (in_ready !== 4'b0 || out_valid !== 1'b0)) begin
            fail($sformatf("in_ready %b out_valid %b during the core reset", in_ready, out_valid));
        end
        if (core_window) begin
            sample(1'b0);
            if (out_valid !== 1'b0) begin
                fail($sformatf("out_valid %b with no input", out_valid));
            end
        end
    end

    // reg_rdata is 0 only from the 4th edge
    always @(negedge reg_clk) begin
        if (reg_window && reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack %b with no request", reg_ack));
        end
        if (reg_window && reg_edges >= 4) begin
            sample(1'b1);
            if (reg_rdata !== 32'b0) begin
                fail($sformatf("reg_rdata %h with no request", reg_rdata));
            end
        end
    end

    // A length of 0 leaves the pin high from time zero. Edges are counted
    // from time zero, where both pins fall.
    int core_rise_edge = 0;

    initial begin
        if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
            core_reset_cycles = 16;
        end
        core_rst_n = core_reset_cycles == 0;
        if (core_reset_cycles > 0) begin
            wait (core_edges >= core_reset_cycles);
            @(negedge core_clk);
            core_rst_n = 1'b1;
            core_rise_edge = core_edges;
        end
        wait (core_edges >= core_rise_edge + 4);
        core_window = 1'b1;
    end

    // in_ready and out_valid are low from the 3rd edge after the fall up to
    // the 4th after the rise
    always @(posedge core_clk) begin
        reset_window <= core_reset_cycles > 0 && core_edges + 1 >= 3
                        && (core_rst_n === 1'b0 || core_edges + 1 <= core_rise_edge + 4);
    end

    initial begin
        if (!$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles)) begin
            reg_reset_cycles = 4;
        end
        reg_rst_n = reg_reset_cycles == 0;
        if (reg_reset_cycles > 0) begin
            fork
                begin
                    wait (reg_edges >= 3);
                    reg_window = 1'b1;
                end
                begin
                    wait (reg_edges >= reg_reset_cycles);
                    @(negedge reg_clk);
                    reg_rst_n = 1'b1;
                end
            join
        end else begin
            wait (reg_edges >= 3);
            reg_window = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
            check_cycles = 1000;
        end
        for (int index = 0; index < SIGNALS; index++) begin
            samples[index] = 0;
            unknown[index] = 0;
        end
        wait (core_window);
        repeat (check_cycles) @(posedge core_clk);
        @(negedge core_clk);

        $display("core_rst_n low for %0d core_clk edges, reg_rst_n low for %0d reg_clk edges",
                 core_low_edges, reg_low_edges);
        if (core_low_edges != core_reset_cycles || reg_low_edges != reg_reset_cycles) begin
            fail("reset lengths differ from the requested ones");
        end
        for (int index = 0; index < SIGNALS; index++) begin
            string clock_name;
            clock_name = "core_clk";
            if (on_reg_clk[index]) begin
                clock_name = "reg_clk";
            end
            if (samples[index] == 0) begin
                fail($sformatf("%s never sampled", watched_name[index]));
            end
            if (unknown[index] == 0) begin
                $display("CHECK %-30s %4d samples on %s, all known, last value %0h", watched_name[index],
                         samples[index], clock_name, watched[index]);
            end else begin
                $display("CHECK %-30s %4d samples on %s, %0d unknown from edge %0d, last value %0h",
                         watched_name[index], samples[index], clock_name, unknown[index],
                         first_unknown[index], watched[index]);
                errors++;
            end
        end
        if (in_ready !== 4'hF) begin
            fail($sformatf("in_ready %b at the end, expected 1111 with every carrier idle", in_ready));
        end
        if (errors == 0) begin
            $display("RESET-X PASS");
        end else begin
            $display("RESET-X FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
