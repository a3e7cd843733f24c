package chalkline_pkg;

  // translation ports
  localparam int PORTS = 2;
  localparam int PORT_INSTR = 0;
  localparam int PORT_DATA = 1;

  // port queue
  localparam int QUEUE_DEPTH = 12;
  localparam int TAG_W = 4;

  // address and identifier widths
  localparam int VA_W = 48;
  localparam int PA_W = 40;
  localparam int ASID_W = 16;
  localparam int VMID_W = 8;
  localparam int VPN_W = 36;
  localparam int PPN_W = 28;
  localparam int ATTR_W = 10;
  localparam int FAULT_W = 4;

  // request word {vmid, asid, va} and its SEC-DED codeword
  localparam int REQ_W = VMID_W + ASID_W + VA_W;
  localparam int REQ_CODE_W = REQ_W + 8;

  // response word {pa, attr, fault}
  localparam int RESP_W = PA_W + ATTR_W + FAULT_W;

  // arrays
  localparam int TLB_WAYS = 4;
  localparam int TLB_SET_W = 9;
  localparam int TLB_DATA_W = 120;
  localparam int TLB_CHECK_W = 8;
  localparam int WC_WAYS = 2;
  localparam int WC_SET_W = 8;
  localparam int WC_DATA_W = 57;
  localparam int WC_CHECK_W = 7;

  // AXI read port
  localparam int AXI_ID_W = 2;
  localparam int WALK_SLOTS = 4;

  // context table and register stream
  localparam int CONTEXTS = 8;
  localparam int CTX_DATA_W = 53;
  localparam int REG_INDEX_W = 4;
  localparam int REG_INDEX_CTRL = 8;

  // commands to the copies
  localparam logic [2:0] CMD_SWEEP = 3'd0;
  localparam logic [2:0] CMD_INV_ALL = 3'd1;
  localparam logic [2:0] CMD_INV_ASID = 3'd2;
  localparam logic [2:0] CMD_INV_VA = 3'd3;
  localparam logic [2:0] CMD_CTX_WRITE = 3'd4;

  // fault codes
  localparam logic [3:0] FAULT_NONE = 4'h0;
  localparam logic [3:0] FAULT_TRANSLATION = 4'h4;
  localparam logic [3:0] FAULT_EXTERNAL = 4'h8;
  localparam logic [3:0] FAULT_CONTEXT = 4'hC;
  localparam logic [3:0] FAULT_QUEUE_ECC = 4'hD;

  // counter events
  localparam int EVENT_W = 9;
  localparam int EV_UTLB_HIT0 = 0;
  localparam int EV_UTLB_HIT1 = 1;
  localparam int EV_TLB_HIT = 2;
  localparam int EV_WALK = 3;
  localparam int EV_FAULT = 4;
  localparam int EV_PQ_CE = 5;
  localparam int EV_PQ_UE = 6;
  localparam int EV_ARRAY_CE = 7;
  localparam int EV_ARRAY_UE = 8;

  // check bits of an extended Hamming code over data_w bits
  function automatic int secded_check_w(int data_w);
    int r;
    r = 1;
    while ((1 << r) < data_w + r + 1) r++;
    return r + 1;
  endfunction

  // mmu_core outputs in hold-line and compare order
  typedef struct packed {
    logic [PORTS-1:0]                resp_valid;
    logic [PORTS-1:0][TAG_W-1:0]     resp_tag;
    logic [PORTS-1:0][PA_W-1:0]      resp_pa;
    logic [PORTS-1:0][ATTR_W-1:0]    resp_attr;
    logic [PORTS-1:0][FAULT_W-1:0]   resp_fault;
    logic                            tlb_rd_en;
    logic [TLB_SET_W-1:0]            tlb_rd_set;
    logic                            tlb_wr_en;
    logic [TLB_SET_W-1:0]            tlb_wr_set;
    logic [TLB_WAYS-1:0]             tlb_wr_ways;
    logic [TLB_DATA_W-1:0]           tlb_wr_data;
    logic                            wc_rd_en;
    logic [WC_SET_W-1:0]             wc_rd_set;
    logic                            wc_wr_en;
    logic [WC_SET_W-1:0]             wc_wr_set;
    logic [WC_WAYS-1:0]              wc_wr_ways;
    logic [WC_DATA_W-1:0]            wc_wr_data;
    logic                            ar_valid;
    logic [AXI_ID_W-1:0]             ar_id;
    logic [PA_W-1:0]                 ar_addr;
    logic                            cmd_done;
    logic                            busy;
    logic [EVENT_W-1:0]              events;
  } core_out_t;

  // mmu_core inputs carried by the checker delay line (rst travels separately)
  typedef struct packed {
    logic [PORTS-1:0]                req_valid;
    logic [PORTS-1:0][TAG_W-1:0]     req_tag;
    logic [PORTS-1:0][REQ_CODE_W-1:0] req_code;
    logic                            tlb_rd_valid;
    logic [TLB_WAYS-1:0][TLB_DATA_W-1:0] tlb_rd_data;
    logic [TLB_WAYS-1:0]             tlb_rd_ce;
    logic [TLB_WAYS-1:0]             tlb_rd_ue;
    logic                            wc_rd_valid;
    logic [WC_WAYS-1:0][WC_DATA_W-1:0] wc_rd_data;
    logic [WC_WAYS-1:0]              wc_rd_ce;
    logic [WC_WAYS-1:0]              wc_rd_ue;
    logic                            r_valid;
    logic [AXI_ID_W-1:0]             r_id;
    logic [63:0]                     r_data;
    logic [1:0]                      r_resp;
    logic                            reg_wr_valid;
    logic [REG_INDEX_W-1:0]          reg_wr_index;
    logic [CTX_DATA_W-1:0]           reg_wr_data;
    logic                            cmd_valid;
    logic [2:0]                      cmd_kind;
    logic [ASID_W-1:0]               cmd_asid;
    logic [VMID_W-1:0]               cmd_vmid;
    logic [VPN_W-1:0]                cmd_vpn;
    logic [2:0]                      cmd_ctx;
  } core_in_t;

  // released response codeword {check, pa, attr, fault}
  localparam int RESP_CHECK_W = 7;
  localparam int RESP_CODE_W = RESP_W + RESP_CHECK_W;

  // released AR codeword over {id, addr}
  localparam int AR_CHECK_W = 7;

endpackage
