`default_nettype none

// Operands A and B of one ALU slot
module mau_operand_select #(
    parameter SLOT = 0
) (
    input  wire [511:0] vector,
    input  wire [63:0]  action,
    input  wire [63:0]  salu_result,
    input  wire [15:0]  instruction,
    output wire [3:0]   opcode,
    output wire [31:0]  operand_a,
    output wire [31:0]  operand_b
);

localparam [4:0] OWN = SLOT;

// sources 0-15 containers, 16-17 action words, 18-19 SALU results, 20-31 zero
wire [1023:0] sources = {384'b0, salu_result, action, vector};

// NOP and reserved opcodes pass the slot's own container through operand A
wire [3:0] code = instruction[3:0];
wire pass = (code == 4'd0) | (code > 4'd9);
wire [4:0] select_a = pass ? OWN : instruction[8:4];

assign opcode = pass ? 4'd0 : code;
assign operand_a = sources[32*select_a +: 32];

// operand B, source or immediate
wire [31:0] source_b = sources[32*instruction[13:9] +: 32];

assign operand_b = instruction[15] ? {26'b0, instruction[14:9]} : source_b;

endmodule

`default_nettype wire
