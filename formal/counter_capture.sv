// Core control with a check that every capture of counter read data follows a counter read
module counter_capture (
    input wire         clk,
    input wire         core_reset,
    input wire         scan_en,
    input wire         request_toggle,
    input wire         request_write,
    input wire [15:0]  request_address,
    input wire [31:0]  request_data,
    input wire         ring_down,
    input wire         bubble_s0,
    input wire [511:0] match_read_data,
    input wire [255:0] action_read_data,
    input wire [255:0] instruction_read_data,
    input wire [127:0] counter_read_data
);

wire [1:0] table_counter_read;

mau_control control (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ring_down(ring_down),
    .acknowledge_toggle(),
    .response_status(),
    .response_data(),
    .core_down(),
    .key_select(),
    .hash_seed(),
    .salu_field(),
    .default_instruction(),
    .default_action(),
    .bubble_s0(bubble_s0),
    .table_match_enable(),
    .table_match_write(),
    .table_match_index(),
    .table_match_data(),
    .match_read_data(match_read_data),
    .table_action_enable(),
    .table_action_write(),
    .table_action_index(),
    .table_action_data(),
    .action_read_data(action_read_data),
    .table_instruction_enable(),
    .table_instruction_write(),
    .table_instruction_index(),
    .table_instruction_data(),
    .instruction_read_data(instruction_read_data),
    .table_counter_read(table_counter_read),
    .table_counter_read_index(),
    .counter_read_data(counter_read_data),
    .table_counter_write(),
    .table_counter_write_index(),
    .table_counter_write_data()
);

// Counter read of each SALU at the last edge. Both bits start high, so a capture in the
// first cycle passes: it takes the start state, which is the same with or without the mutant.
reg [1:0] read_before = 2'b11;

always @(posedge clk)
    read_before <= table_counter_read;

always @*
    if (control.u_table_engine.capture_counter)
        capture_follows_read: assert (read_before[control.u_table_engine.way[0]]);

endmodule
