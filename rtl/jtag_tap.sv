// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST control and status registers.
// Every tck flop is cleared asynchronously by trst_n, so the TAP reaches Test-Logic-Reset with
// tck stopped. An Update-DR of MBIST_CTRL flips a start or clear toggle that we carry into clk
// through a synchronizer and turn into a one-cycle pulse there. MBIST status comes back into
// tck through synchronizers, and trst_n, synchronized into clk, stops a running test.
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  input  logic       clk,
  input  logic       rst,

  // MBIST in the clk domain
  output logic       mbist_start,
  output logic       mbist_clear,
  output logic       mbist_stop,
  input  logic       mbist_done,
  input  logic       mbist_running,
  input  logic [9:0] mbist_fail
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1C1A_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        start_toggle;
  logic        clear_toggle;
  logic [11:0] status;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
      start_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (ir)
            IR_IDCODE:       dr_shift <= IDCODE_VALUE;
            IR_MBIST_STATUS: dr_shift <= {20'd0, status};
            default:         dr_shift <= '0;
          endcase
        end

        SHIFT_DR: begin
          case (ir)
            IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
            IR_MBIST_CTRL:   dr_shift <= {30'd0, tdi, dr_shift[1]};
            IR_MBIST_STATUS: dr_shift <= {20'd0, tdi, dr_shift[11:1]};
            default:         dr_shift <= {31'd0, tdi};
          endcase
        end

        UPDATE_DR: begin
          if (ir == IR_MBIST_CTRL) begin
            start_toggle <= start_toggle ^ dr_shift[0];
            clear_toggle <= clear_toggle ^ dr_shift[1];
          end
        end

        default: ;
      endcase
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // status into tck
  sync_cell #(.WIDTH(12)) u_sync_status (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_fail, mbist_running, mbist_done}),
    .q     (status)
  );

  // start and clear into clk
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen;
  logic       trst_clk_n;

  // These flops are cleared by trst_n together with the toggles, so a TAP reset never
  // looks like a toggle on the clk side.
  sync_cell #(.WIDTH(2)) u_sync_toggle (
    .clk   (clk),
    .rst_n (trst_n),
    .d     ({clear_toggle, start_toggle}),
    .q     (toggle_sync)
  );

  sync_cell u_sync_trst (
    .clk   (clk),
    .rst_n (trst_n),
    .d     (1'b1),
    .q     (trst_clk_n)
  );

  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n) begin
      toggle_seen <= '0;
      mbist_start <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      mbist_start <= !rst && toggle_sync[0] != toggle_seen[0];
      mbist_clear <= !rst && toggle_sync[1] != toggle_seen[1];
    end
  end

  assign mbist_stop = ~trst_clk_n;

endmodule
