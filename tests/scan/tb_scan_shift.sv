// Scan shift through every chain of the final netlist
`timescale 1ns/10ps

module tb_scan_shift;

  logic        test_clock = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  `include "scan_chains.svh"

  localparam int SHIFTS = MAX_LENGTH + 64;

  int errors = 0;
  int reported [CHAINS];

  // Pseudo-random pattern bit of a chain at a shift
  function automatic bit pattern(int chain, int shift);
    logic [31:0] x;
    x = shift * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  // A flop at stage k holds the bit that entered k + 1 shifts ago
  task automatic check_flop(int chain, int stage, bit inverted, logic qn, string name);
    logic expected;
    expected = ~(pattern(chain, SHIFTS - 1 - stage) ^ inverted);
    if (qn !== expected) begin
      errors++;
      if (reported[chain] < 5) begin
        $display("FAIL chain %0d stage %0d %s: QN %b, expected %b", chain, stage, name, qn, expected);
        reported[chain]++;
      end
    end
  endtask

  // Tester clock, 100 MHz on clk and cfg_clk together
  always #5 test_clock = ~test_clock;

  initial begin
    int output_checks;
    output_checks = 0;
    foreach (reported[chain]) reported[chain] = 0;

    // Shift with scan_in driven and scan_out sampled on the falling edge
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, shift - CHAIN_LENGTH[chain]) ^ CHAIN_INVERSION[chain];
          output_checks++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (reported[chain] < 5) begin
              $display("FAIL chain %0d after %0d shifts: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
              reported[chain]++;
            end
          end
        end
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern(chain, shift);
        end
      end
    end

    // Every flop against its place in the description
    `include "scan_flops.svh"

    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d shifts, %0d scan_out samples and every flop as described",
               CHAINS, FLOPS, SHIFTS, output_checks);
      $finish;
    end
    $fatal(1, "scan shift: %0d mismatches", errors);
  end

endmodule
