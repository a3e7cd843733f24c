// Capture in test mode with unknown SRAM contents and outputs, which must leave scan_out known
`timescale 1ns/10ps

module tb_scan_xprop;

  logic        test_clock = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  `include "scan_xprop.svh"

  int   captures = 2;
  int   seed = 1;
  bit   fill_unknown = 1'b1;
  int   fill_words;
  bit   list_flops = 1'b0;
  int   unknown_flops [CHAINS];
  int   unknown_outputs [CHAINS];
  int   listed [CHAINS];

  // Pseudo-random load bit of a chain at a shift
  function automatic bit pattern(int chain, int shift);
    logic [31:0] x;
    x = shift * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B ^ seed * 32'hC2B2_AE35;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  task automatic check_flop(int chain, int stage, bit inverted, logic qn, string name);
    if ($isunknown(qn)) begin
      unknown_flops[chain]++;
      if (list_flops && listed[chain] < 4) begin
        $display("X in chain %0d stage %0d %s", chain, stage, name);
        listed[chain]++;
      end
    end
  endtask

  task automatic count_unknown_flops(output int total);
    foreach (unknown_flops[chain]) unknown_flops[chain] = 0;
    `include "scan_flops.svh"
    total = 0;
    foreach (unknown_flops[chain]) total += unknown_flops[chain];
  endtask

  // Tester clock, 100 MHz on clk and cfg_clk together
  always #5 test_clock = ~test_clock;

  initial begin
    string fill_name;
    int    flops_total;
    int    outputs_total;

    void'($value$plusargs("captures=%d", captures));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("macro_fill=%s", fill_name) && fill_name == "0") fill_unknown = 1'b0;
    foreach (listed[chain]) listed[chain] = 0;
    foreach (unknown_outputs[chain]) unknown_outputs[chain] = 0;

    // Reset pulse
    // Every flop outside the chains has an asynchronous reset, which a tester
    // applies once so that the load leaves no unknown state behind. trst_n and
    // tck stay low throughout.
    repeat (2) @(negedge test_clock);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Load
    for (int shift = 0; shift < MAX_LENGTH; shift++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, shift);
    end
    @(negedge test_clock);
    count_unknown_flops(flops_total);
    if (flops_total != 0) $fatal(1, "scan xprop: %0d flops unknown after the load", flops_total);

    // Capture with the SRAMs unknown
    scan_en = 1'b0;
    scan_in = '0;
    `include "scan_macros.svh"
    repeat (captures) @(negedge test_clock);
    list_flops = 1'b1;
    count_unknown_flops(flops_total);

    // Unload
    scan_en = 1'b1;
    for (int shift = 0; shift < MAX_LENGTH; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < CHAIN_LENGTH[chain] && $isunknown(scan_out[chain])) unknown_outputs[chain]++;
      end
      @(negedge test_clock);
    end

    outputs_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops unknown after capture, %4d X bits at scan_out", chain, unknown_flops[chain],
               unknown_outputs[chain]);
      outputs_total += unknown_outputs[chain];
    end
    if (flops_total == 0 && outputs_total == 0) begin
      $display("PASS scan xprop: %0d chains, %0d flops, %0d captures with the SRAMs at %s, no X at scan_out",
               CHAINS, FLOPS, captures, fill_unknown ? "X" : "0");
      $finish;
    end
    $fatal(1, "scan xprop: %0d flops unknown after %0d captures, %0d X bits at scan_out", flops_total, captures,
           outputs_total);
  end

endmodule
