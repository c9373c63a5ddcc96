// Simulation model of the kit macro fakeregfile_128x64, pins as in its LEF
module fakeregfile_128x64 (
    rdata_out,
    wdata_in,
    raddr_in,
    waddr_in,
    wmask_in,
    wen_in,
    ren_in,
    wclk,
    rclk
);

parameter BITS = 64;
parameter WORD_DEPTH = 128;
parameter ADDR_WIDTH = 7;
parameter corrupt_mem_on_X_p = 1;

output reg [BITS-1:0] rdata_out;
input [BITS-1:0] wdata_in;
input [ADDR_WIDTH-1:0] raddr_in;
input [ADDR_WIDTH-1:0] waddr_in;
input [BITS-1:0] wmask_in;
input wen_in;
input ren_in;
input wclk;
input rclk;

reg [BITS-1:0] mem [0:WORD_DEPTH-1];
integer word;

// write port, masked
always @(posedge wclk) begin
    if (corrupt_mem_on_X_p && ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx)))) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1)
            mem[word] <= {BITS{1'bx}};
    end else if (wen_in) begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// Read port. A read and a write of one word at one edge return the old word,
// and the output is X after a cycle with ren_in low.
always @(posedge rclk) begin
    if (ren_in)
        rdata_out <= mem[raddr_in];
    else
        rdata_out <= {BITS{1'bx}};
end

endmodule
