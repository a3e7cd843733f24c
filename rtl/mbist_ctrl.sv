// March C- engine that tests all ten SRAMs in parallel.
// We walk the six elements up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0) with solid
// backgrounds, one operation a cycle, so a pass is 2,560 operations plus a short drain. Each
// wrapper compares its own read data one cycle after the read and keeps a sticky fail flag,
// which we collect here. A start pulse clears the flags and runs, and the stop level ends
// the run at once without setting done.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // control
  input  logic       start,
  input  logic       clear,
  input  logic       stop,
  output logic       running,
  output logic       done,
  output logic [9:0] fail,

  // SRAM bus
  output logic       mbist_active,
  output logic       mbist_ce,
  output logic       mbist_we,
  output logic [7:0] mbist_addr,
  output logic       mbist_data,
  output logic       mbist_compare,
  output logic       mbist_expect,
  output logic       mbist_clear,
  input  logic [9:0] macro_fail
);

  localparam int LAST_ELEMENT = 5;

  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic       issuing;
  logic [2:0] drain;

  logic       two_ops;
  logic       descending;
  logic       read_one;
  logic       op_write;
  logic       op_data;
  logic       last_op_of_word;
  logic       last_word;

  // operation decode
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_one = element == 3'd2 || element == 3'd4;
  assign op_write = element == 3'd0 || phase;
  assign op_data = two_ops ? (read_one ^ phase) : 1'b0;
  assign last_op_of_word = !two_ops || phase;
  assign last_word = descending ? address == 8'd0 : address == 8'd255;

  // The sequencer moves only during a test.
  logic sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk     (clk),
    .en      (rst | stop | start | issuing | (drain != 3'd0)),
    .test_en (scan_en),
    .gclk    (sequencer_clk)
  );

  // sequencer
  always_ff @(posedge sequencer_clk) begin
    if (rst || stop) begin
      mbist_active <= 1'b0;
      issuing <= 1'b0;
      drain <= 3'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      mbist_active <= 1'b1;
      issuing <= 1'b1;
      drain <= 3'd0;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
    end else if (issuing) begin
      if (!last_op_of_word) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (!last_word) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'(LAST_ELEMENT)) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          // The last fail update comes three edges after the last operation. Done and running
          // wait two edges more, so that a tck capture that sees done also sees the final fail bits.
          issuing <= 1'b0;
          drain <= 3'd5;
        end
      end
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
      if (drain == 3'd1) begin
        mbist_active <= 1'b0;
      end
    end
  end

  // SRAM bus
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      mbist_ce <= 1'b0;
      mbist_we <= 1'b0;
      mbist_addr <= 8'd0;
      mbist_data <= 1'b0;
      mbist_compare <= 1'b0;
      mbist_expect <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_ce <= issuing && !start;
      mbist_we <= issuing && op_write;
      mbist_addr <= address;
      mbist_data <= op_data;
      mbist_compare <= mbist_ce && !mbist_we;
      mbist_expect <= mbist_data;
      mbist_clear <= start || clear;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start || clear) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      // The wrappers clear their sticky flags on the edge after a start or
      // clear, so their old flags are kept out in that cycle.
      fail <= fail | (macro_fail & ~{10{mbist_clear}});
      if (drain == 3'd1 && !stop) begin
        done <= 1'b1;
      end
    end
  end

  assign running = mbist_active;

  // fail bits settle before done
  a_status_settled: assert property (@(posedge clk) disable iff (rst)
    ($rose(done) || ($fell(running) && !$past(stop))) |-> $stable(fail) && $past($stable(fail)));

endmodule
