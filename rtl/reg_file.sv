// Register file behind the cfg_clk request/acknowledge port.
// The port's inputs are registered on cfg_clk and the request is synchronized into clk, where
// we run one register access at a time and raise an acknowledge level that is synchronized
// back; read data is captured on the cfg_clk side when the acknowledge arrives. The context
// table and CTRL are kept as SEC-DED (60,53) codewords, written to the copies' shadows on
// every change and streamed again, corrected, when recovery asks for a reload. After each
// reset the stream writes the reset values into the copy and both shadows, whose words take
// no reset. Invalidation and context writes are acknowledged only after their command has
// completed.
module reg_file
  import chalkline_pkg::*;
(
  // register port
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // shadow register stream
  output logic                    reg_wr_valid,
  output logic [3:0]              reg_wr_index,
  output logic [52:0]             reg_wr_data,

  // commands
  output logic                    cmd_req,
  output logic [2:0]              cmd_kind,
  output logic [15:0]             cmd_asid,
  output logic [7:0]              cmd_vmid,
  output logic [35:0]             cmd_vpn,
  output logic [2:0]              cmd_ctx,
  input  logic                    cmd_accept,
  input  logic                    cmd_complete,

  // recovery
  input  logic                    reload_req,
  output logic                    reload_busy,
  input  logic                    recovery_active,

  // counters and status
  input  logic [EVENT_W-1:0]      events_released,
  input  logic                    lockstep_err,
  input  logic                    tlb_ce,
  input  logic                    tlb_ue,
  input  logic                    wc_ce,
  input  logic                    wc_ue,
  input  logic                    pq_ce,
  input  logic                    pq_ue,
  input  logic                    stray_r,
  input  logic                    internal_err,
  input  logic                    sweep_active,
  input  logic                    cmd_pending,

  // error injection
  output logic                    inj_mismatch,
  output logic                    inj_shadow,
  output logic                    inj_tlb_single,
  output logic                    inj_tlb_double,
  output logic                    inj_wc_single,
  output logic                    inj_wc_double,
  output logic                    inj_pq_single,
  output logic                    inj_pq_double,
  output logic                    inj_held,
  output logic                    inj_held_ctrl,
  input  logic                    inj_tlb_taken,
  input  logic                    inj_wc_taken,
  input  logic                    inj_pq_taken,
  input  logic                    inj_held_taken,
  input  logic                    inj_held_ctrl_taken
);

  localparam int WORDS = CONTEXTS + 1;
  localparam int CODE_W = CTX_DATA_W + 7;

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h01;
  localparam logic [7:0] ADDR_INV_CMD   = 8'h02;
  localparam logic [7:0] ADDR_INV_ID    = 8'h03;
  localparam logic [7:0] ADDR_INV_VA_LO = 8'h04;
  localparam logic [7:0] ADDR_INV_VA_HI = 8'h05;
  localparam logic [7:0] ADDR_ERR_INJ   = 8'h18;
  localparam logic [7:0] ADDR_CNT_FIRST = 8'h19;
  localparam logic [7:0] ADDR_CNT_LAST  = 8'h1F;
  localparam logic [7:0] ADDR_ID        = 8'h20;
  localparam logic [31:0] ID_VALUE      = 32'h0C1A_0001;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    EXECUTE,
    WAIT_ACCEPT,
    WAIT_COMPLETE,
    ACKNOWLEDGE
  } state_t;

  logic clk_rst_n;
  assign clk_rst_n = ~rst;

  // port inputs on cfg_clk
  // The pins only settle within the port budget, cfg_req perhaps long before the rest, so
  // we register all four and let the clk side see the registers. Write, address and data
  // load only while port_req is clear and take no reset. The clk side can still start an
  // access for two clk edges after port_req falls, so they must not change before then.
  logic        port_req;
  logic        port_write;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!port_req) begin
      port_write <= cfg_write;
      port_addr <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // crossings into clk
  logic req_sync;
  logic cfg_ready;

  sync_cell u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (port_req),
    .q     (req_sync)
  );

  sync_cell u_sync_cfg_ready (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_ready)
  );

  // access state
  state_t      state;
  logic        op_write;
  logic [7:0]  op_addr;
  logic [31:0] op_wdata;
  logic [52:0] op_word;
  logic        ack_level;
  logic        ack_dropped;
  logic [31:0] read_value;

  logic        reload_pending;
  logic        reload_running;
  logic        initializing;
  logic        reload_streaming;
  logic [3:0]  reload_index;
  logic        op_blocked;
  logic        op_start;

  assign op_blocked = recovery_active | reload_busy;
  assign op_start = (state == IDLE) && req_sync && cfg_ready && !op_blocked;

  // address decode
  logic       op_is_ctx;
  logic [2:0] op_ctx;
  logic       op_is_root;
  logic       op_is_counter;
  logic [2:0] op_counter;

  assign op_is_ctx = op_addr >= 8'h08 && op_addr <= 8'h17;
  assign op_ctx = 3'((op_addr - 8'h08) >> 1);
  assign op_is_root = op_addr[0];
  assign op_is_counter = op_addr >= ADDR_CNT_FIRST && op_addr <= ADDR_CNT_LAST;
  assign op_counter = 3'(op_addr - ADDR_CNT_FIRST);

  // protected copy
  logic [WORDS-1:0][CODE_W-1:0] copy;
  logic [3:0]                   decode_index;
  logic [CODE_W-1:0]            decode_code;
  logic [52:0]                  decoded;
  logic                         copy_ce;
  logic                         copy_ue;
  logic                         copy_checked;
  logic                         copy_ce_found;
  logic                         copy_ue_found;
  logic                         copy_written;
  logic                         inj_copy_single;
  logic                         inj_copy_double;
  logic [52:0]                  encode_data;
  logic [6:0]                   encode_check;
  logic [52:0]                  stream_word;
  logic [WORDS-1:0]             copy_write;

  assign decode_index = reload_running ? reload_index : (op_is_ctx ? {1'b0, op_ctx} : 4'(REG_INDEX_CTRL));
  assign decode_code = copy[decode_index];

  secded_decode #(.DATA_W(CTX_DATA_W)) u_copy_decode (
    .data         (decode_code[52:0]),
    .check        (decode_code[59:53]),
    .corrected    (decoded),
    .single_error (copy_ce),
    .double_error (copy_ue)
  );

  secded_encode #(.DATA_W(CTX_DATA_W)) u_copy_encode (
    .data  (encode_data),
    .check (encode_check)
  );

  // access sequence
  logic op_writes_copy;
  logic op_starts_cmd;

  assign op_writes_copy = op_write && (op_is_ctx || op_addr == ADDR_CTRL);
  assign op_starts_cmd = op_write && (op_is_ctx || (op_addr == ADDR_INV_CMD && op_wdata[1:0] != 2'd3));

  // new word for a write
  // A context write that found its word uncorrectable writes the invalid entry instead of
  // merging, so a wrong root is never re-encoded as a clean word.
  always_comb begin
    encode_data = reg_wr_data;
    if (!reload_streaming) begin
      if (!op_writes_copy) begin
        encode_data = op_word;
      end else if (op_is_ctx && copy_ue_found) begin
        encode_data = '0;
      end else if (op_is_ctx && op_is_root) begin
        encode_data = {op_word[52:28], op_wdata[27:0]};
      end else if (op_is_ctx) begin
        encode_data = {op_wdata[31], op_wdata[23:16], op_wdata[15:0], op_word[27:0]};
      end else begin
        encode_data = {51'd0, op_wdata[1:0]};
      end
    end
  end

  // plain registers
  logic [23:0] inv_id;
  logic [19:0] inv_va_lo;
  logic [15:0] inv_va_hi;
  logic [9:0]  status_sticky;
  logic [6:0][31:0] counter;
  logic        recovery_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack_level <= 1'b0;
      ack_dropped <= 1'b0;
      cmd_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ack_level <= 1'b0;
          ack_dropped <= 1'b0;
          if (op_start) begin
            state <= FETCH;
          end
        end

        FETCH: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (op_starts_cmd) begin
            cmd_req <= 1'b1;
            state <= WAIT_ACCEPT;
          end else begin
            ack_level <= cfg_ready;
            state <= ACKNOWLEDGE;
          end
        end

        WAIT_ACCEPT: begin
          if (cmd_accept) begin
            cmd_req <= 1'b0;
            state <= WAIT_COMPLETE;
          end
        end

        WAIT_COMPLETE: begin
          if (cmd_complete && ack_dropped) begin
            state <= IDLE;
          end else if (cmd_complete) begin
            ack_level <= cfg_ready;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!req_sync || !cfg_ready) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A cfg_clk reset drops only the acknowledge. A command already handed to the
      // shell is still seen through, because its copy write has been streamed, and it
      // ends without an acknowledge even if the reset is over by then.
      if (!cfg_ready && state != IDLE) begin
        ack_dropped <= 1'b1;
      end

      if (!cfg_ready && (state == FETCH || state == ACKNOWLEDGE)) begin
        ack_level <= 1'b0;
        state <= IDLE;
      end
    end
  end

  // access registers
  // Each group loads in one state of the access and sits behind its own clock gate, which
  // also opens in reset.
  logic op_clk;
  logic fetch_clk;
  logic execute_clk;
  logic command_clk;

  clock_gate u_op_gate (
    .clk     (clk),
    .en      (rst | op_start),
    .test_en (scan_en),
    .gclk    (op_clk)
  );

  clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (rst | (state == FETCH)),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  clock_gate u_execute_gate (
    .clk     (clk),
    .en      (rst | (state == EXECUTE)),
    .test_en (scan_en),
    .gclk    (execute_clk)
  );

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (rst | ((state == EXECUTE) && op_starts_cmd)),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge op_clk) begin
    if (rst) begin
      op_write <= 1'b0;
      op_addr <= '0;
      op_wdata <= '0;
    end else begin
      op_write <= port_write;
      op_addr <= port_addr;
      op_wdata <= port_wdata;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (rst) begin
      op_word <= '0;
    end else begin
      op_word <= decoded;
    end
  end

  always_ff @(posedge execute_clk) begin
    if (rst) begin
      read_value <= '0;
    end else begin
      read_value <= '0;
      if (!op_write) begin
        if (op_addr == ADDR_CTRL) read_value <= {30'd0, op_word[1:0]};
        if (op_addr == ADDR_STATUS) read_value <= {13'd0, cmd_pending, sweep_active, recovery_active, 6'd0, status_sticky};
        if (op_addr == ADDR_INV_ID) read_value <= {8'd0, inv_id};
        if (op_addr == ADDR_INV_VA_LO) read_value <= {inv_va_lo, 12'd0};
        if (op_addr == ADDR_INV_VA_HI) read_value <= {16'd0, inv_va_hi};
        if (op_is_ctx && !op_is_root) read_value <= {op_word[52], 7'd0, op_word[51:28]};
        if (op_is_ctx && op_is_root) read_value <= {4'd0, op_word[27:0]};
        if (op_is_counter) read_value <= counter[op_counter];
        if (op_addr == ADDR_ID) read_value <= ID_VALUE;
      end
    end
  end

  always_ff @(posedge command_clk) begin
    if (rst) begin
      cmd_kind <= '0;
      cmd_asid <= '0;
      cmd_vmid <= '0;
      cmd_vpn <= '0;
      cmd_ctx <= '0;
    end else begin
      cmd_kind <= op_is_ctx ? CMD_CTX_WRITE : CMD_INV_ALL + 3'(op_wdata[1:0]);
      cmd_asid <= inv_id[15:0];
      cmd_vmid <= inv_id[23:16];
      cmd_vpn <= {inv_va_hi, inv_va_lo};
      cmd_ctx <= op_ctx;
    end
  end

  // copy read checks
  // The initialization stream decodes words that have no reset, so it is never checked.
  assign copy_checked = state == FETCH || (reload_running && !initializing);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_ce_found <= 1'b0;
      copy_ue_found <= 1'b0;
    end else begin
      copy_ce_found <= copy_checked && copy_ce;
      copy_ue_found <= copy_checked && copy_ue;
    end
  end

  // copy, shadow stream and reload
  // The stream carries reset values while initializing and corrected copy words on a reload.
  // An uncorrectable word is reloaded as its reset value, which is the invalid entry for a context.
  assign stream_word = (initializing || copy_ue) ? ((reload_index == 4'(REG_INDEX_CTRL)) ? 53'h3 : 53'h0) : decoded;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending <= 1'b0;
      reload_running <= 1'b1;
      initializing <= 1'b1;
      reload_index <= '0;
      reload_streaming <= 1'b0;
      reg_wr_valid <= 1'b0;
    end else begin
      reg_wr_valid <= 1'b0;
      reload_streaming <= reload_running;

      if (reload_req) begin
        reload_pending <= 1'b1;
      end

      if (reload_running) begin
        reg_wr_valid <= 1'b1;
        if (reload_index == 4'(REG_INDEX_CTRL)) begin
          reload_running <= 1'b0;
          initializing <= 1'b0;
        end else begin
          reload_index <= reload_index + 4'd1;
        end
      end else if (reload_pending && state != FETCH && state != EXECUTE) begin
        reload_pending <= reload_req;
        reload_running <= 1'b1;
        reload_index <= '0;
      end else if (state == EXECUTE && op_writes_copy) begin
        reg_wr_valid <= 1'b1;
      end
    end
  end

  // Stream payload, qualified by reg_wr_valid
  always_ff @(posedge clk) begin
    reg_wr_index <= decode_index;
    reg_wr_data <= reload_running ? stream_word : encode_data;
  end

  // The corrected word goes out on the stream first and is written back one cycle later, to
  // keep the decoder and encoder out of one path. Each word has its own clock gate.
  for (genvar k = 0; k < WORDS; k++) begin : g_copy
    logic              word_clk;
    logic [CODE_W-1:0] word;

    assign copy_write[k] = (reload_streaming & (reg_wr_index == 4'(k)))
                         | ((state == EXECUTE) & (op_writes_copy | copy_ce_found) & (decode_index == 4'(k)));

    clock_gate u_gate (
      .clk     (clk),
      .en      (copy_write[k]),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {encode_check, encode_data[52:2], encode_data[1:0] ^ {inj_copy_double, inj_copy_single | inj_copy_double}};
    end

    assign copy[k] = word;
  end

  assign reload_busy = reload_pending | reload_running | reload_streaming;
  assign copy_written = |copy_write;

  // plain register writes
  logic       op_write_now;
  logic [9:0] status_clear;

  assign op_write_now = state == EXECUTE && op_write;
  assign status_clear = (op_write_now && op_addr == ADDR_STATUS) ? op_wdata[9:0] : 10'd0;

  // one clock gate a register
  logic inv_id_clk;
  logic inv_va_lo_clk;
  logic inv_va_hi_clk;

  clock_gate u_inv_id_gate (
    .clk     (clk),
    .en      (rst | (op_write_now && op_addr == ADDR_INV_ID)),
    .test_en (scan_en),
    .gclk    (inv_id_clk)
  );

  clock_gate u_inv_va_lo_gate (
    .clk     (clk),
    .en      (rst | (op_write_now && op_addr == ADDR_INV_VA_LO)),
    .test_en (scan_en),
    .gclk    (inv_va_lo_clk)
  );

  clock_gate u_inv_va_hi_gate (
    .clk     (clk),
    .en      (rst | (op_write_now && op_addr == ADDR_INV_VA_HI)),
    .test_en (scan_en),
    .gclk    (inv_va_hi_clk)
  );

  always_ff @(posedge inv_id_clk) begin
    if (rst) begin
      inv_id <= '0;
    end else begin
      inv_id <= op_wdata[23:0];
    end
  end

  always_ff @(posedge inv_va_lo_clk) begin
    if (rst) begin
      inv_va_lo <= '0;
    end else begin
      inv_va_lo <= op_wdata[31:12];
    end
  end

  always_ff @(posedge inv_va_hi_clk) begin
    if (rst) begin
      inv_va_hi <= '0;
    end else begin
      inv_va_hi <= op_wdata[15:0];
    end
  end

  // status
  logic [9:0] status_set;

  assign status_set = {copy_ce_found, internal_err | copy_ue_found, stray_r, pq_ue, pq_ce, wc_ue, wc_ce, tlb_ue, tlb_ce, lockstep_err};

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // counters
  logic [6:0][1:0] increment;
  logic            recovery_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      recovery_seen <= 1'b0;
    end else begin
      recovery_seen <= recovery_active;
    end
  end

  assign increment[0] = 2'(events_released[EV_UTLB_HIT0]) + 2'(events_released[EV_UTLB_HIT1]);
  assign increment[1] = 2'(events_released[EV_TLB_HIT]);
  assign increment[2] = 2'(events_released[EV_WALK]);
  assign increment[3] = 2'(events_released[EV_FAULT]);
  assign recovery_start = recovery_active & ~recovery_seen;
  assign increment[4] = 2'(recovery_start);
  assign increment[5] = 2'(events_released[EV_PQ_CE]) + 2'(events_released[EV_ARRAY_CE]) + 2'(copy_ce_found);
  assign increment[6] = 2'(events_released[EV_PQ_UE]) + 2'(events_released[EV_ARRAY_UE]) + 2'(copy_ue_found);

  // A counter's clock runs only when it counts, clears or resets.
  for (genvar k = 0; k < 7; k++) begin : g_counter
    logic [32:0] sum;
    logic        clear;
    logic        counter_clk;

    assign sum = {1'b0, counter[k]} + 33'(increment[k]);
    assign clear = op_write_now && op_is_counter && op_counter == 3'(k);

    clock_gate u_gate (
      .clk     (clk),
      .en      (rst | clear | (increment[k] != 2'd0)),
      .test_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        counter[k] <= '0;
      end else if (clear) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end
  end

  // error injection
  logic inj_write;
  assign inj_write = op_write_now && op_addr == ADDR_ERR_INJ;

  always_ff @(posedge clk) begin
    if (rst) begin
      inj_mismatch <= 1'b0;
      inj_shadow <= 1'b0;
      inj_tlb_single <= 1'b0;
      inj_tlb_double <= 1'b0;
      inj_wc_single <= 1'b0;
      inj_wc_double <= 1'b0;
      inj_pq_single <= 1'b0;
      inj_pq_double <= 1'b0;
      inj_held <= 1'b0;
      inj_held_ctrl <= 1'b0;
      inj_copy_single <= 1'b0;
      inj_copy_double <= 1'b0;
    end else begin
      inj_mismatch <= inj_write & op_wdata[0];
      inj_shadow <= inj_write & op_wdata[7];
      inj_tlb_single <= (inj_tlb_single & ~inj_tlb_taken) | (inj_write & op_wdata[1]);
      inj_tlb_double <= (inj_tlb_double & ~inj_tlb_taken) | (inj_write & op_wdata[2]);
      inj_wc_single <= (inj_wc_single & ~inj_wc_taken) | (inj_write & op_wdata[3]);
      inj_wc_double <= (inj_wc_double & ~inj_wc_taken) | (inj_write & op_wdata[4]);
      inj_pq_single <= (inj_pq_single & ~inj_pq_taken) | (inj_write & op_wdata[5]);
      inj_pq_double <= (inj_pq_double & ~inj_pq_taken) | (inj_write & op_wdata[6]);
      inj_held <= (inj_held & ~inj_held_taken) | (inj_write & op_wdata[8]);
      inj_held_ctrl <= (inj_held_ctrl & ~inj_held_ctrl_taken) | (inj_write & op_wdata[9]);
      inj_copy_single <= (inj_copy_single & ~copy_written) | (inj_write & op_wdata[10]);
      inj_copy_double <= (inj_copy_double & ~copy_written) | (inj_write & op_wdata[11]);
    end
  end

  // index bounds
  a_copy_index: assert property (@(posedge clk) disable iff (rst)
    (state == FETCH || reload_running) |-> decode_index < 4'(WORDS));

  a_counter_index: assert property (@(posedge clk) disable iff (rst)
    (state == EXECUTE && op_is_counter) |-> op_counter < 3'(7));

  // An access must load write, address and data that have not changed at this clk edge or
  // the one before. Zero-delay simulation cannot show a load that catches a change halfway.
  a_port_stable: assert property (@(posedge clk) disable iff (rst)
    op_start |-> $stable({port_write, port_addr, port_wdata}) && $past($stable({port_write, port_addr, port_wdata})));

  // acknowledge back to cfg_clk
  logic ack_sync;
  logic clk_ready;
  logic ack_seen;
  logic [31:0] rdata_hold;

  sync_cell u_sync_ack (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (ack_level),
    .q     (ack_sync)
  );

  sync_cell u_sync_clk_ready (
    .clk   (cfg_clk),
    .rst_n (clk_rst_n),
    .d     (1'b1),
    .q     (clk_ready)
  );

  // A reset shorter than the synchronizer can leave the acknowledge of the access that it
  // cut on its way here. We take an acknowledge only while port_req shows a request, and
  // port_req is still clear at the first edge after any reset.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n || !clk_ready) begin
      ack_seen <= 1'b0;
      rdata_hold <= '0;
    end else begin
      ack_seen <= ack_sync & (ack_seen | port_req);
      if (ack_sync && !ack_seen) begin
        rdata_hold <= read_value;
      end else if (!ack_sync) begin
        rdata_hold <= '0;
      end
    end
  end

  assign cfg_ack = ack_seen & cfg_rst_n & clk_ready;
  assign cfg_rdata = rdata_hold & {32{cfg_ack}};

endmodule
