// Two-flop delay line from the main copy's inputs to the checker copy
module lockstep_delay #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] CLEAR_MASK = '1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] main_in,
  output logic [WIDTH-1:0] check_in
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // A flush clears the bits of CLEAR_MASK in both stages at the edge that flushes the copies,
  // so the checker never replays an input that the main copy had taken before the flush.
  // Only the valids need it, and the data bits shift on without a reset.
  // The second stage holds the complement. The library's scan flops have only an inverted
  // output, so a flop that copies another flop's value needs an inverter on the way, and the
  // complement in the middle of the line saves both the inverter into it and the one after it.
  always_ff @(posedge clk) begin
    stage1 <= main_in & ~(CLEAR_MASK & {WIDTH{clear}});
    stage2 <= ~(stage1 & ~(CLEAR_MASK & {WIDTH{clear}}));
  end

  assign check_in = ~stage2;

endmodule
