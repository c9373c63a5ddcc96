`default_nettype none

// Exact-match lookup over four cuckoo ways, cycles 1 and 2 of the pipeline.
// In cycle 1 each way hashes the key into its bank address, unless a table
// command owns the bank in that cycle. In cycle 2 we compare every way's entry
// with the key kept beside its bank pair, and the lowest hitting way wins.
module mau_match (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         valid_s1,
    input  wire [111:0] key_s1,
    input  wire [31:0]  hash_seed,
    input  wire         valid_s2,

    input  wire [3:0]   table_match_enable,
    input  wire [3:0]   table_match_write,
    input  wire [7:0]   table_match_index,
    input  wire [127:0] table_match_data,
    output wire [511:0] match_read_data,

    output reg          hit_s3,
    output reg  [1:0]   way_s3,
    output reg  [7:0]   index_s3,
    output reg  [5:0]   instruction_address_s3,
    output reg  [1:0]   salu_enable_s3,
    output reg  [6:0]   salu_index_s3
);

localparam [31:0] POLYNOMIALS = {8'h9B, 8'h2F, 8'h1D, 8'h07};

wire [31:0] index;
wire [3:0] hit;

// key copy and indices per bank pair
wire clock_pair0;
wire clock_pair1;
reg [111:0] key_pair0_s2;
reg [111:0] key_pair1_s2;
reg [15:0] index_pair0_s2;
reg [15:0] index_pair1_s2;

// Each copy has its own gate, because synthesis would merge two registers with
// the same clock and input, and the copy must stay beside its bank pair.
mau_clock_gate u_gate_pair0 (
    .clk(clk),
    .enable(valid_s1),
    .scan_en(scan_en),
    .gated_clk(clock_pair0)
);

mau_clock_gate u_gate_pair1 (
    .clk(clk),
    .enable(valid_s1),
    .scan_en(scan_en),
    .gated_clk(clock_pair1)
);

always @(posedge clock_pair0) begin
    key_pair0_s2 <= key_s1;
    index_pair0_s2 <= index[15:0];
end

always @(posedge clock_pair1) begin
    key_pair1_s2 <= key_s1;
    index_pair1_s2 <= index[31:16];
end

wire [31:0] index_s2 = {index_pair1_s2, index_pair0_s2};

// ways
genvar way;

generate
    for (way = 0; way < 4; way = way + 1) begin : gen_way
        wire [7:0] address;
        wire [127:0] entry;
        wire [111:0] key_copy;

        mau_hash #(
            .POLYNOMIAL(POLYNOMIALS[8*way +: 8])
        ) u_hash (
            .key(key_s1),
            .seed(hash_seed[8*way +: 8]),
            .index(index[8*way +: 8])
        );

        assign address = table_match_enable[way] ? table_match_index : index[8*way +: 8];

        mau_sram_256x128 u_match_bank (
            .clk(clk),
            .enable(valid_s1 | table_match_enable[way]),
            .write_enable(table_match_write[way]),
            .address(address),
            .write_data(table_match_data),
            .read_data(entry)
        );

        assign match_read_data[128*way +: 128] = entry;

        if (way < 2) begin : gen_pair0
            assign key_copy = key_pair0_s2;
        end else begin : gen_pair1
            assign key_copy = key_pair1_s2;
        end

        // An idle bank reads X, so valid_s2 qualifies the compare
        assign hit[way] = valid_s2 & entry[112] & (entry[111:0] == key_copy);
    end
endgenerate

// way select, lowest way first
wire [3:0] first;

assign first[0] = hit[0];
assign first[1] = hit[1] & ~hit[0];
assign first[2] = hit[2] & ~(|hit[1:0]);
assign first[3] = hit[3] & ~(|hit[2:0]);

reg [14:0] winner_control;
reg [7:0] winner_index;
integer select;

always @* begin
    winner_control = 15'b0;
    winner_index = 8'b0;
    for (select = 0; select < 4; select = select + 1) begin
        winner_control = winner_control | ({15{first[select]}} & match_read_data[128*select + 113 +: 15]);
        winner_index = winner_index | ({8{first[select]}} & index_s2[8*select +: 8]);
    end
end

// lookup result
wire clock_s3;

mau_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(valid_s2),
    .scan_en(scan_en),
    .gated_clk(clock_s3)
);

always @(posedge clock_s3) begin
    hit_s3 <= |hit;
    way_s3 <= {first[3] | first[2], first[3] | first[1]};
    index_s3 <= winner_index;
    instruction_address_s3 <= winner_control[5:0];
    salu_enable_s3 <= winner_control[7:6];
    salu_index_s3 <= winner_control[14:8];
end

endmodule

`default_nettype wire
