// Clock for the SALU proof: one edge every two solver steps, inputs free at every step
module salu_clock (
    input wire         core_reset,
    input wire         scan_en,
    input wire         update_s3,
    input wire [6:0]   index_s3,
    input wire [4:0]   field_select,
    input wire [511:0] vector_s3,
    input wire         valid_s4,
    input wire         table_read,
    input wire [6:0]   table_read_index,
    input wire         table_write,
    input wire [6:0]   table_write_index,
    input wire [63:0]  table_write_data
);

reg clk = 1'b0;

always @($global_clock)
    clk <= !clk;

salu_equivalence equivalence (
    .clk(clk),
    .first_step($initstate),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .update_s3(update_s3),
    .index_s3(index_s3),
    .field_select(field_select),
    .vector_s3(vector_s3),
    .valid_s4(valid_s4),
    .table_read(table_read),
    .table_read_index(table_read_index),
    .table_write(table_write),
    .table_write_index(table_write_index),
    .table_write_data(table_write_data)
);

endmodule
