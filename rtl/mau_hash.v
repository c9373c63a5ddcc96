`default_nettype none

// CRC-8 of the match key for one way, key[111] shifted in first. The CRC is
// linear, so each index bit is the XOR of a fixed set of key and seed bits.
// The sets are found at elaboration by running the serial CRC over bit masks,
// and each bit is written as a reduction XOR, which synthesis builds as a
// balanced tree. Unrolling the serial loop directly gave a chain of about 30
// XOR gates.
module mau_hash #(
    parameter [7:0] POLYNOMIAL = 8'h07
) (
    input  wire [111:0] key,
    input  wire [7:0]   seed,
    output wire [7:0]   index
);

// bits 111:0 are key bits, 119:112 seed bits
function [119:0] term_mask;
    input integer output_bit;
    reg [959:0] state;
    reg [119:0] feedback;
    integer position;
    integer stage;
    begin
        for (stage = 0; stage < 8; stage = stage + 1)
            state[120*stage +: 120] = {{119{1'b0}}, 1'b1} << (112 + stage);
        for (position = 111; position >= 0; position = position - 1) begin
            feedback = state[840 +: 120] ^ ({{119{1'b0}}, 1'b1} << position);
            for (stage = 7; stage > 0; stage = stage - 1)
                state[120*stage +: 120] = state[120*(stage-1) +: 120] ^ (POLYNOMIAL[stage] ? feedback : {120{1'b0}});
            state[0 +: 120] = POLYNOMIAL[0] ? feedback : {120{1'b0}};
        end
        term_mask = state[120*output_bit +: 120];
    end
endfunction

wire [119:0] terms = {seed, key};

genvar bit_index;

generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gen_bit
        localparam [119:0] MASK = term_mask(bit_index);

        assign index[bit_index] = ^(terms & MASK);
    end
endgenerate

endmodule

`default_nettype wire
