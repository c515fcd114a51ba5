// ----------------------------------------------------------------------------
// irc_ldl.sv : LDL factor unit on lane 0
// ----------------------------------------------------------------------------

module irc_ldl (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         start,
    input  logic [4:0]   subband,
    output logic         busy,
    output logic         done,

    output logic         cov_req,
    output logic [7:0]   cov_addr,
    input  logic         cov_gnt,
    input  logic [127:0] cov_rdata,

    output logic         fac_req,
    output logic [7:0]   fac_addr,
    output logic [127:0] fac_wdata,
    input  logic         fac_gnt,

    output logic         op_req,
    input  logic         op_gnt,
    output logic [1:0]   op_kind,
    output logic [1:0]   op_init,
    output logic [79:0]  op_init_val,
    output logic         op_neg,
    output logic         op_conj,
    output logic [31:0]  op_a_val,
    output logic [31:0]  op_b_val,
    output logic [5:0]   op_shift,
    output logic         op_last,

    input  logic         lane_res_valid,
    input  logic [79:0]  lane_res_acc,
    input  logic [31:0]  lane_res16
);

    localparam logic [1:0] KIND_MAC       = 2'd0;
    localparam logic [1:0] KIND_SCALE     = 2'd2;
    localparam logic [1:0] INIT_CONTINUE  = 2'd0;
    localparam logic [1:0] INIT_ZERO      = 2'd1;
    localparam logic [1:0] INIT_EXTERNAL  = 2'd3;
    localparam logic [5:0] W16_SHIFT      = 6'd11;

    localparam int         RESULT_LATENCY = 5;
    localparam int         COV_READS      = 12;

    // Sequencer phases; col is the column whose reciprocal is in use
    typedef enum logic [2:0] {
        PHASE_LOCAL,    // W16 of column 0 straight from the bank
        PHASE_SCALE,    // L(row, col) = W16(row, col) q(col)
        PHASE_DIAG,     // last term of pivot col+1
        PHASE_CHAIN,    // W16(row, col+1), terms k = 0..col
        PHASE_PARTIAL,  // pivot col+2 without its last term
        PHASE_FINISH
    } phase_t;

    // Lane result destinations
    typedef enum logic [1:0] {
        DEST_L,
        DEST_W16,
        DEST_PIVOT,
        DEST_PARTIAL
    } dest_t;

    // Position of (row, k) in PAIRS
    function automatic logic [4:0] pair_index(input logic [2:0] row, input logic [2:0] k);
        logic [4:0] column_base;
        case (k)
            3'd0:    column_base = 5'd0;
            3'd1:    column_base = 5'd7;
            3'd2:    column_base = 5'd13;
            3'd3:    column_base = 5'd18;
            3'd4:    column_base = 5'd22;
            3'd5:    column_base = 5'd25;
            default: column_base = 5'd27;
        endcase
        return column_base + 5'(row) - 5'(k) - 5'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate and run control
    // ------------------------------------------------------------------------

    logic ldl_clk;
    logic launch;

    irc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | start | rst),
        .test_enable (scan_en),
        .gated_clk   (ldl_clk)
    );

    assign launch = start & ~busy;

    logic       write_last;
    logic [7:0] cov_base;

    always_ff @(posedge ldl_clk) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= write_last;
            if (launch) begin
                busy <= 1'b1;
            end else if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Covariance reads: word 10, word 9, then words 0..9 as the pair stream
    // ------------------------------------------------------------------------

    logic [7:0] cov_start;
    logic [3:0] read_count;
    logic [1:0] read_kind_s1;
    logic [1:0] read_kind_s2;
    logic       read_valid_s1;
    logic       read_valid_s2;
    logic       stream_room;
    logic       read_grant;

    assign cov_start  = 8'({subband, 3'b000}) + 8'({subband, 1'b0}) + 8'(subband);
    assign cov_req    = busy & (read_count < 4'(COV_READS)) & ((read_count < 4'd2) | stream_room);
    assign read_grant = cov_req & cov_gnt;

    always_ff @(posedge ldl_clk) begin
        if (rst) begin
            read_count    <= 4'd0;
            read_valid_s1 <= 1'b0;
            read_valid_s2 <= 1'b0;
        end else begin
            read_valid_s1 <= read_grant;
            read_valid_s2 <= read_valid_s1;
            if (launch) begin
                read_count <= 4'd0;
            end else if (read_grant) begin
                read_count <= read_count + 4'd1;
            end
        end
    end

    always_ff @(posedge ldl_clk) begin
        read_kind_s1 <= (read_count < 4'd2) ? read_count[1:0] : 2'd2;
        read_kind_s2 <= read_kind_s1;
        if (launch) begin
            cov_base <= cov_start;
            cov_addr <= cov_start + 8'd10;
        end else if (read_grant) begin
            if (read_count == 4'd0) begin
                cov_addr <= cov_addr - 8'd1;
            end else if (read_count == 4'd1) begin
                cov_addr <= cov_base;
            end else begin
                cov_addr <= cov_addr + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Diagonal and floor
    // ------------------------------------------------------------------------

    logic [19:0] diag [8];
    logic [19:0] floor_value;
    logic        diag_arrived;

    assign diag_arrived = read_valid_s2 & (read_kind_s2 == 2'd1);

    always_ff @(posedge ldl_clk) begin
        if (read_valid_s2 && read_kind_s2 == 2'd0) begin
            for (int a = 0; a < 4; a++) begin
                diag[4 + a] <= cov_rdata[20 * a +: 20];
            end
            floor_value <= cov_rdata[99:80];
        end
        if (diag_arrived) begin
            for (int a = 0; a < 4; a++) begin
                diag[a] <= cov_rdata[40 + 20 * a +: 20];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair stream buffer, two words of three entries
    // ------------------------------------------------------------------------

    logic [119:0] stream_word [2];
    logic [1:0]   stream_count;
    logic         stream_head;
    logic [1:0]   stream_slot;
    logic         stream_push;
    logic         stream_pop;
    logic         stream_pop_word;
    logic [39:0]  entry;
    logic         entry_valid;
    logic [1:0]   in_flight;

    assign stream_push     = read_valid_s2 & (read_kind_s2 == 2'd2);
    assign stream_pop_word = stream_pop & (stream_slot == 2'd2);
    assign entry           = stream_word[stream_head][40 * stream_slot +: 40];
    assign entry_valid     = stream_count != 2'd0;
    assign in_flight       = 2'(read_valid_s1 & (read_kind_s1 == 2'd2)) + 2'(stream_push);
    assign stream_room     = (3'(stream_count) + 3'(in_flight)) < 3'd2;

    always_ff @(posedge ldl_clk) begin
        if (rst || launch) begin
            stream_count <= 2'd0;
            stream_head  <= 1'b0;
            stream_slot  <= 2'd0;
        end else begin
            stream_count <= stream_count + 2'(stream_push) - 2'(stream_pop_word);
            stream_head  <= stream_head ^ stream_pop_word;
            if (stream_pop) begin
                stream_slot <= stream_pop_word ? 2'd0 : stream_slot + 2'd1;
            end
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (stream_push) begin
            stream_word[stream_head ^ (stream_count != 2'd0)] <= cov_rdata[119:0];
        end
    end

    // ------------------------------------------------------------------------
    // Operand storage
    // ------------------------------------------------------------------------

    logic [31:0] w16_value [28];
    logic [31:0] l_value   [28];
    logic [27:0] w16_ready;
    logic [27:0] l_ready;
    logic [39:0] partial;
    logic        partial_ready;
    logic [19:0] recip_value [8];
    logic [3:0]  recip_count;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    phase_t     phase;
    logic [2:0] col;
    logic [2:0] row;
    logic [2:0] k;

    logic        recip_done;
    logic [14:0] recip_q;
    logic [4:0]  recip_p;

    logic [4:0]  a_index;
    logic [4:0]  b_index;
    logic        first;
    logic        last;
    logic        is_op;
    logic        ready;
    logic        advance;
    logic        slot_free;

    assign a_index   = pair_index(row, k);
    assign b_index   = (phase == PHASE_CHAIN) ? pair_index(col + 3'd1, k) : a_index;
    assign first     = (phase == PHASE_DIAG) | (((phase == PHASE_CHAIN) | (phase == PHASE_PARTIAL)) & (k == 3'd0));
    assign last      = (phase == PHASE_SCALE) | (phase == PHASE_DIAG) | (k == col);
    assign is_op     = (phase != PHASE_LOCAL) & (phase != PHASE_FINISH);
    assign slot_free = ~op_req | op_gnt;

    // Operations issue in order from one register and each result returns
    // RESULT_LATENCY cycles after its grant. In this program order only the
    // reciprocal, the L that closes a pivot and the pair stream can still be
    // outstanding when an operation is loaded. Every other operand was
    // produced enough granted operations earlier, which the assertions check.
    always_comb begin
        case (phase)
            PHASE_LOCAL:   ready = entry_valid;
            PHASE_SCALE:   ready = recip_done | (recip_count > 4'(col));
            PHASE_DIAG:    ready = l_ready[a_index];
            PHASE_CHAIN:   ready = (k != 3'd0) | entry_valid;
            PHASE_PARTIAL: ready = 1'b1;
            default:       ready = 1'b0;
        endcase
    end

    always_ff @(posedge ldl_clk) begin
        if (!rst && advance) begin
            case (phase)
                PHASE_SCALE:   assert (w16_ready[a_index]);
                PHASE_DIAG:    assert (w16_ready[a_index] && (col == 3'd0 || partial_ready));
                PHASE_CHAIN:   assert (l_ready[a_index] && w16_ready[b_index]);
                PHASE_PARTIAL: assert (l_ready[a_index] && w16_ready[a_index]);
                default: begin
                end
            endcase
        end
    end

    assign advance    = ready & (~is_op | slot_free);
    assign stream_pop = advance & ((phase == PHASE_LOCAL) | ((phase == PHASE_CHAIN) & (k == 3'd0)));

    always_ff @(posedge ldl_clk) begin
        if (rst || launch) begin
            phase <= PHASE_LOCAL;
            col   <= 3'd0;
            row   <= 3'd1;
            k     <= 3'd0;
        end else if (advance) begin
            case (phase)
                PHASE_LOCAL: begin
                    if (row == 3'd7) begin
                        phase <= PHASE_SCALE;
                        row   <= 3'd1;
                    end else begin
                        row <= row + 3'd1;
                    end
                end
                PHASE_SCALE: begin
                    if (row == 3'd7) begin
                        phase <= PHASE_DIAG;
                        row   <= col + 3'd1;
                    end else begin
                        row <= row + 3'd1;
                    end
                end
                PHASE_DIAG: begin
                    if (col == 3'd6) begin
                        phase <= PHASE_FINISH;
                    end else begin
                        phase <= PHASE_CHAIN;
                        row   <= col + 3'd2;
                        k     <= 3'd0;
                    end
                end
                PHASE_CHAIN: begin
                    if (k != col) begin
                        k <= k + 3'd1;
                    end else if (row == 3'd7) begin
                        phase <= PHASE_PARTIAL;
                        row   <= col + 3'd2;
                        k     <= 3'd0;
                    end else begin
                        row <= row + 3'd1;
                        k   <= 3'd0;
                    end
                end
                PHASE_PARTIAL: begin
                    if (k != col) begin
                        k <= k + 3'd1;
                    end else begin
                        phase <= PHASE_SCALE;
                        col   <= col + 3'd1;
                        row   <= col + 3'd2;
                        k     <= col + 3'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Operation registers
    // ------------------------------------------------------------------------

    logic [26:0] diag_init;
    dest_t       op_dest;
    logic [4:0]  op_dest_index;

    assign diag_init = {diag[(phase == PHASE_DIAG) ? 3'(col + 3'd1) : 3'(col + 3'd2)], 7'd0};

    // Every MAC subtracts L conj(W16)
    assign op_conj = op_neg;

    always_ff @(posedge ldl_clk) begin
        if (rst || launch) begin
            op_req <= 1'b0;
        end else if (advance && is_op) begin
            op_req <= 1'b1;
        end else if (op_gnt) begin
            op_req <= 1'b0;
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (advance && is_op) begin
            op_last  <= last;
            op_neg   <= phase != PHASE_SCALE;
            if (phase == PHASE_SCALE) begin
                op_kind       <= KIND_SCALE;
                op_init       <= INIT_ZERO;
                op_a_val      <= w16_value[a_index];
                op_b_val      <= {17'd0, recip_q};
                op_shift      <= {1'b0, recip_p};
                op_dest       <= DEST_L;
                op_dest_index <= a_index;
            end else begin
                op_kind       <= KIND_MAC;
                op_init       <= first ? INIT_EXTERNAL : INIT_CONTINUE;
                op_a_val      <= l_value[a_index];
                op_b_val      <= w16_value[b_index];
                op_shift      <= W16_SHIFT;
                op_dest       <= (phase == PHASE_DIAG) ? DEST_PIVOT : ((phase == PHASE_CHAIN) ? DEST_W16 : DEST_PARTIAL);
                op_dest_index <= a_index + 5'd6 - 5'(col);
            end
            if (phase == PHASE_CHAIN) begin
                op_init_val <= {40'(signed'(entry[39:20])) << 7, 40'(signed'(entry[19:0])) << 7};
            end else if (phase == PHASE_DIAG && col != 3'd0) begin
                op_init_val <= {40'd0, partial};
            end else begin
                op_init_val <= {40'd0, 40'(diag_init)};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane results, taken RESULT_LATENCY cycles after each granted last op
    // ------------------------------------------------------------------------

    logic       result_valid [RESULT_LATENCY];
    dest_t      result_dest  [RESULT_LATENCY];
    logic [4:0] result_index [RESULT_LATENCY];
    logic       capture;
    dest_t      capture_dest;
    logic [4:0] capture_index;

    assign capture       = result_valid[RESULT_LATENCY - 1];
    assign capture_dest  = result_dest[RESULT_LATENCY - 1];
    assign capture_index = result_index[RESULT_LATENCY - 1];

    always_ff @(posedge ldl_clk) begin
        if (rst) begin
            for (int s = 0; s < RESULT_LATENCY; s++) begin
                result_valid[s] <= 1'b0;
            end
        end else begin
            result_valid[0] <= op_req & op_gnt & op_last;
            for (int s = 1; s < RESULT_LATENCY; s++) begin
                result_valid[s] <= result_valid[s - 1];
            end
        end
    end

    always_ff @(posedge ldl_clk) begin
        result_dest[0]  <= op_dest;
        result_index[0] <= op_dest_index;
        for (int s = 1; s < RESULT_LATENCY; s++) begin
            result_dest[s]  <= result_dest[s - 1];
            result_index[s] <= result_index[s - 1];
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (!rst && capture) begin
            assert (lane_res_valid);
        end
    end

    // Local W16 of column 0: round_shift(R << 7, 11) = (R + 8) >>> 4
    function automatic logic [15:0] local_round(input logic [19:0] value);
        logic [20:0] rounded;
        rounded = 21'(signed'(value)) + 21'd8;
        if (rounded[20:19] == 2'b01) begin
            return 16'h7fff;
        end
        return rounded[19:4];
    endfunction

    always_ff @(posedge ldl_clk) begin
        if (rst || launch) begin
            w16_ready     <= '0;
            l_ready       <= '0;
            partial_ready <= 1'b0;
        end else begin
            if (advance && phase == PHASE_LOCAL) begin
                w16_ready[5'(row) - 5'd1] <= 1'b1;
            end
            if (capture && capture_dest == DEST_W16) begin
                w16_ready[capture_index] <= 1'b1;
            end
            if (capture && capture_dest == DEST_L) begin
                l_ready[capture_index] <= 1'b1;
            end
            if (capture && capture_dest == DEST_PARTIAL) begin
                partial_ready <= 1'b1;
            end else if (advance && phase == PHASE_DIAG) begin
                partial_ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (advance && phase == PHASE_LOCAL) begin
            w16_value[5'(row) - 5'd1] <= {local_round(entry[39:20]), local_round(entry[19:0])};
        end
        if (capture && capture_dest == DEST_W16) begin
            w16_value[capture_index] <= lane_res16;
        end
        if (capture && capture_dest == DEST_L) begin
            l_value[capture_index] <= lane_res16;
        end
        if (capture && capture_dest == DEST_PARTIAL) begin
            partial <= lane_res_acc[39:0];
        end
    end

    // ------------------------------------------------------------------------
    // Pivot and reciprocal
    // ------------------------------------------------------------------------

    // Pivot candidate round_shift(acc, 7), signed; clamped to the floor when
    // the reciprocal starts
    logic [32:0] candidate;
    logic        pivot_pending;
    logic [23:0] pivot;

    always_ff @(posedge ldl_clk) begin
        if (rst || launch) begin
            pivot_pending <= 1'b0;
        end else begin
            pivot_pending <= diag_arrived | (capture & (capture_dest == DEST_PIVOT));
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (diag_arrived) begin
            candidate <= {13'd0, cov_rdata[59:40]};
        end else if (capture && capture_dest == DEST_PIVOT) begin
            candidate <= 33'((lane_res_acc[39:0] + 40'd64) >> 7);
        end
    end

    assign pivot = (candidate[32] || candidate < 33'(floor_value)) ? 24'(floor_value) : candidate[23:0];

    irc_recip u_recip (
        .clk   (ldl_clk),
        .rst   (rst),
        .start (pivot_pending),
        .pivot (pivot),
        .done  (recip_done),
        .q     (recip_q),
        .p     (recip_p)
    );

    always_ff @(posedge ldl_clk) begin
        if (rst || launch) begin
            recip_count <= 4'd0;
        end else if (recip_done) begin
            recip_count <= recip_count + 4'd1;
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (recip_done) begin
            recip_value[recip_count[2:0]] <= {recip_p, recip_q};
        end
    end

    // ------------------------------------------------------------------------
    // Factor bank writes: words 0..6 hold L, words 7 and 8 the reciprocals
    // ------------------------------------------------------------------------

    logic [3:0] write_word;
    logic       word_ready;

    always_comb begin
        if (write_word < 4'd7) begin
            word_ready = &l_ready[4 * write_word[2:0] +: 4];
        end else if (write_word == 4'd7) begin
            word_ready = recip_count >= 4'd4;
        end else begin
            word_ready = recip_count[3];
        end
    end

    assign fac_req    = busy & (write_word < 4'd9) & word_ready;
    assign write_last = fac_req & fac_gnt & (write_word == 4'd8);

    always_comb begin
        fac_wdata = '0;
        if (write_word < 4'd7) begin
            for (int m = 0; m < 4; m++) begin
                fac_wdata[32 * m +: 32] = l_value[4 * write_word[2:0] + 3'(m)];
            end
        end else begin
            for (int m = 0; m < 4; m++) begin
                fac_wdata[32 * m +: 15]     = recip_value[{write_word[3], 2'(m)}][14:0];
                fac_wdata[32 * m + 16 +: 5] = recip_value[{write_word[3], 2'(m)}][19:15];
            end
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (rst || launch) begin
            write_word <= 4'd0;
        end else if (fac_req && fac_gnt) begin
            write_word <= write_word + 4'd1;
        end
    end

    always_ff @(posedge ldl_clk) begin
        if (launch) begin
            fac_addr <= 8'({subband, 3'b000}) + 8'(subband);
        end else if (fac_req && fac_gnt) begin
            fac_addr <= fac_addr + 8'd1;
        end
    end

endmodule
