// Metal stepping 1: SMIN and SMAX, and IDENT version 0x11
//
// The logic that the stepping's RTL (MAU_SIGNED_MINMAX) adds to the base, at the base
// netlist's own signals. Inputs from the ring's input register are its QN outputs, since
// every scan flip-flop of the kit has only QN. The two flip-flops are spares, clocked in
// the base from the clock gates of the registers beside them.

// One ALU slot: predecode in cycle 4, operand sign bits in cycle 5, result sign bit in
// cycle 6
module metal_patch_slot (
    input  wire read_1,
    input  wire read_2,
    input  wire read_3,
    output wire instruction_1,
    input  wire clock_s5,
    input  wire operand_a_31,
    input  wire operand_b_31,
    output wire operand_a_31_next,
    output wire operand_b_31_next,
    input  wire clock_s6,
    input  wire result_31,
    output wire result_31_next
);

wire signed_read = read_3 & ~read_2 & read_1;
wire signed_s5_n;
wire signed_s6;

// The cycle 6 flip-flop takes the inverted flag, so that its QN is the flag itself and
// the result's sign bit passes an XOR, of which every result cluster holds one beside
// its XNOR
DFFHQNx1_ASAP7_75t_L u_signed_s5 (.CLK(clock_s5), .D(signed_read), .QN(signed_s5_n));
DFFHQNx1_ASAP7_75t_L u_signed_s6 (.CLK(clock_s6), .D(signed_s5_n), .QN(signed_s6));

assign instruction_1 = read_1 & ~signed_read;
assign operand_a_31_next = operand_a_31 ^ ~signed_s5_n;
assign operand_b_31_next = operand_b_31 ^ ~signed_s5_n;
assign result_31_next = result_31 ^ signed_s6;

endmodule

// IDENT bit 12: set on a read of ring address 0 addressed to this node
module metal_patch_ident (
    input  wire [1:0]  kind_n,
    input  wire [4:0]  hop_n,
    input  wire [15:0] address_n,
    input  wire        data_12,
    output wire        data_12_next
);

assign data_12_next = data_12 | (&kind_n & &hop_n & &address_n);

endmodule
