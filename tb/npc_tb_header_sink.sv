`timescale 1ns/1ps
// Traffic-manager sink: ready patterns, framing and valid/ready checks on header_out.
module npc_tb_header_sink (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         valid,
    output logic         ready,
    input  logic [127:0] data,
    input  logic [63:0]  desc,
    input  logic         last,
    input  logic         checking,         // the first reset has acted
    input  int           ready_mode,       // see READY PATTERNS
    input  logic         hold_mid,         // stop after two beats of a header
    input  logic         stop,             // ready low whatever the pattern
    output logic         held,
    output logic         done,             // pulse: a whole header arrived
    output logic [63:0]  done_desc,
    output logic [511:0] done_data,
    output int           done_first_cycle,
    output int           partial_dropped,  // headers cut by a core reset
    output int           error_count
);

    localparam int ALWAYS = 0;
    localparam int RANDOM = 1;
    localparam int STALLS = 2;

    int           beat = 0;
    logic [63:0]  captured_desc = '0;
    logic [511:0] captured_data = '0;
    int           first_cycle = 0;
    int           cycle = 0;

    logic         stalled = 1'b0;      // valid without ready at the last edge
    logic [127:0] stalled_data = '0;
    logic [63:0]  stalled_desc = '0;
    logic         stalled_last = 1'b0;
    int           stalled_beat = 0;

    initial begin
        ready = 1'b0;
        held = 1'b0;
        done = 1'b0;
        done_desc = '0;
        done_data = '0;
        done_first_cycle = 0;
        partial_dropped = 0;
        error_count = 0;
    end

    function automatic void report(string message);
        error_count++;
        $display("ERROR cycle %0d: header_out: %s", cycle, message);
    endfunction

    // READY PATTERNS
    // STALLS repeats a 2400-cycle script of long stalls, toggling and random stretches.

    function automatic logic pattern(int at);
        int phase = at % 2400;
        case (ready_mode)
            RANDOM:  return $urandom_range(99, 0) < 60;
            STALLS: begin
                if (phase < 300)  return 1'b1;
                if (phase < 1000) return 1'b0;
                if (phase < 1300) return phase[0];
                if (phase < 1450) return 1'b0;
                if (phase < 1750) return phase[1:0] == 2'd0;
                if (phase < 1900) return phase[2] && phase[0];
                if (phase < 2100) return 1'b1;
                return $urandom_range(99, 0) < 30;
            end
            default: return 1'b1;
        endcase
    endfunction

    always @(posedge clk) begin
        int next_beat;
        cycle <= cycle + 1;
        done <= 1'b0;

        if (!rst_n) begin
            if (beat != 0)
                partial_dropped <= partial_dropped + 1;
            beat = 0;
            stalled = 1'b0;
        end else if (checking) begin

            // VALID HELD WITH STABLE BEAT UNTIL ACCEPTED
            if (stalled) begin
                if (valid !== 1'b1)
                    report($sformatf("valid fell on beat %0d before it was accepted", stalled_beat + 1));
                else if (data !== stalled_data || last !== stalled_last || (stalled_beat == 0 && desc !== stalled_desc))
                    report($sformatf("beat %0d changed while it waited for ready", stalled_beat + 1));
            end
            if ($isunknown(valid))
                report("header_out_valid is unknown");

            // FRAMING
            if (valid === 1'b1 && ready) begin
                if ($isunknown(data) || $isunknown(last) || (beat == 0 && $isunknown(desc)))
                    report($sformatf("unknown data, desc or last on beat %0d", beat + 1));
                if (beat == 0) begin
                    captured_desc = desc;
                    first_cycle = cycle;
                end
                captured_data[128*beat +: 128] = data;
                if (last !== (beat == 3))
                    report($sformatf("last is %b on beat %0d", last, beat + 1));
                if (last === 1'b1 || beat == 3) begin
                    done <= 1'b1;
                    done_desc <= captured_desc;
                    done_data <= captured_data;
                    done_first_cycle <= first_cycle;
                    beat = 0;
                end else begin
                    beat++;
                end
            end
            stalled = (valid === 1'b1) && !ready;
            stalled_data = data;
            stalled_desc = desc;
            stalled_last = last;
            stalled_beat = beat;
        end

        next_beat = beat;
        ready <= pattern(cycle) && !(hold_mid && next_beat == 2) && !stop;
        held <= hold_mid && next_beat == 2;
    end

endmodule
