// Five-stage RV32I pipeline with the engine's memory map in its memory stage.
module npc_engine_core #(
    parameter RESULT_SLOTS = 8
) (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        scan_en,
    input  wire [2:0]  engine_id,

    output wire        hold,
    output wire        redirect,
    output wire        trap,
    output wire [31:2] redirect_pc,
    input  wire [31:0] instruction,
    input  wire [31:2] pc,
    input  wire        fetch_valid,
    input  wire        fetch_hit,

    output wire        access_other,
    output wire        access_read,
    output wire        access_write,
    output wire [7:0]  access_address,
    output wire [63:0] access_data,
    output wire [7:0]  access_mask,
    output reg         access_locked,
    input  wire        access_busy,
    input  wire [63:0] read_data,
    output wire        hand_back,
    output wire        hand_back_error,
    input  wire        work_present,
    input  wire        next_loaded,
    input  wire [4:0]  work_sequence,
    input  wire        watchdog_trap,

    output wire        key_write,
    output wire [1:0]  key_index,
    output wire [31:0] store_data,
    output wire        launch,
    output wire [3:0]  launch_slot,
    output wire [1:0]  launch_operation,
    output wire [3:0]  query_slot,
    input  wire        query_busy,
    input  wire        lookup_credit,
    output wire [8:2]  lookup_address,
    input  wire [31:0] lookup_read_data,

    output reg         engine_error
);

    wire freeze;
    wire writeback_write;
    wire [4:0] destination_w;
    wire [31:0] writeback_data;

    // DECODE
    wire [4:0] source1;
    wire [4:0] source2;
    wire [4:0] destination;
    wire uses_source1;
    wire uses_source2;
    wire writes_destination;
    wire [31:0] immediate;
    wire [3:0] alu_operation;
    wire alu_immediate;
    wire is_load;
    wire is_store;
    wire is_branch;
    wire is_jal;
    wire is_jalr;
    wire is_lui;
    wire is_upper;
    wire [2:0] function3;
    wire exception;

    npc_engine_decode u_decode (
        .instruction        (instruction),
        .source1            (source1),
        .source2            (source2),
        .destination        (destination),
        .uses_source1       (uses_source1),
        .uses_source2       (uses_source2),
        .writes_destination (writes_destination),
        .immediate          (immediate),
        .alu_operation      (alu_operation),
        .alu_immediate      (alu_immediate),
        .is_load            (is_load),
        .is_store           (is_store),
        .is_branch          (is_branch),
        .is_jal             (is_jal),
        .is_jalr            (is_jalr),
        .is_lui             (is_lui),
        .is_upper           (is_upper),
        .function3          (function3),
        .exception          (exception)
    );

    wire [31:0] read_value1;
    wire [31:0] read_value2;

    npc_engine_regfile u_regfile (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (writeback_write),
        .write_index  (destination_w),
        .write_data   (writeback_data),
        .read_index1  (source1),
        .read_index2  (source2),
        .read_data1   (read_value1),
        .read_data2   (read_value2)
    );

    // Branch and jump targets, AUIPC and LUI results and the link address are formed here to keep them off the execute path
    wire [31:1] target_base = is_lui ? 31'd0 : {pc, 1'b0};
    wire [31:1] decode_target = target_base + immediate[31:1];
    wire [31:2] decode_link = pc + 30'd1;

    // LOAD-USE HAZARD
    reg valid_e;
    reg is_load_e;
    reg writes_e;
    reg [4:0] destination_e;

    wire source1_hazard = uses_source1 & (source1 == destination_e);
    wire source2_hazard = uses_source2 & (source2 == destination_e);
    wire load_use = fetch_valid & valid_e & is_load_e & writes_e & (source1_hazard | source2_hazard);

    assign hold = freeze | load_use;

    // DECODE TO EXECUTE
    reg [4:0] source1_e;
    reg [4:0] source2_e;
    reg [31:0] value1_e;
    reg [31:0] value2_e;
    reg [31:0] immediate_e;
    reg [3:0] alu_operation_e;
    reg alu_immediate_e;
    reg is_store_e;
    reg is_branch_e;
    reg is_jal_e;
    reg is_jalr_e;
    reg is_upper_e;
    reg [2:0] function3_e;
    reg exception_e;
    reg [31:1] target_e;
    reg [31:2] link_e;

    wire execute_gated_clk;

    npc_clock_gate u_execute_gate (
        .clk       (clk),
        .enable    (~freeze),
        .scan_en   (scan_en),
        .gated_clk (execute_gated_clk)
    );

    always @(posedge execute_gated_clk) begin
        source1_e <= source1;
        source2_e <= source2;
        destination_e <= destination;
        writes_e <= writes_destination;
        value1_e <= read_value1;
        value2_e <= read_value2;
        immediate_e <= immediate;
        alu_operation_e <= alu_operation;
        alu_immediate_e <= alu_immediate;
        is_load_e <= is_load;
        is_store_e <= is_store;
        is_branch_e <= is_branch;
        is_jal_e <= is_jal;
        is_jalr_e <= is_jalr;
        is_upper_e <= is_upper;
        function3_e <= function3;
        exception_e <= exception;
        target_e <= decode_target;
        link_e <= decode_link;
    end

    // EXECUTE
    reg valid_m;
    reg writes_m;
    reg is_load_m;
    reg [4:0] destination_m;
    reg [31:0] result_m;

    wire forward1_memory = valid_m & writes_m & ~is_load_m & (destination_m == source1_e);
    wire forward2_memory = valid_m & writes_m & ~is_load_m & (destination_m == source2_e);
    wire forward1_writeback = writeback_write & (destination_w == source1_e);
    wire forward2_writeback = writeback_write & (destination_w == source2_e);

    wire [31:0] operand1 = forward1_memory ? result_m : (forward1_writeback ? writeback_data : value1_e);
    wire [31:0] operand2 = forward2_memory ? result_m : (forward2_writeback ? writeback_data : value2_e);
    wire [31:0] alu_operand2 = alu_immediate_e ? immediate_e : operand2;

    wire [31:0] alu_result;
    wire [31:1] alu_sum;
    wire equal;
    wire less;
    wire less_unsigned;

    npc_engine_alu u_alu (
        .operand1      (operand1),
        .operand2      (alu_operand2),
        .operation     (alu_operation_e),
        .result        (alu_result),
        .sum           (alu_sum),
        .equal         (equal),
        .less          (less),
        .less_unsigned (less_unsigned)
    );

    reg condition;

    always @(*) begin
        case (function3_e)
            3'b000: condition = equal;
            3'b001: condition = ~equal;
            3'b100: condition = less;
            3'b101: condition = ~less;
            3'b110: condition = less_unsigned;
            default: condition = ~less_unsigned;
        endcase
    end

    wire taken = is_jal_e | is_jalr_e | (is_branch_e & condition);
    wire [31:1] jump_target = is_jalr_e ? alu_sum[31:1] : target_e;
    wire bad_target = taken & (jump_target[1] | (jump_target[31:28] != 4'd0));
    wire execute_redirect = valid_e & ~freeze & taken;

    assign redirect = trap | execute_redirect;
    assign redirect_pc = trap ? 30'd0 : jump_target[31:2];

    reg [31:0] execute_result;

    always @(*) begin
        if (is_jal_e | is_jalr_e)
            execute_result = {link_e, 2'b00};
        else if (is_upper_e)
            execute_result = {target_e, 1'b0};
        else
            execute_result = alu_result;
    end

    // EXECUTE TO MEMORY
    reg is_store_m;
    reg [1:0] size_m;
    reg unsigned_m;
    reg exception_m;
    reg [31:0] store_data_m;

    wire memory_gated_clk;

    npc_clock_gate u_memory_gate (
        .clk       (clk),
        .enable    (~freeze),
        .scan_en   (scan_en),
        .gated_clk (memory_gated_clk)
    );

    always @(posedge memory_gated_clk) begin
        result_m <= execute_result;
        store_data_m <= operand2;
        destination_m <= destination_e;
        writes_m <= writes_e;
        is_load_m <= is_load_e;
        is_store_m <= is_store_e;
        size_m <= function3_e[1:0];
        unsigned_m <= function3_e[2];
        exception_m <= exception_e | bad_target;
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_e <= 1'b0;
            valid_m <= 1'b0;
        end else begin
            if (trap)
                valid_e <= 1'b0;
            else if (!freeze)
                valid_e <= fetch_valid & fetch_hit & ~load_use & ~execute_redirect;
            if (trap)
                valid_m <= 1'b0;
            else if (!freeze)
                valid_m <= valid_e;
        end
    end

    // MEMORY MAP
    wire [31:0] address = result_m;
    wire memory_operation = is_load_m | is_store_m;
    wire word_size = size_m == 2'd2;
    wire misaligned = ((size_m == 2'd1) & address[0]) | (word_size & (address[1:0] != 2'd0));

    wire in_scratch = address[31:12] == 20'h10000;
    wire in_lookup = address[31:9] == 23'h100000;
    wire in_control = address[31:5] == 27'h1800000;

    wire lookup_low = ~address[8] & (address[7:5] == 3'd0);
    wire key_access = in_lookup & lookup_low & ~address[4];
    wire launch_access = in_lookup & lookup_low & (address[4:2] == 3'd4);
    wire pending_access = in_lookup & lookup_low & (address[4:2] == 3'd5);
    wire result_access = in_lookup & address[8] & (address[7:4] < RESULT_SLOTS);
    wire done_access = in_control & (address[4:2] == 3'd0);
    wire control_read_access = in_control & (address[4:2] != 3'd0) & (address[4:2] <= 3'd4);
    wire slot_legal = store_data_m[3:0] < RESULT_SLOTS;

    wire scratch_legal = in_scratch & (is_load_m | ~address[11]);
    wire load_legal = is_load_m & (key_access | pending_access | result_access | control_read_access);
    wire store_legal = is_store_m & (key_access | (launch_access & slot_legal) | done_access);
    wire register_legal = word_size & (load_legal | store_legal);
    wire access_error = memory_operation & (misaligned | ~(scratch_legal | register_legal));

    // STALL AND TRAP
    // A memory-stage stall freezes all five stages, so its release only reopens the stage gates
    wire fault = valid_m & (exception_m | access_error);
    wire live = valid_m & ~exception_m & ~access_error & ~watchdog_trap;

    wire scratch_access = in_scratch & memory_operation;
    wire scratch_store = in_scratch & is_store_m;
    wire conflict = scratch_access & access_busy;
    wire store_read = scratch_store & ~access_locked;
    wire slot_access = (result_access & is_load_m) | (launch_access & is_store_m);
    wire slot_wait = slot_access & query_busy;
    wire credit_wait = launch_access & is_store_m & ~lookup_credit;
    wire waiting = conflict | store_read | slot_wait | credit_wait;
    wire commit = live & ~waiting;

    assign freeze = live & waiting;
    assign trap = fault | watchdog_trap;

    // SCRATCHPAD ACCESS
    // The halves have no write mask, so every store reads its word in one cycle and writes it in the next
    always @(posedge clk) begin
        if (!rst_sync_n)
            access_locked <= 1'b0;
        else
            access_locked <= live & scratch_store & ~access_busy & ~access_locked;
    end

    assign access_other = address[11];
    assign access_address = address[10:3];
    assign access_read = live & scratch_access & ~access_busy & (is_load_m | ~access_locked);
    assign access_write = live & scratch_store & access_locked & ~access_busy;

    reg [63:0] replicated;
    reg [7:0] mask;

    always @(*) begin
        case (size_m)
            2'd0: begin
                replicated = {8{store_data_m[7:0]}};
                mask = 8'b0000_0001 << address[2:0];
            end
            2'd1: begin
                replicated = {4{store_data_m[15:0]}};
                mask = 8'b0000_0011 << address[2:0];
            end
            default: begin
                replicated = {2{store_data_m}};
                mask = 8'b0000_1111 << address[2:0];
            end
        endcase
    end

    assign access_data = replicated;
    assign access_mask = mask;

    // LOOKUP AND CONTROL ACCESS
    assign key_write = commit & key_access & is_store_m;
    assign key_index = address[3:2];
    assign store_data = store_data_m;
    assign launch = commit & launch_access & is_store_m;
    assign launch_slot = store_data_m[3:0];
    assign launch_operation = store_data_m[9:8];
    assign query_slot = is_store_m ? store_data_m[3:0] : address[7:4];
    assign lookup_address = address[8:2];

    wire done = commit & done_access & is_store_m;

    assign hand_back = done | trap;
    assign hand_back_error = trap;

    reg [31:0] cycle_count;

    always @(posedge clk) begin
        if (!rst_sync_n)
            cycle_count <= 32'd0;
        else
            cycle_count <= cycle_count + 32'd1;
    end

    reg [31:0] control_word;

    always @(*) begin
        case (address[4:2])
            3'd1: control_word = {30'd0, next_loaded, work_present};
            3'd2: control_word = {29'd0, engine_id};
            3'd3: control_word = {27'd0, work_sequence};
            default: control_word = cycle_count;
        endcase
    end

    wire [31:0] register_word = in_lookup ? lookup_read_data : control_word;
    wire [31:0] memory_result = is_load_m ? register_word : result_m;

    // MEMORY TO WRITEBACK
    reg writeback_enable;
    reg from_sram;
    reg [4:0] destination_writeback;
    reg [31:0] writeback_result;
    reg [2:0] offset_w;
    reg [1:0] size_w;
    reg unsigned_w;

    wire sram_load = live & scratch_access & is_load_m & ~access_busy;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            writeback_enable <= 1'b0;
            from_sram <= 1'b0;
            engine_error <= 1'b0;
        end else begin
            if (!freeze)
                writeback_enable <= commit & writes_m;
            from_sram <= ~freeze & sram_load;
            engine_error <= trap;
        end
    end

    wire writeback_gated_clk;

    npc_clock_gate u_writeback_gate (
        .clk       (clk),
        .enable    (~freeze),
        .scan_en   (scan_en),
        .gated_clk (writeback_gated_clk)
    );

    always @(posedge writeback_gated_clk) begin
        destination_writeback <= destination_m;
        offset_w <= address[2:0];
        size_w <= size_m;
        unsigned_w <= unsigned_m;
    end

    // LOAD ALIGNMENT
    wire [31:0] loaded_word = offset_w[2] ? read_data[63:32] : read_data[31:0];
    wire [15:0] loaded_half = offset_w[1] ? loaded_word[31:16] : loaded_word[15:0];
    wire [7:0] loaded_byte = offset_w[0] ? loaded_half[15:8] : loaded_half[7:0];
    wire sign_byte = ~unsigned_w & loaded_byte[7];
    wire sign_half = ~unsigned_w & loaded_half[15];

    reg [31:0] aligned;

    always @(*) begin
        case (size_w)
            2'd0: aligned = {{24{sign_byte}}, loaded_byte};
            2'd1: aligned = {{16{sign_half}}, loaded_half};
            default: aligned = loaded_word;
        endcase
    end

    // A load frozen in writeback keeps its word here, because the half stops driving it after one cycle
    wire result_gated_clk;

    npc_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (~freeze | from_sram),
        .scan_en   (scan_en),
        .gated_clk (result_gated_clk)
    );

    always @(posedge result_gated_clk) begin
        if (freeze)
            writeback_result <= aligned;
        else
            writeback_result <= memory_result;
    end

    assign writeback_write = writeback_enable;
    assign destination_w = destination_writeback;
    assign writeback_data = from_sram ? aligned : writeback_result;

endmodule
