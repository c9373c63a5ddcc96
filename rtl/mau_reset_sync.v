`default_nettype none

// Reset synchronizer with a distribution register, active-high output

module mau_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output reg  reset_out
);

    reg [1:0] stage;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in)
            stage <= 2'b00;
        else
            stage <= {stage[0], 1'b1};
    end

    // In scan mode the pin drives the reset directly, so that the tester controls it
    always @(posedge clk) begin
        reset_out <= ~(scan_mode ? reset_n_in : stage[1]);
    end

endmodule

`default_nettype wire
