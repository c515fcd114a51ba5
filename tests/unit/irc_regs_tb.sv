// ----------------------------------------------------------------------------
// irc_regs_tb.sv : register port across clocks and resets
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module irc_regs_tb;

    localparam int MAX_OPS        = 4096;
    localparam int CORE_HALF_LOW  = 471;
    localparam int CORE_HALF_HIGH = 472;
    localparam int REG_HALF       = 5000;
    localparam int CORE_RESET_LOW = 16;
    localparam int REG_RESET_LOW  = 4;
    localparam int ACK_TIMEOUT    = 64;

    localparam logic [7:0]  ADDRESS_LOAD  = 8'h08;
    localparam logic [7:0]  ADDRESS_FLOOR = 8'h0C;
    localparam logic [31:0] LOAD_RESET    = 32'h0040;

    localparam int OP_WRITE       = 0;
    localparam int OP_READ        = 1;
    localparam int OP_STATUS      = 2;
    localparam int OP_DROPPED     = 3;
    localparam int OP_ERROR       = 4;
    localparam int OP_CLEAR_HELD  = 5;
    localparam int OP_CORE_RESET  = 6;
    localparam int OP_REG_RESET   = 7;

    logic             core_clk = 1'b0;
    logic             reg_clk = 1'b0;
    logic             core_rst_n = 1'b0;
    logic             reg_rst_n = 1'b0;
    logic             reg_req = 1'b0;
    logic             reg_write = 1'b0;
    logic [7:0]       reg_addr = '0;
    logic [31:0]      reg_wdata = '0;
    logic             reg_ack;
    logic [31:0]      reg_rdata;
    logic [3:0]       slice_busy = '0;
    logic [3:0]       slice_error = '0;
    logic [3:0]       enable_in_force = '0;
    logic [3:0][31:0] dropped = '0;

    logic             core_rst;
    logic             core_clear;
    logic             reg_rst;
    logic             reg_clear;
    logic [3:0]       carrier_enable;
    logic [15:0]      load;
    logic [15:0]      pivot_floor;
    logic [15:0]      sinr_floor;
    logic [3:0][8:0]  carrier_rbs;

    // ------------------------------------------------------------------------
    // Clocks at a random phase
    // ------------------------------------------------------------------------

    int seed = 1;
    int core_phase;
    bit clocks_ready = 1'b0;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        core_phase = $urandom % 10000;
        clocks_ready = 1'b1;
    end

    // The clocks change by nonblocking assignment. A thread that wakes from
    // a random delay at a clock edge and then waits on that clock would
    // otherwise make Verilator lose the edge for the flip-flops. The
    // generators are always blocks because Verilator turns nonblocking
    // assignments in an initial block into blocking ones.
    always begin
        wait (clocks_ready);
        #(core_phase);
        forever begin
            #CORE_HALF_LOW core_clk <= 1'b1;
            #CORE_HALF_HIGH core_clk <= 1'b0;
        end
    end

    always begin
        #REG_HALF reg_clk <= ~reg_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    irc_reset u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .rst        (core_rst),
        .port_clear (core_clear)
    );

    irc_reset u_reg_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .rst        (reg_rst),
        .port_clear (reg_clear)
    );

    irc_regs dut (
        .reg_clk         (reg_clk),
        .reg_rst         (reg_rst),
        .reg_clear       (reg_clear),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk             (core_clk),
        .rst             (core_rst),
        .carrier_enable  (carrier_enable),
        .load            (load),
        .pivot_floor     (pivot_floor),
        .sinr_floor      (sinr_floor),
        .carrier_rbs     (carrier_rbs),
        .slice_busy      (slice_busy),
        .slice_error     (slice_error),
        .enable_in_force (enable_in_force),
        .dropped         (dropped)
    );

    // ------------------------------------------------------------------------
    // Protocol and reset checks
    // ------------------------------------------------------------------------

    int errors = 0;
    int sweep_count = 0;

    task automatic fail(input string message);
        if (errors < 20) begin
            $display("ERROR %0t (sweep %0d): %s", $time, sweep_count, message);
        end
        errors++;
    endtask

    logic        previous_ack = 1'b0;
    logic [31:0] previous_rdata = '0;
    logic        previous_reg_rst = 1'b0;
    logic        previous_reg_clear = 1'b0;
    int          reg_edge = 0;
    int          reg_rst_fall_edge = 0;

    logic req_at_edge;

    // reg_req as the design samples it, then the outputs after the edge
    always @(posedge reg_clk) begin
        req_at_edge = reg_req;
        #1;
        reg_edge++;
        if (reg_ack && previous_ack && reg_rdata != previous_rdata) begin
            fail("reg_rdata changed while reg_ack was high");
        end
        if (reg_ack && !previous_ack && !req_at_edge) begin
            fail("reg_ack rose without a request");
        end
        if (!reg_ack && previous_ack && req_at_edge && !previous_reg_clear) begin
            fail("reg_ack fell while reg_req was high");
        end
        if (reg_clear && previous_reg_clear && reg_ack) begin
            fail("reg_ack high while the reg_clk side is in reset");
        end
        if (reg_rst && !previous_reg_rst && !previous_reg_clear) begin
            fail("reg_clk logic reset previous_value the handshake clear");
        end
        if (!reg_rst && previous_reg_rst) begin
            reg_rst_fall_edge = reg_edge;
        end
        if (!reg_clear && previous_reg_clear && reg_edge != reg_rst_fall_edge + 1) begin
            fail("reg_ack clear not released one cycle after the logic");
        end
        previous_ack = reg_ack;
        previous_rdata = reg_rdata;
        previous_reg_rst = reg_rst;
        previous_reg_clear = reg_clear;
    end

    logic previous_core_rst = 1'b0;
    logic previous_core_clear = 1'b0;
    int   core_edge = 0;
    int   core_rst_fall_edge = 0;

    always @(posedge core_clk) begin
        #1;
        core_edge++;
        if (core_rst && previous_core_rst && dut.acknowledge) begin
            fail("acknowledge high while the core domain is in reset");
        end
        if (core_rst && !previous_core_rst && !previous_core_clear) begin
            fail("core logic reset previous_value the handshake clear");
        end
        if (!core_rst && previous_core_rst) begin
            core_rst_fall_edge = core_edge;
        end
        if (!core_clear && previous_core_clear && core_edge != core_rst_fall_edge + 1) begin
            fail("core handshake clear not released one cycle after the logic");
        end
        previous_core_rst = core_rst;
        previous_core_clear = core_clear;
    end

    // ------------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------------

    logic master_abort = 1'b0;

    // Returns 1 when the transfer was acknowledged
    task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic acknowledged);
        int waited;
        @(posedge reg_clk);
        #1;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        acknowledged = 1'b0;
        rdata = '0;
        waited = 0;
        while (!reg_ack && !master_abort && waited < ACK_TIMEOUT) begin
            @(posedge reg_clk);
            #2;
            waited++;
        end
        if (reg_ack && !master_abort) begin
            acknowledged = 1'b1;
            rdata = reg_rdata;
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && !master_abort && waited < ACK_TIMEOUT) begin
            @(posedge reg_clk);
            #2;
            waited++;
        end
        if (!master_abort && (waited >= ACK_TIMEOUT || !acknowledged)) begin
            fail($sformatf("transfer to %02h not completed", address));
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        acknowledged;
        transfer(1'b1, address, data, unused, acknowledged);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        logic acknowledged;
        transfer(1'b0, address, 32'd0, data, acknowledged);
    endtask

    task automatic check_read(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected) begin
            fail($sformatf("read %02h gave %08h, expected %08h", address, data, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets at the minimum length, asserted at any phase
    // ------------------------------------------------------------------------

    task automatic core_reset_pulse();
        #($urandom % 943);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_LOW) @(posedge core_clk);
        #($urandom % 900);
        core_rst_n = 1'b1;
    endtask

    // The master either drops reg_req with the reset or, when it sits in
    // another reset domain, holds it through the reset and gives up after.
    task automatic reg_reset_pulse();
        logic hold_request;
        hold_request = 1'($urandom);
        #($urandom % 10000);
        reg_rst_n = 1'b0;
        if (!hold_request) begin
            master_abort = 1'b1;
            reg_req = 1'b0;
        end
        repeat (REG_RESET_LOW) @(posedge reg_clk);
        #($urandom % 9000);
        reg_rst_n = 1'b1;
        repeat (1 + 3 * hold_request) @(posedge reg_clk);
        master_abort = 1'b1;
        reg_req = 1'b0;
        @(posedge reg_clk);
        master_abort = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    int          op_code    [MAX_OPS];
    logic [7:0]  op_address [MAX_OPS];
    logic [31:0] op_data    [MAX_OPS];
    logic [31:0] op_expect  [MAX_OPS];
    int          op_count = 0;

    task automatic load_ops(input string path);
        int    handle;
        int    fields;
        string header;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        void'($fgets(header, handle));
        while (!$feof(handle) && op_count < MAX_OPS) begin
            fields = $fscanf(handle, "%h %h %h %h\n", op_code[op_count], op_address[op_count], op_data[op_count],
                             op_expect[op_count]);
            if (fields == 4) begin
                op_count++;
            end
        end
        $fclose(handle);
    endtask

    task automatic run_op(input int index);
        logic [31:0] unused;
        logic        acknowledged;
        case (op_code[index])
            OP_WRITE: begin
                write_register(op_address[index], op_data[index]);
            end
            OP_READ: begin
                check_read(op_address[index], op_expect[index]);
            end
            OP_STATUS: begin
                @(negedge core_clk);
                slice_busy = op_data[index][3:0];
                enable_in_force = op_data[index][11:8];
            end
            OP_DROPPED: begin
                @(negedge core_clk);
                dropped[op_address[index][1:0]] = op_data[index];
            end
            OP_ERROR: begin
                @(negedge core_clk);
                slice_error = op_data[index][3:0];
                @(negedge core_clk);
                slice_error = 4'd0;
            end
            OP_CLEAR_HELD: begin
                @(negedge core_clk);
                slice_error = op_address[index][3:0];
                transfer(1'b1, 8'h14, op_data[index], unused, acknowledged);
                @(negedge core_clk);
                slice_error = 4'd0;
            end
            OP_CORE_RESET: begin
                core_reset_pulse();
            end
            OP_REG_RESET: begin
                reg_reset_pulse();
            end
            default: begin
                fail($sformatf("unknown operation %0d", op_code[index]));
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Resets in every cycle of a transfer
    // ------------------------------------------------------------------------

    task automatic core_reset_sweep(input int offset, input logic write);
        logic [31:0] previous_value;
        logic [31:0] value;
        logic [31:0] rdata;
        logic        acknowledged;
        previous_value = {16'd0, 16'($urandom)};
        value = {16'd0, 16'($urandom)};
        write_register(ADDRESS_LOAD, previous_value);
        fork
            transfer(write, ADDRESS_LOAD, value, rdata, acknowledged);
            begin
                @(posedge reg_req);
                repeat (offset) @(posedge core_clk);
                core_reset_pulse();
            end
        join
        if (!write && rdata != previous_value && rdata != LOAD_RESET) begin
            fail($sformatf("core reset at %0d: read gave %08h, expected %08h or the reset value", offset, rdata, previous_value));
        end
        read_register(ADDRESS_LOAD, rdata);
        if (write && rdata != value && rdata != LOAD_RESET) begin
            fail($sformatf("core reset at %0d: LOAD is %08h after writing %08h", offset, rdata, value));
        end
        if (!write && rdata != previous_value && rdata != LOAD_RESET) begin
            fail($sformatf("core reset at %0d: LOAD is %08h", offset, rdata));
        end
        sweep_count++;
    endtask

    task automatic reg_reset_sweep(input int offset, input logic write);
        logic [31:0] previous_value;
        logic [31:0] value;
        logic [31:0] rdata;
        logic        acknowledged;
        previous_value = {16'd0, 16'($urandom)};
        value = {16'd0, 16'($urandom)};
        write_register(ADDRESS_LOAD, previous_value);
        write_register(ADDRESS_FLOOR, ~previous_value);
        fork
            transfer(write, ADDRESS_LOAD, value, rdata, acknowledged);
            begin
                @(posedge reg_req);
                repeat (offset) @(posedge core_clk);
                reg_reset_pulse();
            end
        join

        // First access after the reset: a stale acknowledge would return LOAD
        check_read(ADDRESS_FLOOR, {16'd0, ~previous_value[15:0]});
        read_register(ADDRESS_LOAD, rdata);
        if (rdata != previous_value && !(write && rdata == value)) begin
            fail($sformatf("reg reset at %0d: LOAD is %08h", offset, rdata));
        end
        sweep_count++;
    endtask

    task automatic both_reset_sweep(input int offset);
        logic [31:0] rdata;
        logic        acknowledged;
        fork
            transfer(1'b0, ADDRESS_LOAD, 32'd0, rdata, acknowledged);
            begin
                @(posedge reg_req);
                repeat (offset) @(posedge core_clk);
                fork
                    core_reset_pulse();
                    reg_reset_pulse();
                join
            end
        join
        check_read(ADDRESS_LOAD, LOAD_RESET);
        sweep_count++;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        string path;
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/top_regs.txt";
        end
        load_ops(path);
        if (op_count == 0) begin
            $display("FAIL no operations in %s", path);
            $finish;
        end

        repeat (CORE_RESET_LOW) @(posedge core_clk);
        repeat (REG_RESET_LOW) @(posedge reg_clk);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;

        for (int index = 0; index < op_count; index++) begin
            run_op(index);
        end

        // A transfer lasts about 8 reg_clk cycles, about 85 core cycles
        for (int offset = 0; offset < 100; offset++) begin
            core_reset_sweep(offset, offset[0]);
        end
        for (int offset = 0; offset < 100; offset += 3) begin
            reg_reset_sweep(offset, offset[0]);
        end
        for (int offset = 0; offset < 100; offset += 7) begin
            both_reset_sweep(offset);
        end

        if (errors == 0) begin
            $display("PASS irc_regs_tb: %0d operations, %0d reset sweeps", op_count, sweep_count);
        end else begin
            $display("FAIL irc_regs_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
