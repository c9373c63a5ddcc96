// Clock for the capture proof. SCAN_LOW holds scan_en at 0, as in functional use.
module counter_capture_clock #(
    parameter SCAN_LOW = 1
) (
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

reg clk = 1'b0;

always @($global_clock)
    clk <= !clk;

always @*
    if (SCAN_LOW)
        assume (!scan_en);

counter_capture capture (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .ring_down(ring_down),
    .bubble_s0(bubble_s0),
    .match_read_data(match_read_data),
    .action_read_data(action_read_data),
    .instruction_read_data(instruction_read_data),
    .counter_read_data(counter_read_data)
);

endmodule
