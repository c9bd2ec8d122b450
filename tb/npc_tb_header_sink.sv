`timescale 1ns/1ps
// Traffic-manager sink: ready patterns, framing by last and valid/ready checks on header_out.
module npc_tb_header_sink (
    input  logic         clk,
    input  logic         sender_reset,     // exempts a withdrawn beat, never used for framing
    input  logic         valid,
    output logic         ready,
    input  logic [127:0] data,
    input  logic [63:0]  desc,
    input  logic         last,
    input  logic         checking,         // the first reset has acted
    input  int           ready_mode,       // see READY PATTERNS
    input  int           hold_after,       // stop after this many beats of a header, 0 never
    input  logic         stop,             // ready low whatever the pattern
    output logic         held,
    output logic         done,             // pulse: a four-beat frame arrived
    output logic [63:0]  done_desc,
    output logic [511:0] done_data,
    output int           done_first_cycle,
    output logic         dropped,          // pulse: a frame of another length arrived
    output int           dropped_length,
    output int           frames_dropped,
    output int           error_count
);

    localparam int ALWAYS = 0;
    localparam int RANDOM = 1;
    localparam int STALLS = 2;
    localparam int FILLER_BEATS = 5;
    localparam int KEPT_BEATS = 8;     // longest frame a core reset can make

    int           beat = 0;            // beats of the current frame so far
    logic [63:0]  frame_desc [0:KEPT_BEATS-1];
    logic [127:0] frame_data [0:KEPT_BEATS-1];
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
        dropped = 1'b0;
        dropped_length = 0;
        frames_dropped = 0;
        error_count = 0;
        for (int index = 0; index < KEPT_BEATS; index++) begin
            frame_desc[index] = '0;
            frame_data[index] = '0;
        end
    end

    function automatic void report(string message);
        error_count++;
        $display("ERROR cycle %0d: header_out: %s", cycle, message);
    endfunction

    function automatic logic is_filler(int index);
        return frame_data[index] === '0 && frame_desc[index] === '0;
    endfunction

    // FILLER CHECK
    // The cluster sends a frame of another length than four only after a core
    // reset, made of the one to three beats of a cut header, if any, and the filler.
    function automatic void check_dropped_frame(int length);
        int header_beats = length - FILLER_BEATS;
        if (length < FILLER_BEATS || length > KEPT_BEATS) begin
            report($sformatf("frame of %0d beats dropped, but a cut header and the filler make 5 to 8", length));
            return;
        end
        for (int index = 0; index < length; index++) begin
            if (index < header_beats && is_filler(index))
                report($sformatf("beat %0d of a dropped %0d-beat frame is zero, but only its last five are filler",
                                 index + 1, length));
            if (index >= header_beats && !is_filler(index))
                report($sformatf("filler beat %0d of a dropped %0d-beat frame has data 0x%032h, descriptor 0x%016h",
                                 index - header_beats + 1, length, frame_data[index], frame_desc[index]));
        end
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
        logic hold_now;
        cycle <= cycle + 1;
        done <= 1'b0;
        dropped <= 1'b0;

        if (checking) begin

            // VALID HELD WITH STABLE BEAT UNTIL ACCEPTED
            if (stalled && !sender_reset) begin
                if (valid !== 1'b1)
                    report($sformatf("valid fell on beat %0d before it was accepted", stalled_beat + 1));
                else if (data !== stalled_data || last !== stalled_last || desc !== stalled_desc)
                    report($sformatf("beat %0d changed while it waited for ready", stalled_beat + 1));
            end
            if ($isunknown(valid))
                report("header_out_valid is unknown");

            // FRAMING BY LAST
            if (valid === 1'b1 && ready) begin
                if ($isunknown(data) || $isunknown(last) || (beat == 0 && $isunknown(desc)))
                    report($sformatf("unknown data, desc or last on beat %0d", beat + 1));
                if (beat == 0)
                    first_cycle = cycle;
                if (beat < KEPT_BEATS) begin
                    frame_desc[beat] = desc;
                    frame_data[beat] = data;
                end
                beat++;
                if (last === 1'b1) begin
                    if (beat == 4) begin
                        done <= 1'b1;
                        done_desc <= frame_desc[0];
                        done_data <= {frame_data[3], frame_data[2], frame_data[1], frame_data[0]};
                        done_first_cycle <= first_cycle;
                    end else begin
                        check_dropped_frame(beat);
                        dropped <= 1'b1;
                        dropped_length <= beat;
                        frames_dropped <= frames_dropped + 1;
                    end
                    beat = 0;
                end
            end
            stalled = (valid === 1'b1) && !ready;
            stalled_data = data;
            stalled_desc = desc;
            stalled_last = last;
            stalled_beat = beat;
        end

        hold_now = hold_after > 0 && beat == hold_after && !is_filler(0);
        ready <= pattern(cycle) && !hold_now && !stop;
        held <= hold_now;
    end

endmodule
