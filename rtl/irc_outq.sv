// ----------------------------------------------------------------------------
// irc_outq.sv : output queue of one slice
// ----------------------------------------------------------------------------

module irc_outq (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         slice_valid,
    input  logic [255:0] slice_data,
    output logic         slice_ready,

    output logic         head_valid,
    output logic [255:0] head_data,
    input  logic         head_take
);

    // Room kept for the word on the slice's output pins and the four that
    // the slice may still send after it sees slice_ready fall.
    localparam logic [6:0] READY_LIMIT = 7'd59;

    logic         hub_valid;
    logic [255:0] hub_data;
    logic [5:0]   write_address;
    logic [5:0]   read_address;
    logic [6:0]   count;
    logic         read_wanted;
    logic         read_now;
    logic         read_pending;
    logic [255:0] read_data;

    // Hub register
    always_ff @(posedge clk) begin
        if (rst) begin
            hub_valid <= 1'b0;
        end else begin
            hub_valid <= slice_valid;
        end
    end

    // Bit 255 of a slice word is reserved and always low, so it is not
    // stored here
    always_ff @(posedge clk) begin
        hub_data <= {1'b0, slice_data[254:0]};
    end

    // Writes take the port first because the slice cannot be stopped within
    // a cycle. A read that loses pulls slice_ready down, so the slice pauses
    // within a few cycles and the read gets through.
    assign read_wanted = (count != 7'd0) & !head_valid & !read_pending;
    assign read_now = read_wanted & !hub_valid;

    irc_sram_64x256 u_sram (
        .clk        (clk),
        .enable     (hub_valid | read_now),
        .write      (hub_valid),
        .address    (hub_valid ? write_address : read_address),
        .write_data (hub_data),
        .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            write_address <= 6'd0;
            read_address <= 6'd0;
            count <= 7'd0;
            read_pending <= 1'b0;
            slice_ready <= 1'b0;
        end else begin
            if (hub_valid) begin
                write_address <= write_address + 6'd1;
            end
            if (read_now) begin
                read_address <= read_address + 6'd1;
            end
            count <= count + {6'd0, hub_valid} - {6'd0, read_now};
            read_pending <= read_now;
            slice_ready <= (count + {6'd0, hub_valid} <= READY_LIMIT) & !(read_wanted & hub_valid);
        end
    end

    // Head register, loaded straight from the macro
    logic head_clk;

    irc_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (read_pending | rst),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= read_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (read_pending) begin
            head_valid <= 1'b1;
        end else if (head_take) begin
            head_valid <= 1'b0;
        end
    end

endmodule
