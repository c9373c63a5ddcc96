`default_nettype none

// One VLIW action ALU slot
module mau_alu (
    input  wire [3:0]  opcode,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    output reg  [31:0] result
);

localparam [3:0] SET = 4'd1;
localparam [3:0] ADD = 4'd2;
localparam [3:0] SUB = 4'd3;
localparam [3:0] AND = 4'd4;
localparam [3:0] OR  = 4'd5;
localparam [3:0] XOR = 4'd6;
localparam [3:0] NOT = 4'd7;
localparam [3:0] MIN = 4'd8;
localparam [3:0] MAX = 4'd9;

// One adder serves ADD, SUB and the MIN and MAX compare. Its carry out is set when A >= B.
wire subtract = opcode != ADD;
wire [31:0] addend = subtract ? ~operand_b : operand_b;
wire [32:0] total = {1'b0, operand_a} + {1'b0, addend} + {32'b0, subtract};
wire a_below_b = ~total[32];

always @* begin
    case (opcode)
        SET:     result = operand_b;
        ADD:     result = total[31:0];
        SUB:     result = total[31:0];
        AND:     result = operand_a & operand_b;
        OR:      result = operand_a | operand_b;
        XOR:     result = operand_a ^ operand_b;
        NOT:     result = ~operand_a;
        MIN:     result = a_below_b ? operand_a : operand_b;
        MAX:     result = a_below_b ? operand_b : operand_a;
        default: result = operand_a;
    endcase
end

endmodule

`default_nettype wire
