// ----------------------------------------------------------------------------
// irc_slice.sv : one carrier's slice partition
// ----------------------------------------------------------------------------

module irc_slice #(
    parameter int LANES = 4
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic         in_kind,
    input  logic         in_last,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    input  logic [8:0]   cfg_rbs,
    input  logic [15:0]  cfg_load,
    input  logic [15:0]  cfg_floor,
    output logic         sts_busy,
    output logic         sts_error
);

    // A sender may follow a high in_ready with four words, and one more may
    // already be at the pin when in_ready is computed
    localparam int FIFO_DEPTH        = 5;
    localparam int FIFO_POINTER_BITS = 3;

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_pin;
    logic rst;

    always_ff @(posedge core_clk) begin
        reset_pin <= ~core_rst_n;
        rst       <= reset_pin;
    end

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    logic         in_valid_q;
    logic [255:0] in_data_q;
    logic         in_kind_q;
    logic         in_last_q;
    logic         out_ready_q;
    logic [8:0]   cfg_rbs_q;
    logic [15:0]  cfg_load_q;
    logic [15:0]  cfg_floor_q;

    always_ff @(posedge core_clk) begin
        if (rst) begin
            in_valid_q  <= 1'b0;
            out_ready_q <= 1'b0;
        end else begin
            in_valid_q  <= in_valid;
            out_ready_q <= out_ready;
        end
    end

    always_ff @(posedge core_clk) begin
        in_data_q   <= in_data;
        in_kind_q   <= in_kind;
        in_last_q   <= in_last;
        cfg_rbs_q   <= cfg_rbs;
        cfg_load_q  <= cfg_load;
        cfg_floor_q <= cfg_floor;
    end

    // ------------------------------------------------------------------------
    // Slot counter
    // ------------------------------------------------------------------------

    logic        entry_in_slot;
    logic [8:0]  entry_rbs;
    logic [15:0] entry_load;
    logic [15:0] entry_floor;
    logic [13:0] entry_count;
    logic [11:0] entry_residuals;
    logic [13:0] entry_last;
    logic [8:0]  rbs_clamped;
    logic        expect_kind;
    logic        expect_last;

    assign rbs_clamped = (cfg_rbs_q == 9'd0) ? 9'd1 : (cfg_rbs_q > 9'd273) ? 9'd273 : cfg_rbs_q;
    assign expect_kind = entry_in_slot & (entry_count >= 14'(entry_residuals));
    assign expect_last = entry_in_slot & (entry_count == entry_last);

    // The count decides between residuals and estimates. in_kind and in_last
    // are only checked against it.
    always_ff @(posedge core_clk) begin
        if (rst) begin
            entry_in_slot <= 1'b0;
            sts_error     <= 1'b0;
        end else begin
            sts_error <= in_valid_q & ((in_kind_q != expect_kind) | (in_last_q != expect_last));
            if (in_valid_q) begin
                entry_in_slot <= ~expect_last;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (in_valid_q) begin
            if (!entry_in_slot) begin
                entry_rbs       <= rbs_clamped;
                entry_load      <= cfg_load_q;
                entry_floor     <= cfg_floor_q;
                entry_residuals <= (12'(rbs_clamped) << 3) + (12'(rbs_clamped) << 2);
                entry_last      <= (14'(rbs_clamped) << 6) - (14'(rbs_clamped) << 2) - 14'd1;
                entry_count     <= 14'd1;
            end else begin
                entry_count <= entry_count + 14'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input FIFO
    // ------------------------------------------------------------------------

    logic [255:0] fifo_data;
    logic         fifo_valid;
    logic         fifo_pop;
    logic [3:0]   fifo_count;

    irc_slice_fifo #(
        .DEPTH        (FIFO_DEPTH),
        .POINTER_BITS (FIFO_POINTER_BITS),
        .WIDTH        (256)
    ) u_fifo (
        .clk       (core_clk),
        .rst       (rst),
        .push      (in_valid_q),
        .push_data (in_data_q),
        .pop       (fifo_pop),
        .pop_data  (fifo_data),
        .not_empty (fifo_valid),
        .count     (fifo_count)
    );

    // The count after this cycle includes every word up to the port register
    always_ff @(posedge core_clk) begin
        if (rst) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= (fifo_count + 4'(in_valid_q) - 4'(fifo_pop)) <= 4'(FIFO_DEPTH - 5);
        end
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    logic                 seq_busy;
    logic [8:0]           slot_rbs;
    logic [15:0]          slot_load;
    logic [15:0]          slot_floor;
    logic                 cov_start;
    logic                 cov_busy;
    logic                 cov_fifo_pop;
    logic                 cov_buf_wr_en;
    logic                 cov_buf_wr_half;
    logic [5:0]           cov_buf_wr_addr;
    logic                 cov_buf_rd_en;
    logic                 cov_buf_rd_half;
    logic [5:0]           cov_buf_rd_addr;
    logic                 cov_fac_rd_en;
    logic                 cov_fac_wr_en;
    logic [7:0]           cov_fac_addr;
    logic [79:0]          cov_fac_wdata;
    logic                 cov_bank_wr_en;
    logic [7:0]           cov_bank_addr;
    logic [127:0]         cov_bank_wdata;
    logic [LANES-1:0]     cov_op_valid;
    logic [LANES-1:0]     cov_op_power;
    logic [2*LANES-1:0]   cov_op_init;
    logic [3*LANES-1:0]   cov_op_a_idx;
    logic [3*LANES-1:0]   cov_op_b_idx;
    logic [LANES-1:0]     cov_op_last;

    logic                 solve_start;
    logic                 solve_busy;
    logic                 solve_fifo_pop;
    logic                 solve_hold;
    logic [4:0]           factored;
    logic                 solve_buf_wr_en;
    logic                 solve_buf_wr_half;
    logic [5:0]           solve_buf_wr_addr;
    logic                 solve_buf_rd_en;
    logic                 solve_buf_rd_half;
    logic [5:0]           solve_buf_rd_addr;
    logic                 solve_fac_rd_en;
    logic [7:0]           solve_fac_rd_addr;
    logic                 solve_cov_rd_en;
    logic [7:0]           solve_cov_rd_addr;
    logic                 solve_op_valid;
    logic                 solve_op_scale;
    logic [1:0]           solve_op_col;
    logic [1:0]           solve_op_init;
    logic [2:0]           solve_op_init_idx;
    logic                 solve_op_conj;
    logic [2:0]           solve_op_a_idx;
    logic [31:0]          solve_op_b_val;
    logic [5:0]           solve_op_shift;
    logic                 solve_op_last;
    logic [2:0]           solve_op_wb_idx;
    logic                 solve_op_gain_clear;
    logic [LANES-1:0]     solve_ld_valid;
    logic [1:0]           solve_ld_col;
    logic [1:0]           solve_rd_col;
    logic                 word_valid;
    logic [255:0]         word;

    logic                 ldl_start;
    logic [4:0]           ldl_subband;
    logic                 ldl_busy;
    logic                 ldl_done;
    logic                 ldl_cov_req;
    logic [7:0]           ldl_cov_addr;
    logic                 ldl_cov_gnt;
    logic                 ldl_fac_req;
    logic [7:0]           ldl_fac_addr;
    logic [127:0]         ldl_fac_wdata;
    logic                 ldl_fac_gnt;
    logic                 ldl_op_req;
    logic                 ldl_op_gnt;
    logic [1:0]           ldl_op_kind;
    logic [1:0]           ldl_op_init;
    logic [79:0]          ldl_op_init_val;
    logic                 ldl_op_neg;
    logic                 ldl_op_conj;
    logic [31:0]          ldl_op_a_val;
    logic [31:0]          ldl_op_b_val;
    logic [5:0]           ldl_op_shift;
    logic                 ldl_op_last;

    logic [1:0]           buf_enable;
    logic [1:0]           buf_write;
    logic [11:0]          buf_address;
    logic [511:0]         buf_read_data;
    logic                 fac_enable;
    logic                 fac_write;
    logic [7:0]           fac_address;
    logic [127:0]         fac_write_data;
    logic [127:0]         fac_read_data;
    logic                 bank_enable;
    logic                 bank_write;
    logic [7:0]           bank_address;
    logic [127:0]         bank_write_data;
    logic [127:0]         bank_read_data;
    logic [255:0]         buf_rdata;
    logic [127:0]         fac_rdata;
    logic [127:0]         bank_rdata;

    logic                 lane_active;
    logic [LANES-1:0]     lane_op_valid;
    logic [2*LANES-1:0]   lane_op_kind;
    logic [3*LANES-1:0]   lane_op_acc;
    logic [2*LANES-1:0]   lane_op_init;
    logic [2:0]           lane_op_init_idx;
    logic [79:0]          lane_op_init_val;
    logic [LANES-1:0]     lane_op_neg;
    logic [LANES-1:0]     lane_op_conj;
    logic [2*LANES-1:0]   lane_op_a_src;
    logic [3*LANES-1:0]   lane_op_a_idx;
    logic [31:0]          lane_op_a_val;
    logic [LANES-1:0]     lane_op_b_src;
    logic [3*LANES-1:0]   lane_op_b_idx;
    logic [32*LANES-1:0]  lane_op_b_val;
    logic [6*LANES-1:0]   lane_op_shift;
    logic [LANES-1:0]     lane_op_last;
    logic [LANES-1:0]     lane_op_wb;
    logic [2:0]           lane_op_wb_idx;
    logic [LANES-1:0]     lane_op_gain;
    logic                 lane_op_gain_clear;
    logic [LANES-1:0]     lane_ld_valid;
    logic [1:0]           lane_ld_col;
    logic [1:0]           lane_rd_col;
    logic [256*LANES-1:0] lane_rd_data;
    logic [36*LANES-1:0]  lane_rd_gain;
    logic [LANES-1:0]     lane_res_valid;
    logic [80*LANES-1:0]  lane_res_acc;
    logic [32*LANES-1:0]  lane_res16;

    irc_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk                 (core_clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .fifo_valid          (fifo_valid),
        .entry_rbs           (entry_rbs),
        .fifo_pop            (fifo_pop),
        .busy                (seq_busy),
        .slot_rbs            (slot_rbs),
        .entry_load          (entry_load),
        .entry_floor         (entry_floor),
        .slot_load           (slot_load),
        .slot_floor          (slot_floor),
        .cov_start           (cov_start),
        .cov_busy            (cov_busy),
        .cov_fifo_pop        (cov_fifo_pop),
        .cov_buf_wr_en       (cov_buf_wr_en),
        .cov_buf_wr_half     (cov_buf_wr_half),
        .cov_buf_wr_addr     (cov_buf_wr_addr),
        .cov_buf_rd_en       (cov_buf_rd_en),
        .cov_buf_rd_half     (cov_buf_rd_half),
        .cov_buf_rd_addr     (cov_buf_rd_addr),
        .cov_fac_rd_en       (cov_fac_rd_en),
        .cov_fac_wr_en       (cov_fac_wr_en),
        .cov_fac_addr        (cov_fac_addr),
        .cov_fac_wdata       (cov_fac_wdata),
        .cov_bank_wr_en      (cov_bank_wr_en),
        .cov_bank_addr       (cov_bank_addr),
        .cov_bank_wdata      (cov_bank_wdata),
        .cov_op_valid        (cov_op_valid),
        .cov_op_power        (cov_op_power),
        .cov_op_init         (cov_op_init),
        .cov_op_a_idx        (cov_op_a_idx),
        .cov_op_b_idx        (cov_op_b_idx),
        .cov_op_last         (cov_op_last),
        .solve_start         (solve_start),
        .solve_busy          (solve_busy),
        .solve_fifo_pop      (solve_fifo_pop),
        .solve_hold          (solve_hold),
        .factored            (factored),
        .solve_buf_wr_en     (solve_buf_wr_en),
        .solve_buf_wr_half   (solve_buf_wr_half),
        .solve_buf_wr_addr   (solve_buf_wr_addr),
        .solve_buf_rd_en     (solve_buf_rd_en),
        .solve_buf_rd_half   (solve_buf_rd_half),
        .solve_buf_rd_addr   (solve_buf_rd_addr),
        .solve_fac_rd_en     (solve_fac_rd_en),
        .solve_fac_rd_addr   (solve_fac_rd_addr),
        .solve_cov_rd_en     (solve_cov_rd_en),
        .solve_cov_rd_addr   (solve_cov_rd_addr),
        .solve_op_valid      (solve_op_valid),
        .solve_op_scale      (solve_op_scale),
        .solve_op_col        (solve_op_col),
        .solve_op_init       (solve_op_init),
        .solve_op_init_idx   (solve_op_init_idx),
        .solve_op_conj       (solve_op_conj),
        .solve_op_a_idx      (solve_op_a_idx),
        .solve_op_b_val      (solve_op_b_val),
        .solve_op_shift      (solve_op_shift),
        .solve_op_last       (solve_op_last),
        .solve_op_wb_idx     (solve_op_wb_idx),
        .solve_op_gain_clear (solve_op_gain_clear),
        .solve_ld_valid      (solve_ld_valid),
        .solve_ld_col        (solve_ld_col),
        .solve_rd_col        (solve_rd_col),
        .ldl_start           (ldl_start),
        .ldl_subband         (ldl_subband),
        .ldl_done            (ldl_done),
        .ldl_cov_req         (ldl_cov_req),
        .ldl_cov_addr        (ldl_cov_addr),
        .ldl_cov_gnt         (ldl_cov_gnt),
        .ldl_fac_req         (ldl_fac_req),
        .ldl_fac_addr        (ldl_fac_addr),
        .ldl_fac_wdata       (ldl_fac_wdata),
        .ldl_fac_gnt         (ldl_fac_gnt),
        .ldl_op_req          (ldl_op_req),
        .ldl_op_gnt          (ldl_op_gnt),
        .ldl_op_kind         (ldl_op_kind),
        .ldl_op_init         (ldl_op_init),
        .ldl_op_init_val     (ldl_op_init_val),
        .ldl_op_neg          (ldl_op_neg),
        .ldl_op_conj         (ldl_op_conj),
        .ldl_op_a_val        (ldl_op_a_val),
        .ldl_op_b_val        (ldl_op_b_val),
        .ldl_op_shift        (ldl_op_shift),
        .ldl_op_last         (ldl_op_last),
        .buf_enable          (buf_enable),
        .buf_write           (buf_write),
        .buf_address         (buf_address),
        .buf_read_data       (buf_read_data),
        .fac_enable          (fac_enable),
        .fac_write           (fac_write),
        .fac_address         (fac_address),
        .fac_write_data      (fac_write_data),
        .fac_read_data       (fac_read_data),
        .bank_enable         (bank_enable),
        .bank_write          (bank_write),
        .bank_address        (bank_address),
        .bank_write_data     (bank_write_data),
        .bank_read_data      (bank_read_data),
        .buf_rdata           (buf_rdata),
        .fac_rdata           (fac_rdata),
        .bank_rdata          (bank_rdata),
        .lane_active         (lane_active),
        .lane_op_valid       (lane_op_valid),
        .lane_op_kind        (lane_op_kind),
        .lane_op_acc         (lane_op_acc),
        .lane_op_init        (lane_op_init),
        .lane_op_init_idx    (lane_op_init_idx),
        .lane_op_init_val    (lane_op_init_val),
        .lane_op_neg         (lane_op_neg),
        .lane_op_conj        (lane_op_conj),
        .lane_op_a_src       (lane_op_a_src),
        .lane_op_a_idx       (lane_op_a_idx),
        .lane_op_a_val       (lane_op_a_val),
        .lane_op_b_src       (lane_op_b_src),
        .lane_op_b_idx       (lane_op_b_idx),
        .lane_op_b_val       (lane_op_b_val),
        .lane_op_shift       (lane_op_shift),
        .lane_op_last        (lane_op_last),
        .lane_op_wb          (lane_op_wb),
        .lane_op_wb_idx      (lane_op_wb_idx),
        .lane_op_gain        (lane_op_gain),
        .lane_op_gain_clear  (lane_op_gain_clear),
        .lane_ld_valid       (lane_ld_valid),
        .lane_ld_col         (lane_ld_col),
        .lane_rd_col         (lane_rd_col)
    );

    irc_cov #(
        .LANES (LANES)
    ) u_cov (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .start       (cov_start),
        .slot_rbs    (slot_rbs),
        .cfg_load    (slot_load),
        .cfg_floor   (slot_floor),
        .busy        (cov_busy),
        .fifo_valid  (fifo_valid),
        .fifo_pop    (cov_fifo_pop),
        .buf_wr_en   (cov_buf_wr_en),
        .buf_wr_half (cov_buf_wr_half),
        .buf_wr_addr (cov_buf_wr_addr),
        .buf_rd_en   (cov_buf_rd_en),
        .buf_rd_half (cov_buf_rd_half),
        .buf_rd_addr (cov_buf_rd_addr),
        .fac_rd_en   (cov_fac_rd_en),
        .fac_wr_en   (cov_fac_wr_en),
        .fac_addr    (cov_fac_addr),
        .fac_wdata   (cov_fac_wdata),
        .cov_wr_en   (cov_bank_wr_en),
        .cov_addr    (cov_bank_addr),
        .cov_wdata   (cov_bank_wdata),
        .op_valid    (cov_op_valid),
        .op_power    (cov_op_power),
        .op_init     (cov_op_init),
        .op_a_idx    (cov_op_a_idx),
        .op_b_idx    (cov_op_b_idx),
        .op_last     (cov_op_last),
        .res_acc     (lane_res_acc)
    );

    irc_solve #(
        .LANES (LANES)
    ) u_solve (
        .clk           (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .start         (solve_start),
        .slot_rbs      (slot_rbs),
        .factored      (factored),
        .hold          (solve_hold),
        .busy          (solve_busy),
        .fifo_valid    (fifo_valid),
        .fifo_pop      (solve_fifo_pop),
        .buf_wr_en     (solve_buf_wr_en),
        .buf_wr_half   (solve_buf_wr_half),
        .buf_wr_addr   (solve_buf_wr_addr),
        .buf_rd_en     (solve_buf_rd_en),
        .buf_rd_half   (solve_buf_rd_half),
        .buf_rd_addr   (solve_buf_rd_addr),
        .fac_rd_en     (solve_fac_rd_en),
        .fac_rd_addr   (solve_fac_rd_addr),
        .fac_rdata     (fac_rdata),
        .cov_rd_en     (solve_cov_rd_en),
        .cov_rd_addr   (solve_cov_rd_addr),
        .cov_rdata     (bank_rdata),
        .op_valid      (solve_op_valid),
        .op_scale      (solve_op_scale),
        .op_col        (solve_op_col),
        .op_init       (solve_op_init),
        .op_init_idx   (solve_op_init_idx),
        .op_conj       (solve_op_conj),
        .op_a_idx      (solve_op_a_idx),
        .op_b_val      (solve_op_b_val),
        .op_shift      (solve_op_shift),
        .op_last       (solve_op_last),
        .op_wb_idx     (solve_op_wb_idx),
        .op_gain_clear (solve_op_gain_clear),
        .ld_valid      (solve_ld_valid),
        .ld_col        (solve_ld_col),
        .rd_col        (solve_rd_col),
        .rd_data       (lane_rd_data),
        .rd_gain       (lane_rd_gain),
        .res16         (lane_res16),
        .out_ready     (out_ready_q),
        .word_valid    (word_valid),
        .word          (word)
    );

    irc_ldl u_ldl (
        .clk            (core_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .start          (ldl_start),
        .subband        (ldl_subband),
        .busy           (ldl_busy),
        .done           (ldl_done),
        .cov_req        (ldl_cov_req),
        .cov_addr       (ldl_cov_addr),
        .cov_gnt        (ldl_cov_gnt),
        .cov_rdata      (bank_rdata),
        .fac_req        (ldl_fac_req),
        .fac_addr       (ldl_fac_addr),
        .fac_wdata      (ldl_fac_wdata),
        .fac_gnt        (ldl_fac_gnt),
        .op_req         (ldl_op_req),
        .op_gnt         (ldl_op_gnt),
        .op_kind        (ldl_op_kind),
        .op_init        (ldl_op_init),
        .op_init_val    (ldl_op_init_val),
        .op_neg         (ldl_op_neg),
        .op_conj        (ldl_op_conj),
        .op_a_val       (ldl_op_a_val),
        .op_b_val       (ldl_op_b_val),
        .op_shift       (ldl_op_shift),
        .op_last        (ldl_op_last),
        .lane_res_valid (lane_res_valid[0]),
        .lane_res_acc   (lane_res_acc[79:0]),
        .lane_res16     (lane_res16[31:0])
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        irc_lane u_lane (
            .clk           (core_clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .active        (lane_active),
            .op_valid      (lane_op_valid[l]),
            .op_kind       (lane_op_kind[2*l +: 2]),
            .op_acc        (lane_op_acc[3*l +: 3]),
            .op_init       (lane_op_init[2*l +: 2]),
            .op_init_idx   (lane_op_init_idx),
            .op_init_val   (lane_op_init_val),
            .op_neg        (lane_op_neg[l]),
            .op_conj       (lane_op_conj[l]),
            .op_a_src      (lane_op_a_src[2*l +: 2]),
            .op_a_idx      (lane_op_a_idx[3*l +: 3]),
            .op_a_val      (lane_op_a_val),
            .op_b_src      (lane_op_b_src[l]),
            .op_b_idx      (lane_op_b_idx[3*l +: 3]),
            .op_b_val      (lane_op_b_val[32*l +: 32]),
            .op_shift      (lane_op_shift[6*l +: 6]),
            .op_last       (lane_op_last[l]),
            .op_wb         (lane_op_wb[l]),
            .op_wb_idx     (lane_op_wb_idx),
            .op_gain       (lane_op_gain[l]),
            .op_gain_clear (lane_op_gain_clear),
            .bus           (buf_rdata),
            .ld_valid      (lane_ld_valid[l]),
            .ld_col        (lane_ld_col),
            .ld_data       (buf_rdata),
            .rd_col        (lane_rd_col),
            .rd_data       (lane_rd_data[256*l +: 256]),
            .rd_gain       (lane_rd_gain[36*l +: 36]),
            .res_valid     (lane_res_valid[l]),
            .res_acc       (lane_res_acc[80*l +: 80]),
            .res16         (lane_res16[32*l +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    irc_sram_64x256 u_buffer_a (
        .clk        (core_clk),
        .enable     (buf_enable[0]),
        .write      (buf_write[0]),
        .address    (buf_address[5:0]),
        .write_data (fifo_data),
        .read_data  (buf_read_data[255:0])
    );

    irc_sram_64x256 u_buffer_b (
        .clk        (core_clk),
        .enable     (buf_enable[1]),
        .write      (buf_write[1]),
        .address    (buf_address[11:6]),
        .write_data (fifo_data),
        .read_data  (buf_read_data[511:256])
    );

    irc_sram_256x128 u_factor_bank (
        .clk        (core_clk),
        .enable     (fac_enable),
        .write      (fac_write),
        .address    (fac_address),
        .write_data (fac_write_data),
        .read_data  (fac_read_data)
    );

    irc_sram_256x128 u_cov_bank (
        .clk        (core_clk),
        .enable     (bank_enable),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data)
    );

    // ------------------------------------------------------------------------
    // Output and status registers
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            sts_busy  <= 1'b0;
        end else begin
            out_valid <= word_valid & out_ready_q;
            sts_busy  <= entry_in_slot | fifo_valid | seq_busy;
        end
    end

    always_ff @(posedge core_clk) begin
        if (word_valid & out_ready_q) begin
            out_data <= word;
        end
    end

endmodule
