`timescale 1ns/1ps
// SRAM clock pin checks and access counts, bound into every SRAM macro model.
module npc_tb_sram_clock_check #(
    parameter int IDLE_EDGE_BOUND = 0,     // edges without access allowed in one run
    parameter int REPORT_LIMIT = 5         // event lines printed per instance
) (
    input wire source_clock,               // clk at the cluster pin
    input wire scan_en,                    // scan_en at the cluster pin
    input wire macro_clock,                // the macro's clk pin
    input wire chip_enable                 // the macro's ce_in pin
);

    // VALUES JUST BEFORE THE EDGE
    // Chip enable and scan enable are taken as they were just before the
    // cluster clock edge. A change at the edge itself counts from the next
    // edge, whatever the delta order.
    logic    ce_now = 1'bx;
    logic    ce_before = 1'bx;
    realtime ce_changed = -1.0;
    logic    scan_now = 1'bx;
    logic    scan_before = 1'bx;
    realtime scan_changed = -1.0;

    always @(chip_enable) begin
        if ($realtime != ce_changed) begin
            ce_before = ce_now;
            ce_changed = $realtime;
        end
        ce_now = chip_enable;
    end

    always @(scan_en) begin
        if ($realtime != scan_changed) begin
            scan_before = scan_now;
            scan_changed = $realtime;
        end
        scan_now = scan_en;
    end

    // COUNTS
    // A cycle runs from one falling edge of the cluster clock to the next.
    longint cycles = 0;                    // judged cycles
    longint ce_cycles = 0;                 // chip enable true at the edge
    longint edges = 0;                     // rising edges of the macro clk pin in judged cycles
    longint idle_edges = 0;                // edges in cycles without chip enable, outside shift
    longint misses = 0;                    // chip enable cycles without an edge
    longint doubles = 0;                   // cycles with more than one edge
    longint low_edges = 0;                 // edges while the cluster clock is low
    longint unknown_cycles = 0;            // chip enable unknown at the edge
    longint unknown_edges = 0;             // edges in those cycles
    longint shift_cycles = 0;              // scan enable true at the edge
    longint shift_missing = 0;             // shift cycles without an edge
    longint shift_ce = 0;                  // shift cycles with chip enable true
    longint late_edges = 0;                // cycles with an edge at another time than the clk edge
    int     reported = 0;

    logic    ce_at_edge = 1'b0;
    logic    scan_at_edge = 1'b0;
    bit      edge_seen = 1'b0;             // a cluster edge since the last judged cycle
    realtime edge_time = 0.0;
    int      window_edges = 0;
    realtime window_first = 0.0;           // first and last macro clk edge of the cycle
    realtime window_last = 0.0;

    string instance_name;
    initial instance_name = $sformatf("%m");

    // Errors are printed without stopping the run to keep the counts.
    function automatic void report(string message);
        reported++;
        if (reported <= REPORT_LIMIT)
            $display("SRAMCLK ERROR %s: %s", instance_name, message);
    endfunction

    // EDGES
    always @(posedge source_clock) begin
        ce_at_edge = ($realtime == ce_changed) ? ce_before : ce_now;
        scan_at_edge = ($realtime == scan_changed) ? scan_before : scan_now;
        edge_time = $realtime;
        edge_seen = 1'b1;
    end

    always @(posedge macro_clock)
        if (macro_clock === 1'b1) begin
            if (window_edges == 0)
                window_first = $realtime;
            window_last = $realtime;
            window_edges++;
            if (source_clock !== 1'b1) begin
                low_edges++;
                report($sformatf("macro clk rose at %0.3f ns while clk is low", $realtime));
            end
        end

    // JUDGING
    always @(negedge source_clock)
        if (edge_seen) begin
            cycles++;
            edges += window_edges;
            // In this zero-delay bench the macro clk rises at the very time of the clk edge.
            if (window_edges > 0 && (window_first != edge_time || window_last != edge_time)) begin
                late_edges++;
                report($sformatf("macro clk rose at %0.3f ns, not at the clk edge at %0.3f ns",
                                 (window_first != edge_time) ? window_first : window_last, edge_time));
            end
            if (scan_at_edge === 1'b1) begin
                shift_cycles++;
                if (ce_at_edge === 1'b1)
                    shift_ce++;
                if (window_edges == 0) begin
                    shift_missing++;
                    report($sformatf("no macro clk edge in the shift cycle of the clk edge at %0.3f ns", edge_time));
                end
            end
            if (ce_at_edge === 1'b1) begin
                ce_cycles++;
                if (window_edges == 0) begin
                    misses++;
                    report($sformatf("ce_in high at the clk edge at %0.3f ns, and no macro clk edge in that cycle",
                                     edge_time));
                end
            end else if (ce_at_edge !== 1'b0) begin
                unknown_cycles++;
                unknown_edges += window_edges;
            end else if (scan_at_edge !== 1'b1) begin
                idle_edges += window_edges;
            end
            if (window_edges > 1) begin
                doubles++;
                report($sformatf("%0d macro clk edges in the cycle of the clk edge at %0.3f ns", window_edges, edge_time));
            end
            window_edges = 0;
            edge_seen = 1'b0;
        end

    // SUMMARY
    final begin
        $display("SRAMCLK %m cycles=%0d ce=%0d edges=%0d idle_edges=%0d bound=%0d misses=%0d doubles=%0d low_edges=%0d late_edges=%0d unknown=%0d unknown_edges=%0d shift=%0d shift_ce=%0d shift_missing=%0d",
                 cycles, ce_cycles, edges, idle_edges, IDLE_EDGE_BOUND, misses, doubles, low_edges, late_edges,
                 unknown_cycles, unknown_edges, shift_cycles, shift_ce, shift_missing);
        if (idle_edges > IDLE_EDGE_BOUND)
            $display("SRAMCLK ERROR %m: %0d edges without access, over the bound of %0d",
                     idle_edges, IDLE_EDGE_BOUND);
    end

endmodule

// FETCH HOLD COUNT
// Sampled on the falling edge, where running and hold already carry the
// values of the next rising edge.
module npc_tb_sram_hold_count (
    input wire source_clock,
    input wire running,
    input wire hold
);

    longint run_cycles = 0;
    longint held_cycles = 0;

    always @(negedge source_clock)
        if (running === 1'b1) begin
            run_cycles++;
            if (hold === 1'b1)
                held_cycles++;
        end

    final
        $display("SRAMHOLD %m running=%0d held=%0d", run_cycles, held_cycles);

endmodule

// SCAN SHIFT WINDOW
// The scan chains are not modelled at RTL, so the window exercises only the
// clock gates' scan override. The bench verdict of this run is not judged
// because every RTL clock gate opens and the engines lose their state.
module npc_tb_sram_shift_window;

    int from = -1;
    int count = 0;

    initial
        if ($value$plusargs("sram_shift_from=%d", from) && $value$plusargs("sram_shift_cycles=%d", count)) begin
            repeat (from) @(posedge npc_cluster_tb.clk);
            @(negedge npc_cluster_tb.clk);
            $display("SRAMSHIFT on at %0.3f ns for %0d cycles", $realtime, count);
            force npc_cluster_tb.scan_en = 1'b1;
            repeat (count) @(negedge npc_cluster_tb.clk);
            force npc_cluster_tb.scan_en = 1'b0;
            $display("SRAMSHIFT off at %0.3f ns", $realtime);
        end

endmodule

// IDLE EDGE BOUNDS
// The bound is 0 because each macro's ce_in is also the enable of its clock
// gate. A retimed gate enable must raise the bound here with its reason.
localparam int NPC_SRAM_IDLE_EDGES_DATA = 0;   // u_data: gate enable is data_enable, its ce_in
localparam int NPC_SRAM_IDLE_EDGES_TAG = 0;    // u_tag: gate enable is tag_enable, its ce_in
localparam int NPC_SRAM_IDLE_EDGES_HALF = 0;   // u_half0, u_half1: gate enable is enable0 or enable1, its ce_in

// BINDS
// This file is kept out of the sign-off bench because these binds reach
// inside the design. Only checks/sram_clocks.sh adds it to the file list.
bind fakeram_256x128 npc_tb_sram_clock_check #(.IDLE_EDGE_BOUND(NPC_SRAM_IDLE_EDGES_DATA)) u_sram_clock_check (
    .source_clock (npc_cluster_tb.clk),
    .scan_en      (npc_cluster_tb.scan_en),
    .macro_clock  (clk),
    .chip_enable  (ce_in)
);

bind fakeram7_64x21 npc_tb_sram_clock_check #(.IDLE_EDGE_BOUND(NPC_SRAM_IDLE_EDGES_TAG)) u_sram_clock_check (
    .source_clock (npc_cluster_tb.clk),
    .scan_en      (npc_cluster_tb.scan_en),
    .macro_clock  (clk),
    .chip_enable  (ce_in)
);

bind fakeram_256x64 npc_tb_sram_clock_check #(.IDLE_EDGE_BOUND(NPC_SRAM_IDLE_EDGES_HALF)) u_sram_clock_check (
    .source_clock (npc_cluster_tb.clk),
    .scan_en      (npc_cluster_tb.scan_en),
    .macro_clock  (clk),
    .chip_enable  (ce_in)
);

bind npc_engine_fetch npc_tb_sram_hold_count u_sram_hold_count (
    .source_clock (npc_cluster_tb.clk),
    .running      (running),
    .hold         (hold)
);

bind npc_cluster_tb npc_tb_sram_shift_window u_sram_shift_window ();

// Glitch check on the SRAM clock gate cell
bind ICGx5_ASAP7_75t_L npc_tb_clock_gate_check u_clock_gate_check (
    .source_clock (npc_cluster_tb.clk),
    .gated_clock  (GCLK)
);
