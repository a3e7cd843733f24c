// Hold line of the main copy's outputs, three stages deep, never stalled.
// Stage 2 meets the checker's registered outputs at the comparator. Check bits are encoded
// from stage 2 during that compare, so a flip in stage 3 or later is caught by the decoder in
// front of whatever takes the value after release. Read requests and busy stop at stage 2.
module lockstep_hold
  import chalkline_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  core_out_t                            main_out,
  input  logic                                 inj_held,
  output logic                                 inj_held_taken,

  output core_out_t                            stage2,

  output logic [PORTS-1:0]                     rel_resp_valid,
  output logic [PORTS-1:0][TAG_W-1:0]          rel_resp_tag,
  output logic [PORTS-1:0][RESP_CODE_W-1:0]    rel_resp_code,
  output logic                                 rel_tlb_wr_en,
  output logic [TLB_SET_W-1:0]                 rel_tlb_wr_set,
  output logic [TLB_WAYS-1:0]                  rel_tlb_wr_ways,
  output logic [TLB_DATA_W-1:0]                rel_tlb_wr_data,
  output logic [TLB_CHECK_W-1:0]               rel_tlb_wr_check,
  output logic                                 rel_wc_wr_en,
  output logic [WC_SET_W-1:0]                  rel_wc_wr_set,
  output logic [WC_WAYS-1:0]                   rel_wc_wr_ways,
  output logic [WC_DATA_W-1:0]                 rel_wc_wr_data,
  output logic [WC_CHECK_W-1:0]                rel_wc_wr_check,
  output logic                                 rel_ar_valid,
  output logic [AXI_ID_W-1:0]                  rel_ar_id,
  output logic [PA_W-1:0]                      rel_ar_addr,
  output logic [AR_CHECK_W-1:0]                rel_ar_check,
  output logic                                 rel_cmd_done,
  output logic [EVENT_W-1:0]                   rel_events
);

  core_out_t                               stage1;
  logic [PORTS-1:0][RESP_W-1:0]            resp_data;
  logic [PORTS-1:0][RESP_CHECK_W-1:0]      resp_check;
  logic [TLB_CHECK_W-1:0]                  tlb_check;
  logic [WC_CHECK_W-1:0]                   wc_check;
  logic [AR_CHECK_W-1:0]                   ar_check;
  logic [PORTS-1:0]                        held_flip;

  // stages 1 and 2
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= main_out;
      stage2 <= stage1;
    end
  end

  // check bits from stage 2
  for (genvar p = 0; p < PORTS; p++) begin : g_resp_code
    assign resp_data[p] = {stage2.resp_pa[p], stage2.resp_attr[p], stage2.resp_fault[p]};

    secded_encode #(.DATA_W(RESP_W)) u_resp_encode (
      .data  (resp_data[p]),
      .check (resp_check[p])
    );
  end

  secded_encode #(.DATA_W(TLB_DATA_W)) u_tlb_encode (
    .data  (stage2.tlb_wr_data),
    .check (tlb_check)
  );

  secded_encode #(.DATA_W(WC_DATA_W)) u_wc_encode (
    .data  (stage2.wc_wr_data),
    .check (wc_check)
  );

  secded_encode #(.DATA_W(AXI_ID_W + PA_W)) u_ar_encode (
    .data  ({stage2.ar_id, stage2.ar_addr}),
    .check (ar_check)
  );

  // Injected held-value upset: PA bit 12 of one response is flipped on its way into stage 3,
  // after its check bits were encoded, so the check in front of the port output must find it.
  localparam int HELD_FLIP_BIT = ATTR_W + FAULT_W + 12;

  assign held_flip[0] = inj_held & stage2.resp_valid[0];
  assign held_flip[1] = inj_held & stage2.resp_valid[1] & ~stage2.resp_valid[0];
  assign inj_held_taken = |held_flip;

  // stage 3; the data behind each valid takes no reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_resp_valid <= '0;
      rel_tlb_wr_en <= 1'b0;
      rel_wc_wr_en <= 1'b0;
      rel_ar_valid <= 1'b0;
      rel_cmd_done <= 1'b0;
      rel_events <= '0;
    end else begin
      rel_resp_valid <= stage2.resp_valid;
      rel_tlb_wr_en <= stage2.tlb_wr_en;
      rel_wc_wr_en <= stage2.wc_wr_en;
      rel_ar_valid <= stage2.ar_valid;
      rel_cmd_done <= stage2.cmd_done;
      rel_events <= stage2.events;
    end
  end

  always_ff @(posedge clk) begin
    rel_resp_tag <= stage2.resp_tag;
    for (int p = 0; p < PORTS; p++) begin
      rel_resp_code[p] <= {resp_check[p], resp_data[p] ^ (RESP_W'(held_flip[p]) << HELD_FLIP_BIT)};
    end
    rel_tlb_wr_set <= stage2.tlb_wr_set;
    rel_tlb_wr_ways <= stage2.tlb_wr_ways;
    rel_tlb_wr_data <= stage2.tlb_wr_data;
    rel_tlb_wr_check <= tlb_check;
    rel_wc_wr_set <= stage2.wc_wr_set;
    rel_wc_wr_ways <= stage2.wc_wr_ways;
    rel_wc_wr_data <= stage2.wc_wr_data;
    rel_wc_wr_check <= wc_check;
    rel_ar_id <= stage2.ar_id;
    rel_ar_addr <= stage2.ar_addr;
    rel_ar_check <= ar_check;
  end

endmodule
