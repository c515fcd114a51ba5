// ----------------------------------------------------------------------------
// irc_clock_gate.sv : integrated clock gate wrapper
// ----------------------------------------------------------------------------

module irc_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latched;

    // Latch transparent while the clock is low
    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
