// Mid-spine pipeline registers for the load and unload buses and their credits.
module npc_spine (
    input  wire         clk,
    input  wire         rst_sync_n,

    // LOAD BUS FROM THE DISTRIBUTOR
    input  wire [7:0]   dist_load_valid,
    input  wire [63:0]  dist_load_data,
    input  wire         dist_load_last,
    input  wire [4:0]   dist_load_seq,
    output reg  [7:0]   load_valid,
    output reg  [63:0]  load_data,
    output reg          load_last,
    output reg  [4:0]   load_seq,

    // LOAD CREDITS FROM THE ENGINES
    input  wire [7:0]   engine_load_ready,
    output reg  [7:0]   load_credit,

    // UNLOAD BUSES FROM THE ENGINES
    input  wire [7:0]   engine_unload_valid,
    input  wire [511:0] engine_unload_data,
    input  wire [7:0]   engine_unload_last,
    input  wire [39:0]  engine_unload_seq,
    output reg          unload_valid,
    output reg  [63:0]  unload_data,
    output reg          unload_last,
    output reg  [4:0]   unload_seq,

    // UNLOAD GRANTS TO THE ENGINES
    input  wire [7:0]   completion_grant,
    output reg  [7:0]   unload_grant,

    // ORDER QUEUE PUSH AND POP
    input  wire         dist_order_push,
    input  wire [2:0]   dist_order_engine,
    input  wire [4:0]   dist_order_seq,
    output reg          order_push,
    output reg  [2:0]   order_engine,
    output reg  [4:0]   order_seq,
    input  wire         completion_order_pop,
    output reg          order_pop
);

    integer engine;

    reg [63:0] merged_data;
    reg        merged_last;
    reg [4:0]  merged_seq;

    // UNLOAD MERGE
    // Only the engine at the head of the order queue holds a grant, so at
    // most one unload valid is high and the buses can be ORed.
    always @(*) begin
        merged_data = 64'd0;
        merged_last = 1'b0;
        merged_seq = 5'd0;
        for (engine = 0; engine < 8; engine = engine + 1) begin
            merged_data = merged_data | (engine_unload_data[64*engine +: 64] & {64{engine_unload_valid[engine]}});
            merged_last = merged_last | (engine_unload_last[engine] & engine_unload_valid[engine]);
            merged_seq = merged_seq | (engine_unload_seq[5*engine +: 5] & {5{engine_unload_valid[engine]}});
        end
    end

    // CONTROL REGISTERS
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            load_valid <= 8'd0;
            load_credit <= 8'd0;
            unload_valid <= 1'b0;
            unload_grant <= 8'd0;
            order_push <= 1'b0;
            order_pop <= 1'b0;
        end else begin
            load_valid <= dist_load_valid;
            load_credit <= engine_load_ready;
            unload_valid <= |engine_unload_valid;
            unload_grant <= completion_grant;
            order_push <= dist_order_push;
            order_pop <= completion_order_pop;
        end
    end

    // DATA REGISTERS
    always @(posedge clk) begin
        load_data <= dist_load_data;
        load_last <= dist_load_last;
        load_seq <= dist_load_seq;
        unload_data <= merged_data;
        unload_last <= merged_last;
        unload_seq <= merged_seq;
        order_engine <= dist_order_engine;
        order_seq <= dist_order_seq;
    end

endmodule
