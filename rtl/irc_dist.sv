// ----------------------------------------------------------------------------
// irc_dist.sv : input distributor with per-carrier FIFOs
// ----------------------------------------------------------------------------

module irc_dist (
    input  logic              clk,
    input  logic              rst,
    input  logic              port_clear,
    input  logic              scan_en,

    input  logic              in_valid,
    output wire  [3:0]        in_ready,
    input  logic [255:0]      in_data,
    input  logic [1:0]        in_carrier,
    input  logic              in_kind,
    input  logic              in_last,

    input  logic [3:0]        carrier_enable,
    input  logic [3:0][8:0]   carrier_rbs,
    input  logic [15:0]       load,
    input  logic [15:0]       pivot_floor,
    output logic [3:0][8:0]   slot_rbs,
    output logic [3:0][15:0]  slot_load,
    output logic [3:0][15:0]  slot_floor,
    output wire  [3:0]        enable_in_force,
    output wire  [3:0][31:0]  dropped,

    output wire  [3:0]        slice_valid,
    input  logic [3:0]        slice_ready,
    output wire  [3:0][255:0] slice_data,
    output wire  [3:0]        slice_kind,
    output wire  [3:0]        slice_last
);

    // Entries per carrier: one word in flight at the port, one allowed by the
    // registered ready, one on its way to the slice.
    localparam int DEPTH = 3;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic         word_valid;
    logic [3:0]   ready_seen;
    logic [255:0] word_data;
    logic [1:0]   word_carrier;
    logic         word_kind;
    logic         word_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= in_valid;
        end
    end

    // The ready bits are registered beside the port and qualify the word
    // after the register, so no logic sits between the pins and the flops.
    always_ff @(posedge clk) begin
        ready_seen <= in_ready;
        word_data <= in_data;
        word_carrier <= in_carrier;
        word_kind <= in_kind;
        word_last <= in_last;
    end

    // ------------------------------------------------------------------------
    // Carriers
    // ------------------------------------------------------------------------

    for (genvar carrier = 0; carrier < 4; carrier++) begin : g_carrier
        logic                  accepted;
        logic                  keep;
        logic                  write;
        logic                  read;
        logic                  slot_open;
        logic                  slot_enable;
        logic [1:0]            count;
        logic [1:0]            count_next;
        logic [257:0]          head;
        logic                  ready;
        logic                  ready_q;
        logic                  send_valid;
        logic [257:0]          send;
        logic                  drop_pending;
        logic                  drop_seen;
        logic [31:0]           drop_count;

        assign accepted = word_valid & ready_seen[carrier] & (word_carrier == carrier);

        // The enable is sampled by the first word of a slot and holds for the slot
        assign keep = slot_open ? slot_enable : carrier_enable[carrier];
        assign write = accepted & keep;

        always_ff @(posedge clk) begin
            if (rst) begin
                slot_open <= 1'b0;
                slot_enable <= 1'b0;
            end else if (accepted) begin
                slot_open <= !word_last;
                slot_enable <= keep;
            end
        end

        // The slice samples its configuration at its own first word, which may
        // wait behind the previous slot, so the values in force at the port's
        // slot start are held here for the whole slot.
        always_ff @(posedge clk) begin
            if (accepted & !slot_open) begin
                slot_rbs[carrier] <= carrier_rbs[carrier];
                slot_load[carrier] <= load;
                slot_floor[carrier] <= pivot_floor;
            end
        end

        // The drop is counted two cycles after the slot decision. The first
        // register keeps the decision out of the incrementer, and the second
        // drives only the counter, so the wire from the distributor to the
        // counter gets a cycle of its own.
        always_ff @(posedge clk) begin
            if (rst) begin
                drop_pending <= 1'b0;
                drop_seen <= 1'b0;
                drop_count <= 32'd0;
            end else begin
                drop_pending <= accepted & !keep;
                drop_seen <= drop_pending;
                if (drop_seen) begin
                    drop_count <= drop_count + 32'd1;
                end
            end
        end

        irc_dist_fifo #(
            .DEPTH (DEPTH),
            .WIDTH (258)
        ) u_fifo (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .write      (write),
            .write_data ({word_last, word_kind, word_data}),
            .read       (read),
            .head       (head),
            .count      (count),
            .count_next (count_next)
        );

        assign read = (count != 2'd0) & ready_q;

        // Ready while the entries left after this cycle leave room for the
        // word in the input register and one more from the port.
        always_ff @(posedge clk) begin
            if (port_clear) begin
                ready <= 1'b0;
            end else begin
                ready <= (count_next <= 2'(DEPTH - 2));
            end
        end

        // Hub register towards the slice
        always_ff @(posedge clk) begin
            if (rst) begin
                ready_q <= 1'b0;
                send_valid <= 1'b0;
            end else begin
                ready_q <= slice_ready[carrier];
                send_valid <= read;
            end
        end

        always_ff @(posedge clk) begin
            send <= head;
        end

        assign in_ready[carrier] = ready;
        assign slice_valid[carrier] = send_valid;
        assign {slice_last[carrier], slice_kind[carrier], slice_data[carrier]} = send;

        assign enable_in_force[carrier] = slot_enable;
        assign dropped[carrier] = drop_count;
    end

endmodule
