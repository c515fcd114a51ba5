// ----------------------------------------------------------------------------
// irc_reset.sv : reset synchronizer with early and late stages
// ----------------------------------------------------------------------------

module irc_reset (
    input  logic clk,
    input  logic rst_n,
    output logic rst,
    output logic port_clear
);

    logic early;
    logic late;

    // The pin is sampled like any other asynchronous input, so every stage
    // behind it can be a scan flip-flop without a reset pin.
    irc_sync u_sync (
        .clk      (clk),
        .rst      (1'b0),
        .async_in (~rst_n),
        .sync_out (early)
    );

    always_ff @(posedge clk) begin
        rst <= early;
        late <= rst;
    end

    // Handshake outputs clear one cycle before the logic and release one cycle after it
    assign port_clear = early | rst | late;

endmodule
