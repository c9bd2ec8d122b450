// Refill arbiter: forwards one instruction line request per engine and routes the returned beats.
module npc_refill (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,
    input  wire         window_done,

    // ENGINE REQUESTS
    input  wire [7:0]   engine_req_valid,
    input  wire [255:0] engine_req_addr,
    output reg  [7:0]   engine_req_credit,

    // RETURN BUS
    output reg  [7:0]   return_valid,
    output reg  [127:0] return_data,

    // INSTRUCTION STORE
    output wire         store_req_valid,
    input  wire         store_req_ready,
    output wire [31:0]  store_req_addr,
    input  wire         store_rsp_valid,
    input  wire [127:0] store_rsp_data,

    // EVENTS
    output reg          response_dropped
);

    integer index;
    genvar engine;
    genvar entry;

    // REQUEST BUFFERS
    reg  [7:0]   buffer_valid;
    wire [207:0] buffer_flat;    // line address bits 31:6 per engine

    generate
        for (engine = 0; engine < 8; engine = engine + 1) begin : g_buffer
            reg  [25:0] stored;
            wire        buffer_clock;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (engine_req_valid[engine]),
                .scan_en   (scan_en),
                .gated_clk (buffer_clock)
            );

            always @(posedge buffer_clock) begin
                stored <= engine_req_addr[32*engine+6 +: 26];
            end

            assign buffer_flat[26*engine +: 26] = stored;
        end
    endgenerate

    // ARBITRATION
    reg  [7:0]  line_outstanding;
    reg  [25:0] selected_address;
    reg  [2:0]  selected_engine;
    wire [7:0]  eligible = buffer_valid & ~line_outstanding;
    wire [7:0]  engine_grant;
    wire        request_ready;
    wire        grant_taken = (|eligible) && window_done && request_ready;
    wire [7:0]  buffer_taken = engine_grant & {8{grant_taken}};

    npc_round_robin #(
        .WIDTH (8)
    ) u_engine_arbiter (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .request    (eligible),
        .advance    (grant_taken),
        .grant      (engine_grant)
    );

    always @(*) begin
        selected_address = 26'd0;
        selected_engine = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            selected_address = selected_address | (buffer_flat[26*index +: 26] & {26{engine_grant[index]}});
            selected_engine = selected_engine | (index[2:0] & {3{engine_grant[index]}});
        end
    end

    npc_skid_buffer #(
        .WIDTH (26)
    ) u_request_slice (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .scan_en    (scan_en),
        .in_valid   (grant_taken),
        .in_ready   (request_ready),
        .in_data    (selected_address),
        .out_valid  (store_req_valid),
        .out_ready  (store_req_ready),
        .out_data   (store_req_addr[31:6])
    );

    assign store_req_addr[5:0] = 6'd0;

    // RETURN ORDER
    // At most one line per engine is outstanding, so eight entries never overflow.
    wire [23:0] order_flat;
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  line_count;       // lines taken by the store and not yet returned
    reg  [1:0]  beat_count;
    wire [2:0]  head_engine = order_flat[3*read_pointer +: 3];
    wire        beat_accept = store_rsp_valid && window_done && (line_count != 4'd0);
    wire        line_end = beat_accept && (beat_count == 2'd3);

    // Entries are written through a decoded enable. A part-select at a variable offset on the left-hand side
    // becomes a select at a negative offset when Yosys writes the design back, and Verilator misreads that.
    wire [7:0] order_write = {7'd0, grant_taken} << write_pointer;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_order
            reg [2:0] number;

            always @(posedge clk) begin
                if (order_write[entry])
                    number <= selected_engine;
            end

            assign order_flat[3*entry +: 3] = number;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            buffer_valid <= 8'd0;
            engine_req_credit <= 8'd0;
            line_outstanding <= 8'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            line_count <= 4'd0;
            beat_count <= 2'd0;
            return_valid <= 8'd0;
            response_dropped <= 1'b0;
        end else begin
            buffer_valid <= (buffer_valid & ~buffer_taken) | engine_req_valid;
            engine_req_credit <= buffer_taken;
            line_outstanding <= (line_outstanding | buffer_taken) & ~(line_end ? (8'd1 << head_engine) : 8'd0);
            if (grant_taken)
                write_pointer <= write_pointer + 3'd1;
            if (line_end)
                read_pointer <= read_pointer + 3'd1;
            line_count <= line_count + {3'd0, store_req_valid && store_req_ready} - {3'd0, line_end};
            if (beat_accept)
                beat_count <= beat_count + 2'd1;
            return_valid <= beat_accept ? (8'd1 << head_engine) : 8'd0;
            response_dropped <= store_rsp_valid && !beat_accept;
        end
    end

    // RETURN DATA
    wire return_clock;

    npc_clock_gate u_return_gate (
        .clk       (clk),
        .enable    (store_rsp_valid),
        .scan_en   (scan_en),
        .gated_clk (return_clock)
    );

    always @(posedge return_clock) begin
        return_data <= store_rsp_data;
    end

endmodule
