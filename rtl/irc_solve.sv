// ----------------------------------------------------------------------------
// irc_solve.sv : forward-backward solver and slice word former
// ----------------------------------------------------------------------------

module irc_solve #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 start,
    input  logic [8:0]           slot_rbs,
    input  logic [4:0]           factored,
    input  logic                 hold,
    output logic                 busy,

    input  logic                 fifo_valid,
    output logic                 fifo_pop,

    output logic                 buf_wr_en,
    output logic                 buf_wr_half,
    output logic [5:0]           buf_wr_addr,
    output logic                 buf_rd_en,
    output logic                 buf_rd_half,
    output logic [5:0]           buf_rd_addr,

    output logic                 fac_rd_en,
    output logic [7:0]           fac_rd_addr,
    input  logic [127:0]         fac_rdata,
    output logic                 cov_rd_en,
    output logic [7:0]           cov_rd_addr,
    input  logic [127:0]         cov_rdata,

    output logic                 op_valid,
    output logic                 op_scale,
    output logic [1:0]           op_col,
    output logic [1:0]           op_init,
    output logic [2:0]           op_init_idx,
    output logic                 op_conj,
    output logic [2:0]           op_a_idx,
    output logic [31:0]          op_b_val,
    output logic [5:0]           op_shift,
    output logic                 op_last,
    output logic [2:0]           op_wb_idx,
    output logic                 op_gain_clear,

    output logic [LANES-1:0]     ld_valid,
    output logic [1:0]           ld_col,
    output logic [1:0]           rd_col,
    input  logic [256*LANES-1:0] rd_data,
    input  logic [36*LANES-1:0]  rd_gain,
    input  logic [32*LANES-1:0]  res16,

    input  logic                 out_ready,
    output logic                 word_valid,
    output logic [255:0]         word
);

    localparam int LANE_BITS   = (LANES > 4) ? 3 : (LANES > 2) ? 2 : 1;
    localparam int GROUP_WORDS = 4 * LANES;

    localparam logic [1:0] PHASE_FORWARD  = 2'd0;
    localparam logic [1:0] PHASE_SCALE    = 2'd1;
    localparam logic [1:0] PHASE_BACKWARD = 2'd2;

    localparam logic [1:0] INIT_CONTINUE = 2'd0;
    localparam logic [1:0] INIT_ZERO     = 2'd1;
    localparam logic [1:0] INIT_VREG     = 2'd2;

    localparam logic [5:0] L_SHIFT = 6'd11;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [13:0] words_of(input logic [8:0] rbs);
        return (14'(rbs) << 5) + (14'(rbs) << 4);
    endfunction

    // PAIRS index of (i, j), i > j
    function automatic logic [4:0] pair_index(input logic [2:0] i, input logic [2:0] j);
        logic [4:0] base;
        case (j)
            3'd0:    base = 5'd0;
            3'd1:    base = 5'd7;
            3'd2:    base = 5'd13;
            3'd3:    base = 5'd18;
            3'd4:    base = 5'd22;
            3'd5:    base = 5'd25;
            default: base = 5'd27;
        endcase
        return base + 5'(i) - 5'(j) - 5'd1;
    endfunction

    // Highest set bit in two parts: a priority inside each nibble, then a
    // one-hot choice of the highest nibble. The gain takes the parts in two
    // pipeline stages.
    function automatic logic [26:0] nibble_tops(input logic [35:0] value);
        for (int n = 0; n < 9; n++) begin
            logic [3:0] nibble;
            nibble               = value[4*n +: 4];
            nibble_tops[n]       = |nibble;
            nibble_tops[9+2*n +: 2] = nibble[3] ? 2'd3 : nibble[2] ? 2'd2 : nibble[1] ? 2'd1 : 2'd0;
        end
    endfunction

    function automatic logic [5:0] nibble_length(input logic [26:0] tops);
        logic [8:0] nibble_above;
        nibble_length = 6'd0;
        for (int n = 0; n < 9; n++) begin
            nibble_above[n] = |(tops[8:0] >> (n + 1));
            if (tops[n] & ~nibble_above[n]) begin
                nibble_length = nibble_length | ({4'(n), tops[9+2*n +: 2]} + 6'd1);
            end
        end
    endfunction

    // Normalize one 16-bit value to 14 bits for a magnitude length of 0..15
    function automatic logic [13:0] normalize14(input logic [15:0] value, input logic [3:0] length);
        logic signed [16:0] rounded;
        if (length <= 4'd13) begin
            return 14'(value << (4'd13 - length));
        end
        if (length == 4'd14) begin
            rounded = (signed'({value[15], value}) + 17'sd1) >>> 1;
        end else begin
            rounded = (signed'({value[15], value}) + 17'sd2) >>> 2;
        end
        return (rounded > 17'sd8191) ? 14'h1fff : rounded[13:0];
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic unit_clk;

    irc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Slot pointers
    // ------------------------------------------------------------------------

    // Word w = 4 * tone + layer counts from the slot's first estimate. The
    // channel buffer is a ring of 128 words with half w[6] and address w[5:0].
    logic [13:0]          word_total;
    logic [13:0]          fill_pointer;
    logic [13:0]          load_pointer;
    logic [13:0]          loaded_count;
    logic [13:0]          read_pointer;
    logic [LANE_BITS-1:0] load_lane;
    logic [LANE_BITS-1:0] read_lane;
    logic                 load_access;
    logic                 fill_access;
    logic                 read_now;
    logic                 slot_end;

    // ------------------------------------------------------------------------
    // Estimate fill and column loads
    // ------------------------------------------------------------------------

    // A word is loaded once its lane column has been read out. The load takes
    // the buffer port ahead of the fill.
    assign load_access = busy & (load_pointer != fill_pointer)
                       & ((load_pointer - read_pointer) < 14'(GROUP_WORDS));
    assign fill_access = busy & fifo_valid & (fill_pointer != word_total)
                       & ((fill_pointer - load_pointer) < 14'd128)
                       & ~(load_access & (load_pointer[6] == fill_pointer[6]));

    assign fifo_pop    = fill_access;
    assign buf_wr_en   = fill_access;
    assign buf_wr_half = fill_pointer[6];
    assign buf_wr_addr = fill_pointer[5:0];
    assign buf_rd_en   = load_access;
    assign buf_rd_half = load_pointer[6];
    assign buf_rd_addr = load_pointer[5:0];

    logic                 load_stage_valid;
    logic [LANE_BITS-1:0] load_stage_lane;
    logic [1:0]           load_stage_col;

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            load_stage_valid <= 1'b0;
            ld_valid         <= '0;
        end else begin
            load_stage_valid <= load_access;
            ld_valid         <= '0;
            if (load_stage_valid) begin
                ld_valid[load_stage_lane] <= 1'b1;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (load_access) begin
            load_stage_lane <= load_lane;
            load_stage_col  <= load_pointer[1:0];
        end
        if (load_stage_valid) begin
            ld_col <= load_stage_col;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            fill_pointer <= 14'd0;
            load_pointer <= 14'd0;
            loaded_count <= 14'd0;
            load_lane    <= '0;
        end else if (start) begin
            fill_pointer <= 14'd0;
            load_pointer <= 14'd0;
            loaded_count <= 14'd0;
            load_lane    <= '0;
        end else begin
            if (fill_access) begin
                fill_pointer <= fill_pointer + 14'd1;
            end
            if (load_access) begin
                load_pointer <= load_pointer + 14'd1;
                if (load_pointer[1:0] == 2'd3) begin
                    load_lane <= (load_lane == LANE_BITS'(LANES - 1)) ? '0 : load_lane + 1'b1;
                end
            end
            if (|ld_valid) begin
                loaded_count <= loaded_count + 14'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Factor cache
    // ------------------------------------------------------------------------

    logic [31:0] lower      [28];
    logic [14:0] recip_q    [8];
    logic [4:0]  recip_p    [8];
    logic [4:0]  pmin;
    logic [5:0]  exponent;
    logic [8:0]  sub_remaining;
    logic [4:0]  sub_index;
    logic [3:0]  sub_rbs;
    logic [13:0] sub_end;
    logic [7:0]  fac_base;
    logic [7:0]  cov_base;
    logic        sub_waiting;
    logic        cache_reading;
    logic [3:0]  cache_count;
    logic        capture_valid [2];
    logic [3:0]  capture_index [2];
    logic        pmin_pending;
    logic        cache_start;
    logic [3:0]  next_rbs;
    logic [4:0]  pmin_next;

    assign next_rbs    = (sub_remaining > 9'd12) ? 4'd12 : sub_remaining[3:0];
    assign cache_start = sub_waiting & (factored > sub_index);
    assign fac_rd_en   = cache_reading;
    assign fac_rd_addr = fac_base + 8'(cache_count);
    assign cov_rd_en   = cache_reading & (cache_count == 4'd0);
    assign cov_rd_addr = cov_base + 8'd10;

    logic [4:0] pmin_pair [4];
    logic [4:0] pmin_quad [2];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            pmin_pair[k] = (recip_p[2*k] < recip_p[2*k+1]) ? recip_p[2*k] : recip_p[2*k+1];
        end
        for (int k = 0; k < 2; k++) begin
            pmin_quad[k] = (pmin_pair[2*k] < pmin_pair[2*k+1]) ? pmin_pair[2*k] : pmin_pair[2*k+1];
        end
        pmin_next = (pmin_quad[0] < pmin_quad[1]) ? pmin_quad[0] : pmin_quad[1];
    end

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            cache_reading    <= 1'b0;
            capture_valid[0] <= 1'b0;
            capture_valid[1] <= 1'b0;
            pmin_pending     <= 1'b0;
        end else begin
            if (cache_start) begin
                cache_reading <= 1'b1;
            end else if (cache_count == 4'd8) begin
                cache_reading <= 1'b0;
            end
            capture_valid[0] <= cache_reading;
            capture_valid[1] <= capture_valid[0];
            pmin_pending     <= capture_valid[1] & (capture_index[1] == 4'd8);
        end
    end

    always_ff @(posedge unit_clk) begin
        if (cache_start) begin
            cache_count <= 4'd0;
        end else if (cache_reading) begin
            cache_count <= cache_count + 4'd1;
        end
        capture_index[0] <= cache_count;
        capture_index[1] <= capture_index[0];
    end

    always_ff @(posedge unit_clk) begin
        if (capture_valid[1]) begin
            for (int m = 0; m < 4; m++) begin
                if (capture_index[1] < 4'd7) begin
                    lower[4 * capture_index[1] + m] <= fac_rdata[32*m +: 32];
                end else begin
                    recip_q[{capture_index[1][3], 2'(m)}] <= fac_rdata[32*m +: 15];
                    recip_p[{capture_index[1][3], 2'(m)}] <= fac_rdata[32*m+16 +: 5];
                end
            end
            if (capture_index[1] == 4'd0) begin
                exponent <= cov_rdata[105:100];
            end
        end
        if (pmin_pending) begin
            pmin <= pmin_next;
        end
    end

    // ------------------------------------------------------------------------
    // Operation issue
    // ------------------------------------------------------------------------

    // One step is four operations, one per column, and the lanes run in
    // lockstep. The step registers hold the step after the one presented.
    logic        op_ready;
    logic [1:0]  step_phase;
    logic [2:0]  step_row;
    logic [2:0]  step_term;
    logic [13:0] group_base;
    logic        group_first;
    logic        group_last;
    logic        loads_done;
    logic        issue;
    logic        step_done;
    logic        subband_done;
    logic        load_fields;
    logic [1:0]  next_phase;
    logic [2:0]  next_row;
    logic [2:0]  next_term;

    assign loads_done   = (loaded_count - group_base) > 14'(GROUP_WORDS - 4) + 14'(op_col);
    assign issue        = op_ready & ~hold & (~group_first | loads_done);
    assign step_done    = issue & (op_col == 2'd3);
    assign subband_done = step_done & group_last & (group_base + 14'(GROUP_WORDS) == sub_end);
    assign load_fields  = pmin_pending | (step_done & ~subband_done);
    assign op_valid     = issue;

    always_comb begin
        next_phase = step_phase;
        next_row   = step_row;
        next_term  = step_term;
        case (step_phase)
            PHASE_FORWARD: begin
                if (step_term != step_row - 3'd1) begin
                    next_term = step_term + 3'd1;
                end else if (step_row == 3'd7) begin
                    next_phase = PHASE_SCALE;
                    next_term  = 3'd0;
                end else begin
                    next_row  = step_row + 3'd1;
                    next_term = 3'd0;
                end
            end
            PHASE_SCALE: begin
                if (step_term != 3'd7) begin
                    next_term = step_term + 3'd1;
                end else begin
                    next_phase = PHASE_BACKWARD;
                    next_row   = 3'd6;
                    next_term  = 3'd7;
                end
            end
            default: begin
                if (step_term != step_row + 3'd1) begin
                    next_term = step_term - 3'd1;
                end else if (step_row != 3'd0) begin
                    next_row  = step_row - 3'd1;
                    next_term = 3'd7;
                end else begin
                    next_phase = PHASE_FORWARD;
                    next_row   = 3'd1;
                    next_term  = 3'd0;
                end
            end
        endcase
    end

    // Scale order 6, 7, 0 .. 5, because y7 is written by the last forward step
    logic [2:0]  scale_index;
    logic [4:0]  scale_p;
    logic [1:0]  field_init;
    logic        field_conj;
    logic [2:0]  field_a_idx;
    logic [31:0] field_b_val;
    logic [5:0]  field_shift;
    logic        field_last;
    logic [2:0]  field_row;

    assign scale_index = (step_term == 3'd0) ? 3'd6 : (step_term == 3'd1) ? 3'd7 : step_term - 3'd2;
    assign scale_p     = recip_p[scale_index];

    always_comb begin
        field_row = step_row;
        case (step_phase)
            PHASE_FORWARD: begin
                field_init  = (step_term == 3'd0) ? INIT_VREG : INIT_CONTINUE;
                field_conj  = 1'b0;
                field_a_idx = step_term;
                field_b_val = lower[pair_index(step_row, step_term)];
                field_shift = L_SHIFT;
                field_last  = step_term == step_row - 3'd1;
            end
            PHASE_SCALE: begin
                field_init  = INIT_ZERO;
                field_conj  = 1'b0;
                field_a_idx = scale_index;
                field_b_val = {17'd0, recip_q[scale_index]};
                field_shift = 6'd15 + 6'(scale_p) - 6'(pmin);
                field_last  = 1'b1;
                field_row   = scale_index;
            end
            default: begin
                field_init  = (step_term == 3'd7) ? INIT_VREG : INIT_CONTINUE;
                field_conj  = 1'b1;
                field_a_idx = step_term;
                field_b_val = lower[pair_index(step_term, step_row)];
                field_shift = L_SHIFT;
                field_last  = step_term == step_row + 3'd1;
            end
        endcase
    end

    always_ff @(posedge unit_clk) begin
        if (start) begin
            step_phase <= PHASE_FORWARD;
            step_row   <= 3'd1;
            step_term  <= 3'd0;
        end else if (load_fields) begin
            step_phase    <= next_phase;
            step_row      <= next_row;
            step_term     <= next_term;
            group_first   <= (step_phase == PHASE_FORWARD) & (step_row == 3'd1) & (step_term == 3'd0);
            group_last    <= (step_phase == PHASE_BACKWARD) & (step_row == 3'd0) & (step_term == 3'd1);
            op_scale      <= step_phase == PHASE_SCALE;
            op_init       <= field_init;
            op_init_idx   <= field_row;
            op_conj       <= field_conj;
            op_a_idx      <= field_a_idx;
            op_b_val      <= field_b_val;
            op_shift      <= field_shift;
            op_last       <= field_last;
            op_wb_idx     <= field_row;
            op_gain_clear <= (step_phase == PHASE_SCALE) & (step_term == 3'd0);
        end
    end

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            op_ready    <= 1'b0;
            sub_waiting <= 1'b0;
            op_col      <= 2'd0;
        end else if (start) begin
            op_ready      <= 1'b0;
            sub_waiting   <= 1'b1;
            op_col        <= 2'd0;
            sub_remaining <= slot_rbs;
            sub_index     <= 5'd0;
            sub_end       <= 14'd0;
            group_base    <= 14'd0;
            fac_base      <= 8'd0;
            cov_base      <= 8'd0;
        end else begin
            if (cache_start) begin
                sub_waiting   <= 1'b0;
                sub_rbs       <= next_rbs;
                sub_remaining <= sub_remaining - 9'(next_rbs);
                sub_end       <= sub_end + words_of(9'(next_rbs));
            end
            if (pmin_pending) begin
                op_ready <= 1'b1;
            end
            if (issue) begin
                op_col <= op_col + 2'd1;
            end
            if (step_done & group_last) begin
                group_base <= group_base + 14'(GROUP_WORDS);
            end
            if (subband_done) begin
                op_ready    <= 1'b0;
                sub_index   <= sub_index + 5'd1;
                fac_base    <= fac_base + 8'd9;
                cov_base    <= cov_base + 8'd11;
                sub_waiting <= sub_remaining != 9'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column completion
    // ------------------------------------------------------------------------

    // x of a column is readable 6 cycles after its last write-back operation
    logic [4:0]  final_delay;
    logic [13:0] columns_final;

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            final_delay   <= 5'd0;
            columns_final <= 14'd0;
        end else if (start) begin
            final_delay   <= 5'd0;
            columns_final <= 14'd0;
        end else begin
            final_delay <= {final_delay[3:0], issue & group_last};
            if (final_delay[4]) begin
                columns_final <= columns_final + 14'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read-out, tone by tone
    // ------------------------------------------------------------------------

    logic [13:0] read_need;
    logic        read_new;
    logic [13:0] read_sub_last;
    logic [3:0]  read_rbs;
    logic [6:0]  read_sexp;
    logic [3:0]  word_rbs;
    logic [6:0]  word_sexp;
    logic [6:0]  cur_sexp;
    logic [255:0] read_data;
    logic [35:0] read_gain;
    logic [14:0] read_or;

    assign cur_sexp = 7'(signed'(exponent)) + 7'(pmin);
    assign slot_end = read_pointer == word_total;
    assign read_now = busy & ~slot_end & (columns_final >= read_need) & (~word_valid | out_ready);
    assign rd_col   = read_pointer[1:0];

    assign read_data = rd_data[256*read_lane +: 256];
    assign read_gain = rd_gain[36*read_lane +: 36];

    // The headroom of x comes from the x results as the lanes write them
    // (z7 from SCALE 7, then the backward rows), so the read-out cycle only
    // selects it
    logic [4:0]  x_result_delay;
    logic [4:0]  x_first_delay;
    logic [1:0]  x_col_delay [5];
    logic [14:0] x_or [LANES][4];

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            x_result_delay <= 5'd0;
        end else begin
            x_result_delay <= {x_result_delay[3:0], issue & ((op_scale & (op_wb_idx == 3'd7)) | (op_conj & op_last))};
        end
    end

    always_ff @(posedge unit_clk) begin
        x_first_delay  <= {x_first_delay[3:0], op_scale};
        x_col_delay[0] <= op_col;
        for (int d = 1; d < 5; d++) begin
            x_col_delay[d] <= x_col_delay[d-1];
        end
        if (x_result_delay[4]) begin
            for (int l = 0; l < LANES; l++) begin
                logic [15:0] result_i;
                logic [15:0] result_q;
                logic [14:0] magnitude;
                result_i  = res16[32*l +: 16];
                result_q  = res16[32*l+16 +: 16];
                magnitude = (result_i[14:0] ^ {15{result_i[15]}}) | (result_q[14:0] ^ {15{result_q[15]}});
                x_or[l][x_col_delay[4]] <= (x_first_delay[4] ? 15'd0 : x_or[l][x_col_delay[4]]) | magnitude;
            end
        end
    end

    assign read_or = x_or[read_lane][read_pointer[1:0]];

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            read_pointer <= 14'd0;
            read_lane    <= '0;
            read_need    <= 14'd1;
            read_new     <= 1'b1;
        end else if (start) begin
            read_pointer <= 14'd0;
            read_lane    <= '0;
            read_need    <= 14'd1;
            read_new     <= 1'b1;
        end else if (read_now) begin
            read_pointer <= read_pointer + 14'd1;
            if (read_pointer[1:0] != 2'd3) begin
                read_need <= read_need + 14'd1;
            end else if (read_lane == LANE_BITS'(LANES - 1)) begin
                read_lane <= '0;
                read_need <= read_need + 14'd1;
            end else begin
                read_lane <= read_lane + 1'b1;
                read_need <= read_need - 14'd3;
            end
            if (read_new) begin
                read_new      <= 1'b0;
                read_rbs      <= sub_rbs;
                read_sexp     <= cur_sexp;
                read_sub_last <= read_pointer + words_of(9'(sub_rbs)) - 14'd1;
            end else begin
                read_new <= read_pointer == read_sub_last;
            end
        end
    end

    assign word_rbs  = read_new ? sub_rbs : read_rbs;
    assign word_sexp = read_new ? cur_sexp : read_sexp;

    // ------------------------------------------------------------------------
    // Word register
    // ------------------------------------------------------------------------

    logic [255:0] x_value;
    logic [35:0]  gain_value;
    logic [3:0]   x_length;
    logic [26:0]  gain_tops;
    logic         word_last;
    logic [3:0]   word_rbs_q;
    logic [6:0]   word_sexp_q;

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else if (read_now) begin
            word_valid <= 1'b1;
        end else if (out_ready) begin
            word_valid <= 1'b0;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (read_now) begin
            x_value     <= read_data;
            gain_value  <= read_gain;
            x_length    <= 4'(nibble_length(nibble_tops(36'(read_or))));
            gain_tops   <= nibble_tops(read_gain);
            word_last   <= read_pointer == word_total - 14'd1;
            word_rbs_q  <= word_rbs;
            word_sexp_q <= word_sexp;
        end
    end

    // ------------------------------------------------------------------------
    // Slice word
    // ------------------------------------------------------------------------

    logic [5:0]  g_length;
    logic [6:0]  g_exp;
    logic [11:0] g_mant;
    logic [35:0] g_shifted;
    logic [6:0]  x_exp;

    assign g_length  = nibble_length(gain_tops);
    assign g_exp     = (g_length == 6'd0) ? 7'd0 : 7'(g_length) - 7'd12;
    assign g_shifted = (g_length >= 6'd12) ? gain_value >> (g_length - 6'd12) : gain_value << (6'd12 - g_length);
    assign g_mant    = g_shifted[11:0];
    assign x_exp     = 7'(x_length) - 7'd13;

    always_comb begin
        for (int a = 0; a < 8; a++) begin
            word[28*a +: 14]      = normalize14(x_value[32*a +: 16], x_length);
            word[28*a + 14 +: 14] = normalize14(x_value[32*a + 16 +: 16], x_length);
        end
        word[230:224] = x_exp - g_exp;
        word[242:231] = g_mant;
        word[249:243] = g_exp - word_sexp_q;
        word[253:250] = word_rbs_q;
        word[254]     = word_last;
        word[255]     = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start) begin
            busy       <= 1'b1;
            word_total <= words_of(slot_rbs);
        end else if (slot_end & ~word_valid) begin
            busy <= 1'b0;
        end
    end

endmodule
