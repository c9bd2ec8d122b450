`timescale 1ns/1ps
// Self-checking testbench of one engine partition at its own ports.
module npc_engine_tb;

    localparam int WORDS = 1024;                 // 16-byte words of the program image
    localparam int CYCLE_LIMIT = 12000;
    localparam int QUIET_CYCLES = 300;           // after the lookup request, no more requests
    localparam int REQUEST_AFTER_CREDIT = 3;     // edges from a credit taken to a waiting request
    localparam int LATE_CREDITS [0:8] = '{1, 2, 3, 5, 8, 13, 21, 34, 80};
    localparam int CREDIT_CLASSES = 13;

    string test = "refill";
    real   period_ns = 1.111;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // DESIGN

    logic         engine_error;
    logic         load_ready;
    logic         unload_valid;
    logic [63:0]  unload_data;
    logic         unload_last;
    logic [4:0]   unload_seq;
    logic         lookup_req_valid;
    logic         lookup_req_ready = 1'b0;
    logic [127:0] lookup_req_key;
    logic [1:0]   lookup_req_op;
    logic [3:0]   lookup_req_slot;
    logic         refill_req_valid;
    logic         refill_req_ready = 1'b0;
    logic [31:0]  refill_req_addr;
    logic         refill_rsp_valid = 1'b0;
    logic [127:0] refill_rsp_data = '0;
    logic [3:0]   scan_out;

    npc_engine dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .engine_id        (3'd5),
        .engine_enable    (1'b0),
        .watchdog_limit   (16'd0),
        .engine_error     (engine_error),
        .load_valid       (1'b0),
        .load_ready       (load_ready),
        .load_data        (64'd0),
        .load_last        (1'b0),
        .load_seq         (5'd0),
        .unload_valid     (unload_valid),
        .unload_ready     (1'b0),
        .unload_data      (unload_data),
        .unload_last      (unload_last),
        .unload_seq       (unload_seq),
        .lookup_req_valid (lookup_req_valid),
        .lookup_req_ready (lookup_req_ready),
        .lookup_req_key   (lookup_req_key),
        .lookup_req_op    (lookup_req_op),
        .lookup_req_slot  (lookup_req_slot),
        .lookup_rsp_valid (1'b0),
        .lookup_rsp_slot  (4'd0),
        .lookup_rsp_data  (128'd0),
        .refill_req_valid (refill_req_valid),
        .refill_req_ready (refill_req_ready),
        .refill_req_addr  (refill_req_addr),
        .refill_rsp_valid (refill_rsp_valid),
        .refill_rsp_data  (refill_rsp_data),
        .scan_en          (1'b0),
        .scan_in          (4'd0),
        .scan_out         (scan_out)
    );

    // REFILL PROGRAM
    // A chain of 64-byte lines, each entered once from the line before, in RV32I words.
    // Even lines jump to the next line at once, so its miss comes a few cycles after the
    // line is in, and odd lines run on through no-ops. Each line folds a constant into s11,
    // s11 = rotate_left(s11, 5) ^ (step * MULTIPLIER + OFFSET), and the last line sends the
    // fold as the key of one direct lookup. The program fits in the 4 KB cache.

    localparam int          STEPS = 48;
    localparam int          LINES = STEPS + 2;
    localparam logic [31:0] SEED = 32'h5A17C0DE;
    localparam logic [31:0] MULTIPLIER = 32'h9E3779B1;
    localparam logic [31:0] OFFSET = 32'h7F4A7C15;
    localparam logic [31:0] MARKER = 32'h4C494E45;
    localparam logic [31:0] LOOKUP_PORT = 32'h20000000;  // KEY0 to KEY3 at 0x0 to 0xC, LAUNCH at 0x10
    localparam logic [31:0] OP_DIRECT = 32'h300;
    localparam logic [31:0] NOP = 32'h00000013;          // addi x0, x0, 0

    localparam logic [4:0] ZERO = 5'd0, T0 = 5'd5, S1 = 5'd9, A1 = 5'd11, S11 = 5'd27, T6 = 5'd31;

    logic [127:0] image [0:WORDS-1];
    logic [127:0] expected_key;
    int           program_words = 0;                     // 32-bit words placed

    function automatic logic [31:0] op_imm(logic [2:0] funct3, logic [4:0] rd, logic [4:0] rs1, logic [11:0] imm);
        return {imm, rs1, funct3, rd, 7'b0010011};
    endfunction

    function automatic logic [31:0] op_reg(logic [2:0] funct3, logic [4:0] rd, logic [4:0] rs1, logic [4:0] rs2);
        return {7'd0, rs2, rs1, funct3, rd, 7'b0110011};
    endfunction

    function automatic logic [31:0] store_word(logic [4:0] rs2, logic [4:0] rs1, logic [11:0] imm);
        return {imm[11:5], rs2, rs1, 3'b010, imm[4:0], 7'b0100011};
    endfunction

    function automatic logic [31:0] jump(int offset);                 // jal x0, offset
        logic [20:0] imm = 21'(offset);
        return {imm[20], imm[10:1], imm[11], imm[19:12], 5'd0, 7'b1101111};
    endfunction

    task automatic place(logic [31:0] instruction);
        image[program_words / 4][32 * (program_words % 4) +: 32] = instruction;
        program_words++;
    endtask

    task automatic load_constant(logic [4:0] rd, logic [31:0] value);  // li rd, value
        logic [31:0] upper = value + 32'h800;
        if ($signed(value) >= -2048 && $signed(value) < 2048) begin
            place(op_imm(3'd0, rd, ZERO, value[11:0]));
        end else begin
            place({upper[31:12], rd, 7'b0110111});
            if (value[11:0] != 12'd0)
                place(op_imm(3'd0, rd, rd, value[11:0]));
        end
    endtask

    task automatic pad_to_line();
        while (program_words % 16 != 0)
            place(NOP);
    endtask

    task automatic build_program();
        logic [31:0] fold = SEED;
        logic [31:0] value;
        for (int word = 0; word < WORDS; word++)
            image[word] = '0;
        load_constant(S1, LOOKUP_PORT);
        load_constant(S11, SEED);
        load_constant(A1, 32'd0);
        place(jump(64 - 4 * program_words));
        pad_to_line();
        for (int step = 1; step <= STEPS; step++) begin
            value = 32'(step) * MULTIPLIER + OFFSET;
            fold = {fold[26:0], fold[31:27]} ^ value;
            load_constant(T0, value);
            place(op_imm(3'd1, T6, S11, 12'd5));                         // slli t6, s11, 5
            place(op_imm(3'd5, S11, S11, 12'd27));                       // srli s11, s11, 27
            place(op_reg(3'd6, S11, S11, T6));                           // or   s11, s11, t6
            place(op_reg(3'd4, S11, S11, T0));                           // xor  s11, s11, t0
            place(op_imm(3'd0, A1, A1, 12'd1));                          // addi a1, a1, 1
            if (step % 2 == 0)
                place(jump(64 - 4 * (program_words % 16)));              // j to the next line
            pad_to_line();
        end
        place(store_word(S11, S1, 12'h000));                             // KEY0
        place(store_word(A1, S1, 12'h004));                              // KEY1
        place(op_imm(3'd4, T0, S11, 12'hFFF));                           // not t0, s11
        place(store_word(T0, S1, 12'h008));                              // KEY2
        load_constant(T0, MARKER);
        place(store_word(T0, S1, 12'h00C));                              // KEY3
        load_constant(T0, OP_DIRECT);
        place(store_word(T0, S1, 12'h010));                              // LAUNCH
        place(jump(0));                                                  // j .
        pad_to_line();
        expected_key = {MARKER, ~fold, 32'(STEPS), fold};
    endtask

    // BOOKKEEPING

    int cycle = 0;
    int errors = 0;
    logic checking = 1'b0;                  // the reset has reached the ports

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    int requests = 0;                       // line requests taken
    int lines_done = 0;                     // lines whose four beats are driven
    int credits_after_line = 0;             // credits returned after their line's last beat
    int waited_requests = 0;                // requests that followed such a credit by the fixed delay
    int lookups = 0;
    int lookup_cycle = -1;

    task automatic finish_run();
        $display("%s: %0d lines requested of %0d, %0d credits after their line, %0d requests waited for one, %0d lookup requests",
                 test, requests, LINES, credits_after_line, waited_requests, lookups);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in %s", errors, test);
        $finish;
    endtask

    // INSTRUCTION STORE
    // Request n (from 0) gets its first beat 2 + (5n mod 7) edges after it is taken, with
    // one idle cycle between beats when n mod 3 is 1. Its credit goes back at a point set by
    // n mod 13: right after the request, with the first, third or last beat, or 1, 2, 3, 5,
    // 8, 13, 21, 34 or 80 cycles after the last beat. Line kinds alternate (jump at once, or
    // run on into the next line), and 13 is odd, so each point meets both kinds.

    logic        engine_credit = 1'b1;      // the engine holds its refill credit
    logic        line_busy = 1'b0;          // a line is requested and not fully returned
    logic [31:0] line_addr = '0;
    int          beat_at [0:3];
    int          credit_at = -1;
    int          credit_taken_at = -1;      // edge at which the engine sampled the last credit
    logic        credit_was_late = 1'b0;
    int          last_beat_at = -1;

    always @(posedge clk) begin
        int lateness;
        int gap;
        logic [31:0] line;
        cycle <= cycle + 1;

        // The credit driven at the last edge is sampled now. A request sampled at this
        // same edge was made before the engine could see it.
        if (refill_req_valid === 1'b1 && checking) begin
            if (!engine_credit)
                fail($sformatf("refill request for 0x%08h without a credit", refill_req_addr));
            if (line_busy)
                fail($sformatf("refill request for 0x%08h while line 0x%08h is still returning; the engine holds one miss",
                               refill_req_addr, line_addr));
            if ($isunknown(refill_req_addr) || refill_req_addr[5:0] != 6'd0)
                fail($sformatf("refill address 0x%08h is unknown or not 64-byte aligned", refill_req_addr));
            if (refill_req_addr !== 32'(requests * 64))
                fail($sformatf("refill request %0d for 0x%08h, expected line 0x%08h of the chain",
                               requests, refill_req_addr, requests * 64));
            if (credit_was_late && credit_taken_at >= 0 && cycle - credit_taken_at == REQUEST_AFTER_CREDIT)
                waited_requests++;
            engine_credit = 1'b0;
            credit_was_late = 1'b0;
            line_busy = 1'b1;
            line_addr = refill_req_addr;
            gap = (requests % 3 == 1) ? 1 : 0;
            beat_at[0] = cycle + 2 + (5 * requests) % 7;
            for (int beat = 1; beat < 4; beat++)
                beat_at[beat] = beat_at[beat - 1] + 1 + gap;
            case (requests % CREDIT_CLASSES)
                0: credit_at = cycle + 1;
                1: credit_at = beat_at[0];
                2: credit_at = beat_at[2];
                3: credit_at = beat_at[3];
                default: credit_at = beat_at[3] + LATE_CREDITS[requests % CREDIT_CLASSES - 4];
            endcase
            requests++;
        end
        if (refill_req_ready) begin
            engine_credit = 1'b1;
            credit_taken_at = cycle;
        end

        // Beats and credit driven at this edge, sampled at the next.
        refill_rsp_valid <= 1'b0;
        refill_rsp_data <= '0;
        refill_req_ready <= 1'b0;
        if (line_busy) begin
            for (int beat = 0; beat < 4; beat++) begin
                if (beat_at[beat] == cycle) begin
                    line = (line_addr >> 4) + 32'(beat);
                    refill_rsp_valid <= 1'b1;
                    refill_rsp_data <= (line < WORDS) ? image[line] : '0;
                    if (beat == 3) begin
                        line_busy = 1'b0;
                        lines_done++;
                        last_beat_at = cycle;
                    end
                end
            end
        end
        if (credit_at == cycle) begin
            refill_req_ready <= 1'b1;
            lateness = cycle - last_beat_at;
            credit_was_late = !line_busy && last_beat_at >= 0 && lateness > 0 && beat_at[3] == last_beat_at;
            if (credit_was_late)
                credits_after_line++;
            credit_at = -1;
        end
    end

    // LOOKUP PORT
    // The one request must carry the program's key, and its credit goes back three cycles later.

    int lookup_credit_at = -1;

    always @(posedge clk) begin
        lookup_req_ready <= (lookup_credit_at == cycle);
        if (checking && lookup_req_valid === 1'b1) begin
            lookups++;
            lookup_cycle = cycle;
            lookup_credit_at = cycle + 3;
            if (lookup_req_key !== expected_key)
                fail($sformatf("lookup key 0x%032h, expected 0x%032h", lookup_req_key, expected_key));
            if (lookup_req_op !== 2'd3 || lookup_req_slot !== 4'd0)
                fail($sformatf("lookup op %0d slot %0d, expected the direct op on slot 0", lookup_req_op, lookup_req_slot));
            if (lookups > 1)
                fail("a second lookup request; the program sends one");
        end
    end

    // QUIET PORTS
    // With engine_enable at 0 the engine gives no load credit, so it never unloads or
    // reports an error, and every valid output is known.

    always @(posedge clk) begin
        if (checking && rst_n) begin
            if ($isunknown({refill_req_valid, lookup_req_valid, load_ready, unload_valid, unload_last, engine_error}))
                fail("a valid, ready or error output is unknown");
            if (load_ready === 1'b1)
                fail("load_ready pulsed with engine_enable at 0");
            if (unload_valid === 1'b1)
                fail("unload_valid rose with no packet loaded");
            if (engine_error === 1'b1)
                fail("engine_error pulsed");
        end
    end

    // WATCHDOG

    always @(posedge clk) begin
        if (cycle >= CYCLE_LIMIT) begin
            fail($sformatf("watchdog: no lookup request after %0d cycles, %0d lines requested, %0d returned, credit with the engine: %0d",
                           CYCLE_LIMIT, requests, lines_done, engine_credit));
            finish_run();
        end
        if (errors >= 20) begin
            $display("too many errors, stopping");
            finish_run();
        end
    end

    // MAIN

    initial begin
        void'($value$plusargs("test=%s", test));
        build_program();
        if (test != "refill") begin
            fail($sformatf("unknown test '%s'", test));
            finish_run();
        end

        #0.2;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        checking = 1'b1;

        while (lookups == 0)
            @(posedge clk);
        repeat (QUIET_CYCLES) @(posedge clk);

        if (requests != LINES)
            fail($sformatf("%0d lines requested, the program runs through %0d", requests, LINES));
        if (credits_after_line == 0 || waited_requests == 0)
            fail("no request waited for a credit returned after its line, so that case went untested");
        finish_run();
    end

endmodule
