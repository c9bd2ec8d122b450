// Instruction fetch with the direct-mapped instruction cache and its refill.
module npc_engine_fetch (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    input  wire         hold,              // decode and fetch hold their instruction
    input  wire         redirect,
    input  wire         redirect_early,    // trap part of redirect, from registers
    input  wire [31:2]  redirect_pc,

    output wire [31:0]  instruction,
    output reg  [31:2]  pc,
    output reg          valid,             // decode holds a fetched word, hit or not
    output wire         hit,

    input  wire         refill_credit,     // registered refill_req_ready
    input  wire         refill_beat_valid,
    input  wire [127:0] refill_beat_data,
    output reg          refill_request,    // refill_req_valid port register
    output reg  [31:6]  refill_line        // refill_req_addr port register
);

    localparam STATE_CLEAR = 2'd0;
    localparam STATE_RUN = 2'd1;
    localparam STATE_REFILL = 2'd2;

    reg [1:0] state;
    reg [5:0] clear_index;
    reg [31:2] fetch_pc;
    reg from_sram;                         // decode word comes from the SRAM outputs
    reg [31:0] held_instruction;
    reg held_hit;
    reg credit;
    reg request_waiting;
    reg [1:0] beat;

    wire running = state == STATE_RUN;
    wire clearing = state == STATE_CLEAR;
    wire refilling = state == STATE_REFILL;

    // CACHE LOOKUP
    wire [127:0] data_word;
    wire [20:0] tag_word;
    wire [31:0] sram_instruction = data_word[32 * pc[3:2] +: 32];
    wire sram_hit = tag_word[20] & (tag_word[19:0] == pc[31:12]);

    assign instruction = from_sram ? sram_instruction : held_instruction;
    assign hit = from_sram ? sram_hit : held_hit;

    // An older redirect kills the word in decode, so only a surviving word starts a refill
    wire word_missing = valid & ~hit;
    wire miss = word_missing & ~redirect;

    // REFILL
    wire beat_write = refilling & ~request_waiting & refill_beat_valid;
    wire last_beat = beat_write & (beat == 2'd3);
    wire send_request = credit & (miss | (refilling & request_waiting));

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            state <= STATE_CLEAR;
            clear_index <= 6'd0;
            credit <= 1'b1;
            request_waiting <= 1'b0;
            refill_request <= 1'b0;
            beat <= 2'd0;
        end else begin
            refill_request <= send_request;
            if (send_request)
                credit <= 1'b0;
            else if (refill_credit)
                credit <= 1'b1;
            if (clearing) begin
                clear_index <= clear_index + 6'd1;
                if (clear_index == 6'd63)
                    state <= STATE_RUN;
            end
            if (miss) begin
                state <= STATE_REFILL;
                request_waiting <= ~credit;
                beat <= 2'd0;
            end
            if (refilling & request_waiting & credit)
                request_waiting <= 1'b0;
            if (beat_write)
                beat <= beat + 2'd1;
            if (last_beat)
                state <= STATE_RUN;
        end
    end

    // The line is read only after a refill starts, so a word that a redirect kills may still load it.
    // That keeps the late branch decision off this gate enable.
    wire line_gated_clk;

    npc_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (word_missing),
        .scan_en   (scan_en),
        .gated_clk (line_gated_clk)
    );

    always @(posedge line_gated_clk) begin
        refill_line <= pc[31:6];
    end

    // FETCH ADDRESS
    // During a refill the fetch address holds the restart address. A held decode stage means a load or a frozen
    // stage in execute, neither of which can branch, so the late branch decision is kept off the gate enable.
    wire advance = running & ~hold;
    wire fetch_pc_enable = redirect_early | refilling | word_missing | advance | ~rst_sync_n;
    wire fetch_pc_gated_clk;

    npc_clock_gate u_fetch_pc_gate (
        .clk       (clk),
        .enable    (fetch_pc_enable),
        .scan_en   (scan_en),
        .gated_clk (fetch_pc_gated_clk)
    );

    always @(posedge fetch_pc_gated_clk) begin
        if (!rst_sync_n)
            fetch_pc <= 30'd0;
        else if (redirect)
            fetch_pc <= redirect_pc;
        else if (word_missing)
            fetch_pc <= pc;
        else if (running)
            fetch_pc <= fetch_pc + 30'd1;
    end

    // DECODE WORD
    wire pc_gated_clk;

    npc_clock_gate u_pc_gate (
        .clk       (clk),
        .enable    (~hold),
        .scan_en   (scan_en),
        .gated_clk (pc_gated_clk)
    );

    always @(posedge pc_gated_clk) begin
        pc <= fetch_pc;
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid <= 1'b0;
            from_sram <= 1'b0;
        end else begin
            from_sram <= ~hold;
            if (redirect | word_missing)
                valid <= 1'b0;
            else if (!hold)
                valid <= running;
        end
    end

    // The SRAM outputs go unknown once the read stops, so a held word is captured on its first held cycle
    wire held_gated_clk;

    npc_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (hold & from_sram),
        .scan_en   (scan_en),
        .gated_clk (held_gated_clk)
    );

    always @(posedge held_gated_clk) begin
        held_instruction <= sram_instruction;
        held_hit <= sram_hit;
    end

    // SRAMS
    // Each SRAM is clocked only in the cycles that read or write it: the fetch's own read cycles, which are the
    // cycles that load the decode word, and the refill's writes. In a held cycle the word captured on the first
    // held cycle serves, and the first cycle after the hold reads the fetch address again, after a redirect
    // during the hold too. Chip enable and gate enable are one signal.
    wire data_enable = advance | beat_write;
    wire data_clk;
    wire [7:0] data_address = beat_write ? {refill_line[11:6], beat} : fetch_pc[11:4];

    npc_sram_clock_gate u_data_clock_gate (
        .clk       (clk),
        .enable    (data_enable),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    npc_sram_256x128 u_data (
        .clk        (data_clk),
        .enable     (data_enable),
        .write      (beat_write),
        .address    (data_address),
        .write_data (refill_beat_data),
        .read_data  (data_word)
    );

    wire tag_write = clearing | last_beat;
    wire tag_enable = advance | tag_write;
    wire tag_clk;
    wire [5:0] tag_address = clearing ? clear_index : (last_beat ? refill_line[11:6] : fetch_pc[11:6]);
    wire [20:0] tag_write_data = {~clearing, refill_line[31:12]};

    npc_sram_clock_gate u_tag_clock_gate (
        .clk       (clk),
        .enable    (tag_enable),
        .scan_en   (scan_en),
        .gated_clk (tag_clk)
    );

    npc_sram_64x21 u_tag (
        .clk        (tag_clk),
        .enable     (tag_enable),
        .write      (tag_write),
        .address    (tag_address),
        .write_data (tag_write_data),
        .read_data  (tag_word)
    );

endmodule
