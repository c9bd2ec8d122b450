// Lookup accelerator shared by the engines: hash exact match, trie longest-prefix match and direct reads.
module npc_lookup (
    input  wire          clk,
    input  wire          rst_sync_n,
    input  wire          scan_en,
    input  wire          window_done,

    // TABLES
    input  wire [31:5]   hash_base,
    input  wire [23:0]   hash_mask,
    input  wire [31:4]   trie4_base,
    input  wire [31:4]   trie6_base,

    // ENGINE REQUESTS
    input  wire [7:0]    engine_req_valid,
    input  wire [1023:0] engine_req_key,
    input  wire [15:0]   engine_req_op,
    input  wire [31:0]   engine_req_slot,
    output reg  [7:0]    engine_req_credit,

    // RETURN BUS
    output reg  [7:0]    return_valid,
    output reg  [3:0]    return_slot,
    output reg  [127:0]  return_data,

    // LOOKUP MEMORY
    output wire          mem_req_valid,
    input  wire          mem_req_ready,
    output wire [31:0]   mem_req_addr,
    output wire [4:0]    mem_req_tag,
    input  wire          mem_rsp_valid,
    input  wire [4:0]    mem_rsp_tag,
    input  wire [127:0]  mem_rsp_data,

    // EVENTS
    output reg           lookup_done,
    output reg           response_dropped
);

    localparam [1:0] OP_HASH = 2'd0;
    localparam [1:0] OP_IPV4 = 2'd1;
    localparam [1:0] OP_IPV6 = 2'd2;
    localparam [1:0] OP_DIRECT = 2'd3;

    // Context entry fields
    localparam ENTRY_BITS = 169;
    localparam OP_LSB = 128;
    localparam ENGINE_LSB = 130;
    localparam SLOT_LSB = 133;
    localparam ADDRESS_LSB = 137;
    localparam LEVEL_LSB = 166;

    genvar engine;
    genvar number;

    // REQUEST BUFFERS
    reg  [7:0]    buffer_valid;
    wire [1071:0] buffer_flat;

    generate
        for (engine = 0; engine < 8; engine = engine + 1) begin : g_buffer
            reg  [133:0] stored;    // op, slot, key
            wire         buffer_clock;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (engine_req_valid[engine]),
                .scan_en   (scan_en),
                .gated_clk (buffer_clock)
            );

            always @(posedge buffer_clock) begin
                stored <= {engine_req_op[2*engine +: 2], engine_req_slot[4*engine +: 4], engine_req_key[128*engine +: 128]};
            end

            assign buffer_flat[134*engine +: 134] = stored;
        end
    endgenerate

    // ARBITRATION
    reg  [15:0] busy;
    reg  [3:0]  free_number;
    reg         response_valid;
    wire        alloc_stall;
    wire        alloc_advance = !alloc_stall;
    wire [7:0]  engine_grant;
    wire        grant_taken = (|buffer_valid) && window_done && !(&busy) && alloc_advance;
    wire [7:0]  buffer_taken = engine_grant & {8{grant_taken}};
    wire        walk_done;
    reg  [3:0]  response_number;   // context of the response in work

    always @(*) begin : free_search
        integer index;

        free_number = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (!busy[index])
                free_number = index[3:0];
        end
    end

    npc_round_robin #(
        .WIDTH (8)
    ) u_engine_arbiter (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .request    (buffer_valid),
        .advance    (grant_taken),
        .grant      (engine_grant)
    );

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            buffer_valid <= 8'd0;
            engine_req_credit <= 8'd0;
            busy <= 16'd0;
        end else begin
            buffer_valid <= (buffer_valid & ~buffer_taken) | engine_req_valid;
            engine_req_credit <= buffer_taken;
            busy <= (busy | (grant_taken ? (16'd1 << free_number) : 16'd0)) & ~(walk_done ? (16'd1 << response_number) : 16'd0);
        end
    end

    // REQUEST SELECTION
    reg  [133:0] selected;
    reg  [2:0]   selected_engine;
    reg          request_valid;
    reg  [127:0] request_key;
    reg  [1:0]   request_op;
    reg  [3:0]   request_slot;
    reg  [2:0]   request_engine;
    reg  [3:0]   request_number;
    wire         request_clock;

    always @(*) begin : request_mux
        integer index;

        selected = 134'd0;
        selected_engine = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            selected = selected | (buffer_flat[134*index +: 134] & {134{engine_grant[index]}});
            selected_engine = selected_engine | (index[2:0] & {3{engine_grant[index]}});
        end
    end

    npc_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (grant_taken),
        .scan_en   (scan_en),
        .gated_clk (request_clock)
    );

    always @(posedge request_clock) begin
        request_key <= selected[127:0];
        request_slot <= selected[131:128];
        request_op <= selected[133:132];
        request_engine <= selected_engine;
        request_number <= free_number;
    end

    // HASH
    // The CRC is linear in the key, so each remainder bit is the parity of a
    // fixed set of key bits. The sets are found at elaboration by running
    // the reflected CRC-32 on every single key bit, which gives a balanced
    // tree of XORs instead of a chain 128 steps deep.
    function [127:0] crc_mask;
        input [4:0] position;
        integer key_bit;
        integer step;
        reg [31:0] state;
        begin
            for (key_bit = 0; key_bit < 128; key_bit = key_bit + 1) begin
                state = 32'd0;
                for (step = 0; step < 128; step = step + 1) begin
                    state = {1'b0, state[31:1]} ^ ({32{state[0] ^ (step == key_bit)}} & 32'hEDB88320);
                end
                crc_mask[key_bit] = state[position];
            end
        end
    endfunction

    // Remainder of an all-zero key from the initial value, with the final inversion
    function [31:0] crc_offset;
        input [31:0] initial_value;
        integer step;
        reg [31:0] state;
        begin
            state = initial_value;
            for (step = 0; step < 128; step = step + 1) begin
                state = {1'b0, state[31:1]} ^ ({32{state[0]}} & 32'hEDB88320);
            end
            crc_offset = ~state;
        end
    endfunction

    localparam [31:0] CRC_OFFSET = crc_offset(32'hFFFFFFFF);

    wire [23:0] crc_index;

    generate
        for (number = 0; number < 24; number = number + 1) begin : g_crc
            localparam [127:0] MASK = crc_mask(number);

            assign crc_index[number] = (^(request_key & MASK)) ^ CRC_OFFSET[number];
        end
    endgenerate

    // The trie key sits in payload bits 63:0 with the next stride on top,
    // so IPv4 addresses are moved up by 32 bits.
    wire [127:0] request_payload = (request_op == OP_IPV4) ? {64'd0, request_key[31:0], 32'd0} :
                                   (request_op == OP_IPV6) ? {64'd0, request_key[63:0]} :
                                   request_key;

    // FIRST ADDRESS
    wire [23:0] hash_index = crc_index & hash_mask;
    wire [28:0] request_base = (request_op == OP_HASH) ? {hash_base, 2'b00} :
                               (request_op == OP_IPV4) ? {trie4_base, 1'b0} :
                               (request_op == OP_IPV6) ? {trie6_base, 1'b0} :
                               request_key[31:3];
    wire [28:0] request_offset = (request_op == OP_HASH) ? {3'd0, hash_index, 2'b00} :
                                 (request_op == OP_DIRECT) ? 29'd0 :
                                 {13'd0, request_payload[63:48]};

    reg          start_valid;
    reg  [127:0] start_payload;
    reg  [1:0]   start_op;
    reg  [3:0]   start_slot;
    reg  [2:0]   start_engine;
    reg  [3:0]   start_number;
    reg  [28:0]  start_base;      // first address bits 31:3 is base plus offset
    reg  [28:0]  start_offset;
    wire         start_clock;

    npc_clock_gate u_start_gate (
        .clk       (clk),
        .enable    (alloc_advance && request_valid),
        .scan_en   (scan_en),
        .gated_clk (start_clock)
    );

    always @(posedge start_clock) begin
        start_payload <= request_payload;
        start_op <= request_op;
        start_slot <= request_slot;
        start_engine <= request_engine;
        start_number <= request_number;
        start_base <= request_base;
        start_offset <= request_offset;
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            request_valid <= 1'b0;
            start_valid <= 1'b0;
        end else if (alloc_advance) begin
            request_valid <= grant_taken;
            start_valid <= request_valid;
        end
    end

    wire [28:0] start_address = start_base + start_offset;

    // CONTEXT WRITE
    // One write per cycle. A walk step cannot wait, so a new context waits in
    // the start stage while a response is in work. The test uses only the
    // registered response valid to keep the context read off this path.
    wire                  walk_write;
    wire [ENTRY_BITS-1:0] walk_next_entry;
    wire                  start_write = start_valid && !response_valid;
    wire                  write_valid = walk_write || start_write;
    wire [3:0]            write_number = walk_write ? response_number : start_number;
    wire [ENTRY_BITS-1:0] write_entry = walk_write ? walk_next_entry :
                                        {3'd0, start_address, start_slot, start_engine, start_op, start_payload};

    assign alloc_stall = start_valid && response_valid;

    wire [ENTRY_BITS*16-1:0] context_flat;


    generate
        for (number = 0; number < 16; number = number + 1) begin : g_context
            reg  [ENTRY_BITS-1:0] stored;
            wire                  context_clock;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_valid && (write_number == number)),
                .scan_en   (scan_en),
                .gated_clk (context_clock)
            );

            always @(posedge context_clock) begin
                stored <= write_entry;
            end

            assign context_flat[ENTRY_BITS*number +: ENTRY_BITS] = stored;
        end
    endgenerate

    // ISSUE
    // A new context goes straight to the request slice when the slice is
    // free. Walk steps and new contexts that find it busy wait as pending
    // until the round-robin picks them.
    reg  [15:0] pending;
    reg  [31:0] in_flight;        // one bit per tag, set when the memory takes it
    reg         second_valid;
    reg  [3:0]  second_number;
    reg  [26:0] second_address;   // entry address bits 31:5
    reg  [27:0] picked_line;      // address bits 31:4
    reg  [1:0]  picked_op;
    reg  [3:0]  picked_number;
    wire [15:0] picked_onehot;
    wire        issue_ready;
    wire        issue_direct = issue_ready && !second_valid && start_write;
    wire        issue_pick = issue_ready && !second_valid && !start_write && (|pending);
    wire        issue_push = issue_ready && (second_valid || start_write || (|pending));
    wire [27:0] issue_line = start_write ? start_address[28:1] : picked_line;
    wire [1:0]  issue_op = start_write ? start_op : picked_op;
    wire [27:0] issue_address = second_valid ? {second_address, 1'b1} : issue_line;
    wire [3:0]  issue_number = second_valid ? second_number :
                               start_write ? start_number :
                               picked_number;

    npc_round_robin #(
        .WIDTH (16)
    ) u_issue_arbiter (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .request    (pending),
        .advance    (issue_pick),
        .grant      (picked_onehot)
    );

    always @(*) begin : pick_mux
        integer index;

        picked_line = 28'd0;
        picked_op = 2'd0;
        picked_number = 4'd0;
        for (index = 0; index < 16; index = index + 1) begin
            picked_line = picked_line | (context_flat[ENTRY_BITS*index+ADDRESS_LSB+1 +: 28] & {28{picked_onehot[index]}});
            picked_op = picked_op | (context_flat[ENTRY_BITS*index+OP_LSB +: 2] & {2{picked_onehot[index]}});
            picked_number = picked_number | (index[3:0] & {4{picked_onehot[index]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            pending <= 16'd0;
            second_valid <= 1'b0;
        end else begin
            pending <= (pending & ~(picked_onehot & {16{issue_pick}})) | ((write_valid && !issue_direct) ? (16'd1 << write_number) : 16'd0);
            if (issue_direct || issue_pick)
                second_valid <= issue_op == OP_HASH;
            else if (issue_ready)
                second_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue_direct || issue_pick) begin
            second_number <= issue_number;
            second_address <= issue_line[27:1];
        end
    end

    // Tag bit 4 marks the result word of a hash entry, so the two words of
    // an entry can return in either order.
    npc_skid_buffer #(
        .WIDTH (33)
    ) u_request_slice (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .scan_en    (scan_en),
        .in_valid   (issue_push),
        .in_ready   (issue_ready),
        .in_data    ({second_valid, issue_number, issue_address}),
        .out_valid  (mem_req_valid),
        .out_ready  (mem_req_ready),
        .out_data   ({mem_req_tag, mem_req_addr[31:4]})
    );

    assign mem_req_addr[3:0] = 4'd0;

    // RESPONSE INPUT
    reg  [127:0] response_data;
    reg  [15:0]  response_onehot;
    reg  [140:0] response_entry;    // level, lane, slot, engine, op, payload
    reg          response_word;     // result word of a hash entry
    reg  [15:0]  parity;            // next response is the second word of an entry
    reg  [15:0]  match;             // key word arrived first and equals the key
    reg          response_in_flight;  // the response's own tag is in flight

    always @(posedge clk) begin
        if (!rst_sync_n)
            response_valid <= 1'b0;
        else
            response_valid <= mem_rsp_valid;
    end

    always @(posedge clk) begin
        response_word <= mem_rsp_tag[4];
        response_number <= mem_rsp_tag[3:0];
        response_onehot <= 16'd1 << mem_rsp_tag[3:0];
        response_data <= mem_rsp_data;
    end

    // Tag bit 4 picks the half of the in-flight bits, and the context the bit within it
    wire [15:0]  in_flight_half = response_word ? in_flight[31:16] : in_flight[15:0];

    always @(*) begin
        response_in_flight = |(in_flight_half & response_onehot);
    end

    always @(*) begin : entry_mux
        integer index;

        response_entry = 141'd0;
        for (index = 0; index < 16; index = index + 1) begin
            response_entry = response_entry | ({context_flat[ENTRY_BITS*index+LEVEL_LSB +: 3], context_flat[ENTRY_BITS*index +: 138]}
                                               & {141{response_onehot[index]}});
        end
    end

    // EARLY RESULT WORDS
    // A result word that returns ahead of its key word waits here. Only the
    // fields that the chain step reads are kept: hit, chain valid, chain
    // pointer and result.
    wire [92:0]  early_flat [0:15];
    wire         store_early;
    reg  [92:0]  early_result;

    generate
        for (number = 0; number < 16; number = number + 1) begin : g_early
            reg  [92:0] stored;
            wire        early_clock;

            npc_clock_gate u_gate (
                .clk       (clk),
                .enable    (store_early && (response_number == number)),
                .scan_en   (scan_en),
                .gated_clk (early_clock)
            );

            always @(posedge early_clock) begin
                stored <= {response_data[127], response_data[96:69], response_data[63:0]};
            end

            assign early_flat[number] = stored;
        end
    endgenerate

    always @(*) begin : early_mux
        integer index;

        early_result = 93'd0;
        for (index = 0; index < 16; index = index + 1) begin
            early_result = early_result | (early_flat[index] & {93{response_onehot[index]}});
        end
    end

    // WALK STEP
    // The response is worked on in the cycle after the port register, and the
    // match flag of a first word is written in time for a second word that
    // follows it at once.
    // A response is worked only when its own tag is in flight: one whose tag
    // has nothing in flight is dropped, even when the other word of its
    // context is in flight.
    wire         walk_valid = response_valid && window_done && response_in_flight;
    wire [127:0] walk_data = response_data;
    wire [127:0] walk_payload = response_entry[127:0];
    wire [1:0]   walk_op = response_entry[OP_LSB +: 2];
    wire [2:0]   walk_engine = response_entry[ENGINE_LSB +: 3];
    wire [3:0]   walk_slot = response_entry[SLOT_LSB +: 4];
    wire         walk_lane = response_entry[ADDRESS_LSB];
    wire [2:0]   walk_level = response_entry[140:138];
    wire         walk_second = parity[response_number];
    wire         is_hash = walk_op == OP_HASH;
    wire         is_trie = walk_op[1] ^ walk_op[0];
    wire         is_direct = walk_op == OP_DIRECT;
    wire         match_now = walk_data == walk_payload;
    wire         walk_match = response_word ? match[response_number] : match_now;

    assign store_early = walk_valid && is_hash && !walk_second && response_word;

    // Result word fields, from this response or from the early store
    wire         result_hit = response_word ? walk_data[127] : early_result[92];
    wire         result_chained = response_word ? walk_data[96] : early_result[91];
    wire [26:0]  result_chain = response_word ? walk_data[95:69] : early_result[90:64];
    wire [63:0]  result_value = response_word ? walk_data[63:0] : early_result[63:0];

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            in_flight <= 32'd0;
            parity <= 16'd0;
            match <= 16'd0;
            response_dropped <= 1'b0;
        end else begin
            in_flight <= (in_flight & ~(walk_valid ? (32'd1 << {response_word, response_number}) : 32'd0))
                         | ((mem_req_valid && mem_req_ready) ? (32'd1 << mem_req_tag) : 32'd0);
            parity <= parity ^ ((walk_valid && is_hash) ? (16'd1 << response_number) : 16'd0);
            if (walk_valid && is_hash && !walk_second && !response_word)
                match[response_number] <= match_now;
            response_dropped <= response_valid && !walk_valid;
        end
    end

    // Hash chain step
    wire hash_hit = walk_match && result_hit;
    wire hash_follow = !hash_hit && result_chained && (walk_level != 3'd7);

    // Trie step
    wire [31:0] entry_result = walk_lane ? walk_data[95:64] : walk_data[31:0];
    wire [27:0] entry_child = walk_lane ? walk_data[123:96] : walk_data[59:32];
    wire        entry_result_valid = walk_lane ? walk_data[126] : walk_data[62];
    wire        entry_child_valid = walk_lane ? walk_data[127] : walk_data[63];
    wire        trie_last_level = (walk_op == OP_IPV4) ? (walk_level == 3'd2) : (walk_level == 3'd6);
    wire        trie_found = entry_result_valid || walk_payload[96];
    wire [31:0] trie_result = entry_result_valid ? entry_result : walk_payload[95:64];
    wire        trie_follow = entry_child_valid && !trie_last_level;
    wire [28:0] trie_address = {entry_child, 1'b0} + {21'd0, walk_payload[47:40]};

    assign walk_write = walk_valid && ((is_hash && walk_second && hash_follow) || (is_trie && trie_follow));
    assign walk_done = walk_valid && ((is_hash && walk_second && !hash_follow) || (is_trie && !trie_follow) || is_direct);

    wire [127:0] next_payload = is_hash ? walk_payload :
                                {walk_payload[127:97], trie_found, trie_result, walk_payload[55:0], 8'd0};
    wire [28:0]  next_address = is_hash ? {result_chain, 2'b00} : trie_address;

    assign walk_next_entry = {walk_level + 3'd1, next_address, walk_slot, walk_engine, walk_op, next_payload};

    // RESULT RETURN
    wire [127:0] result_data = is_direct ? walk_data :
                               is_hash ? {63'd0, hash_hit, result_value & {64{hash_hit}}} :
                               {63'd0, trie_found, 32'd0, trie_result};
    wire         return_clock;

    npc_clock_gate u_return_gate (
        .clk       (clk),
        .enable    (walk_done),
        .scan_en   (scan_en),
        .gated_clk (return_clock)
    );

    always @(posedge return_clock) begin
        return_slot <= walk_slot;
        return_data <= result_data;
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            return_valid <= 8'd0;
            lookup_done <= 1'b0;
        end else begin
            return_valid <= walk_done ? (8'd1 << walk_engine) : 8'd0;
            lookup_done <= walk_done;
        end
    end

endmodule
