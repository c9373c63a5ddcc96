`default_nettype none

// Two-flop synchronizer for one toggle or flag bit

module mau_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg [1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[0], data_in};
    end

    assign data_out = stage[1];

endmodule

`default_nettype wire
