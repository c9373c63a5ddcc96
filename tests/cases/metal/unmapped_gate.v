// Bad patch netlist for eco/metal/apply_patch.tcl: the patch of metal stepping 1 with
// one gate of a function that no spare has (MAJ)

module metal_patch_slot(read_1, read_2, read_3, instruction_1, clock_s5, operand_a_31, operand_b_31, operand_a_31_next, operand_b_31_next, clock_s6, result_31, result_31_next);
  input read_1;
  wire read_1;
  input read_2;
  wire read_2;
  input read_3;
  wire read_3;
  output instruction_1;
  wire instruction_1;
  input clock_s5;
  wire clock_s5;
  input operand_a_31;
  wire operand_a_31;
  input operand_b_31;
  wire operand_b_31;
  output operand_a_31_next;
  wire operand_a_31_next;
  output operand_b_31_next;
  wire operand_b_31_next;
  input clock_s6;
  wire clock_s6;
  input result_31;
  wire result_31;
  output result_31_next;
  wire result_31_next;
  wire _0_;
  wire _1_;
  wire signed_read;
  wire signed_s5_n;
  wire signed_s6_n;
  INVx2_ASAP7_75t_SL _2_ (
    .A(signed_s5_n),
    .Y(_1_)
  );
  XNOR2x1_ASAP7_75t_SL _3_ (
    .A(operand_b_31),
    .B(signed_s5_n),
    .Y(operand_b_31_next)
  );
  XNOR2x1_ASAP7_75t_SL _4_ (
    .A(signed_s5_n),
    .B(operand_a_31),
    .Y(operand_a_31_next)
  );
  XNOR2x1_ASAP7_75t_SL _5_ (
    .A(result_31),
    .B(signed_s6_n),
    .Y(result_31_next)
  );
  NAND2x1_ASAP7_75t_SL _6_ (
    .A(read_1),
    .B(read_3),
    .Y(_0_)
  );
  NOR2x1_ASAP7_75t_SL _7_ (
    .A(read_2),
    .B(_0_),
    .Y(signed_read)
  );
  MAJx2_ASAP7_75t_SL _8_ (
    .A(read_2),
    .B(_0_),
    .C(read_1),
    .Y(instruction_1)
  );
  DFFHQNx1_ASAP7_75t_L u_signed_s5 (
    .CLK(clock_s5),
    .D(signed_read),
    .QN(signed_s5_n)
  );
  DFFHQNx1_ASAP7_75t_L u_signed_s6 (
    .CLK(clock_s6),
    .D(_1_),
    .QN(signed_s6_n)
  );
endmodule

module metal_patch_ident(kind_n, hop_n, address_n, data_12, data_12_next);
  input [1:0] kind_n;
  wire [1:0] kind_n;
  input [4:0] hop_n;
  wire [4:0] hop_n;
  input [15:0] address_n;
  wire [15:0] address_n;
  input data_12;
  wire data_12;
  output data_12_next;
  wire data_12_next;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  AND4x1_ASAP7_75t_SL _06_ (
    .A(address_n[15]),
    .B(address_n[12]),
    .C(address_n[10]),
    .D(address_n[9]),
    .Y(_00_)
  );
  AND5x1_ASAP7_75t_SL _07_ (
    .A(address_n[14]),
    .B(address_n[13]),
    .C(address_n[11]),
    .D(address_n[8]),
    .E(_00_),
    .Y(_01_)
  );
  AND4x1_ASAP7_75t_SL _08_ (
    .A(address_n[2]),
    .B(address_n[3]),
    .C(address_n[0]),
    .D(address_n[1]),
    .Y(_02_)
  );
  AND5x1_ASAP7_75t_SL _09_ (
    .A(address_n[6]),
    .B(address_n[7]),
    .C(address_n[4]),
    .D(address_n[5]),
    .E(_02_),
    .Y(_03_)
  );
  AND4x1_ASAP7_75t_SL _10_ (
    .A(hop_n[2]),
    .B(hop_n[3]),
    .C(hop_n[0]),
    .D(hop_n[1]),
    .Y(_04_)
  );
  AND5x1_ASAP7_75t_SL _11_ (
    .A(hop_n[4]),
    .B(kind_n[0]),
    .C(kind_n[1]),
    .D(_03_),
    .E(_04_),
    .Y(_05_)
  );
  AO21x2_ASAP7_75t_SL _12_ (
    .A1(_01_),
    .A2(_05_),
    .B(data_12),
    .Y(data_12_next)
  );
endmodule
