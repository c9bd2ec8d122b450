`timescale 1ns/1ps
// Self-checking testbench of the packet-engine cluster.
module npc_cluster_tb;

    localparam int MAX_HEADERS = 512;
    localparam int MAX_ITEMS = 512;
    localparam logic [63:0] DESC_MASK = ~(64'h7 << 56);     // engine number, written by the firmware

    // APB REGISTERS

    localparam logic [11:0] REG_ID                = 12'h000;
    localparam logic [11:0] REG_ENGINE_ENABLE     = 12'h004;
    localparam logic [11:0] REG_WATCHDOG_LIMIT    = 12'h008;
    localparam logic [11:0] REG_ENGINE_ERROR      = 12'h00C;
    localparam logic [11:0] REG_HASH_BASE         = 12'h010;
    localparam logic [11:0] REG_HASH_MASK         = 12'h014;
    localparam logic [11:0] REG_TRIE4_BASE        = 12'h018;
    localparam logic [11:0] REG_TRIE6_BASE        = 12'h01C;
    localparam logic [11:0] REG_PACKETS_IN        = 12'h020;
    localparam logic [11:0] REG_PACKETS_OUT       = 12'h024;
    localparam logic [11:0] REG_HEADERS_DROPPED   = 12'h028;
    localparam logic [11:0] REG_LOOKUPS           = 12'h02C;
    localparam logic [11:0] REG_RESPONSES_DROPPED = 12'h030;
    localparam logic [11:0] REG_SEQUENCE_ERRORS   = 12'h034;

    localparam logic [31:0] ID_VALUE = 32'h4E50_0100;

    // CLOCKS AND RESETS

    real  period_ns = 1.111;
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The APB clock is started at an offset, unrelated to the core clock.
    initial begin
        #3.3;
        forever #5.0 pclk = ~pclk;
    end

    // DUT PORTS

    logic         header_in_valid;
    logic         header_in_ready;
    logic [127:0] header_in_data;
    logic [63:0]  header_in_desc;
    logic         header_in_last;
    logic         header_out_valid;
    logic         header_out_ready;
    logic [127:0] header_out_data;
    logic [63:0]  header_out_desc;
    logic         header_out_last;
    logic         lookup_req_valid;
    logic         lookup_req_ready;
    logic [31:0]  lookup_req_addr;
    logic [4:0]   lookup_req_tag;
    logic         lookup_rsp_valid;
    logic [4:0]   lookup_rsp_tag;
    logic [127:0] lookup_rsp_data;
    logic         refill_req_valid;
    logic         refill_req_ready;
    logic [31:0]  refill_req_addr;
    logic         refill_rsp_valid;
    logic [127:0] refill_rsp_data;
    logic         apb_sel;
    logic         apb_enable;
    logic         apb_write;
    logic [11:0]  apb_addr;
    logic [31:0]  apb_wdata;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;
    logic         scan_en = 1'b0;
    logic [39:0]  scan_in = '0;
    logic [39:0]  scan_out;

    npc_cluster dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .pclk             (pclk),
        .presetn          (presetn),
        .header_in_valid  (header_in_valid),
        .header_in_ready  (header_in_ready),
        .header_in_data   (header_in_data),
        .header_in_desc   (header_in_desc),
        .header_in_last   (header_in_last),
        .header_out_valid (header_out_valid),
        .header_out_ready (header_out_ready),
        .header_out_data  (header_out_data),
        .header_out_desc  (header_out_desc),
        .header_out_last  (header_out_last),
        .lookup_req_valid (lookup_req_valid),
        .lookup_req_ready (lookup_req_ready),
        .lookup_req_addr  (lookup_req_addr),
        .lookup_req_tag   (lookup_req_tag),
        .lookup_rsp_valid (lookup_rsp_valid),
        .lookup_rsp_tag   (lookup_rsp_tag),
        .lookup_rsp_data  (lookup_rsp_data),
        .refill_req_valid (refill_req_valid),
        .refill_req_ready (refill_req_ready),
        .refill_req_addr  (refill_req_addr),
        .refill_rsp_valid (refill_rsp_valid),
        .refill_rsp_data  (refill_rsp_data),
        .apb_sel          (apb_sel),
        .apb_enable       (apb_enable),
        .apb_write        (apb_write),
        .apb_addr         (apb_addr),
        .apb_wdata        (apb_wdata),
        .apb_rdata        (apb_rdata),
        .apb_ready        (apb_ready),
        .apb_slverr       (apb_slverr),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // RUN SETTINGS

    string test = "workload";
    logic  cuts_traffic = 1'b0;        // core resets drop headers in flight
    string cases = "tests/cases";
    string traffic = "workload";
    string second_traffic = "";        // run after the first set, from the index behind it
    string firmware = "firmware";
    string first_firmware = "";        // held by the store until a core reset, if set

    int   lookup_latency_min = 16;
    int   lookup_latency_max = 16;
    logic lookup_sweep = 1'b0;
    logic lookup_any_order = 1'b0;
    logic lookup_result_first = 1'b0;
    int   lookup_strays = 0;
    int   lookup_ready_percent = 100;
    int   lookup_stall_period = 0;
    int   lookup_stall_length = 0;
    int   store_latency = 24;
    int   store_ready_percent = 100;
    int   store_gap_percent = 0;
    int   sink_mode = 0;
    int   gap_min = 0;
    int   gap_max = 0;
    logic use_watchdog_limit = 1'b0;
    logic watchdog_off = 1'b0;
    int   cycle_limit = 40000;

    logic source_enable = 1'b0;
    logic source_hold = 1'b0;
    int   source_item_limit = MAX_ITEMS;
    int   sink_hold_after = 0;
    logic sink_stop = 1'b0;
    logic core_reset_acted = 1'b0;     // the first rst_n has reached the ports

    // TESTBENCH COMPONENTS

    logic        source_held;
    logic        source_busy;
    int          source_items_done;
    logic        source_taken;
    int          source_taken_item;
    int          source_taken_first_cycle;
    int          source_pending;

    npc_tb_header_source #(.MAX_HEADERS(MAX_HEADERS), .MAX_ITEMS(MAX_ITEMS)) source (
        .clk               (clk),
        .valid             (header_in_valid),
        .ready             (header_in_ready),
        .data              (header_in_data),
        .desc              (header_in_desc),
        .last              (header_in_last),
        .enable            (source_enable),
        .hold_mid          (source_hold),
        .item_limit        (source_item_limit),
        .gap_min           (gap_min),
        .gap_max           (gap_max),
        .held              (source_held),
        .busy              (source_busy),
        .items_done        (source_items_done),
        .taken             (source_taken),
        .taken_item        (source_taken_item),
        .taken_first_cycle (source_taken_first_cycle),
        .pending           (source_pending)
    );

    logic         sink_held;
    logic         sink_done;
    logic [63:0]  sink_done_desc;
    logic [511:0] sink_done_data;
    int           sink_done_first_cycle;
    logic         sink_dropped;
    int           sink_dropped_length;
    int           sink_frames_dropped;
    int           sink_errors;

    npc_tb_header_sink sink (
        .clk              (clk),
        .sender_reset     (!rst_n),
        .valid            (header_out_valid),
        .ready            (header_out_ready),
        .data             (header_out_data),
        .desc             (header_out_desc),
        .last             (header_out_last),
        .checking         (core_reset_acted),
        .ready_mode       (sink_mode),
        .hold_after       (sink_hold_after),
        .stop             (sink_stop),
        .held             (sink_held),
        .done             (sink_done),
        .done_desc        (sink_done_desc),
        .done_data        (sink_done_data),
        .done_first_cycle (sink_done_first_cycle),
        .dropped          (sink_dropped),
        .dropped_length   (sink_dropped_length),
        .frames_dropped   (sink_frames_dropped),
        .error_count      (sink_errors)
    );

    int lookup_requests;
    int lookup_responses;
    int lookup_outstanding;
    int lookup_pairs;
    int lookup_pairs_reversed;
    int lookup_strays_sent;
    int lookup_errors;

    npc_tb_lookup_memory lookup_memory (
        .clk           (clk),
        .req_valid     (lookup_req_valid),
        .req_ready     (lookup_req_ready),
        .req_addr      (lookup_req_addr),
        .req_tag       (lookup_req_tag),
        .rsp_valid     (lookup_rsp_valid),
        .rsp_tag       (lookup_rsp_tag),
        .rsp_data      (lookup_rsp_data),
        .rst_n         (rst_n),
        .checking      (core_reset_acted),
        .latency_min   (lookup_latency_min),
        .latency_max   (lookup_latency_max),
        .ready_percent (lookup_ready_percent),
        .stall_period  (lookup_stall_period),
        .stall_length  (lookup_stall_length),
        .latency_sweep (lookup_sweep),
        .any_order     (lookup_any_order),
        .result_first  (lookup_result_first),
        .strays        (lookup_strays),
        .requests      (lookup_requests),
        .responses     (lookup_responses),
        .outstanding   (lookup_outstanding),
        .pairs         (lookup_pairs),
        .pairs_reversed (lookup_pairs_reversed),
        .strays_sent   (lookup_strays_sent),
        .error_count   (lookup_errors)
    );

    int refill_requests;
    int refill_lines;
    int refill_outstanding;
    int store_errors;

    npc_tb_instruction_store instruction_store (
        .clk            (clk),
        .req_valid      (refill_req_valid),
        .req_ready      (refill_req_ready),
        .req_addr       (refill_req_addr),
        .rsp_valid      (refill_rsp_valid),
        .rsp_data       (refill_rsp_data),
        .rst_n          (rst_n),
        .checking       (core_reset_acted),
        .latency        (store_latency),
        .ready_percent  (store_ready_percent),
        .gap_percent    (store_gap_percent),
        .requests       (refill_requests),
        .lines_returned (refill_lines),
        .outstanding    (refill_outstanding),
        .error_count    (store_errors)
    );

    int apb_errors;
    logic [31:0] apb_last_read;
    logic apb_reset_acted;

    npc_tb_apb_master apb (
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_sel     (apb_sel),
        .apb_enable  (apb_enable),
        .apb_write   (apb_write),
        .apb_addr    (apb_addr),
        .apb_wdata   (apb_wdata),
        .apb_rdata   (apb_rdata),
        .apb_ready   (apb_ready),
        .apb_slverr     (apb_slverr),
        .last_read_data (apb_last_read),
        .reset_acted    (apb_reset_acted),
        .error_count    (apb_errors)
    );

    // REFERENCE DATA

    logic [127:0] expected_lines [0:5*MAX_HEADERS-1];
    logic [31:0]  config_words [0:7];
    logic [31:0]  count_word [0:0];
    logic [31:0]  lookups_word [0:0];
    int expected_count = 0;
    int first_count = 0;               // headers of the first set
    int expected_lookups = -1;
    logic expected_errors = 1'b0;

    logic [31:0] redirect_lines [0:31];     // per engine: jump line, line behind, branch line, line behind
    logic        redirect_armed = 1'b0;     // the store holds the error program

    localparam int SWEEP_GROUP = 16;        // 8 endless headers, then 8 that run to their last store
    localparam int SWEEP_MAX_STEPS = 32;
    localparam logic [7:0] SWEEP_SELECTOR = 8'd76;

    logic [31:0] sweep_limits [0:SWEEP_MAX_STEPS-1];
    int          sweep_steps = 0;
    int          sweep_class [0:MAX_HEADERS-1];

    // BOOKKEEPING

    int cycle = 0;
    int bench_errors = 0;
    int release_cycle = 0;             // first edge after the last core reset ended
    int since_release = 0;             // edges since the last core reset ended
    int core_resets = 0;

    int out_count = 0;                 // headers seen at header_out in the whole run
    int out_first_cycle [0:MAX_HEADERS-1];
    int out_engine [0:MAX_HEADERS-1];
    logic matched [0:MAX_HEADERS-1];
    int match_pointer = 0;
    logic subsequence = 1'b0;          // headers cut by a core reset may be missing

    int headers_taken = 0;             // whole headers accepted at header_in
    int header_taken_cycle [0:MAX_HEADERS-1];     // first beat, for headers taken whole
    int headers_since_reset = 0;
    int fragments_since_reset = 0;     // malformed runs of beats the distributor must drop
    int outputs_since_reset = 0;

    // Responses seen during a core reset and in the edges after it, for the drop counter.
    int stale_lookup_in_reset = 0;
    int stale_lookup_early = 0;        // edges 1 to 6 after release, the top still in reset
    int stale_lookup_window = 0;       // edges 7 to 60
    int stale_lookup_late = 0;         // edges 61 to 72
    int stale_refill_in_reset = 0;
    int stale_refill_early = 0;
    int stale_refill_window = 0;
    int stale_refill_late = 0;

    initial begin
        for (int header = 0; header < MAX_HEADERS; header++) begin
            out_first_cycle[header] = 0;
            out_engine[header] = 0;
            matched[header] = 1'b0;
            header_taken_cycle[header] = -1;
        end
        for (int line = 0; line < 5 * MAX_HEADERS; line++)
            expected_lines[line] = '0;
        for (int word = 0; word < 8; word++)
            config_words[word] = '0;
        count_word[0] = '0;
        lookups_word[0] = '0;
        for (int line = 0; line < 32; line++)
            redirect_lines[line] = 32'hFFFF_FFFF;
        for (int step = 0; step < SWEEP_MAX_STEPS; step++)
            sweep_limits[step] = '0;
        for (int header = 0; header < MAX_HEADERS; header++)
            sweep_class[header] = -1;
    end

    function automatic void fail(string message);
        bench_errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic int total_errors();
        return bench_errors + sink_errors + lookup_errors + store_errors + apb_errors;
    endfunction

    task automatic finish_run();
        int errors = total_errors();
        $display("%s: %0d headers out, %0d lookup requests, %0d responses, %0d refill lines, %0d core resets",
                 test, out_count, lookup_requests, lookup_responses, refill_lines, core_resets);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in %s", errors, test);
        $finish;
    endtask

    // WATCHDOG

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle >= cycle_limit) begin
            fail($sformatf("watchdog: %s still running after %0d cycles (%0d of %0d headers out)",
                           test, cycle_limit, out_count, expected_count));
            finish_run();
        end
        if (total_errors() >= 30) begin
            $display("too many errors, stopping");
            finish_run();
        end
    end

    // RESET AND PORT CHECKS
    // The cluster retimes the assertion of rst_n, and the valid and ready
    // outputs fall on the second edge after it. A fall at the very time of an
    // edge counts from the next one, as the pins' setup and hold window would.

    localparam int RESET_ENTRY_EDGES = 2;

    int      edges_in_reset = 0;
    realtime reset_fall = -1.0;

    always @(negedge rst_n)
        reset_fall = $realtime;

    // Edges since rst_n last fell and last rose, where a change at the very
    // time of an edge counts from the next one. A pulse may hold no edge or
    // only the first, so both go on counting after the release.
    realtime reset_rise = -1.0;
    realtime previous_edge = 0.0;
    int      edges_after_fall = 0;
    int      edges_after_rise = 0;

    always @(posedge rst_n)
        reset_rise = $realtime;

    function automatic int edges_after(realtime change, int count);
        if (change == $realtime)
            return 0;
        if (change >= previous_edge)
            return 1;
        return count + 1;
    endfunction

    // Both request valids are low from the third edge after the assertion
    // until 64 edges after the release. The value sampled at the second edge
    // is still the one from before the reset, so it is not judged.
    always @(posedge clk) begin
        edges_after_fall = edges_after(reset_fall, edges_after_fall);
        edges_after_rise = edges_after(reset_rise, edges_after_rise);
        previous_edge = $realtime;
        if (rst_n && core_reset_acted && edges_after_fall > RESET_ENTRY_EDGES && edges_after_rise <= 64) begin
            if (lookup_req_valid !== 1'b0)
                fail($sformatf("lookup_req_valid high %0d cycles after rst_n release", edges_after_rise));
            if (refill_req_valid !== 1'b0)
                fail($sformatf("refill_req_valid high %0d cycles after rst_n release", edges_after_rise));
        end
    end

    always @(posedge clk) begin
        edges_in_reset <= (rst_n || reset_fall == $realtime) ? 0 : edges_in_reset + 1;
        if (!rst_n) begin
            since_release <= 0;
            if (edges_in_reset >= RESET_ENTRY_EDGES) begin
                if (header_in_ready !== 1'b0) fail("header_in_ready is not low while rst_n is asserted");
                if (header_out_valid !== 1'b0) fail("header_out_valid is not low while rst_n is asserted");
                if (lookup_req_valid !== 1'b0) fail("lookup_req_valid is not low while rst_n is asserted");
                if (refill_req_valid !== 1'b0) fail("refill_req_valid is not low while rst_n is asserted");
            end
            stale_lookup_in_reset <= stale_lookup_in_reset + int'(lookup_rsp_valid);
            stale_refill_in_reset <= stale_refill_in_reset + int'(refill_rsp_valid);
        end else if (core_reset_acted) begin
            since_release <= since_release + 1;
            if (since_release == 0)
                release_cycle <= cycle;
            if ($isunknown(header_in_ready)) fail("header_in_ready is unknown");
            if ($isunknown(header_out_last)) fail("header_out_last is unknown");
            if ($isunknown(lookup_req_valid)) fail("lookup_req_valid is unknown");
            if ($isunknown(refill_req_valid)) fail("refill_req_valid is unknown");
            if (since_release < 6) begin
                stale_lookup_early <= stale_lookup_early + int'(lookup_rsp_valid);
                stale_refill_early <= stale_refill_early + int'(refill_rsp_valid);
            end else if (since_release < 60) begin
                stale_lookup_window <= stale_lookup_window + int'(lookup_rsp_valid);
                stale_refill_window <= stale_refill_window + int'(refill_rsp_valid);
            end else if (since_release < 72) begin
                stale_lookup_late <= stale_lookup_late + int'(lookup_rsp_valid);
                stale_refill_late <= stale_refill_late + int'(refill_rsp_valid);
            end
        end
    end

    // From a random start the outputs keep their start values until the port
    // gate falls on the second edge in reset. The models begin one edge after
    // the port check above, at the fourth edge, which also covers a fall
    // inside the first edge's setup and hold window.
    always @(posedge clk)
        if (!rst_n && edges_in_reset >= RESET_ENTRY_EDGES)
            core_reset_acted <= 1'b1;

    // OUTPUTS ONLY AT THEIR CLOCK EDGES
    // Valid and ready outputs change only at a rising edge of their own
    // clock, even when a reset is asserted or released between edges.

    realtime     clk_edge = 0.0;
    realtime     pclk_edge = 0.0;
    int          off_edge_changes = 0;
    logic [4:0]  core_outputs = '0;
    logic [33:0] apb_outputs = '0;

    always @(posedge clk)
        clk_edge = $realtime;

    always @(posedge pclk)
        pclk_edge = $realtime;

    function automatic void off_edge(string names, string clock, realtime last_edge);
        off_edge_changes++;
        if (off_edge_changes <= 10)
            fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the last rising edge of %s (rst_n %b, presetn %b)",
                           names, $realtime, $realtime - last_edge, clock, rst_n, presetn));
    endfunction

    always @(header_in_ready or header_out_valid or header_out_last or lookup_req_valid or refill_req_valid) begin
        logic [4:0] now;
        string names;
        now = {header_in_ready, header_out_valid, header_out_last, lookup_req_valid, refill_req_valid};
        names = "";
        if (core_reset_acted && $realtime != clk_edge && now !== core_outputs) begin
            if (now[4] !== core_outputs[4]) names = {names, " header_in_ready"};
            if (now[3] !== core_outputs[3]) names = {names, " header_out_valid"};
            if (now[2] !== core_outputs[2]) names = {names, " header_out_last"};
            if (now[1] !== core_outputs[1]) names = {names, " lookup_req_valid"};
            if (now[0] !== core_outputs[0]) names = {names, " refill_req_valid"};
            off_edge(names.substr(1, names.len() - 1), "clk", clk_edge);
        end
        core_outputs = now;
    end

    always @(apb_ready or apb_slverr or apb_rdata) begin
        logic [33:0] now;
        string names;
        now = {apb_ready, apb_slverr, apb_rdata};
        names = "";
        if (apb_reset_acted && $realtime != pclk_edge && now !== apb_outputs) begin
            if (now[33] !== apb_outputs[33]) names = {names, " apb_ready"};
            if (now[32] !== apb_outputs[32]) names = {names, " apb_slverr"};
            if (now[31:0] !== apb_outputs[31:0]) names = {names, " apb_rdata"};
            off_edge(names.substr(1, names.len() - 1), "pclk", pclk_edge);
        end
        apb_outputs = now;
    end

    // INPUT BOOKKEEPING
    // A header whose first beat went in before the last core reset reaches the
    // distributor as a fragment, so it counts as one to drop.

    always @(posedge clk) begin
        if (!rst_n) begin
            headers_since_reset <= 0;
            fragments_since_reset <= 0;
        end else if (source_taken) begin
            if (source_taken_item >= 0 && (core_resets == 0 || source_taken_first_cycle >= release_cycle)) begin
                header_taken_cycle[source_taken_item] = source_taken_first_cycle;
                headers_taken++;
                headers_since_reset <= headers_since_reset + 1;
            end else begin
                fragments_since_reset <= fragments_since_reset + 1;
            end
        end
    end

    // SCOREBOARD

    function automatic logic [127:0] expected_beat(int header, int beat);
        return expected_lines[5 * header + 1 + beat];
    endfunction

    function automatic logic [63:0] expected_desc(int header);
        return expected_lines[5 * header][63:0];
    endfunction

    function automatic logic same_header(int header, logic [63:0] desc, logic [511:0] data);
        if ((desc & DESC_MASK) !== (expected_desc(header) & DESC_MASK))
            return 1'b0;
        for (int beat = 0; beat < 4; beat++)
            if (data[128*beat +: 128] !== expected_beat(header, beat))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic void describe_mismatch(int header, logic [63:0] desc, logic [511:0] data);
        if ((desc & DESC_MASK) !== (expected_desc(header) & DESC_MASK))
            fail($sformatf("header %0d: descriptor 0x%016h, expected 0x%016h (bits 58:56 masked)",
                           header, desc, expected_desc(header)));
        for (int beat = 0; beat < 4; beat++)
            if (data[128*beat +: 128] !== expected_beat(header, beat))
                fail($sformatf("header %0d beat %0d: 0x%032h, expected 0x%032h",
                               header, beat + 1, data[128*beat +: 128], expected_beat(header, beat)));
    endfunction

    always @(posedge clk) begin
        int found;
        if (sink_done) begin
            found = -1;
            if (out_count >= MAX_HEADERS || out_count >= expected_count + 64) begin
                fail("far more headers out than the traffic set holds");
            end else if (!subsequence) begin
                if (out_count >= expected_count)
                    fail($sformatf("header %0d out, but the set holds only %0d", out_count, expected_count));
                else if (sweep_header(out_count))
                    found = classify_sweep_header(out_count, sink_done_desc, sink_done_data);
                else if (!same_header(out_count, sink_done_desc, sink_done_data))
                    describe_mismatch(out_count, sink_done_desc, sink_done_data);
                else
                    found = out_count;
            end else begin
                for (int header = match_pointer; header < expected_count && found < 0; header++)
                    if (same_header(header, sink_done_desc, sink_done_data))
                        found = header;
                if (found < 0)
                    fail($sformatf("header out (descriptor 0x%016h) is not a later header of the expected stream after header %0d",
                                   sink_done_desc, match_pointer - 1));
                else
                    match_pointer = found + 1;
            end
            if (found >= 0)
                matched[found] = 1'b1;
            if (out_count < MAX_HEADERS) begin
                out_first_cycle[out_count] = sink_done_first_cycle;
                out_engine[out_count] = int'(sink_done_desc[58:56]);
            end
            out_count++;
            outputs_since_reset <= outputs_since_reset + 1;
        end
        if (!rst_n)
            outputs_since_reset <= 0;
    end

    // FILLER AFTER EVERY CORE RESET
    // The sink drops the filler, alone or run together with the beats of a cut
    // header, so every core reset, the first one included, costs one dropped
    // frame, and no header may come out between a reset and its filler.

    int   core_reset_pulses = 0;
    logic filler_due = 1'b0;

    always @(negedge rst_n)
        core_reset_pulses++;

    always @(posedge rst_n)
        filler_due = 1'b1;

    always @(posedge clk) begin
        if (sink_done && filler_due) begin
            fail($sformatf("header (descriptor 0x%016h) delivered after a core reset ahead of its filler", sink_done_desc));
            filler_due = 1'b0;
        end
        if (sink_dropped)
            filler_due = 1'b0;
    end

    task automatic wait_for_filler();
        wait (rst_n === 1'b1);
        @(posedge clk);
        for (int wait_cycle = 0; wait_cycle < 400 && filler_due; wait_cycle++)
            @(posedge clk);
        if (filler_due)
            fail("no dropped frame on header_out within 400 cycles of a core reset");
    endtask

    task automatic check_fillers();
        wait_for_filler();
        if (sink_frames_dropped != core_reset_pulses)
            fail($sformatf("the traffic manager dropped %0d frames after %0d core resets, expected one per reset",
                           sink_frames_dropped, core_reset_pulses));
    endtask

    // FILES

    function automatic logic file_exists(string path);
        int handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic logic need_file(string path);
        if (file_exists(path))
            return 1'b1;
        fail($sformatf("cannot open %s", path));
        return 1'b0;
    endfunction

    task automatic load_set(string name, int first, logic count_lookups);
        string path;
        int count;

        path = {cases, "/", name, "_in.hex"};
        if (need_file(path))
            source.load(path, first);
        path = {cases, "/", name, "_out.hex"};
        if (need_file(path))
            $readmemh(path, expected_lines, 5 * first);
        count_word[0] = '0;
        path = {cases, "/", name, "_count.hex"};
        if (need_file(path))
            $readmemh(path, count_word);
        count = int'(count_word[0]);
        if (count <= 0 || first + count > MAX_HEADERS) begin
            fail($sformatf("%s holds %0d headers, outside 1 to %0d", path, count, MAX_HEADERS - first));
            count = 0;
        end
        expected_count = first + count;
        if (count_lookups) begin
            path = {cases, "/", name, "_lookups.hex"};
            if (need_file(path)) begin
                $readmemh(path, lookups_word);
                expected_lookups = (first == 0) ? int'(lookups_word[0]) : expected_lookups + int'(lookups_word[0]);
            end
        end
    endtask

    task automatic load_files(logic count_lookups);
        string path;

        path = {cases, "/", (first_firmware != "") ? first_firmware : firmware, ".hex"};
        if (need_file(path))
            instruction_store.load(path);
        path = {cases, "/lookup_memory.hex"};
        if (need_file(path))
            lookup_memory.load(path);
        path = {cases, "/config.hex"};
        if (need_file(path))
            $readmemh(path, config_words);

        load_set(traffic, 0, count_lookups);
        first_count = expected_count;
        if (second_traffic != "")
            load_set(second_traffic, first_count, count_lookups);
        if (second_traffic == "watchdog")
            load_sweep_limits();
        if (firmware == "firmware_errors") begin
            path = {cases, "/redirect_lines.hex"};
            if (need_file(path))
                $readmemh(path, redirect_lines);
            redirect_armed = first_firmware == "";
        end
        for (int header = 0; header < expected_count; header++)
            if (expected_desc(header)[63])
                expected_errors = 1'b1;
    endtask

    // APB ACCESS
    // A normal access has 3 or 4 wait states, and up to 2 more right after another.

    localparam int APB_WAITS = 6;

    task automatic register_read(input logic [11:0] address, output logic [31:0] value);
        logic slverr;
        logic aborted;
        int waits;
        apb.access(1'b0, address, '0, value, slverr, aborted, waits);
        if (aborted || slverr)
            fail($sformatf("APB read of 0x%03h ended with %s", address, aborted ? "no answer" : "apb_slverr"));
        else if (waits > APB_WAITS)
            fail($sformatf("APB read of 0x%03h took %0d wait states", address, waits));
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic slverr;
        logic aborted;
        int waits;
        apb.access(1'b1, address, value, unused, slverr, aborted, waits);
        if (aborted || slverr)
            fail($sformatf("APB write of 0x%03h ended with %s", address, aborted ? "no answer" : "apb_slverr"));
        else if (waits > APB_WAITS)
            fail($sformatf("APB write of 0x%03h took %0d wait states", address, waits));
    endtask

    task automatic register_expect(input logic [11:0] address, input logic [31:0] value, input string name);
        logic [31:0] got;
        register_read(address, got);
        if (got !== value)
            fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, got, value));
    endtask

    // After a core reset the APB side may still see the core in reset, so
    // an access can end with apb_slverr for a few cycles. Retry until it does not.
    task automatic register_write_settled(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic slverr;
        logic aborted;
        int waits;
        for (int attempt = 0; attempt < 16; attempt++) begin
            apb.access(1'b1, address, value, unused, slverr, aborted, waits);
            if (!slverr && !aborted)
                return;
        end
        fail($sformatf("APB write of 0x%03h still refused 16 accesses after the core reset", address));
    endtask

    task automatic configure(logic settled);
        if (settled) begin
            register_write_settled(REG_HASH_BASE, config_words[0]);
        end else begin
            register_write(REG_HASH_BASE, config_words[0]);
        end
        register_write(REG_HASH_MASK, config_words[1]);
        register_write(REG_TRIE4_BASE, config_words[2]);
        register_write(REG_TRIE6_BASE, config_words[3]);
        if (use_watchdog_limit)
            register_write(REG_WATCHDOG_LIMIT, config_words[4]);
        if (watchdog_off)
            register_write(REG_WATCHDOG_LIMIT, 32'h0);
    endtask

    // RESETS

    task automatic assert_core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        core_resets++;
    endtask

    task automatic release_core_reset();
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic assert_apb_reset();
        @(negedge pclk);
        #1.7;
        presetn = 1'b0;
    endtask

    task automatic release_apb_reset();
        @(negedge pclk);
        presetn = 1'b1;
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_pclk(int count);
        repeat (count) @(posedge pclk);
    endtask

    task automatic start_up();
        #0.2;
        rst_n = 1'b0;
        presetn = 1'b0;
        wait_cycles(16);
        release_core_reset();
        release_apb_reset();
        wait_pclk(2);
    endtask

    // TRAFFIC

    task automatic queue_all_headers();
        for (int header = 0; header < expected_count; header++)
            source.push_header(header);
    endtask

    task automatic wait_for_outputs(int count);
        while (out_count < count)
            @(posedge clk);
    endtask

    task automatic drain(int cycles);
        wait_for_outputs(expected_count);
        wait_cycles(cycles);
    endtask

    // FINAL CHECKS

    task automatic check_counters(logic check_lookups);
        logic [31:0] value;

        register_expect(REG_SEQUENCE_ERRORS, 0, "SEQUENCE_ERRORS");
        register_expect(REG_HEADERS_DROPPED, fragments_since_reset, "HEADERS_DROPPED");
        register_expect(REG_PACKETS_OUT, outputs_since_reset, "PACKETS_OUT");
        register_expect(REG_PACKETS_IN, headers_since_reset, "PACKETS_IN");
        if (core_resets == 0)
            register_expect(REG_RESPONSES_DROPPED, lookup_strays_sent, "RESPONSES_DROPPED");
        if (lookup_strays_sent != lookup_strays)
            fail($sformatf("%0d of %0d stray lookup responses sent, too few contexts with one word in flight",
                           lookup_strays_sent, lookup_strays));
        if (!expected_errors)
            register_expect(REG_ENGINE_ERROR, 0, "ENGINE_ERROR");

        if (check_lookups) begin
            if (lookup_requests != expected_lookups)
                fail($sformatf("%0d lookup-memory requests, expected %0d for the %s%s set (one request set per launch)",
                               lookup_requests, expected_lookups, traffic,
                               (second_traffic != "") ? {" and ", second_traffic} : ""));
            register_read(REG_LOOKUPS, value);
            if (value > lookup_requests || value * 16 < lookup_requests)
                fail($sformatf("LOOKUPS reads %0d against %0d memory requests", value, lookup_requests));
        end
    endtask

    task automatic check_all_out();
        if (out_count != expected_count)
            fail($sformatf("%0d headers out, expected %0d", out_count, expected_count));
        if (source_pending != 0 || source_busy)
            fail("the source still holds headers that were never accepted");
    endtask

    // THROUGHPUT FIGURES
    // Steady state starts after the first 32 headers, once every engine has run both halves.

    task automatic report_figures();
        int first = 32;
        int final_header = out_count - 1;
        longint engine_sum = 0;
        int engine_intervals = 0;
        real cycles_per_packet;
        real engine_cycles_per_packet;

        if (final_header - first < 64) begin
            fail($sformatf("only %0d headers in the steady-state window, at least 64 needed", final_header - first));
            return;
        end
        cycles_per_packet = real'(out_first_cycle[final_header] - out_first_cycle[first]) / real'(final_header - first);

        // Every engine is enabled, so every engine must take its share of loads.
        for (int engine = 0; engine < 8; engine++) begin
            int previous = -1;
            int handed_back = 0;
            for (int header = first; header <= final_header; header++) begin
                if (out_engine[header] != engine)
                    continue;
                if (previous >= 0) begin
                    engine_sum += out_first_cycle[header] - previous;
                    engine_intervals++;
                end
                previous = out_first_cycle[header];
                handed_back++;
            end
            if (handed_back == 0)
                fail($sformatf("engine %0d handed back no header in the steady-state window", engine));
        end
        if (engine_intervals == 0) begin
            fail("no engine handed back two headers in the steady-state window");
            return;
        end
        engine_cycles_per_packet = real'(engine_sum) / real'(engine_intervals);

        $display("FIGURE cycles_per_packet %0.2f", cycles_per_packet);
        $display("FIGURE engine_cycles_per_packet %0.2f", engine_cycles_per_packet);
    endtask

    // BEFORE TRAFFIC

    // Headers kept back for the directed cases after the main traffic are queued there.
    task automatic queue_headers();
        int lengths [0:5] = '{2, 1, 6, 3, 5, 8};       // 8 looks like a whole header after its fourth beat
        int places [0:5] = '{3, 10, 17, 25, 30, 34};
        int fragment = 0;
        int count = expected_count;

        if (test == "latency_max")
            count = first_count;
        if (test == "reset_core")
            count = first_count - BOUND_HEADERS;
        if (test == "malformed")
            count = expected_count - SPACED_HEADERS - CREDIT_HEADERS;
        if (test == "errors")
            count = first_count - 1;
        for (int header = 0; header < count; header++) begin
            if (test == "malformed" && fragment < 6 && header == places[fragment]) begin
                source.push_fragment(lengths[fragment]);
                fragment++;
            end
            source.push_header(header);
        end
    endtask

    // Reset values, read and write, unmapped addresses and read-only registers
    task automatic check_register_map();
        logic [11:0] addresses [0:13] = '{REG_ID, REG_ENGINE_ENABLE, REG_WATCHDOG_LIMIT, REG_ENGINE_ERROR,
                                          REG_HASH_BASE, REG_HASH_MASK, REG_TRIE4_BASE, REG_TRIE6_BASE,
                                          REG_PACKETS_IN, REG_PACKETS_OUT, REG_HEADERS_DROPPED, REG_LOOKUPS,
                                          REG_RESPONSES_DROPPED, REG_SEQUENCE_ERRORS};
        logic [31:0] reset_values [0:13] = '{ID_VALUE, 32'h0000_00FF, 32'h0000_0800, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
        logic [11:0] writable [0:5] = '{REG_ENGINE_ENABLE, REG_WATCHDOG_LIMIT, REG_HASH_BASE,
                                         REG_HASH_MASK, REG_TRIE4_BASE, REG_TRIE6_BASE};
        logic [31:0] patterns [0:5] = '{32'h0000_005A, 32'h0000_1234, 32'h00AB_CDE0,
                                         32'h0012_3456, 32'h00FE_DCB0, 32'h0123_4560};
        logic [11:0] unmapped [0:3] = '{12'h038, 12'h040, 12'h7FC, 12'hFFC};
        logic [11:0] read_only [0:1] = '{REG_ID, REG_PACKETS_IN};
        logic [11:0] narrow [0:2] = '{REG_ENGINE_ENABLE, REG_WATCHDOG_LIMIT, REG_HASH_MASK};
        logic [31:0] narrow_ones [0:2] = '{32'h0000_00FF, 32'h0000_FFFF, 32'h00FF_FFFF};
        logic [31:0] value;
        logic slverr;
        logic aborted;
        int waits;

        for (int index = 0; index < 14; index++)
            register_expect(addresses[index], reset_values[index], "reset value");

        for (int index = 0; index < 6; index++)
            register_write(writable[index], patterns[index]);
        for (int index = 0; index < 6; index++)
            register_expect(writable[index], patterns[index], "written value");

        for (int index = 0; index < 4; index++) begin
            apb.access(1'b0, unmapped[index], '0, value, slverr, aborted, waits);
            if (aborted || !slverr || value !== 0)
                fail($sformatf("read of unmapped 0x%03h: slverr %b, data 0x%08h, expected apb_slverr and 0",
                               unmapped[index], slverr, value));
            apb.access(1'b1, unmapped[index], 32'hFFFF_FFFF, value, slverr, aborted, waits);
            if (aborted || !slverr)
                fail($sformatf("write to unmapped 0x%03h ended without apb_slverr", unmapped[index]));
        end
        for (int index = 0; index < 2; index++)
            apb.access(1'b1, read_only[index], 32'h1234_5678, value, slverr, aborted, waits);
        for (int index = 0; index < 6; index++)
            register_expect(writable[index], patterns[index], "value after writes elsewhere");
        for (int index = 0; index < 2; index++)
            register_expect(read_only[index], (index == 0) ? ID_VALUE : 32'h0, "read-only value after a write");

        // Bits not listed read 0, and apb_addr[1:0] is ignored.
        for (int index = 0; index < 3; index++)
            register_write(narrow[index], 32'hFFFF_FFFF);
        for (int index = 0; index < 3; index++)
            register_expect(narrow[index], narrow_ones[index], "value after writing ones");
        register_expect(REG_ID | 12'h003, ID_VALUE, "ID at a byte offset");
    endtask

    // DURING TRAFFIC

    // Only engine 0 takes new load credits at first, so every lookup of the
    // early headers comes from one requester. Engines 1 to 7 hold one credit each
    // from reset, which the first headers use up, so the headers of the two
    // directed cases that follow all run on engine 0.
    localparam int SINGLE_REQUESTER_HEADERS = 12;
    localparam int BOTH_HALVES_HEADERS = 3;
    localparam int ONE_ENGINE_HEADERS = SINGLE_REQUESTER_HEADERS + BOTH_HALVES_HEADERS + 1;
    localparam int UNLOAD_WAIT_CYCLES = 1500;      // far longer than three headers take on one engine

    task automatic single_requester_phase();
        int held = SINGLE_REQUESTER_HEADERS + BOTH_HALVES_HEADERS;

        wait_for_outputs(SINGLE_REQUESTER_HEADERS);

        // Case "both halves unloading": the first header waits in the completion
        // unit, so the other two are handed back into both halves and wait there.
        sink_stop = 1'b1;
        source_item_limit = held;
        while (headers_taken < held)
            @(posedge clk);
        wait_cycles(UNLOAD_WAIT_CYCLES);
        if (out_count != SINGLE_REQUESTER_HEADERS)
            fail($sformatf("%0d headers out while header_out_ready was held low", out_count - SINGLE_REQUESTER_HEADERS));
        sink_stop = 1'b0;
        wait_for_outputs(held);

        // Case "grant before done": with the output empty and every lookup at 64
        // cycles, the grant reaches the engine long before its program is done.
        lookup_latency_min = 64;
        lookup_latency_max = 64;
        source_item_limit = ONE_ENGINE_HEADERS;
        wait_for_outputs(ONE_ENGINE_HEADERS);
        lookup_latency_min = 16;
        lookup_latency_max = 16;

        register_write(REG_ENGINE_ENABLE, 32'h0000_00FF);
        source_item_limit = MAX_ITEMS;
    endtask

    task automatic check_single_requester();
        int taken [0:7];
        for (int engine = 0; engine < 8; engine++)
            taken[engine] = 0;
        for (int header = 0; header < SINGLE_REQUESTER_HEADERS; header++)
            taken[out_engine[header]]++;
        for (int engine = 1; engine < 8; engine++)
            if (taken[engine] > 1)
                fail($sformatf("engine %0d took %0d headers while disabled, at most 1 allowed", engine, taken[engine]));
        for (int header = SINGLE_REQUESTER_HEADERS; header < ONE_ENGINE_HEADERS; header++)
            if (out_engine[header] != 0)
                fail($sformatf("header %0d ran on engine %0d while only engine 0 was enabled", header, out_engine[header]));
    endtask

    // Every engine holds a header without an error in one half and one with an
    // error in the other, both handed back and waiting to unload, and then takes
    // a third header while the second still waits. Each must keep its own error bit.
    task automatic errors_in_both_halves();
        sink_stop = 1'b1;
        while (headers_taken < 16)
            @(posedge clk);
        wait_cycles(UNLOAD_WAIT_CYCLES);
        sink_stop = 1'b0;
    endtask

    // WATCHDOG COUNT PAST 16 BITS
    // The last header of the errors set is an endless program, kept back for
    // this case. It runs alone with the watchdog off for longer than the 16-bit
    // count can hold, so the count must stay at its top. A limit written then
    // hands the packet back at once, where a count that had wrapped would make
    // it wait for most of the limit again.

    localparam int LONG_WORK_CYCLES = 66000;
    localparam logic [31:0] LATE_LIMIT = 32'h0000_4000;
    localparam int PROMPT_CYCLES = 400;

    task automatic watchdog_past_count_range();
        int header = first_count - 1;
        int written;

        wait_for_outputs(header);
        register_write(REG_WATCHDOG_LIMIT, 32'h0);
        source.push_header(header);
        while (headers_taken < first_count)
            @(posedge clk);
        wait_cycles(LONG_WORK_CYCLES);
        if (out_count != header)
            fail("the endless header came back while the watchdog was off");

        register_write(REG_WATCHDOG_LIMIT, LATE_LIMIT);
        written = cycle;
        while (out_count == header && cycle - written < PROMPT_CYCLES)
            @(posedge clk);
        if (out_count == header)
            fail($sformatf("the endless header was not back %0d cycles after WATCHDOG_LIMIT was set to 0x%0h below its %0d cycles of work",
                           PROMPT_CYCLES, LATE_LIMIT, LONG_WORK_CYCLES));
    endtask

    // SPACED HEADERS ON ONE ENGINE
    // The credits that engines 1 to 7 gave before the enable write go to the
    // first CREDIT_HEADERS headers after it, so the spaced ones run on engine 0.

    localparam int SPACED_HEADERS = 3;
    localparam int CREDIT_HEADERS = 8;

    task automatic spaced_headers_on_one_engine();
        int first = expected_count - SPACED_HEADERS;

        wait_for_outputs(first - CREDIT_HEADERS);
        register_write(REG_ENGINE_ENABLE, 32'h0000_0001);
        for (int header = first - CREDIT_HEADERS; header < first; header++)
            source.push_header(header);
        wait_for_outputs(first);

        // Case "spaced headers on one engine": the second header's load begins
        // after the first has left, so it must go to the half the engine switches to next.
        source.push_header(first);
        wait_for_outputs(first + 1);
        source.push_header(first + 1);
        source.push_header(first + 2);
        wait_for_outputs(expected_count);
        for (int header = first; header < expected_count; header++)
            if (out_engine[header] != 0)
                fail($sformatf("spaced header %0d ran on engine %0d while only engine 0 was enabled", header, out_engine[header]));
        register_write(REG_ENGINE_ENABLE, 32'h0000_00FF);
    endtask

    // CORE RESET IN MID-TRAFFIC

    // Reset with the source stopped after two beats, and optionally the sink too.
    // The holds go up only while lookups (and refills) are in flight, and are
    // dropped again if the traffic has moved on by the time both are in place.
    // The source presents its third beat through the reset, so header_in sees
    // valid in the first cycle after it.
    task automatic core_reset_mid_traffic(logic hold_output, logic need_refill, int length);
        int start = cycle;
        logic lined_up = 1'b0;

        while (!lined_up) begin
            while (!(lookup_outstanding > 0 && (!need_refill || refill_outstanding > 0)) && cycle - start < 8000)
                @(posedge clk);
            source_hold = 1'b1;
            sink_hold_after = hold_output ? 2 : 0;
            for (int wait_hold = 0; wait_hold < 400 && !(source_held && (!hold_output || sink_held)); wait_hold++)
                @(posedge clk);
            for (int wait_flight = 0; wait_flight < 300 && source_held && (!hold_output || sink_held)
                 && !(lookup_outstanding > 0 && (!need_refill || refill_outstanding > 0)); wait_flight++)
                @(posedge clk);
            lined_up = source_held && (!hold_output || sink_held) && lookup_outstanding > 0
                       && (!need_refill || refill_outstanding > 0);
            if (!lined_up) begin
                if (cycle - start >= 8000) begin
                    fail($sformatf("no moment with the input%s mid-header and lookups%s in flight within 8000 cycles",
                                   hold_output ? " and output" : "", need_refill ? " and refills" : ""));
                    finish_run();
                end
                source_hold = 1'b0;
                sink_hold_after = 0;
                wait_cycles(7);
            end
        end
        $display("core reset at cycle %0d: %0d lookups and %0d refill lines in flight", cycle, lookup_outstanding, refill_outstanding);

        source_enable = 1'b0;
        assert_core_reset();
        clear_stale_counts();
        source_hold = 1'b0;
        sink_hold_after = 0;
        wait_cycles(length);
        release_core_reset();
        subsequence = 1'b1;

        recover_from_core_reset(need_refill);
    endtask

    // First access in the first pclk cycle after the release. The APB side can
    // still see the core in reset, which ends the access with apb_slverr.
    task automatic reconfigure_after_core_reset();
        logic [31:0] value;
        logic slverr;
        logic aborted;
        int waits;

        apb.access(1'b0, REG_ID, '0, value, slverr, aborted, waits);
        if (aborted)
            fail("the first APB access after the core reset got no answer");
        else if (!slverr && value !== ID_VALUE)
            fail($sformatf("the first APB access after the core reset read ID as 0x%08h", value));
        configure(1'b1);
        register_expect(REG_HASH_BASE, config_words[0], "HASH_BASE after reconfiguration");
    endtask

    task automatic recover_from_core_reset(logic need_refill);
        reconfigure_after_core_reset();

        // The cut header's last two beats must reach the distributor and be dropped.
        while (source_busy || since_release < 80)
            @(posedge clk);
        if (fragments_since_reset != 1)
            fail($sformatf("%0d runs of beats went in after the reset, expected only the cut header's last two",
                           fragments_since_reset));
        register_expect(REG_HEADERS_DROPPED, 1, "HEADERS_DROPPED after the cut input header");
        check_stale_responses(need_refill);
        source_enable = 1'b1;
    endtask

    task automatic clear_stale_counts();
        stale_lookup_in_reset = 0;
        stale_lookup_early = 0;
        stale_lookup_window = 0;
        stale_lookup_late = 0;
        stale_refill_in_reset = 0;
        stale_refill_early = 0;
        stale_refill_window = 0;
        stale_refill_late = 0;
    endtask

    task automatic check_stale_responses(logic need_refill);
        logic [31:0] value;
        int low = stale_lookup_window + stale_refill_window;
        int high = stale_lookup_early + stale_lookup_window + stale_lookup_late
                   + stale_refill_early + stale_refill_window + stale_refill_late;

        $display("stale responses: %0d lookup and %0d refill beats in reset, %0d and %0d in the 64 cycles after",
                 stale_lookup_in_reset, stale_refill_in_reset,
                 stale_lookup_early + stale_lookup_window + stale_lookup_late,
                 stale_refill_early + stale_refill_window + stale_refill_late);
        if (stale_lookup_early + stale_lookup_window == 0)
            fail("no lookup response arrived after the reset ended, so the drop window went untested");
        if (need_refill && stale_refill_early + stale_refill_window == 0)
            fail("no refill beat arrived after the reset ended, so the drop window went untested");
        register_read(REG_RESPONSES_DROPPED, value);
        if (value < low || value > high)
            fail($sformatf("RESPONSES_DROPPED reads %0d, expected %0d to %0d", value, low, high));
    endtask

    task automatic core_resets_in_traffic();
        // Cold caches: refills and lookups in flight, input cut after two beats
        core_reset_mid_traffic(1'b0, 1'b1, 12);

        // Warm: output also cut after two beats
        while (source_items_done < first_count / 2)
            @(posedge clk);
        core_reset_mid_traffic(1'b1, 1'b0, 9);
        wait_for_filler();
        if (sink_dropped_length <= 5)
            fail("the second core reset did not cut an output header");
    endtask

    task automatic wait_for_surviving_headers(int count);
        while (source_pending != 0 || source_busy || !matched[count - 1])
            @(posedge clk);
        wait_cycles(300);
        for (int header = 0; header < count; header++)
            if (header_taken_cycle[header] >= release_cycle && !matched[header])
                fail($sformatf("header %0d went in after the last core reset but never came out", header));
    endtask

    // STALE RESPONSES AT THE BOUND
    // The last BOUND_HEADERS headers of the set are kept for these cases. They run
    // on an idle cluster, so the cut lookups take the lowest tags and the first
    // lookup after the reset takes tag 0 again as soon as the drop window allows.

    localparam int BOUND_HEADERS = 5;
    localparam int BOUND_RESET_CYCLES = 8;

    task automatic stale_responses_at_bound();
        int first = first_count - BOUND_HEADERS;

        // Case "stale response at the bound" with one tag, then "first lookup after reset"
        cut_lookups_at_bound(first, 1);
        first_lookup_after_reset(first + 1);

        // Case "stale response at the bound" with two tags, answered in reverse order
        cut_lookups_at_bound(first + 2, 2);
        first_lookup_after_reset(first + 4);
    endtask

    // The first request of the cut headers is answered exactly 64 cycles after
    // it is taken, and every later one a cycle before that. rst_n falls right
    // after the edge that takes the first request on the last tag needed.
    int bound_stale_lookups = 0;

    task automatic cut_lookups_at_bound(int first_header, int tags);
        int start = cycle;
        int first_tag = -1;
        int first_cycle = 0;
        int tags_taken = 0;

        while (lookup_outstanding != 0 || refill_outstanding != 0 || source_busy)
            @(posedge clk);
        for (int header = first_header; header < first_header + tags; header++)
            source.push_header(header);

        while (tags_taken < tags) begin
            @(negedge clk);
            if (cycle - start > 4000) begin
                fail($sformatf("headers %0d on: %0d of %0d tags requested after 4000 cycles",
                               first_header, tags_taken, tags));
                finish_run();
            end
            if (lookup_req_valid === 1'b1 && lookup_req_ready) begin
                if (first_tag < 0) begin
                    first_tag = int'(lookup_req_tag[3:0]);
                    first_cycle = cycle;
                    lookup_latency_min = 64;
                    tags_taken = 1;
                end else begin
                    if (cycle - first_cycle > 60) begin
                        fail($sformatf("a second tag was requested %0d cycles after the first, too late to answer first",
                                       cycle - first_cycle));
                        finish_run();
                    end
                    lookup_latency_min = 63 - (cycle - first_cycle);
                    if (int'(lookup_req_tag[3:0]) != first_tag)
                        tags_taken = 2;
                end
                lookup_latency_max = lookup_latency_min;
            end
        end

        assert_core_reset();
        bound_stale_lookups = lookup_outstanding;
        clear_stale_counts();
        source_enable = 1'b0;
        $display("core reset at cycle %0d: %0d lookup requests on %0d tags in flight, the first answered at the bound",
                 cycle, bound_stale_lookups, tags);
        lookup_latency_min = 40;
        lookup_latency_max = 40;
        wait_cycles(BOUND_RESET_CYCLES);
        release_core_reset();
    endtask

    // The program holds its first load on the slot of its first launch, so the
    // return releases a held load on a tag that a stale response was due on.
    task automatic first_lookup_after_reset(int header);
        logic [31:0] value;
        int low;
        int high;

        reconfigure_after_core_reset();
        source.push_header(header);
        source_enable = 1'b1;
        while (!matched[header])
            @(posedge clk);

        if (stale_lookup_in_reset + stale_lookup_early + stale_lookup_late != 0
            || stale_lookup_window != bound_stale_lookups)
            fail($sformatf("of %0d cut lookups, %0d were answered in the reset and %0d, %0d and %0d in the three parts of the window",
                           bound_stale_lookups, stale_lookup_in_reset, stale_lookup_early, stale_lookup_window, stale_lookup_late));
        low = bound_stale_lookups + stale_refill_window;
        high = bound_stale_lookups + stale_refill_early + stale_refill_window + stale_refill_late;
        register_read(REG_RESPONSES_DROPPED, value);
        if (value < low || value > high)
            fail($sformatf("RESPONSES_DROPPED reads %0d after %0d cut lookups, expected %0d to %0d",
                           value, bound_stale_lookups, low, high));
    endtask

    // APB RESET ALONE
    // presetn is asserted k pclk cycles into an access, for k from 0 to 9, which
    // covers the setup and access phases and the handshake's return to idle.
    // Odd steps are writes whose setup cycle has ended, so the core must have
    // done them. The access in the first cycle after each release must read
    // the right value.

    task automatic apb_resets_in_traffic();
        logic [11:0] targets [0:3] = '{REG_ID, REG_HASH_BASE, REG_TRIE6_BASE, REG_HASH_MASK};
        logic [31:0] expected [0:3];
        logic [11:0] target;
        logic [31:0] value;
        logic [31:0] cut_value;
        logic slverr;
        logic aborted;
        int waits;

        expected = '{ID_VALUE, config_words[0], config_words[3], config_words[1]};

        for (int step = 0; step < 10; step++) begin
            wait_pclk(3);
            fork
                begin
                    apb.access(step[0], step[0] ? REG_WATCHDOG_LIMIT : REG_TRIE4_BASE, 32'h0000_0900 + step,
                               cut_value, slverr, aborted, waits);
                    if (!step[0] && !aborted && !slverr && cut_value !== config_words[2])
                        fail($sformatf("read cut by presetn returned 0x%08h", cut_value));
                end
                begin
                    wait_pclk(step);
                    assert_apb_reset();
                end
            join
            wait_pclk(3);
            release_apb_reset();

            target = step[0] ? REG_WATCHDOG_LIMIT : targets[(step / 2) % 4];
            apb.access(1'b0, target, '0, value, slverr, aborted, waits, 1'b1);
            if (aborted || slverr)
                fail($sformatf("first access after presetn (step %0d) ended with %s", step, aborted ? "no answer" : "apb_slverr"));
            else if (value !== (step[0] ? 32'h0000_0900 + step : expected[(step / 2) % 4]))
                fail($sformatf("first access after presetn (step %0d) read 0x%08h from 0x%03h, expected 0x%08h",
                               step, value, target, step[0] ? 32'h0000_0900 + step : expected[(step / 2) % 4]));
        end
    endtask

    // LOOKUP RESPONSES IN ANY ORDER
    // The second set starts once the first is out and the memory is idle. Its
    // first half runs with every response free to pass any other, its second
    // half also with each hash key word held back until the result word of its
    // entry has returned. Latencies are 4 to 40 cycles and the memory never
    // stalls, because a key word held back must still meet the 64-cycle bound.

    int pairs_before = 0;
    int reversed_before = 0;
    int reversed_free = 0;

    task automatic reorder_responses();
        int half = first_count + (expected_count - first_count) / 2;

        wait_for_outputs(first_count);
        while (lookup_outstanding != 0)
            @(posedge clk);
        lookup_latency_min = 4;
        lookup_latency_max = 40;
        lookup_ready_percent = 100;
        lookup_stall_period = 0;
        lookup_any_order = 1'b1;
        store_latency = 24;
        pairs_before = lookup_pairs;
        reversed_before = lookup_pairs_reversed;
        for (int header = first_count; header < expected_count; header++)
            source.push_header(header);

        while (headers_taken < half)
            @(posedge clk);
        reversed_free = lookup_pairs_reversed - reversed_before;
        lookup_result_first = 1'b1;
    endtask

    task automatic check_reordered_pairs();
        int reversed_held = lookup_pairs_reversed - reversed_before - reversed_free;
        $display("%s: %0d hash entries, the result word first in %0d while the order was free and in %0d once key words were held back",
                 second_traffic, lookup_pairs - pairs_before, reversed_free, reversed_held);
        if (reversed_free == 0 || reversed_held == 0)
            fail("no hash entry had its result word returned first in one of the two halves of the reordered set");
    endtask

    // CUT TRAFFIC, COMMON STEPS
    // After a reset at any point the cut input header, if any, reaches the
    // distributor as one fragment.

    task automatic recover_from_cut(logic check_stale);
        reconfigure_after_core_reset();
        while (source_busy || since_release < 80)
            @(posedge clk);
        register_expect(REG_HEADERS_DROPPED, fragments_since_reset, "HEADERS_DROPPED after the cut input header");
        if (check_stale)
            check_stale_responses(1'b0);
        source_enable = 1'b1;
    endtask

    // The first headers taken whole after the release must all reach the scoreboard.
    task automatic check_headers_after_release(int count);
        int start = cycle;
        int waiting [$];

        while (headers_since_reset < count && cycle - start < 8000)
            @(posedge clk);
        for (int header = 0; header < expected_count; header++)
            if (header_taken_cycle[header] >= release_cycle)
                waiting.push_back(header);
        if (waiting.size() < count)
            fail($sformatf("only %0d headers went in within 8000 cycles of the core reset", waiting.size()));
        start = cycle;
        foreach (waiting[index])
            while (!matched[waiting[index]] && cycle - start < 3000)
                @(posedge clk);
        foreach (waiting[index])
            if (!matched[waiting[index]])
                fail($sformatf("header %0d went in after the core reset but never reached the scoreboard", waiting[index]));
    endtask

    // RESETS BETWEEN CLOCK EDGES
    // rst_n and presetn fall at fractions of their clock period after an edge
    // at which a beat moved on header_out or header_in, or apb_ready was high.
    // The off-edge check and the usual cut-traffic rules do the judging.

    localparam int EDGE_OFFSETS = 4;
    localparam int EDGE_RESET_CYCLES = 8;

    real edge_fractions [0:EDGE_OFFSETS-1] = '{0.1, 0.3, 0.5, 0.8};

    task automatic wait_for_busy_port(logic input_side);
        int start = cycle;
        string port = input_side ? "header_in" : "header_out";
        do begin
            @(posedge clk);
            if (cycle - start > 8000) begin
                fail($sformatf("no beat on %s with lookups in flight within 8000 cycles", port));
                finish_run();
            end
        end while (!(lookup_outstanding > 0 && (input_side ? header_in_valid && header_in_ready
                                                            : header_out_valid && header_out_ready && header_in_valid)));
    endtask

    task automatic apb_resets_between_edges();
        logic [31:0] value;
        logic slverr;
        logic aborted;
        int waits;

        for (int index = 0; index < EDGE_OFFSETS; index++) begin
            wait_pclk(3);
            fork
                begin
                    apb.access(1'b0, REG_HASH_MASK, '0, value, slverr, aborted, waits);
                    if (!aborted && (slverr || value !== config_words[1]))
                        fail($sformatf("read ending as presetn falls: slverr %b, data 0x%08h", slverr, value));
                end
                begin
                    @(posedge apb_ready);
                    #(edge_fractions[index] * 10.0);
                    presetn = 1'b0;
                end
            join
            $display("presetn asserted %0.1f of a pclk period after an edge, with apb_ready high and %0d of %0d headers out",
                     edge_fractions[index], out_count, expected_count);
            wait_pclk(3);
            release_apb_reset();
            apb.access(1'b0, REG_TRIE4_BASE, '0, value, slverr, aborted, waits, 1'b1);
            if (aborted || slverr || value !== config_words[2])
                fail($sformatf("first access after presetn: slverr %b, aborted %b, data 0x%08h, expected 0x%08h",
                               slverr, aborted, value, config_words[2]));
        end
    endtask

    task automatic core_resets_between_edges();
        for (int index = 0; index < EDGE_OFFSETS; index++) begin
            real offset = edge_fractions[index] * period_ns;
            string port = index[0] ? "header_in" : "header_out";

            wait_for_busy_port(index[0]);
            source_enable = 1'b0;
            #(offset);
            rst_n = 1'b0;
            core_resets++;
            clear_stale_counts();
            $display("core reset %0.1f of a period after a beat on %s at cycle %0d: %0d lookups in flight",
                     edge_fractions[index], port, cycle, lookup_outstanding);
            wait_cycles(EDGE_RESET_CYCLES);
            #(offset);
            rst_n = 1'b1;
            subsequence = 1'b1;

            recover_from_cut(1'b1);
            check_headers_after_release(6);
        end
    endtask

    // OUTPUT HEADER CUT AFTER ONE TO THREE BEATS
    // The sink stops after k beats of a header and the core is reset. The cut
    // beats and the filler make one frame of k + 5 beats, which the sink drops.

    task automatic cut_output_headers();
        for (int beats = 1; beats <= 3; beats++) begin
            int start = cycle;
            int dropped_before;

            sink_hold_after = beats;
            while (!(sink_held && header_out_valid) && cycle - start < 4000)
                @(posedge clk);
            if (!(sink_held && header_out_valid)) begin
                fail($sformatf("header_out never waited after %0d beats of a header within 4000 cycles", beats));
                finish_run();
            end
            source_enable = 1'b0;
            dropped_before = sink_frames_dropped;
            assert_core_reset();
            clear_stale_counts();
            $display("core reset at cycle %0d with %0d beats of a header taken on header_out", cycle, beats);
            wait_cycles(4);
            sink_hold_after = 0;
            wait_cycles(6);
            release_core_reset();
            subsequence = 1'b1;

            wait_for_filler();
            if (sink_frames_dropped != dropped_before + 1 || sink_dropped_length != beats + 5)
                fail($sformatf("after a header cut at %0d beats the sink dropped %0d frames, the last of %0d beats, expected one of %0d",
                               beats, sink_frames_dropped - dropped_before, sink_dropped_length, beats + 5));
            recover_from_cut(1'b0);
            check_headers_after_release(6);
        end
    endtask

    // The second set runs after the cases at the bound, first with core resets
    // between clock edges and then with output headers cut after one to three beats.
    task automatic core_resets_in_second_set();
        lookup_latency_min = 40;
        lookup_latency_max = 40;
        store_latency = 24;
        for (int header = first_count; header < expected_count; header++)
            source.push_header(header);
        source_enable = 1'b1;
        core_resets_between_edges();

        lookup_latency_min = 24;
        lookup_latency_max = 24;
        cut_output_headers();
        last_beat_at_reset_entry();
    endtask

    // LAST OUTPUT BEAT AT THE EDGE WHERE THE RESET ACTS
    // The sink holds the fourth beat of a header, rst_n falls half a cycle after
    // an edge, and the sink raises ready at the next edge, so the beat moves at
    // the second edge after the fall: the last edge before the valid outputs
    // fall. The header arrives whole, and the counters, which that same edge
    // puts into reset, must read 0 after the release: PACKETS_OUT counts no
    // packet sent before the reset.

    task automatic last_beat_at_reset_entry();
        int start = cycle;
        int out_before;

        sink_hold_after = 3;
        while (!(sink_held && header_out_valid) && cycle - start < 4000)
            @(posedge clk);
        if (!(sink_held && header_out_valid)) begin
            fail("header_out never waited with the fourth beat of a header within 4000 cycles");
            finish_run();
        end
        source_enable = 1'b0;
        out_before = out_count;
        @(negedge clk);
        rst_n = 1'b0;
        core_resets++;
        sink_hold_after = 0;
        clear_stale_counts();
        $display("core reset at cycle %0d with the fourth beat of a header waiting on header_out", cycle);
        @(posedge clk);
        @(negedge clk);
        if (!(header_out_valid === 1'b1 && header_out_ready === 1'b1 && header_out_last === 1'b1))
            fail($sformatf("the fourth beat was not offered and taken before the reset's second edge (valid %b, ready %b, last %b)",
                           header_out_valid, header_out_ready, header_out_last));
        wait_cycles(8);
        if (out_count != out_before + 1)
            fail($sformatf("%0d whole headers arrived across the reset, expected the one whose last beat moved at its second edge",
                           out_count - out_before));
        release_core_reset();
        subsequence = 1'b1;

        wait_for_filler();
        reconfigure_after_core_reset();
        register_expect(REG_PACKETS_OUT, 0, "PACKETS_OUT after a core reset whose second edge took a header's last beat");
        while (source_busy || since_release < 80)
            @(posedge clk);
        register_expect(REG_HEADERS_DROPPED, fragments_since_reset, "HEADERS_DROPPED after the cut input header");
        source_enable = 1'b1;
        check_headers_after_release(6);
    endtask

    // SHORT CORE RESETS DURING A WRITE
    // The write's setup phase is at the pclk edge t0. rst_n is low from t0 + 3
    // to t0 + 14 ns, then from t0 + 3 to t0 + 6 ns, then for 1 to 12 ns from
    // every whole ns of the first pclk period. Every access must end within
    // 16 pclk cycles of its setup phase, and the register must read its reset
    // value once the core is up. The sweep is made twice, first with the bus
    // idle before the write and then with the write right behind a read, while
    // the block still waits for the read's acknowledge to fall.

    localparam int APB_BOUND = 16;

    int short_writes_slverr = 0;
    int short_writes_okay = 0;

    task automatic short_core_reset_during_write(real start, real width, int index, logic behind_read);
        logic [11:0] address = index[0] ? REG_WATCHDOG_LIMIT : REG_HASH_BASE;
        logic [31:0] written = index[0] ? 32'h0000_0100 + 32'(index) : 32'h0001_0000 + 32'(32 * index);
        logic [31:0] reset_value = index[0] ? 32'h0000_0800 : 32'h0000_0000;
        string place = behind_read ? ", behind a read" : "";
        string setting = $sformatf("rst_n low for %0.0f ns from t0 + %0.0f ns%s", width, start, place);
        logic [31:0] unused;
        logic slverr;
        logic aborted;
        int waits;

        wait_pclk(3);
        if (behind_read)
            register_read(REG_ID, unused);
        fork
            apb.access(1'b1, address, written, unused, slverr, aborted, waits);
            begin
                do
                    @(posedge pclk);
                while (!(apb_sel === 1'b1 && apb_enable === 1'b0));
                #(start);
                rst_n = 1'b0;
                core_resets++;
                #(width);
                rst_n = 1'b1;
            end
        join

        if (aborted)
            fail($sformatf("write with %s got no answer", setting));
        else if (waits + 1 > APB_BOUND)
            fail($sformatf("write with %s ended %0d pclk cycles after its setup phase, more than %0d",
                           setting, waits + 1, APB_BOUND));
        if (slverr)
            short_writes_slverr++;
        else
            short_writes_okay++;

        first_access_after_core_reset();
        wait_for_filler();
        register_expect(address, reset_value, $sformatf("register after a write with %s", setting));
    endtask

    task automatic short_core_resets_during_writes();
        int index = 0;

        first_access_after_core_reset();
        for (int behind_read = 0; behind_read < 2; behind_read++) begin
            short_core_reset_during_write(3.0, 11.0, index++, behind_read[0]);
            short_core_reset_during_write(3.0, 3.0, index++, behind_read[0]);
            for (int width = 1; width <= 12; width++)
                for (int start = 0; start < 10; start++)
                    short_core_reset_during_write(real'(start), real'(width), index++, behind_read[0]);
        end
        $display("%0d writes met a short core reset: %0d ended with apb_slverr, %0d without",
                 index, short_writes_slverr, short_writes_okay);
    endtask

    // WRITES ACROSS A SECOND SHORT CORE RESET
    // A core reset of 2 to 6 cycles is followed by writes to TRIE4_BASE back to
    // back, and a second reset pulse of one clk period or 200 ps falls 36 to
    // 60 ns after the first release, in half-clk steps, while the core side
    // comes up. The writes stop with the first one set up at or after the
    // pulse. pclk needs two edges to see the core down and two more to see it
    // up again, so a write set up within two pclk periods of the pulse is
    // either raised before pclk saw the reset or ends with apb_slverr. It must
    // not be done, and the register must read its reset value once the core
    // is up.

    localparam real SECOND_RESET_FIRST = 36.15;     // ns after the first release
    localparam int  SECOND_RESET_STEPS = 44;

    int second_resets_judged = 0;

    task automatic writes_across_second_core_reset(real delay, real width, int cycles, logic [31:0] written);
        string setting = $sformatf("a %0.2f ns core reset %0.2f ns after the first", width, delay);
        realtime assertion;
        realtime setup = 0.0;
        logic [31:0] unused;
        logic slverr;
        logic aborted;
        int waits;

        wait_pclk(2);
        assert_core_reset();
        wait_cycles(cycles);
        release_core_reset();
        assertion = $realtime + delay;
        fork
            begin
                #(delay);
                rst_n = 1'b0;
                core_resets++;
                #(width);
                rst_n = 1'b1;
            end
            begin
                @(negedge pclk);
                do begin
                    setup = $realtime + 5.0;
                    apb.access(1'b1, REG_TRIE4_BASE, written, unused, slverr, aborted, waits, 1'b1);
                    if (aborted)
                        fail($sformatf("write of TRIE4_BASE around %s got no answer", setting));
                end while (setup < assertion);
            end
        join

        first_access_after_core_reset();
        wait_for_filler();
        if (setup - assertion < 20.0) begin
            second_resets_judged++;
            register_expect(REG_TRIE4_BASE, 0, $sformatf("TRIE4_BASE after a write set up %0.2f ns into %s",
                                                         setup - assertion, setting));
        end
    endtask

    task automatic writes_across_second_core_resets();
        int index = 0;

        for (int step = 0; step < SECOND_RESET_STEPS; step++) begin
            for (int narrow = 0; narrow < 2; narrow++) begin
                writes_across_second_core_reset(SECOND_RESET_FIRST + step * period_ns / 2.0, narrow ? 0.2 : period_ns,
                                                2 + index % 5, 32'h0001_0000 + 32'(index << 4));
                index++;
            end
        end
        $display("%0d writes across a second core reset, %0d set up within two pclk periods of it",
                 index, second_resets_judged);
        if (second_resets_judged < index / 2)
            fail($sformatf("only %0d of %0d writes across a second core reset were set up within two pclk periods of it",
                           second_resets_judged, index));
    endtask

    // CORE RESET RIGHT AFTER PRESETN
    // presetn is low for 4 pclk cycles and a write to TRIE4_BASE is set up in
    // the first cycle after its release. A core reset of 200 ps, half a clk
    // period or 3 clk periods starts 0 to 30 ns into that setup cycle. apb_ready
    // is low for 4 pclk cycles after the release, so the write is still open
    // when the core reset begins, and TRIE4_BASE must read its reset value.

    task automatic core_reset_after_apb_reset(real delay, real width, logic [31:0] written);
        string setting = $sformatf("a %0.2f ns core reset %0.1f ns into its setup cycle", width, delay);
        realtime assertion;
        realtime ended;
        logic [31:0] unused;
        logic slverr;
        logic aborted;
        int waits;

        wait_pclk(3);
        assert_apb_reset();
        wait_pclk(4);
        release_apb_reset();
        assertion = $realtime + delay;
        fork
            begin
                apb.access(1'b1, REG_TRIE4_BASE, written, unused, slverr, aborted, waits, 1'b1);
                ended = $realtime;
            end
            begin
                #(delay);
                rst_n = 1'b0;
                core_resets++;
                #(width);
                rst_n = 1'b1;
            end
        join
        if (aborted)
            fail($sformatf("write after presetn with %s got no answer", setting));
        else if (ended <= assertion)
            fail($sformatf("write after presetn ended before %s began", setting));

        first_access_after_core_reset();
        wait_for_filler();
        register_expect(REG_TRIE4_BASE, 0, $sformatf("TRIE4_BASE after a write behind presetn with %s", setting));
    endtask

    task automatic core_resets_after_apb_resets();
        real widths [0:2] = '{0.2, period_ns / 2.0, 3.0 * period_ns};
        int index = 0;

        for (int width = 0; width < 3; width++) begin
            for (int step = 0; step < 16; step++) begin
                core_reset_after_apb_reset(0.3 + 2.0 * step, widths[width], 32'h0002_0000 + 32'(index << 4));
                index++;
            end
        end
    endtask

    // PRESETN AFTER A WRITE BEHIND A READ
    // A read of ID is followed at once, or after one idle cycle, by a write to
    // TRIE4_BASE, and presetn falls up to 1.25 pclk periods (0.25 after the
    // idle cycle) past the edge that ends the write's setup cycle. The setup
    // cycle has ended, so the core must do the write.

    task automatic apb_reset_after_write_behind_read(logic idle_cycle, real fraction, logic [31:0] written);
        string place = idle_cycle ? "one idle cycle behind a read" : "right behind a read";
        string setting = $sformatf("presetn %0.2f pclk periods after its setup cycle, %s", fraction, place);
        logic [31:0] value;
        logic slverr;
        logic aborted;
        int waits;

        wait_pclk(3);
        register_read(REG_ID, value);
        fork
            apb.access(1'b1, REG_TRIE4_BASE, written, value, slverr, aborted, waits, !idle_cycle);
            begin
                do
                    @(posedge pclk);
                while (!(apb_sel === 1'b1 && apb_enable === 1'b0));
                #(fraction * 10.0);
                presetn = 1'b0;
            end
        join
        wait_pclk(3);
        release_apb_reset();

        apb.access(1'b0, REG_TRIE4_BASE, '0, value, slverr, aborted, waits, 1'b1);
        if (aborted || slverr)
            fail($sformatf("read of TRIE4_BASE after a write with %s ended with %s",
                           setting, aborted ? "no answer" : "apb_slverr"));
        else if (value !== written)
            fail($sformatf("TRIE4_BASE reads 0x%08h after a write of 0x%08h with %s", value, written, setting));
    endtask

    task automatic apb_resets_after_writes_behind_reads();
        int index = 0;

        for (int round = 0; round < 3; round++) begin
            for (int step = 0; step < 13; step++)
                apb_reset_after_write_behind_read(1'b0, 0.02 + 0.1 * step, 32'h0001_0000 + 32'(index++ << 4));
            for (int step = 0; step < 3; step++)
                apb_reset_after_write_behind_read(1'b1, 0.02 + 0.1 * step, 32'h0001_0000 + 32'(index++ << 4));
        end
    endtask

    task automatic during_traffic();
        case (test)
            "backpressure": single_requester_phase();
            "reset_core":   core_resets_in_traffic();
            "reset_apb": begin
                apb_resets_in_traffic();
                apb_resets_between_edges();
            end
            "malformed":    spaced_headers_on_one_engine();
            "errors": begin
                errors_in_both_halves();
                watchdog_past_count_range();
                watchdog_sweep();
            end
            "latency_max": begin
                while (headers_taken < first_count / 2)
                    @(posedge clk);
                lookup_latency_min = 4;
                reorder_responses();
            end
            default: ;
        endcase
    endtask

    // NEW PROGRAM
    // The engines first run another, long program on the first headers of the
    // set, so their caches hold many of its lines when the store takes the real
    // one during a core reset, which also drops those headers. Every tag must be
    // cleared after the reset, or the engines go on with lines of the old program.

    localparam int OLD_PROGRAM_CYCLES = 600;        // well inside the first program and the watchdog

    task automatic new_program_in_core_reset();
        for (int header = 0; header < 8; header++)
            source.push_header(header);
        source_enable = 1'b1;
        while (headers_taken < 8)
            @(posedge clk);
        source_enable = 1'b0;
        wait_cycles(OLD_PROGRAM_CYCLES);
        if (out_count != 0)
            fail("a header of the first program came out before the core reset");
        assert_core_reset();
        instruction_store.load({cases, "/", firmware, ".hex"});
        redirect_armed = firmware == "firmware_errors";
        wait_cycles(16);
        release_core_reset();
        first_access_after_core_reset();
    endtask

    // REFILLS AT LINE ENDS
    // The error program sends every engine after reset through its own four
    // cold lines: a taken jump ends the first and a taken branch the third.
    // The word behind each is flushed in decode, so nothing may refill the
    // second or the fourth line, while the first and third must be refilled.

    int redirect_refills [0:31];

    initial
        for (int line = 0; line < 32; line++)
            redirect_refills[line] = 0;

    always @(posedge clk) begin
        if (redirect_armed && rst_n && core_reset_acted && refill_req_valid === 1'b1 && refill_req_ready) begin
            for (int line = 0; line < 32; line++) begin
                if ({refill_req_addr[31:6], 6'd0} == redirect_lines[line]) begin
                    redirect_refills[line]++;
                    if (line[0])
                        fail($sformatf("refill of line 0x%08h, which engine %0d flushed behind its taken %s and never runs",
                                       redirect_lines[line], line / 4, redirect_kind(line)));
                end
            end
        end
    end

    function automatic string redirect_kind(int line);
        if (line % 4 >= 2)
            return "branch";
        return "jump";
    endfunction

    task automatic check_redirect_lines();
        for (int line = 0; line < 32; line += 2)
            if (redirect_refills[line] == 0)
                fail($sformatf("engine %0d never refilled line 0x%08h, which ends in its taken %s",
                               line / 4, redirect_lines[line], redirect_kind(line)));
    endtask

    // WATCHDOG AGAINST THE LAST STORE
    // Each step writes one limit and sends 8 endless headers and then 8 that
    // wait behind them, one on each engine. When the watchdog hands an endless
    // one back, the program restarts at 0 and the header behind it starts at
    // once, so it reaches its last store to the half (AFTER_MARK), then DONE,
    // at a fixed count. A limit one cycle longer moves the firing cycle one
    // cycle later through those two stores.

    localparam int MARK_BIT = 448;          // header bytes 0x38 to 0x3B, sent as zero
    localparam int ERROR_ONLY = 0;
    localparam int ERROR_AND_STORE = 1;
    localparam int STORE_ONLY = 2;

    task automatic load_sweep_limits();
        string path = {cases, "/watchdog_limits.hex"};
        sweep_steps = (expected_count - first_count) / SWEEP_GROUP;
        if (sweep_steps * SWEEP_GROUP != expected_count - first_count || sweep_steps < 3 || sweep_steps > SWEEP_MAX_STEPS)
            fail($sformatf("the watchdog set holds %0d headers, not 3 to %0d steps of %0d",
                           expected_count - first_count, SWEEP_MAX_STEPS, SWEEP_GROUP));
        if (need_file(path))
            $readmemh(path, sweep_limits);
        for (int step = 0; step < sweep_steps; step++)
            if (sweep_limits[step] == 0 || sweep_limits[step] > 32'hFFFF)
                fail($sformatf("%s gives no usable limit for step %0d", path, step));
    endtask

    function automatic logic sweep_header(int header);
        return test == "errors" && header >= first_count && expected_beat(header, 3)[7:0] == SWEEP_SELECTOR;
    endfunction

    // Apart from the error bit and the mark, the header must be exactly as expected.
    function automatic int classify_sweep_header(int header, logic [63:0] desc, logic [511:0] data);
        logic [511:0] expected_data;
        logic [511:0] unmarked = data;
        logic [31:0] mark = data[MARK_BIT +: 32];
        logic [63:0] mask = DESC_MASK & ~(64'h1 << 63);

        for (int beat = 0; beat < 4; beat++)
            expected_data[128*beat +: 128] = expected_beat(header, beat);
        unmarked[MARK_BIT +: 32] = expected_data[MARK_BIT +: 32];
        if ((desc & mask) !== (expected_desc(header) & mask) || unmarked !== expected_data
            || (mark !== expected_data[MARK_BIT +: 32] && mark !== 32'h0)) begin
            describe_mismatch(header, desc, data);
            return -1;
        end
        if (desc[63])
            sweep_class[header] = (mark === 32'h0) ? ERROR_ONLY : ERROR_AND_STORE;
        else if (mark !== 32'h0)
            sweep_class[header] = STORE_ONLY;
        else
            fail($sformatf("header %0d came back without the error bit and without its last store", header));
        return header;
    endfunction

    task automatic watchdog_sweep();
        wait_for_outputs(first_count);
        for (int step = 0; step < sweep_steps; step++) begin
            int first = first_count + SWEEP_GROUP * step;
            register_write(REG_WATCHDOG_LIMIT, sweep_limits[step]);
            for (int header = first; header < first + SWEEP_GROUP; header++)
                source.push_header(header);
            wait_for_outputs(first + SWEEP_GROUP);
        end
    endtask

    // Per engine the outcomes must run from error without the store, through
    // exactly one limit with the error and the store (the watchdog fires with
    // DONE in MEM), to no error at all.
    task automatic check_watchdog_sweep();
        string symbols = "eB.";

        for (int engine = 0; engine < 8; engine++) begin
            int outcome [0:SWEEP_MAX_STEPS-1];
            string row = "";
            string both = "";
            int both_count = 0;
            logic ordered = 1'b1;

            for (int step = 0; step < sweep_steps; step++) begin
                int runs = 0;
                outcome[step] = -1;
                for (int header = first_count + SWEEP_GROUP * step; header < first_count + SWEEP_GROUP * (step + 1); header++) begin
                    if (!sweep_header(header) || out_engine[header] != engine)
                        continue;
                    runs++;
                    outcome[step] = sweep_class[header];
                    if (out_engine[header - 8] != engine)
                        fail($sformatf("header %0d ran on engine %0d, not behind the endless header %0d on engine %0d",
                                       header, engine, header - 8, out_engine[header - 8]));
                end
                if (runs != 1)
                    fail($sformatf("watchdog step %0d ran %0d last-store headers on engine %0d, expected 1", step, runs, engine));
                row = {row, (outcome[step] >= 0) ? symbols.substr(outcome[step], outcome[step]) : "?"};
                if (outcome[step] == ERROR_AND_STORE) begin
                    if (both_count > 0)
                        both = {both, ", "};
                    both = {both, $sformatf("%0d", sweep_limits[step])};
                    both_count++;
                end
                if (outcome[step] < 0 || (step > 0 && outcome[step] < outcome[step - 1]))
                    ordered = 1'b0;
            end
            $display("watchdog sweep, engine %0d, limits %0d to %0d: %s (e error, B error and last store, . done)",
                     engine, sweep_limits[0], sweep_limits[sweep_steps - 1], row);
            if (both_count != 1)
                fail($sformatf("engine %0d: %0d limits (%s) gave the error bit with the last store landed, expected exactly one",
                               engine, both_count, both));
            if (!ordered || outcome[0] != ERROR_ONLY || outcome[sweep_steps - 1] != STORE_ONLY)
                fail($sformatf("engine %0d: outcomes %s over the limits, expected errors without the store, one with it, then none",
                               engine, row));
        end
    endtask

    // AFTER TRAFFIC

    // WATCHDOG FROM THE START OF WORK
    // An endless program (selector 7 in header byte 0x30) holds its engine for
    // one limit. The header 8 places behind it runs on the same engine and
    // waits in its other half, where the count must not run yet. When that one
    // is endless too it leaves about a whole limit after the first. When it is
    // healthy it must leave without the error bit, which the scoreboard checks,
    // and it must have gone in before the first came out, or the case was not met.

    localparam logic [7:0] ENDLESS_SELECTOR = 8'd7;

    function automatic logic endless(int header);
        return expected_desc(header)[63] && expected_beat(header, 3)[7:0] == ENDLESS_SELECTOR;
    endfunction

    task automatic check_watchdog_from_start();
        int limit = int'(config_words[4][15:0]);
        int endless_pairs = 0;
        int healthy_pairs = 0;

        for (int header = 0; header + 8 < first_count; header++) begin
            int behind = header + 8;
            int gap = out_first_cycle[behind] - out_first_cycle[header];
            if (!endless(header))
                continue;
            if (out_engine[behind] != out_engine[header])
                fail($sformatf("header %0d ran on engine %0d, not on engine %0d behind the endless header %0d",
                               behind, out_engine[behind], out_engine[header], header));
            $display("endless header %0d and header %0d behind it on engine %0d left %0d cycles apart",
                     header, behind, out_engine[header], gap);
            if (endless(behind)) begin
                endless_pairs++;
                if (gap < limit - 64 || gap > limit + limit / 4)
                    fail($sformatf("endless header %0d left %0d cycles after the endless header %0d ahead of it on its engine, expected about the watchdog limit of %0d",
                                   behind, gap, header, limit));
            end else if (!expected_desc(behind)[63]) begin
                healthy_pairs++;
                if (header_taken_cycle[behind] < 0 || header_taken_cycle[behind] >= out_first_cycle[header])
                    fail($sformatf("header %0d went in at cycle %0d, not before the endless header %0d came out at %0d",
                                   behind, header_taken_cycle[behind], header, out_first_cycle[header]));
            end
        end
        if (endless_pairs == 0 || healthy_pairs == 0)
            fail($sformatf("the %s set holds %0d endless headers behind endless ones and %0d healthy ones, at least one of each needed",
                           traffic, endless_pairs, healthy_pairs));
    endtask

    // Sticky error flags, cleared by writing ones
    task automatic check_error_flags();
        logic [31:0] flags;

        register_read(REG_ENGINE_ERROR, flags);
        if (expected_errors && flags[7:0] == 8'd0)
            fail("ENGINE_ERROR is clear after headers handed back with the error bit");
        if (flags[31:8] != 24'd0)
            fail($sformatf("ENGINE_ERROR reads 0x%08h, bits above 7 set", flags));
        register_write(REG_ENGINE_ERROR, 32'h0000_0000);
        register_expect(REG_ENGINE_ERROR, flags, "ENGINE_ERROR after writing zeros");
        for (int engine = 0; engine < 8; engine++) begin
            if (!flags[engine])
                continue;
            register_write(REG_ENGINE_ERROR, 32'h1 << engine);
            flags[engine] = 1'b0;
            register_expect(REG_ENGINE_ERROR, flags, "ENGINE_ERROR after clearing one bit");
        end
    endtask

    // Accesses during a core reset end at once with apb_slverr and a write is
    // dropped. A core reset that cuts an access short also ends it at once.
    task automatic apb_during_core_reset();
        logic [31:0] value;
        logic slverr;
        logic aborted;
        int waits;

        // The read data register is not reset and keeps the last good read.
        register_expect(REG_HASH_MASK, config_words[1], "HASH_MASK");
        assert_core_reset();
        wait_pclk(4);
        for (int write = 0; write < 2; write++) begin
            apb.access(write[0], write[0] ? REG_WATCHDOG_LIMIT : REG_ID, 32'h0000_4321, value, slverr, aborted, waits);
            if (aborted || !slverr || waits != 0)
                fail($sformatf("%s during a core reset: slverr %b after %0d wait states, expected apb_slverr in the first access cycle",
                               write ? "write" : "read", slverr, waits));
            else if (!write && value !== config_words[1])
                fail($sformatf("read during a core reset returned 0x%08h, not the last good read 0x%08h", value, config_words[1]));
        end
        release_core_reset();
        first_access_after_core_reset();
        register_expect(REG_WATCHDOG_LIMIT, 32'h0000_0800, "WATCHDOG_LIMIT after a write during the core reset");
        register_expect(REG_PACKETS_OUT, 0, "PACKETS_OUT after the core reset");

        for (int delay = 1; delay <= 3; delay++) begin
            register_write_settled(REG_HASH_BASE, 32'h0000_0040);
            fork
                begin
                    apb.access(1'b0, REG_HASH_BASE, '0, value, slverr, aborted, waits);
                    if (aborted)
                        fail("an access cut by a core reset got no answer");
                    else if (!slverr && value !== 32'h0000_0040)
                        fail($sformatf("an access cut by a core reset read 0x%08h without apb_slverr", value));
                    else if (waits > 8)
                        fail($sformatf("an access cut by a core reset waited %0d cycles", waits));
                end
                begin
                    wait_pclk(delay);
                    assert_core_reset();
                end
            join
            wait_cycles(60);
            release_core_reset();
            first_access_after_core_reset();
            register_expect(REG_HASH_BASE, 0, "HASH_BASE after a core reset");
        end
    endtask

    // Access in the first pclk cycle after the core reset, then until the APB side sees it over.
    task automatic first_access_after_core_reset();
        logic [31:0] value;
        logic slverr;
        logic aborted;
        int waits;
        for (int attempt = 0; attempt < 16; attempt++) begin
            apb.access(1'b0, REG_ID, '0, value, slverr, aborted, waits);
            if (aborted) begin
                fail("an access after the core reset got no answer");
                return;
            end
            if (!slverr) begin
                if (value !== ID_VALUE)
                    fail($sformatf("ID reads 0x%08h after the core reset", value));
                return;
            end
        end
        fail("APB still refused accesses 16 tries after the core reset ended");
    endtask

    task automatic after_traffic();
        case (test)
            "backpressure": check_single_requester();
            "errors": begin
                check_watchdog_from_start();
                check_watchdog_sweep();
                check_error_flags();
                check_redirect_lines();
            end
            "apb": begin
                check_watchdog_from_start();
                check_error_flags();
                apb_during_core_reset();
                check_redirect_lines();
            end
            "latency_max":  check_reordered_pairs();
            "reset_core":   writes_across_second_core_resets();
            "reset_apb": begin
                core_resets_after_apb_resets();
                apb_resets_after_writes_behind_reads();
            end
            default: ;
        endcase
    endtask

    // MAIN

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("cases=%s", cases));

        case (test)
            "workload": begin
                cycle_limit = 20000;
            end
            "mixed": begin
                traffic = "mixed";
                lookup_latency_min = 8;
                lookup_latency_max = 24;
                store_gap_percent = 20;
                sink_mode = 1;
            end
            "backpressure": begin
                traffic = "mixed";
                sink_mode = 2;
                lookup_ready_percent = 70;
                store_ready_percent = 70;
                store_gap_percent = 30;
            end
            "latency_min": begin
                traffic = "mixed";
                lookup_latency_min = 4;
                lookup_latency_max = 4;
                store_latency = 4;
            end
            // Lookup memory stalls of 120 cycles in every 200 leave most contexts
            // waiting to issue at once, which works the issue arbiter over all 16.
            "latency_max": begin
                traffic = "mixed";
                second_traffic = "workload";
                lookup_latency_min = 64;
                lookup_latency_max = 64;
                store_latency = 64;
                lookup_ready_percent = 80;
                lookup_stall_period = 200;
                lookup_stall_length = 120;
            end
            // The ISA program is larger than the cache and runs far past the
            // default watchdog limit on cold lines, so the watchdog is switched off.
            "isa": begin
                traffic = "isa";
                firmware = "firmware_isa";
                watchdog_off = 1'b1;
            end
            "errors": begin
                traffic = "errors";
                second_traffic = "watchdog";
                firmware = "firmware_errors";
                use_watchdog_limit = 1'b1;
                sink_mode = 1;
                cycle_limit = 140000;
            end
            "reset_core": begin
                traffic = "mixed";
                second_traffic = "resets";
                lookup_latency_min = 40;
                lookup_latency_max = 40;
                store_latency = 40;
            end
            // The second set keeps traffic going through the resets between edges.
            "reset_apb": begin
                traffic = "mixed";
                second_traffic = "workload";
            end
            "apb": begin
                traffic = "errors";
                firmware = "firmware_errors";
                first_firmware = "firmware_isa";
                use_watchdog_limit = 1'b1;
                cycle_limit = 120000;
            end
            "malformed": begin
                traffic = "mixed";
                gap_min = 40;
                gap_max = 200;
            end
            // The program itself sets up the cases "launch meets return" and "return
            // releases a held load", and its output holds what they read. Four
            // stray responses carry the result-word tag of a context with one
            // word in flight, in this program mostly a direct read.
            "slots": begin
                traffic = "slots";
                firmware = "firmware_slots";
                lookup_latency_min = 4;
                lookup_latency_max = 16;
                lookup_sweep = 1'b1;
                lookup_strays = 4;
            end
            default: begin
                fail($sformatf("unknown test '%s'", test));
                finish_run();
            end
        endcase

        // The models clear their memories at time 0, so load after that.
        #0.1;
        cuts_traffic = test == "reset_core";
        load_files(!cuts_traffic);
        if (total_errors() != 0)
            finish_run();
        $display("%s: %0d headers from %s%s with %s, lookup latency %0d to %0d, store latency %0d",
                 test, expected_count, traffic, (second_traffic != "") ? {" and ", second_traffic} : "",
                 firmware, lookup_latency_min, lookup_latency_max, store_latency);

        start_up();
        if (first_firmware != "")
            new_program_in_core_reset();
        if (test == "apb") begin
            check_register_map();
            short_core_resets_during_writes();
        end
        configure(1'b0);
        if (test == "backpressure") begin
            register_write(REG_ENGINE_ENABLE, 32'h0000_0001);
            source_item_limit = SINGLE_REQUESTER_HEADERS;
        end
        queue_headers();
        source_enable = 1'b1;

        during_traffic();

        if (test == "reset_core") begin
            wait_for_surviving_headers(first_count - BOUND_HEADERS);
            stale_responses_at_bound();
            core_resets_in_second_set();
            wait_for_surviving_headers(expected_count);
        end else begin
            drain(300);
            check_all_out();
        end
        if (test == "workload")
            report_figures();
        check_counters(!cuts_traffic);

        after_traffic();
        check_fillers();
        finish_run();
    end

endmodule
