// Shadow of the context table and CTRL, written by the register stream
module ctx_shadow
  import chalkline_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                reg_wr_valid,
  input  logic [REG_INDEX_W-1:0]              reg_wr_index,
  input  logic [CTX_DATA_W-1:0]               reg_wr_data,
  input  logic                                inject_flip,
  output logic [CONTEXTS-1:0][CTX_DATA_W-1:0] contexts,
  output logic                                utlb_en,
  output logic                                wcache_en
);

  logic [CONTEXTS-1:0][CTX_DATA_W-1:0] contexts_next;

  // stream write, then the injected upset of root bit 0 of context 0
  always_comb begin
    contexts_next = contexts;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (reg_wr_valid & (reg_wr_index == REG_INDEX_W'(i))) begin
        contexts_next[i] = reg_wr_data;
      end
    end
    contexts_next[0][0] = contexts_next[0][0] ^ inject_flip;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      contexts <= '0;
      utlb_en <= 1'b1;
      wcache_en <= 1'b1;
    end else begin
      contexts <= contexts_next;
      if (reg_wr_valid & (reg_wr_index == REG_INDEX_W'(REG_INDEX_CTRL))) begin
        utlb_en <= reg_wr_data[0];
        wcache_en <= reg_wr_data[1];
      end
    end
  end

endmodule
