// Reset synchronizer: catches the reset asynchronously and retimes both its edges to the clock.
module npc_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_sync_n
);

    reg capture_meta;
    reg capture;
    reg timed_meta;
    reg timed;

    // CAPTURE
    // A pulse of any width clears this pair and holds the reset for two edges after its release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_meta <= 1'b0;
            capture <= 1'b0;
        end else begin
            capture_meta <= 1'b1;
            capture <= capture_meta;
        end
    end

    // RETIME
    // The assertion is synchronized as well, so that no flop behind this one and
    // no valid or ready at a port changes between clock edges.
    always @(posedge clk) begin
        timed_meta <= capture;
        timed <= timed_meta;
    end

    assign rst_sync_n = timed;

endmodule
