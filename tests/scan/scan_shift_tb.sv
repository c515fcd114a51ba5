// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan shift bench around a gate netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

    logic clock = 1'b0;
    logic shift_enable = 1'b1;

    // Ports, chain table and the netlist, written by scan_chains.py
    `include "scan_shift_dut.svh"

    logic [CYCLES-1:0] stream_in  [CHAINS];
    logic [CYCLES-1:0] stream_out [CHAINS];
    int unsigned       state      [CHAINS];

    // Xorshift source, one per chain
    function automatic bit next_bit(int chain);
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        return state[chain][0];
    endfunction

    // Shift
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9e37_79b9 * (chain + 1);
        end

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                stream_in[chain][cycle] = next_bit(chain);
                chain_in[chain] = stream_in[chain][cycle];
            end
            #5 clock = 1'b1;
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                stream_out[chain][cycle] = chain_out[chain];
            end
            #1 clock = 1'b0;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            check(chain);
        end
        $display("SIMULATION DONE %0d cycles", CYCLES);
        $finish;
    end

    // A bit driven in cycle c is captured by the first flop at the end of
    // that cycle and reaches the scan output after the edge of cycle
    // c + length - 1.
    task automatic check(int chain);
        int length = LENGTH[chain];
        bit parity = PARITY[chain];
        int errors = 0;
        int first = -1;
        int compared = 0;
        int found = -1;
        bit found_parity = 1'b0;

        for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
            compared++;
            if (stream_out[chain][cycle] !== (stream_in[chain][cycle - length + 1] ^ parity)) begin
                errors++;
                if (first < 0) first = cycle;
            end
        end

        // Measured delay, reported on a mismatch
        if (errors != 0) begin
            for (int delay = 1; delay <= CYCLES - 64 && found < 0; delay++) begin
                for (int invert = 0; invert < 2 && found < 0; invert++) begin
                    bit match = 1'b1;
                    for (int cycle = delay - 1; cycle < CYCLES && match; cycle++) begin
                        if (stream_out[chain][cycle] !== (stream_in[chain][cycle - delay + 1] ^ invert[0])) begin
                            match = 1'b0;
                        end
                    end
                    if (match) begin
                        found = delay;
                        found_parity = invert[0];
                    end
                end
            end
        end

        $display("SHIFT %0d length %0d parity %0d compared %0d mismatches %0d first %0d measured %0d %0d",
                 chain, length, parity, compared, errors, first, found, found_parity);
    endtask

endmodule
