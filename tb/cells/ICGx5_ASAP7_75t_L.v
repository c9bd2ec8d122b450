// Behavioural model of the ASAP7 x5 integrated clock gate, for simulation outside sign-off.
// Function as the x2 gate's: the enable or the scan enable is latched while CLK is low.
module ICGx5_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
