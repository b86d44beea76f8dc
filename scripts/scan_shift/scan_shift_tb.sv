// Shifts a pseudo-random pattern through every scan chain of one netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;   // both clocks at 10 ns in shift mode

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;   // unknown until the pattern starts
  wire [CHAINS-1:0] scan_out;

  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD hclk = ~hclk;

  `include "dut.svh"

  // PATTERN
  // One xorshift generator per chain sets the lengths of runs of 1 to 16
  // equal bits. Long runs keep the logic behind the flops quiet, which makes
  // the simulation several times faster, and every run boundary must still
  // arrive on time.
  localparam int LONGEST_RUN = 16;

  logic pattern [CHAINS][CYCLES];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    logic value;
    int run;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      value = chain[0];
      run = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (run == 0) begin
          state = xorshift(state);
          run = 1 + state % LONGEST_RUN;
          value = ~value;
        end
        pattern[chain][cycle] = value;
        run--;
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_out is read at the falling edge before scan_in changes, so a bit
  // driven at cycle t must be seen at cycle t + length. Every flop starts
  // unknown, so scan_out must stay unknown until the first bit arrives.
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int failures;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = pattern[chain][cycle - chain_length(chain)] ^ chain_inverts(chain);
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end else if (!$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // REPORT
    failures = 0;
    $display("chain  length  polarity  checked  wrong  unknown  early  first wrong");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %-8s  %7d  %5d  %7d  %5d  %0d", chain, chain_length(chain),
               chain_inverts(chain) ? "inverted" : "true", checked[chain], wrong[chain],
               unknown[chain], early[chain], first_wrong[chain]);
      if (wrong[chain] != 0 || early[chain] != 0 || checked[chain] == 0) failures++;
    end
    if (failures == 0) $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, CYCLES);
    else $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
