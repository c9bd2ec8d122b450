// Double-buffered packet scratchpad with packet load, unload and the per-half watchdog.
module npc_engine_scratchpad (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        scan_en,

    input  wire        engine_enable,
    input  wire [15:0] watchdog_limit,

    input  wire        load_valid,         // registered load port
    input  wire [63:0] load_data,
    input  wire        load_last,
    input  wire [4:0]  load_sequence,
    output reg         load_credit,        // load_ready port register

    input  wire        unload_grant,       // registered unload_ready
    output reg         unload_valid,       // unload port registers
    output reg  [63:0] unload_data,
    output reg         unload_last,
    output reg  [4:0]  unload_sequence,

    input  wire        access_other,       // program access to the other half
    input  wire        access_read,
    input  wire        access_write,
    input  wire [7:0]  access_address,
    input  wire [63:0] access_data,
    input  wire [7:0]  access_mask,        // bytes replaced by a store
    input  wire        access_locked,      // store between its read and its write
    output wire        access_busy,
    output wire [63:0] read_data,

    input  wire        hand_back,
    input  wire        hand_back_error,
    output wire        work_present,
    output wire        next_loaded,
    output wire [4:0]  work_sequence,
    output wire        watchdog_trap
);

    localparam HALF_EMPTY = 3'd0;
    localparam HALF_LOADING = 3'd1;
    localparam HALF_LOADED = 3'd2;
    localparam HALF_WORK = 3'd3;
    localparam HALF_UNLOADING = 3'd4;

    reg next_half;
    reg work_half;
    reg unload_half;
    reg [2:0] state0;
    reg [2:0] state1;

    wire [2:0] next_state = next_half ? state1 : state0;
    wire [2:0] work_state = work_half ? state1 : state0;
    wire [2:0] unload_state = unload_half ? state1 : state0;

    assign work_present = work_state == HALF_WORK;
    assign next_loaded = next_state == HALF_LOADED;

    // LOAD
    reg [3:0] load_word;

    wire give_credit = engine_enable & (next_state == HALF_EMPTY);
    wire loading = load_valid & (next_state == HALF_LOADING);
    wire load_done = loading & load_last;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            load_credit <= 1'b0;
            load_word <= 4'd0;
        end else begin
            load_credit <= give_credit;
            if (load_done)
                load_word <= 4'd0;
            else if (loading)
                load_word <= load_word + 4'd1;
        end
    end

    // SWITCH AND HAND-BACK
    wire switch = ~work_present & next_loaded & ~access_locked;
    wire release_work = hand_back & work_present;

    // UNLOAD
    reg grant_held;
    reg unloading;
    reg [3:0] unload_word;
    reg read_valid;
    reg read_first;
    reg read_last;
    reg read_half;

    wire unload_start = ~unloading & grant_held & (unload_state == HALF_UNLOADING);
    wire unload_end = unloading & (unload_word == 4'd8);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            grant_held <= 1'b0;
            unloading <= 1'b0;
            unload_word <= 4'd0;
            unload_half <= 1'b0;
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_last <= 1'b0;
            unload_valid <= 1'b0;
            unload_last <= 1'b0;
        end else begin
            if (unload_grant)
                grant_held <= 1'b1;
            else if (unload_start)
                grant_held <= 1'b0;
            if (unload_start)
                unloading <= 1'b1;
            else if (unload_end)
                unloading <= 1'b0;
            if (unload_end)
                unload_word <= 4'd0;
            else if (unloading)
                unload_word <= unload_word + 4'd1;
            if (unload_end)
                unload_half <= ~unload_half;
            read_valid <= unloading;
            read_first <= unloading & (unload_word == 4'd0);
            read_last <= unload_end;
            unload_valid <= read_valid;
            unload_last <= read_last;
        end
    end

    // HALF STATES
    // Load and switch share one next-half pointer, so a packet always lands in the half the engine takes next
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            next_half <= 1'b0;
            work_half <= 1'b1;
        end else if (switch) begin
            next_half <= ~next_half;
            work_half <= next_half;
        end
    end

    reg [4:0] sequence0;
    reg [4:0] sequence1;
    reg error0;
    reg error1;

    assign work_sequence = work_half ? sequence1 : sequence0;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            state0 <= HALF_EMPTY;
            state1 <= HALF_EMPTY;
        end else begin
            if (give_credit & ~next_half)
                state0 <= HALF_LOADING;
            if (load_done & ~next_half)
                state0 <= HALF_LOADED;
            if (switch & ~next_half)
                state0 <= HALF_WORK;
            if (release_work & ~work_half)
                state0 <= HALF_UNLOADING;
            if (unload_end & ~unload_half)
                state0 <= HALF_EMPTY;
            if (give_credit & next_half)
                state1 <= HALF_LOADING;
            if (load_done & next_half)
                state1 <= HALF_LOADED;
            if (switch & next_half)
                state1 <= HALF_WORK;
            if (release_work & work_half)
                state1 <= HALF_UNLOADING;
            if (unload_end & unload_half)
                state1 <= HALF_EMPTY;
        end
    end

    // The sequence and error of a half are read only while it holds a packet, so they need no reset
    wire first_word = loading & (load_word == 4'd0);
    wire sequence0_gated_clk;
    wire sequence1_gated_clk;

    npc_clock_gate u_sequence0_gate (
        .clk       (clk),
        .enable    (first_word & ~next_half),
        .scan_en   (scan_en),
        .gated_clk (sequence0_gated_clk)
    );

    npc_clock_gate u_sequence1_gate (
        .clk       (clk),
        .enable    (first_word & next_half),
        .scan_en   (scan_en),
        .gated_clk (sequence1_gated_clk)
    );

    always @(posedge sequence0_gated_clk) begin
        sequence0 <= load_sequence;
    end

    always @(posedge sequence1_gated_clk) begin
        sequence1 <= load_sequence;
    end

    always @(posedge clk) begin
        if (release_work & ~work_half)
            error0 <= hand_back_error;
        if (release_work & work_half)
            error1 <= hand_back_error;
    end

    // WATCHDOG
    // The count starts when a half becomes the work half, so a packet that
    // waited behind a stuck one still gets the whole limit.
    reg [15:0] work_count;
    reg watchdog_expired;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            work_count <= 16'd0;
            watchdog_expired <= 1'b0;
        end else begin
            if (switch)
                work_count <= 16'd0;
            else if (work_present & (work_count != 16'hffff))
                work_count <= work_count + 16'd1;
            watchdog_expired <= work_present & (watchdog_limit != 16'd0) & (work_count >= watchdog_limit);
        end
    end

    // A hand-back in the cycle the expiry registers clears work_present, which cancels the stale expiry
    assign watchdog_trap = watchdog_expired & work_present;

    // SRAM PORTS
    wire access_half = access_other ? ~work_half : work_half;
    wire access_enable = access_read | access_write;
    wire [63:0] access_merged;

    assign access_busy = (loading & (access_half == next_half)) | (unloading & (access_half == unload_half));

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : gen_merge
            assign access_merged[8 * byte_index +: 8] = access_mask[byte_index] ? access_data[8 * byte_index +: 8] : read_data[8 * byte_index +: 8];
        end
    endgenerate

    wire load0 = loading & ~next_half;
    wire load1 = loading & next_half;
    wire unload0 = unloading & ~unload_half;
    wire unload1 = unloading & unload_half;
    wire access0 = access_enable & ~access_half;
    wire access1 = access_enable & access_half;

    wire [7:0] address0 = load0 ? {4'd0, load_word} : (unload0 ? {4'd0, unload_word} : access_address);
    wire [7:0] address1 = load1 ? {4'd0, load_word} : (unload1 ? {4'd0, unload_word} : access_address);
    wire [63:0] write_data0 = load0 ? load_data : access_merged;
    wire [63:0] write_data1 = load1 ? load_data : access_merged;
    wire [63:0] half0_word;
    wire [63:0] half1_word;

    // Each half is clocked only in the cycles that load, unload or access it; chip enable and gate enable are
    // one signal.
    wire enable0 = load0 | unload0 | access0;
    wire enable1 = load1 | unload1 | access1;
    wire half0_clk;
    wire half1_clk;

    npc_sram_clock_gate u_half0_clock_gate (
        .clk       (clk),
        .enable    (enable0),
        .scan_en   (scan_en),
        .gated_clk (half0_clk)
    );

    npc_sram_256x64 u_half0 (
        .clk        (half0_clk),
        .enable     (enable0),
        .write      (load0 | (access_write & ~access_half)),
        .address    (address0),
        .write_data (write_data0),
        .read_data  (half0_word)
    );

    npc_sram_clock_gate u_half1_clock_gate (
        .clk       (clk),
        .enable    (enable1),
        .scan_en   (scan_en),
        .gated_clk (half1_clk)
    );

    npc_sram_256x64 u_half1 (
        .clk        (half1_clk),
        .enable     (enable1),
        .write      (load1 | (access_write & access_half)),
        .address    (address1),
        .write_data (write_data1),
        .read_data  (half1_word)
    );

    // READ RETURN
    reg access_read_half;

    always @(posedge clk) begin
        if (access_read)
            access_read_half <= access_half;
        if (unloading)
            read_half <= unload_half;
    end

    assign read_data = access_read_half ? half1_word : half0_word;

    wire [63:0] unload_word_data = read_half ? half1_word : half0_word;
    wire unload_error = read_half ? error1 : error0;

    wire unload_data_gated_clk;

    npc_clock_gate u_unload_data_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (unload_data_gated_clk)
    );

    always @(posedge unload_data_gated_clk) begin
        unload_data[62:0] <= unload_word_data[62:0];
        unload_data[63] <= unload_word_data[63] | (read_first & unload_error);
    end

    wire sequence_gated_clk;

    npc_clock_gate u_sequence_gate (
        .clk       (clk),
        .enable    (unload_start),
        .scan_en   (scan_en),
        .gated_clk (sequence_gated_clk)
    );

    always @(posedge sequence_gated_clk) begin
        unload_sequence <= unload_half ? sequence1 : sequence0;
    end

endmodule
