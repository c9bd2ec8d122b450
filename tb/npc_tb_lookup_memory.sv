`timescale 1ns/1ps
// Lookup-memory model: tagged 128-bit reads, in any order across tags and, when told, within a tag.
module npc_tb_lookup_memory #(
    parameter int WORDS = 1 << 18,
    parameter int ENTRIES = 128
) (
    input  logic         clk,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [31:0]  req_addr,
    input  logic [4:0]   req_tag,
    output logic         rsp_valid,
    output logic [4:0]   rsp_tag,
    output logic [127:0] rsp_data,
    input  logic         rst_n,
    input  logic         checking,         // the first reset has acted
    input  int           latency_min,      // request edge to response edge, in cycles
    input  int           latency_max,
    input  int           ready_percent,
    input  int           stall_period,     // ready is also low for the first stall_length
    input  int           stall_length,     // cycles of every stall_period, if that is not 0
    input  logic         latency_sweep,    // latency steps through the range request by request
    input  logic         any_order,        // responses with one tag may pass each other
    input  logic         result_first,     // a hash key word waits for its result word
    input  int           strays,           // responses to send for a tag with nothing in flight
    output int           requests,
    output int           responses,
    output int           outstanding,
    output int           pairs,            // hash entries, key word then result word
    output int           pairs_reversed,   // of those, result word returned first
    output int           strays_sent,
    output int           error_count
);

    localparam int BOUND = 64;             // every request is answered within this many cycles
    localparam int PAIR_WAIT = 4;          // cycles a key word waits for its result word's request
    localparam int STRAY_HOLD = 6;         // cycles of low ready around a stray response
    localparam int STRAY_SPACING = 48;     // requests between stray responses

    logic [127:0] memory [0:WORDS-1];

    logic        entry_used     [0:ENTRIES-1];
    logic [4:0]  entry_tag      [0:ENTRIES-1];
    logic [31:0] entry_addr     [0:ENTRIES-1];
    int          entry_accepted [0:ENTRIES-1];
    int          entry_due      [0:ENTRIES-1];
    int          entry_deadline [0:ENTRIES-1];
    int          entry_rank     [0:ENTRIES-1];    // earliest rank is answered first
    int          entry_order    [0:ENTRIES-1];
    int          entry_partner  [0:ENTRIES-1];    // key word: entry of its result word, or -1
    int          entry_key      [0:ENTRIES-1];    // result word: entry of its key word, or -1

    // Last key word of each context, paired with the next result word
    logic        key_open  [0:15];
    logic [31:0] key_addr  [0:15];
    int          key_cycle [0:15];
    int          key_entry [0:15];                // -1 once it has returned

    int cycle = 0;
    int order = 0;

    logic        stalled = 1'b0;
    logic [36:0] stalled_request = '0;

    int          stray_hold = 0;
    logic        stray_done = 1'b0;        // sent in this hold
    int          stray_mark = STRAY_SPACING / 2;    // requests before the next stray

    initial begin
        for (int word = 0; word < WORDS; word++)
            memory[word] = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_used[entry] = 1'b0;
            entry_tag[entry] = '0;
            entry_addr[entry] = '0;
            entry_accepted[entry] = 0;
            entry_due[entry] = 0;
            entry_deadline[entry] = 0;
            entry_rank[entry] = 0;
            entry_order[entry] = 0;
            entry_partner[entry] = -1;
            entry_key[entry] = -1;
        end
        for (int number = 0; number < 16; number++) begin
            key_open[number] = 1'b0;
            key_addr[number] = '0;
            key_cycle[number] = 0;
            key_entry[number] = -1;
        end
        req_ready = 1'b1;
        rsp_valid = 1'b0;
        rsp_tag = '0;
        rsp_data = '0;
        requests = 0;
        responses = 0;
        outstanding = 0;
        pairs = 0;
        pairs_reversed = 0;
        strays_sent = 0;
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

    // Every word with tag bit 4 clear waits for a result word's request, since
    // a trie read and a key word look alike until the next request comes.
    function automatic logic waits_for_result(int entry);
        if (!result_first || entry_tag[entry][4])
            return 1'b0;
        return cycle < entry_accepted[entry] + PAIR_WAIT || entry_partner[entry] >= 0;
    endfunction

    // Due now, oldest of its tag unless any order is allowed, earliest rank first.
    function automatic int pick_response();
        int best = -1;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            logic blocked = 1'b0;
            if (!entry_used[entry] || entry_due[entry] > cycle || waits_for_result(entry))
                continue;
            if (!any_order)
                for (int other = 0; other < ENTRIES; other++)
                    if (entry_used[other] && entry_tag[other] == entry_tag[entry] && entry_order[other] < entry_order[entry])
                        blocked = 1'b1;
            if (blocked)
                continue;
            if (best < 0 || entry_rank[entry] < entry_rank[best])
                best = entry;
        end
        return best;
    endfunction

    // STRAY RESPONSES
    // A word with tag bit 4 clear is in flight and the other word of its
    // context is not, so a response with bit 4 set has nothing in flight.
    function automatic int stray_entry();
        for (int entry = 0; entry < ENTRIES; entry++) begin
            logic other_in_flight = 1'b0;
            if (!entry_used[entry] || entry_tag[entry][4])
                continue;
            for (int other = 0; other < ENTRIES; other++)
                if (entry_used[other] && entry_tag[other] == {1'b1, entry_tag[entry][3:0]})
                    other_in_flight = 1'b1;
            if (!other_in_flight)
                return entry;
        end
        return -1;
    endfunction

    function automatic logic tag_in_flight(logic [4:0] tag, output int accepted);
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (entry_used[entry] && entry_tag[entry] === tag) begin
                accepted = entry_accepted[entry];
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic int free_entry();
        for (int entry = 0; entry < ENTRIES; entry++)
            if (!entry_used[entry])
                return entry;
        return -1;
    endfunction

    // HASH ENTRY PAIRS
    // Bit 4 of the tag marks the result word, which must follow the key word
    // of the same context at the next address.
    function automatic void pair_request(int slot, logic [31:0] address, logic [4:0] tag);
        int number = int'(tag[3:0]);
        if (!tag[4]) begin
            key_open[number] = 1'b1;
            key_addr[number] = address;
            key_cycle[number] = cycle;
            key_entry[number] = slot;
            return;
        end
        if (!key_open[number]) begin
            report($sformatf("result word at 0x%08h on context %0d follows no key word", address, number));
            return;
        end
        key_open[number] = 1'b0;
        if (address != key_addr[number] + 32'd16)
            report($sformatf("result word at 0x%08h on context %0d, but its key word was at 0x%08h",
                             address, number, key_addr[number]));
        if (key_entry[number] >= 0) begin
            entry_partner[key_entry[number]] = slot;
            entry_key[slot] = key_entry[number];
            if (entry_deadline[key_entry[number]] - 1 < entry_rank[slot])
                entry_rank[slot] = entry_deadline[key_entry[number]] - 1;
        end else if (result_first) begin
            report($sformatf("result word on context %0d requested %0d cycles after its key word, which had already returned",
                             number, cycle - key_cycle[number]));
        end
        pairs++;
    endfunction

    function automatic void release_entry(int chosen);
        int number = int'(entry_tag[chosen][3:0]);
        if (!entry_tag[chosen][4] && key_entry[number] == chosen)
            key_entry[number] = -1;
        if (entry_partner[chosen] >= 0) begin
            entry_key[entry_partner[chosen]] = -1;
            entry_partner[chosen] = -1;
        end
        if (entry_key[chosen] >= 0) begin
            if (entry_used[entry_key[chosen]])
                pairs_reversed++;
            entry_partner[entry_key[chosen]] = -1;
            entry_key[chosen] = -1;
        end
        entry_used[chosen] = 1'b0;
    endfunction

    always @(posedge clk) begin
        int chosen;
        int stray;
        int slot;
        int latency;
        int accepted;
        logic [27:0] word;
        cycle <= cycle + 1;

        // RESPOND
        // A stray goes out only with ready low on its own edge and the next,
        // because the cluster judges it two edges later against the requests
        // taken by then.
        chosen = pick_response();
        stray = -1;
        if (chosen < 0 && stray_hold >= 2 && !stray_done)
            stray = stray_entry();
        if (chosen >= 0) begin
            word = entry_addr[chosen][31:4];
            rsp_valid <= 1'b1;
            rsp_tag <= entry_tag[chosen];
            rsp_data <= (word < WORDS) ? memory[word] : '0;
            if (cycle > entry_deadline[chosen])
                report($sformatf("response to tag %0d is %0d cycles past its bound", entry_tag[chosen], cycle - entry_deadline[chosen]));
            release_entry(chosen);
            responses <= responses + 1;
        end else if (stray >= 0) begin
            word = entry_addr[stray][31:4];
            rsp_valid <= 1'b1;
            rsp_tag <= {1'b1, entry_tag[stray][3:0]};
            rsp_data <= ~((word < WORDS) ? memory[word] : '0);
            stray_done = 1'b1;
            strays_sent <= strays_sent + 1;
            $display("lookup memory: stray response with tag %0d at cycle %0d, while tag %0d is in flight",
                     {1'b1, entry_tag[stray][3:0]}, cycle, entry_tag[stray]);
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
            // A tag is not issued again until its response has gone out
            if (req_valid === 1'b1 && !(stalled && {req_addr, req_tag} === stalled_request)
                && tag_in_flight(req_tag, accepted))
                report($sformatf("request with tag %0d issued while the one taken at cycle %0d is still in flight",
                                 req_tag, accepted));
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
                entry_accepted[slot] = cycle;
                entry_due[slot] = cycle + latency - 1;
                entry_deadline[slot] = cycle + BOUND - 1;
                entry_rank[slot] = cycle + BOUND - 1;
                entry_order[slot] = order;
                entry_partner[slot] = -1;
                entry_key[slot] = -1;
                order++;
                pair_request(slot, req_addr, req_tag);
            end
            requests <= requests + 1;
        end
        outstanding <= outstanding + ((checking && req_valid === 1'b1 && req_ready) ? 1 : 0) - ((chosen >= 0) ? 1 : 0);

        // HOLD FOR A STRAY
        if (stray_hold > 0) begin
            stray_hold--;
            if (stray_hold == 0 && stray_done)
                stray_mark = requests + STRAY_SPACING;
        end else if (strays_sent < strays && requests >= stray_mark && checking && rst_n && stray_entry() >= 0) begin
            stray_hold = STRAY_HOLD;
            stray_done = 1'b0;
        end

        req_ready <= ($urandom_range(99, 0) < ready_percent)
                     && !(stall_period > 0 && (cycle + 1) % stall_period < stall_length)
                     && stray_hold == 0;
    end

endmodule
