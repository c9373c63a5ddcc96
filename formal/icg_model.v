// Proof model of the kit's clock gate, from its Liberty statetable (latch_posedge_precontrol)
module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latched;

always @*
    if (!CLK)
        enable_latched = ENA | SE;

assign GCLK = CLK & enable_latched;

endmodule
