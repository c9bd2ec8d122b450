// Two-entry register slice that registers both valid and ready.
module npc_skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_sync_n,
    input  wire             scan_en,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;
    reg             ready;          // copy of !spare_valid that drives only in_ready

    wire main_free = !main_valid || out_ready;
    wire accept = in_valid && !spare_valid;
    wire main_load = main_free && (spare_valid || in_valid);
    wire spare_load = !main_free && accept;
    wire main_clock;
    wire spare_clock;

    assign in_ready = ready;
    assign out_valid = main_valid;
    assign out_data = main_data;

    // VALID FLAGS
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b1;
        end else if (main_free) begin
            main_valid <= spare_valid || accept;
            spare_valid <= 1'b0;
            ready <= 1'b1;
        end else begin
            spare_valid <= spare_valid || accept;
            ready <= !(spare_valid || accept);
        end
    end

    // DATA
    npc_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load),
        .scan_en   (scan_en),
        .gated_clk (main_clock)
    );

    npc_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (spare_load),
        .scan_en   (scan_en),
        .gated_clk (spare_clock)
    );

    always @(posedge main_clock) begin
        main_data <= spare_valid ? spare_data : in_data;
    end

    always @(posedge spare_clock) begin
        spare_data <= in_data;
    end

endmodule
