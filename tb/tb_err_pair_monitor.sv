// Error pair checker for strict 01/10 alternation at every clk edge while enabled
module tb_err_pair_monitor (
  input  logic       clk,
  input  logic       check_enable,
  input  logic       recovery_allowed,
  input  logic [1:0] err_pair,
  output int         violations,
  output int         noncode_cycles
);

  logic [1:0] previous;
  logic previous_valid;

  initial begin
    violations = 0;
    noncode_cycles = 0;
    previous = 2'b00;
    previous_valid = 1'b0;
  end

  always @(posedge clk) begin
    if (!check_enable) begin
      previous_valid = 1'b0;
    end else if (err_pair === 2'b01 || err_pair === 2'b10) begin
      if (previous_valid && err_pair == previous) begin
        violations++;
        if (violations <= 10) $display("MISS %0t err_pair stayed at %b for two edges", $realtime, err_pair);
      end
      previous = err_pair;
      previous_valid = 1'b1;
    end else begin
      noncode_cycles++;
      if (!recovery_allowed) begin
        violations++;
        if (violations <= 10) $display("MISS %0t err_pair is %b with no error expected", $realtime, err_pair);
      end
      previous_valid = 1'b0;
    end
  end

endmodule
