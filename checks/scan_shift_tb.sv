// Shift bench that flushes every scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

`include "scan_sizes.vh"

    localparam EXTRA = 64;                 // cycles checked after the longest chain fills
    localparam CYCLES = LONGEST + EXTRA;

    reg                clk = 1'b0;
    reg                scan_en = 1'b1;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

`include "scan_dut.vh"

    // EXPECTATIONS
    // Each word holds the chain's length in flops and the polarity of its
    // path, since every SDFH stage inverts.
    reg  [23:0] expect_words [0:CHAINS-1];
    reg         history [0:CHAINS-1][0:CYCLES-1];
    reg  [31:0] pattern [0:CHAINS-1];
    integer     first_known [0:CHAINS-1];
    integer     mismatches [0:CHAINS-1];
    integer     first_mismatch [0:CHAINS-1];
    string      expect_file;

    integer chain;
    integer cycle;
    integer length;
    integer failed;
    integer flops;
    reg     parity;

    initial begin
        if (!$value$plusargs("expect=%s", expect_file)) begin
            $display("SHIFT FAIL: no +expect file");
            $finish;
        end
        $readmemh(expect_file, expect_words);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            pattern[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
            first_known[chain] = -1;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end

        // SHIFT
        // A 32-bit LFSR per chain, seeded apart, so that a chain crossed
        // with another or cut short shows at once.
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
                scan_in[chain] = pattern[chain][0];
                history[chain][cycle] = pattern[chain][0];
            end
            #5 clk = 1'b1;
            #5 clk = 1'b0;

            // After edge cycle + 1 the chain's output shows the bit put in
            // length edges before, and nothing known before that, because
            // every flop starts unknown.
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                length = expect_words[chain][23:4];
                parity = expect_words[chain][0];
                if (scan_out[chain] !== 1'bx && first_known[chain] < 0)
                    first_known[chain] = cycle + 1;
                if (cycle + 1 >= length && scan_out[chain] !== (history[chain][cycle + 1 - length] ^ parity)) begin
                    mismatches[chain] = mismatches[chain] + 1;
                    if (first_mismatch[chain] < 0)
                        first_mismatch[chain] = cycle + 1;
                end
            end
        end

        // REPORT
        failed = 0;
        flops = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = expect_words[chain][23:4];
            flops = flops + length;
            if (mismatches[chain] != 0 || first_known[chain] != length) begin
                failed = failed + 1;
                $display("chain %0d: %0d flops in the database, first bit out after %0d cycles, %0d wrong bits from cycle %0d",
                         chain, length, first_known[chain], mismatches[chain], first_mismatch[chain]);
            end else begin
                $display("chain %0d: %0d flops, first bit out after %0d cycles", chain, length, first_known[chain]);
            end
        end
        if (failed == 0)
            $display("SHIFT PASS: %0d chains, %0d flops, each out after exactly its length", CHAINS, flops);
        else
            $display("SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
