// ----------------------------------------------------------------------------
// irc_arb.sv : round-robin arbiter and output tags
// ----------------------------------------------------------------------------

module irc_arb (
    input  logic              clk,
    input  logic              rst,

    input  logic [3:0]        head_valid,
    input  logic [3:0][255:0] head_data,
    output logic [3:0]        head_take,

    output logic              word_valid,
    input  logic              word_ready,
    output logic [255:0]      word_data,
    output logic [1:0]        word_carrier,
    output logic [4:0]        word_subband,
    output logic [7:0]        word_tone,
    output logic [1:0]        word_layer
);

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    logic [1:0] previous;
    logic [1:0] grant;
    logic       granted;
    logic       take;
    logic [1:0] pointer;
    logic [3:0] candidates;
    logic [1:0] next_grant;

    assign take = granted & word_ready;

    // The next grant is chosen from the queues valid now, less the one being
    // taken. A head stays valid until it is taken, so the registered grant
    // always points at a valid head.
    assign pointer = take ? grant : previous;
    assign candidates = take ? head_valid & ~(4'b0001 << grant) : head_valid;

    always_comb begin
        next_grant = pointer;
        for (int step = 2; step >= 0; step--) begin
            if (candidates[2'(pointer + 2'(step) + 2'd1)]) begin
                next_grant = 2'(pointer + 2'(step) + 2'd1);
            end
        end
    end

    always_ff @(posedge clk) begin
        grant <= next_grant;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            previous <= 2'd3;
            granted <= 1'b0;
        end else begin
            if (take) begin
                previous <= grant;
            end
            granted <= |candidates;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && granted) begin
            assert (head_valid[grant]);
        end
    end

    assign word_valid = granted;
    assign word_data = head_data[grant];
    assign word_carrier = grant;
    assign head_take = take ? (4'b0001 << grant) : 4'b0000;

    // ------------------------------------------------------------------------
    // Tags: layer within tone, tone within subband, subband within slot
    // ------------------------------------------------------------------------

    wire  [3:0][4:0] subband;
    wire  [3:0][7:0] tone;
    wire  [3:0][1:0] layer;

    assign word_subband = subband[grant];
    assign word_tone = tone[grant];
    assign word_layer = layer[grant];

    // Each queue works out its next tags from its own head word, so only the
    // take enable waits for the arbitration.
    for (genvar queue = 0; queue < 4; queue++) begin : g_tag
        logic [3:0] rb;
        logic [7:0] tones;
        logic       last;
        logic       tone_end;
        logic       subband_end;
        logic [4:0] queue_subband;
        logic [7:0] queue_tone;
        logic [1:0] queue_layer;

        assign rb = head_data[queue][253:250];
        assign last = head_data[queue][254];
        assign tones = {1'b0, rb, 3'b000} + {2'b00, rb, 2'b00};
        assign tone_end = (queue_layer == 2'd3);
        assign subband_end = tone_end & ({1'b0, queue_tone} + 9'd1 >= {1'b0, tones});

        always_ff @(posedge clk) begin
            if (rst) begin
                queue_subband <= 5'd0;
                queue_tone <= 8'd0;
                queue_layer <= 2'd0;
            end else if (head_take[queue]) begin
                if (last) begin
                    queue_subband <= 5'd0;
                    queue_tone <= 8'd0;
                    queue_layer <= 2'd0;
                end else begin
                    queue_layer <= queue_layer + 2'd1;
                    if (subband_end) begin
                        queue_tone <= 8'd0;
                        queue_subband <= queue_subband + 5'd1;
                    end else if (tone_end) begin
                        queue_tone <= queue_tone + 8'd1;
                    end
                end
            end
        end

        assign subband[queue] = queue_subband;
        assign tone[queue] = queue_tone;
        assign layer[queue] = queue_layer;
    end

endmodule
