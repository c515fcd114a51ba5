// ----------------------------------------------------------------------------
// solve_group_first.sv : readers of a mutated group_first in irc_solve
// ----------------------------------------------------------------------------

// The mutant marks every forward step with term 0 as a group's first step.
// Its copy of group_first runs beside the design, and the one reader, issue,
// must take the same value from both. The first cycle is a reset, since the
// step registers are loaded only at a start. A start comes only while the
// unit is idle, as the sequencer starts a solve only after the last one, and
// carries 1 to 273 RBs, the range of the RBS registers.
//
// The third assertion holds invariants of the solver's own state, which
// carry the argument by induction: the loads of a group are complete once
// its first step has issued, the load count only grows until the group ends,
// and the solver falls idle only after its last group, so that a start finds
// every pipeline empty. A proof by pdr takes each assertion as a property of
// its own, so the invariants share one assertion, where each rests on the
// others. The proof's clauses are over flip-flops, in which an order of two
// 14-bit counters has no short form. The checker's own flip-flops, loaded
// from the next values of the counters, therefore hold the parts that give
// each relation a short form: a counter's 16-word block against the group's,
// the highest bit in which two ordered counters differ, and the carries of a
// sum.
module proof_solve_group_first (
    input logic        clk,
    input logic        rst,
    input logic        busy,
    input logic [8:0]  slot_rbs,
    input logic        unit_clk,
    input logic        start,
    input logic        load_fields,
    input logic [1:0]  step_phase,
    input logic [2:0]  step_row,
    input logic [2:0]  step_term,
    input logic        group_first,
    input logic        group_last,
    input logic        op_ready,
    input logic [1:0]  op_col,
    input logic        hold,
    input logic        loads_done,
    input logic        step_done,
    input logic        load_access,
    input logic        fill_access,
    input logic        read_now,
    input logic        load_stage_valid,
    input logic [3:0]  ld_valid,
    input logic [13:0] loaded_count,
    input logic [13:0] load_pointer,
    input logic [13:0] fill_pointer,
    input logic [13:0] read_pointer,
    input logic [1:0]  read_lane,
    input logic [13:0] read_need,
    input logic [13:0] word_total,
    input logic [13:0] group_base,
    input logic [13:0] sub_end,
    input logic [8:0]  sub_remaining,
    input logic        sub_waiting,
    input logic        cache_start,
    input logic [3:0]  next_rbs,
    input logic        cache_reading,
    input logic [3:0]  cache_count,
    input logic        capture_valid [2],
    input logic [3:0]  capture_index [2],
    input logic        pmin_pending,
    input logic [4:0]  final_delay,
    input logic [13:0] columns_final
);

    localparam logic [1:0] PHASE_FORWARD  = 2'd0;
    localparam logic [1:0] PHASE_BACKWARD = 2'd2;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [13:0] words_of(input logic [8:0] rbs);
        return (14'(rbs) << 5) + (14'(rbs) << 4);
    endfunction

    // Highest bit in which two values differ
    function automatic logic [3:0] top_difference(input logic [13:0] a, input logic [13:0] b);
        top_difference = 4'd0;
        for (int i = 0; i < 14; i++) begin
            if (a[i] != b[i]) begin
                top_difference = 4'(i);
            end
        end
    endfunction

    // a <= b, by equality or by the highest bit in which they differ
    function automatic logic ordered(input logic [13:0] a, input logic [13:0] b,
                                     input logic same, input logic [3:0] index);
        if (same) begin
            return a == b;
        end
        return ((a >> index) & 14'd1) == 14'd0 && ((b >> index) & 14'd1) == 14'd1
            && ((a >> index) >> 1) == ((b >> index) >> 1);
    endfunction

    // Carries of a + b, carry i into bit i
    function automatic logic [14:0] carries(input logic [13:0] a, input logic [13:0] b);
        carries[0] = 1'b0;
        for (int i = 0; i < 14; i++) begin
            carries[i+1] = (a[i] & b[i]) | (a[i] & carries[i]) | (b[i] & carries[i]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Mutant and assumptions
    // ------------------------------------------------------------------------

    logic mutant_first;
    logic reset_seen;

    always_ff @(posedge clk) begin
        reset_seen <= 1'b1;
    end

    always_ff @(posedge unit_clk) begin
        if (!start && load_fields) begin
            mutant_first <= (step_phase == PHASE_FORWARD) & (step_term == 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Next values of the solver's counters
    // ------------------------------------------------------------------------

    logic [13:0] base_next;
    logic [13:0] loaded_next;
    logic [13:0] load_next;
    logic [13:0] fill_next;
    logic [13:0] read_next;
    logic [13:0] columns_next;
    logic [13:0] sub_end_next;
    logic [13:0] total_next;
    logic [8:0]  remaining_next;

    always_comb begin
        base_next      = group_base;
        sub_end_next   = sub_end;
        total_next     = word_total;
        remaining_next = sub_remaining;
        loaded_next    = 14'd0;
        load_next      = 14'd0;
        fill_next      = 14'd0;
        read_next      = 14'd0;
        columns_next   = 14'd0;
        if (!rst && start) begin
            base_next      = 14'd0;
            sub_end_next   = 14'd0;
            total_next     = words_of(slot_rbs);
            remaining_next = slot_rbs;
        end else if (!rst) begin
            loaded_next  = loaded_count + 14'(ld_valid != '0);
            load_next    = load_pointer + 14'(load_access);
            fill_next    = fill_pointer + 14'(fill_access);
            read_next    = read_pointer + 14'(read_now);
            columns_next = columns_final + 14'(final_delay[4]);
            if (step_done && group_last) begin
                base_next = group_base + 14'd16;
            end
            if (cache_start) begin
                sub_end_next   = sub_end + words_of(9'(next_rbs));
                remaining_next = sub_remaining - 9'(next_rbs);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Parts of the relations between them
    // ------------------------------------------------------------------------

    // Block flags: the load count and the load pointer one block past the
    // group's, the read pointer one block before it, and the final columns
    // one step of four before the group's first
    logic        loaded_ahead;
    logic        load_ahead;
    logic        read_behind;
    logic        columns_behind;
    logic        load_fill_same;
    logic [3:0]  load_fill_index;
    logic        fill_total_same;
    logic [3:0]  fill_total_index;
    logic        base_end_same;
    logic [3:0]  base_end_index;
    logic [13:0] rest_words;
    logic [14:0] rest_carries;
    logic [14:0] total_carries;

    always_ff @(posedge unit_clk) begin
        loaded_ahead     <= loaded_next[13:4] != base_next[13:4];
        load_ahead       <= load_next[13:4] != base_next[13:4];
        read_behind      <= read_next[13:4] != base_next[13:4];
        columns_behind   <= columns_next[13:2] != 12'(base_next[13:4]);
        load_fill_same   <= load_next == fill_next;
        load_fill_index  <= top_difference(load_next, fill_next);
        fill_total_same  <= fill_next == total_next;
        fill_total_index <= top_difference(fill_next, total_next);
        base_end_same    <= base_next == sub_end_next;
        base_end_index   <= top_difference(base_next, sub_end_next);
        rest_words       <= words_of(remaining_next);
        rest_carries     <= carries(14'(remaining_next) << 5, 14'(remaining_next) << 4);
        total_carries    <= carries(sub_end_next, words_of(remaining_next));
    end

    logic [13:0] rest_high;
    logic [13:0] rest_low;
    logic [4:0]  loaded_offset;
    logic [4:0]  load_offset;
    logic [4:0]  read_offset;
    logic [3:0]  columns_offset;
    logic [3:0]  delayed;
    logic [3:0]  read_mark;
    logic [1:0]  columns_open;
    logic        cache_busy;
    logic        active;
    logic        steps_at_first;
    logic        steps_at_second;
    logic        steps_at_third;
    logic        held;

    // Offsets from group_base: load count and pointer, read pointer + 16,
    // and the final columns - 4 * group + 4
    assign rest_high       = 14'(sub_remaining) << 5;
    assign rest_low        = 14'(sub_remaining) << 4;
    assign loaded_offset   = {loaded_ahead, loaded_count[3:0]};
    assign load_offset     = {load_ahead, load_pointer[3:0]};
    assign read_offset     = {~read_behind, read_pointer[3:0]};
    assign columns_offset  = {1'b0, ~columns_behind, columns_final[1:0]};
    assign delayed         = 4'(final_delay[0]) + 4'(final_delay[1]) + 4'(final_delay[2])
                           + 4'(final_delay[3]) + 4'(final_delay[4]);
    assign read_mark       = (read_pointer[3:2] != 2'd0) ? 4'd4 : 4'(read_pointer[1:0]);
    assign columns_open    = (op_ready & group_last) ? op_col : 2'd0;
    assign cache_busy      = cache_reading | capture_valid[0] | capture_valid[1] | pmin_pending;
    assign active          = op_ready | sub_waiting | cache_busy;
    assign steps_at_first  = (step_phase == PHASE_FORWARD) & (step_row == 3'd1) & (step_term == 3'd0);
    assign steps_at_second = (step_phase == PHASE_FORWARD) & (step_row == 3'd2) & (step_term == 3'd0);
    assign steps_at_third  = (step_phase == PHASE_FORWARD) & (step_row == 3'd2) & (step_term == 3'd1);

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    always_comb begin
        assume (reset_seen || rst);
        assume (!(start && busy));
        assume (!start || (slot_rbs >= 9'd1 && slot_rbs <= 9'd273));
        // After a group's first step every word of the group is loaded
        assert (!(op_ready && mutant_first && !group_first) || (loaded_count - group_base >= 14'd16));
        assert ((op_ready & ~hold & (~mutant_first | loads_done)) == (op_ready & ~hold & (~group_first | loads_done)));

        // The invariants, held in every reachable state
        held = 1'b1;

        // The mutant's copy is set wherever the design's is
        held = held & (!group_first || mutant_first);

        // A slot has 48 words a RB, and the words of the subbands taken and
        // of the RBs left add up to them
        held = held & (word_total <= 14'd13104 && word_total[3:0] == 4'd0 && sub_end[3:0] == 4'd0);
        held = held & (sub_remaining <= 9'd273);
        held = held & (rest_carries[0] == 1'b0 && rest_carries[14] == 1'b0);
        held = held & (rest_carries[14:1] == ((rest_high & rest_low) | (rest_high & rest_carries[13:0]) | (rest_low & rest_carries[13:0])));
        held = held & (rest_words == (rest_high ^ rest_low ^ rest_carries[13:0]));
        held = held & (total_carries[0] == 1'b0 && total_carries[14] == 1'b0);
        held = held & (total_carries[14:1] == ((sub_end & rest_words) | (sub_end & total_carries[13:0]) | (rest_words & total_carries[13:0])));
        held = held & (word_total == (sub_end ^ rest_words ^ total_carries[13:0]));

        // Idle, the solver holds no subband, cache read or load in flight
        held = held & (busy || (!active && !load_stage_valid && ld_valid == '0));

        // A subband waits with RBs left for its cache read, and runs its
        // groups up to its end
        held = held & (!sub_waiting || (sub_remaining != 9'd0 && !op_ready && !cache_busy));
        held = held & (!op_ready || !cache_busy);
        held = held & (op_ready || op_col == 2'd0);

        // A cache read takes nine words, two stages behind the reads, and
        // the minimum follows the last one
        if (cache_reading) begin
            held = held & (cache_count <= 4'd8 && !pmin_pending);
            held = held & (capture_valid[0] == (cache_count != 4'd0));
            held = held & (capture_valid[1] == (cache_count > 4'd1));
            held = held & (!capture_valid[0] || capture_index[0] + 4'd1 == cache_count);
            held = held & (!capture_valid[1] || capture_index[1] + 4'd2 == cache_count);
        end else if (capture_valid[0]) begin
            held = held & (capture_index[0] == 4'd8 && capture_valid[1] && capture_index[1] == 4'd7 && !pmin_pending);
        end else if (capture_valid[1]) begin
            held = held & (capture_index[1] == 4'd8 && !pmin_pending);
        end

        // The steps: the first of a group follows its last and every cache
        // read, and the second follows the first
        held = held & (!(op_ready && group_last) || (!group_first && steps_at_first));
        held = held & (!(active && !op_ready) || steps_at_first);
        held = held & (!(op_ready && group_first) || steps_at_second);

        // Issues of a group's last step in the column delay: no more than
        // the step's issued columns, none from before the first step's
        // issues, and one at most while the second step waits
        held = held & (final_delay != 5'b11111);
        held = held & (!(op_ready && group_last) || delayed <= 4'(op_col));
        held = held & (!(op_ready && group_first) || (final_delay & ~(5'b11111 << op_col)) == 5'd0);
        held = held & (!(op_ready && !group_last && !group_first && final_delay != 5'd0)
                || (steps_at_third && op_col == 2'd0 && final_delay == 5'b10000));

        if (busy) begin
            // Blocks of the counters against the group's
            held = held & (group_base[3:0] == 4'd0);
            held = held & (loaded_count[13:4] == group_base[13:4] + 10'(loaded_ahead));
            held = held & (load_pointer[13:4] == group_base[13:4] + 10'(load_ahead));
            held = held & (read_pointer[13:4] + 10'(read_behind) == group_base[13:4]);
            held = held & (columns_final[13:2] + 12'(columns_behind) == 12'(group_base[13:4]));
            held = held & (group_base != 14'd0 || (!read_behind && !columns_behind));

            // The read pointer gives the read lane and the columns it needs
            held = held & (read_lane == read_pointer[3:2]);
            held = held & (read_need == 14'({read_pointer[13:4], read_pointer[1:0]}) + 14'd1);

            // Loads are counted two cycles after their read, words are read
            // after their load, and loads run 16 words ahead of the reads
            held = held & (7'(load_offset) == 7'(loaded_offset) + 7'(load_stage_valid) + 7'(ld_valid != '0));
            held = held & (7'(read_offset) <= 7'(loaded_offset) + 7'd16);
            held = held & (load_offset <= read_offset);

            // Once a group's first step has issued its words are loaded
            held = held & (!(op_ready && !group_first) || loaded_ahead);

            // Each issue of a group's last step is a column on its way to
            // final, and every word read had its column final
            held = held & (columns_offset + delayed == 4'd4 + 4'(columns_open));
            held = held & (columns_offset >= (read_behind ? 4'd0 : 4'd4) + read_mark);

            // Fill and loads stay within the slot, and the groups within the
            // subband, which is running or done
            held = held & (ordered(load_pointer, fill_pointer, load_fill_same, load_fill_index));
            held = held & (ordered(fill_pointer, word_total, fill_total_same, fill_total_index));
            held = held & (ordered(group_base, sub_end, base_end_same, base_end_index));
            held = held & (!sub_waiting || base_end_same);
            held = held & (!(op_ready || cache_busy) || !base_end_same);
        end
        assert (held);
    end

endmodule

bind irc_solve proof_solve_group_first u_proof (.*);
