// Four-state run of the cluster RTL that flags any unknown control signal after reset.
`timescale 1ns/1ps
module reset_unknowns_tb;

    localparam real CLK_HALF = 0.5555;
    localparam real PCLK_HALF = 5.0;
    localparam int  LOOKUP_LATENCY = 16;
    localparam int  STORE_LATENCY = 24;    // request edge to first beat edge
    localparam int  HEADERS = 24;
    localparam int  BURST = 8;             // headers sent back to back, the rest spaced out
    localparam int  SPACING = 80;
    localparam int  DRAIN = 600;
    localparam int  CYCLE_LIMIT = 12000;

    // DUT
    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         presetn = 1'b1;
    logic         header_in_valid = 1'b0;
    wire          header_in_ready;
    logic [127:0] header_in_data = '0;
    logic [63:0]  header_in_desc = '0;
    logic         header_in_last = 1'b0;
    wire          header_out_valid;
    logic         header_out_ready = 1'b0;
    wire  [127:0] header_out_data;
    wire  [63:0]  header_out_desc;
    wire          header_out_last;
    wire          lookup_req_valid;
    logic         lookup_req_ready = 1'b1;
    wire  [31:0]  lookup_req_addr;
    wire  [4:0]   lookup_req_tag;
    logic         lookup_rsp_valid = 1'b0;
    logic [4:0]   lookup_rsp_tag = '0;
    logic [127:0] lookup_rsp_data = '0;
    wire          refill_req_valid;
    logic         refill_req_ready = 1'b1;
    wire  [31:0]  refill_req_addr;
    logic         refill_rsp_valid = 1'b0;
    logic [127:0] refill_rsp_data = '0;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic         apb_write = 1'b0;
    logic [11:0]  apb_addr = '0;
    logic [31:0]  apb_wdata = '0;
    wire  [31:0]  apb_rdata;
    wire          apb_ready;
    wire          apb_slverr;
    wire  [39:0]  scan_out;

    npc_cluster dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_in          (40'd0),
        .scan_out         (scan_out),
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
        .pclk             (pclk),
        .presetn          (presetn),
        .apb_sel          (apb_sel),
        .apb_enable       (apb_enable),
        .apb_write        (apb_write),
        .apb_addr         (apb_addr),
        .apb_wdata        (apb_wdata),
        .apb_rdata        (apb_rdata),
        .apb_ready        (apb_ready),
        .apb_slverr       (apb_slverr)
    );

    always #(CLK_HALF) clk = ~clk;
    always #(PCLK_HALF) pclk = ~pclk;

    int cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // CONTROL SIGNALS
    // The cluster's own control outputs, and every one-bit control signal
    // at each engine's ports in either direction.
    localparam int PORT_SIGNALS = 5;
    localparam int ENGINE_SIGNALS = 14;

    wire [PORT_SIGNALS-1:0] port_controls = {header_in_ready, header_out_valid, header_out_last,
                                             lookup_req_valid, refill_req_valid};
    string port_names [PORT_SIGNALS] = '{"header_in_ready", "header_out_valid", "header_out_last",
                                         "lookup_req_valid", "refill_req_valid"};
    wire [1:0] apb_controls = {apb_ready, apb_slverr};
    string apb_names [2] = '{"apb_ready", "apb_slverr"};

`define ENGINE_CONTROLS(n) {dut.u_engine``n``.engine_error, dut.u_engine``n``.load_ready, \
    dut.u_engine``n``.unload_valid, dut.u_engine``n``.unload_last, dut.u_engine``n``.lookup_req_valid, \
    dut.u_engine``n``.refill_req_valid, dut.u_engine``n``.engine_enable, dut.u_engine``n``.load_valid, \
    dut.u_engine``n``.load_last, dut.u_engine``n``.unload_ready, dut.u_engine``n``.lookup_req_ready, \
    dut.u_engine``n``.lookup_rsp_valid, dut.u_engine``n``.refill_req_ready, dut.u_engine``n``.refill_rsp_valid}

    wire [ENGINE_SIGNALS-1:0] engine_controls [8];
    assign engine_controls[0] = `ENGINE_CONTROLS(0);
    assign engine_controls[1] = `ENGINE_CONTROLS(1);
    assign engine_controls[2] = `ENGINE_CONTROLS(2);
    assign engine_controls[3] = `ENGINE_CONTROLS(3);
    assign engine_controls[4] = `ENGINE_CONTROLS(4);
    assign engine_controls[5] = `ENGINE_CONTROLS(5);
    assign engine_controls[6] = `ENGINE_CONTROLS(6);
    assign engine_controls[7] = `ENGINE_CONTROLS(7);
    string engine_names [ENGINE_SIGNALS] = '{"engine_error", "load_ready", "unload_valid", "unload_last",
                                             "lookup_req_valid", "refill_req_valid", "engine_enable",
                                             "load_valid", "load_last", "unload_ready", "lookup_req_ready",
                                             "lookup_rsp_valid", "refill_req_ready", "refill_rsp_valid"};

    // UNKNOWN MONITOR
    // Core signals are sampled mid-cycle from the first reset's release,
    // the cluster ports from four cycles into it, and the APB outputs on
    // falling pclk edges from three pclk edges into it, since the retimed
    // resets reach the ports on the second or third edge.
    logic core_checking = 1'b0;
    logic port_checking = 1'b0;
    logic apb_checking = 1'b0;
    int   unknown_count = 0;
    int   checked_cycles = 0;
    string first_unknown = "";

    function automatic void unknown(string name);
        unknown_count++;
        if (first_unknown == "")
            first_unknown = $sformatf("%s in cycle %0d", name, cycle);
        if (unknown_count <= 10)
            $display("unknown: %s in cycle %0d", name, cycle);
    endfunction

    always @(negedge clk) begin
        if (port_checking) begin
            for (int bit_index = 0; bit_index < PORT_SIGNALS; bit_index++)
                if ($isunknown(port_controls[PORT_SIGNALS - 1 - bit_index]))
                    unknown(port_names[bit_index]);
        end
        if (core_checking) begin
            checked_cycles++;
            for (int engine = 0; engine < 8; engine++)
                for (int bit_index = 0; bit_index < ENGINE_SIGNALS; bit_index++)
                    if ($isunknown(engine_controls[engine][ENGINE_SIGNALS - 1 - bit_index]))
                        unknown($sformatf("u_engine%0d.%s", engine, engine_names[bit_index]));
        end
    end

    always @(negedge pclk) begin
        if (apb_checking)
            for (int bit_index = 0; bit_index < 2; bit_index++)
                if ($isunknown(apb_controls[1 - bit_index]))
                    unknown(apb_names[bit_index]);
    end

    // INSTRUCTION STORE
    // Lines come back in request order, four beats on consecutive cycles,
    // the first STORE_LATENCY edges after the request's edge unless the
    // previous line is still going out.
    logic [127:0] store [0:4095];
    int           line_start [$];
    logic [31:0]  line_address [$];
    int           beat = 0;

    always @(posedge clk) begin
        refill_rsp_valid <= 1'b0;
        if (refill_req_valid && refill_req_ready) begin
            line_start.push_back(cycle + STORE_LATENCY);
            line_address.push_back(refill_req_addr);
        end
        if (line_start.size() > 0 && line_start[0] <= cycle + 1) begin
            refill_rsp_valid <= 1'b1;
            refill_rsp_data <= store[(line_address[0] >> 4) % 4096 + beat];
            if (beat == 3) begin
                beat <= 0;
                void'(line_start.pop_front());
                void'(line_address.pop_front());
            end else begin
                beat <= beat + 1;
            end
        end
    end

    // LOOKUP MEMORY
    // Every request is answered LOOKUP_LATENCY edges later, so answers keep
    // request order and never meet.
    logic [127:0] table_words [0:8191];
    int           answer_due [$];
    logic [4:0]   answer_tag [$];
    logic [31:0]  answer_address [$];

    always @(posedge clk) begin
        lookup_rsp_valid <= 1'b0;
        if (lookup_req_valid && lookup_req_ready) begin
            answer_due.push_back(cycle + LOOKUP_LATENCY);
            answer_tag.push_back(lookup_req_tag);
            answer_address.push_back(lookup_req_addr);
        end
        if (answer_due.size() > 0 && answer_due[0] <= cycle + 1) begin
            lookup_rsp_valid <= 1'b1;
            lookup_rsp_tag <= answer_tag.pop_front();
            lookup_rsp_data <= table_words[(answer_address.pop_front() >> 4) % 8192];
            void'(answer_due.pop_front());
        end
    end

    // HEADER SINK
    // header_out_ready drops one cycle in four.
    int headers_out = 0;

    always @(posedge clk) begin
        header_out_ready <= (cycle % 4) != 3;
        if (header_out_valid === 1'b1 && header_out_ready && header_out_last === 1'b1)
            headers_out <= headers_out + 1;
    end

    // HEADER SOURCE
    logic [127:0] traffic [0:4095];
    int headers_in = 0;

    task automatic send_header(int index);
        for (int beat_index = 0; beat_index < 4; beat_index++) begin
            header_in_valid <= 1'b1;
            header_in_desc <= traffic[5 * index][63:0];
            header_in_data <= traffic[5 * index + 1 + beat_index];
            header_in_last <= beat_index == 3;
            @(posedge clk);
            while (!header_in_ready)
                @(posedge clk);
        end
        header_in_valid <= 1'b0;
        header_in_last <= 1'b0;
        headers_in++;
    endtask

    // APB MASTER
    task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data);
        @(negedge pclk);
        apb_sel = 1'b1;
        apb_write = write;
        apb_addr = address;
        apb_wdata = data;
        apb_enable = 1'b0;
        @(negedge pclk);
        apb_enable = 1'b1;
        for (int wait_count = 0; wait_count < 200; wait_count++) begin
            @(posedge pclk);
            if (apb_ready === 1'b1)
                break;
        end
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    // REFILL LOOP
    // From the cycle a missing word sits in decode to the cycle it sits
    // there again with a hit. A miss counts as uncontended when no other
    // engine waits on a line at any point of its loop, and its own part is
    // the loop less the store latency.
    logic [7:0]  waiting = '0;
    logic [7:0]  contended = '0;
    int          miss_cycle [8];
    logic [31:2] miss_pc [8];
    int          uncontended_misses = 0;
    int          longest_own_part = -1;
    int          shortest_own_part = 1 << 30;

`define WATCH_REFILL(n) \
    always @(posedge clk) begin \
        if (dut.u_engine``n``.u_fetch.miss === 1'b1 && !waiting[n]) begin \
            waiting[n] <= 1'b1; \
            contended[n] <= |(waiting & ~(8'd1 << n)); \
            miss_cycle[n] <= cycle; \
            miss_pc[n] <= dut.u_engine``n``.u_fetch.pc; \
        end else if (waiting[n]) begin \
            if (|(waiting & ~(8'd1 << n))) \
                contended[n] <= 1'b1; \
            if (dut.u_engine``n``.u_fetch.valid === 1'b1 && dut.u_engine``n``.u_fetch.hit === 1'b1 \
                    && dut.u_engine``n``.u_fetch.pc === miss_pc[n]) begin \
                waiting[n] <= 1'b0; \
                if (!contended[n] && !(|(waiting & ~(8'd1 << n)))) begin \
                    uncontended_misses++; \
                    longest_own_part = max_of(longest_own_part, cycle - miss_cycle[n] - STORE_LATENCY); \
                    shortest_own_part = min_of(shortest_own_part, cycle - miss_cycle[n] - STORE_LATENCY); \
                end \
            end \
        end \
        if (!rst_n) \
            waiting[n] <= 1'b0; \
    end

    function automatic int max_of(int a, int b);
        return a > b ? a : b;
    endfunction

    function automatic int min_of(int a, int b);
        return a < b ? a : b;
    endfunction

    `WATCH_REFILL(0)
    `WATCH_REFILL(1)
    `WATCH_REFILL(2)
    `WATCH_REFILL(3)
    `WATCH_REFILL(4)
    `WATCH_REFILL(5)
    `WATCH_REFILL(6)
    `WATCH_REFILL(7)

    // SEQUENCE
    string cases;
    logic [31:0] settings [0:4];
    int quiet;
    int last_count;

    initial begin
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";

        // Words beyond the images read as zero, as in the memories, so
        // that no unknown comes from the bench.
        for (int word = 0; word < 4096; word++)
            store[word] = '0;
        for (int word = 0; word < 8192; word++)
            table_words[word] = '0;
        $readmemh({cases, "/firmware.hex"}, store);
        $readmemh({cases, "/lookup_memory.hex"}, table_words);
        $readmemh({cases, "/config.hex"}, settings);
        $readmemh({cases, "/workload_in.hex"}, traffic);

        // Both resets from time zero
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
            begin
                repeat (3) @(posedge pclk);
                apb_checking = 1'b1;
            end
        join_none
        repeat (4) @(posedge clk);
        port_checking = 1'b1;
        repeat (16) @(posedge clk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;

        // Tables
        apb_access(1'b1, 12'h010, settings[0]);
        apb_access(1'b1, 12'h014, settings[1]);
        apb_access(1'b1, 12'h018, settings[2]);
        apb_access(1'b1, 12'h01c, settings[3]);

        // Traffic, with a core reset alone in the middle of it and an APB
        // reset alone during an access
        fork
            begin
                for (int index = 0; index < HEADERS; index++) begin
                    if (index >= BURST)
                        repeat (SPACING) @(posedge clk);
                    send_header(index);
                end
            end
            begin
                repeat (600) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b0;
                repeat (12) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                apb_access(1'b0, 12'h020, 32'd0);
                apb_access(1'b1, 12'h010, settings[0]);
                apb_access(1'b1, 12'h014, settings[1]);
                apb_access(1'b1, 12'h018, settings[2]);
                apb_access(1'b1, 12'h01c, settings[3]);
                while (cycle < 1500)
                    @(posedge clk);
                fork
                    apb_access(1'b0, 12'h024, 32'd0);
                    begin
                        @(posedge pclk);
                        @(negedge pclk);
                        presetn = 1'b0;
                        repeat (3) @(negedge pclk);
                        presetn = 1'b1;
                    end
                join
                apb_access(1'b0, 12'h000, 32'd0);
            end
        join

        // Headers held in the engines at the core reset are lost, so the
        // run ends once the output has been quiet for DRAIN cycles.
        quiet = 0;
        while (quiet < DRAIN && cycle < CYCLE_LIMIT) begin
            last_count = headers_out;
            @(posedge clk);
            quiet = headers_out == last_count ? quiet + 1 : 0;
        end

        // REPORT
        $display("headers in %0d, out %0d", headers_in, headers_out);
        if (uncontended_misses > 0)
            $display("FIGURE refill_loop_own_cycles %0d (%0d uncontended misses, shortest %0d)",
                     longest_own_part, uncontended_misses, shortest_own_part);
        else
            $display("FIGURE refill_loop_own_cycles none (no uncontended miss)");
        if (unknown_count == 0 && headers_out > 0)
            $display("UNKNOWNS PASS: no control signal unknown in %0d cycles after reset", checked_cycles);
        else if (unknown_count == 0)
            $display("UNKNOWNS FAIL: no header came out, so the run shows nothing");
        else
            $display("UNKNOWNS FAIL: %0d unknown samples, first %s", unknown_count, first_unknown);
        $finish;
    end

endmodule
