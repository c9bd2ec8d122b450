// Two-flop synchronizer for a single level signal.
module npc_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    // No reset: the source is reset, so both stages settle within two cycles
    always @(posedge clk) begin
        meta <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
