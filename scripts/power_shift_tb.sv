// Scan shift of random patterns through every chain of the routed netlist, dumped for power analysis
`timescale 1ns/10ps

module power_shift_tb;

  logic        test_clock = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  `include "scan_chains.svh"

  localparam int WINDOW_SHIFTS = 256;
  localparam int SHIFTS = MAX_LENGTH + WINDOW_SHIFTS;

  int errors = 0;
  int reported [CHAINS];

  // Random pattern bit of a chain at a shift
  function automatic bit pattern(int chain, int shift);
    logic [31:0] x;
    x = shift * 32'h2545_F491 ^ (chain + 7) * 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    return x[11];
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
    realtime window_start;
    realtime window_end;
    output_checks = 0;
    foreach (reported[chain]) reported[chain] = 0;

    // Fill every chain, then dump the last WINDOW_SHIFTS shifts. scan_in
    // changes and scan_out is sampled on the falling edge.
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge test_clock);
      if (shift == MAX_LENGTH) begin
        window_start = $realtime;
        $dumpfile("scan_shift.vcd");
        $dumpvars(0, dut);
      end
      if (shift == SHIFTS) begin
        window_end = $realtime;
        $dumpoff;
      end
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

    if (errors != 0) begin
      $fatal(1, "scan shift: %0d mismatches", errors);
    end
    $display("WINDOW %0d %0d ps", longint'(window_start * 1000), longint'(window_end * 1000));
    $display("PASS power scan_shift: %0d chains, %0d flops, %0d shifts dumped after %0d, %0d scan_out samples",
             CHAINS, FLOPS, WINDOW_SHIFTS, MAX_LENGTH, output_checks);
    $finish;
  end

endmodule
