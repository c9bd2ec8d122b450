// Packet engine partition: RV32I pipeline, instruction cache, scratchpad and lookup port.
module npc_engine #(
    parameter RESULT_SLOTS = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   engine_id,

    input  wire         engine_enable,
    input  wire [15:0]  watchdog_limit,
    output wire         engine_error,

    input  wire         load_valid,
    output wire         load_ready,
    input  wire [63:0]  load_data,
    input  wire         load_last,
    input  wire [4:0]   load_seq,

    output wire         unload_valid,
    input  wire         unload_ready,
    output wire [63:0]  unload_data,
    output wire         unload_last,
    output wire [4:0]   unload_seq,

    output wire         lookup_req_valid,
    input  wire         lookup_req_ready,
    output wire [127:0] lookup_req_key,
    output wire [1:0]   lookup_req_op,
    output wire [3:0]   lookup_req_slot,

    input  wire         lookup_rsp_valid,
    input  wire [3:0]   lookup_rsp_slot,
    input  wire [127:0] lookup_rsp_data,

    output wire         refill_req_valid,
    input  wire         refill_req_ready,
    output wire [31:0]  refill_req_addr,
    input  wire         refill_rsp_valid,
    input  wire [127:0] refill_rsp_data,

    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // RESET
    wire rst_sync_n;

    npc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    // Chains are stitched after placement
    assign scan_out = 4'b0000;

    // INPUT PORT REGISTERS
    reg [2:0] engine_id_q;
    reg engine_enable_q;
    reg [15:0] watchdog_limit_q;
    reg load_valid_q;
    reg [63:0] load_data_q;
    reg load_last_q;
    reg [4:0] load_seq_q;
    reg unload_ready_q;
    reg lookup_req_ready_q;
    reg lookup_rsp_valid_q;
    reg [3:0] lookup_rsp_slot_q;
    reg [127:0] lookup_rsp_data_q;
    reg refill_req_ready_q;
    reg refill_rsp_valid_q;
    reg [127:0] refill_rsp_data_q;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            engine_enable_q <= 1'b0;
            watchdog_limit_q <= 16'd0;
            load_valid_q <= 1'b0;
            unload_ready_q <= 1'b0;
            lookup_req_ready_q <= 1'b0;
            lookup_rsp_valid_q <= 1'b0;
            refill_req_ready_q <= 1'b0;
            refill_rsp_valid_q <= 1'b0;
        end else begin
            engine_enable_q <= engine_enable;
            watchdog_limit_q <= watchdog_limit;
            load_valid_q <= load_valid;
            unload_ready_q <= unload_ready;
            lookup_req_ready_q <= lookup_req_ready;
            lookup_rsp_valid_q <= lookup_rsp_valid;
            refill_req_ready_q <= refill_req_ready;
            refill_rsp_valid_q <= refill_rsp_valid;
        end
    end

    always @(posedge clk) begin
        engine_id_q <= engine_id;
        load_data_q <= load_data;
        load_last_q <= load_last;
        load_seq_q <= load_seq;
        lookup_rsp_slot_q <= lookup_rsp_slot;
        lookup_rsp_data_q <= lookup_rsp_data;
        refill_rsp_data_q <= refill_rsp_data;
    end

    // FETCH
    wire hold;
    wire redirect;
    wire trap;
    wire [31:2] redirect_pc;
    wire [31:0] instruction;
    wire [31:2] pc;
    wire fetch_valid;
    wire fetch_hit;
    wire refill_request;
    wire [31:6] refill_line;

    npc_engine_fetch u_fetch (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .scan_en           (scan_en),
        .hold              (hold),
        .redirect          (redirect),
        .redirect_early    (trap),
        .redirect_pc       (redirect_pc),
        .instruction       (instruction),
        .pc                (pc),
        .valid             (fetch_valid),
        .hit               (fetch_hit),
        .refill_credit     (refill_req_ready_q),
        .refill_beat_valid (refill_rsp_valid_q),
        .refill_beat_data  (refill_rsp_data_q),
        .refill_request    (refill_request),
        .refill_line       (refill_line)
    );

    // PIPELINE
    wire access_other;
    wire access_read;
    wire access_write;
    wire [7:0] access_address;
    wire [63:0] access_data;
    wire [7:0] access_mask;
    wire access_locked;
    wire access_busy;
    wire [63:0] read_data;
    wire hand_back;
    wire hand_back_error;
    wire work_present;
    wire next_loaded;
    wire [4:0] work_sequence;
    wire watchdog_trap;
    wire key_write;
    wire [1:0] key_index;
    wire [31:0] store_data;
    wire launch;
    wire [3:0] launch_slot;
    wire [1:0] launch_operation;
    wire [3:0] query_slot;
    wire query_busy;
    wire lookup_credit;
    wire [8:2] lookup_address;
    wire [31:0] lookup_read_data;
    wire engine_error_q;

    npc_engine_core #(
        .RESULT_SLOTS (RESULT_SLOTS)
    ) u_core (
        .clk              (clk),
        .rst_sync_n       (rst_sync_n),
        .scan_en          (scan_en),
        .engine_id        (engine_id_q),
        .hold             (hold),
        .redirect         (redirect),
        .trap             (trap),
        .redirect_pc      (redirect_pc),
        .instruction      (instruction),
        .pc               (pc),
        .fetch_valid      (fetch_valid),
        .fetch_hit        (fetch_hit),
        .access_other     (access_other),
        .access_read      (access_read),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_data      (access_data),
        .access_mask      (access_mask),
        .access_locked    (access_locked),
        .access_busy      (access_busy),
        .read_data        (read_data),
        .hand_back        (hand_back),
        .hand_back_error  (hand_back_error),
        .work_present     (work_present),
        .next_loaded      (next_loaded),
        .work_sequence    (work_sequence),
        .watchdog_trap    (watchdog_trap),
        .key_write        (key_write),
        .key_index        (key_index),
        .store_data       (store_data),
        .launch           (launch),
        .launch_slot      (launch_slot),
        .launch_operation (launch_operation),
        .query_slot       (query_slot),
        .query_busy       (query_busy),
        .lookup_credit    (lookup_credit),
        .lookup_address   (lookup_address),
        .lookup_read_data (lookup_read_data),
        .engine_error     (engine_error_q)
    );

    // SCRATCHPAD
    wire load_credit;
    wire unload_valid_q;

    npc_engine_scratchpad u_scratchpad (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .scan_en         (scan_en),
        .engine_enable   (engine_enable_q),
        .watchdog_limit  (watchdog_limit_q),
        .load_valid      (load_valid_q),
        .load_data       (load_data_q),
        .load_last       (load_last_q),
        .load_sequence   (load_seq_q),
        .load_credit     (load_credit),
        .unload_grant    (unload_ready_q),
        .unload_valid    (unload_valid_q),
        .unload_data     (unload_data),
        .unload_last     (unload_last),
        .unload_sequence (unload_seq),
        .access_other    (access_other),
        .access_read     (access_read),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_data     (access_data),
        .access_mask     (access_mask),
        .access_locked   (access_locked),
        .access_busy     (access_busy),
        .read_data       (read_data),
        .hand_back       (hand_back),
        .hand_back_error (hand_back_error),
        .work_present    (work_present),
        .next_loaded     (next_loaded),
        .work_sequence   (work_sequence),
        .watchdog_trap   (watchdog_trap)
    );

    // LOOKUP PORT
    wire lookup_request;

    npc_engine_lookup #(
        .RESULT_SLOTS (RESULT_SLOTS)
    ) u_lookup (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .scan_en           (scan_en),
        .key_write         (key_write),
        .key_index         (key_index),
        .write_data        (store_data),
        .launch            (launch),
        .launch_slot       (launch_slot),
        .launch_operation  (launch_operation),
        .query_slot        (query_slot),
        .query_busy        (query_busy),
        .credit            (lookup_credit),
        .read_address      (lookup_address),
        .read_data         (lookup_read_data),
        .request_credit    (lookup_req_ready_q),
        .response_valid    (lookup_rsp_valid_q),
        .response_slot     (lookup_rsp_slot_q),
        .response_data     (lookup_rsp_data_q),
        .request_valid     (lookup_request),
        .request_key       (lookup_req_key),
        .request_operation (lookup_req_op),
        .request_slot      (lookup_req_slot)
    );

    // OUTPUT PORTS
    // Valid and ready fall with the retimed reset, on the second clk edge after rst_n falls, and stay 0 until it is released
    assign load_ready = load_credit & rst_sync_n;
    assign unload_valid = unload_valid_q & rst_sync_n;
    assign lookup_req_valid = lookup_request & rst_sync_n;
    assign refill_req_valid = refill_request & rst_sync_n;
    assign refill_req_addr = {refill_line, 6'b000000};
    assign engine_error = engine_error_q;

endmodule
