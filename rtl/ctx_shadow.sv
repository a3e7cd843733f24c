// Shadow of the context table and CTRL, written by the register stream
module ctx_shadow
  import chalkline_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                reg_wr_valid,
  input  logic [REG_INDEX_W-1:0]              reg_wr_index,
  input  logic [CTX_DATA_W-1:0]               reg_wr_data,
  input  logic                                inject_flip,
  output logic [CONTEXTS-1:0][CTX_DATA_W-1:0] contexts,
  output logic                                utlb_en,
  output logic                                wcache_en
);

  logic [CONTEXTS-1:0] write_select;
  logic                root_bit0;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      write_select[i] = reg_wr_valid & (reg_wr_index == REG_INDEX_W'(i));
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      utlb_en <= 1'b1;
      wcache_en <= 1'b1;
    end else if (reg_wr_valid & (reg_wr_index == REG_INDEX_W'(REG_INDEX_CTRL))) begin
      utlb_en <= reg_wr_data[0];
      wcache_en <= reg_wr_data[1];
    end
  end

  // Context entries take no reset. The register file streams every entry after each reset,
  // long before the sweep lets the first walk start.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry
    localparam int LOW = (i == 0) ? 1 : 0;

    logic                      entry_clk;
    logic [CTX_DATA_W-1:LOW]   entry;

    clock_gate u_gate (
      .clk     (clk),
      .en      (write_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= reg_wr_data[CTX_DATA_W-1:LOW];
    end

    if (i == 0) begin : g_upset
      assign contexts[i] = {entry, root_bit0};
    end else begin : g_plain
      assign contexts[i] = entry;
    end
  end

  // The injected upset flips root bit 0 of context 0 in place, so that bit has a flop of its own.
  always_ff @(posedge clk) begin
    if (write_select[0] | inject_flip) begin
      root_bit0 <= (write_select[0] ? reg_wr_data[0] : root_bit0) ^ inject_flip;
    end
  end

endmodule
