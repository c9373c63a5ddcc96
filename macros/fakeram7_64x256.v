// Simulation model of the kit macro fakeram7_64x256, pins as in its LEF
module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

parameter BITS = 256;
parameter WORD_DEPTH = 64;
parameter ADDR_WIDTH = 6;
parameter corrupt_mem_on_X_p = 1;

output reg [BITS-1:0] rd_out;
input [ADDR_WIDTH-1:0] addr_in;
input we_in;
input [BITS-1:0] wd_in;
input clk;
input ce_in;

reg [BITS-1:0] mem [0:WORD_DEPTH-1];
integer word;

// An unknown write enable or address with ce_in high spoils the whole array,
// as the kit's fakeram models do. Unlike them, a write replaces the word.
always @(posedge clk) begin
    if (ce_in) begin
        if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
            for (word = 0; word < WORD_DEPTH; word = word + 1)
                mem[word] <= {BITS{1'bx}};
        end else if (we_in) begin
            mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
    end else begin
        rd_out <= {BITS{1'bx}};
    end
end

endmodule
