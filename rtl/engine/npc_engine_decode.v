// RV32I instruction decoder for the engine pipeline.
module npc_engine_decode (
    input  wire [31:0] instruction,
    output wire [4:0]  source1,
    output wire [4:0]  source2,
    output wire [4:0]  destination,
    output wire        uses_source1,
    output wire        uses_source2,
    output wire        writes_destination,
    output reg  [31:0] immediate,
    output wire [3:0]  alu_operation,   // {subtract or arithmetic shift, funct3}
    output wire        alu_immediate,
    output wire        is_load,
    output wire        is_store,
    output wire        is_branch,
    output wire        is_jal,
    output wire        is_jalr,
    output wire        is_lui,
    output wire        is_upper,        // LUI or AUIPC
    output wire [2:0]  function3,
    output wire        exception        // illegal, ECALL or EBREAK
);

    // FIELDS
    wire [6:0] opcode = instruction[6:0];
    wire [6:0] function7 = instruction[31:25];

    assign function3 = instruction[14:12];
    assign destination = instruction[11:7];
    assign source1 = instruction[19:15];
    assign source2 = instruction[24:20];

    // OPCODES
    wire op_lui = opcode == 7'b0110111;
    wire op_auipc = opcode == 7'b0010111;
    wire op_jal = opcode == 7'b1101111;
    wire op_jalr = opcode == 7'b1100111;
    wire op_branch = opcode == 7'b1100011;
    wire op_load = opcode == 7'b0000011;
    wire op_store = opcode == 7'b0100011;
    wire op_immediate = opcode == 7'b0010011;
    wire op_register = opcode == 7'b0110011;
    wire op_fence = opcode == 7'b0001111;

    // LEGAL ENCODINGS
    wire function7_zero = function7 == 7'b0000000;
    wire function7_alternate = function7 == 7'b0100000;
    wire shift = function3[1:0] == 2'b01;

    wire legal_jalr = op_jalr & (function3 == 3'b000);
    wire legal_branch = op_branch & (function3[2:1] != 2'b01);
    wire legal_load = op_load & (function3 != 3'b011) & (function3[2:1] != 2'b11);
    wire legal_store = op_store & ~function3[2] & (function3[1:0] != 2'b11);
    wire legal_shift_immediate = function7_zero | (function7_alternate & function3[2]);
    wire legal_immediate = op_immediate & (~shift | legal_shift_immediate);
    wire legal_register_alternate = function7_alternate & ((function3 == 3'b000) | (function3 == 3'b101));
    wire legal_register = op_register & (function7_zero | legal_register_alternate);
    wire legal_fence = op_fence & (function3 == 3'b000);

    wire legal = op_lui | op_auipc | op_jal | legal_jalr | legal_branch | legal_load | legal_store | legal_immediate | legal_register | legal_fence;

    // ECALL and EBREAK trap like an illegal instruction, so they need no decode of their own
    assign exception = ~legal;

    // CONTROL
    assign is_load = legal_load;
    assign is_store = legal_store;
    assign is_branch = legal_branch;
    assign is_jal = op_jal;
    assign is_jalr = legal_jalr;
    assign is_lui = op_lui;
    assign is_upper = op_lui | op_auipc;

    assign uses_source1 = legal_jalr | legal_branch | legal_load | legal_store | legal_immediate | legal_register;
    assign uses_source2 = legal_branch | legal_store | legal_register;

    wire writes = op_lui | op_auipc | op_jal | legal_jalr | legal_load | legal_immediate | legal_register;
    assign writes_destination = writes & (destination != 5'd0);

    wire alternate = (legal_register & function7[5]) | (legal_immediate & (function3 == 3'b101) & function7[5]);
    wire alu_function = legal_register | legal_immediate;
    assign alu_operation = alu_function ? {alternate, function3} : 4'b0000;
    assign alu_immediate = legal_immediate | legal_load | legal_store | legal_jalr;

    // IMMEDIATE
    always @(*) begin
        if (op_store)
            immediate = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
        else if (op_branch)
            immediate = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
        else if (op_lui | op_auipc)
            immediate = {instruction[31:12], 12'b0};
        else if (op_jal)
            immediate = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};
        else
            immediate = {{20{instruction[31]}}, instruction[31:20]};
    end

endmodule
