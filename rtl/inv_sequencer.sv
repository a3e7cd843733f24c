// Invalidation sequencer for the sweep, the three invalidations and the context write.
// The sweep and INV_ALL write the invalid word to every main-TLB set and walk-cache set, one set of
// each a cycle. INV_ASID and INV_VA read their main-TLB sets through the read arbiter and the core
// clears the matching ways when the data returns. Every command also clears the whole walk cache,
// and cmd_done leaves with the last write.
module inv_sequencer
  import chalkline_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 flush,
  input  logic                                 scan_en,

  input  logic                                 cmd_valid,
  input  logic [2:0]                           cmd_kind,
  input  logic [ASID_W-1:0]                    cmd_asid,
  input  logic [VMID_W-1:0]                    cmd_vmid,
  input  logic [VPN_W-1:0]                     cmd_vpn,

  output logic                                 active,
  output logic                                 settled,

  // micro-TLB invalidation, one cycle after the command
  output logic                                 utlb_inv,
  output logic                                 utlb_inv_all,
  output logic                                 by_page,
  output logic [VMID_W+ASID_W+VPN_W-1:0]       inv_key,

  // main-TLB reads of INV_ASID and INV_VA
  output logic                                 read_req,
  output logic [TLB_SET_W-1:0]                 read_set,
  input  logic                                 read_grant,
  input  logic                                 read_result,

  // array writes of the sweep and walk-cache clears
  output logic                                 sweep_write,
  output logic [TLB_SET_W-1:0]                 sweep_set,
  output logic                                 wc_clear,
  output logic [WC_SET_W-1:0]                  wc_clear_set,
  output logic                                 done
);

  typedef enum logic [1:0] {
    Q_IDLE,
    Q_SETTLE,
    Q_RUN
  } seq_state_t;

  seq_state_t                 state;
  logic [2:0]                 kind;
  logic [1:0]                 settle;
  logic                       pace;
  logic [1:0]                 quiet;
  logic [TLB_SET_W-1:0]       cmd_set_q;
  logic [TLB_SET_W:0]         read_count;
  logic [TLB_SET_W:0]         result_count;
  logic [TLB_SET_W:0]         tlb_total;
  logic [WC_SET_W:0]          wc_count;
  logic                       writes_all;
  logic                       reads_sets;
  logic                       tlb_last;
  logic                       wc_last;
  logic                       tlb_finished;
  logic                       wc_finished;

  assign writes_all = (kind == CMD_SWEEP) | (kind == CMD_INV_ALL);
  assign reads_sets = (kind == CMD_INV_ASID) | (kind == CMD_INV_VA);
  assign tlb_total = (kind == CMD_INV_VA) ? (TLB_SET_W+1)'(1) : (TLB_SET_W+1)'(1 << TLB_SET_W);

  // TLB part
  assign read_req = (state == Q_RUN) & reads_sets & (read_count != tlb_total);
  assign read_set = (kind == CMD_INV_VA) ? cmd_set_q : read_count[TLB_SET_W-1:0];
  // INV_ALL writes every other cycle, because a write blocks the read three cycles later and
  // lookups must go on while it runs. The sweep has no traffic beside it and writes every cycle.
  assign sweep_write = (state == Q_RUN) & writes_all & ~tlb_finished & ((kind == CMD_SWEEP) | pace);
  assign sweep_set = result_count[TLB_SET_W-1:0];

  always_comb begin
    tlb_last = 1'b0;
    if (writes_all) begin
      tlb_last = sweep_write & (result_count == tlb_total - 1'b1);
    end else if (reads_sets) begin
      tlb_last = read_result & (result_count == tlb_total - 1'b1);
    end
    tlb_finished = ~(writes_all | reads_sets) | (result_count == tlb_total);
  end

  // walk-cache part
  assign wc_clear = (state == Q_RUN) & ~wc_finished;
  assign wc_clear_set = wc_count[WC_SET_W-1:0];
  assign wc_last = wc_clear & (wc_count == (WC_SET_W+1)'((1 << WC_SET_W) - 1));
  assign wc_finished = wc_count[WC_SET_W];

  assign done = (state == Q_RUN) & (tlb_finished | tlb_last) & (wc_finished | wc_last);
  assign settled = (state == Q_IDLE) & (quiet == '0) & ~cmd_valid;

  // cmd_kind is held through every run, so a kind register that loaded on every cycle would
  // show nothing at the ports. We check that it holds while the sequencer runs.
  a_kind_held: assert property (@(posedge clk) disable iff (rst)
    (state != Q_IDLE && !cmd_valid && !flush) |=> kind == $past(kind));

  // The command fields change only with a command and the run state only while one runs.
  // Both gates also open in reset.
  logic command_clk;
  logic run_clk;

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (rst | flush | cmd_valid),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  clock_gate u_run_gate (
    .clk     (clk),
    .en      (rst | flush | cmd_valid | (state != Q_IDLE)),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  // command fields
  always_ff @(posedge command_clk) begin
    if (rst | flush) begin
      kind <= CMD_SWEEP;
      utlb_inv_all <= 1'b0;
      by_page <= 1'b0;
      inv_key <= '0;
      cmd_set_q <= '0;
    end else begin
      kind <= cmd_kind;
      utlb_inv_all <= (cmd_kind == CMD_SWEEP) | (cmd_kind == CMD_INV_ALL);
      by_page <= cmd_kind == CMD_INV_VA;
      inv_key <= {cmd_vmid, cmd_asid, cmd_vpn};
      cmd_set_q <= cmd_vpn[TLB_SET_W-1:0];
    end
  end

  // run state
  always_ff @(posedge run_clk) begin
    if (rst | flush) begin
      state <= Q_IDLE;
      settle <= '0;
      pace <= 1'b0;
      read_count <= '0;
      result_count <= '0;
      wc_count <= '0;
      active <= 1'b0;
    end else begin
      case (state)
        Q_SETTLE: begin
          if (settle != '0) begin
            settle <= settle - 1'b1;
          end else begin
            state <= Q_RUN;
          end
        end
        Q_RUN: begin
          pace <= ~pace;
          if (read_grant) begin
            read_count <= read_count + 1'b1;
          end
          if (sweep_write | read_result) begin
            result_count <= result_count + 1'b1;
          end
          if (wc_clear) begin
            wc_count <= wc_count + 1'b1;
          end
          if (done) begin
            state <= Q_IDLE;
            active <= 1'b0;
          end
        end
        default: begin
        end
      endcase

      // A new command restarts the sequence, and earlier refills land while it settles.
      if (cmd_valid) begin
        state <= Q_SETTLE;
        pace <= 1'b1;
        settle <= 2'd2;
        read_count <= '0;
        result_count <= '0;
        wc_count <= '0;
        active <= 1'b1;
      end
    end
  end

  // micro-TLB strobe and the quiet time after a command
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      quiet <= '0;
      utlb_inv <= 1'b0;
    end else begin
      utlb_inv <= cmd_valid & (cmd_kind != CMD_CTX_WRITE);
      if (quiet != '0) begin
        quiet <= quiet - 1'b1;
      end
      if (done) begin
        quiet <= 2'd3;
      end
    end
  end

endmodule
