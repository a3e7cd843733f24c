// Recovery sequencer and pending command register of the lockstep shell.
// A mismatch or a failed check of a held value stops every release, flushes both copies at
// one edge, waits for the AXI port to drain, reloads both shadows, restarts the pending
// command and starts the replay of the port queues, which runs on after the error pair has
// returned to alternating. Commands (invalidations, context writes and the sweep
// after reset or MBIST) stay in the pending register until their cmd_done is released.
module lockstep_recovery
  import chalkline_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // error sources
  input  logic                 mismatch,
  input  logic                 check_err,
  output logic                 force_error,
  output logic                 release_enable,

  // recovery steps
  output logic                 flush,
  output logic                 recovery_active,
  input  logic                 axi_idle,
  output logic                 reload_req,
  input  logic                 reload_busy,
  output logic                 replay_start,

  // commands from the register file
  input  logic                 cmd_req,
  input  logic [2:0]           cmd_kind,
  input  logic [ASID_W-1:0]    cmd_asid,
  input  logic [VMID_W-1:0]    cmd_vmid,
  input  logic [VPN_W-1:0]     cmd_vpn,
  input  logic [2:0]           cmd_ctx,
  output logic                 cmd_accept,
  output logic                 cmd_complete,

  // memory test start after the block has drained
  input  logic                 mbist_start_req,
  input  logic                 mbist_stop,
  input  logic                 mbist_active,
  input  logic                 queues_empty,
  output logic                 mbist_accept,
  output logic                 mbist_start,
  output logic                 mbist_wait,

  // command to the main copy
  output logic                 core_cmd_valid,
  output logic [2:0]           core_cmd_kind,
  output logic [ASID_W-1:0]    core_cmd_asid,
  output logic [VMID_W-1:0]    core_cmd_vmid,
  output logic [VPN_W-1:0]     core_cmd_vpn,
  output logic [2:0]           core_cmd_ctx,
  input  logic                 rel_cmd_done,

  // status
  output logic                 sweep_active,
  output logic                 cmd_pending,
  output logic                 lockstep_err,
  output logic                 internal_err
);

  typedef enum logic [2:0] {
    RUN,
    FLUSH,
    DRAIN,
    RELOAD,
    RELOAD_WAIT,
    RESTART,
    REPLAY
  } state_t;

  state_t      state;
  logic        check_err_q;
  logic        detect;
  logic        leaving;
  logic [1:0]  settle;

  logic        sweep_wanted;
  logic        pending_sweep;
  logic        load_sweep;
  logic        load_request;
  logic        issue;
  logic        done;
  logic        drained;
  logic        mbist_launched;
  logic        mbist_abort;
  logic [3:0]  drain_count;

  // detection
  assign detect = (state == RUN) & (mismatch | check_err_q);
  assign leaving = state == REPLAY;
  assign release_enable = (state == RUN) & ~mismatch & ~check_err_q;
  assign lockstep_err = (state == RUN) & mismatch;
  assign internal_err = (state == RUN) & check_err_q;

  // The pair is forced until the edge that ends recovery, which loads the live compare again.
  assign force_error = ~leaving & ((state != RUN) | mismatch | check_err_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_err_q <= 1'b0;
    end else begin
      check_err_q <= check_err;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      settle <= '0;
    end else begin
      case (state)
        RUN: begin
          if (detect) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (axi_idle) begin
            state <= RELOAD;
          end
        end
        RELOAD: begin
          settle <= 2'd3;
          state <= RELOAD_WAIT;
        end
        RELOAD_WAIT: begin
          if (settle != '0) begin
            settle <= settle - 1'b1;
          end else if (~reload_busy) begin
            state <= RESTART;
          end
        end
        RESTART: begin
          state <= REPLAY;
        end
        REPLAY: begin
          state <= RUN;
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  assign flush = state == FLUSH;
  assign recovery_active = state != RUN;
  assign reload_req = state == RELOAD;
  assign replay_start = state == REPLAY;

  // pending command
  assign done = rel_cmd_done & release_enable & cmd_pending;

  // A waiting start holds back new commands but not the sweep. Its drain waits for the sweep,
  // and holding the sweep as well would lock both.
  assign load_sweep = (state == RUN) & ~detect & ~cmd_pending & ~mbist_active & sweep_wanted;
  assign load_request = (state == RUN) & ~detect & ~cmd_pending & ~mbist_active & ~mbist_wait & ~sweep_wanted & cmd_req;
  assign cmd_accept = load_request;

  // The sweep is wanted from the first cycle of a test, so that it is already there on the edge
  // that ends the test and no port or command slips in ahead of it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_wanted <= 1'b1;
      cmd_pending <= 1'b0;
      pending_sweep <= 1'b0;
      issue <= 1'b0;
      cmd_complete <= 1'b0;
    end else begin
      issue <= load_sweep | load_request | ((state == RESTART) & cmd_pending);
      cmd_complete <= done & ~pending_sweep;
      if (mbist_active | mbist_abort) begin
        sweep_wanted <= 1'b1;
      end
      if (done) begin
        cmd_pending <= 1'b0;
        pending_sweep <= 1'b0;
      end
      if (load_sweep) begin
        sweep_wanted <= 1'b0;
        cmd_pending <= 1'b1;
        pending_sweep <= 1'b1;
      end
      if (load_request) begin
        cmd_pending <= 1'b1;
        pending_sweep <= 1'b0;
      end
    end
  end

  // The command fields load only with a new command. The sweep takes the reset values.
  logic command_clk;

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (rst | load_sweep | load_request),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (rst | ~load_request) begin
      core_cmd_kind <= CMD_SWEEP;
      core_cmd_asid <= '0;
      core_cmd_vmid <= '0;
      core_cmd_vpn <= '0;
      core_cmd_ctx <= '0;
    end else begin
      core_cmd_kind <= cmd_kind;
      core_cmd_asid <= cmd_asid;
      core_cmd_vmid <= cmd_vmid;
      core_cmd_vpn <= cmd_vpn;
      core_cmd_ctx <= cmd_ctx;
    end
  end

  assign core_cmd_valid = issue;

  // A start waits until every held response has been taken and the AXI port is idle, then
  // sixteen more cycles so that refill writes still in the hold line reach the arrays.
  assign drained = (state == RUN) & queues_empty & axi_idle & ~cmd_pending & ~sweep_wanted;
  assign mbist_accept = mbist_start_req & ~mbist_active & ~mbist_wait;

  // A TAP stop cancels a start that is still waiting. The engine ignores a start while it is
  // stopped, so the wait would otherwise never end.
  assign mbist_abort = mbist_wait & mbist_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_wait <= 1'b0;
      mbist_launched <= 1'b0;
      mbist_start <= 1'b0;
      drain_count <= '0;
    end else begin
      mbist_start <= 1'b0;
      if (mbist_accept) begin
        mbist_wait <= 1'b1;
        mbist_launched <= 1'b0;
        drain_count <= '0;
      end
      if (mbist_wait & ~mbist_launched) begin
        if (~drained) begin
          drain_count <= '0;
        end else if (drain_count != '1) begin
          drain_count <= drain_count + 1'b1;
        end else begin
          mbist_start <= 1'b1;
          mbist_launched <= 1'b1;
        end
      end
      if (mbist_wait & mbist_launched & mbist_active) begin
        mbist_wait <= 1'b0;
      end
      if (mbist_abort) begin
        mbist_wait <= 1'b0;
        mbist_start <= 1'b0;
      end
    end
  end

  assign sweep_active = (sweep_wanted & ~mbist_active) | pending_sweep;

endmodule
