// Completion unit: unloads engines in arrival order and packs each header into four output beats.
module npc_completion (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // ORDER QUEUE
    input  wire         order_push,
    input  wire [2:0]   order_engine,
    input  wire [4:0]   order_seq,
    output reg          order_pop,

    // ENGINE UNLOAD
    output reg  [7:0]   unload_grant,
    input  wire         unload_valid,
    input  wire [63:0]  unload_data,
    input  wire         unload_last,
    input  wire [4:0]   unload_seq,

    // OUTPUT BEATS
    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire [63:0]  out_desc,
    output wire         out_last,

    // EVENTS
    output reg          sequence_error
);

    genvar entry;
    genvar half;

    // ORDER QUEUE
    reg  [3:0]   write_pointer;
    reg  [3:0]   read_pointer;
    reg  [4:0]   queue_count;
    wire [127:0] queue_flat;

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_queue
            reg  [7:0] stored;
            wire       entry_clock;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (order_push && (write_pointer == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always @(posedge entry_clock) begin
                stored <= {order_engine, order_seq};
            end

            assign queue_flat[8*entry +: 8] = stored;
        end
    endgenerate

    wire [7:0] head = queue_flat[8*read_pointer +: 8];
    wire [2:0] head_engine = head[7:5];
    wire [4:0] head_seq = head[4:0];

    // UNLOAD GRANT
    reg        granted;          // grant sent, packet not yet received
    reg        buffer_busy;      // packet buffer holds or awaits a packet
    reg  [3:0] word_index;
    wire       grant_now = (queue_count != 5'd0) && !buffer_busy;
    wire       word_in = unload_valid && granted;
    wire       packet_end = word_in && unload_last;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            queue_count <= 5'd0;
            unload_grant <= 8'd0;
            granted <= 1'b0;
            order_pop <= 1'b0;
            word_index <= 4'd0;
            sequence_error <= 1'b0;
        end else begin
            if (order_push)
                write_pointer <= write_pointer + 4'd1;
            if (packet_end)
                read_pointer <= read_pointer + 4'd1;
            queue_count <= queue_count + {4'd0, order_push} - {4'd0, packet_end};
            unload_grant <= grant_now ? (8'd1 << head_engine) : 8'd0;
            if (grant_now)
                granted <= 1'b1;
            else if (packet_end)
                granted <= 1'b0;
            order_pop <= packet_end;
            if (packet_end)
                word_index <= 4'd0;
            else if (word_in)
                word_index <= word_index + 4'd1;
            sequence_error <= word_in && (word_index == 4'd0) && (unload_seq != head_seq);
        end
    end

    // PACKET BUFFER
    // Word 0 is the descriptor and word 2k+1+h is half h of beat k.
    reg  [63:0]  desc_word;
    wire [511:0] beat_flat;
    wire         desc_clock;

    npc_clock_gate u_desc_gate (
        .clk       (clk),
        .enable    (word_in && (word_index == 4'd0)),
        .scan_en   (scan_en),
        .gated_clk (desc_clock)
    );

    always @(posedge desc_clock) begin
        desc_word <= unload_data;
    end

    generate
        for (half = 0; half < 8; half = half + 1) begin : g_half
            reg  [63:0] stored;
            wire        half_clock;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (word_in && (word_index == half + 1)),
                .scan_en   (scan_en),
                .gated_clk (half_clock)
            );

            always @(posedge half_clock) begin
                stored <= unload_data;
            end

            assign beat_flat[64*half +: 64] = stored;
        end
    endgenerate

    // OUTPUT BEATS
    reg  [3:0] beat_filled;
    reg  [1:0] out_pointer;
    wire       beat_sent = out_valid && out_ready;
    wire [3:0] filled_now = {word_in && (word_index == 4'd8),
                             word_in && (word_index == 4'd6),
                             word_in && (word_index == 4'd4),
                             word_in && (word_index == 4'd2)};

    assign out_valid = beat_filled[out_pointer];
    assign out_desc = desc_word;
    assign out_last = out_pointer == 2'd3;

    assign out_data = beat_flat[128*out_pointer +: 128];

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            beat_filled <= 4'd0;
            out_pointer <= 2'd0;
            buffer_busy <= 1'b0;
        end else begin
            beat_filled <= (beat_filled & ~({3'd0, beat_sent} << out_pointer)) | filled_now;
            if (beat_sent)
                out_pointer <= out_pointer + 2'd1;
            if (grant_now)
                buffer_busy <= 1'b1;
            else if (beat_sent && out_last)
                buffer_busy <= 1'b0;
        end
    end

endmodule
