`default_nettype none

// One stateful ALU with a pair of 32-bit counters per index in a 128 x 64 regfile.
// The regfile is read in cycle 3, and in cycle 4 counter 0 adds 1 and counter 1
// adds the selected field before the pair is written back at the end of the cycle.
// We also keep every write in a register, and a read of that index in the next
// cycle takes the register, because the regfile returns the old word when a
// read meets a write.
module mau_salu (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         update_s3,
    input  wire [6:0]   index_s3,
    input  wire [4:0]   field_select,
    input  wire [511:0] vector_s3,
    input  wire         valid_s4,

    input  wire         table_read,
    input  wire [6:0]   table_read_index,
    input  wire         table_write,
    input  wire [6:0]   table_write_index,
    input  wire [63:0]  table_write_data,

    output wire [63:0]  read_data,
    output reg  [31:0]  result_s5
);

// read port
wire read_enable = update_s3 | table_read;
wire [6:0] read_address = table_read ? table_read_index : index_s3;

// read side
wire clock_read;
reg update_s4;
reg [6:0] read_index_s4;
reg [15:0] field_s4;

always @(posedge clk) begin
    if (core_reset)
        update_s4 <= 1'b0;
    else
        update_s4 <= update_s3;
end

mau_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(clock_read)
);

always @(posedge clock_read) begin
    read_index_s4 <= read_address;
    field_s4 <= vector_s3[16*field_select +: 16];
end

// forwarding
reg forward_valid;
reg [6:0] forward_index;
reg [63:0] forward_data;
wire [63:0] counter_word;

wire forward = forward_valid & (forward_index == read_index_s4);

assign read_data = forward ? forward_data : counter_word;

// counter update
wire [31:0] count = read_data[31:0] + 32'd1;
wire [31:0] total = read_data[63:32] + {16'b0, field_s4};

// write port
wire write_enable = update_s4 | table_write;
wire [6:0] write_index = table_write ? table_write_index : read_index_s4;
wire [63:0] write_data = table_write ? table_write_data : {total, count};

mau_regfile_128x64 u_counter_bank (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(counter_word),
    .write_enable(write_enable),
    .write_address(write_index),
    .write_data(write_data)
);

// copy of the last write
wire clock_forward;

mau_clock_gate u_gate_forward (
    .clk(clk),
    .enable(write_enable | core_reset),
    .scan_en(scan_en),
    .gated_clk(clock_forward)
);

always @(posedge clock_forward) begin
    if (core_reset)
        forward_valid <= 1'b0;
    else
        forward_valid <= write_enable;
    forward_index <= write_index;
    forward_data <= write_data;
end

// result for the ALUs
wire clock_s5;

mau_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(valid_s4),
    .scan_en(scan_en),
    .gated_clk(clock_s5)
);

always @(posedge clock_s5) begin
    result_s5 <= update_s4 ? total : 32'b0;
end

endmodule

`default_nettype wire
