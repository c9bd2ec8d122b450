// Lookup port: key staging, launch, pending scoreboard and result slots.
module npc_engine_lookup #(
    parameter RESULT_SLOTS = 8
) (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    input  wire         key_write,
    input  wire [1:0]   key_index,
    input  wire [31:0]  write_data,

    input  wire         launch,
    input  wire [3:0]   launch_slot,
    input  wire [1:0]   launch_operation,

    input  wire [3:0]   query_slot,
    output wire         query_busy,        // slot pending and not returning this cycle
    output reg          credit,

    input  wire [8:2]   read_address,
    output wire [31:0]  read_data,

    input  wire         request_credit,    // registered lookup_req_ready
    input  wire         response_valid,    // registered return port
    input  wire [3:0]   response_slot,
    input  wire [127:0] response_data,

    output reg          request_valid,     // lookup_req_valid port register
    output wire [127:0] request_key,
    output reg  [1:0]   request_operation,
    output reg  [3:0]   request_slot
);

    // KEY STAGING
    // The staging registers drive the request port directly, since a key write can only land after the launch pulse
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_key
            wire gated_clk;
            reg [31:0] value;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (key_write & (key_index == index)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= write_data;
            end

            assign request_key[32 * index +: 32] = value;
        end
    endgenerate

    // REQUEST AND CREDIT
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            request_valid <= 1'b0;
            credit <= 1'b1;
        end else begin
            request_valid <= launch;
            if (launch)
                credit <= 1'b0;
            else if (request_credit)
                credit <= 1'b1;
        end
    end

    wire request_gated_clk;

    npc_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (launch),
        .scan_en   (scan_en),
        .gated_clk (request_gated_clk)
    );

    always @(posedge request_gated_clk) begin
        request_operation <= launch_operation;
        request_slot <= launch_slot;
    end

    // PENDING SCOREBOARD
    // A launch and a return on one slot in one cycle leave it pending, so the later load still waits
    reg [RESULT_SLOTS-1:0] pending;
    wire [RESULT_SLOTS-1:0] returning;
    wire [RESULT_SLOTS * 128 - 1:0] slot_data;

    generate
        for (index = 0; index < RESULT_SLOTS; index = index + 1) begin : gen_slot
            wire gated_clk;
            reg [127:0] value;

            assign returning[index] = response_valid & (response_slot == index) & pending[index];

            always @(posedge clk) begin
                if (!rst_sync_n)
                    pending[index] <= 1'b0;
                else if (launch & (launch_slot == index))
                    pending[index] <= 1'b1;
                else if (returning[index])
                    pending[index] <= 1'b0;
            end

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (returning[index]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= response_data;
            end

            assign slot_data[128 * index +: 128] = value;
        end
    endgenerate

    // Slots beyond RESULT_SLOTS read as idle and empty, and an access to one is an error elsewhere
    wire [15:0] pending_all = {{(16 - RESULT_SLOTS){1'b0}}, pending};
    wire [2047:0] slot_data_all = {{(16 - RESULT_SLOTS){128'b0}}, slot_data};
    wire query_returning = response_valid & (response_slot == query_slot);

    assign query_busy = pending_all[query_slot] & ~query_returning;

    // READ
    // A load released by a return takes the returned word, because the slot register is written at the same edge
    wire [3:0] read_slot = read_address[7:4];
    wire read_bypass = pending_all[read_slot] & response_valid & (response_slot == read_slot);
    wire [127:0] read_line = read_bypass ? response_data : slot_data_all[128 * read_slot +: 128];
    wire [31:0] result_word = read_line[32 * read_address[3:2] +: 32];
    wire [31:0] key_word = request_key[32 * read_address[3:2] +: 32];
    wire [31:0] pending_word = {{(32 - RESULT_SLOTS){1'b0}}, pending};

    reg [31:0] register_word;

    always @(*) begin
        if (read_address[8])
            register_word = result_word;
        else if (read_address[7:4] == 4'd0)
            register_word = key_word;
        else
            register_word = pending_word;
    end

    assign read_data = register_word;

endmodule
