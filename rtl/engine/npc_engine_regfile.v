// Flop register file with two read ports and write-through from writeback.
module npc_engine_regfile (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [4:0]  write_index,
    input  wire [31:0] write_data,
    input  wire [4:0]  read_index1,
    input  wire [4:0]  read_index2,
    output wire [31:0] read_data1,
    output wire [31:0] read_data2
);

    // STORAGE
    // The registers carry no reset, so their gates need no reset term
    wire [1023:0] stored;

    assign stored[31:0] = 32'b0;

    genvar index;
    generate
        for (index = 1; index < 32; index = index + 1) begin : gen_register
            wire gated_clk;
            reg [31:0] value;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_enable & (write_index == index)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= write_data;
            end

            assign stored[32 * index +: 32] = value;
        end
    endgenerate

    // READ WITH WRITE-THROUGH
    wire bypass1 = write_enable & (write_index == read_index1);
    wire bypass2 = write_enable & (write_index == read_index2);

    assign read_data1 = bypass1 ? write_data : stored[32 * read_index1 +: 32];
    assign read_data2 = bypass2 ? write_data : stored[32 * read_index2 +: 32];

endmodule
