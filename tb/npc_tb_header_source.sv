`timescale 1ns/1ps
// Parser-side header source: headers of a traffic set and malformed fragments, in the queued order.
module npc_tb_header_source #(
    parameter int MAX_HEADERS = 256,
    parameter int MAX_ITEMS = 512
) (
    input  logic         clk,
    output logic         valid,
    input  logic         ready,
    output logic [127:0] data,
    output logic [63:0]  desc,
    output logic         last,
    input  logic         enable,           // may start the next item
    input  int           item_limit,       // items with a lower queue position may start
    input  logic         hold_mid,         // stop after two beats of a header
    input  int           gap_min,          // idle cycles after each item
    input  int           gap_max,
    output logic         held,
    output logic         busy,             // an item is being sent
    output int           items_done,
    output logic         taken,            // pulse: the last beat of an item was accepted
    output int           taken_item,       // header index, or minus the length of a fragment
    output int           taken_first_cycle,
    output int           pending           // items queued and not yet started
);

    logic [127:0] lines [0:5*MAX_HEADERS-1];
    int items [0:MAX_ITEMS-1];
    int item_total = 0;
    int item_next = 0;

    int   current = 0;
    int   beat = 0;
    int   beats = 0;
    logic active = 1'b0;
    int   gap = 0;
    int   cycle = 0;
    int   first_cycle = 0;

    initial begin
        for (int line = 0; line < 5 * MAX_HEADERS; line++)
            lines[line] = '0;
        for (int item = 0; item < MAX_ITEMS; item++)
            items[item] = 0;
        valid = 1'b0;
        data = '0;
        desc = '0;
        last = 1'b0;
        held = 1'b0;
        busy = 1'b0;
        items_done = 0;
        taken = 1'b0;
        taken_item = 0;
        taken_first_cycle = 0;
        pending = 0;
    end

    // A second set is loaded behind the first, from header index first on.
    task automatic load(string path, int first = 0);
        $readmemh(path, lines, 5 * first);
    endtask

    function automatic void push_header(int index);
        items[item_total] = index;
        item_total++;
    endfunction

    // A fragment has its last on beat `length`, which must not be 4.
    function automatic void push_fragment(int length);
        items[item_total] = -length;
        item_total++;
    endfunction

    function automatic logic [127:0] beat_data(int item, int index);
        if (item >= 0)
            return lines[5 * item + 1 + index];
        return {32'hf4a9_0000 + 32'(index), 32'h0bad_0000 - 32'(item), 32'h5a5a_0000 + 32'(index), 32'hc3c3_0000};
    endfunction

    // The descriptor is defined with the first beat only, so other beats carry its complement.
    function automatic logic [63:0] beat_desc(int item, int index);
        logic [63:0] value = (item >= 0) ? lines[5 * item][63:0] : 64'h0000_0000_0103_0040;
        return (index == 0) ? value : ~value;
    endfunction

    always @(posedge clk) begin
        logic stop;
        cycle <= cycle + 1;
        taken <= 1'b0;

        // HANDSHAKE
        if (valid && ready) begin
            if (beat == 0)
                first_cycle = cycle;
            if (beat == beats - 1) begin
                active = 1'b0;
                taken <= 1'b1;
                taken_item <= current;
                taken_first_cycle <= first_cycle;
                items_done <= items_done + 1;
                gap = (gap_max > gap_min) ? $urandom_range(gap_max, gap_min) : gap_min;
            end
            beat++;
        end

        // NEXT ITEM
        if (!active) begin
            if (gap > 0) begin
                gap--;
            end else if (enable && item_next < item_total && item_next < item_limit) begin
                current = items[item_next];
                item_next++;
                active = 1'b1;
                beat = 0;
                beats = (current >= 0) ? 4 : -current;
            end
        end

        // DRIVE
        stop = hold_mid && current >= 0 && beat == 2;
        if (active && !stop) begin
            valid <= 1'b1;
            data <= beat_data(current, beat);
            desc <= beat_desc(current, beat);
            last <= (beat == beats - 1);
        end else begin
            valid <= 1'b0;
            last <= 1'b0;
        end
        held <= active && stop;
        busy <= active;
        pending <= item_total - item_next;
    end

endmodule
