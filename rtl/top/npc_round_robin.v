// Round-robin arbiter whose priority moves past each used grant.
module npc_round_robin #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_sync_n,
    input  wire [WIDTH-1:0] request,
    input  wire             advance,
    output wire [WIDTH-1:0] grant
);

    localparam [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

    reg  [WIDTH-1:0] eligible;    // positions above the last grant

    wire [WIDTH-1:0] upper_request = request & eligible;
    wire [WIDTH-1:0] upper_grant = upper_request & ~(upper_request - ONE);
    wire [WIDTH-1:0] lower_grant = request & ~(request - ONE);
    wire [WIDTH-1:0] grant_shifted = {grant[WIDTH-2:0], 1'b0};

    assign grant = (|upper_request) ? upper_grant : lower_grant;

    always @(posedge clk) begin
        if (!rst_sync_n)
            eligible <= {WIDTH{1'b1}};
        else if (advance)
            eligible <= ~(grant_shifted - ONE);
    end

endmodule
