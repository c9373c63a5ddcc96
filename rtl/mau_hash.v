`default_nettype none

// CRC-8 of the match key for one way, key[111] shifted in first
module mau_hash #(
    parameter [7:0] POLYNOMIAL = 8'h07
) (
    input  wire [111:0] key,
    input  wire [7:0]   seed,
    output reg  [7:0]   index
);

integer position;
reg feedback;

// Written as the serial CRC and left to synthesis to flatten into XOR trees
always @* begin
    index = seed;
    for (position = 111; position >= 0; position = position - 1) begin
        feedback = index[7] ^ key[position];
        index = {index[6:0], 1'b0} ^ ({8{feedback}} & POLYNOMIAL);
    end
end

endmodule

`default_nettype wire
