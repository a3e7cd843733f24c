// Lockstep dual MMU: two translation copies, shared arrays, port queues, AXI read port and test logic.
// The checker copy sees every input of the main copy two cycles late. The main copy's outputs
// wait in the hold line and leave only when the comparator has seen the checker agree.
module chalkline_mmu
  import chalkline_pkg::*;
#(
  parameter int UTLB_ENTRIES = 6
) (
  input  logic              clk,
  input  logic              rst_n,

  // instruction port
  input  logic              ireq_valid,
  output logic              ireq_ready,
  input  logic [47:0]       ireq_va,
  input  logic [15:0]       ireq_asid,
  input  logic [7:0]        ireq_vmid,
  output logic              iresp_valid,
  input  logic              iresp_ready,
  output logic [39:0]       iresp_pa,
  output logic [9:0]        iresp_attr,
  output logic [3:0]        iresp_fault,

  // data port
  input  logic              dreq_valid,
  output logic              dreq_ready,
  input  logic [47:0]       dreq_va,
  input  logic [15:0]       dreq_asid,
  input  logic [7:0]        dreq_vmid,
  output logic              dresp_valid,
  input  logic              dresp_ready,
  output logic [39:0]       dresp_pa,
  output logic [9:0]        dresp_attr,
  output logic [3:0]        dresp_fault,

  // AXI4 read
  output logic              axi_arvalid,
  input  logic              axi_arready,
  output logic [39:0]       axi_araddr,
  output logic [1:0]        axi_arid,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic [3:0]        axi_arcache,
  output logic [2:0]        axi_arprot,
  input  logic              axi_rvalid,
  output logic              axi_rready,
  input  logic [63:0]       axi_rdata,
  input  logic [1:0]        axi_rid,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,

  // register port
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // TAP
  input  logic              tck,
  input  logic              tms,
  input  logic              tdi,
  input  logic              trst_n,
  output logic              tdo,

  output logic [1:0]        err_pair,

  // scan
  input  logic [19:0]       scan_in,
  input  logic              scan_en,
  input  logic              test_mode,
  output logic [19:0]       scan_out
);

  // resets
  logic        clk_rst_n;
  logic        rst;
  logic        cfg_rst_sync_n;

  reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (clk_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n_in   (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (cfg_rst_sync_n)
  );

  assign rst = ~clk_rst_n;

  // shell control
  logic        flush;
  logic        recovery_active;
  logic        release_enable;
  logic        force_error;
  logic        mismatch;
  logic        port_hold;
  logic        sweep_active;
  logic        cmd_pending;
  logic        lockstep_err;
  logic        internal_err;
  logic        reload_req;
  logic        reload_busy;
  logic        replay_start;
  logic        axi_idle;
  logic        stray_r;
  logic [1:0]  err_pair_q;

  // copies
  core_in_t    main_in;
  core_in_t    check_in;
  core_out_t   main_out;
  core_out_t   check_out;
  core_out_t   stage2;
  logic        check_rst;
  logic        inj_shadow;

  // hold line release
  logic [PORTS-1:0]                  rel_resp_valid;
  logic [PORTS-1:0][TAG_W-1:0]       rel_resp_tag;
  logic [PORTS-1:0][RESP_CODE_W-1:0] rel_resp_code;
  logic                              rel_tlb_wr_en;
  logic [TLB_SET_W-1:0]              rel_tlb_wr_set;
  logic [TLB_WAYS-1:0]               rel_tlb_wr_ways;
  logic [TLB_DATA_W-1:0]             rel_tlb_wr_data;
  logic [TLB_CHECK_W-1:0]            rel_tlb_wr_check;
  logic                              rel_wc_wr_en;
  logic [WC_SET_W-1:0]               rel_wc_wr_set;
  logic [WC_WAYS-1:0]                rel_wc_wr_ways;
  logic [WC_DATA_W-1:0]              rel_wc_wr_data;
  logic [WC_CHECK_W-1:0]             rel_wc_wr_check;
  logic                              rel_ar_valid;
  logic [AXI_ID_W-1:0]               rel_ar_id;
  logic [PA_W-1:0]                   rel_ar_addr;
  logic [AR_CHECK_W-1:0]             rel_ar_check;
  logic                              rel_cmd_done;
  logic [EVENT_W-1:0]                rel_events;

  // port queues
  logic [PORTS-1:0]                  pq_issue_valid;
  logic [PORTS-1:0][TAG_W-1:0]       pq_issue_tag;
  logic [PORTS-1:0][REQ_CODE_W-1:0]  pq_issue_code;
  logic [PORTS-1:0]                  pq_replay_busy;
  logic [PORTS-1:0]                  pq_empty;
  logic [PORTS-1:0]                  pq_check_err;
  logic [PORTS-1:0]                  pq_inj_taken;
  logic                              pq_ready_i;
  logic                              pq_ready_d;
  logic                              pq_resp_valid_i;
  logic                              pq_resp_valid_d;
  logic                              ireq_accept;

  // arrays
  logic                              tlb_rd_valid;
  logic [TLB_WAYS-1:0][TLB_DATA_W-1:0] tlb_rd_data;
  logic [TLB_WAYS-1:0]               tlb_rd_ce;
  logic [TLB_WAYS-1:0]               tlb_rd_ue;
  logic                              wc_rd_valid;
  logic [WC_WAYS-1:0][WC_DATA_W-1:0] wc_rd_data;
  logic [WC_WAYS-1:0]                wc_rd_ce;
  logic [WC_WAYS-1:0]                wc_rd_ue;

  // AXI
  logic                              axi_check_err;
  logic                              ar_valid_q;
  logic                              r_valid;
  logic [AXI_ID_W-1:0]               r_id;
  logic [63:0]                       r_data;
  logic [1:0]                        r_resp;

  // register file
  logic                              reg_wr_valid;
  logic [REG_INDEX_W-1:0]            reg_wr_index;
  logic [CTX_DATA_W-1:0]             reg_wr_data;
  logic                              cmd_req;
  logic [2:0]                        cmd_kind;
  logic [ASID_W-1:0]                 cmd_asid;
  logic [VMID_W-1:0]                 cmd_vmid;
  logic [VPN_W-1:0]                  cmd_vpn;
  logic [2:0]                        cmd_ctx;
  logic                              cmd_accept;
  logic                              cmd_complete;
  logic                              core_cmd_valid;
  logic [2:0]                        core_cmd_kind;
  logic [ASID_W-1:0]                 core_cmd_asid;
  logic [VMID_W-1:0]                 core_cmd_vmid;
  logic [VPN_W-1:0]                  core_cmd_vpn;
  logic [2:0]                        core_cmd_ctx;
  logic                              inj_mismatch;
  logic                              inj_tlb_single;
  logic                              inj_tlb_double;
  logic                              inj_wc_single;
  logic                              inj_wc_double;
  logic                              inj_pq_single;
  logic                              inj_pq_double;
  logic                              inj_tlb_taken;
  logic                              inj_wc_taken;
  logic                              inj_held;
  logic                              inj_held_taken;
  logic                              inj_held_ctrl;
  logic                              inj_held_ctrl_taken;
  logic                              hold_ctrl_err;
  logic                              cfg_ack_raw;

  // memory test
  logic                              mbist_start_req;
  logic                              mbist_accept;
  logic                              mbist_clear;
  logic                              mbist_stop;
  logic                              mbist_start;
  logic                              mbist_wait;
  logic                              mbist_running;
  logic                              mbist_done;
  logic [9:0]                        mbist_fail;
  logic                              mbist_active;
  logic                              mbist_ce;
  logic                              mbist_we;
  logic [7:0]                        mbist_addr;
  logic                              mbist_data;
  logic                              mbist_compare;
  logic                              mbist_expect;
  logic                              mbist_macro_clear;
  logic [9:0]                        mbist_macro_fail;

  // main copy inputs; the valid bits are held low in the flush cycle
  assign main_in.req_valid = pq_issue_valid & {PORTS{~flush}};
  assign main_in.req_tag = pq_issue_tag;
  assign main_in.req_code = pq_issue_code;
  assign main_in.tlb_rd_valid = tlb_rd_valid & ~flush;
  assign main_in.tlb_rd_data = tlb_rd_data;
  assign main_in.tlb_rd_ce = tlb_rd_ce;
  assign main_in.tlb_rd_ue = tlb_rd_ue;
  assign main_in.wc_rd_valid = wc_rd_valid & ~flush;
  assign main_in.wc_rd_data = wc_rd_data;
  assign main_in.wc_rd_ce = wc_rd_ce;
  assign main_in.wc_rd_ue = wc_rd_ue;
  assign main_in.r_valid = r_valid & ~flush;
  assign main_in.r_id = r_id;
  assign main_in.r_data = r_data;
  assign main_in.r_resp = r_resp;
  assign main_in.reg_wr_valid = reg_wr_valid & ~flush;
  assign main_in.reg_wr_index = reg_wr_index;
  assign main_in.reg_wr_data = reg_wr_data;
  assign main_in.cmd_valid = core_cmd_valid;
  assign main_in.cmd_kind = core_cmd_kind;
  assign main_in.cmd_asid = core_cmd_asid;
  assign main_in.cmd_vmid = core_cmd_vmid;
  assign main_in.cmd_vpn = core_cmd_vpn;
  assign main_in.cmd_ctx = core_cmd_ctx;

  // checker delay lines
  localparam core_in_t DELAY_VALIDS = '{
    req_valid: '1, tlb_rd_valid: 1'b1, wc_rd_valid: 1'b1, r_valid: 1'b1, reg_wr_valid: 1'b1,
    cmd_valid: 1'b1, default: '0
  };

  lockstep_delay #(.WIDTH($bits(core_in_t)), .CLEAR_MASK(DELAY_VALIDS)) u_input_delay (
    .clk      (clk),
    .clear    (flush),
    .main_in  (main_in),
    .check_in (check_in)
  );

  lockstep_delay #(.WIDTH(1)) u_reset_delay (
    .clk      (clk),
    .clear    (1'b0),
    .main_in  (rst),
    .check_in (check_rst)
  );

  // translation copies
  mmu_core #(.UTLB_ENTRIES(UTLB_ENTRIES)) u_main (
    .clk                (clk),
    .rst                (rst),
    .flush              (flush),
    .scan_en            (scan_en),
    .req_valid          (main_in.req_valid),
    .req_tag            (main_in.req_tag),
    .req_code           (main_in.req_code),
    .tlb_rd_valid       (main_in.tlb_rd_valid),
    .tlb_rd_data        (main_in.tlb_rd_data),
    .tlb_rd_ce          (main_in.tlb_rd_ce),
    .tlb_rd_ue          (main_in.tlb_rd_ue),
    .wc_rd_valid        (main_in.wc_rd_valid),
    .wc_rd_data         (main_in.wc_rd_data),
    .wc_rd_ce           (main_in.wc_rd_ce),
    .wc_rd_ue           (main_in.wc_rd_ue),
    .r_valid            (main_in.r_valid),
    .r_id               (main_in.r_id),
    .r_data             (main_in.r_data),
    .r_resp             (main_in.r_resp),
    .reg_wr_valid       (main_in.reg_wr_valid),
    .reg_wr_index       (main_in.reg_wr_index),
    .reg_wr_data        (main_in.reg_wr_data),
    .cmd_valid          (main_in.cmd_valid),
    .cmd_kind           (main_in.cmd_kind),
    .cmd_asid           (main_in.cmd_asid),
    .cmd_vmid           (main_in.cmd_vmid),
    .cmd_vpn            (main_in.cmd_vpn),
    .cmd_ctx            (main_in.cmd_ctx),
    .inject_shadow_flip (inj_shadow),
    .resp_valid         (main_out.resp_valid),
    .resp_tag           (main_out.resp_tag),
    .resp_pa            (main_out.resp_pa),
    .resp_attr          (main_out.resp_attr),
    .resp_fault         (main_out.resp_fault),
    .tlb_rd_en          (main_out.tlb_rd_en),
    .tlb_rd_set         (main_out.tlb_rd_set),
    .tlb_wr_en          (main_out.tlb_wr_en),
    .tlb_wr_set         (main_out.tlb_wr_set),
    .tlb_wr_ways        (main_out.tlb_wr_ways),
    .tlb_wr_data        (main_out.tlb_wr_data),
    .wc_rd_en           (main_out.wc_rd_en),
    .wc_rd_set          (main_out.wc_rd_set),
    .wc_wr_en           (main_out.wc_wr_en),
    .wc_wr_set          (main_out.wc_wr_set),
    .wc_wr_ways         (main_out.wc_wr_ways),
    .wc_wr_data         (main_out.wc_wr_data),
    .ar_valid           (main_out.ar_valid),
    .ar_id              (main_out.ar_id),
    .ar_addr            (main_out.ar_addr),
    .cmd_done           (main_out.cmd_done),
    .busy               (main_out.busy),
    .events             (main_out.events)
  );

  mmu_core #(.UTLB_ENTRIES(UTLB_ENTRIES)) u_check (
    .clk                (clk),
    .rst                (check_rst),
    .flush              (flush),
    .scan_en            (scan_en),
    .req_valid          (check_in.req_valid),
    .req_tag            (check_in.req_tag),
    .req_code           (check_in.req_code),
    .tlb_rd_valid       (check_in.tlb_rd_valid),
    .tlb_rd_data        (check_in.tlb_rd_data),
    .tlb_rd_ce          (check_in.tlb_rd_ce),
    .tlb_rd_ue          (check_in.tlb_rd_ue),
    .wc_rd_valid        (check_in.wc_rd_valid),
    .wc_rd_data         (check_in.wc_rd_data),
    .wc_rd_ce           (check_in.wc_rd_ce),
    .wc_rd_ue           (check_in.wc_rd_ue),
    .r_valid            (check_in.r_valid),
    .r_id               (check_in.r_id),
    .r_data             (check_in.r_data),
    .r_resp             (check_in.r_resp),
    .reg_wr_valid       (check_in.reg_wr_valid),
    .reg_wr_index       (check_in.reg_wr_index),
    .reg_wr_data        (check_in.reg_wr_data),
    .cmd_valid          (check_in.cmd_valid),
    .cmd_kind           (check_in.cmd_kind),
    .cmd_asid           (check_in.cmd_asid),
    .cmd_vmid           (check_in.cmd_vmid),
    .cmd_vpn            (check_in.cmd_vpn),
    .cmd_ctx            (check_in.cmd_ctx),
    .inject_shadow_flip (1'b0),
    .resp_valid         (check_out.resp_valid),
    .resp_tag           (check_out.resp_tag),
    .resp_pa            (check_out.resp_pa),
    .resp_attr          (check_out.resp_attr),
    .resp_fault         (check_out.resp_fault),
    .tlb_rd_en          (check_out.tlb_rd_en),
    .tlb_rd_set         (check_out.tlb_rd_set),
    .tlb_wr_en          (check_out.tlb_wr_en),
    .tlb_wr_set         (check_out.tlb_wr_set),
    .tlb_wr_ways        (check_out.tlb_wr_ways),
    .tlb_wr_data        (check_out.tlb_wr_data),
    .wc_rd_en           (check_out.wc_rd_en),
    .wc_rd_set          (check_out.wc_rd_set),
    .wc_wr_en           (check_out.wc_wr_en),
    .wc_wr_set          (check_out.wc_wr_set),
    .wc_wr_ways         (check_out.wc_wr_ways),
    .wc_wr_data         (check_out.wc_wr_data),
    .ar_valid           (check_out.ar_valid),
    .ar_id              (check_out.ar_id),
    .ar_addr            (check_out.ar_addr),
    .cmd_done           (check_out.cmd_done),
    .busy               (check_out.busy),
    .events             (check_out.events)
  );

  // hold line and compare
  lockstep_hold u_hold (
    .clk              (clk),
    .rst              (rst),
    .main_out         (main_out),
    .inj_held         (inj_held & release_enable),
    .inj_held_taken   (inj_held_taken),
    .inj_held_ctrl    (inj_held_ctrl & release_enable),
    .inj_held_ctrl_taken (inj_held_ctrl_taken),
    .stage2           (stage2),
    .rel_resp_valid   (rel_resp_valid),
    .rel_resp_tag     (rel_resp_tag),
    .rel_resp_code    (rel_resp_code),
    .rel_tlb_wr_en    (rel_tlb_wr_en),
    .rel_tlb_wr_set   (rel_tlb_wr_set),
    .rel_tlb_wr_ways  (rel_tlb_wr_ways),
    .rel_tlb_wr_data  (rel_tlb_wr_data),
    .rel_tlb_wr_check (rel_tlb_wr_check),
    .rel_wc_wr_en     (rel_wc_wr_en),
    .rel_wc_wr_set    (rel_wc_wr_set),
    .rel_wc_wr_ways   (rel_wc_wr_ways),
    .rel_wc_wr_data   (rel_wc_wr_data),
    .rel_wc_wr_check  (rel_wc_wr_check),
    .rel_ar_valid     (rel_ar_valid),
    .rel_ar_id        (rel_ar_id),
    .rel_ar_addr      (rel_ar_addr),
    .rel_ar_check     (rel_ar_check),
    .rel_cmd_done     (rel_cmd_done),
    .rel_events       (rel_events),
    .ctrl_err         (hold_ctrl_err)
  );

  lockstep_compare #(.WIDTH($bits(core_out_t))) u_compare (
    .clk             (clk),
    .rst             (rst),
    .main_bits       (stage2),
    .check_bits      (check_out),
    .inject_mismatch (inj_mismatch),
    .force_error     (force_error),
    .err_pair        (err_pair_q),
    .mismatch        (mismatch)
  );

  assign err_pair = err_pair_q & {2{clk_rst_n}};

  lockstep_recovery u_recovery (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mismatch        (mismatch),
    .check_err       (|pq_check_err | axi_check_err | hold_ctrl_err),
    .force_error     (force_error),
    .release_enable  (release_enable),
    .flush           (flush),
    .recovery_active (recovery_active),
    .axi_idle        (axi_idle),
    .reload_req      (reload_req),
    .reload_busy     (reload_busy),
    .replay_start    (replay_start),
    .cmd_req         (cmd_req),
    .cmd_kind        (cmd_kind),
    .cmd_asid        (cmd_asid),
    .cmd_vmid        (cmd_vmid),
    .cmd_vpn         (cmd_vpn),
    .cmd_ctx         (cmd_ctx),
    .cmd_accept      (cmd_accept),
    .cmd_complete    (cmd_complete),
    .mbist_start_req (mbist_start_req),
    .mbist_stop      (mbist_stop),
    .mbist_active    (mbist_active),
    .queues_empty    (&pq_empty),
    .mbist_accept    (mbist_accept),
    .mbist_start     (mbist_start),
    .mbist_wait      (mbist_wait),
    .core_cmd_valid  (core_cmd_valid),
    .core_cmd_kind   (core_cmd_kind),
    .core_cmd_asid   (core_cmd_asid),
    .core_cmd_vmid   (core_cmd_vmid),
    .core_cmd_vpn    (core_cmd_vpn),
    .core_cmd_ctx    (core_cmd_ctx),
    .rel_cmd_done    (rel_cmd_done),
    .sweep_active    (sweep_active),
    .cmd_pending     (cmd_pending),
    .lockstep_err    (lockstep_err),
    .internal_err    (internal_err)
  );

  // The replay runs after recovery has ended, so that its responses are released as usual.
  assign port_hold = sweep_active | mbist_wait | mbist_active | recovery_active | |pq_replay_busy;

  // port queues; a queue injection goes to the instruction port when both accept at one edge
  // Internal accepts use the registered ready alone. The reset gate acts only on the ports,
  // and the synchronous reset clears everything behind them at the same edge.
  assign ireq_accept = ireq_valid & pq_ready_i;

  port_queue u_iport (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .hold         (port_hold),
    .req_valid    (ireq_valid),
    .req_ready    (pq_ready_i),
    .req_va       (ireq_va),
    .req_asid     (ireq_asid),
    .req_vmid     (ireq_vmid),
    .resp_valid   (pq_resp_valid_i),
    .resp_ready   (iresp_ready),
    .resp_pa      (iresp_pa),
    .resp_attr    (iresp_attr),
    .resp_fault   (iresp_fault),
    .issue_valid  (pq_issue_valid[PORT_INSTR]),
    .issue_tag    (pq_issue_tag[PORT_INSTR]),
    .issue_code   (pq_issue_code[PORT_INSTR]),
    .rel_valid    (rel_resp_valid[PORT_INSTR] & release_enable),
    .rel_tag      (rel_resp_tag[PORT_INSTR]),
    .rel_pa       (rel_resp_code[PORT_INSTR][RESP_W-1:ATTR_W+FAULT_W]),
    .rel_attr     (rel_resp_code[PORT_INSTR][ATTR_W+FAULT_W-1:FAULT_W]),
    .rel_fault    (rel_resp_code[PORT_INSTR][FAULT_W-1:0]),
    .rel_check    (rel_resp_code[PORT_INSTR][RESP_CODE_W-1:RESP_W]),
    .flush        (flush),
    .replay_start (replay_start),
    .replay_busy  (pq_replay_busy[PORT_INSTR]),
    .empty        (pq_empty[PORT_INSTR]),
    .inj_single   (inj_pq_single),
    .inj_double   (inj_pq_double),
    .inj_taken    (pq_inj_taken[PORT_INSTR]),
    .check_err    (pq_check_err[PORT_INSTR])
  );

  port_queue u_dport (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .hold         (port_hold),
    .req_valid    (dreq_valid),
    .req_ready    (pq_ready_d),
    .req_va       (dreq_va),
    .req_asid     (dreq_asid),
    .req_vmid     (dreq_vmid),
    .resp_valid   (pq_resp_valid_d),
    .resp_ready   (dresp_ready),
    .resp_pa      (dresp_pa),
    .resp_attr    (dresp_attr),
    .resp_fault   (dresp_fault),
    .issue_valid  (pq_issue_valid[PORT_DATA]),
    .issue_tag    (pq_issue_tag[PORT_DATA]),
    .issue_code   (pq_issue_code[PORT_DATA]),
    .rel_valid    (rel_resp_valid[PORT_DATA] & release_enable),
    .rel_tag      (rel_resp_tag[PORT_DATA]),
    .rel_pa       (rel_resp_code[PORT_DATA][RESP_W-1:ATTR_W+FAULT_W]),
    .rel_attr     (rel_resp_code[PORT_DATA][ATTR_W+FAULT_W-1:FAULT_W]),
    .rel_fault    (rel_resp_code[PORT_DATA][FAULT_W-1:0]),
    .rel_check    (rel_resp_code[PORT_DATA][RESP_CODE_W-1:RESP_W]),
    .flush        (flush),
    .replay_start (replay_start),
    .replay_busy  (pq_replay_busy[PORT_DATA]),
    .empty        (pq_empty[PORT_DATA]),
    .inj_single   (inj_pq_single & ~ireq_accept),
    .inj_double   (inj_pq_double & ~ireq_accept),
    .inj_taken    (pq_inj_taken[PORT_DATA]),
    .check_err    (pq_check_err[PORT_DATA])
  );

  assign ireq_ready = pq_ready_i & clk_rst_n;
  assign dreq_ready = pq_ready_d & clk_rst_n;
  assign iresp_valid = pq_resp_valid_i & clk_rst_n;
  assign dresp_valid = pq_resp_valid_d & clk_rst_n;

  // AXI read port
  axi_read_port u_axi (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rel_valid  (rel_ar_valid & release_enable),
    .rel_id     (rel_ar_id),
    .rel_addr   (rel_ar_addr),
    .rel_check  (rel_ar_check),
    .ar_valid   (ar_valid_q),
    .ar_ready   (axi_arready),
    .ar_id      (axi_arid),
    .ar_addr    (axi_araddr),
    .r_valid_in (axi_rvalid),
    .r_id_in    (axi_rid),
    .r_data_in  (axi_rdata),
    .r_resp_in  (axi_rresp),
    .r_valid    (r_valid),
    .r_id       (r_id),
    .r_data     (r_data),
    .r_resp     (r_resp),
    .drop_r     (recovery_active),
    .idle       (axi_idle),
    .stray_r    (stray_r),
    .check_err  (axi_check_err)
  );

  assign axi_arvalid = ar_valid_q & clk_rst_n;
  assign axi_rready = clk_rst_n;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b001;

  // shared arrays
  tlb_array u_tlb (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rd_en         (main_out.tlb_rd_en),
    .rd_set        (main_out.tlb_rd_set),
    .wr_en         (rel_tlb_wr_en & release_enable),
    .wr_set        (rel_tlb_wr_set),
    .wr_ways       (rel_tlb_wr_ways),
    .wr_data       (rel_tlb_wr_data),
    .wr_check      (rel_tlb_wr_check),
    .rd_valid      (tlb_rd_valid),
    .rd_data       (tlb_rd_data),
    .rd_ce         (tlb_rd_ce),
    .rd_ue         (tlb_rd_ue),
    .inj_single    (inj_tlb_single),
    .inj_double    (inj_tlb_double),
    .inj_taken     (inj_tlb_taken),
    .mbist_active  (mbist_active),
    .mbist_ce      (mbist_ce),
    .mbist_we      (mbist_we),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_compare (mbist_compare),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_macro_clear),
    .mbist_fail    (mbist_macro_fail[7:0])
  );

  wcache_array u_wcache (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rd_en         (main_out.wc_rd_en),
    .rd_set        (main_out.wc_rd_set),
    .wr_en         (rel_wc_wr_en & release_enable),
    .wr_set        (rel_wc_wr_set),
    .wr_ways       (rel_wc_wr_ways),
    .wr_data       (rel_wc_wr_data),
    .wr_check      (rel_wc_wr_check),
    .rd_valid      (wc_rd_valid),
    .rd_data       (wc_rd_data),
    .rd_ce         (wc_rd_ce),
    .rd_ue         (wc_rd_ue),
    .inj_single    (inj_wc_single),
    .inj_double    (inj_wc_double),
    .inj_taken     (inj_wc_taken),
    .mbist_active  (mbist_active),
    .mbist_ce      (mbist_ce),
    .mbist_we      (mbist_we),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_compare (mbist_compare),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_macro_clear),
    .mbist_fail    (mbist_macro_fail[9:8])
  );

  // register file
  reg_file u_reg_file (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_sync_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack_raw),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .reg_wr_valid     (reg_wr_valid),
    .reg_wr_index     (reg_wr_index),
    .reg_wr_data      (reg_wr_data),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_kind),
    .cmd_asid         (cmd_asid),
    .cmd_vmid         (cmd_vmid),
    .cmd_vpn          (cmd_vpn),
    .cmd_ctx          (cmd_ctx),
    .cmd_accept       (cmd_accept),
    .cmd_complete     (cmd_complete),
    .reload_req       (reload_req),
    .reload_busy      (reload_busy),
    .recovery_active  (recovery_active),
    .events_released  (rel_events & {EVENT_W{release_enable}}),
    .lockstep_err     (lockstep_err),
    .tlb_ce           (tlb_rd_valid & |tlb_rd_ce),
    .tlb_ue           (tlb_rd_valid & |tlb_rd_ue),
    .wc_ce            (wc_rd_valid & |wc_rd_ce),
    .wc_ue            (wc_rd_valid & |wc_rd_ue),
    .pq_ce            (rel_events[EV_PQ_CE] & release_enable),
    .pq_ue            (rel_events[EV_PQ_UE] & release_enable),
    .stray_r          (stray_r),
    .internal_err     (internal_err),
    .sweep_active     (sweep_active),
    .cmd_pending      (cmd_pending),
    .inj_mismatch     (inj_mismatch),
    .inj_shadow       (inj_shadow),
    .inj_tlb_single   (inj_tlb_single),
    .inj_tlb_double   (inj_tlb_double),
    .inj_wc_single    (inj_wc_single),
    .inj_wc_double    (inj_wc_double),
    .inj_pq_single    (inj_pq_single),
    .inj_pq_double    (inj_pq_double),
    .inj_held         (inj_held),
    .inj_held_ctrl    (inj_held_ctrl),
    .inj_tlb_taken    (inj_tlb_taken),
    .inj_wc_taken     (inj_wc_taken),
    .inj_pq_taken     (|pq_inj_taken),
    .inj_held_taken   (inj_held_taken),
    .inj_held_ctrl_taken (inj_held_ctrl_taken)
  );

  // A reset of either domain takes the acknowledge down at once.
  assign cfg_ack = cfg_ack_raw & cfg_rst_sync_n & clk_rst_n;

  // TAP and memory test
  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .clk             (clk),
    .rst             (rst),
    .mbist_start     (mbist_start_req),
    .mbist_clear     (mbist_clear),
    .mbist_stop      (mbist_stop),
    .mbist_done      (mbist_done),
    .mbist_running   (mbist_running | mbist_wait),
    .mbist_fail      (mbist_fail)
  );

  // An accepted start clears done and the fail bits at once, so a start that trst_n cancels
  // while it waits for the drain leaves no earlier result behind.
  mbist_ctrl u_mbist (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (mbist_start),
    .clear         (mbist_clear | mbist_accept),
    .stop          (mbist_stop),
    .running       (mbist_running),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .mbist_active  (mbist_active),
    .mbist_ce      (mbist_ce),
    .mbist_we      (mbist_we),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_compare (mbist_compare),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_macro_clear),
    .macro_fail    (mbist_macro_fail)
  );

  // scan is stitched in layout
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, axi_rlast};

endmodule
