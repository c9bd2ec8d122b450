// Clock gate in front of one SRAM clock pin, with a scan override.
// It drives only its SRAM's clock pin (about 25 fF) over a short net, so it is
// a stronger cell than the register gates' x2, which gives about 100 ps edges
// there against the 60 ps clock slew limit.
module npc_sram_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    ICGx5_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
