// One translation copy: two micro-TLBs, the main-TLB lookup pipeline and refill, the walker,
// the invalidation sequencer and the shadow of the translation registers.
// Each issued request is corrected, written into its port's request table by tag and looked up
// in the port's micro-TLB in the same cycle. A miss reads the main TLB through a single arbiter
// (ports, refills, invalidations), the way compare answers four cycles later, and a main-TLB
// miss joins or starts a walk. Responses leave one per port per cycle, in any order of tags.
module mmu_core
  import chalkline_pkg::*;
#(
  parameter int UTLB_ENTRIES = 8
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      flush,
  input  logic                                      scan_en,

  // issued requests
  input  logic [PORTS-1:0]                          req_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]               req_tag,
  input  logic [PORTS-1:0][REQ_CODE_W-1:0]          req_code,

  // main-TLB read data
  input  logic                                      tlb_rd_valid,
  input  logic [TLB_WAYS-1:0][TLB_DATA_W-1:0]       tlb_rd_data,
  input  logic [TLB_WAYS-1:0]                       tlb_rd_ce,
  input  logic [TLB_WAYS-1:0]                       tlb_rd_ue,

  // walk-cache read data
  input  logic                                      wc_rd_valid,
  input  logic [WC_WAYS-1:0][WC_DATA_W-1:0]         wc_rd_data,
  input  logic [WC_WAYS-1:0]                        wc_rd_ce,
  input  logic [WC_WAYS-1:0]                        wc_rd_ue,

  // AXI R beats
  input  logic                                      r_valid,
  input  logic [AXI_ID_W-1:0]                       r_id,
  input  logic [63:0]                               r_data,
  input  logic [1:0]                                r_resp,

  // register stream and commands
  input  logic                                      reg_wr_valid,
  input  logic [REG_INDEX_W-1:0]                    reg_wr_index,
  input  logic [CTX_DATA_W-1:0]                     reg_wr_data,
  input  logic                                      cmd_valid,
  input  logic [2:0]                                cmd_kind,
  input  logic [ASID_W-1:0]                         cmd_asid,
  input  logic [VMID_W-1:0]                         cmd_vmid,
  input  logic [VPN_W-1:0]                          cmd_vpn,
  input  logic [2:0]                                cmd_ctx,
  input  logic                                      inject_shadow_flip,

  // responses
  output logic [PORTS-1:0]                          resp_valid,
  output logic [PORTS-1:0][TAG_W-1:0]               resp_tag,
  output logic [PORTS-1:0][PA_W-1:0]                resp_pa,
  output logic [PORTS-1:0][ATTR_W-1:0]              resp_attr,
  output logic [PORTS-1:0][FAULT_W-1:0]             resp_fault,

  // main TLB
  output logic                                      tlb_rd_en,
  output logic [TLB_SET_W-1:0]                      tlb_rd_set,
  output logic                                      tlb_wr_en,
  output logic [TLB_SET_W-1:0]                      tlb_wr_set,
  output logic [TLB_WAYS-1:0]                       tlb_wr_ways,
  output logic [TLB_DATA_W-1:0]                     tlb_wr_data,

  // walk cache
  output logic                                      wc_rd_en,
  output logic [WC_SET_W-1:0]                       wc_rd_set,
  output logic                                      wc_wr_en,
  output logic [WC_SET_W-1:0]                       wc_wr_set,
  output logic [WC_WAYS-1:0]                        wc_wr_ways,
  output logic [WC_DATA_W-1:0]                      wc_wr_data,

  // AXI read requests
  output logic                                      ar_valid,
  output logic [AXI_ID_W-1:0]                       ar_id,
  output logic [PA_W-1:0]                           ar_addr,

  output logic                                      cmd_done,
  output logic                                      busy,
  output logic [EVENT_W-1:0]                        events
);

  localparam int KEY_W = VMID_W + ASID_W + VPN_W;
  localparam int SLOT_W = AXI_ID_W;
  localparam int DEPTH = QUEUE_DEPTH;

  typedef enum logic [2:0] {
    E_FREE,
    E_LOOKUP,
    E_INFLIGHT,
    E_NEED,
    E_WAIT,
    E_FAULT_D
  } entry_state_t;

  typedef enum logic [1:0] {
    K_LOOKUP,
    K_REFILL,
    K_INV
  } read_kind_t;

  // Spreads arrivals of one event over cycles so that each is counted once; returns {emit, pending}.
  function automatic logic [2:0] merge_event(logic [1:0] pending, logic [1:0] arriving);
    logic [2:0] total;
    total = {1'b0, pending} + {1'b0, arriving};
    if (total == '0) begin
      return 3'b000;
    end
    if (total > 3'd4) begin
      return 3'b111;
    end
    return {1'b1, 2'(total - 3'd1)};
  endfunction

  // Picks take the lowest index, so we keep only the earlier lap's candidates when there are any.
  function automatic logic [DEPTH-1:0] by_age(logic [DEPTH-1:0] candidates,
                                              logic [DEPTH-1:0] earlier);
    return candidates & (earlier | {DEPTH{~|(candidates & earlier)}});
  endfunction

  // shadow
  logic [CONTEXTS-1:0][CTX_DATA_W-1:0]              contexts;
  logic                                             utlb_en;
  logic                                             wcache_en;

  ctx_shadow u_shadow (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .reg_wr_valid (reg_wr_valid),
    .reg_wr_index (reg_wr_index),
    .reg_wr_data  (reg_wr_data),
    .inject_flip  (inject_shadow_flip),
    .contexts     (contexts),
    .utlb_en      (utlb_en),
    .wcache_en    (wcache_en)
  );

  // command sequencer
  logic                                             seq_active;
  logic                                             settled;
  logic                                             utlb_inv;
  logic                                             utlb_inv_all;
  logic                                             inv_by_page;
  logic [KEY_W-1:0]                                 inv_key;
  logic                                             seq_read_req;
  logic [TLB_SET_W-1:0]                             seq_read_set;
  logic                                             seq_read_grant;
  logic                                             seq_read_result;
  logic                                             sweep_write;
  logic [TLB_SET_W-1:0]                             sweep_set;
  logic                                             wc_clear;
  logic [WC_SET_W-1:0]                              wc_clear_set;
  logic                                             seq_done;
  logic [2:0]                                       unused_cmd_ctx;

  assign unused_cmd_ctx = cmd_ctx;

  inv_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_asid     (cmd_asid),
    .cmd_vmid     (cmd_vmid),
    .cmd_vpn      (cmd_vpn),
    .active       (seq_active),
    .settled      (settled),
    .utlb_inv     (utlb_inv),
    .utlb_inv_all (utlb_inv_all),
    .by_page      (inv_by_page),
    .inv_key      (inv_key),
    .read_req     (seq_read_req),
    .read_set     (seq_read_set),
    .read_grant   (seq_read_grant),
    .read_result  (seq_read_result),
    .sweep_write  (sweep_write),
    .sweep_set    (sweep_set),
    .wc_clear     (wc_clear),
    .wc_clear_set (wc_clear_set),
    .done         (seq_done)
  );

  // request tables
  entry_state_t [PORTS-1:0][DEPTH-1:0]              entry_state;
  logic [PORTS-1:0][DEPTH-1:0][REQ_W-1:0]           entry_req;
  logic [PORTS-1:0][DEPTH-1:0][SLOT_W-1:0]          entry_slot;

  // A port issues its tags in turn round the table, and req_tag keeps the last one between
  // requests. The entries above it were issued before the tags wrapped, so they are the oldest.
  logic [PORTS-1:0][DEPTH-1:0]                      earlier_lap;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        earlier_lap[p][i] = TAG_W'(i) > req_tag[p];
      end
    end
  end

  // request decode and micro-TLB lookup
  logic [PORTS-1:0][REQ_W-1:0]                      req_data;
  logic [PORTS-1:0]                                 req_single;
  logic [PORTS-1:0]                                 req_double;
  logic [PORTS-1:0]                                 utlb_hit;
  logic [PORTS-1:0][PPN_W-1:0]                      utlb_ppn;
  logic [PORTS-1:0][ATTR_W-1:0]                     utlb_attr;
  logic [PORTS-1:0]                                 fill_valid;
  logic [PORTS-1:0][KEY_W-1:0]                      fill_key;
  logic [PORTS-1:0][PPN_W-1:0]                      fill_ppn;
  logic [PORTS-1:0][ATTR_W-1:0]                     fill_attr;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    secded_decode #(.DATA_W(REQ_W)) u_decode (
      .data         (req_code[p][REQ_W-1:0]),
      .check        (req_code[p][REQ_CODE_W-1:REQ_W]),
      .corrected    (req_data[p]),
      .single_error (req_single[p]),
      .double_error (req_double[p])
    );

    // The lookup takes the raw request bits to keep the decoder off this path. A corrected
    // request never hits here and takes the main-TLB path with its corrected bits.
    utlb #(.ENTRIES(UTLB_ENTRIES)) u_utlb (
      .clk         (clk),
      .rst         (rst),
      .clear       (flush),
      .scan_en     (scan_en),
      .lookup_key  (req_code[p][REQ_W-1:REQ_W-KEY_W]),
      .hit         (utlb_hit[p]),
      .hit_ppn     (utlb_ppn[p]),
      .hit_attr    (utlb_attr[p]),
      .fill_valid  (fill_valid[p]),
      .fill_key    (fill_key[p]),
      .fill_ppn    (fill_ppn[p]),
      .fill_attr   (fill_attr[p]),
      .inv_valid   (utlb_inv),
      .inv_all     (utlb_inv_all),
      .inv_by_page (inv_by_page),
      .inv_key     (inv_key)
    );
  end

  // lookup pipeline registers
  logic                                             s1_valid;
  read_kind_t                                       s1_kind;
  logic                                             s1_port;
  logic [TAG_W-1:0]                                 s1_tag;
  logic [KEY_W-1:0]                                 s1_key;
  logic                                             s1_clean;
  logic                                             s2_valid;
  read_kind_t                                       s2_kind;
  logic                                             s2_port;
  logic [TAG_W-1:0]                                 s2_tag;
  logic [KEY_W-1:0]                                 s2_key;
  logic                                             s2_clean;
  logic                                             sc_valid;
  read_kind_t                                       sc_kind;
  logic                                             sc_port;
  logic [TAG_W-1:0]                                 sc_tag;
  logic [KEY_W-1:0]                                 sc_key;
  logic                                             sc_clean;
  logic                                             s3_valid;
  read_kind_t                                       s3_kind;
  logic                                             s3_port;
  logic [TAG_W-1:0]                                 s3_tag;
  logic [KEY_W-1:0]                                 s3_key;
  logic                                             s3_clean;
  logic [TLB_WAYS-1:0][TLB_DATA_W-1:0]              s3_data;
  logic [TLB_WAYS-1:0]                              s3_ce;
  logic [TLB_WAYS-1:0]                              s3_ue;
  logic                                             s4_valid;
  logic                                             s4_port;
  logic [TAG_W-1:0]                                 s4_tag;
  logic [KEY_W-1:0]                                 s4_key;
  logic                                             tlb_wr_d1;
  logic                                             tlb_wr_d2;
  logic [1:0]                                       victim;
  logic                                             port_turn;
  logic                                             cmd_turn;

  // walker
  logic                                             miss_join;
  logic                                             miss_start;
  logic [SLOT_W-1:0]                                miss_slot;
  logic                                             slot_available;
  logic [WALK_SLOTS-1:0]                            slot_waiting;
  logic [WALK_SLOTS-1:0]                            slot_answer;
  logic [WALK_SLOTS-1:0][PPN_W-1:0]                 slot_ppn;
  logic [WALK_SLOTS-1:0][ATTR_W-1:0]                slot_attr;
  logic [WALK_SLOTS-1:0][FAULT_W-1:0]               slot_fault;
  logic                                             refill_req;
  logic [KEY_W-1:0]                                 refill_key;
  logic [PPN_W-1:0]                                 refill_ppn;
  logic [ATTR_W-1:0]                                refill_attr;
  logic                                             refill_stale;
  logic                                             refill_grant;
  logic                                             refill_done;
  logic                                             refill_wrote;
  logic [PORTS-1:0]                                 walk_fill_req;
  logic [PORTS-1:0][KEY_W-1:0]                      walk_fill_key;
  logic [PORTS-1:0][PPN_W-1:0]                      walk_fill_ppn;
  logic [PORTS-1:0][ATTR_W-1:0]                     walk_fill_attr;
  logic [PORTS-1:0]                                 walk_fill_taken;
  logic                                             wc_fill_valid;
  logic [WC_SET_W-1:0]                              wc_fill_set;
  logic [WC_WAYS-1:0]                               wc_fill_ways;
  logic [WC_DATA_W-1:0]                             wc_fill_data;
  logic                                             wc_ce_event;
  logic                                             wc_ue_event;
  logic                                             walk_started;

  assign walk_started = miss_start;

  walker u_walker (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_active     (seq_active),
    .settled        (settled),
    .wcache_en      (wcache_en),
    .contexts       (contexts),
    .miss_valid     (s4_valid),
    .miss_port      (s4_port),
    .miss_key       (s4_key),
    .miss_join      (miss_join),
    .miss_start     (miss_start),
    .miss_slot      (miss_slot),
    .slot_available (slot_available),
    .slot_waiting   (slot_waiting),
    .slot_answer    (slot_answer),
    .slot_ppn       (slot_ppn),
    .slot_attr      (slot_attr),
    .slot_fault     (slot_fault),
    .refill_req     (refill_req),
    .refill_key     (refill_key),
    .refill_ppn     (refill_ppn),
    .refill_attr    (refill_attr),
    .refill_stale   (refill_stale),
    .refill_grant   (refill_grant),
    .refill_done    (refill_done),
    .refill_wrote   (refill_wrote),
    .fill_req       (walk_fill_req),
    .fill_key       (walk_fill_key),
    .fill_ppn       (walk_fill_ppn),
    .fill_attr      (walk_fill_attr),
    .fill_taken     (walk_fill_taken),
    .wc_rd_en       (wc_rd_en),
    .wc_rd_set      (wc_rd_set),
    .wc_rd_valid    (wc_rd_valid),
    .wc_rd_data     (wc_rd_data),
    .wc_rd_ce       (wc_rd_ce),
    .wc_rd_ue       (wc_rd_ue),
    .wc_wr_en       (wc_wr_en),
    .wc_fill_valid  (wc_fill_valid),
    .wc_fill_set    (wc_fill_set),
    .wc_fill_ways   (wc_fill_ways),
    .wc_fill_data   (wc_fill_data),
    .wc_fill_taken  (~wc_clear),
    .wc_ce_event    (wc_ce_event),
    .wc_ue_event    (wc_ue_event),
    .ar_valid       (ar_valid),
    .ar_id          (ar_id),
    .ar_addr        (ar_addr),
    .r_valid        (r_valid),
    .r_id           (r_id),
    .r_data         (r_data),
    .r_resp         (r_resp)
  );

  // way compare of the data read four cycles ago
  // Main-TLB word: [0] valid, [27:1] VA[47:21], [43:28] ASID, [51:44] VMID, [79:52] PPN,
  // [89:80] attributes, [119:90] zero. The set is VA[20:12].
  logic [TLB_WAYS-1:0]                              way_match;
  logic [TLB_WAYS-1:0]                              way_empty;
  logic [TLB_WAYS-1:0]                              way_inv;
  logic                                             s3_hit;
  logic [PPN_W-1:0]                                 s3_ppn;
  logic [ATTR_W-1:0]                                s3_attr;
  logic [TLB_WAYS-1:0]                              refill_ways;

  always_comb begin
    for (int w = 0; w < TLB_WAYS; w++) begin
      way_match[w] = s3_data[w][0] & ~s3_ue[w] & (s3_data[w][51:1] == s3_key[KEY_W-1:TLB_SET_W]);
      way_empty[w] = ~s3_data[w][0] | s3_ue[w];
      way_inv[w] = s3_ue[w] | (s3_data[w][0] & (s3_data[w][51:28] == inv_key[KEY_W-1:VPN_W])
                                & (~inv_by_page | (s3_data[w][27:1] == inv_key[VPN_W-1:TLB_SET_W])));
    end
    s3_hit = |way_match;
    s3_ppn = '0;
    s3_attr = '0;
    for (int w = TLB_WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        s3_ppn = s3_data[w][79:52];
        s3_attr = s3_data[w][89:80];
      end
    end
  end

  // refill way: the page's own way, else the lowest empty or uncorrectable way, else the victim
  always_comb begin
    refill_ways = '0;
    if (s3_hit) begin
      for (int w = TLB_WAYS - 1; w >= 0; w--) begin
        if (way_match[w]) begin
          refill_ways = TLB_WAYS'(1 << w);
        end
      end
    end else if (|way_empty) begin
      for (int w = TLB_WAYS - 1; w >= 0; w--) begin
        if (way_empty[w]) begin
          refill_ways = TLB_WAYS'(1 << w);
        end
      end
    end else begin
      refill_ways = TLB_WAYS'(1 << victim);
    end
  end

  logic                                             s3_lookup;
  logic                                             s3_refill;
  logic                                             s3_inv;
  logic                                             lookup_answer;
  logic                                             lookup_miss;
  logic                                             refill_write;
  logic                                             inv_write;

  assign s3_lookup = s3_valid & (s3_kind == K_LOOKUP);
  assign s3_refill = s3_valid & (s3_kind == K_REFILL);
  assign s3_inv = s3_valid & (s3_kind == K_INV);
  assign lookup_answer = s3_lookup & s3_hit;
  assign lookup_miss = s3_lookup & ~s3_hit;
  assign refill_write = s3_refill & ~refill_stale & ~cmd_valid & ~seq_active;
  assign inv_write = s3_inv & |way_inv;
  assign refill_done = s3_refill;
  assign refill_wrote = refill_write;
  assign seq_read_result = s3_inv;

  // Candidates for the main-TLB read, per port: the oldest waiting entry, else the new request.
  // A new request asks before its decode is known, so the read of a corrupted one is dropped.
  // A micro-TLB hit that loses the response register to a main-TLB hit waits in the table,
  // which keeps the way compare out of the arbiter.
  logic [PORTS-1:0]                                 fast_hit;
  logic [PORTS-1:0]                                 lookup_out;
  logic [PORTS-1:0]                                 new_hit_out;
  logic [PORTS-1:0]                                 new_wants_read;
  logic [PORTS-1:0][DEPTH-1:0]                      lookup_waiting;
  logic [PORTS-1:0][DEPTH-1:0]                      lookup_order;
  logic [PORTS-1:0]                                 pick_valid;
  logic [PORTS-1:0][TAG_W-1:0]                      pick_tag;
  logic [PORTS-1:0]                                 port_wants;
  logic [PORTS-1:0][KEY_W-1:0]                      port_key;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fast_hit[p] = req_valid[p] & utlb_en & utlb_hit[p] & ~req_single[p] & ~req_double[p];
      lookup_out[p] = lookup_answer & (s3_port == p[0]);
      new_hit_out[p] = fast_hit[p] & ~lookup_out[p];
      new_wants_read[p] = req_valid[p] & ~(utlb_en & utlb_hit[p]);
      for (int i = 0; i < DEPTH; i++) begin
        lookup_waiting[p][i] = entry_state[p][i] == E_LOOKUP;
      end
      lookup_order[p] = by_age(lookup_waiting[p], earlier_lap[p]);
      pick_valid[p] = |lookup_waiting[p];
      pick_tag[p] = '0;
      port_key[p] = req_code[p][REQ_W-1:REQ_W-KEY_W];
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (lookup_order[p][i]) begin
          pick_tag[p] = TAG_W'(i);
          port_key[p] = entry_req[p][i][REQ_W-1:REQ_W-KEY_W];
        end
      end
      port_wants[p] = pick_valid[p] | new_wants_read[p];
    end
  end

  // read arbiter; no read leaves three cycles after a write, since both would meet at the SRAM
  logic                                             read_free;
  logic                                             recent_write;
  logic                                             cmd_grant;
  logic [PORTS-1:0]                                 port_grant;
  logic                                             read_grant;
  read_kind_t                                       read_kind;
  logic                                             read_port;
  logic [TAG_W-1:0]                                 read_tag;
  logic [KEY_W-1:0]                                 read_key;
  logic [KEY_W-1:0]                                 other_key;
  logic                                             read_clean;
  logic                                             read_dropped;

  assign read_free = ~tlb_wr_d2;
  assign recent_write = tlb_wr_en | tlb_wr_d1 | tlb_wr_d2;

  always_comb begin
    refill_grant = read_free & refill_req & ~recent_write;
    cmd_grant = 1'b0;
    port_grant = '0;
    if (read_free & ~refill_grant) begin
      if (seq_read_req & (cmd_turn | ~|port_wants)) begin
        cmd_grant = 1'b1;
      end else if (port_wants[0] & port_wants[1]) begin
        port_grant[port_turn] = 1'b1;
      end else begin
        port_grant = port_wants;
      end
    end
    seq_read_grant = cmd_grant;
    read_grant = refill_grant | cmd_grant | |port_grant;

    // The port grant waits for the micro-TLB result, so its key is selected last. A command
    // read that loses to a port is overridden there, which keeps cmd_grant out of the mux.
    other_key = '0;
    if (refill_grant) begin
      other_key = refill_key;
    end else if (read_free & seq_read_req) begin
      other_key = {inv_key[KEY_W-1:TLB_SET_W], seq_read_set};
    end
    read_key = port_grant[0] ? port_key[0] : (port_grant[1] ? port_key[1] : other_key);

    read_kind = K_LOOKUP;
    read_port = port_grant[1];
    read_tag = '0;
    if (refill_grant) begin
      read_kind = K_REFILL;
    end else if (cmd_grant) begin
      read_kind = K_INV;
    end else if (|port_grant) begin
      if (pick_valid[read_port]) begin
        read_tag = pick_tag[read_port];
      end else begin
        read_tag = req_tag[read_port];
      end
    end
    read_clean = settled;
    read_dropped = |port_grant & ~pick_valid[read_port] & (req_single[read_port] | req_double[read_port]);
  end

  // answers from walks, double-error faults waiting for their port, and page offsets
  logic [PORTS-1:0][DEPTH-1:0]                      answer_waiting;
  logic [PORTS-1:0][DEPTH-1:0]                      answer_order;
  logic [PORTS-1:0][DEPTH-1:0]                      held_waiting;
  logic [PORTS-1:0][DEPTH-1:0]                      held_order;
  logic [PORTS-1:0]                                 answer_valid;
  logic [PORTS-1:0][TAG_W-1:0]                      answer_tag;
  logic [PORTS-1:0][SLOT_W-1:0]                     answer_slot;
  logic [PORTS-1:0][11:0]                           answer_offset;
  logic [PORTS-1:0][11:0]                           lookup_offset;
  logic [PORTS-1:0]                                 held_valid;
  logic [PORTS-1:0][TAG_W-1:0]                      held_tag;

  always_comb begin
    slot_waiting = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        answer_waiting[p][i] = (entry_state[p][i] == E_WAIT) & slot_answer[entry_slot[p][i]];
        held_waiting[p][i] = entry_state[p][i] == E_FAULT_D;
      end
      answer_order[p] = by_age(answer_waiting[p], earlier_lap[p]);
      held_order[p] = by_age(held_waiting[p], earlier_lap[p]);
      answer_valid[p] = |answer_waiting[p];
      answer_tag[p] = '0;
      held_valid[p] = |held_waiting[p];
      held_tag[p] = '0;
      answer_slot[p] = '0;
      answer_offset[p] = '0;
      lookup_offset[p] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (answer_order[p][i]) begin
          answer_tag[p] = TAG_W'(i);
          answer_slot[p] = entry_slot[p][i];
          answer_offset[p] = entry_req[p][i][11:0];
        end
        if (held_order[p][i]) begin
          held_tag[p] = TAG_W'(i);
        end
        if (s3_tag == TAG_W'(i)) begin
          lookup_offset[p] = entry_req[p][i][11:0];
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_state[p][i] == E_WAIT) begin
          slot_waiting[entry_slot[p][i]] = 1'b1;
        end
      end
    end
  end

  // response selection: main-TLB hit, new request, walk answer, held fault. Port 1 waits with a
  // fault while port 0 sends one, so that the fault event counts every fault response.
  logic [PORTS-1:0]                                 new_fault_out;
  logic [PORTS-1:0]                                 answer_out;
  logic [PORTS-1:0]                                 held_out;
  logic [PORTS-1:0]                                 fault_out;
  logic [PORTS-1:0]                                 resp_next_valid;
  logic [PORTS-1:0][TAG_W-1:0]                      resp_next_tag;
  logic [PORTS-1:0][PA_W-1:0]                       resp_next_pa;
  logic [PORTS-1:0][ATTR_W-1:0]                     resp_next_attr;
  logic [PORTS-1:0][FAULT_W-1:0]                    resp_next_fault;

  always_comb begin
    logic port0_fault;
    port0_fault = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      logic fault_blocked;
      logic [FAULT_W-1:0] answer_fault;
      fault_blocked = (p == 1) & port0_fault;
      answer_fault = slot_fault[answer_slot[p]];
      new_fault_out[p] = req_valid[p] & req_double[p] & ~lookup_out[p] & ~fault_blocked;
      answer_out[p] = answer_valid[p] & ~lookup_out[p] & ~new_hit_out[p] & ~new_fault_out[p]
                    & ~(fault_blocked & (answer_fault != FAULT_NONE));
      held_out[p] = held_valid[p] & ~lookup_out[p] & ~new_hit_out[p] & ~new_fault_out[p] & ~answer_out[p]
                  & ~fault_blocked;
      fault_out[p] = new_fault_out[p] | held_out[p] | (answer_out[p] & (answer_fault != FAULT_NONE));
      port0_fault = port0_fault | fault_out[p];

      resp_next_valid[p] = lookup_out[p] | new_hit_out[p] | new_fault_out[p] | answer_out[p] | held_out[p];
      resp_next_tag[p] = '0;
      resp_next_pa[p] = '0;
      resp_next_attr[p] = '0;
      resp_next_fault[p] = FAULT_NONE;
      if (lookup_out[p]) begin
        resp_next_tag[p] = s3_tag;
        resp_next_pa[p] = {s3_ppn, lookup_offset[p]};
        resp_next_attr[p] = s3_attr;
      end else if (new_hit_out[p]) begin
        resp_next_tag[p] = req_tag[p];
        resp_next_pa[p] = {utlb_ppn[p], req_code[p][11:0]};
        resp_next_attr[p] = utlb_attr[p];
      end else if (new_fault_out[p]) begin
        resp_next_tag[p] = req_tag[p];
        resp_next_fault[p] = FAULT_QUEUE_ECC;
      end else if (answer_out[p]) begin
        resp_next_tag[p] = answer_tag[p];
        resp_next_fault[p] = answer_fault;
        if (answer_fault == FAULT_NONE) begin
          resp_next_pa[p] = {slot_ppn[answer_slot[p]], answer_offset[p]};
          resp_next_attr[p] = slot_attr[answer_slot[p]];
        end
      end else if (held_out[p]) begin
        resp_next_tag[p] = held_tag[p];
        resp_next_fault[p] = FAULT_QUEUE_ECC;
      end
    end
  end

  // micro-TLB fills: a clean main-TLB hit first, else a finished walk of that port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (lookup_out[p] & s3_clean) begin
        fill_valid[p] = utlb_en;
        fill_key[p] = s3_key;
        fill_ppn[p] = s3_ppn;
        fill_attr[p] = s3_attr;
        walk_fill_taken[p] = 1'b0;
      end else begin
        fill_valid[p] = walk_fill_req[p] & utlb_en;
        fill_key[p] = walk_fill_key[p];
        fill_ppn[p] = walk_fill_ppn[p];
        fill_attr[p] = walk_fill_attr[p];
        walk_fill_taken[p] = walk_fill_req[p];
      end
    end
  end

  // request table
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      entry_state <= {(PORTS * DEPTH){E_FREE}};
      entry_slot <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < DEPTH; i++) begin
          // wake-up of misses that found every walk slot busy
          if ((entry_state[p][i] == E_NEED) & slot_available) begin
            entry_state[p][i] <= E_LOOKUP;
          end

          if (port_grant[p] & pick_valid[p] & (pick_tag[p] == TAG_W'(i))) begin
            entry_state[p][i] <= E_INFLIGHT;
          end

          if (lookup_out[p] & (s3_tag == TAG_W'(i))) begin
            entry_state[p][i] <= E_FREE;
          end

          if (s4_valid & (s4_port == p[0]) & (s4_tag == TAG_W'(i))) begin
            entry_slot[p][i] <= miss_slot;
            if (miss_join | miss_start) begin
              entry_state[p][i] <= E_WAIT;
            end else begin
              entry_state[p][i] <= E_NEED;
            end
          end

          if (answer_out[p] & (answer_tag[p] == TAG_W'(i))) begin
            entry_state[p][i] <= E_FREE;
          end

          if (held_out[p] & (held_tag[p] == TAG_W'(i))) begin
            entry_state[p][i] <= E_FREE;
          end

          // new request
          if (req_valid[p] & (req_tag[p] == TAG_W'(i))) begin
            if (req_double[p]) begin
              entry_state[p][i] <= new_fault_out[p] ? E_FREE : E_FAULT_D;
            end else if (new_hit_out[p]) begin
              entry_state[p][i] <= E_FREE;
            end else if (port_grant[p] & ~pick_valid[p] & ~req_single[p]) begin
              entry_state[p][i] <= E_INFLIGHT;
            end else begin
              entry_state[p][i] <= E_LOOKUP;
            end
          end
        end
      end
    end
  end

  // request data, one clock gate an entry
  for (genvar p = 0; p < PORTS; p++) begin : g_table
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [REQ_W-1:0] entry_data;

      clock_gate u_gate (
        .clk     (clk),
        .en      (req_valid[p] & (req_tag[p] == TAG_W'(i))),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= req_data[p];
      end

      assign entry_req[p][i] = entry_data;
    end
  end

  // lookup pipeline; a command in flight makes every earlier read unfit to fill a micro-TLB
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      sc_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      tlb_rd_en <= 1'b0;
      tlb_rd_set <= '0;
      tlb_wr_d1 <= 1'b0;
      tlb_wr_d2 <= 1'b0;
      victim <= '0;
      port_turn <= 1'b0;
      cmd_turn <= 1'b0;
    end else begin
      tlb_rd_en <= read_grant;
      tlb_rd_set <= read_key[TLB_SET_W-1:0];
      s1_valid <= read_grant & ~read_dropped;
      s2_valid <= s1_valid;
      sc_valid <= s2_valid;
      s3_valid <= sc_valid & tlb_rd_valid;
      s4_valid <= lookup_miss;
      tlb_wr_d1 <= tlb_wr_en;
      tlb_wr_d2 <= tlb_wr_d1;
      if (refill_write & ~s3_hit & ~|way_empty) begin
        victim <= victim + 1'b1;
      end
      if (port_wants[0] & port_wants[1] & |port_grant) begin
        port_turn <= ~port_turn;
      end
      if (seq_read_req & |port_wants & read_free & ~refill_grant) begin
        cmd_turn <= ~cmd_turn;
      end
    end
  end

  // Stage payloads take no reset, because every use is qualified by the stage valid.
  // The second stage holds the key and tag as their complements, which spares the
  // inverters that the library's inverting flops would need on both hops around it.
  always_ff @(posedge clk) begin
    s1_kind <= read_kind;
    s1_port <= read_port;
    s1_tag <= read_tag;
    s1_key <= read_key;
    s1_clean <= read_clean;
    s2_kind <= s1_kind;
    s2_port <= s1_port;
    s2_tag <= ~s1_tag;
    s2_key <= ~s1_key;
    s2_clean <= s1_clean & ~cmd_valid;
    sc_kind <= s2_kind;
    sc_port <= s2_port;
    sc_tag <= ~s2_tag;
    sc_key <= ~s2_key;
    sc_clean <= s2_clean & ~cmd_valid;
    s3_kind <= sc_kind;
    s3_port <= sc_port;
    s3_tag <= sc_tag;
    s3_key <= sc_key;
    s3_clean <= sc_clean & ~cmd_valid;
    s3_data <= tlb_rd_data;
    s3_ce <= tlb_rd_ce;
    s3_ue <= tlb_rd_ue;
    s4_port <= s3_port;
    s4_tag <= s3_tag;
    s4_key <= s3_key;
  end

  // array writes
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      tlb_wr_en <= 1'b0;
      tlb_wr_set <= '0;
      tlb_wr_ways <= '0;
      tlb_wr_data <= '0;
      wc_wr_en <= 1'b0;
      wc_wr_set <= '0;
      wc_wr_ways <= '0;
      wc_wr_data <= '0;
    end else begin
      tlb_wr_en <= sweep_write | inv_write | refill_write;
      tlb_wr_set <= '0;
      tlb_wr_ways <= '0;
      tlb_wr_data <= '0;
      if (sweep_write) begin
        tlb_wr_set <= sweep_set;
        tlb_wr_ways <= '1;
      end else if (inv_write) begin
        tlb_wr_set <= s3_key[TLB_SET_W-1:0];
        tlb_wr_ways <= way_inv;
      end else if (refill_write) begin
        tlb_wr_set <= s3_key[TLB_SET_W-1:0];
        tlb_wr_ways <= refill_ways;
        tlb_wr_data <= {30'h0, refill_attr, refill_ppn, s3_key[KEY_W-1:TLB_SET_W], 1'b1};
      end

      wc_wr_en <= wc_clear | wc_fill_valid;
      wc_wr_set <= '0;
      wc_wr_ways <= '0;
      wc_wr_data <= '0;
      if (wc_clear) begin
        wc_wr_set <= wc_clear_set;
        wc_wr_ways <= '1;
      end else if (wc_fill_valid) begin
        wc_wr_set <= wc_fill_set;
        wc_wr_ways <= wc_fill_ways;
        wc_wr_data <= wc_fill_data;
      end
    end
  end

  // responses, command status and events; refill and invalidation reads count no array errors
  logic [1:0]                                       pq_ce_pending;
  logic [1:0]                                       pq_ue_pending;
  logic [1:0]                                       array_ce_pending;
  logic [1:0]                                       array_ue_pending;
  logic [2:0]                                       pq_ce_merge;
  logic [2:0]                                       pq_ue_merge;
  logic [2:0]                                       array_ce_merge;
  logic [2:0]                                       array_ue_merge;
  logic                                             tlb_ce_event;
  logic                                             tlb_ue_event;

  assign tlb_ce_event = s3_lookup & |s3_ce;
  assign tlb_ue_event = s3_lookup & |s3_ue;
  assign pq_ce_merge = merge_event(pq_ce_pending, {1'b0, req_valid[0] & req_single[0]} + {1'b0, req_valid[1] & req_single[1]});
  assign pq_ue_merge = merge_event(pq_ue_pending, {1'b0, req_valid[0] & req_double[0]} + {1'b0, req_valid[1] & req_double[1]});
  assign array_ce_merge = merge_event(array_ce_pending, {1'b0, tlb_ce_event} + {1'b0, wc_ce_event});
  assign array_ue_merge = merge_event(array_ue_pending, {1'b0, tlb_ue_event} + {1'b0, wc_ue_event});

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      resp_valid <= '0;
      resp_tag <= '0;
      resp_pa <= '0;
      resp_attr <= '0;
      resp_fault <= '0;
      cmd_done <= 1'b0;
      events <= '0;
      pq_ce_pending <= '0;
      pq_ue_pending <= '0;
      array_ce_pending <= '0;
      array_ue_pending <= '0;
    end else begin
      resp_valid <= resp_next_valid;
      resp_tag <= resp_next_tag;
      resp_pa <= resp_next_pa;
      resp_attr <= resp_next_attr;
      resp_fault <= resp_next_fault;
      cmd_done <= seq_done;
      events[EV_UTLB_HIT0] <= new_hit_out[0];
      events[EV_UTLB_HIT1] <= new_hit_out[1];
      events[EV_TLB_HIT] <= lookup_answer;
      events[EV_WALK] <= walk_started;
      events[EV_FAULT] <= |fault_out;
      events[EV_PQ_CE] <= pq_ce_merge[2];
      events[EV_PQ_UE] <= pq_ue_merge[2];
      events[EV_ARRAY_CE] <= array_ce_merge[2];
      events[EV_ARRAY_UE] <= array_ue_merge[2];
      pq_ce_pending <= pq_ce_merge[1:0];
      pq_ue_pending <= pq_ue_merge[1:0];
      array_ce_pending <= array_ce_merge[1:0];
      array_ue_pending <= array_ue_merge[1:0];
    end
  end

  assign busy = seq_active;

endmodule
