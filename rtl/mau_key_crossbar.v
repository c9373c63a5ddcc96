`default_nettype none

// Seven 16-bit key fields, each picked from the 32 half-containers
module mau_key_crossbar (
    input  wire [511:0] vector,
    input  wire [34:0]  key_select,
    output wire [111:0] key
);

genvar field;

generate
    for (field = 0; field < 7; field = field + 1) begin : gen_field
        assign key[16*field +: 16] = vector[16*key_select[5*field +: 5] +: 16];
    end
endgenerate

endmodule

`default_nettype wire
