// Two-rail comparator of the main copy's stage-2 outputs against the checker's outputs.
// Each bit pair enters a tree of two-rail checkers as (main, not checker), so the root pair is
// complementary only while every pair agrees. The root follows the parity of the main bits,
// so both rails are corrected at the register by that parity and a phase bit, which makes a
// healthy err_pair alternate 01/10 on every cycle.
module lockstep_compare #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] main_bits,
  input  logic [WIDTH-1:0] check_bits,
  input  logic             inject_mismatch,
  input  logic             force_error,
  output logic [1:0]       err_pair,
  output logic             mismatch
);

  // A tree of WIDTH-1 checkers inverts the parity once per checker.
  localparam logic TREE_INVERT = ((WIDTH - 1) % 2) == 1;

  logic [2*WIDTH-1:1] rail_true;
  logic [2*WIDTH-1:1] rail_false;
  logic [WIDTH-1:0]   check_flipped;
  logic               parity;
  logic               phase;
  logic               phase_next;
  logic [1:0]         pair_next;

  // leaves
  assign check_flipped = check_bits ^ {{(WIDTH-1){1'b0}}, inject_mismatch};
  assign rail_true[2*WIDTH-1:WIDTH] = main_bits;
  assign rail_false[2*WIDTH-1:WIDTH] = ~check_flipped;

  // checker tree, node i fed by nodes 2i and 2i+1
  for (genvar i = 1; i < WIDTH; i++) begin : g_node
    assign rail_true[i] = (rail_true[2*i] & rail_true[2*i+1]) | (rail_false[2*i] & rail_false[2*i+1]);
    assign rail_false[i] = (rail_true[2*i] & rail_false[2*i+1]) | (rail_false[2*i] & rail_true[2*i+1]);
  end

  // parity correction
  assign parity = ^main_bits ^ TREE_INVERT;
  assign phase_next = ~phase;

  always_comb begin
    if (force_error) begin
      pair_next = 2'b00;
    end else begin
      pair_next[1] = rail_true[1] ^ parity ^ phase_next;
      pair_next[0] = rail_false[1] ^ parity ^ phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b1;
      err_pair <= 2'b10;
    end else begin
      phase <= phase_next;
      err_pair <= pair_next;
    end
  end

  assign mismatch = err_pair[1] == err_pair[0];

endmodule
