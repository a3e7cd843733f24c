// Four page-table walks, one per slot, and the slot number is the AXI read ID of the walk.
// A main-TLB miss joins a walk of the same page and generation, or takes a free slot that finds
// its context in the shadow, probes the walk cache from level 2 up to level 0 and reads the
// remaining descriptors over AXI. A finished walk has the core refill the main TLB, answers its
// waiting requests, and stays visible to new misses until every later main-TLB read sees the refill.
module walker
  import chalkline_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 flush,
  input  logic                                 scan_en,

  // control
  input  logic                                 cmd_valid,
  input  logic                                 cmd_active,
  input  logic                                 settled,
  input  logic                                 wcache_en,
  input  logic [CONTEXTS-1:0][CTX_DATA_W-1:0]  contexts,

  // misses from the lookup pipeline
  input  logic                                 miss_valid,
  input  logic                                 miss_port,
  input  logic [VMID_W+ASID_W+VPN_W-1:0]                     miss_key,
  output logic                                 miss_join,
  output logic                                 miss_start,
  output logic [AXI_ID_W-1:0]                    miss_slot,
  output logic                                 slot_available,

  // answers
  input  logic [WALK_SLOTS-1:0]                slot_waiting,
  output logic [WALK_SLOTS-1:0]                slot_answer,
  output logic [WALK_SLOTS-1:0][PPN_W-1:0]     slot_ppn,
  output logic [WALK_SLOTS-1:0][ATTR_W-1:0]    slot_attr,
  output logic [WALK_SLOTS-1:0][FAULT_W-1:0]   slot_fault,

  // main-TLB refill, one at a time
  output logic                                 refill_req,
  output logic [VMID_W+ASID_W+VPN_W-1:0]                     refill_key,
  output logic [PPN_W-1:0]                     refill_ppn,
  output logic [ATTR_W-1:0]                    refill_attr,
  output logic                                 refill_stale,
  input  logic                                 refill_grant,
  input  logic                                 refill_done,
  input  logic                                 refill_wrote,

  // micro-TLB fill of the port that started the walk
  output logic [PORTS-1:0]                     fill_req,
  output logic [PORTS-1:0][VMID_W+ASID_W+VPN_W-1:0]          fill_key,
  output logic [PORTS-1:0][PPN_W-1:0]          fill_ppn,
  output logic [PORTS-1:0][ATTR_W-1:0]         fill_attr,
  input  logic [PORTS-1:0]                     fill_taken,

  // walk cache
  output logic                                 wc_rd_en,
  output logic [WC_SET_W-1:0]                  wc_rd_set,
  input  logic                                 wc_rd_valid,
  input  logic [WC_WAYS-1:0][WC_DATA_W-1:0]    wc_rd_data,
  input  logic [WC_WAYS-1:0]                   wc_rd_ce,
  input  logic [WC_WAYS-1:0]                   wc_rd_ue,
  input  logic                                 wc_wr_en,
  output logic                                 wc_fill_valid,
  output logic [WC_SET_W-1:0]                  wc_fill_set,
  output logic [WC_WAYS-1:0]                   wc_fill_ways,
  output logic [WC_DATA_W-1:0]                 wc_fill_data,
  input  logic                                 wc_fill_taken,
  output logic                                 wc_ce_event,
  output logic                                 wc_ue_event,

  // AXI read
  output logic                                 ar_valid,
  output logic [AXI_ID_W-1:0]                  ar_id,
  output logic [PA_W-1:0]                      ar_addr,
  input  logic                                 r_valid,
  input  logic [AXI_ID_W-1:0]                  r_id,
  input  logic [63:0]                          r_data,
  input  logic [1:0]                           r_resp
);

  localparam int KEY_W = VMID_W + ASID_W + VPN_W;
  localparam int SLOT_W = AXI_ID_W;

  typedef enum logic [2:0] {
    S_FREE,
    S_PROBE,
    S_PROBE_WAIT,
    S_READ,
    S_READ_WAIT,
    S_REFILL,
    S_ANSWER
  } slot_state_t;

  // slots
  slot_state_t [WALK_SLOTS-1:0]              state;
  logic [WALK_SLOTS-1:0]                     port;
  logic [WALK_SLOTS-1:0][KEY_W-1:0]          key;
  logic [WALK_SLOTS-1:0][2:0]                ctx;
  logic [WALK_SLOTS-1:0][PPN_W-1:0]          table_page;
  logic [WALK_SLOTS-1:0][1:0]                level;
  logic [WALK_SLOTS-1:0]                     stale;
  logic [WALK_SLOTS-1:0][FAULT_W-1:0]        fault;
  logic [WALK_SLOTS-1:0][ATTR_W-1:0]         attr;
  logic [WALK_SLOTS-1:0]                     probed;
  logic [WALK_SLOTS-1:0][2:0]                fill_way;
  logic [WALK_SLOTS-1:0]                     wc_fill;
  logic [WALK_SLOTS-1:0][1:0]                wc_fill_level;
  logic [WALK_SLOTS-1:0][2:0]                linger;
  logic [WALK_SLOTS-1:0]                     utlb_fill;

  // walk-cache read pipeline
  logic                                      wc_s2_valid;
  logic [SLOT_W-1:0]                         wc_s1_slot;
  logic [SLOT_W-1:0]                         wc_s2_slot;
  logic                                      wc_s3_valid;
  logic [SLOT_W-1:0]                         wc_s3_slot;
  logic [WC_WAYS-1:0][WC_DATA_W-1:0]         wc_s3_data;
  logic [WC_WAYS-1:0]                        wc_s3_ce;
  logic [WC_WAYS-1:0]                        wc_s3_ue;
  logic                                      wc_wr_d1;
  logic                                      wc_wr_d2;
  logic                                      wc_victim;

  // refill engine
  logic                                      engine_busy;
  logic [SLOT_W-1:0]                         engine_slot;

  // Walk-cache entry: [0] valid, [2:1] level, [5:3] context index, [24:6] VA tag, [52:25] next table.
  // A level-L entry sits in the set of the eight VA bits just above its level's index, and its
  // tag holds the VA bits above those.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WC_SET_W-1:0] wc_set_of(logic [VPN_W-2:0] vpn, logic [1:0] lvl);
    case (lvl)
      2'd0: return vpn[34:27];
      2'd1: return vpn[25:18];
      default: return vpn[16:9];
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [18:0] wc_tag_of(logic [VPN_W-1:17] vpn, logic [1:0] lvl);
    case (lvl)
      2'd0: return {18'h0, vpn[35]};
      2'd1: return {9'h0, vpn[35:26]};
      default: return vpn[35:17];
    endcase
  endfunction

  function automatic logic [8:0] index_of(logic [VPN_W-1:0] vpn, logic [1:0] lvl);
    case (lvl)
      2'd0: return vpn[35:27];
      2'd1: return vpn[26:18];
      2'd2: return vpn[17:9];
      default: return vpn[8:0];
    endcase
  endfunction

  // context lookup for a new walk
  logic [CONTEXTS-1:0]                       ctx_match;
  logic                                      ctx_found;
  logic [2:0]                                ctx_index;
  logic [PPN_W-1:0]                          ctx_root;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      ctx_match[i] = contexts[i][52] & (contexts[i][51:28] == miss_key[KEY_W-1:VPN_W]);
    end
    ctx_found = |ctx_match;
    ctx_index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (ctx_match[i]) begin
        ctx_index = 3'(i);
      end
    end
    ctx_root = contexts[ctx_index][PPN_W-1:0];
  end

  // join or start
  logic [WALK_SLOTS-1:0]                     joinable;
  logic [WALK_SLOTS-1:0]                     same_page;
  logic [WALK_SLOTS-1:0]                     free;
  logic [SLOT_W-1:0]                         join_slot;
  logic [SLOT_W-1:0]                         free_slot;

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      free[s] = state[s] == S_FREE;
      joinable[s] = (state[s] != S_FREE) & ~stale[s] & ~((state[s] == S_ANSWER) & (fault[s] != '0));
      same_page[s] = joinable[s] & (key[s] == miss_key);
    end
    join_slot = '0;
    free_slot = '0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      if (same_page[s]) begin
        join_slot = SLOT_W'(s);
      end
      if (free[s]) begin
        free_slot = SLOT_W'(s);
      end
    end
    miss_join = miss_valid & |same_page;
    miss_start = miss_valid & ~|same_page & |free;
    miss_slot = |same_page ? join_slot : free_slot;
    slot_available = |free;
  end

  // walk-cache probe arbitration; a probe needs the array settled after any command
  logic [WALK_SLOTS-1:0]                     probe_want;
  logic                                      probe_grant;
  logic [SLOT_W-1:0]                         probe_slot;
  logic                                      probe_allowed;

  assign probe_allowed = settled & wcache_en;

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      probe_want[s] = state[s] == S_PROBE;
    end
    probe_slot = '0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      if (probe_want[s]) begin
        probe_slot = SLOT_W'(s);
      end
    end
    probe_grant = |probe_want & probe_allowed & ~wc_wr_d2;
  end

  // probe result
  logic [WC_WAYS-1:0]                        probe_hit;
  logic [WC_WAYS-1:0]                        probe_empty;
  logic [PPN_W-1:0]                          probe_next;
  logic                                      probe_way;
  logic [1:0]                                probe_level;

  always_comb begin
    probe_level = level[wc_s3_slot];
    for (int w = 0; w < WC_WAYS; w++) begin
      probe_hit[w] = wc_s3_data[w][0] & ~wc_s3_ue[w]
                   & (wc_s3_data[w][2:1] == probe_level)
                   & (wc_s3_data[w][5:3] == ctx[wc_s3_slot])
                   & (wc_s3_data[w][24:6] == wc_tag_of(key[wc_s3_slot][VPN_W-1:17], probe_level));
      probe_empty[w] = ~wc_s3_data[w][0] | wc_s3_ue[w];
    end
    probe_next = probe_hit[0] ? wc_s3_data[0][52:25] : wc_s3_data[1][52:25];
    if (probe_empty[0]) begin
      probe_way = 1'b0;
    end else if (probe_empty[1]) begin
      probe_way = 1'b1;
    end else begin
      probe_way = wc_victim;
    end
  end

  assign wc_ce_event = wc_s3_valid & |wc_s3_ce;
  assign wc_ue_event = wc_s3_valid & |wc_s3_ue;

  // AXI read arbitration
  logic [WALK_SLOTS-1:0]                     read_want;
  logic [SLOT_W-1:0]                         read_slot;

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      read_want[s] = state[s] == S_READ;
    end
    read_slot = '0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      if (read_want[s]) begin
        read_slot = SLOT_W'(s);
      end
    end
  end

  // descriptor decode
  logic                                      beat;
  logic [SLOT_W-1:0]                         beat_slot;
  logic [1:0]                                beat_level;
  logic                                      beat_abort;
  logic                                      beat_invalid;
  logic                                      beat_table;
  logic [PPN_W-1:0]                          beat_page;
  logic [17:0]                               beat_vpn;
  logic                                      unused_beat_bits;

  assign beat_slot = r_id;
  assign beat = r_valid & (state[beat_slot] == S_READ_WAIT);
  assign beat_level = level[beat_slot];
  assign beat_vpn = key[beat_slot][17:0];
  assign unused_beat_bits = ^{r_data[63:40], r_resp[0]};
  assign beat_abort = r_resp[1];
  assign beat_invalid = ~r_data[0] | (((beat_level == 2'd0) | (beat_level == 2'd3)) & ~r_data[1]);
  assign beat_table = (beat_level != 2'd3) & r_data[1];

  always_comb begin
    case (beat_level)
      2'd1: beat_page = {r_data[39:30], beat_vpn[17:0]};
      2'd2: beat_page = {r_data[39:21], beat_vpn[8:0]};
      default: beat_page = r_data[39:12];
    endcase
  end

  // refill engine pick
  logic [WALK_SLOTS-1:0]                     refill_want;
  logic [SLOT_W-1:0]                         refill_pick;
  logic [SLOT_W-1:0]                         refill_slot;

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      refill_want[s] = (state[s] == S_REFILL) & ~stale[s];
    end
    refill_pick = '0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      if (refill_want[s]) begin
        refill_pick = SLOT_W'(s);
      end
    end
    refill_slot = engine_busy ? engine_slot : refill_pick;
    refill_req = ~engine_busy & |refill_want & settled;
    refill_key = key[refill_slot];
    refill_ppn = table_page[refill_slot];
    refill_attr = attr[refill_slot];
    refill_stale = stale[refill_slot];
  end

  // micro-TLB fill pick per port
  logic [PORTS-1:0][SLOT_W-1:0]              fill_slot;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fill_req[p] = 1'b0;
      fill_slot[p] = '0;
      for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
        if (utlb_fill[s] & (port[s] == p[0])) begin
          fill_req[p] = 1'b1;
          fill_slot[p] = SLOT_W'(s);
        end
      end
      fill_key[p] = key[fill_slot[p]];
      fill_ppn[p] = table_page[fill_slot[p]];
      fill_attr[p] = attr[fill_slot[p]];
    end
  end

  // walk-cache fill pick; fills stop at the edge a command arrives
  logic [WALK_SLOTS-1:0]                     wc_fill_want;
  logic [SLOT_W-1:0]                         wc_fill_slot;
  logic [1:0]                                wc_fill_lvl;

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      wc_fill_want[s] = wc_fill[s] & ~stale[s];
    end
    wc_fill_slot = '0;
    for (int s = WALK_SLOTS - 1; s >= 0; s--) begin
      if (wc_fill_want[s]) begin
        wc_fill_slot = SLOT_W'(s);
      end
    end
    wc_fill_lvl = wc_fill_level[wc_fill_slot];
    wc_fill_valid = |wc_fill_want & wcache_en & ~cmd_valid & ~cmd_active;
    wc_fill_set = wc_set_of(key[wc_fill_slot][VPN_W-2:0], wc_fill_lvl);
    wc_fill_ways = 2'b01;
    for (int l = 0; l < 3; l++) begin
      if ((wc_fill_lvl == 2'(l)) & fill_way[wc_fill_slot][l]) begin
        wc_fill_ways = 2'b10;
      end
    end
    wc_fill_data = {4'h0, table_page[wc_fill_slot], wc_tag_of(key[wc_fill_slot][VPN_W-1:17], wc_fill_lvl),
                    ctx[wc_fill_slot], wc_fill_lvl, 1'b1};
  end

  // slot leaving the answer state
  logic [WALK_SLOTS-1:0]                     release_slot;

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      release_slot[s] = (state[s] == S_ANSWER) & ~slot_waiting[s] & (linger[s] == '0) & ~utlb_fill[s]
                      & ~(miss_join & (miss_slot == SLOT_W'(s)));
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      state <= {WALK_SLOTS{S_FREE}};
      level <= '0;
      stale <= '0;
      fault <= '0;
      probed <= '0;
      fill_way <= '0;
      wc_fill <= '0;
      wc_fill_level <= '0;
      linger <= '0;
      utlb_fill <= '0;
    end else begin
      for (int s = 0; s < WALK_SLOTS; s++) begin
        if (cmd_valid) begin
          stale[s] <= 1'b1;
          wc_fill[s] <= 1'b0;
          utlb_fill[s] <= 1'b0;
        end
        if (linger[s] != '0) begin
          linger[s] <= linger[s] - 1'b1;
        end

        // start
        if (miss_start & (free_slot == SLOT_W'(s))) begin
          stale[s] <= cmd_valid;
          probed[s] <= 1'b0;
          wc_fill[s] <= 1'b0;
          linger[s] <= '0;
          utlb_fill[s] <= 1'b0;
          if (~ctx_found) begin
            fault[s] <= FAULT_CONTEXT;
            state[s] <= S_ANSWER;
          end else if (probe_allowed) begin
            fault[s] <= FAULT_NONE;
            level[s] <= 2'd2;
            state[s] <= S_PROBE;
          end else begin
            fault[s] <= FAULT_NONE;
            level[s] <= 2'd0;
            state[s] <= S_READ;
          end
        end

        // walk-cache probe, deepest level first
        if ((state[s] == S_PROBE) & ~probe_allowed) begin
          level[s] <= 2'd0;
          state[s] <= S_READ;
        end
        if (probe_grant & (probe_slot == SLOT_W'(s))) begin
          probed[s] <= 1'b1;
          state[s] <= S_PROBE_WAIT;
        end
        if (wc_s3_valid & (wc_s3_slot == SLOT_W'(s))) begin
          for (int l = 0; l < 3; l++) begin
            if (probe_level == 2'(l)) begin
              fill_way[s][l] <= probe_way;
            end
          end
          if (|probe_hit) begin
            level[s] <= probe_level + 1'b1;
            state[s] <= S_READ;
          end else if (probe_level == 2'd0) begin
            state[s] <= S_READ;
          end else begin
            level[s] <= probe_level - 1'b1;
            state[s] <= S_PROBE;
          end
        end

        // descriptor read
        if ((read_want != '0) & (read_slot == SLOT_W'(s))) begin
          state[s] <= S_READ_WAIT;
        end
        if (wc_fill_valid & wc_fill_taken & (wc_fill_slot == SLOT_W'(s))) begin
          wc_fill[s] <= 1'b0;
        end
        if (beat & (beat_slot == SLOT_W'(s))) begin
          wc_fill[s] <= 1'b0;
          if (beat_abort) begin
            fault[s] <= FAULT_EXTERNAL | FAULT_W'(beat_level);
            state[s] <= S_ANSWER;
          end else if (beat_invalid) begin
            fault[s] <= FAULT_TRANSLATION | FAULT_W'(beat_level);
            state[s] <= S_ANSWER;
          end else if (beat_table) begin
            level[s] <= beat_level + 1'b1;
            state[s] <= S_READ;
            wc_fill[s] <= probed[s] & ~stale[s] & ~cmd_valid;
            wc_fill_level[s] <= beat_level;
          end else begin
            state[s] <= S_REFILL;
          end
        end

        // refill; a stale walk skips it and only answers
        if ((state[s] == S_REFILL) & stale[s] & ~(engine_busy & (engine_slot == SLOT_W'(s)))) begin
          state[s] <= S_ANSWER;
        end
        if (refill_done & (engine_slot == SLOT_W'(s))) begin
          state[s] <= S_ANSWER;
          if (refill_wrote) begin
            linger[s] <= 3'd7;
            utlb_fill[s] <= ~cmd_valid;
          end
        end

        // answers
        if (fill_taken[port[s]] & (fill_slot[port[s]] == SLOT_W'(s)) & fill_req[port[s]]) begin
          utlb_fill[s] <= 1'b0;
        end
        if (release_slot[s]) begin
          state[s] <= S_FREE;
        end
      end
    end
  end

  // Slot payloads take no reset and survive a flush, because every use waits for the slot to
  // leave S_FREE. Each field group has one clock gate per slot, enabled by the events that
  // write it.
  logic                                      beat_ok;

  assign beat_ok = ~beat_abort & ~beat_invalid;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot
    logic               start_here;
    logic               probe_here;
    logic               beat_here;
    logic               key_clk;
    logic               page_clk;
    logic               attr_clk;
    logic [PPN_W-1:0]   page_next;
    logic               slot_port;
    logic [KEY_W-1:0]   slot_key;
    logic [2:0]         slot_ctx;
    logic [PPN_W-1:0]   slot_page;
    logic [ATTR_W-1:0]  leaf_attr;

    assign start_here = miss_start & (free_slot == SLOT_W'(s));
    assign probe_here = wc_s3_valid & (wc_s3_slot == SLOT_W'(s)) & |probe_hit;
    assign beat_here = beat & (beat_slot == SLOT_W'(s)) & beat_ok;

    always_comb begin
      if (start_here) begin
        page_next = ctx_root;
      end else if (probe_here) begin
        page_next = probe_next;
      end else if (beat_table) begin
        page_next = r_data[39:12];
      end else begin
        page_next = beat_page;
      end
    end

    clock_gate u_key_gate (
      .clk     (clk),
      .en      (start_here),
      .test_en (scan_en),
      .gclk    (key_clk)
    );

    clock_gate u_page_gate (
      .clk     (clk),
      .en      (start_here | probe_here | beat_here),
      .test_en (scan_en),
      .gclk    (page_clk)
    );

    clock_gate u_attr_gate (
      .clk     (clk),
      .en      (beat_here & ~beat_table),
      .test_en (scan_en),
      .gclk    (attr_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_port <= miss_port;
      slot_key <= miss_key;
      slot_ctx <= ctx_index;
    end

    always_ff @(posedge page_clk) begin
      slot_page <= page_next;
    end

    always_ff @(posedge attr_clk) begin
      leaf_attr <= r_data[11:2];
    end

    assign port[s] = slot_port;
    assign key[s] = slot_key;
    assign ctx[s] = slot_ctx;
    assign table_page[s] = slot_page;
    assign attr[s] = leaf_attr;
  end

  always_comb begin
    for (int s = 0; s < WALK_SLOTS; s++) begin
      slot_answer[s] = state[s] == S_ANSWER;
      slot_ppn[s] = table_page[s];
      slot_attr[s] = attr[s];
      slot_fault[s] = fault[s];
    end
  end

  // refill engine
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      engine_busy <= 1'b0;
      engine_slot <= '0;
    end else begin
      if (refill_grant) begin
        engine_busy <= 1'b1;
        engine_slot <= refill_pick;
      end
      if (refill_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // walk-cache read port
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      wc_rd_en <= 1'b0;
      wc_rd_set <= '0;
      wc_s1_slot <= '0;
      wc_s2_valid <= 1'b0;
      wc_s2_slot <= '0;
      wc_s3_valid <= 1'b0;
      wc_s3_slot <= '0;
      wc_s3_data <= '0;
      wc_s3_ce <= '0;
      wc_s3_ue <= '0;
      wc_wr_d1 <= 1'b0;
      wc_wr_d2 <= 1'b0;
      wc_victim <= 1'b0;
    end else begin
      wc_rd_en <= probe_grant;
      wc_rd_set <= probe_grant ? wc_set_of(key[probe_slot][VPN_W-2:0], level[probe_slot]) : '0;
      wc_s1_slot <= probe_slot;
      wc_s2_valid <= wc_rd_en;
      wc_s2_slot <= wc_s1_slot;
      wc_s3_valid <= wc_s2_valid & wc_rd_valid;
      wc_s3_slot <= wc_s2_slot;
      wc_s3_data <= wc_rd_data;
      wc_s3_ce <= wc_rd_ce;
      wc_s3_ue <= wc_rd_ue;
      wc_wr_d1 <= wc_wr_en;
      wc_wr_d2 <= wc_wr_d1;
      if (wc_s3_valid & ~|probe_empty) begin
        wc_victim <= ~wc_victim;
      end
    end
  end

  // AXI read requests
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      ar_valid <= 1'b0;
      ar_id <= '0;
      ar_addr <= '0;
    end else begin
      ar_valid <= |read_want;
      ar_id <= read_slot;
      ar_addr <= |read_want ? {table_page[read_slot], index_of(key[read_slot][VPN_W-1:0], level[read_slot]), 3'b000} : '0;
    end
  end

endmodule
