`timescale 1ns/1ps
// Instruction-store model: 64-byte lines returned as four beats, in request order.
module npc_tb_instruction_store #(
    parameter int WORDS = 1 << 14,
    parameter int LINES = 64
) (
    input  logic         clk,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [31:0]  req_addr,
    output logic         rsp_valid,
    output logic [127:0] rsp_data,
    input  logic         rst_n,
    input  logic         checking,         // the first reset has acted
    input  int           latency,          // request edge to first beat edge, in cycles
    input  int           ready_percent,
    input  int           gap_percent,      // chance of a gap before a beat, where the bound allows
    output int           requests,
    output int           lines_returned,
    output int           outstanding,      // lines not yet fully returned
    output int           error_count
);

    logic [127:0] memory [0:WORDS-1];

    localparam int BOUND = 64;             // every beat of a line within this many cycles of its request

    logic [31:0] line_addr   [0:LINES-1];
    int          line_due    [0:LINES-1];
    int          line_latest [0:LINES-1];  // edge that must drive the line's last beat
    int head = 0;
    int tail = 0;
    int beat = 0;
    int cycle = 0;

    initial begin
        for (int word = 0; word < WORDS; word++)
            memory[word] = '0;
        for (int line = 0; line < LINES; line++) begin
            line_addr[line] = '0;
            line_due[line] = 0;
            line_latest[line] = 0;
        end
        req_ready = 1'b1;
        rsp_valid = 1'b0;
        rsp_data = '0;
        requests = 0;
        lines_returned = 0;
        outstanding = 0;
        error_count = 0;
    end

    task automatic load(string path);
        $readmemh(path, memory);
    endtask

    function automatic void report(string message);
        error_count++;
        $display("ERROR cycle %0d: instruction store: %s", cycle, message);
    endfunction

    // A beat must go now if waiting one more cycle would push some queued line past its bound.
    function automatic logic must_send();
        for (int line = head; line < tail; line++)
            if (cycle + (4 - beat) + 4 * (line - head) > line_latest[line % LINES])
                return 1'b1;
        return 1'b0;
    endfunction

    logic        stalled = 1'b0;
    logic [31:0] stalled_addr = '0;

    always @(posedge clk) begin
        logic [31:0] word;
        logic send;
        cycle <= cycle + 1;

        // RETURN BEATS OF THE OLDEST LINE
        send = 1'b0;
        if (head != tail) begin
            send = (beat > 0 || line_due[head % LINES] <= cycle) && $urandom_range(99, 0) >= gap_percent;
            send = send || must_send();
            if (send && cycle + 3 - beat > line_latest[head % LINES])
                report($sformatf("line 0x%08h finishes past its %0d-cycle bound", line_addr[head % LINES], BOUND));
        end
        if (send) begin
            word = (line_addr[head % LINES] >> 4) + beat;
            rsp_valid <= 1'b1;
            rsp_data <= (word < WORDS) ? memory[word] : '0;
            if (beat == 3) begin
                beat = 0;
                head++;
                lines_returned <= lines_returned + 1;
            end else begin
                beat++;
            end
        end else begin
            rsp_valid <= 1'b0;
            rsp_data <= '0;
        end

        // ACCEPT
        if (checking && rst_n) begin
            if ($isunknown(req_valid))
                report("refill_req_valid is unknown");
            if (stalled && (req_valid !== 1'b1 || req_addr !== stalled_addr))
                report("refill request withdrawn or changed before it was taken");
        end
        stalled = rst_n && req_valid === 1'b1 && !req_ready;
        stalled_addr = req_addr;
        if (checking && req_valid === 1'b1 && req_ready) begin
            if ($isunknown(req_addr))
                report("refill request with an unknown address");
            if (req_addr[5:0] != 6'd0)
                report($sformatf("refill address 0x%08h is not 64-byte aligned", req_addr));
            if (tail - head >= LINES) begin
                report("more lines in flight than the model holds");
            end else begin
                line_addr[tail % LINES] = {req_addr[31:6], 6'd0};
                line_due[tail % LINES] = cycle + latency - 1;
                line_latest[tail % LINES] = cycle + BOUND - 1;
                tail++;
            end
            requests <= requests + 1;
        end
        outstanding <= tail - head;

        req_ready <= ($urandom_range(99, 0) < ready_percent);
    end

endmodule
