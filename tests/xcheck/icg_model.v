`timescale 1ns/1ps

// Behavioural clock gate with the pins of the kit's ICGx2_ASAP7_75t_L, for Icarus
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);

output GCLK;
input ENA;
input SE;
input CLK;

reg enable_latched;

// latch open while the clock is low
always @(CLK or ENA or SE) begin
    if (CLK !== 1'b1)
        enable_latched = ENA | SE;
end

assign GCLK = CLK & enable_latched;

// A rising edge with an unknown enable loads the registers behind the gate in
// Icarus, where the cell would leave them unknown. So we fail every such edge
// in the window that the testbench arms.
always @(posedge CLK) begin
    if (mau_xcheck_tb.gates_armed && enable_latched !== 1'b0 && enable_latched !== 1'b1) begin
        mau_xcheck_tb.fail($sformatf("%m: enable %b at a rising clock edge", enable_latched));
    end
end

endmodule
