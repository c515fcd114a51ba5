// ----------------------------------------------------------------------------
// irc_dist_tb.sv : distributor with disabled carriers and enable changes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module irc_dist_tb;

    localparam int MAX_LINES     = 8192;
    localparam int SLICE_ROOM    = 6;
    localparam int QUIET_CYCLES  = 4;

    localparam int LINE_PHASE    = 0;
    localparam int LINE_WORD     = 1;
    localparam int LINE_IN_FORCE = 2;
    localparam int LINE_EXPECT   = 3;
    localparam int LINE_DROPPED  = 4;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic             port_clear = 1'b1;
    logic             in_valid = 1'b0;
    logic [3:0]       in_ready;
    logic [255:0]     in_data = '0;
    logic [1:0]       in_carrier = '0;
    logic             in_kind = 1'b0;
    logic             in_last = 1'b0;
    logic [3:0]       carrier_enable = '0;
    logic [3:0]       enable_in_force;
    logic [3:0][8:0]  slot_rbs;
    logic [3:0][15:0] slot_load;
    logic [3:0][15:0] slot_floor;
    logic [3:0][31:0] dropped;
    logic [3:0]       slice_valid;
    logic [3:0]       slice_ready = '0;
    logic [3:0][255:0] slice_data;
    logic [3:0]       slice_kind;
    logic [3:0]       slice_last;

    always #0.5 clk = ~clk;

    irc_dist dut (
        .clk             (clk),
        .rst             (rst),
        .port_clear      (port_clear),
        .scan_en         (1'b0),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .in_carrier      (in_carrier),
        .in_kind         (in_kind),
        .in_last         (in_last),
        .carrier_enable  (carrier_enable),
        .carrier_rbs     ({9'd24, 9'd13, 9'd12, 9'd273}),
        .load            (16'h0040),
        .pivot_floor     (16'h0010),
        .slot_rbs        (slot_rbs),
        .slot_load       (slot_load),
        .slot_floor      (slot_floor),
        .enable_in_force (enable_in_force),
        .dropped         (dropped),
        .slice_valid     (slice_valid),
        .slice_ready     (slice_ready),
        .slice_data      (slice_data),
        .slice_kind      (slice_kind),
        .slice_last      (slice_last)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    int           line_type [MAX_LINES];
    logic [3:0]   line_a    [MAX_LINES];
    logic [3:0]   line_b    [MAX_LINES];
    logic [3:0]   line_c    [MAX_LINES];
    logic [255:0] line_data [MAX_LINES];
    int           line_count = 0;

    task automatic load_lines(input string path);
        int    handle;
        int    fields;
        string header;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s", path);
            $finish;
        end
        void'($fgets(header, handle));
        while (!$feof(handle) && line_count < MAX_LINES) begin
            fields = $fscanf(handle, "%h %h %h %h %h\n", line_type[line_count], line_a[line_count], line_b[line_count],
                             line_c[line_count], line_data[line_count]);
            if (fields == 5) begin
                line_count++;
            end
        end
        $fclose(handle);
    endtask

    // Expected slice words per carrier
    logic [257:0] expected [4][$];
    logic [31:0]  expected_dropped [4];

    // ------------------------------------------------------------------------
    // Slice models
    // ------------------------------------------------------------------------

    int   errors = 0;
    int   delivered = 0;
    int   full_rate = 0;
    int   occupancy [4] = '{0, 0, 0, 0};

    task automatic fail(input string message);
        if (errors < 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
        errors++;
    endtask

    always @(posedge clk) begin
        for (int carrier = 0; carrier < 4; carrier++) begin
            int           room;
            logic [257:0] want;
            room = SLICE_ROOM - occupancy[carrier];

            // Ready promises room for four more words
            slice_ready[carrier] <= !rst && room >= 4;

            if (slice_valid[carrier]) begin
                if (expected[carrier].size() == 0) begin
                    fail($sformatf("carrier %0d: unexpected word", carrier));
                end else begin
                    want = expected[carrier].pop_front();
                    if ({slice_last[carrier], slice_kind[carrier], slice_data[carrier]} != want) begin
                        fail($sformatf("carrier %0d: word %h, expected %h", carrier, slice_data[carrier][31:0], want[31:0]));
                    end
                end
                occupancy[carrier]++;
                delivered++;
                if (occupancy[carrier] > SLICE_ROOM) begin
                    fail($sformatf("carrier %0d: slice overrun", carrier));
                end
            end
            if (occupancy[carrier] > 0 && (full_rate != 0 || ($urandom % 4) == 0)) begin
                occupancy[carrier]--;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Estimator
    // ------------------------------------------------------------------------

    int   last_transfer = 0;
    int   cycle = 0;
    int   stalls = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (in_valid && in_ready[in_carrier]) begin
            last_transfer <= cycle;
        end
    end

    task automatic wait_quiet();
        while (cycle - last_transfer < QUIET_CYCLES) begin
            @(negedge clk);
        end
    endtask

    // Words of one phase in a random interleave of the ready carriers
    task automatic send_random(input int first, input int last);
        int pending [4][$];
        int total;
        for (int index = first; index < last; index++) begin
            pending[int'(line_a[index])].push_back(index);
        end
        total = last - first;
        while (total > 0) begin
            int choices [$];
            int carrier;
            int index;
            @(negedge clk);
            in_valid = 1'b0;
            for (int candidate = 0; candidate < 4; candidate++) begin
                if (pending[candidate].size() != 0 && in_ready[candidate]) begin
                    choices.push_back(candidate);
                end
            end
            if (($urandom % 8) == 0) begin
                // A word for a carrier that is not ready must stay with the estimator
                for (int candidate = 0; candidate < 4; candidate++) begin
                    if (pending[candidate].size() != 0 && !in_ready[candidate]) begin
                        index = pending[candidate][0];
                        in_valid = 1'b1;
                        in_carrier = 2'(candidate);
                        in_kind = line_b[index][0];
                        in_last = line_c[index][0];
                        in_data = line_data[index];
                    end
                end
            end else if (choices.size() != 0 && ($urandom % 5) != 0) begin
                carrier = choices[$urandom % choices.size()];
                index = pending[carrier].pop_front();
                in_valid = 1'b1;
                in_carrier = 2'(carrier);
                in_kind = line_b[index][0];
                in_last = line_c[index][0];
                in_data = line_data[index];
                total--;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    // Words of one phase back to back in file order
    task automatic send_full_rate(input int first, input int last);
        for (int index = first; index < last; index++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_carrier = 2'(line_a[index]);
            in_kind = line_b[index][0];
            in_last = line_c[index][0];
            in_data = line_data[index];
            while (!in_ready[in_carrier]) begin
                stalls++;
                @(negedge clk);
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Drop count timing
    // ------------------------------------------------------------------------

    // Every dropped word reaches its counter exactly DROP_EDGES clock edges
    // after the edge that transfers it.
    localparam int DROP_EDGES = 3;

    logic timing_check = 1'b0;
    int   drops_sent [4] = '{0, 0, 0, 0};
    int   drops_before [4][DROP_EDGES];

    always @(posedge clk) begin
        if (timing_check) begin
            for (int carrier = 0; carrier < 4; carrier++) begin
                if (dropped[carrier] != 32'(drops_before[carrier][DROP_EDGES - 1])) begin
                    fail($sformatf("carrier %0d: dropped %0d, expected %0d", carrier, dropped[carrier],
                                   drops_before[carrier][DROP_EDGES - 1]));
                end
                for (int edge_index = DROP_EDGES - 1; edge_index > 0; edge_index--) begin
                    drops_before[carrier][edge_index] = drops_before[carrier][edge_index - 1];
                end
                drops_before[carrier][0] = drops_sent[carrier];
                if (in_valid && in_ready[carrier] && in_carrier == 2'(carrier)) begin
                    drops_sent[carrier]++;
                end
            end
        end
    end

    task automatic clear_drop_timing();
        for (int carrier = 0; carrier < 4; carrier++) begin
            drops_sent[carrier] = 0;
            for (int edge_index = 0; edge_index < DROP_EDGES; edge_index++) begin
                drops_before[carrier][edge_index] = 0;
            end
        end
    endtask

    // Core reset in the order of irc_reset: the port clears one cycle before
    // the logic and releases one cycle after it
    task automatic core_reset();
        @(negedge clk);
        port_clear = 1'b1;
        @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        port_clear = 1'b0;
    endtask

    // Words of disabled slots at random, with a word offered in most cycles
    task automatic send_drops(input int cycles);
        for (int count = 0; count < cycles; count++) begin
            @(negedge clk);
            in_valid = ($urandom % 8) != 0;
            in_carrier = 2'($urandom);
            in_kind = 1'($urandom);
            in_last = ($urandom % 16) == 0;
            in_data = {8{$urandom}};
        end
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    task automatic test_drop_timing();
        core_reset();
        carrier_enable = 4'b0000;
        clear_drop_timing();
        timing_check = 1'b1;
        send_drops(400);

        // Reset with drops in flight, and no word offered once the port
        // releases, then count again from zero
        fork
            send_drops(8);
            begin
                repeat (2) @(negedge clk);
                timing_check = 1'b0;
                core_reset();
            end
        join
        wait_quiet();
        for (int carrier = 0; carrier < 4; carrier++) begin
            if (dropped[carrier] != 32'd0) begin
                fail($sformatf("carrier %0d: dropped %0d after the core reset", carrier, dropped[carrier]));
            end
        end
        clear_drop_timing();
        timing_check = 1'b1;
        send_drops(400);
        repeat (DROP_EDGES + 2) @(negedge clk);
        timing_check = 1'b0;
        for (int carrier = 0; carrier < 4; carrier++) begin
            if (dropped[carrier] != 32'(drops_sent[carrier]) || drops_sent[carrier] == 0) begin
                fail($sformatf("carrier %0d: dropped %0d of %0d words", carrier, dropped[carrier], drops_sent[carrier]));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        string path;
        int    phases;
        if (!$value$plusargs("cases=%s", path)) begin
            path = "tests/cases/top_dist.txt";
        end
        load_lines(path);
        if (line_count == 0) begin
            $display("FAIL no lines in %s", path);
            $finish;
        end
        for (int index = 0; index < line_count; index++) begin
            if (line_type[index] == LINE_EXPECT) begin
                expected[int'(line_a[index])].push_back({line_c[index][0], line_b[index][0], line_data[index]});
            end else if (line_type[index] == LINE_DROPPED) begin
                expected_dropped[int'(line_a[index])] = line_data[index][31:0];
            end
        end

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        port_clear = 1'b0;

        phases = 0;
        for (int index = 0; index < line_count; index++) begin
            if (line_type[index] == LINE_PHASE) begin
                int last;
                last = index + 1;
                while (last < line_count && line_type[last] == LINE_WORD) begin
                    last++;
                end
                wait_quiet();
                carrier_enable = line_a[index];
                full_rate = int'(line_b[index]);
                if (full_rate != 0) begin
                    // Empty the FIFOs left by the previous phase first
                    repeat (20) @(negedge clk);
                    send_full_rate(index + 1, last);
                end else begin
                    send_random(index + 1, last);
                end
                wait_quiet();
                if (line_type[last] != LINE_IN_FORCE) begin
                    fail("case file: phase without an in-force line");
                end else if (enable_in_force != line_a[last]) begin
                    fail($sformatf("phase %0d: enables in force %h, expected %h", phases, enable_in_force, line_a[last]));
                end
                phases++;
                index = last;
            end
        end

        full_rate = 1;
        repeat (50) @(negedge clk);
        for (int carrier = 0; carrier < 4; carrier++) begin
            if (expected[carrier].size() != 0) begin
                fail($sformatf("carrier %0d: %0d words never arrived", carrier, expected[carrier].size()));
            end
            if (dropped[carrier] != expected_dropped[carrier]) begin
                fail($sformatf("carrier %0d: dropped %0d, expected %0d", carrier, dropped[carrier], expected_dropped[carrier]));
            end
        end
        if (stalls != 0) begin
            fail($sformatf("%0d stall cycles in full-rate phases", stalls));
        end

        test_drop_timing();

        if (errors == 0) begin
            $display("PASS irc_dist_tb: %0d phases, %0d words delivered in %0d cycles", phases, delivered, cycle);
        end else begin
            $display("FAIL irc_dist_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
