`timescale 1ns/1ps
// Gated clock check, bound into every instance of the kit's clock gate cell.
module npc_tb_clock_gate_check (
    input wire source_clock,               // clk at the cluster pin
    input wire gated_clock
);

    always @(posedge gated_clock)
        if (source_clock !== 1'b1)
            $error("gated clock of %m rose at %0.3f ns while clk is low", $realtime);

    // A final assertion reads the gate once the falling edge has settled, so a
    // gate that falls together with clk passes.
    always @(negedge source_clock)
        assert final (gated_clock !== 1'b1)
        else $error("gated clock of %m is still high after clk fell at %0.3f ns", $realtime);

endmodule

// The gate's own CLK pin is not the reference, because a fault on that pin is one to catch.
// Sign-off refuses a bench that reaches inside the design, so this file stays out of the
// bench's file list in the design description and runs only in tb/run.sh.
bind ICGx2_ASAP7_75t_L npc_tb_clock_gate_check u_clock_gate_check (
    .source_clock (npc_cluster_tb.clk),
    .gated_clock  (GCLK)
);
