// ----------------------------------------------------------------------------
// irc_recip.sv : serial radix-4 pivot reciprocal
// ----------------------------------------------------------------------------

module irc_recip (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [23:0] pivot,
    output logic        done,
    output logic [14:0] q,
    output logic [4:0]  p
);

    // Steps after start: normalize, form 3m, then eight radix-4 steps
    localparam logic [3:0] STEP_NORMALIZE = 4'd1;
    localparam logic [3:0] STEP_TRIPLE    = 4'd2;
    localparam logic [3:0] STEP_LAST      = 4'd10;

    // The dividend 2^30 - 1 has every bit set and its top 14 bits lie below
    // any divisor, so they form the starting remainder
    localparam logic [15:0] REMAINDER_START = 16'h3fff;

    logic [3:0]  step;
    logic [23:0] pivot_held;
    logic [15:0] divisor;
    logic [17:0] divisor3;
    logic [15:0] remainder;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= step == STEP_LAST;
            if (start) begin
                step <= STEP_NORMALIZE;
            end else if (step == STEP_LAST) begin
                step <= 4'd0;
            end else if (step != 4'd0) begin
                step <= step + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pivot_held <= pivot;
        end
    end

    // ------------------------------------------------------------------------
    // Normalize to [2^15, 2^16)
    // ------------------------------------------------------------------------

    logic [4:0]  position;
    logic [23:0] aligned;

    always_comb begin
        position = 5'd0;
        for (int b = 0; b < 24; b++) begin
            if (pivot_held[b]) begin
                position = 5'(b);
            end
        end
    end

    assign aligned = pivot_held << (5'd23 - position);

    always_ff @(posedge clk) begin
        if (step == STEP_NORMALIZE) begin
            divisor <= aligned[23:8];
            p       <= position;
        end
        if (step == STEP_TRIPLE) begin
            divisor3 <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Radix-4 restoring step
    // ------------------------------------------------------------------------

    logic [17:0] shifted;
    logic [18:0] minus1;
    logic [18:0] minus2;
    logic [18:0] minus3;

    assign shifted = {remainder, 2'b11};
    assign minus1  = {1'b0, shifted} - {3'b000, divisor};
    assign minus2  = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    assign minus3  = {1'b0, shifted} - {1'b0, divisor3};

    always_ff @(posedge clk) begin
        if (step == STEP_NORMALIZE) begin
            remainder <= REMAINDER_START;
        end else if (step > STEP_TRIPLE) begin
            if (!minus3[18]) begin
                remainder <= minus3[15:0];
                q         <= {q[12:0], 2'd3};
            end else if (!minus2[18]) begin
                remainder <= minus2[15:0];
                q         <= {q[12:0], 2'd2};
            end else if (!minus1[18]) begin
                remainder <= minus1[15:0];
                q         <= {q[12:0], 2'd1};
            end else begin
                remainder <= shifted[15:0];
                q         <= {q[12:0], 2'd0};
            end
        end
    end

endmodule
