// ----------------------------------------------------------------------------
// irc_dist_fifo.sv : carrier FIFO of the input distributor
// ----------------------------------------------------------------------------

module irc_dist_fifo #(
    parameter int DEPTH = 3,
    parameter int WIDTH = 258
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read,
    output logic [WIDTH-1:0] head,
    output logic [1:0]       count,
    output logic [1:0]       count_next
);

    logic [1:0]                 write_pointer;
    logic [1:0]                 read_pointer;
    wire  [DEPTH-1:0][WIDTH-1:0] entry;

    assign count_next = count + {1'b0, write} - {1'b0, read};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 2'd0;
        end else begin
            if (write) begin
                write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
            end
            if (read) begin
                read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
            end
            count <= count_next;
        end
    end

    for (genvar position = 0; position < DEPTH; position++) begin : g_entry
        logic             entry_write;
        logic             entry_clk;
        logic [WIDTH-1:0] stored;

        assign entry_write = write & (write_pointer == position);

        irc_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (entry_write | rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= write_data;
        end

        assign entry[position] = stored;
    end

    assign head = entry[read_pointer];

endmodule
