// Integer ALU and comparator of the execute stage.
module npc_engine_alu (
    input  wire [31:0] operand1,
    input  wire [31:0] operand2,
    input  wire [3:0]  operation,   // {subtract or arithmetic shift, funct3}
    output reg  [31:0] result,
    output wire [31:1] sum,
    output wire        equal,
    output wire        less,
    output wire        less_unsigned
);

    // ADDER
    wire subtract = operation[3] & (operation[2:0] == 3'b000);
    wire [31:0] addend = subtract ? ~operand2 : operand2;

    wire [31:0] total = operand1 + addend + {31'b0, subtract};

    assign sum = total[31:1];

    // COMPARE
    assign equal = operand1 == operand2;
    assign less_unsigned = operand1 < operand2;
    assign less = (operand1[31] != operand2[31]) ? operand1[31] : less_unsigned;

    // SHIFT
    // Left shifts run through the right shifter on the bit-reversed operand to save a second shifter
    wire shift_left = operation[2:0] == 3'b001;
    wire [31:0] reversed;
    wire [31:0] shifted;
    wire [31:0] shifted_reversed;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : gen_reverse
            assign reversed[bit_index] = operand1[31 - bit_index];
            assign shifted_reversed[bit_index] = shifted[31 - bit_index];
        end
    endgenerate

    wire [31:0] shift_input = shift_left ? reversed : operand1;
    wire fill = operation[3] & operand1[31];
    wire [63:0] shift_extended = {{32{fill}}, shift_input};

    assign shifted = shift_extended[{1'b0, operand2[4:0]} +: 32];

    // RESULT
    always @(*) begin
        case (operation[2:0])
            3'b000: result = total;
            3'b001: result = shifted_reversed;
            3'b010: result = {31'b0, less};
            3'b011: result = {31'b0, less_unsigned};
            3'b100: result = operand1 ^ operand2;
            3'b101: result = shifted;
            3'b110: result = operand1 | operand2;
            default: result = operand1 & operand2;
        endcase
    end

endmodule
