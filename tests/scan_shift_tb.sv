`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT rgd_tile
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int WALK_PAD = 8;
  localparam int TOGGLE_BITS = 64;
  localparam int RANDOM_BITS = 64;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // every other input is left open: with scan_en high the flops take SI
  // alone, and the clock gates are held open by their test enable
  `SCAN_DUT dut (
    .clk       (clk),
`ifdef SCAN_PCLK
    .pclk      (clk),
`endif
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int errors [CHAINS];
  int longest;
  int pattern_bits;
  bit pattern [CHAINS][$];

  // a single one that walks the whole chain, then a 0101 run, then a
  // sequence of the chain's own
  function automatic void build_pattern(input int chain);
    logic [15:0] lfsr;
    lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
    for (int bit_index = 0; bit_index < longest + WALK_PAD; bit_index++) begin
      pattern[chain].push_back(bit_index == chain);
    end
    for (int bit_index = 0; bit_index < TOGGLE_BITS; bit_index++) begin
      pattern[chain].push_back(bit_index % 2);
    end
    for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      pattern[chain].push_back(lfsr[0]);
    end
  endfunction

  initial begin
    automatic int failed_chains = 0;

    // chain lengths as stitched
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length[chain])
          || expected_length[chain] < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $fatal(1, "missing chain length");
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
      measured_length[chain] = -1;
      errors[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain);
    end
    pattern_bits = pattern[0].size();

    // Every flop starts unknown, so a chain's output becomes known exactly
    // when the first bit shifted in reaches it, which counts the chain.
    // Each SDFH flop drives QN, so a chain of odd length inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int shift = 1; shift <= pattern_bits + longest; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = expected_length[chain];
        if (measured_length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          measured_length[chain] = shift;
        end
        if (shift >= length && shift - length < pattern_bits) begin
          logic expected_bit;
          expected_bit = pattern[chain][shift - length] ^ length[0];
          if (scan_out[chain] !== expected_bit) begin
            errors[chain]++;
            if (errors[chain] <= REPORT_LIMIT) begin
              $display("chain %0d, shift %0d: scan_out is %b, expected %b", chain, shift, scan_out[chain], expected_bit);
            end
          end
        end
        scan_in[chain] = shift < pattern_bits ? pattern[chain][shift] : 1'b0;
      end
    end

    $display("chain  flops  counted  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %10d", chain, expected_length[chain], measured_length[chain], errors[chain]);
      if (errors[chain] != 0 || measured_length[chain] != expected_length[chain]) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, pattern_bits + longest);
    $finish;
  end

endmodule
