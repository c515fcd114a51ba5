// ----------------------------------------------------------------------------
// irc_seq.sv : slice phases, lane issue slots and memory ports
// ----------------------------------------------------------------------------

module irc_seq #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    input  logic                 fifo_valid,
    input  logic [8:0]           entry_rbs,
    output logic                 fifo_pop,
    output logic                 busy,
    output logic [8:0]           slot_rbs,
    input  logic [15:0]          entry_load,
    input  logic [15:0]          entry_floor,
    output logic [15:0]          slot_load,
    output logic [15:0]          slot_floor,

    // Covariance unit
    output logic                 cov_start,
    input  logic                 cov_busy,
    input  logic                 cov_fifo_pop,
    input  logic                 cov_buf_wr_en,
    input  logic                 cov_buf_wr_half,
    input  logic [5:0]           cov_buf_wr_addr,
    input  logic                 cov_buf_rd_en,
    input  logic                 cov_buf_rd_half,
    input  logic [5:0]           cov_buf_rd_addr,
    input  logic                 cov_fac_rd_en,
    input  logic                 cov_fac_wr_en,
    input  logic [7:0]           cov_fac_addr,
    input  logic [79:0]          cov_fac_wdata,
    input  logic                 cov_bank_wr_en,
    input  logic [7:0]           cov_bank_addr,
    input  logic [127:0]         cov_bank_wdata,
    input  logic [LANES-1:0]     cov_op_valid,
    input  logic [LANES-1:0]     cov_op_power,
    input  logic [2*LANES-1:0]   cov_op_init,
    input  logic [3*LANES-1:0]   cov_op_a_idx,
    input  logic [3*LANES-1:0]   cov_op_b_idx,
    input  logic [LANES-1:0]     cov_op_last,

    // Solver
    output logic                 solve_start,
    input  logic                 solve_busy,
    input  logic                 solve_fifo_pop,
    output logic                 solve_hold,
    output logic [4:0]           factored,
    input  logic                 solve_buf_wr_en,
    input  logic                 solve_buf_wr_half,
    input  logic [5:0]           solve_buf_wr_addr,
    input  logic                 solve_buf_rd_en,
    input  logic                 solve_buf_rd_half,
    input  logic [5:0]           solve_buf_rd_addr,
    input  logic                 solve_fac_rd_en,
    input  logic [7:0]           solve_fac_rd_addr,
    input  logic                 solve_cov_rd_en,
    input  logic [7:0]           solve_cov_rd_addr,
    input  logic                 solve_op_valid,
    input  logic                 solve_op_scale,
    input  logic [1:0]           solve_op_col,
    input  logic [1:0]           solve_op_init,
    input  logic [2:0]           solve_op_init_idx,
    input  logic                 solve_op_conj,
    input  logic [2:0]           solve_op_a_idx,
    input  logic [31:0]          solve_op_b_val,
    input  logic [5:0]           solve_op_shift,
    input  logic                 solve_op_last,
    input  logic [2:0]           solve_op_wb_idx,
    input  logic                 solve_op_gain_clear,
    input  logic [LANES-1:0]     solve_ld_valid,
    input  logic [1:0]           solve_ld_col,
    input  logic [1:0]           solve_rd_col,

    // LDL factor unit
    output logic                 ldl_start,
    output logic [4:0]           ldl_subband,
    input  logic                 ldl_done,
    input  logic                 ldl_cov_req,
    input  logic [7:0]           ldl_cov_addr,
    output logic                 ldl_cov_gnt,
    input  logic                 ldl_fac_req,
    input  logic [7:0]           ldl_fac_addr,
    input  logic [127:0]         ldl_fac_wdata,
    output logic                 ldl_fac_gnt,
    input  logic                 ldl_op_req,
    output logic                 ldl_op_gnt,
    input  logic [1:0]           ldl_op_kind,
    input  logic [1:0]           ldl_op_init,
    input  logic [79:0]          ldl_op_init_val,
    input  logic                 ldl_op_neg,
    input  logic                 ldl_op_conj,
    input  logic [31:0]          ldl_op_a_val,
    input  logic [31:0]          ldl_op_b_val,
    input  logic [5:0]           ldl_op_shift,
    input  logic                 ldl_op_last,

    // Memories
    output logic [1:0]           buf_enable,
    output logic [1:0]           buf_write,
    output logic [11:0]          buf_address,
    input  logic [511:0]         buf_read_data,
    output logic                 fac_enable,
    output logic                 fac_write,
    output logic [7:0]           fac_address,
    output logic [127:0]         fac_write_data,
    input  logic [127:0]         fac_read_data,
    output logic                 bank_enable,
    output logic                 bank_write,
    output logic [7:0]           bank_address,
    output logic [127:0]         bank_write_data,
    input  logic [127:0]         bank_read_data,
    output logic [255:0]         buf_rdata,
    output logic [127:0]         fac_rdata,
    output logic [127:0]         bank_rdata,

    // Lane issue slots
    output logic                 lane_active,
    output logic [LANES-1:0]     lane_op_valid,
    output logic [2*LANES-1:0]   lane_op_kind,
    output logic [3*LANES-1:0]   lane_op_acc,
    output logic [2*LANES-1:0]   lane_op_init,
    output logic [2:0]           lane_op_init_idx,
    output logic [79:0]          lane_op_init_val,
    output logic [LANES-1:0]     lane_op_neg,
    output logic [LANES-1:0]     lane_op_conj,
    output logic [2*LANES-1:0]   lane_op_a_src,
    output logic [3*LANES-1:0]   lane_op_a_idx,
    output logic [31:0]          lane_op_a_val,
    output logic [LANES-1:0]     lane_op_b_src,
    output logic [3*LANES-1:0]   lane_op_b_idx,
    output logic [32*LANES-1:0]  lane_op_b_val,
    output logic [6*LANES-1:0]   lane_op_shift,
    output logic [LANES-1:0]     lane_op_last,
    output logic [LANES-1:0]     lane_op_wb,
    output logic [2:0]           lane_op_wb_idx,
    output logic [LANES-1:0]     lane_op_gain,
    output logic                 lane_op_gain_clear,
    output logic [LANES-1:0]     lane_ld_valid,
    output logic [1:0]           lane_ld_col,
    output logic [1:0]           lane_rd_col
);

    localparam logic [2:0] PHASE_IDLE      = 3'd0;
    localparam logic [2:0] PHASE_COV_START = 3'd1;
    localparam logic [2:0] PHASE_COV       = 3'd2;
    localparam logic [2:0] PHASE_SOLVE     = 3'd3;

    localparam logic [1:0] KIND_MAC   = 2'd0;
    localparam logic [1:0] KIND_SCALE = 2'd2;
    localparam logic [2:0] SCRATCH    = 3'd4;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic [2:0] phase;
    logic       seq_clk;

    irc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((phase != PHASE_IDLE) | fifo_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (seq_clk)
    );

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    logic       cov_phase;
    logic       solve_phase;
    logic [8:0] ldl_remaining;
    logic       ldl_next;

    assign cov_start   = phase == PHASE_COV_START;
    assign solve_start = (phase == PHASE_COV) & ~cov_busy;
    assign ldl_start   = solve_start | ldl_next;
    assign fifo_pop    = cov_fifo_pop | solve_fifo_pop;
    assign busy        = phase != PHASE_IDLE;
    assign lane_active = busy;

    // The entry side samples the RBs at the slot's first word. That word is
    // still in the FIFO here, so the value belongs to this slot. The phase
    // flags are flops of their own because they steer every lane port.
    always_ff @(posedge seq_clk) begin
        if (rst) begin
            phase       <= PHASE_IDLE;
            cov_phase   <= 1'b0;
            solve_phase <= 1'b0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (fifo_valid) begin
                        phase     <= PHASE_COV_START;
                        cov_phase <= 1'b1;
                    end
                end
                PHASE_COV_START: begin
                    phase <= PHASE_COV;
                end
                PHASE_COV: begin
                    if (~cov_busy) begin
                        phase       <= PHASE_SOLVE;
                        cov_phase   <= 1'b0;
                        solve_phase <= 1'b1;
                    end
                end
                default: begin
                    if (~solve_busy) begin
                        phase       <= PHASE_IDLE;
                        solve_phase <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge seq_clk) begin
        if ((phase == PHASE_IDLE) & fifo_valid) begin
            slot_rbs   <= entry_rbs;
            slot_load  <= entry_load;
            slot_floor <= entry_floor;
        end
    end

    // ------------------------------------------------------------------------
    // Factor order
    // ------------------------------------------------------------------------

    always_ff @(posedge seq_clk) begin
        if (rst) begin
            ldl_next <= 1'b0;
            factored <= 5'd0;
        end else begin
            ldl_next <= ldl_done & (ldl_remaining != 9'd0);
            if (phase == PHASE_COV_START) begin
                factored <= 5'd0;
            end else if (ldl_done) begin
                factored <= factored + 5'd1;
            end
        end
    end

    always_ff @(posedge seq_clk) begin
        if (phase == PHASE_COV_START) begin
            ldl_remaining <= slot_rbs;
            ldl_subband   <= 5'd0;
        end else if (ldl_start) begin
            ldl_remaining <= (ldl_remaining > 9'd12) ? ldl_remaining - 9'd12 : 9'd0;
        end else if (ldl_done) begin
            ldl_subband <= ldl_subband + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------------

    // Solver cache reads go first, and an LDL operation holds every lane
    assign ldl_op_gnt  = ldl_op_req & solve_phase;
    assign ldl_cov_gnt = ldl_cov_req & solve_phase & ~solve_cov_rd_en;
    assign ldl_fac_gnt = ldl_fac_req & solve_phase & ~solve_fac_rd_en;
    assign solve_hold  = ldl_op_gnt;

    // ------------------------------------------------------------------------
    // Channel buffers
    // ------------------------------------------------------------------------

    logic       buf_wr_en;
    logic       buf_wr_half;
    logic [5:0] buf_wr_addr;
    logic       buf_rd_en;
    logic       buf_rd_half;
    logic [5:0] buf_rd_addr;
    logic       buf_read_half;

    assign buf_wr_en   = cov_phase ? cov_buf_wr_en : solve_buf_wr_en;
    assign buf_wr_half = cov_phase ? cov_buf_wr_half : solve_buf_wr_half;
    assign buf_wr_addr = cov_phase ? cov_buf_wr_addr : solve_buf_wr_addr;
    assign buf_rd_en   = cov_phase ? cov_buf_rd_en : solve_buf_rd_en;
    assign buf_rd_half = cov_phase ? cov_buf_rd_half : solve_buf_rd_half;
    assign buf_rd_addr = cov_phase ? cov_buf_rd_addr : solve_buf_rd_addr;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            logic write_here;
            logic read_here;
            write_here          = buf_wr_en & (buf_wr_half == h[0]);
            read_here           = buf_rd_en & (buf_rd_half == h[0]);
            buf_enable[h]       = write_here | read_here;
            buf_write[h]        = write_here;
            buf_address[6*h +: 6] = write_here ? buf_wr_addr : buf_rd_addr;
        end
    end

    // Read data is registered straight from the macro that was read
    always_ff @(posedge seq_clk) begin
        buf_read_half <= buf_rd_half;
        buf_rdata     <= buf_read_half ? buf_read_data[511:256] : buf_read_data[255:0];
        fac_rdata     <= fac_read_data;
        bank_rdata    <= bank_read_data;
    end

    // ------------------------------------------------------------------------
    // Factor and covariance banks
    // ------------------------------------------------------------------------

    always_comb begin
        if (cov_phase) begin
            fac_enable     = cov_fac_rd_en | cov_fac_wr_en;
            fac_write      = cov_fac_wr_en;
            fac_address    = cov_fac_addr;
            fac_write_data = {48'd0, cov_fac_wdata};
        end else begin
            fac_enable     = solve_fac_rd_en | ldl_fac_gnt;
            fac_write      = ldl_fac_gnt;
            fac_address    = solve_fac_rd_en ? solve_fac_rd_addr : ldl_fac_addr;
            fac_write_data = ldl_fac_wdata;
        end
    end

    always_comb begin
        if (cov_phase) begin
            bank_enable  = cov_bank_wr_en;
            bank_write   = 1'b1;
            bank_address = cov_bank_addr;
        end else begin
            bank_enable  = solve_cov_rd_en | ldl_cov_gnt;
            bank_write   = 1'b0;
            bank_address = solve_cov_rd_en ? solve_cov_rd_addr : ldl_cov_addr;
        end
    end

    assign bank_write_data = cov_bank_wdata;

    // ------------------------------------------------------------------------
    // Lane issue slots
    // ------------------------------------------------------------------------

    assign lane_op_init_idx   = solve_op_init_idx;
    assign lane_op_init_val   = ldl_op_gnt ? ldl_op_init_val : fac_rdata[79:0];
    assign lane_op_a_val      = ldl_op_a_val;
    assign lane_op_wb_idx     = solve_op_wb_idx;
    assign lane_op_gain_clear = solve_op_gain_clear;
    assign lane_ld_valid      = solve_ld_valid;
    assign lane_ld_col        = solve_ld_col;
    assign lane_rd_col        = solve_rd_col;

    // Lane 0 also carries the LDL operations
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic ldl_lane;
            ldl_lane = (l == 0) & ldl_op_gnt;
            if (ldl_lane) begin
                lane_op_valid[l]       = 1'b1;
                lane_op_kind[2*l +: 2] = ldl_op_kind;
                lane_op_acc[3*l +: 3]  = SCRATCH;
                lane_op_init[2*l +: 2] = ldl_op_init;
                lane_op_neg[l]         = ldl_op_neg;
                lane_op_conj[l]        = ldl_op_conj;
                lane_op_a_src[2*l +: 2] = 2'd2;
                lane_op_b_src[l]       = 1'b0;
                lane_op_b_val[32*l +: 32] = ldl_op_b_val;
                lane_op_shift[6*l +: 6] = ldl_op_shift;
                lane_op_last[l]        = ldl_op_last;
                lane_op_wb[l]          = 1'b0;
                lane_op_gain[l]        = 1'b0;
            end else if (cov_phase) begin
                lane_op_valid[l]       = cov_op_valid[l];
                lane_op_kind[2*l +: 2] = {1'b0, cov_op_power[l]};
                lane_op_acc[3*l +: 3]  = SCRATCH;
                lane_op_init[2*l +: 2] = cov_op_init[2*l +: 2];
                lane_op_neg[l]         = 1'b0;
                lane_op_conj[l]        = 1'b1;
                lane_op_a_src[2*l +: 2] = 2'd1;
                lane_op_b_src[l]       = 1'b1;
                lane_op_b_val[32*l +: 32] = solve_op_b_val;
                lane_op_shift[6*l +: 6] = 6'd0;
                lane_op_last[l]        = cov_op_last[l];
                lane_op_wb[l]          = 1'b0;
                lane_op_gain[l]        = 1'b0;
            end else begin
                lane_op_valid[l]       = solve_op_valid;
                lane_op_kind[2*l +: 2] = solve_op_scale ? KIND_SCALE : KIND_MAC;
                lane_op_acc[3*l +: 3]  = {1'b0, solve_op_col};
                lane_op_init[2*l +: 2] = solve_op_init;
                lane_op_neg[l]         = 1'b1;
                lane_op_conj[l]        = solve_op_conj;
                lane_op_a_src[2*l +: 2] = 2'd0;
                lane_op_b_src[l]       = 1'b0;
                lane_op_b_val[32*l +: 32] = solve_op_b_val;
                lane_op_shift[6*l +: 6] = solve_op_shift;
                lane_op_last[l]        = solve_op_last;
                lane_op_wb[l]          = solve_op_last;
                lane_op_gain[l]        = solve_op_scale;
            end
            lane_op_a_idx[3*l +: 3] = cov_phase ? cov_op_a_idx[3*l +: 3] : solve_op_a_idx;
            lane_op_b_idx[3*l +: 3] = cov_op_b_idx[3*l +: 3];
        end
    end

endmodule
