// APB register block with its registers in the core clock domain.
module npc_apb (
    // APB SIDE
    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,

    // CORE SIDE
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // EVENTS
    input  wire         packet_in,
    input  wire         packet_out,
    input  wire         header_dropped,
    input  wire         lookup_done,
    input  wire         lookup_dropped,
    input  wire         refill_dropped,
    input  wire         sequence_error,
    input  wire [7:0]   engine_error,

    // CONFIGURATION
    output reg  [7:0]   engine_enable,
    output reg  [15:0]  watchdog_limit,
    output reg  [31:5]  hash_base,
    output reg  [23:0]  hash_mask,
    output reg  [31:4]  trie4_base,
    output reg  [31:4]  trie6_base
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WAIT_ACK = 2'd1;
    localparam [1:0] STATE_WAIT_RELEASE = 2'd2;

    // APB CLOCK DOMAIN
    wire        apb_rst_sync_n;
    wire        ack_seen;
    wire        core_up_seen;
    wire        core_epoch_seen;
    reg         core_ack;
    reg         core_up;
    reg         core_epoch;
    reg         core_error;
    reg  [31:0] core_rdata;
    reg         down_copy;

    reg  [1:0]  apb_state;
    reg         request;
    reg         pending;
    reg  [11:2] access_addr;
    reg         access_write;
    reg  [31:0] access_wdata;
    reg         ready_reg;
    reg         slverr_reg;
    reg  [31:0] rdata_reg;

    // An access is taken in its setup cycle, whatever the state of the last
    // one, and ends in the access-phase cycle that sees apb_ready. An access
    // whose setup cycle fell in the block's own reset is taken in its access
    // phase. A taken access waits as pending while the acknowledge of the
    // last one is still up.
    wire        access_open = pending || (apb_state == STATE_WAIT_ACK) || ready_reg;
    wire        take = apb_sel && !access_open;
    wire        issue = (take || pending) && (apb_state != STATE_WAIT_ACK);
    wire        complete = apb_sel && apb_enable && ready_reg;
    wire        answer = (apb_state == STATE_WAIT_ACK) && core_up_seen && ack_seen;

    npc_reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .rst_n      (presetn),
        .rst_sync_n (apb_rst_sync_n)
    );

    npc_sync u_ack_sync (
        .clk (pclk),
        .d   (core_ack),
        .q   (ack_seen)
    );

    npc_sync u_core_up_sync (
        .clk (pclk),
        .d   (core_up),
        .q   (core_up_seen)
    );

    npc_sync u_epoch_sync (
        .clk (pclk),
        .d   (core_epoch),
        .q   (core_epoch_seen)
    );

    // An access ends at once with an error while the core side is down, and
    // a request is raised only once the acknowledge of the last one has fallen.
    always @(posedge pclk) begin
        if (!apb_rst_sync_n) begin
            apb_state <= STATE_IDLE;
            request <= 1'b0;
            pending <= 1'b0;
            ready_reg <= 1'b0;
            slverr_reg <= 1'b0;
        end else begin
            if (complete) begin
                ready_reg <= 1'b0;
                slverr_reg <= 1'b0;
            end
            if (issue) begin
                if (!core_up_seen) begin
                    ready_reg <= 1'b1;
                    slverr_reg <= 1'b1;
                    pending <= 1'b0;
                end else if (!ack_seen) begin
                    request <= 1'b1;
                    pending <= 1'b0;
                    apb_state <= STATE_WAIT_ACK;
                end else begin
                    pending <= 1'b1;
                end
            end
            if (apb_state == STATE_WAIT_ACK) begin
                if (!core_up_seen || ack_seen) begin
                    ready_reg <= 1'b1;
                    slverr_reg <= !core_up_seen || core_error;
                    request <= 1'b0;
                    apb_state <= STATE_WAIT_RELEASE;
                end
            end else if (apb_state == STATE_WAIT_RELEASE && !ack_seen && !(issue && core_up_seen)) begin
                apb_state <= STATE_IDLE;
            end
        end
    end

    // The core side flips its epoch bit on entering each reset and comes up
    // only when this copy of it is back. The copy follows the bit only while
    // the core side is seen down, so an acknowledgement is always one that
    // this side gave after the reset began, in any order of the two resets.
    // The copy has no reset: presetn makes no acknowledgement.
    always @(posedge pclk) begin
        if (!core_up_seen)
            down_copy <= core_epoch_seen;
    end

    // Address, direction and write data stay still while the request is up.
    always @(posedge pclk) begin
        if (take) begin
            access_addr <= apb_addr[11:2];
            access_write <= apb_write;
            access_wdata <= apb_wdata;
        end
    end

    // Read data holding register, deliberately without reset. A write leaves it as it was.
    always @(posedge pclk) begin
        if (answer && !access_write)
            rdata_reg <= core_rdata;
    end

    assign apb_ready = ready_reg && apb_rst_sync_n;
    assign apb_slverr = slverr_reg;
    assign apb_rdata = rdata_reg;

    // CORE CLOCK DOMAIN HANDSHAKE
    // After a core reset the core side comes up only once the pclk side has
    // seen it down since the reset began and the request is low. A request
    // cut short by the reset, or raised behind it before pclk could see it,
    // is never carried out.
    wire request_seen;
    wire down_copy_seen;
    wire access = request_seen && !core_ack && core_up;

    npc_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    npc_sync u_down_sync (
        .clk (clk),
        .d   (down_copy),
        .q   (down_copy_seen)
    );

    // The epoch is set against the copy now seen in the first cycle of each
    // reset only, so it flips when the core side was up, and the copy must
    // come back through pclk before the core side comes up. Set in every
    // reset cycle, it would flip again whenever the copy came back during a
    // reset, and cost a second round trip after the release. Both registers
    // may start at either value; written as branches, unknowns at power-up
    // take one of them in four-state simulation as they do in hardware.
    reg core_in_reset;      // rst_sync_n was low at the last edge

    always @(posedge clk) begin
        core_in_reset <= !rst_sync_n;
        if (!rst_sync_n) begin
            if (core_in_reset)
                core_epoch <= core_epoch;
            else if (down_copy_seen)
                core_epoch <= 1'b0;
            else
                core_epoch <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            core_ack <= 1'b0;
            core_up <= 1'b0;
        end else begin
            if (down_copy_seen == core_epoch && !request_seen)
                core_up <= 1'b1;
            if (access)
                core_ack <= 1'b1;
            else if (!request_seen)
                core_ack <= 1'b0;
        end
    end

    // REGISTER DECODE
    wire [3:0] register_index = access_addr[5:2];
    wire       mapped = (access_addr[11:6] == 6'd0) && (register_index <= 4'd13);
    wire       write_access = access && access_write && mapped;
    wire       write_enable_mask = write_access && (register_index == 4'd1);
    wire       write_watchdog = write_access && (register_index == 4'd2);
    wire       write_error_flags = write_access && (register_index == 4'd3);
    wire       write_hash_base = write_access && (register_index == 4'd4);
    wire       write_hash_mask = write_access && (register_index == 4'd5);
    wire       write_trie4_base = write_access && (register_index == 4'd6);
    wire       write_trie6_base = write_access && (register_index == 4'd7);

    // CONFIGURATION
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            engine_enable <= 8'hFF;
            watchdog_limit <= 16'h0800;
            hash_base <= 27'd0;
            hash_mask <= 24'd0;
            trie4_base <= 28'd0;
            trie6_base <= 28'd0;
        end else begin
            if (write_enable_mask)
                engine_enable <= access_wdata[7:0];
            if (write_watchdog)
                watchdog_limit <= access_wdata[15:0];
            if (write_hash_base)
                hash_base <= access_wdata[31:5];
            if (write_hash_mask)
                hash_mask <= access_wdata[23:0];
            if (write_trie4_base)
                trie4_base <= access_wdata[31:4];
            if (write_trie6_base)
                trie6_base <= access_wdata[31:4];
        end
    end

    // ERROR FLAGS AND COUNTERS
    // A new error pulse wins over a write-one-to-clear in the same cycle.
    reg [7:0]  error_flags;
    reg [31:0] packets_in;
    reg [31:0] packets_out;
    reg [31:0] headers_dropped;
    reg [31:0] lookups;
    reg [31:0] responses_dropped;
    reg [31:0] sequence_errors;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            error_flags <= 8'd0;
            packets_in <= 32'd0;
            packets_out <= 32'd0;
            headers_dropped <= 32'd0;
            lookups <= 32'd0;
            responses_dropped <= 32'd0;
            sequence_errors <= 32'd0;
        end else begin
            error_flags <= (error_flags & ~(access_wdata[7:0] & {8{write_error_flags}})) | engine_error;
            packets_in <= packets_in + {31'd0, packet_in};
            packets_out <= packets_out + {31'd0, packet_out};
            headers_dropped <= headers_dropped + {31'd0, header_dropped};
            lookups <= lookups + {31'd0, lookup_done};
            responses_dropped <= responses_dropped + {31'd0, lookup_dropped} + {31'd0, refill_dropped};
            sequence_errors <= sequence_errors + {31'd0, sequence_error};
        end
    end

    // READ DATA
    reg  [31:0] read_value;
    wire        hold_clock;

    always @(*) begin
        case (register_index)
            4'd0: read_value = 32'h4E50_0100;
            4'd1: read_value = {24'd0, engine_enable};
            4'd2: read_value = {16'd0, watchdog_limit};
            4'd3: read_value = {24'd0, error_flags};
            4'd4: read_value = {hash_base, 5'd0};
            4'd5: read_value = {8'd0, hash_mask};
            4'd6: read_value = {trie4_base, 4'd0};
            4'd7: read_value = {trie6_base, 4'd0};
            4'd8: read_value = packets_in;
            4'd9: read_value = packets_out;
            4'd10: read_value = headers_dropped;
            4'd11: read_value = lookups;
            4'd12: read_value = responses_dropped;
            4'd13: read_value = sequence_errors;
            default: read_value = 32'd0;
        endcase
    end

    npc_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (access),
        .scan_en   (scan_en),
        .gated_clk (hold_clock)
    );

    always @(posedge hold_clock) begin
        core_rdata <= mapped ? read_value : 32'd0;
        core_error <= !mapped;
    end

endmodule
