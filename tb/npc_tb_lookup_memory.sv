`timescale 1ns/1ps
// Lookup-memory model: tagged 128-bit reads, in order within a tag, in any order across tags.
module npc_tb_lookup_memory #(
    parameter int WORDS = 1 << 18,
    parameter int ENTRIES = 128
) (
    input  logic         clk,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [31:0]  req_addr,
    input  logic [3:0]   req_tag,
    output logic         rsp_valid,
    output logic [3:0]   rsp_tag,
    output logic [127:0] rsp_data,
    input  logic         rst_n,
    input  logic         checking,         // the first reset has acted
    input  int           latency_min,      // request edge to response edge, in cycles
    input  int           latency_max,
    input  int           ready_percent,
    input  int           stall_period,     // ready is also low for the first stall_length
    input  int           stall_length,     // cycles of every stall_period, if that is not 0
    input  logic         latency_sweep,    // latency steps through the range request by request
    output int           requests,
    output int           responses,
    output int           outstanding,
    output int           error_count
);

    localparam int BOUND = 64;             // every request is answered within this many cycles

    logic [127:0] memory [0:WORDS-1];

    logic        entry_used     [0:ENTRIES-1];
    logic [3:0]  entry_tag      [0:ENTRIES-1];
    logic [31:0] entry_addr     [0:ENTRIES-1];
    int          entry_due      [0:ENTRIES-1];
    int          entry_deadline [0:ENTRIES-1];
    int          entry_order    [0:ENTRIES-1];

    int cycle = 0;
    int order = 0;

    logic        stalled = 1'b0;
    logic [35:0] stalled_request = '0;

    initial begin
        for (int word = 0; word < WORDS; word++)
            memory[word] = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_used[entry] = 1'b0;
            entry_tag[entry] = '0;
            entry_addr[entry] = '0;
            entry_due[entry] = 0;
            entry_deadline[entry] = 0;
            entry_order[entry] = 0;
        end
        req_ready = 1'b1;
        rsp_valid = 1'b0;
        rsp_tag = '0;
        rsp_data = '0;
        requests = 0;
        responses = 0;
        outstanding = 0;
        error_count = 0;
    end

    task automatic load(string path);
        $readmemh(path, memory);
    endtask

    function automatic void report(string message);
        error_count++;
        $display("ERROR cycle %0d: lookup memory: %s", cycle, message);
    endfunction

    function automatic int pick_latency();
        if (latency_sweep)
            return latency_min + (requests % (latency_max - latency_min + 1));
        return $urandom_range(latency_max, latency_min);
    endfunction

    // Oldest entry of its tag, due now, earliest deadline first.
    function automatic int pick_response();
        int best = -1;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            logic blocked = 1'b0;
            if (!entry_used[entry] || entry_due[entry] > cycle)
                continue;
            for (int other = 0; other < ENTRIES; other++)
                if (entry_used[other] && entry_tag[other] == entry_tag[entry] && entry_order[other] < entry_order[entry])
                    blocked = 1'b1;
            if (blocked)
                continue;
            if (best < 0 || entry_deadline[entry] < entry_deadline[best])
                best = entry;
        end
        return best;
    endfunction

    function automatic int free_entry();
        for (int entry = 0; entry < ENTRIES; entry++)
            if (!entry_used[entry])
                return entry;
        return -1;
    endfunction

    always @(posedge clk) begin
        int chosen;
        int slot;
        int latency;
        logic [27:0] word;
        cycle <= cycle + 1;

        // RESPOND
        chosen = pick_response();
        if (chosen >= 0) begin
            word = entry_addr[chosen][31:4];
            rsp_valid <= 1'b1;
            rsp_tag <= entry_tag[chosen];
            rsp_data <= (word < WORDS) ? memory[word] : '0;
            if (cycle > entry_deadline[chosen])
                report($sformatf("response to tag %0d is %0d cycles past its bound", entry_tag[chosen], cycle - entry_deadline[chosen]));
            entry_used[chosen] = 1'b0;
            responses <= responses + 1;
        end else begin
            rsp_valid <= 1'b0;
            rsp_tag <= '0;
            rsp_data <= '0;
        end

        // ACCEPT
        if (checking && rst_n) begin
            if ($isunknown(req_valid))
                report("lookup_req_valid is unknown");
            if (stalled && (req_valid !== 1'b1 || {req_addr, req_tag} !== stalled_request))
                report("lookup request withdrawn or changed before it was taken");
        end
        stalled = rst_n && req_valid === 1'b1 && !req_ready;
        stalled_request = {req_addr, req_tag};
        if (checking && req_valid === 1'b1 && req_ready) begin
            if ($isunknown({req_addr, req_tag}))
                report($sformatf("request with unknown address or tag (0x%08h, %0d)", req_addr, req_tag));
            if (req_addr[3:0] != 4'd0)
                report($sformatf("request address 0x%08h is not 16-byte aligned", req_addr));
            slot = free_entry();
            if (slot < 0) begin
                report("more requests in flight than the model holds");
            end else begin
                latency = pick_latency();
                entry_used[slot] = 1'b1;
                entry_tag[slot] = req_tag;
                entry_addr[slot] = req_addr;
                entry_due[slot] = cycle + latency - 1;
                entry_deadline[slot] = cycle + BOUND - 1;
                entry_order[slot] = order;
                order++;
            end
            requests <= requests + 1;
        end
        outstanding <= outstanding + ((checking && req_valid === 1'b1 && req_ready) ? 1 : 0) - ((chosen >= 0) ? 1 : 0);

        req_ready <= ($urandom_range(99, 0) < ready_percent)
                     && !(stall_period > 0 && (cycle + 1) % stall_period < stall_length);
    end

endmodule
