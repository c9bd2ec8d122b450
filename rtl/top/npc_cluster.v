// Packet-engine cluster: eight engines around a spine of shared units.
module npc_cluster (
    // CLOCK, RESET AND SCAN
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out,

    // HEADER IN
    input  wire         header_in_valid,
    output wire         header_in_ready,
    input  wire [127:0] header_in_data,
    input  wire [63:0]  header_in_desc,
    input  wire         header_in_last,

    // HEADER OUT
    output wire         header_out_valid,
    input  wire         header_out_ready,
    output wire [127:0] header_out_data,
    output wire [63:0]  header_out_desc,
    output wire         header_out_last,

    // LOOKUP MEMORY
    output wire         lookup_req_valid,
    input  wire         lookup_req_ready,
    output wire [31:0]  lookup_req_addr,
    output wire [4:0]   lookup_req_tag,
    input  wire         lookup_rsp_valid,
    input  wire [4:0]   lookup_rsp_tag,
    input  wire [127:0] lookup_rsp_data,

    // INSTRUCTION STORE
    output wire         refill_req_valid,
    input  wire         refill_req_ready,
    output wire [31:0]  refill_req_addr,
    input  wire         refill_rsp_valid,
    input  wire [127:0] refill_rsp_data,

    // APB
    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [11:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr
);

    // RESET
    wire rst_sync_n;
    wire port_rst_sync_n;

    npc_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    // The port gate holds the valid and ready outputs low and resets the
    // engines. It falls at the same edge as the top's reset and rises two
    // cycles after it, so the top is running when the engines give their
    // first credits.
    reg [1:0] port_release;

    always @(posedge clk) begin
        if (!rst_sync_n)
            port_release <= 2'b00;
        else
            port_release <= {port_release[0], 1'b1};
    end

    assign port_rst_sync_n = rst_sync_n && port_release[1];

    // Lookup and refill responses are dropped for 64 cycles after the
    // release, because the memories may still answer requests made before it.
    reg  [6:0] window_count;
    wire       window_done = window_count[6];

    always @(posedge clk) begin
        if (!rst_sync_n)
            window_count <= 7'd0;
        else if (!window_done)
            window_count <= window_count + 7'd1;
    end

    // ENGINE BUSES
    wire [7:0]    engine_enable;
    wire [15:0]   watchdog_limit;
    wire [7:0]    engine_error;
    wire [7:0]    load_valid;
    wire [63:0]   load_data;
    wire          load_last;
    wire [4:0]    load_seq;
    wire [7:0]    load_ready;
    wire [7:0]    unload_valid;
    wire [7:0]    unload_ready;
    wire [511:0]  unload_data;
    wire [7:0]    unload_last;
    wire [39:0]   unload_seq;
    wire [7:0]    engine_lookup_valid;
    wire [7:0]    engine_lookup_ready;
    wire [1023:0] engine_lookup_key;
    wire [15:0]   engine_lookup_op;
    wire [31:0]   engine_lookup_slot;
    wire [7:0]    lookup_return_valid;
    wire [3:0]    lookup_return_slot;
    wire [127:0]  lookup_return_data;
    wire [7:0]    engine_refill_valid;
    wire [7:0]    engine_refill_ready;
    wire [255:0]  engine_refill_addr;
    wire [7:0]    refill_return_valid;
    wire [127:0]  refill_return_data;

    // HEADER INPUT SLICE
    // The slice sees the port valid and ready through the port gate as well,
    // so it takes no beat in the cycles between its own release and the port's.
    wire         beat_valid;
    wire         beat_ready;
    wire [127:0] beat_data;
    wire [63:0]  beat_desc;
    wire         beat_last;
    wire         input_ready;

    npc_skid_buffer #(
        .WIDTH (193)
    ) u_header_in_slice (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .scan_en    (scan_en),
        .in_valid   (header_in_valid && port_rst_sync_n),
        .in_ready   (input_ready),
        .in_data    ({header_in_last, header_in_desc, header_in_data}),
        .out_valid  (beat_valid),
        .out_ready  (beat_ready),
        .out_data   ({beat_last, beat_desc, beat_data})
    );

    assign header_in_ready = input_ready && port_rst_sync_n;

    // DISTRIBUTOR
    wire [7:0]  dist_load_valid;
    wire [63:0] dist_load_data;
    wire        dist_load_last;
    wire [4:0]  dist_load_seq;
    wire [7:0]  load_credit;
    wire        dist_order_push;
    wire [2:0]  dist_order_engine;
    wire [4:0]  dist_order_seq;
    wire        order_pop;
    wire        packet_loaded;
    wire        header_dropped;

    npc_distributor u_distributor (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_ready      (beat_ready),
        .beat_data       (beat_data),
        .beat_desc       (beat_desc),
        .beat_last       (beat_last),
        .load_credit     (load_credit),
        .load_valid      (dist_load_valid),
        .load_data       (dist_load_data),
        .load_last       (dist_load_last),
        .load_seq        (dist_load_seq),
        .order_push      (dist_order_push),
        .order_engine    (dist_order_engine),
        .order_seq       (dist_order_seq),
        .order_pop       (order_pop),
        .packet_loaded   (packet_loaded),
        .header_dropped  (header_dropped)
    );

    // MID-SPINE REGISTERS
    wire        order_push;
    wire [2:0]  order_engine;
    wire [4:0]  order_seq;
    wire        completion_order_pop;
    wire [7:0]  completion_grant;
    wire        merged_unload_valid;
    wire [63:0] merged_unload_data;
    wire        merged_unload_last;
    wire [4:0]  merged_unload_seq;

    npc_spine u_spine (
        .clk                  (clk),
        .rst_sync_n           (rst_sync_n),
        .dist_load_valid      (dist_load_valid),
        .dist_load_data       (dist_load_data),
        .dist_load_last       (dist_load_last),
        .dist_load_seq        (dist_load_seq),
        .load_valid           (load_valid),
        .load_data            (load_data),
        .load_last            (load_last),
        .load_seq             (load_seq),
        .engine_load_ready    (load_ready),
        .load_credit          (load_credit),
        .engine_unload_valid  (unload_valid),
        .engine_unload_data   (unload_data),
        .engine_unload_last   (unload_last),
        .engine_unload_seq    (unload_seq),
        .unload_valid         (merged_unload_valid),
        .unload_data          (merged_unload_data),
        .unload_last          (merged_unload_last),
        .unload_seq           (merged_unload_seq),
        .completion_grant     (completion_grant),
        .unload_grant         (unload_ready),
        .dist_order_push      (dist_order_push),
        .dist_order_engine    (dist_order_engine),
        .dist_order_seq       (dist_order_seq),
        .order_push           (order_push),
        .order_engine         (order_engine),
        .order_seq            (order_seq),
        .completion_order_pop (completion_order_pop),
        .order_pop            (order_pop)
    );

    // COMPLETION
    wire         packed_valid;
    wire         packed_ready;
    wire [127:0] packed_data;
    wire [63:0]  packed_desc;
    wire         packed_last;
    wire         sequence_error;

    npc_completion u_completion (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .scan_en        (scan_en),
        .order_push     (order_push),
        .order_engine   (order_engine),
        .order_seq      (order_seq),
        .order_pop      (completion_order_pop),
        .unload_grant   (completion_grant),
        .unload_valid   (merged_unload_valid),
        .unload_data    (merged_unload_data),
        .unload_last    (merged_unload_last),
        .unload_seq     (merged_unload_seq),
        .out_valid      (packed_valid),
        .out_ready      (packed_ready),
        .out_data       (packed_data),
        .out_desc       (packed_desc),
        .out_last       (packed_last),
        .sequence_error (sequence_error)
    );

    // FILLER
    // After every core reset five beats with last on the fifth go out ahead
    // of any header. A header that the reset cut short after one to three
    // beats runs into them, so the traffic manager drops both as one frame
    // and keeps the next header.
    reg  [2:0] filler_left;
    wire       filler_active = filler_left != 3'd0;
    wire       slice_ready;

    always @(posedge clk) begin
        if (!rst_sync_n)
            filler_left <= 3'd5;
        else if (filler_active && slice_ready)
            filler_left <= filler_left - 3'd1;
    end

    assign packed_ready = slice_ready && !filler_active;

    // HEADER OUTPUT SLICE
    wire output_valid;
    wire output_last;
    wire output_filler;
    reg  packet_sent;

    npc_skid_buffer #(
        .WIDTH (194)
    ) u_header_out_slice (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .scan_en    (scan_en),
        .in_valid   (packed_valid || filler_active),
        .in_ready   (slice_ready),
        .in_data    (filler_active ? {1'b1, filler_left == 3'd1, 192'd0} : {1'b0, packed_last, packed_desc, packed_data}),
        .out_valid  (output_valid),
        .out_ready  (header_out_ready && port_rst_sync_n),
        .out_data   ({output_filler, output_last, header_out_desc, header_out_data})
    );

    // The slice's data is not reset, so last is qualified to be known after reset
    assign header_out_valid = output_valid && port_rst_sync_n;
    assign header_out_last = output_last && header_out_valid;

    always @(posedge clk) begin
        if (!rst_sync_n)
            packet_sent <= 1'b0;
        else
            packet_sent <= header_out_valid && header_out_ready && output_last && !output_filler;
    end

    // LOOKUP ACCELERATOR
    wire [31:5] hash_base;
    wire [23:0] hash_mask;
    wire [31:4] trie4_base;
    wire [31:4] trie6_base;
    wire        memory_request_valid;
    wire        lookup_done;
    wire        lookup_dropped;

    npc_lookup u_lookup (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .scan_en           (scan_en),
        .window_done       (window_done),
        .hash_base         (hash_base),
        .hash_mask         (hash_mask),
        .trie4_base        (trie4_base),
        .trie6_base        (trie6_base),
        .engine_req_valid  (engine_lookup_valid),
        .engine_req_key    (engine_lookup_key),
        .engine_req_op     (engine_lookup_op),
        .engine_req_slot   (engine_lookup_slot),
        .engine_req_credit (engine_lookup_ready),
        .return_valid      (lookup_return_valid),
        .return_slot       (lookup_return_slot),
        .return_data       (lookup_return_data),
        .mem_req_valid     (memory_request_valid),
        .mem_req_ready     (lookup_req_ready),
        .mem_req_addr      (lookup_req_addr),
        .mem_req_tag       (lookup_req_tag),
        .mem_rsp_valid     (lookup_rsp_valid),
        .mem_rsp_tag       (lookup_rsp_tag),
        .mem_rsp_data      (lookup_rsp_data),
        .lookup_done       (lookup_done),
        .response_dropped  (lookup_dropped)
    );

    assign lookup_req_valid = memory_request_valid && port_rst_sync_n;

    // REFILL ARBITER
    wire store_request_valid;
    wire refill_dropped;

    npc_refill u_refill (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .scan_en           (scan_en),
        .window_done       (window_done),
        .engine_req_valid  (engine_refill_valid),
        .engine_req_addr   (engine_refill_addr),
        .engine_req_credit (engine_refill_ready),
        .return_valid      (refill_return_valid),
        .return_data       (refill_return_data),
        .store_req_valid   (store_request_valid),
        .store_req_ready   (refill_req_ready),
        .store_req_addr    (refill_req_addr),
        .store_rsp_valid   (refill_rsp_valid),
        .store_rsp_data    (refill_rsp_data),
        .response_dropped  (refill_dropped)
    );

    assign refill_req_valid = store_request_valid && port_rst_sync_n;

    // APB REGISTERS
    npc_apb u_apb (
        .pclk           (pclk),
        .presetn        (presetn),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_addr       (apb_addr),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .scan_en        (scan_en),
        .packet_in      (packet_loaded),
        .packet_out     (packet_sent),
        .header_dropped (header_dropped),
        .lookup_done    (lookup_done),
        .lookup_dropped (lookup_dropped),
        .refill_dropped (refill_dropped),
        .sequence_error (sequence_error),
        .engine_error   (engine_error),
        .engine_enable  (engine_enable),
        .watchdog_limit (watchdog_limit),
        .hash_base      (hash_base),
        .hash_mask      (hash_mask),
        .trie4_base     (trie4_base),
        .trie6_base     (trie6_base)
    );

    // SCAN
    // The top's own chains 0 to 7 are stitched after placement.
    assign scan_out[7:0] = 8'd0;

    // ENGINES

    npc_engine u_engine0 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd0),
        .engine_enable    (engine_enable[0]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[0]),
        .load_valid       (load_valid[0]),
        .load_ready       (load_ready[0]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[0]),
        .unload_ready     (unload_ready[0]),
        .unload_data      (unload_data[63:0]),
        .unload_last      (unload_last[0]),
        .unload_seq       (unload_seq[4:0]),
        .lookup_req_valid (engine_lookup_valid[0]),
        .lookup_req_ready (engine_lookup_ready[0]),
        .lookup_req_key   (engine_lookup_key[127:0]),
        .lookup_req_op    (engine_lookup_op[1:0]),
        .lookup_req_slot  (engine_lookup_slot[3:0]),
        .lookup_rsp_valid (lookup_return_valid[0]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[0]),
        .refill_req_ready (engine_refill_ready[0]),
        .refill_req_addr  (engine_refill_addr[31:0]),
        .refill_rsp_valid (refill_return_valid[0]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    npc_engine u_engine1 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd1),
        .engine_enable    (engine_enable[1]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[1]),
        .load_valid       (load_valid[1]),
        .load_ready       (load_ready[1]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[1]),
        .unload_ready     (unload_ready[1]),
        .unload_data      (unload_data[127:64]),
        .unload_last      (unload_last[1]),
        .unload_seq       (unload_seq[9:5]),
        .lookup_req_valid (engine_lookup_valid[1]),
        .lookup_req_ready (engine_lookup_ready[1]),
        .lookup_req_key   (engine_lookup_key[255:128]),
        .lookup_req_op    (engine_lookup_op[3:2]),
        .lookup_req_slot  (engine_lookup_slot[7:4]),
        .lookup_rsp_valid (lookup_return_valid[1]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[1]),
        .refill_req_ready (engine_refill_ready[1]),
        .refill_req_addr  (engine_refill_addr[63:32]),
        .refill_rsp_valid (refill_return_valid[1]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    npc_engine u_engine2 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd2),
        .engine_enable    (engine_enable[2]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[2]),
        .load_valid       (load_valid[2]),
        .load_ready       (load_ready[2]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[2]),
        .unload_ready     (unload_ready[2]),
        .unload_data      (unload_data[191:128]),
        .unload_last      (unload_last[2]),
        .unload_seq       (unload_seq[14:10]),
        .lookup_req_valid (engine_lookup_valid[2]),
        .lookup_req_ready (engine_lookup_ready[2]),
        .lookup_req_key   (engine_lookup_key[383:256]),
        .lookup_req_op    (engine_lookup_op[5:4]),
        .lookup_req_slot  (engine_lookup_slot[11:8]),
        .lookup_rsp_valid (lookup_return_valid[2]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[2]),
        .refill_req_ready (engine_refill_ready[2]),
        .refill_req_addr  (engine_refill_addr[95:64]),
        .refill_rsp_valid (refill_return_valid[2]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[19:16]),
        .scan_out         (scan_out[19:16])
    );

    npc_engine u_engine3 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd3),
        .engine_enable    (engine_enable[3]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[3]),
        .load_valid       (load_valid[3]),
        .load_ready       (load_ready[3]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[3]),
        .unload_ready     (unload_ready[3]),
        .unload_data      (unload_data[255:192]),
        .unload_last      (unload_last[3]),
        .unload_seq       (unload_seq[19:15]),
        .lookup_req_valid (engine_lookup_valid[3]),
        .lookup_req_ready (engine_lookup_ready[3]),
        .lookup_req_key   (engine_lookup_key[511:384]),
        .lookup_req_op    (engine_lookup_op[7:6]),
        .lookup_req_slot  (engine_lookup_slot[15:12]),
        .lookup_rsp_valid (lookup_return_valid[3]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[3]),
        .refill_req_ready (engine_refill_ready[3]),
        .refill_req_addr  (engine_refill_addr[127:96]),
        .refill_rsp_valid (refill_return_valid[3]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[23:20]),
        .scan_out         (scan_out[23:20])
    );

    npc_engine u_engine4 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd4),
        .engine_enable    (engine_enable[4]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[4]),
        .load_valid       (load_valid[4]),
        .load_ready       (load_ready[4]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[4]),
        .unload_ready     (unload_ready[4]),
        .unload_data      (unload_data[319:256]),
        .unload_last      (unload_last[4]),
        .unload_seq       (unload_seq[24:20]),
        .lookup_req_valid (engine_lookup_valid[4]),
        .lookup_req_ready (engine_lookup_ready[4]),
        .lookup_req_key   (engine_lookup_key[639:512]),
        .lookup_req_op    (engine_lookup_op[9:8]),
        .lookup_req_slot  (engine_lookup_slot[19:16]),
        .lookup_rsp_valid (lookup_return_valid[4]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[4]),
        .refill_req_ready (engine_refill_ready[4]),
        .refill_req_addr  (engine_refill_addr[159:128]),
        .refill_rsp_valid (refill_return_valid[4]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[27:24]),
        .scan_out         (scan_out[27:24])
    );

    npc_engine u_engine5 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd5),
        .engine_enable    (engine_enable[5]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[5]),
        .load_valid       (load_valid[5]),
        .load_ready       (load_ready[5]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[5]),
        .unload_ready     (unload_ready[5]),
        .unload_data      (unload_data[383:320]),
        .unload_last      (unload_last[5]),
        .unload_seq       (unload_seq[29:25]),
        .lookup_req_valid (engine_lookup_valid[5]),
        .lookup_req_ready (engine_lookup_ready[5]),
        .lookup_req_key   (engine_lookup_key[767:640]),
        .lookup_req_op    (engine_lookup_op[11:10]),
        .lookup_req_slot  (engine_lookup_slot[23:20]),
        .lookup_rsp_valid (lookup_return_valid[5]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[5]),
        .refill_req_ready (engine_refill_ready[5]),
        .refill_req_addr  (engine_refill_addr[191:160]),
        .refill_rsp_valid (refill_return_valid[5]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[31:28]),
        .scan_out         (scan_out[31:28])
    );

    npc_engine u_engine6 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd6),
        .engine_enable    (engine_enable[6]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[6]),
        .load_valid       (load_valid[6]),
        .load_ready       (load_ready[6]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[6]),
        .unload_ready     (unload_ready[6]),
        .unload_data      (unload_data[447:384]),
        .unload_last      (unload_last[6]),
        .unload_seq       (unload_seq[34:30]),
        .lookup_req_valid (engine_lookup_valid[6]),
        .lookup_req_ready (engine_lookup_ready[6]),
        .lookup_req_key   (engine_lookup_key[895:768]),
        .lookup_req_op    (engine_lookup_op[13:12]),
        .lookup_req_slot  (engine_lookup_slot[27:24]),
        .lookup_rsp_valid (lookup_return_valid[6]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[6]),
        .refill_req_ready (engine_refill_ready[6]),
        .refill_req_addr  (engine_refill_addr[223:192]),
        .refill_rsp_valid (refill_return_valid[6]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[35:32]),
        .scan_out         (scan_out[35:32])
    );

    npc_engine u_engine7 (
        .clk              (clk),
        .rst_n            (port_rst_sync_n),
        .engine_id        (3'd7),
        .engine_enable    (engine_enable[7]),
        .watchdog_limit   (watchdog_limit),
        .engine_error     (engine_error[7]),
        .load_valid       (load_valid[7]),
        .load_ready       (load_ready[7]),
        .load_data        (load_data),
        .load_last        (load_last),
        .load_seq         (load_seq),
        .unload_valid     (unload_valid[7]),
        .unload_ready     (unload_ready[7]),
        .unload_data      (unload_data[511:448]),
        .unload_last      (unload_last[7]),
        .unload_seq       (unload_seq[39:35]),
        .lookup_req_valid (engine_lookup_valid[7]),
        .lookup_req_ready (engine_lookup_ready[7]),
        .lookup_req_key   (engine_lookup_key[1023:896]),
        .lookup_req_op    (engine_lookup_op[15:14]),
        .lookup_req_slot  (engine_lookup_slot[31:28]),
        .lookup_rsp_valid (lookup_return_valid[7]),
        .lookup_rsp_slot  (lookup_return_slot),
        .lookup_rsp_data  (lookup_return_data),
        .refill_req_valid (engine_refill_valid[7]),
        .refill_req_ready (engine_refill_ready[7]),
        .refill_req_addr  (engine_refill_addr[255:224]),
        .refill_rsp_valid (refill_return_valid[7]),
        .refill_rsp_data  (refill_return_data),
        .scan_en          (scan_en),
        .scan_in          (scan_in[39:36]),
        .scan_out         (scan_out[39:36])
    );

endmodule
