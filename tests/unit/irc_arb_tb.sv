// ----------------------------------------------------------------------------
// irc_arb_tb.sv : arbiter grant order, handshake and tags
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module irc_arb_tb;

    localparam int DRAIN_LIMIT = 20000;
    localparam int WAIT_LIMIT  = 3;

    localparam int READY_ALWAYS  = 0;
    localparam int READY_QUARTER = 1;
    localparam int READY_RANDOM  = 2;
    localparam int READY_LOW     = 3;
    localparam int READY_HIGH    = 4;

    logic              clk = 1'b0;
    logic              rst = 1'b1;
    logic [3:0]        head_valid = '0;
    logic [3:0][255:0] head_data = '0;
    logic [3:0]        head_take;
    logic              word_valid;
    logic              word_ready = 1'b0;
    logic [255:0]      word_data;
    logic [1:0]        word_carrier;
    logic [4:0]        word_subband;
    logic [7:0]        word_tone;
    logic [1:0]        word_layer;

    always #0.5 clk = ~clk;

    irc_arb dut (
        .clk          (clk),
        .rst          (rst),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_take    (head_take),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_carrier (word_carrier),
        .word_subband (word_subband),
        .word_tone    (word_tone),
        .word_layer   (word_layer)
    );

    // ------------------------------------------------------------------------
    // Settings of the sequence
    // ------------------------------------------------------------------------

    int         ready_mode = READY_LOW;
    int         supply [4] = '{0, 0, 0, 0};
    int         refill_min = 2;
    int         refill_max = 2;
    int         load_chance = 100;
    int         last_chance = 0;
    logic [3:0] load_on_take = '0;

    // Order of the takes since the sequence last cleared it
    int order_queue [$];
    int order_cycle [$];

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        if (errors < 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
        errors++;
    endtask

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    // Round-robin choice after pointer, the pointer's own queue last
    function automatic logic [1:0] round_robin(input logic [1:0] pointer, input logic [3:0] candidates);
        round_robin = pointer;
        for (int step = 3; step >= 1; step--) begin
            if (candidates[2'(pointer + 2'(step))]) begin
                round_robin = 2'(pointer + 2'(step));
            end
        end
    endfunction

    function automatic logic [255:0] make_word(input int queue, input int number);
        logic [3:0]   rb;
        logic         last;
        logic [217:0] filler;
        rb = 4'(1 + $urandom % 2);
        last = ($urandom % 1000) < last_chance;
        filler = 218'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        make_word = {1'b0, last, rb, filler, 2'(queue), 30'(number)};
    endfunction

    // ------------------------------------------------------------------------
    // Queue heads, scaler ready and checks
    // ------------------------------------------------------------------------

    logic        rst_before = 1'b1;
    logic [1:0]  last_taken = 2'd3;
    logic        expect_valid = 1'b0;
    logic [1:0]  expect_grant = 2'd0;
    int          refill_wait [4] = '{0, 0, 0, 0};
    int          loaded [4] = '{0, 0, 0, 0};
    int          taken [4] = '{0, 0, 0, 0};
    int          dropped [4] = '{0, 0, 0, 0};
    int          passed_over [4] = '{0, 0, 0, 0};
    logic [4:0]  tag_subband [4];
    logic [7:0]  tag_tone [4];
    logic [1:0]  tag_layer [4];

    always @(posedge clk) begin
        logic       take;
        logic [1:0] pointer;
        logic [3:0] candidates;
        logic [8:0] tones;

        cycle <= cycle + 1;

        case (ready_mode)
            READY_ALWAYS:  word_ready <= 1'b1;
            READY_QUARTER: word_ready <= (cycle % 4) == 3;
            READY_RANDOM:  word_ready <= ($urandom % 2) == 0;
            READY_HIGH:    word_ready <= 1'b1;
            default:       word_ready <= 1'b0;
        endcase

        // The first reset edge still sees the state from before the reset
        rst_before <= rst;
        if (rst) begin
            if (rst_before && (word_valid || head_take != 4'b0000)) begin
                fail($sformatf("transfer in reset: word_valid %b head_take %b", word_valid, head_take));
            end
            for (int queue = 0; queue < 4; queue++) begin
                if (head_valid[queue]) begin
                    dropped[queue]++;
                end
                refill_wait[queue] = 0;
                passed_over[queue] = 0;
                tag_subband[queue] = 5'd0;
                tag_tone[queue] = 8'd0;
                tag_layer[queue] = 2'd0;
            end
            head_valid <= 4'b0000;
            last_taken = 2'd3;
            expect_valid = 1'b0;
        end else begin

            // Select and handshake
            if (word_valid !== expect_valid) begin
                fail($sformatf("word_valid %b, expected %b", word_valid, expect_valid));
            end
            if (word_valid && word_carrier !== expect_grant) begin
                fail($sformatf("grant to queue %0d, expected %0d", word_carrier, expect_grant));
            end
            if (word_valid && !head_valid[word_carrier]) begin
                fail($sformatf("word offered from empty queue %0d", word_carrier));
            end
            if (word_valid && word_data !== head_data[word_carrier]) begin
                fail($sformatf("queue %0d: word %h, head %h", word_carrier, word_data[31:0], head_data[word_carrier][31:0]));
            end
            take = word_valid && word_ready;
            if (head_take !== (take ? 4'b0001 << word_carrier : 4'b0000)) begin
                fail($sformatf("head_take %b with word_valid %b word_ready %b carrier %0d",
                               head_take, word_valid, word_ready, word_carrier));
            end

            // Tags and the waiting bound
            if (take) begin
                if ({word_subband, word_tone, word_layer}
                        !== {tag_subband[word_carrier], tag_tone[word_carrier], tag_layer[word_carrier]}) begin
                    fail($sformatf("queue %0d word %0d: tags %0d %0d %0d, expected %0d %0d %0d", word_carrier,
                                   taken[word_carrier], word_subband, word_tone, word_layer, tag_subband[word_carrier],
                                   tag_tone[word_carrier], tag_layer[word_carrier]));
                end
                tones = 9'(12 * int'(word_data[253:250]));
                if (word_data[254]) begin
                    tag_subband[word_carrier] = 5'd0;
                    tag_tone[word_carrier] = 8'd0;
                    tag_layer[word_carrier] = 2'd0;
                end else begin
                    if (tag_layer[word_carrier] == 2'd3) begin
                        if ({1'b0, tag_tone[word_carrier]} + 9'd1 >= tones) begin
                            tag_tone[word_carrier] = 8'd0;
                            tag_subband[word_carrier] = tag_subband[word_carrier] + 5'd1;
                        end else begin
                            tag_tone[word_carrier] = tag_tone[word_carrier] + 8'd1;
                        end
                    end
                    tag_layer[word_carrier] = tag_layer[word_carrier] + 2'd1;
                end

                for (int queue = 0; queue < 4; queue++) begin
                    if (queue == int'(word_carrier)) begin
                        passed_over[queue] = 0;
                    end else if (head_valid[queue]) begin
                        passed_over[queue]++;
                        if (passed_over[queue] > WAIT_LIMIT) begin
                            fail($sformatf("queue %0d passed over %0d times", queue, passed_over[queue]));
                        end
                    end
                end
                taken[word_carrier]++;
                order_queue.push_back(int'(word_carrier));
                order_cycle.push_back(cycle);
            end

            // Grant for the next cycle
            pointer = take ? word_carrier : last_taken;
            candidates = head_valid & ~head_take;
            expect_grant = round_robin(pointer, candidates);
            expect_valid = |candidates;
            if (take) begin
                last_taken = word_carrier;
            end

            // Heads emptied by a take and loaded after the refill delay
            for (int queue = 0; queue < 4; queue++) begin
                if (head_take[queue]) begin
                    head_valid[queue] <= 1'b0;
                    refill_wait[queue] = refill_min + int'($urandom % (refill_max - refill_min + 1)) - 1;
                end
                if (take && load_on_take[queue] && !head_valid[queue]) begin
                    head_valid[queue] <= 1'b1;
                    head_data[queue] <= make_word(queue, loaded[queue]);
                    loaded[queue]++;
                    load_on_take[queue] = 1'b0;
                end else if (!head_valid[queue]) begin
                    if (refill_wait[queue] > 0) begin
                        refill_wait[queue]--;
                    end else if (supply[queue] > 0 && int'($urandom % 100) < load_chance) begin
                        head_valid[queue] <= 1'b1;
                        head_data[queue] <= make_word(queue, loaded[queue]);
                        loaded[queue]++;
                        supply[queue]--;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic pulse_reset(input int cycles);
        @(negedge clk);
        rst = 1'b1;
        repeat (cycles) @(negedge clk);
        rst = 1'b0;
    endtask

    task automatic drain(input string what);
        int timeout;
        timeout = 0;
        while ((supply[0] + supply[1] + supply[2] + supply[3] != 0 || head_valid != 4'b0000 || load_on_take != 4'b0000)
               && timeout < DRAIN_LIMIT) begin
            @(negedge clk);
            timeout++;
        end
        if (timeout >= DRAIN_LIMIT) begin
            fail($sformatf("%s: queues not drained, heads %b", what, head_valid));
        end
        repeat (4) @(negedge clk);
    endtask

    task automatic clear_order();
        order_queue.delete();
        order_cycle.delete();
    endtask

    task automatic expect_order(input string what, input int queues [$]);
        if (order_queue.size() != queues.size()) begin
            fail($sformatf("%s: %0d takes, expected %0d", what, order_queue.size(), queues.size()));
            return;
        end
        foreach (queues[index]) begin
            if (order_queue[index] != queues[index]) begin
                fail($sformatf("%s: take %0d from queue %0d, expected %0d", what, index, order_queue[index],
                               queues[index]));
            end
        end
    endtask

    // All four queues valid at every turn: queue 0 first after a reset, then
    // strict rotation at the rate that the scaler allows
    task automatic all_valid(input string what, input int mode, input int words, input int spacing);
        clear_order();
        refill_min = 2;
        refill_max = 2;
        load_chance = 100;
        @(negedge clk);
        ready_mode = mode;
        for (int queue = 0; queue < 4; queue++) begin
            supply[queue] = words;
        end
        drain(what);
        ready_mode = READY_LOW;
        if (order_queue.size() != 4 * words) begin
            fail($sformatf("%s: %0d takes, expected %0d", what, order_queue.size(), 4 * words));
        end else if (order_queue[0] != 0) begin
            fail($sformatf("%s: first take from queue %0d after reset", what, order_queue[0]));
        end
        for (int index = 1; index < order_queue.size(); index++) begin
            if (order_queue[index] != (order_queue[index - 1] + 1) % 4) begin
                fail($sformatf("%s: queue %0d follows queue %0d", what, order_queue[index], order_queue[index - 1]));
            end
            if (order_cycle[index] - order_cycle[index - 1] != spacing) begin
                fail($sformatf("%s: takes %0d cycles apart, expected %0d", what,
                               order_cycle[index] - order_cycle[index - 1], spacing));
            end
        end
    endtask

    // Queue 1 goes valid at the edge that takes queue 0, after the grant to
    // queue 2 was chosen. A stalled scaler then sees queue 1 first, and a
    // ready one takes queue 2 first.
    task automatic late_queue(input string what, input bit stall);
        int expected [$];
        pulse_reset(3);
        clear_order();
        ready_mode = READY_LOW;
        supply[0] = 1;
        supply[2] = 1;
        repeat (5) @(negedge clk);
        if (!word_valid || word_carrier != 2'd0) begin
            fail($sformatf("%s: grant %b to queue %0d, expected queue 0", what, word_valid, word_carrier));
        end
        load_on_take[1] = 1'b1;
        ready_mode = READY_HIGH;
        @(negedge clk);
        if (stall) begin
            ready_mode = READY_LOW;
            @(negedge clk);
            if (!word_valid || word_carrier != 2'd2) begin
                fail($sformatf("%s: grant %b to queue %0d after the take, expected queue 2", what, word_valid,
                               word_carrier));
            end
            @(negedge clk);
            if (!word_valid || word_carrier != 2'd1) begin
                fail($sformatf("%s: grant %b to queue %0d, expected queue 1", what, word_valid, word_carrier));
            end
            ready_mode = READY_HIGH;
        end
        drain(what);
        ready_mode = READY_LOW;
        expected.push_back(0);
        expected.push_back(stall ? 1 : 2);
        expected.push_back(stall ? 2 : 1);
        expect_order(what, expected);
        if (!stall && order_cycle.size() == 3
                && (order_cycle[1] != order_cycle[0] + 1 || order_cycle[2] != order_cycle[1] + 1)) begin
            fail($sformatf("%s: takes in cycles %0d %0d %0d, expected back to back", what, order_cycle[0],
                           order_cycle[1], order_cycle[2]));
        end
    endtask

    // One queue alone, loaded again in the cycle after each take: the grant
    // must skip the cycle in which the head is empty
    task automatic same_queue(input string what);
        int expected [$];
        pulse_reset(3);
        clear_order();
        refill_min = 1;
        refill_max = 1;
        load_chance = 100;
        ready_mode = READY_HIGH;
        supply[3] = 6;
        drain(what);
        ready_mode = READY_LOW;
        for (int index = 0; index < 6; index++) begin
            expected.push_back(3);
        end
        expect_order(what, expected);
        for (int index = 1; index < order_cycle.size(); index++) begin
            if (order_cycle[index] - order_cycle[index - 1] != 3) begin
                fail($sformatf("%s: takes %0d cycles apart, expected 3", what,
                               order_cycle[index] - order_cycle[index - 1]));
            end
        end
    endtask

    // Random heads and ready, with a reset in mid-traffic when asked
    task automatic random_traffic(input string what, input int words, input bit with_reset);
        clear_order();
        refill_min = 1;
        refill_max = 6;
        load_chance = 5 + int'($urandom % 60);
        last_chance = 5;
        @(negedge clk);
        ready_mode = READY_RANDOM;
        for (int queue = 0; queue < 4; queue++) begin
            supply[queue] = words / 2 + int'($urandom % words);
        end
        if (with_reset) begin
            repeat (200 + int'($urandom % 400)) @(negedge clk);
            pulse_reset(1 + int'($urandom % 3));
        end
        drain(what);
        ready_mode = READY_LOW;
        last_chance = 0;
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;

        all_valid("all valid, ready", READY_ALWAYS, 64, 1);
        late_queue("late queue, stalled", 1'b1);
        late_queue("late queue, ready", 1'b0);
        same_queue("same queue");
        pulse_reset(2);
        all_valid("all valid, scaler rate", READY_QUARTER, 32, 4);
        random_traffic("random", 400, 1'b0);
        random_traffic("random with reset", 400, 1'b1);
        pulse_reset(2);
        all_valid("all valid after reset", READY_ALWAYS, 8, 1);

        for (int queue = 0; queue < 4; queue++) begin
            if (loaded[queue] != taken[queue] + dropped[queue]) begin
                fail($sformatf("queue %0d: %0d words loaded, %0d taken, %0d dropped in reset", queue, loaded[queue],
                               taken[queue], dropped[queue]));
            end
        end

        if (errors == 0) begin
            $display("PASS irc_arb_tb: %0d words taken in %0d cycles", taken[0] + taken[1] + taken[2] + taken[3], cycle);
        end else begin
            $display("FAIL irc_arb_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
