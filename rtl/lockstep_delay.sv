// Two-flop delay line from the main copy's inputs to the checker copy
module lockstep_delay #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] main_in,
  output logic [WIDTH-1:0] check_in
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // A flush clears both stages at the edge that flushes the copies, so the checker
  // never replays an input that the main copy had taken before the flush.
  always_ff @(posedge clk) begin
    if (clear) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= main_in;
      stage2 <= stage1;
    end
  end

  assign check_in = stage2;

endmodule
