`default_nettype none

// Jacana-MAU, one match-action stage of the switch pipeline.
// A vector sampled at phv_in leaves on phv_out seven clk cycles later, after
// the key lookup, the instruction and action fetch, the counter updates and the
// ALUs. The ring node on ring_clk gives software its registers and table
// commands, which run in the core through a request and acknowledge handshake.
module mau #(
    parameter ALU_SLOTS = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         phv_in_valid,
    input  wire [511:0] phv_in_data,
    output reg          phv_out_valid,
    output wire [511:0] phv_out_data,

    input  wire         ring_in_valid,
    input  wire [1:0]   ring_in_kind,
    input  wire [4:0]   ring_in_hop,
    input  wire [15:0]  ring_in_addr,
    input  wire [31:0]  ring_in_data,
    input  wire [1:0]   ring_in_status,
    output wire         ring_out_valid,
    output wire [1:0]   ring_out_kind,
    output wire [4:0]   ring_out_hop,
    output wire [15:0]  ring_out_addr,
    output wire [31:0]  ring_out_data,
    output wire [1:0]   ring_out_status,

    input  wire         scan_en,
    input  wire         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    // scan_in is connected at scan insertion
    input  wire [15:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0]  scan_out
);

assign scan_out = 16'b0;

// resets
wire core_reset;
wire ring_reset;

mau_reset_sync u_sync_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .scan_mode(scan_mode),
    .reset_out(core_reset)
);

mau_reset_sync u_sync_ring_reset (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .reset_out(ring_reset)
);

// ring node
wire request_toggle;
wire request_write;
wire [15:0] request_address;
wire [31:0] request_data;
wire ring_down;
wire acknowledge_toggle;
wire [1:0] response_status;
wire [31:0] response_data;
wire core_down;

mau_ring #(
    .ALU_SLOTS(ALU_SLOTS)
) u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_in_status(ring_in_status),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_out_status(ring_out_status),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ring_down(ring_down),
    .acknowledge_toggle(acknowledge_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .core_down(core_down)
);

// core registers and table commands
wire [34:0] key_select;
wire [31:0] hash_seed;
wire [9:0] salu_field;
wire [5:0] default_instruction;
wire [63:0] default_action;
wire bubble_s0;

wire [3:0] table_match_enable;
wire [3:0] table_match_write;
wire [7:0] table_match_index;
wire [127:0] table_match_data;
wire [511:0] match_read_data;

wire [3:0] table_action_enable;
wire [3:0] table_action_write;
wire [7:0] table_action_index;
wire [63:0] table_action_data;
wire [255:0] action_read_data;

wire table_instruction_enable;
wire table_instruction_write;
wire [5:0] table_instruction_index;
wire [255:0] table_instruction_data;
wire [255:0] instruction_read_data;

wire [1:0] table_counter_read;
wire [6:0] table_counter_read_index;
wire [127:0] counter_read_data;
wire [1:0] table_counter_write;
wire [6:0] table_counter_write_index;
wire [63:0] table_counter_write_data;

mau_control u_control (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ring_down(ring_down),
    .acknowledge_toggle(acknowledge_toggle),
    .response_status(response_status),
    .response_data(response_data),
    .core_down(core_down),
    .key_select(key_select),
    .hash_seed(hash_seed),
    .salu_field(salu_field),
    .default_instruction(default_instruction),
    .default_action(default_action),
    .bubble_s0(bubble_s0),
    .table_match_enable(table_match_enable),
    .table_match_write(table_match_write),
    .table_match_index(table_match_index),
    .table_match_data(table_match_data),
    .match_read_data(match_read_data),
    .table_action_enable(table_action_enable),
    .table_action_write(table_action_write),
    .table_action_index(table_action_index),
    .table_action_data(table_action_data),
    .action_read_data(action_read_data),
    .table_instruction_enable(table_instruction_enable),
    .table_instruction_write(table_instruction_write),
    .table_instruction_index(table_instruction_index),
    .table_instruction_data(table_instruction_data),
    .instruction_read_data(instruction_read_data),
    .table_counter_read(table_counter_read),
    .table_counter_read_index(table_counter_read_index),
    .counter_read_data(counter_read_data),
    .table_counter_write(table_counter_write),
    .table_counter_write_index(table_counter_write_index),
    .table_counter_write_data(table_counter_write_data)
);

// valid chain
reg valid_s0;
reg valid_s1;
reg valid_s2;
reg valid_s3;
reg valid_s4;
reg valid_s5;
reg valid_s6;

always @(posedge clk) begin
    if (core_reset) begin
        valid_s0 <= 1'b0;
        valid_s1 <= 1'b0;
        valid_s2 <= 1'b0;
        valid_s3 <= 1'b0;
        valid_s4 <= 1'b0;
        valid_s5 <= 1'b0;
        valid_s6 <= 1'b0;
        phv_out_valid <= 1'b0;
    end else begin
        valid_s0 <= phv_in_valid;
        valid_s1 <= valid_s0;
        valid_s2 <= valid_s1;
        valid_s3 <= valid_s2;
        valid_s4 <= valid_s3;
        valid_s5 <= valid_s4;
        valid_s6 <= valid_s5;
        phv_out_valid <= valid_s6;
    end
end

assign bubble_s0 = ~valid_s0;

// stage clock gates
wire clock_s0;
wire clock_s1;
wire clock_s2;
wire clock_s3;
wire clock_s4;
wire clock_s5;

mau_clock_gate u_gate_s0 (
    .clk(clk),
    .enable(phv_in_valid),
    .scan_en(scan_en),
    .gated_clk(clock_s0)
);

mau_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(valid_s0),
    .scan_en(scan_en),
    .gated_clk(clock_s1)
);

mau_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(valid_s1),
    .scan_en(scan_en),
    .gated_clk(clock_s2)
);

mau_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(valid_s2),
    .scan_en(scan_en),
    .gated_clk(clock_s3)
);

mau_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(valid_s3),
    .scan_en(scan_en),
    .gated_clk(clock_s4)
);

mau_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(valid_s4),
    .scan_en(scan_en),
    .gated_clk(clock_s5)
);

// input register and vector delay
reg [511:0] data_s0;
reg [511:0] data_s1;
reg [511:0] data_s2;
reg [511:0] data_s3;
reg [511:0] data_s4;
reg [511:0] data_s5;

always @(posedge clock_s0) begin
    data_s0 <= phv_in_data;
end

always @(posedge clock_s1) begin
    data_s1 <= data_s0;
end

always @(posedge clock_s2) begin
    data_s2 <= data_s1;
end

always @(posedge clock_s3) begin
    data_s3 <= data_s2;
end

always @(posedge clock_s4) begin
    data_s4 <= data_s3;
end

always @(posedge clock_s5) begin
    data_s5 <= data_s4;
end

// key crossbar, cycle 0
wire [111:0] key;
reg [111:0] key_s1;

mau_key_crossbar u_key_crossbar (
    .vector(data_s0),
    .key_select(key_select),
    .key(key)
);

always @(posedge clock_s1) begin
    key_s1 <= key;
end

// hash, match and way select, cycles 1 and 2
wire hit_s3;
wire [1:0] way_s3;
wire [7:0] index_s3;
wire [5:0] instruction_address_s3;
wire [1:0] salu_enable_s3;
wire [6:0] salu_index_s3;

mau_match u_match (
    .clk(clk),
    .scan_en(scan_en),
    .valid_s1(valid_s1),
    .key_s1(key_s1),
    .hash_seed(hash_seed),
    .valid_s2(valid_s2),
    .table_match_enable(table_match_enable),
    .table_match_write(table_match_write),
    .table_match_index(table_match_index),
    .table_match_data(table_match_data),
    .match_read_data(match_read_data),
    .hit_s3(hit_s3),
    .way_s3(way_s3),
    .index_s3(index_s3),
    .instruction_address_s3(instruction_address_s3),
    .salu_enable_s3(salu_enable_s3),
    .salu_index_s3(salu_index_s3)
);

// instruction and action fetch, cycles 3 and 4
wire [255:0] instruction_s5;
wire [63:0] action_s5;
`ifdef MAU_SIGNED_MINMAX
wire [15:0] signed_s5;
`endif

mau_action u_action (
    .clk(clk),
    .scan_en(scan_en),
    .valid_s3(valid_s3),
    .hit_s3(hit_s3),
    .way_s3(way_s3),
    .index_s3(index_s3),
    .instruction_address_s3(instruction_address_s3),
    .valid_s4(valid_s4),
    .default_instruction(default_instruction),
    .default_action(default_action),
    .table_action_enable(table_action_enable),
    .table_action_write(table_action_write),
    .table_action_index(table_action_index),
    .table_action_data(table_action_data),
    .action_read_data(action_read_data),
    .table_instruction_enable(table_instruction_enable),
    .table_instruction_write(table_instruction_write),
    .table_instruction_index(table_instruction_index),
    .table_instruction_data(table_instruction_data),
    .instruction_read_data(instruction_read_data),
    .instruction_s5(instruction_s5),
`ifdef MAU_SIGNED_MINMAX
    .signed_s5(signed_s5),
