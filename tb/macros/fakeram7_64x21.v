// Behavioural model of the fakeram7_64x21 macro: plain writes, registered read.
module fakeram7_64x21 (
    input  wire [5:0] addr_in,
    input  wire       we_in,
    input  wire [20:0] wd_in,
    input  wire       clk,
    input  wire       ce_in,
    output reg  [20:0] rd_out
);

    reg [20:0] mem [0:63];

    // Read data is unknown after a cycle without an access, as in the macro
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {21{1'bx}};
        end
    end

endmodule
