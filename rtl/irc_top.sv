// ----------------------------------------------------------------------------
// irc_top.sv : Timis-IRC top level with four slices
// ----------------------------------------------------------------------------

module irc_top (
    input  logic         core_clk,
    input  logic         reg_clk,
    input  logic         core_rst_n,
    input  logic         reg_rst_n,

    input  logic         in_valid,
    output logic [3:0]   in_ready,
    input  logic [255:0] in_data,
    input  logic [1:0]   in_carrier,
    input  logic         in_kind,
    input  logic         in_last,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    output logic [7:0]   out_exp,
    output logic [15:0]  out_sinr,
    output logic [1:0]   out_carrier,
    output logic [4:0]   out_subband,
    output logic [7:0]   out_tone,
    output logic [1:0]   out_layer,
    output logic         out_last,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       core_rst;
    logic       core_clear;
    logic       reg_rst;
    logic       reg_clear;
    logic [3:0] slice_rst_n;

    irc_reset u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .rst        (core_rst),
        .port_clear (core_clear)
    );

    irc_reset u_reg_reset (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .rst        (reg_rst),
        .port_clear (reg_clear)
    );

    // One register per slice, placed in the hub
    always_ff @(posedge core_clk) begin
        slice_rst_n <= {4{~core_rst}};
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [3:0]       carrier_enable;
    logic [15:0]      load;
    logic [15:0]      pivot_floor;
    logic [15:0]      sinr_floor;
    logic [3:0][8:0]  carrier_rbs;
    logic [3:0]       slice_busy;
    logic [3:0]       slice_error;
    logic [3:0]       enable_in_force;
    logic [3:0][31:0] dropped;

    irc_regs u_regs (
        .reg_clk         (reg_clk),
        .reg_rst         (reg_rst),
        .reg_clear       (reg_clear),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk             (core_clk),
        .rst             (core_rst),
        .carrier_enable  (carrier_enable),
        .load            (load),
        .pivot_floor     (pivot_floor),
        .sinr_floor      (sinr_floor),
        .carrier_rbs     (carrier_rbs),
        .slice_busy      (slice_busy),
        .slice_error     (slice_error),
        .enable_in_force (enable_in_force),
        .dropped         (dropped)
    );

    // ------------------------------------------------------------------------
    // Input distributor
    // ------------------------------------------------------------------------

    logic [3:0]        slice_in_valid;
    logic [3:0]        slice_in_ready;
    logic [3:0][255:0] slice_in_data;
    logic [3:0]        slice_in_kind;
    logic [3:0]        slice_in_last;

    logic [3:0][8:0]  slot_rbs;
    logic [3:0][15:0] slot_load;
    logic [3:0][15:0] slot_floor;

    irc_dist u_dist (
        .clk             (core_clk),
        .rst             (core_rst),
        .port_clear      (core_clear),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .in_carrier      (in_carrier),
        .in_kind         (in_kind),
        .in_last         (in_last),
        .carrier_enable  (carrier_enable),
        .carrier_rbs     (carrier_rbs),
        .load            (load),
        .pivot_floor     (pivot_floor),
        .slot_rbs        (slot_rbs),
        .slot_load       (slot_load),
        .slot_floor      (slot_floor),
        .enable_in_force (enable_in_force),
        .dropped         (dropped),
        .slice_valid     (slice_in_valid),
        .slice_ready     (slice_in_ready),
        .slice_data      (slice_in_data),
        .slice_kind      (slice_in_kind),
        .slice_last      (slice_in_last)
    );

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    logic [3:0]        slice_out_valid;
    logic [3:0]        slice_out_ready;
    logic [3:0][255:0] slice_out_data;

    irc_slice u_slice0 (
        .core_clk   (core_clk),
        .core_rst_n (slice_rst_n[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[1:0]),
        .scan_out   (scan_out[1:0]),
        .in_valid   (slice_in_valid[0]),
        .in_ready   (slice_in_ready[0]),
        .in_data    (slice_in_data[0]),
        .in_kind    (slice_in_kind[0]),
        .in_last    (slice_in_last[0]),
        .out_valid  (slice_out_valid[0]),
        .out_ready  (slice_out_ready[0]),
        .out_data   (slice_out_data[0]),
        .cfg_rbs    (slot_rbs[0]),
        .cfg_load   (slot_load[0]),
        .cfg_floor  (slot_floor[0]),
        .sts_busy   (slice_busy[0]),
        .sts_error  (slice_error[0])
    );

    irc_slice u_slice1 (
        .core_clk   (core_clk),
        .core_rst_n (slice_rst_n[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:2]),
        .scan_out   (scan_out[3:2]),
        .in_valid   (slice_in_valid[1]),
        .in_ready   (slice_in_ready[1]),
        .in_data    (slice_in_data[1]),
        .in_kind    (slice_in_kind[1]),
        .in_last    (slice_in_last[1]),
        .out_valid  (slice_out_valid[1]),
        .out_ready  (slice_out_ready[1]),
        .out_data   (slice_out_data[1]),
        .cfg_rbs    (slot_rbs[1]),
        .cfg_load   (slot_load[1]),
        .cfg_floor  (slot_floor[1]),
        .sts_busy   (slice_busy[1]),
        .sts_error  (slice_error[1])
    );

    irc_slice u_slice2 (
        .core_clk   (core_clk),
        .core_rst_n (slice_rst_n[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[5:4]),
        .scan_out   (scan_out[5:4]),
        .in_valid   (slice_in_valid[2]),
        .in_ready   (slice_in_ready[2]),
        .in_data    (slice_in_data[2]),
        .in_kind    (slice_in_kind[2]),
        .in_last    (slice_in_last[2]),
        .out_valid  (slice_out_valid[2]),
        .out_ready  (slice_out_ready[2]),
        .out_data   (slice_out_data[2]),
        .cfg_rbs    (slot_rbs[2]),
        .cfg_load   (slot_load[2]),
        .cfg_floor  (slot_floor[2]),
        .sts_busy   (slice_busy[2]),
        .sts_error  (slice_error[2])
    );

    irc_slice u_slice3 (
        .core_clk   (core_clk),
        .core_rst_n (slice_rst_n[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:6]),
        .scan_out   (scan_out[7:6]),
        .in_valid   (slice_in_valid[3]),
        .in_ready   (slice_in_ready[3]),
        .in_data    (slice_in_data[3]),
        .in_kind    (slice_in_kind[3]),
        .in_last    (slice_in_last[3]),
        .out_valid  (slice_out_valid[3]),
        .out_ready  (slice_out_ready[3]),
        .out_data   (slice_out_data[3]),
        .cfg_rbs    (slot_rbs[3]),
        .cfg_load   (slot_load[3]),
        .cfg_floor  (slot_floor[3]),
        .sts_busy   (slice_busy[3]),
        .sts_error  (slice_error[3])
    );

    // The top's own chains on scan_in[9:8] are stitched after synthesis
    assign scan_out[9:8] = 2'b00;

    // ------------------------------------------------------------------------
    // Output queues
    // ------------------------------------------------------------------------

    logic [3:0]        head_valid;
    logic [3:0][255:0] head_data;
    logic [3:0]        head_take;

    for (genvar queue = 0; queue < 4; queue++) begin : g_queue
        irc_outq u_outq (
            .clk         (core_clk),
            .rst         (core_rst),
            .scan_en     (scan_en),
            .slice_valid (slice_out_valid[queue]),
            .slice_data  (slice_out_data[queue]),
            .slice_ready (slice_out_ready[queue]),
            .head_valid  (head_valid[queue]),
            .head_data   (head_data[queue]),
            .head_take   (head_take[queue])
        );
    end

    // ------------------------------------------------------------------------
    // Arbiter and scaler
    // ------------------------------------------------------------------------

    logic         word_valid;
    logic         word_ready;
    logic [255:0] word_data;
    logic [1:0]   word_carrier;
    logic [4:0]   word_subband;
    logic [7:0]   word_tone;
    logic [1:0]   word_layer;

    irc_arb u_arb (
        .clk          (core_clk),
        .rst          (core_rst),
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

    irc_scale u_scale (
        .clk            (core_clk),
        .rst            (core_rst),
        .port_clear     (core_clear),
        .scan_en        (scan_en),
        .cfg_sinr_floor (sinr_floor),
        .in_valid       (word_valid),
        .in_ready       (word_ready),
        .in_word        (word_data),
        .in_carrier     (word_carrier),
        .in_subband     (word_subband),
        .in_tone        (word_tone),
        .in_layer       (word_layer),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_exp        (out_exp),
        .out_sinr       (out_sinr),
        .out_carrier    (out_carrier),
        .out_subband    (out_subband),
        .out_tone       (out_tone),
        .out_layer      (out_layer),
        .out_last       (out_last)
    );

endmodule
