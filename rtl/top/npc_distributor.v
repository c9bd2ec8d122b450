// Ingress distributor: gathers four-beat headers and loads each into an engine with a free half.
module npc_distributor (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // BEATS FROM THE INPUT SLICE
    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [127:0] beat_data,
    input  wire [63:0]  beat_desc,
    input  wire         beat_last,

    // ENGINE LOAD
    input  wire [7:0]   load_credit,
    output reg  [7:0]   load_valid,
    output reg  [63:0]  load_data,
    output reg          load_last,
    output reg  [4:0]   load_seq,

    // ORDER QUEUE
    output reg          order_push,
    output reg  [2:0]   order_engine,
    output reg  [4:0]   order_seq,
    input  wire         order_pop,

    // EVENTS
    output reg          packet_loaded,
    output reg          header_dropped
);

    reg  [7:0]   credit;          // one load credit per engine at most
    reg  [4:0]   order_count;     // order queue entries in use
    reg  [1:0]   beat_count;
    reg          discarding;      // rest of a malformed header
    reg          header_full;
    reg          loading;
    reg  [3:0]   word_index;
    reg  [7:0]   load_engine;
    reg  [4:0]   next_seq;
    reg  [4:0]   header_seq;

    reg  [63:0]  desc_word;
    reg  [127:0] beat_word0;
    reg  [127:0] beat_word1;
    reg  [127:0] beat_word2;
    reg  [127:0] beat_word3;

    wire [7:0]   engine_grant;
    wire         credit_any = |credit;
    wire         order_full = order_count[4];
    wire         accept = beat_valid && beat_ready;
    wire         keep_beat = accept && !discarding;
    wire         well_formed = keep_beat && beat_last && (beat_count == 2'd3);
    wire         early_last = keep_beat && beat_last && (beat_count != 2'd3);
    wire         missing_last = keep_beat && !beat_last && (beat_count == 2'd3);
    wire         start_load = header_full && !loading && credit_any;
    wire         final_word = word_index == 4'd8;

    assign beat_ready = !header_full && (discarding || (credit_any && !order_full));

    // HEADER FRAMING
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            beat_count <= 2'd0;
            discarding <= 1'b0;
            packet_loaded <= 1'b0;
            header_dropped <= 1'b0;
        end else begin
            packet_loaded <= start_load;
            header_dropped <= early_last || missing_last;
            if (accept && discarding && beat_last)
                discarding <= 1'b0;
            else if (missing_last)
                discarding <= 1'b1;
            if (early_last || well_formed || missing_last)
                beat_count <= 2'd0;
            else if (keep_beat)
                beat_count <= beat_count + 2'd1;
        end
    end

    // HEADER BUFFER
    wire beat0_clock;
    wire beat1_clock;
    wire beat2_clock;
    wire beat3_clock;

    npc_clock_gate u_beat0_gate (
        .clk       (clk),
        .enable    (keep_beat && (beat_count == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (beat0_clock)
    );

    npc_clock_gate u_beat1_gate (
        .clk       (clk),
        .enable    (keep_beat && (beat_count == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (beat1_clock)
    );

    npc_clock_gate u_beat2_gate (
        .clk       (clk),
        .enable    (keep_beat && (beat_count == 2'd2)),
        .scan_en   (scan_en),
        .gated_clk (beat2_clock)
    );

    npc_clock_gate u_beat3_gate (
        .clk       (clk),
        .enable    (keep_beat && (beat_count == 2'd3)),
        .scan_en   (scan_en),
        .gated_clk (beat3_clock)
    );

    always @(posedge beat0_clock) begin
        desc_word <= beat_desc;
        beat_word0 <= beat_data;
    end

    always @(posedge beat1_clock) begin
        beat_word1 <= beat_data;
    end

    always @(posedge beat2_clock) begin
        beat_word2 <= beat_data;
    end

    always @(posedge beat3_clock) begin
        beat_word3 <= beat_data;
    end

    // ENGINE CHOICE
    npc_round_robin #(
        .WIDTH (8)
    ) u_engine_arbiter (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .request    (credit),
        .advance    (start_load),
        .grant      (engine_grant)
    );

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            credit <= 8'd0;
            order_count <= 5'd0;
            order_push <= 1'b0;
            next_seq <= 5'd0;
        end else begin
            credit <= (credit & ~(engine_grant & {8{start_load}})) | load_credit;
            order_count <= order_count + {4'd0, start_load} - {4'd0, order_pop};
            order_push <= start_load;
            if (start_load)
                next_seq <= next_seq + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (start_load) begin
            order_engine <= {engine_grant[7] | engine_grant[6] | engine_grant[5] | engine_grant[4],
                             engine_grant[7] | engine_grant[6] | engine_grant[3] | engine_grant[2],
                             engine_grant[7] | engine_grant[5] | engine_grant[3] | engine_grant[1]};
            order_seq <= next_seq;
            header_seq <= next_seq;
            load_engine <= engine_grant;
        end
    end

    // LOAD SEQUENCE
    reg  [63:0] next_word;

    always @(*) begin
        case (word_index)
            4'd0: next_word = desc_word;
            4'd1: next_word = beat_word0[63:0];
            4'd2: next_word = beat_word0[127:64];
            4'd3: next_word = beat_word1[63:0];
            4'd4: next_word = beat_word1[127:64];
            4'd5: next_word = beat_word2[63:0];
            4'd6: next_word = beat_word2[127:64];
            4'd7: next_word = beat_word3[63:0];
            default: next_word = beat_word3[127:64];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            header_full <= 1'b0;
            loading <= 1'b0;
            word_index <= 4'd0;
            load_valid <= 8'd0;
        end else begin
            if (well_formed)
                header_full <= 1'b1;
            else if (loading && final_word)
                header_full <= 1'b0;
            if (start_load)
                loading <= 1'b1;
            else if (final_word)
                loading <= 1'b0;
            if (loading)
                word_index <= final_word ? 4'd0 : word_index + 4'd1;
            load_valid <= loading ? load_engine : 8'd0;
        end
    end

    always @(posedge clk) begin
        load_data <= next_word;
        load_last <= final_word;
        load_seq <= header_seq;
    end

endmodule
