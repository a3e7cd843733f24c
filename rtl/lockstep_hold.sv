// Hold line of the main copy's outputs, three stages deep, never stalled.
// Stage 2 meets the checker's registered outputs at the comparator. Check bits for the data and
// one parity bit over the control fields of each item are computed from stage 2 during that
// compare. The parity is checked as stage 3 releases, and an item that fails is not released.
// Read requests and busy stop at stage 2.
module lockstep_hold
  import chalkline_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  core_out_t                            main_out,
  input  logic                                 inj_held,
  output logic                                 inj_held_taken,
  input  logic                                 inj_held_ctrl,
  output logic                                 inj_held_ctrl_taken,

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
  output logic [EVENT_W-1:0]                   rel_events,
  output logic                                 ctrl_err
);

  core_out_t                               stage1;
  logic [PORTS-1:0][RESP_W-1:0]            resp_data;
  logic [PORTS-1:0][RESP_CHECK_W-1:0]      resp_check;
  logic [TLB_CHECK_W-1:0]                  tlb_check;
  logic [WC_CHECK_W-1:0]                   wc_check;
  logic [AR_CHECK_W-1:0]                   ar_check;
  logic [PORTS-1:0]                        held_flip;
  logic                                    held_set_flip;

  // stage 3 registers behind the release check
  logic [PORTS-1:0]                        resp_valid_q;
  logic                                    tlb_wr_en_q;
  logic                                    wc_wr_en_q;
  logic                                    ar_valid_q;
  logic                                    cmd_done_q;
  logic [EVENT_W-1:0]                      events_q;

  // control parity, one bit per item
  logic [PORTS-1:0]                        resp_parity;
  logic                                    tlb_parity;
  logic                                    wc_parity;
  logic                                    ar_parity;
  logic                                    status_parity;
  logic [PORTS-1:0]                        resp_parity_q;
  logic                                    tlb_parity_q;
  logic                                    wc_parity_q;
  logic                                    ar_parity_q;
  logic                                    status_parity_q;
  logic [PORTS-1:0]                        resp_bad;
  logic                                    tlb_bad;
  logic                                    wc_bad;
  logic                                    ar_bad;
  logic                                    status_bad;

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

  // control parity from stage 2
  for (genvar p = 0; p < PORTS; p++) begin : g_resp_parity
    assign resp_parity[p] = ^{stage2.resp_valid[p], stage2.resp_tag[p]};
  end

  assign tlb_parity = ^{stage2.tlb_wr_en, stage2.tlb_wr_set, stage2.tlb_wr_ways};
  assign wc_parity = ^{stage2.wc_wr_en, stage2.wc_wr_set, stage2.wc_wr_ways};
  assign ar_parity = ^{stage2.ar_valid, stage2.ar_id};
  assign status_parity = ^{stage2.cmd_done, stage2.events};

  // Injected held-value upset: PA bit 12 of one response is flipped on its way into stage 3,
  // after its check bits were encoded, so the check in front of the port output must find it.
  localparam int HELD_FLIP_BIT = ATTR_W + FAULT_W + 12;

  assign held_flip[0] = inj_held & stage2.resp_valid[0];
  assign held_flip[1] = inj_held & stage2.resp_valid[1] & ~stage2.resp_valid[0];
  assign inj_held_taken = |held_flip;

  // Injected control upset: set bit 0 of one TLB write is flipped after its parity was taken.
  assign held_set_flip = inj_held_ctrl & stage2.tlb_wr_en;
  assign inj_held_ctrl_taken = held_set_flip;

  // stage 3; the data behind each valid takes no reset
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid_q <= '0;
      tlb_wr_en_q <= 1'b0;
      wc_wr_en_q <= 1'b0;
      ar_valid_q <= 1'b0;
      cmd_done_q <= 1'b0;
      events_q <= '0;
      resp_parity_q <= '0;
      tlb_parity_q <= 1'b0;
      wc_parity_q <= 1'b0;
      ar_parity_q <= 1'b0;
      status_parity_q <= 1'b0;
    end else begin
      resp_valid_q <= stage2.resp_valid;
      tlb_wr_en_q <= stage2.tlb_wr_en;
      wc_wr_en_q <= stage2.wc_wr_en;
      ar_valid_q <= stage2.ar_valid;
      cmd_done_q <= stage2.cmd_done;
      events_q <= stage2.events;
      resp_parity_q <= resp_parity;
      tlb_parity_q <= tlb_parity;
      wc_parity_q <= wc_parity;
      ar_parity_q <= ar_parity;
      status_parity_q <= status_parity;
    end
  end

  always_ff @(posedge clk) begin
    rel_resp_tag <= stage2.resp_tag;
    for (int p = 0; p < PORTS; p++) begin
      rel_resp_code[p] <= {resp_check[p], resp_data[p] ^ (RESP_W'(held_flip[p]) << HELD_FLIP_BIT)};
    end
    rel_tlb_wr_set <= stage2.tlb_wr_set ^ TLB_SET_W'(held_set_flip);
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

  // release check
  // The parity covers the valid as well, so a valid lost in stage 3 is reported too. Stage 2 is
  // reset, so the unreset fields hold zeros by the end of reset and match the reset parity.
  for (genvar p = 0; p < PORTS; p++) begin : g_resp_check
    assign resp_bad[p] = ^{resp_parity_q[p], resp_valid_q[p], rel_resp_tag[p]};
  end

  assign tlb_bad = ^{tlb_parity_q, tlb_wr_en_q, rel_tlb_wr_set, rel_tlb_wr_ways};
  assign wc_bad = ^{wc_parity_q, wc_wr_en_q, rel_wc_wr_set, rel_wc_wr_ways};
  assign ar_bad = ^{ar_parity_q, ar_valid_q, rel_ar_id};
  assign status_bad = ^{status_parity_q, cmd_done_q, events_q};

  assign ctrl_err = |{resp_bad, tlb_bad, wc_bad, ar_bad, status_bad};

  // release
  assign rel_resp_valid = resp_valid_q & ~resp_bad;
  assign rel_tlb_wr_en = tlb_wr_en_q & ~tlb_bad;
  assign rel_wc_wr_en = wc_wr_en_q & ~wc_bad;
  assign rel_ar_valid = ar_valid_q & ~ar_bad;
  assign rel_cmd_done = cmd_done_q & ~status_bad;
  assign rel_events = events_q & {EVENT_W{~status_bad}};

endmodule
