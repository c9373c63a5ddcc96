`default_nettype none

// VLIW execution of the instruction word, cycles 5 and 6 of the pipeline.
// Cycle 5 selects and registers both operands of every slot, and cycle 6 runs
// the ALUs into the output register. Containers at or above ALU_SLOTS have no
// slot and are registered unchanged.
module mau_execute #(
    parameter ALU_SLOTS = 16
) (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         valid_s5,
    input  wire [511:0] vector_s5,
    input  wire [255:0] instruction_s5,
`ifdef MAU_SIGNED_MINMAX
    input  wire [15:0]  signed_s5,
`endif
    input  wire [63:0]  action_s5,
    input  wire [63:0]  salu_result_s5,

    input  wire         output_enable,
    output reg  [511:0] vector_out
);

wire clock_s6;
wire clock_out;
wire [511:0] result;

mau_clock_gate u_gate_s6 (
    .clk(clk),
    .enable(valid_s5),
    .scan_en(scan_en),
    .gated_clk(clock_s6)
);

mau_clock_gate u_gate_out (
    .clk(clk),
    .enable(output_enable),
    .scan_en(scan_en),
    .gated_clk(clock_out)
);

// slots
genvar slot;

generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : gen_slot
        if (slot < ALU_SLOTS) begin : gen_alu
            wire [3:0] opcode;
            wire [31:0] operand_a;
            wire [31:0] operand_b;
            reg [3:0] opcode_s6;
            reg [31:0] operand_a_s6;
            reg [31:0] operand_b_s6;

            mau_operand_select #(
                .SLOT(slot)
            ) u_operand_select (
                .vector(vector_s5),
                .action(action_s5),
                .salu_result(salu_result_s5),
                .instruction(instruction_s5[16*slot +: 16]),
                .opcode(opcode),
                .operand_a(operand_a),
                .operand_b(operand_b)
            );

`ifdef MAU_SIGNED_MINMAX
            // A signed slot (SMIN or SMAX, registered as MIN or MAX) inverts both
            // operands' sign bits, so that the ALU's unsigned compare orders them as
            // signed numbers, and inverts the result's sign bit back. The cycle 6 flag
            // is held inverted, as the stepping's spare flip-flop holds it (its QN then
            // gives the flag itself, into an XOR beside the result), so that the layout
            // holds the same value as the RTL in every register.
            reg signed_n_s6;
            wire [31:0] alu_result;

            always @(posedge clock_s6) begin
                opcode_s6 <= opcode;
                operand_a_s6 <= {operand_a[31] ^ signed_s5[slot], operand_a[30:0]};
                operand_b_s6 <= {operand_b[31] ^ signed_s5[slot], operand_b[30:0]};
                signed_n_s6 <= ~signed_s5[slot];
            end

            mau_alu u_alu (
                .opcode(opcode_s6),
                .operand_a(operand_a_s6),
                .operand_b(operand_b_s6),
                .result(alu_result)
            );

            assign result[32*slot +: 32] = {alu_result[31] ^ ~signed_n_s6, alu_result[30:0]};
`else
            always @(posedge clock_s6) begin
                opcode_s6 <= opcode;
                operand_a_s6 <= operand_a;
                operand_b_s6 <= operand_b;
            end

            mau_alu u_alu (
                .opcode(opcode_s6),
                .operand_a(operand_a_s6),
                .operand_b(operand_b_s6),
                .result(result[32*slot +: 32])
            );
`endif
        end else begin : gen_pass
            reg [31:0] container_s6;

            always @(posedge clock_s6) begin
                container_s6 <= vector_s5[32*slot +: 32];
            end

            assign result[32*slot +: 32] = container_s6;
        end
    end
endgenerate

// output register
always @(posedge clock_out) begin
    vector_out <= result;
end

endmodule

`default_nettype wire
