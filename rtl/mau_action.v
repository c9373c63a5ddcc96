`default_nettype none

// Instruction and action fetch, cycles 3 and 4 of the pipeline.
// In cycle 3 the instruction bank is read at the hit entry's address, or at the
// default on a miss, and only the hit way's action bank is enabled. In cycle 4
// we register the instruction word and the hit way's action word, or the
// default action word on a miss.
module mau_action (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         valid_s3,
    input  wire         hit_s3,
    input  wire [1:0]   way_s3,
    input  wire [7:0]   index_s3,
    input  wire [5:0]   instruction_address_s3,
    input  wire         valid_s4,

    input  wire [5:0]   default_instruction,
    input  wire [63:0]  default_action,

    input  wire [3:0]   table_action_enable,
    input  wire [3:0]   table_action_write,
    input  wire [7:0]   table_action_index,
    input  wire [63:0]  table_action_data,
    output wire [255:0] action_read_data,

    input  wire         table_instruction_enable,
    input  wire         table_instruction_write,
    input  wire [5:0]   table_instruction_index,
    input  wire [255:0] table_instruction_data,
    output wire [255:0] instruction_read_data,

    output reg  [255:0] instruction_s5,
`ifdef MAU_SIGNED_MINMAX
    output reg  [15:0]  signed_s5,
`endif
    output reg  [63:0]  action_s5
);

// instruction bank
wire [5:0] vector_instruction = hit_s3 ? instruction_address_s3 : default_instruction;
wire [5:0] instruction_address = table_instruction_enable ? table_instruction_index : vector_instruction;

mau_sram_64x256 u_instr_bank (
    .clk(clk),
    .enable(valid_s3 | table_instruction_enable),
    .write_enable(table_instruction_write),
    .address(instruction_address),
    .write_data(table_instruction_data),
    .read_data(instruction_read_data)
);

// action banks
genvar way;

generate
    for (way = 0; way < 4; way = way + 1) begin : gen_way
        localparam [1:0] WAY = way;

        wire selected = valid_s3 & hit_s3 & (way_s3 == WAY);
        wire [7:0] address = table_action_enable[way] ? table_action_index : index_s3;

        mau_sram_256x64 u_action_bank (
            .clk(clk),
            .enable(selected | table_action_enable[way]),
            .write_enable(table_action_write[way]),
            .address(address),
            .write_data(table_action_data),
            .read_data(action_read_data[64*way +: 64])
        );
    end
endgenerate

// hit and way for the read data
wire clock_s4;
reg hit_s4;
reg [1:0] way_s4;

mau_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(valid_s3),
    .scan_en(scan_en),
    .gated_clk(clock_s4)
);

always @(posedge clock_s4) begin
    hit_s4 <= hit_s3;
    way_s4 <= way_s3;
end

// instruction and action words
wire clock_s5;
wire [63:0] hit_action = action_read_data[64*way_s4 +: 64];

mau_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(valid_s4),
    .scan_en(scan_en),
    .gated_clk(clock_s5)
);

`ifdef MAU_SIGNED_MINMAX
// The metal stepping's SMIN and SMAX (opcodes 10 and 11) are registered as MIN and MAX
// (8 and 9), with a signed flag for the slot.
reg [255:0] decoded_instruction;
reg [15:0] signed_read;
integer slot;

always @(*) begin
    decoded_instruction = instruction_read_data;
    for (slot = 0; slot < 16; slot = slot + 1) begin
        signed_read[slot] = instruction_read_data[16*slot+1 +: 3] == 3'b101;
        decoded_instruction[16*slot+1] = instruction_read_data[16*slot+1] & ~signed_read[slot];
    end
end

always @(posedge clock_s5) begin
    instruction_s5 <= decoded_instruction;
    signed_s5 <= signed_read;
    action_s5 <= hit_s4 ? hit_action : default_action;
end
`else
always @(posedge clock_s5) begin
    instruction_s5 <= instruction_read_data;
    action_s5 <= hit_s4 ? hit_action : default_action;
end
`endif

endmodule

`default_nettype wire
