// ----------------------------------------------------------------------------
// irc_slice_fifo.sv : slice input word FIFO
// ----------------------------------------------------------------------------

module irc_slice_fifo #(
    parameter int DEPTH        = 5,
    parameter int POINTER_BITS = 3,
    parameter int WIDTH        = 256
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  push,
    input  logic [WIDTH-1:0]      push_data,
    input  logic                  pop,
    output logic [WIDTH-1:0]      pop_data,
    output logic                  not_empty,
    output logic [POINTER_BITS:0] count
);

    logic [WIDTH-1:0]        storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;

    // ------------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            count <= count + push - pop;
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= push_data;
        end
    end

    assign pop_data  = storage[read_pointer];
    assign not_empty = count != '0;

endmodule
