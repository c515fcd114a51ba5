// ----------------------------------------------------------------------------
// irc_lane.sv : complex multiply-accumulate lane
// ----------------------------------------------------------------------------

module irc_lane (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         active,

    input  logic         op_valid,
    input  logic [1:0]   op_kind,
    input  logic [2:0]   op_acc,
    input  logic [1:0]   op_init,
    input  logic [2:0]   op_init_idx,
    input  logic [79:0]  op_init_val,
    input  logic         op_neg,
    input  logic         op_conj,
    input  logic [1:0]   op_a_src,
    input  logic [2:0]   op_a_idx,
    input  logic [31:0]  op_a_val,
    input  logic         op_b_src,
    input  logic [2:0]   op_b_idx,
    input  logic [31:0]  op_b_val,
    input  logic [5:0]   op_shift,
    input  logic         op_last,
    input  logic         op_wb,
    input  logic [2:0]   op_wb_idx,
    input  logic         op_gain,
    input  logic         op_gain_clear,
    input  logic [255:0] bus,

    input  logic         ld_valid,
    input  logic [1:0]   ld_col,
    input  logic [255:0] ld_data,
    input  logic [1:0]   rd_col,
    output logic [255:0] rd_data,
    output logic [35:0]  rd_gain,

    output logic         res_valid,
    output logic [79:0]  res_acc,
    output logic [31:0]  res16
);

    localparam logic [1:0] KIND_MAC      = 2'd0;
    localparam logic [1:0] KIND_POWER    = 2'd1;
    localparam logic [1:0] KIND_SCALE    = 2'd2;

    localparam logic [1:0] INIT_CONTINUE = 2'd0;
    localparam logic [1:0] INIT_ZERO     = 2'd1;
    localparam logic [1:0] INIT_VREG     = 2'd2;
    localparam logic [1:0] INIT_EXTERNAL = 2'd3;

    // ------------------------------------------------------------------------
    // Multiplier arithmetic
    // ------------------------------------------------------------------------

    // A product pair u0 v0 + u1 v1 is formed as radix-4 Booth rows of u
    // selected by the digits of v. Every row keeps its sign as ~msb plus a
    // constant, so all rows are non-negative and the carry-save pair sums to
    // the exact value plus PRODUCT_OFFSET, which stays below 2^33.
    localparam int          TREE_WIDTH     = 33;
    localparam logic [39:0] PRODUCT_OFFSET = 40'hff_5556_0000;

    typedef logic [TREE_WIDTH-1:0] tree_row_t;
    typedef logic [7:0][2:0]       booth_t;

    // Digit k as {sign, two, one}, with negate flipping every sign
    function automatic booth_t booth_digits(input logic [15:0] v, input logic negate);
        logic [2:0] bits;
        for (int k = 0; k < 8; k++) begin
            bits = {v[2 * k + 1], v[2 * k], (k == 0) ? 1'b0 : v[2 * k - 1]};
            booth_digits[k][0] = bits[1] ^ bits[0];
            booth_digits[k][1] = (bits == 3'b100) | (bits == 3'b011);
            booth_digits[k][2] = bits[2] ^ negate;
        end
    endfunction

    function automatic tree_row_t [8:0] booth_rows(input logic [15:0] u, input booth_t digits);
        tree_row_t [8:0] rows;
        logic [16:0]     selected;
        rows = '0;
        for (int k = 0; k < 8; k++) begin
            selected = digits[k][0] ? {u[15], u} : (digits[k][1] ? {u, 1'b0} : 17'd0);
            selected = selected ^ {17{digits[k][2]}};
            rows[k][2 * k +: 16] = selected[15:0];
            rows[k][2 * k + 16]  = ~selected[16];
            // Carry-in of a negative row, in the free low bits of the next row
            rows[k + 1][2 * k]   = digits[k][2];
        end
        return rows;
    endfunction

    function automatic tree_row_t [1:0] carry_save(input tree_row_t a, input tree_row_t b, input tree_row_t c);
        carry_save[0] = a ^ b ^ c;
        carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Wallace reduction 18 -> 12 -> 8 -> 6 -> 4 -> 3 -> 2
    function automatic tree_row_t [1:0] product_pair(input logic [15:0] u0, input booth_t digits0,
                                                     input logic [15:0] u1, input booth_t digits1);
        tree_row_t [17:0] level1;
        tree_row_t [11:0] level2;
        tree_row_t [7:0]  level3;
        tree_row_t [5:0]  level4;
        tree_row_t [3:0]  level5;
        tree_row_t [2:0]  level6;
        level1 = {booth_rows(u1, digits1), booth_rows(u0, digits0)};
        for (int g = 0; g < 6; g++) begin
            level2[2 * g +: 2] = carry_save(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        for (int g = 0; g < 4; g++) begin
            level3[2 * g +: 2] = carry_save(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        end
        level4[1:0] = carry_save(level3[0], level3[1], level3[2]);
        level4[3:2] = carry_save(level3[3], level3[4], level3[5]);
        level4[5:4] = level3[7:6];
        level5[1:0] = carry_save(level4[0], level4[1], level4[2]);
        level5[3:2] = carry_save(level4[3], level4[4], level4[5]);
        level6[1:0] = carry_save(level5[0], level5[1], level5[2]);
        level6[2]   = level5[3];
        return carry_save(level6[0], level6[1], level6[2]);
    endfunction

    function automatic logic [79:0] carry_save_wide(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
        carry_save_wide[39:0]  = a ^ b ^ c;
        carry_save_wide[79:40] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Round half up as (v >>> s) + v[s-1], then saturate to 16 bits. Bit
    // 15+j of v must equal the sign wherever range_mask[j] is set (j >= s),
    // and the mask comes from a register so the test runs beside the shifter.
    function automatic logic [15:0] round_saturate(input logic [39:0] value, input logic [5:0] shift,
                                                   input logic [23:0] range_mask);
        logic signed [40:0] shifted;
        logic        [16:0] incremented;
        logic               fits;
        shifted     = $signed({value, 1'b0}) >>> shift;
        incremented = {1'b0, shifted[16:1]} + 17'(shifted[0]);
        fits        = ~|((value[38:15] ^ {24{value[39]}}) & range_mask);
        if (~fits | (~shifted[16] & incremented[15])) begin
            return value[39] ? 16'h8000 : 16'h7fff;
        end
        return incremented[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic lane_clk;

    irc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic [31:0] vreg [4][8];
    logic [79:0] acc  [5];
    logic [35:0] gain [4];

    // ------------------------------------------------------------------------
    // Operand selection and Booth encoding (cycle t)
    // ------------------------------------------------------------------------

    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [79:0] init_source;
    logic        is_mac;
    logic        is_power;
    logic        is_scale;
    logic [15:0] mul_u [4];
    logic [15:0] mul_v [4];
    logic [3:0]  negate;

    assign is_mac   = op_kind == KIND_MAC;
    assign is_power = op_kind == KIND_POWER;
    assign is_scale = op_kind == KIND_SCALE;

    always_comb begin
        case (op_a_src)
            2'd0:    operand_a = vreg[op_acc[1:0]][op_a_idx];
            2'd1:    operand_a = bus[32 * op_a_idx +: 32];
            default: operand_a = op_a_val;
        endcase
    end

    always_comb begin
        if (is_scale) begin
            operand_b = {16'd0, op_b_val[15:0]};
        end else if (op_b_src) begin
            operand_b = bus[32 * op_b_idx +: 32];
        end else begin
            operand_b = op_b_val;
        end
    end

    // Only the low 32 bits matter for a vector-register init
    assign init_source = (op_init == INIT_EXTERNAL) ? op_init_val : {48'd0, vreg[op_acc[1:0]][op_init_idx]};

    // Products 0 and 1 give I, products 2 and 3 give Q, and a set negate bit
    // subtracts the product
    always_comb begin
        mul_u[0]  = operand_a[15:0];
        mul_v[0]  = is_power ? operand_a[15:0] : operand_b[15:0];
        mul_u[1]  = operand_a[31:16];
        mul_v[1]  = is_power ? operand_a[31:16] : operand_b[31:16];
        mul_u[2]  = is_power ? operand_b[15:0] : operand_a[31:16];
        mul_v[2]  = operand_b[15:0];
        mul_u[3]  = is_power ? operand_b[31:16] : operand_a[15:0];
        mul_v[3]  = operand_b[31:16];
        negate[0] = is_mac & op_neg;
        negate[1] = is_mac & (op_neg ^ ~op_conj);
        negate[2] = is_mac & op_neg;
        negate[3] = is_mac & (op_neg ^ op_conj);
    end

    // ------------------------------------------------------------------------
    // Stage 1 registers
    // ------------------------------------------------------------------------

    logic        valid_s1;
    logic [2:0]  acc_s1;
    logic [1:0]  init_s1;
    logic        continue_s1;
    logic [5:0]  shift_s1;
    logic        last_s1;
    logic        wb_s1;
    logic [2:0]  wb_idx_s1;
    logic        gain_s1;
    logic        gain_clear_s1;
    logic [15:0] mul_u_s1 [4];
    booth_t      digits_s1 [4];
    logic [79:0] init_value_s1;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            valid_s1 <= 1'b0;
        end else begin
            valid_s1 <= op_valid;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (op_valid) begin
            acc_s1        <= op_acc;
            init_s1       <= is_scale ? INIT_ZERO : op_init;
            continue_s1   <= (op_init == INIT_CONTINUE) & ~is_scale;
            shift_s1      <= op_shift;
            last_s1       <= op_last;
            wb_s1         <= op_wb;
            wb_idx_s1     <= op_wb_idx;
            gain_s1       <= op_gain;
            gain_clear_s1 <= op_gain_clear;
            init_value_s1 <= init_source;
            for (int k = 0; k < 4; k++) begin
                mul_u_s1[k]  <= mul_u[k];
                digits_s1[k] <= booth_digits(mul_v[k], negate[k]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Product tree and init shift (cycle t + 1)
    // ------------------------------------------------------------------------

    tree_row_t [1:0] pair_i;
    tree_row_t [1:0] pair_q;

    assign pair_i = product_pair(mul_u_s1[0], digits_s1[0], mul_u_s1[1], digits_s1[1]);
    assign pair_q = product_pair(mul_u_s1[2], digits_s1[2], mul_u_s1[3], digits_s1[3]);

    logic [39:0] init_i;
    logic [39:0] init_q;

    always_comb begin
        case (init_s1)
            INIT_VREG: begin
                init_i = 40'(signed'(init_value_s1[15:0])) <<< shift_s1;
                init_q = 40'(signed'(init_value_s1[31:16])) <<< shift_s1;
            end
            INIT_EXTERNAL: begin
                init_i = init_value_s1[39:0];
                init_q = init_value_s1[79:40];
            end
            default: begin
                init_i = 40'd0;
                init_q = 40'd0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Stage 2 registers
    // ------------------------------------------------------------------------

    logic            valid_s2;
    logic [2:0]      acc_s2;
    logic            continue_s2;
    logic [5:0]      shift_s2;
    logic            last_s2;
    logic            wb_s2;
    logic [2:0]      wb_idx_s2;
    logic            gain_s2;
    logic            gain_clear_s2;
    logic [31:0]     a_s2;
    tree_row_t [1:0] pair_i_s2;
    tree_row_t [1:0] pair_q_s2;
    logic [39:0]     init_i_s2;
    logic [39:0]     init_q_s2;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            valid_s2 <= 1'b0;
        end else begin
            valid_s2 <= valid_s1;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (valid_s1) begin
            acc_s2        <= acc_s1;
            continue_s2   <= continue_s1;
            shift_s2      <= shift_s1;
            last_s2       <= last_s1;
            wb_s2         <= wb_s1;
            wb_idx_s2     <= wb_idx_s1;
            gain_s2       <= gain_s1;
            gain_clear_s2 <= gain_clear_s1;
            a_s2          <= {mul_u_s1[1], mul_u_s1[0]};
            pair_i_s2     <= pair_i;
            pair_q_s2     <= pair_q;
            init_i_s2     <= init_i;
            init_q_s2     <= init_q;
        end
    end

    // ------------------------------------------------------------------------
    // Init and accumulator read (cycle t + 2)
    // ------------------------------------------------------------------------

    // The operation one stage ahead writes its accumulator only at the end of
    // this cycle, so a continue on the same accumulator takes that sum from
    // last_sum in the next stage instead of reading acc here.
    logic        valid_s3;
    logic [2:0]  acc_s3;
    logic        bypass;
    logic [79:0] stored;
    logic [79:0] partial_i;
    logic [79:0] partial_q;
    logic [79:0] offset_i;
    logic [79:0] offset_q;
    logic [79:0] pending_i;
    logic [79:0] pending_q;

    assign bypass = continue_s2 & valid_s3 & (acc_s3 == acc_s2);
    assign stored = (continue_s2 & ~bypass) ? acc[acc_s2] : 80'd0;

    assign partial_i = carry_save_wide(40'(pair_i_s2[0]), 40'(pair_i_s2[1]), init_i_s2);
    assign partial_q = carry_save_wide(40'(pair_q_s2[0]), 40'(pair_q_s2[1]), init_q_s2);
    assign offset_i  = carry_save_wide(partial_i[39:0], partial_i[79:40], PRODUCT_OFFSET);
    assign offset_q  = carry_save_wide(partial_q[39:0], partial_q[79:40], PRODUCT_OFFSET);
    assign pending_i = carry_save_wide(offset_i[39:0], offset_i[79:40], stored[39:0]);
    assign pending_q = carry_save_wide(offset_q[39:0], offset_q[79:40], stored[79:40]);

    // ------------------------------------------------------------------------
    // Stage 3 registers
    // ------------------------------------------------------------------------

    logic        bypass_s3;
    logic [5:0]  shift_s3;
    logic        last_s3;
    logic        wb_s3;
    logic [2:0]  wb_idx_s3;
    logic        gain_s3;
    logic        gain_clear_s3;
    logic [31:0] a_s3;
    logic [79:0] pending_i_s3;
    logic [79:0] pending_q_s3;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            valid_s3 <= 1'b0;
        end else begin
            valid_s3 <= valid_s2;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (valid_s2) begin
            acc_s3        <= acc_s2;
            bypass_s3     <= bypass;
            shift_s3      <= shift_s2;
            last_s3       <= last_s2;
            wb_s3         <= wb_s2;
            wb_idx_s3     <= wb_idx_s2;
            gain_s3       <= gain_s2;
            gain_clear_s3 <= gain_clear_s2;
            a_s3          <= a_s2;
            pending_i_s3  <= pending_i;
            pending_q_s3  <= pending_q;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate (cycle t + 3)
    // ------------------------------------------------------------------------

    logic [79:0] last_sum;
    logic [79:0] chained;
    logic [79:0] merged_i;
    logic [79:0] merged_q;
    logic [79:0] sum;

    assign chained  = bypass_s3 ? last_sum : 80'd0;
    assign merged_i = carry_save_wide(pending_i_s3[39:0], pending_i_s3[79:40], chained[39:0]);
    assign merged_q = carry_save_wide(pending_q_s3[39:0], pending_q_s3[79:40], chained[79:40]);
    assign sum      = {merged_q[39:0] + merged_q[79:40], merged_i[39:0] + merged_i[79:40]};

    always_ff @(posedge lane_clk) begin
        if (valid_s3) begin
            last_sum    <= sum;
            acc[acc_s3] <= sum;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4 registers
    // ------------------------------------------------------------------------

    logic        result_s4;
    logic [1:0]  col_s4;
    logic [5:0]  shift_s4;
    logic [23:0] range_mask_s4;
    logic        wb_s4;
    logic [2:0]  wb_idx_s4;
    logic        gain_s4;
    logic        gain_clear_s4;
    logic [31:0] a_s4;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            result_s4 <= 1'b0;
        end else begin
            result_s4 <= valid_s3 & last_s3;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (valid_s3 & last_s3) begin
            col_s4        <= acc_s3[1:0];
            shift_s4      <= shift_s3;
            for (int j = 0; j < 24; j++) begin
                range_mask_s4[j] <= j >= int'(shift_s3);
            end
            wb_s4         <= wb_s3;
            wb_idx_s4     <= wb_idx_s3;
            gain_s4       <= gain_s3;
            gain_clear_s4 <= gain_clear_s3;
            a_s4          <= a_s3;
        end
    end

    // ------------------------------------------------------------------------
    // Round, saturate and result registers (cycle t + 4)
    // ------------------------------------------------------------------------

    logic        wb_s5;
    logic [1:0]  col_s5;
    logic [2:0]  wb_idx_s5;
    logic        gain_s5;
    logic        gain_clear_s5;
    booth_t      gain_digits_s5 [2];

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            res_valid <= 1'b0;
            wb_s5     <= 1'b0;
            gain_s5   <= 1'b0;
        end else begin
            res_valid <= result_s4;
            wb_s5     <= result_s4 & wb_s4;
            gain_s5   <= result_s4 & gain_s4;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (result_s4) begin
            res_acc           <= last_sum;
            res16             <= {round_saturate(last_sum[79:40], shift_s4, range_mask_s4),
                                  round_saturate(last_sum[39:0], shift_s4, range_mask_s4)};
            col_s5            <= col_s4;
            wb_idx_s5         <= wb_idx_s4;
            gain_clear_s5     <= gain_clear_s4;
            gain_digits_s5[0] <= booth_digits(a_s4[15:0], 1'b0);
            gain_digits_s5[1] <= booth_digits(a_s4[31:16], 1'b0);
        end
    end

    // ------------------------------------------------------------------------
    // Vector registers
    // ------------------------------------------------------------------------

    // A write-back wins over a load of the same element in the same cycle
    always_ff @(posedge lane_clk) begin
        for (int col = 0; col < 4; col++) begin
            for (int e = 0; e < 8; e++) begin
                if (wb_s5 && col_s5 == col[1:0] && wb_idx_s5 == e[2:0]) begin
                    vreg[col][e] <= res16;
                end else if (ld_valid && ld_col == col[1:0]) begin
                    vreg[col][e] <= ld_data[32 * e +: 32];
                end
            end
        end
    end

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            rd_data[32 * e +: 32] = vreg[rd_col][e];
        end
    end

    // ------------------------------------------------------------------------
    // Gain pair
    // ------------------------------------------------------------------------

    // Re(conj(a) r) = a.I r.I + a.Q r.Q with the digits taken from a
    tree_row_t [1:0] pair_gain;

    assign pair_gain = product_pair(res16[15:0], gain_digits_s5[0], res16[31:16], gain_digits_s5[1]);

    logic            gain_s6;
    logic            gain_clear_s6;
    logic [1:0]      gain_col_s6;
    tree_row_t [1:0] pair_gain_s6;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            gain_s6 <= 1'b0;
        end else begin
            gain_s6 <= gain_s5;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (gain_s5) begin
            gain_clear_s6 <= gain_clear_s5;
            gain_col_s6   <= col_s5;
            pair_gain_s6  <= pair_gain;
        end
    end

    logic [79:0] gain_partial;
    logic [39:0] gain_term;

    assign gain_partial = carry_save_wide(40'(pair_gain_s6[0]), 40'(pair_gain_s6[1]), PRODUCT_OFFSET);
    assign gain_term    = gain_partial[39:0] + gain_partial[79:40];

    logic        gain_s7;
    logic        gain_clear_s7;
    logic [1:0]  gain_col_s7;
    logic [35:0] gain_term_s7;

    always_ff @(posedge lane_clk) begin
        if (rst) begin
            gain_s7 <= 1'b0;
        end else begin
            gain_s7 <= gain_s6;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (gain_s6) begin
            gain_clear_s7 <= gain_clear_s6;
            gain_col_s7   <= gain_col_s6;
            gain_term_s7  <= gain_term[35:0];
        end
    end

    logic [35:0] gain_base;

    assign gain_base = gain_clear_s7 ? 36'd0 : gain[gain_col_s7];

    always_ff @(posedge lane_clk) begin
        if (gain_s7) begin
            gain[gain_col_s7] <= gain_base + gain_term_s7;
        end
    end

    assign rd_gain = gain[rd_col];

endmodule
