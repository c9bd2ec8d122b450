`timescale 1ns/1ps
// APB3 master for the cluster testbench, with its own protocol checks.
module npc_tb_apb_master (
    input  logic        pclk,
    input  logic        presetn,
    output logic        apb_sel,
    output logic        apb_enable,
    output logic        apb_write,
    output logic [11:0] apb_addr,
    output logic [31:0] apb_wdata,
    input  logic [31:0] apb_rdata,
    input  logic        apb_ready,
    input  logic        apb_slverr,
    output logic [31:0] last_read_data,    // last read that ended without apb_slverr
    output logic        reset_acted,       // the first presetn has reached apb_ready
    output int          error_count
);

    localparam int TIMEOUT = 300;          // pclk cycles in the access phase

    int cycle = 0;

    initial begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = '0;
        apb_wdata = '0;
        last_read_data = '0;
        reset_acted = 1'b0;
        error_count = 0;
    end


    function automatic void idle();
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endfunction

    // ONE TRANSFER
    // Inputs change on falling pclk edges and apb_ready is sampled on rising
    // ones. With now set the setup phase starts at once, for a call made on a
    // falling edge, such as the one that ends presetn. Every call is handed to
    // the one process below, which keeps the compiled testbench small.

    logic        job_pending = 1'b0;
    logic        job_write = 1'b0;
    logic [11:0] job_address = '0;
    logic [31:0] job_write_data = '0;
    logic        job_now = 1'b0;
    logic [31:0] job_read_data = '0;
    logic        job_slverr = 1'b0;
    logic        job_aborted = 1'b0;
    int          job_waits = 0;

    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic slverr, output logic aborted,
                          output int waits, input logic now = 1'b0);
        wait (!job_pending);
        job_write = write;
        job_address = address;
        job_write_data = write_data;
        job_now = now;
        job_pending = 1'b1;
        wait (!job_pending);
        read_data = job_read_data;
        slverr = job_slverr;
        aborted = job_aborted;
        waits = job_waits;
    endtask

    initial forever begin
        wait (job_pending);
        job_read_data = '0;
        job_slverr = 1'b0;
        job_aborted = 1'b0;
        job_waits = 0;
        transfer();
        job_pending = 1'b0;
    end

    task automatic transfer();
        if (!job_now)
            @(negedge pclk);
        if (!presetn) begin
            job_aborted = 1'b1;
            return;
        end
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = job_write;
        apb_addr = job_address;
        apb_wdata = job_write_data;

        @(negedge pclk);
        if (!presetn) begin
            idle();
            job_aborted = 1'b1;
            return;
        end
        apb_enable = 1'b1;

        forever begin
            @(posedge pclk);
            if (!presetn) begin
                idle();
                job_aborted = 1'b1;
                return;
            end
            if (apb_ready === 1'b1) begin
                job_read_data = apb_rdata;
                job_slverr = apb_slverr;
                if (!job_write && !job_slverr && $isunknown(apb_rdata))
                    report($sformatf("read of 0x%03h returned unknown data", job_address));
                if (!job_write && !job_slverr)
                    last_read_data = apb_rdata;
                if ($isunknown(apb_slverr))
                    report($sformatf("access to 0x%03h ended with an unknown slverr", job_address));
                @(negedge pclk);
                idle();
                return;
            end
            job_waits++;
            if (job_waits > TIMEOUT) begin
                report($sformatf("access to 0x%03h got no apb_ready in %0d pclk cycles", job_address, TIMEOUT));
                @(negedge pclk);
                idle();
                job_aborted = 1'b1;
                return;
            end
        end
    endtask

    function automatic void report(string message);
        error_count++;
        $display("ERROR pclk %0d: apb: %s", cycle, message);
    endfunction

    // PROTOCOL CHECKS

    // apb_ready falls on the second pclk edge after presetn, counted from the
    // next edge when presetn falls at the very time of one. From a random start
    // the other checks wait one edge more, which also covers a fall inside the
    // first edge's setup and hold window.
    localparam int RESET_ENTRY_EDGES = 2;

    int      edges_in_reset = 0;
    realtime reset_fall = -1.0;

    always @(negedge presetn)
        reset_fall = $realtime;

    always @(posedge pclk) begin
        cycle <= cycle + 1;
        if (!presetn && edges_in_reset >= RESET_ENTRY_EDGES) begin
            reset_acted <= 1'b1;
            if (apb_ready !== 1'b0)
                report($sformatf("apb_ready is not low %0d pclk edges after presetn was asserted", edges_in_reset + 1));
        end else if (reset_acted) begin
            if ($isunknown(apb_ready))
                report("apb_ready is unknown");
            else if (presetn && $isunknown(apb_slverr))
                report("apb_slverr is unknown");
        end
        edges_in_reset <= (presetn || reset_fall == $realtime) ? 0 : edges_in_reset + 1;
    end

endmodule
