// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Chains and design
  // ==========================================================================

  `include "chains.svh"

  // Walking 1, walking 0, then random bits. More than a window of the
  // random part comes out of the longest chain.
  localparam int  STEPS  = 4 * WINDOW;
  localparam real PERIOD = 40.0;

  logic              shift_clock;
  logic [CHAINS-1:0] shift_in;
  wire  [CHAINS-1:0] shift_out;

  `include "dut.svh"

  // ==========================================================================
  // Patterns
  // ==========================================================================

  bit   stimulus [CHAINS][STEPS];
  logic response [CHAINS][STEPS];

  function automatic bit pattern_bit(int cycle, ref bit [31:0] state);
    if (cycle < WINDOW) return cycle == 0;
    if (cycle < 2 * WINDOW) return cycle != WINDOW;
    // xorshift32, one stream per chain
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    bit [31:0] state;
    int unsigned seed;
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h2545f491);
      for (int cycle = 0; cycle < STEPS; cycle++)
        stimulus[chain][cycle] = pattern_bit(cycle, state);
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are sampled a quarter period from each edge,
  // away from the clock in a netlist without delays
  initial begin
    shift_clock = 1'b0;
    shift_in = '0;
    #(PERIOD / 4);
    for (int cycle = 0; cycle < STEPS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        shift_in[chain] = stimulus[chain][cycle];
      #(PERIOD / 4) shift_clock = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][cycle] = shift_out[chain];
      #(PERIOD / 4) shift_clock = 1'b0;
      #(PERIOD / 4);
    end
    judge();
    $finish;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // A chain of length L shows after edge c the bit put in before edge
  // c - L + 1, so the walking 1 first appears after edge L - 1. Every
  // output before it must still be X, since the flops start unknown.
  task automatic judge();
    int failed = 0;
    $display("%5s  %6s  %8s  %7s  %6s  %6s  %6s  %s", "chain", "traced", "measured", "early",
             "walk1", "walk0", "random", "verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      int early = 0;
      int errors [3] = '{0, 0, 0};
      string reason = "";
      for (int cycle = 0; cycle < STEPS && length == 0; cycle++) begin
        if (response[chain][cycle] === 1'b1) length = cycle + 1;
        else if (!$isunknown(response[chain][cycle])) early++;
      end
      if (length > 0) begin
        for (int cycle = length - 1; cycle < STEPS; cycle++) begin
          int source = cycle - length + 1;
          if (response[chain][cycle] !== logic'(stimulus[chain][source]))
            errors[source < WINDOW ? 0 : source < 2 * WINDOW ? 1 : 2]++;
        end
      end

      if (length == 0) reason = "walking 1 never appeared";
      else if (TRACED[chain] == 0) reason = "no complete chain in the netlist";
      else if (length != TRACED[chain]) reason = "length differs from the netlist";
      else if (early > 0) reason = "known output before the pattern";
      else if (errors[0] + errors[1] + errors[2] > 0) reason = "pattern changed";

      $display("%5d  %6d  %8s  %7d  %6d  %6d  %6d  %s", chain, TRACED[chain],
               length > 0 ? $sformatf("%0d", length) : "none", early, errors[0], errors[1], errors[2],
               reason == "" ? "PASS" : {"FAIL ", reason});
      if (reason != "") begin
        failed++;
        $error("scan chain %0d: %s", chain, reason);
      end
    end
    $display("scan shift: %0d chains, %0d cycles, %0d failed", CHAINS, STEPS, failed);
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
  endtask

endmodule
