`timescale 1ns/1ps

// Scan shift testbench for the final netlist
module scan_tb;

`include "chains.vh"

localparam int PASSES = $clog2(LONGEST + 1);
localparam int CYCLES = (PASSES + 1) * LONGEST + 32;

logic clock = 1'b0;
logic [CHAINS-1:0] scan_in = '0;
wire [CHAINS-1:0] scan_out;
bit stream [CHAINS][CYCLES];
int out_errors [CHAINS];
int state_errors [CHAINS];

// Functional inputs are left open, because no flop loads its D pin with scan_en at 1.
mau dut (
  .clk(clock),
  .ring_clk(clock),
  .rst_n(1'b1),
  .ring_rst_n(1'b1),
  .scan_en(1'b1),
  .scan_mode(1'b1),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

function automatic int unsigned xorshift(int unsigned value);
  value ^= value << 13;
  value ^= value >> 17;
  value ^= value << 5;
  return value;
endfunction

function automatic int cycles(int chain);
  return (PASSES + 1) * LENGTH[chain] + 32;
endfunction

// SDFH has only QN, so the flop at position p holds the bit that entered p + 1
// cycles earlier, inverted p + 1 times.
function automatic bit held(int chain, int shifts, int position);
  return stream[chain][shifts - 1 - position] ^ bit'((position + 1) & 1);
endfunction

task automatic check_flops(int chain, int shifts);
  for (int position = 0; position < LENGTH[chain]; position++) begin
    if (state[chain][position] !== held(chain, shifts, position)) begin
      if (state_errors[chain] < 5) begin
        $display("chain %0d position %0d (%s): QN %b after %0d shifts, expected %b",
                 chain, position, flop_name[chain][position], state[chain][position],
                 shifts, held(chain, shifts, position));
      end
      state_errors[chain]++;
    end
  end
endtask

initial begin
  int unsigned seed;
  int length;
  int position;
  int shifts;
  int failed;
  int flops;

  // Streams: one pass for each bit of a position code, then the chain's length plus
  // 32 random bits. After pass j every flop holds bit j of its own position plus one,
  // so a chain list in the wrong order fails even where scan_out is right.
  for (int chain = 0; chain < CHAINS; chain++) begin
    length = LENGTH[chain];
    seed = 32'h2545f491 + 32'(chain) * 32'h9e3779b9;
    for (int cycle = 0; cycle < cycles(chain); cycle++) begin
      if (cycle < PASSES * length) begin
        position = length - 1 - cycle % length;
        stream[chain][cycle] = bit'(((position + 1) >> (cycle / length)) & 1) ^ bit'((position + 1) & 1);
      end else begin
        seed = xorshift(seed);
        stream[chain][cycle] = seed[16];
      end
    end
  end

  // Shift at 10 ns: new scan_in after the falling edge, checks just before it
  for (int cycle = 0; cycle < CYCLES; cycle++) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = cycle < cycles(chain) ? stream[chain][cycle] : 1'b0;
    end
    #5 clock = 1'b1;
    #4;
    shifts = cycle + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = LENGTH[chain];
      if (shifts > cycles(chain)) begin
        continue;
      end
      if (shifts >= length && scan_out[chain] !== (stream[chain][shifts - length] ^ bit'(length & 1))) begin
        if (out_errors[chain] < 5) begin
          $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain],
                   shifts, stream[chain][shifts - length] ^ bit'(length & 1));
        end
        out_errors[chain]++;
      end
      if ((shifts % length == 0 && shifts / length <= PASSES) || shifts == cycles(chain)) begin
        check_flops(chain, shifts);
      end
    end
    #1 clock = 1'b0;
  end

  failed = 0;
  flops = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %0d: %0d flops, %0d shifts, %0d scan_out errors, %0d flop errors", chain,
             LENGTH[chain], cycles(chain), out_errors[chain], state_errors[chain]);
    flops += LENGTH[chain];
    if (out_errors[chain] + state_errors[chain] > 0) begin
      failed++;
    end
  end
  $display("scan shift %s: %0d of %0d chains clean, %0d flops, %0d passes of the position code",
           failed == 0 ? "PASS" : "FAIL", CHAINS - failed, CHAINS, flops, PASSES);
  $finish;
end

endmodule