`endif
    .action_s5(action_s5)
);

// counters, cycles 3 and 4
wire [63:0] salu_result_s5;

genvar salu;

generate
    for (salu = 0; salu < 2; salu = salu + 1) begin : gen_salu
        mau_salu u_salu (
            .clk(clk),
            .core_reset(core_reset),
            .scan_en(scan_en),
            .update_s3(salu_enable_s3[salu] & valid_s3),
            .index_s3(salu_index_s3),
            .field_select(salu_field[5*salu +: 5]),
            .vector_s3(data_s3),
            .valid_s4(valid_s4),
            .table_read(table_counter_read[salu]),
            .table_read_index(table_counter_read_index),
            .table_write(table_counter_write[salu]),
            .table_write_index(table_counter_write_index),
            .table_write_data(table_counter_write_data),
            .read_data(counter_read_data[64*salu +: 64]),
            .result_s5(salu_result_s5[32*salu +: 32])
        );
    end
endgenerate

// operands and ALUs, cycles 5 and 6
// The output register loads only with phv_out_valid, so phv_out_data keeps
// the last vector that left, through bubbles and through a core reset.
mau_execute #(
    .ALU_SLOTS(ALU_SLOTS)
) u_execute (
    .clk(clk),
    .scan_en(scan_en),
    .valid_s5(valid_s5),
    .vector_s5(data_s5),
    .instruction_s5(instruction_s5),
`ifdef MAU_SIGNED_MINMAX
    .signed_s5(signed_s5),
`endif
    .action_s5(action_s5),
    .salu_result_s5(salu_result_s5),
    .output_enable(valid_s6 & ~core_reset),
    .vector_out(phv_out_data)
);

endmodule

`default_nettype wire
