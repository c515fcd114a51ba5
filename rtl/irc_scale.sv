// ----------------------------------------------------------------------------
// irc_scale.sv : SINR and output scaler
// ----------------------------------------------------------------------------

module irc_scale (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_clear,
    input  logic         scan_en,
    input  logic [15:0]  cfg_sinr_floor,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_word,
    input  logic [1:0]   in_carrier,
    input  logic [4:0]   in_subband,
    input  logic [7:0]   in_tone,
    input  logic [1:0]   in_layer,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    output logic [7:0]   out_exp,
    output logic [15:0]  out_sinr,
    output logic [1:0]   out_carrier,
    output logic [4:0]   out_subband,
    output logic [7:0]   out_tone,
    output logic [1:0]   out_layer,
    output logic         out_last
);

    // A word holds its lane for 7 divider cycles and 4 multiplier cycles,
    // so three lanes sustain one word every 4 cycles.
    localparam int LANES      = 3;
    localparam int TAG_BITS   = 18;
    localparam int LAST_STEP  = 6;
    localparam int SINR_STEP  = 5;

    // Quotient bit 13 is zero for a normalized gain, so the first remainder
    // is the dividend above bit 14.
    localparam logic [11:0] REMAINDER_START = 12'd1023;

    // ------------------------------------------------------------------------
    // Radix-4 restoring step of floor((2^24 - 1) / g)
    // ------------------------------------------------------------------------

    function automatic logic [13:0] radix4_step(
        input logic [11:0] partial,
        input logic [11:0] divisor_value,
        input logic [13:0] divisor_triple
    );
        logic [14:0] shifted;
        logic [14:0] minus_one;
        logic [14:0] minus_two;
        logic [14:0] minus_three;
        shifted = {1'b0, partial, 2'b11};
        minus_one = shifted - {3'b000, divisor_value};
        minus_two = shifted - {2'b00, divisor_value, 1'b0};
        minus_three = shifted - {1'b0, divisor_triple};
        if (!minus_three[14]) begin
            radix4_step = {2'd3, minus_three[11:0]};
        end else if (!minus_two[14]) begin
            radix4_step = {2'd2, minus_two[11:0]};
        end else if (!minus_one[14]) begin
            radix4_step = {2'd1, minus_one[11:0]};
        end else begin
            radix4_step = {2'd0, shifted[11:0]};
        end
    endfunction

    function automatic logic [1:0] next_lane(input logic [1:0] lane);
        next_lane = (lane == 2'(LANES - 1)) ? 2'd0 : lane + 2'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic             capture;
    logic [1:0]       capture_lane;
    logic             capture_divider;
    wire  [1:0]       divider_busy;
    wire  [LANES-1:0] lane_full;
    wire  [LANES-1:0] lane_ready;
    logic             mult_active;
    logic [1:0]       mult_chunk;
    logic [1:0]       mult_lane;
    logic             chunk_last;

    assign chunk_last = mult_active & (mult_chunk == 2'd3);

    assign in_ready = !divider_busy[capture_divider] & !lane_full[capture_lane];
    assign capture = in_valid & in_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_lane <= 2'd0;
            capture_divider <= 1'b0;
        end else if (capture) begin
            capture_lane <= next_lane(capture_lane);
            capture_divider <= ~capture_divider;
        end
    end

    // ------------------------------------------------------------------------
    // Dividers, used in turn
    // ------------------------------------------------------------------------

    wire  [1:0][2:0]  divider_step;
    wire  [1:0][1:0]  divider_lane;
    wire  [1:0]       divider_done;
    wire  [1:0][12:0] divider_quotient;

    for (genvar divider = 0; divider < 2; divider++) begin : g_divider
        logic        start;
        logic        start_clk;
        logic        first;
        logic        triple_clk;
        logic        busy;
        logic [2:0]  step;
        logic [1:0]  lane;
        logic [11:0] divisor;
        logic [13:0] divisor_sum;
        logic [13:0] divisor_triple;
        logic [11:0] remainder;
        logic [10:0] quotient;
        logic [13:0] next_step;

        assign start = capture & (capture_divider == divider);

        irc_clock_gate u_gate_divisor (
            .clk         (clk),
            .enable      (start | rst),
            .test_enable (scan_en),
            .gated_clk   (start_clk)
        );

        always_ff @(posedge start_clk) begin
            divisor <= in_word[242:231];
        end

        // The selected word reaches only the divisor register. The first
        // step's remainder is a constant, so that step takes 3 g straight
        // from the adder on the divisor register and loads the triple for
        // the six steps after it.
        always_ff @(posedge clk) begin
            if (rst) begin
                first <= 1'b0;
            end else begin
                first <= start;
            end
        end

        assign divisor_sum = {1'b0, divisor, 1'b0} + {2'b00, divisor};

        irc_clock_gate u_gate_triple (
            .clk         (clk),
            .enable      (first | rst),
            .test_enable (scan_en),
            .gated_clk   (triple_clk)
        );

        always_ff @(posedge triple_clk) begin
            divisor_triple <= divisor_sum;
        end

        assign next_step = first ? radix4_step(REMAINDER_START, divisor, divisor_sum)
                                 : radix4_step(remainder, divisor, divisor_triple);

        always_ff @(posedge clk) begin
            remainder <= next_step[11:0];
            quotient <= {quotient[8:0], next_step[13:12]};
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                busy <= 1'b0;
                step <= 3'd0;
                lane <= 2'd0;
            end else if (start) begin
                busy <= 1'b1;
                step <= 3'd0;
                lane <= capture_lane;
            end else if (busy) begin
                busy <= (step != 3'(LAST_STEP));
                step <= step + 3'd1;
            end
        end

        assign divider_busy[divider] = busy;
        assign divider_step[divider] = step;
        assign divider_lane[divider] = lane;
        assign divider_done[divider] = busy & (step == 3'(LAST_STEP));
        assign divider_quotient[divider] = {quotient, next_step[13:12]};
    end

    // ------------------------------------------------------------------------
    // SINR, written to the lane before the quotient
    // ------------------------------------------------------------------------

    logic        sinr_clk;
    logic [11:0] gain;
    logic [7:0]  tones;
    logic [6:0]  s_exp;

    irc_clock_gate u_gate_sinr (
        .clk         (clk),
        .enable      (capture | rst),
        .test_enable (scan_en),
        .gated_clk   (sinr_clk)
    );

    always_ff @(posedge sinr_clk) begin
        gain <= in_word[242:231];
        tones <= {1'b0, in_word[253:250], 3'b000} + {2'b00, in_word[253:250], 2'b00};
        s_exp <= in_word[249:243];
    end

    // Tones times gain in two halves
    logic [15:0]       gain_low;
    logic [15:0]       gain_high;
    logic signed [7:0] sinr_shift;
    logic              gain_zero;

    always_ff @(posedge clk) begin
        gain_low <= gain * tones[3:0];
        gain_high <= gain * tones[7:4];
        sinr_shift <= {s_exp[6], s_exp} + 8'sd6;
        gain_zero <= (gain == 12'd0);
    end

    logic [19:0]       sinr_value;
    logic signed [7:0] value_shift;
    logic              value_zero;

    always_ff @(posedge clk) begin
        sinr_value <= {4'd0, gain_low} + {gain_high, 4'd0};
        value_shift <= sinr_shift;
        value_zero <= gain_zero;
    end

    // value * 2^shift, valid for shift in [-20, 15], with the rounding bit at 19
    logic [5:0]  shift_amount;
    logic [54:0] shifted_value;
    logic        shift_big;
    logic        shift_small;
    logic [16:0] sinr_window;
    logic        sinr_over;
    logic        sinr_under;
    logic        window_zero;

    assign shift_amount = 6'(value_shift + 8'sd20);
    assign shifted_value = {35'd0, sinr_value} << shift_amount;
    assign shift_big = (value_shift >= 8'sd16);
    assign shift_small = (value_shift <= -8'sd21);

    always_ff @(posedge clk) begin
        sinr_window <= shifted_value[35:19];
        sinr_over <= (|shifted_value[54:36] & !shift_big) | (shift_big & (sinr_value != 20'd0));
        sinr_under <= shift_small;
        window_zero <= value_zero;
    end

    logic [17:0] sinr_rounded;
    logic [15:0] sinr_result;
    logic        result_zero;

    assign sinr_rounded = {1'b0, sinr_window} + 18'd1;

    always_ff @(posedge clk) begin
        if (sinr_under) begin
            sinr_result <= 16'd0;
        end else if (sinr_over | sinr_rounded[17]) begin
            sinr_result <= 16'hFFFF;
        end else begin
            sinr_result <= sinr_rounded[16:1];
        end
        result_zero <= window_zero;
    end

    logic        weight_zero;
    logic [15:0] sinr_final;

    always_ff @(posedge clk) begin
        weight_zero <= result_zero | (sinr_result < cfg_sinr_floor);
        sinr_final <= sinr_result;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire  [LANES-1:0][223:0]        lane_x;
    wire  [LANES-1:0][6:0]          lane_w_exp;
    wire  [LANES-1:0][TAG_BITS-1:0] lane_tag;
    wire  [LANES-1:0][12:0]         lane_q;
    wire  [LANES-1:0][15:0]         lane_sinr;
    wire  [LANES-1:0]               lane_zero;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic                lane_capture;
        logic                lane_release;
        logic                lane_clk;
        logic                sinr_write;
        logic                quotient_write;
        logic [12:0]         quotient_value;
        logic [223:0]        x;
        logic [6:0]          w_exp;
        logic [TAG_BITS-1:0] tag;
        logic [12:0]         q;
        logic [15:0]         sinr;
        logic                zero;
        logic                full;
        logic                ready;

        assign lane_capture = capture & (capture_lane == lane);
        assign lane_release = chunk_last & (mult_lane == lane);

        // The two dividers never finish in the same cycle
        always_comb begin
            sinr_write = 1'b0;
            quotient_write = 1'b0;
            quotient_value = divider_quotient[0];
            for (int divider = 0; divider < 2; divider++) begin
                if (divider_busy[divider] & (divider_lane[divider] == lane)) begin
                    if (divider_step[divider] == 3'(SINR_STEP)) begin
                        sinr_write = 1'b1;
                    end
                    if (divider_done[divider]) begin
                        quotient_write = 1'b1;
                        quotient_value = divider_quotient[divider];
                    end
                end
            end
        end

        irc_clock_gate u_gate_lane (
            .clk         (clk),
            .enable      (lane_capture | rst),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            x <= in_word[223:0];
            w_exp <= in_word[230:224];
            tag <= {in_word[254], in_carrier, in_subband, in_tone, in_layer};
        end

        always_ff @(posedge clk) begin
            if (sinr_write) begin
                sinr <= weight_zero ? 16'd0 : sinr_final;
                zero <= weight_zero;
            end
            if (quotient_write) begin
                q <= quotient_value;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                full <= 1'b0;
                ready <= 1'b0;
            end else begin
                if (lane_capture) begin
                    full <= 1'b1;
                end else if (lane_release) begin
                    full <= 1'b0;
                end
                if (quotient_write) begin
                    ready <= 1'b1;
                end else if (lane_release) begin
                    ready <= 1'b0;
                end
            end
        end

        assign lane_x[lane] = x;
        assign lane_w_exp[lane] = w_exp;
        assign lane_tag[lane] = tag;
        assign lane_q[lane] = q;
        assign lane_sinr[lane] = sinr;
        assign lane_zero[lane] = zero;
        assign lane_full[lane] = full;
        assign lane_ready[lane] = ready;
    end

    // ------------------------------------------------------------------------
    // Multiplier issue, one chunk of two antennas a cycle
    // ------------------------------------------------------------------------

    logic       partial_valid;
    logic [1:0] partial_chunk;
    logic       advance;
    logic       out_load;
    logic [1:0] following_lane;
    logic       following_ready;

    // Only a finished word waiting for the output port stops the multipliers.
    // The stop never falls on a cycle that reads a last chunk, so a lane is
    // released on chunk_last alone.
    assign advance = !(partial_valid & (partial_chunk == 2'd3) & out_valid & !out_ready);
    assign out_load = partial_valid & (partial_chunk == 2'd3) & (!out_valid | out_ready);

    assign following_lane = chunk_last ? next_lane(mult_lane) : mult_lane;

    // A lane whose quotient arrives at this edge can start at once, which
    // keeps the lane turnaround within three words.

    always_comb begin
        following_ready = lane_ready[following_lane];
        for (int divider = 0; divider < 2; divider++) begin
            if (divider_done[divider] & (divider_lane[divider] == following_lane)) begin
                following_ready = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mult_active <= 1'b0;
            mult_chunk <= 2'd0;
            mult_lane <= 2'd0;
        end else if (advance) begin
            if (mult_active & !chunk_last) begin
                mult_chunk <= mult_chunk + 2'd1;
            end else begin
                mult_active <= following_ready;
                mult_chunk <= 2'd0;
                mult_lane <= following_lane;
            end
        end
    end

    // Operand registers
    logic        operand_valid;
    logic [1:0]  operand_chunk;
    logic        operand_clk;
    logic [55:0] operand_x;
    logic [12:0] operand_q;

    irc_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      ((advance & mult_active) | rst),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    logic [223:0]        selected_x;
    logic [6:0]          selected_w_exp;
    logic [TAG_BITS-1:0] selected_tag;
    logic [12:0]         selected_q;
    logic [15:0]         selected_sinr;
    logic                selected_zero;

    assign selected_x = lane_x[mult_lane];
    assign selected_w_exp = lane_w_exp[mult_lane];
    assign selected_tag = lane_tag[mult_lane];
    assign selected_q = lane_q[mult_lane];
    assign selected_sinr = lane_sinr[mult_lane];
    assign selected_zero = lane_zero[mult_lane];

    always_ff @(posedge operand_clk) begin
        operand_x <= selected_x[56 * mult_chunk +: 56];
        operand_q <= selected_zero ? 13'd0 : selected_q;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            operand_chunk <= 2'd0;
        end else if (advance) begin
            operand_valid <= mult_active;
            operand_chunk <= mult_chunk;
        end
    end

    // Output fields of the word, taken when its lane is released
    logic                side_clk;
    logic [7:0]          side_exp;
    logic [15:0]         side_sinr;
    logic [TAG_BITS-1:0] side_tag;

    irc_clock_gate u_gate_side (
        .clk         (clk),
        .enable      (chunk_last | rst),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
        side_exp <= selected_zero ? 8'd0 : {selected_w_exp[6], selected_w_exp} - 8'd13;
        side_sinr <= selected_sinr;
        side_tag <= selected_tag;
    end

    // ------------------------------------------------------------------------
    // Partial products, q split at bit 7
    // ------------------------------------------------------------------------

    logic                  partial_clk;
    logic signed [7:0]     q_low;
    logic signed [6:0]     q_high;
    logic [3:0][20:0]      product_low;
    logic [3:0][19:0]      product_high;

    assign q_low = {1'b0, operand_q[6:0]};
    assign q_high = {1'b0, operand_q[12:7]};

    irc_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      ((advance & operand_valid) | rst),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    for (genvar index = 0; index < 4; index++) begin : g_multiplier
        logic signed [13:0] value;
        logic signed [21:0] low_full;
        logic signed [20:0] high_full;

        assign value = operand_x[14 * index +: 14];
        assign low_full = value * q_low;
        assign high_full = value * q_high;

        always_ff @(posedge partial_clk) begin
            product_low[index] <= low_full[20:0];
            product_high[index] <= high_full[19:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            partial_valid <= 1'b0;
            partial_chunk <= 2'd0;
        end else if (advance) begin
            partial_valid <= operand_valid;
            partial_chunk <= operand_chunk;
        end
    end

    // ------------------------------------------------------------------------
    // Final sum and rounding
    // ------------------------------------------------------------------------

    // |x q| < 2^26 for a normalized gain, so the 16-bit weight never saturates
    logic [63:0] chunk_weights;

    for (genvar index = 0; index < 4; index++) begin : g_round
        logic [26:0] sum;

        assign sum = {{6{product_low[index][20]}}, product_low[index]} + {product_high[index], 7'd0} + 27'd1024;
        assign chunk_weights[16 * index +: 16] = sum[26:11];
    end

    wire  [2:0][63:0] weight_buffer;

    for (genvar chunk = 0; chunk < 3; chunk++) begin : g_buffer
        logic        buffer_write;
        logic        buffer_clk;
        logic [63:0] weights;

        assign buffer_write = partial_valid & (partial_chunk == chunk);

        irc_clock_gate u_gate_buffer (
            .clk         (clk),
            .enable      (buffer_write | rst),
            .test_enable (scan_en),
            .gated_clk   (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
            weights <= chunk_weights;
        end

        assign weight_buffer[chunk] = weights;
    end

    // ------------------------------------------------------------------------
    // Output port
    // ------------------------------------------------------------------------

    logic output_clk;

    irc_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (out_load | rst),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        out_data <= {chunk_weights, weight_buffer[2], weight_buffer[1], weight_buffer[0]};
        out_exp <= side_exp;
        out_sinr <= side_sinr;
        {out_last, out_carrier, out_subband, out_tone, out_layer} <= side_tag;
    end

    always_ff @(posedge clk) begin
        if (port_clear) begin
            out_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= 1'b1;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

endmodule
