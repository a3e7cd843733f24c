// AXI4 read port shared by the copies: a release buffer for AR requests and the R input register.
// A released request waits in the place of its ID until the AR output register is free, and
// its codeword is checked on the way there. Every R beat is taken and registered, but only a
// beat whose ID has a read outstanding reaches the copies, and only outside recovery.
module axi_read_port
  import chalkline_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // from the hold line
  input  logic                    rel_valid,
  input  logic [AXI_ID_W-1:0]     rel_id,
  input  logic [PA_W-1:0]         rel_addr,
  input  logic [AR_CHECK_W-1:0]   rel_check,

  // AXI4 read address and data
  output logic                    ar_valid,
  input  logic                    ar_ready,
  output logic [AXI_ID_W-1:0]     ar_id,
  output logic [PA_W-1:0]         ar_addr,
  input  logic                    r_valid_in,
  input  logic [AXI_ID_W-1:0]     r_id_in,
  input  logic [63:0]             r_data_in,
  input  logic [1:0]              r_resp_in,

  // R input register to the main copy
  output logic                    r_valid,
  output logic [AXI_ID_W-1:0]     r_id,
  output logic [63:0]             r_data,
  output logic [1:0]              r_resp,

  // recovery and status
  input  logic                    drop_r,
  output logic                    idle,
  output logic                    stray_r,
  output logic                    check_err
);

  localparam int PLACES = 1 << AXI_ID_W;

  logic [PLACES-1:0]                  pending;
  logic [PLACES-1:0][PA_W-1:0]        place_addr;
  logic [PLACES-1:0][AR_CHECK_W-1:0]  place_check;
  logic [PLACES-1:0]                  outstanding;

  logic                               select_valid;
  logic [AXI_ID_W-1:0]                select_id;
  logic [AR_CHECK_W-1:0]              select_expect;
  logic                               select_bad;
  logic                               can_load;
  logic                               load;
  logic                               ar_fire;
  logic                               beat_known;

  // lowest pending place
  always_comb begin
    select_valid = 1'b0;
    select_id = '0;
    for (int i = PLACES - 1; i >= 0; i--) begin
      if (pending[i]) begin
        select_valid = 1'b1;
        select_id = AXI_ID_W'(i);
      end
    end
  end

  secded_encode #(.DATA_W(AXI_ID_W + PA_W)) u_place_encode (
    .data  ({select_id, place_addr[select_id]}),
    .check (select_expect)
  );

  assign select_bad = select_expect != place_check[select_id];
  assign check_err = select_valid & select_bad;
  assign ar_fire = ar_valid & ar_ready;
  assign can_load = ~ar_valid | ar_ready;
  assign load = select_valid & ~select_bad & can_load;

  // AR places; a place that fails its check is dropped, because recovery waits for the buffer to empty
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      if (select_valid & (select_bad | can_load)) begin
        pending[select_id] <= 1'b0;
      end
      if (rel_valid) begin
        pending[rel_id] <= 1'b1;
      end
    end
  end

  // one clock gate a place
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic place_clk;

    clock_gate u_gate (
      .clk     (clk),
      .en      (rel_valid & (rel_id == AXI_ID_W'(i))),
      .test_en (scan_en),
      .gclk    (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_addr[i] <= rel_addr;
      place_check[i] <= rel_check;
    end
  end

  // AR output register, held until ar_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (load) begin
      ar_valid <= 1'b1;
    end else if (ar_fire) begin
      ar_valid <= 1'b0;
    end
  end

  logic ar_clk;

  clock_gate u_ar_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_id <= select_id;
    ar_addr <= place_addr[select_id];
  end

  // outstanding reads
  assign beat_known = outstanding[r_id_in];

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      if (r_valid_in) begin
        outstanding[r_id_in] <= 1'b0;
      end
      if (ar_fire) begin
        outstanding[ar_id] <= 1'b1;
      end
    end
  end

  // R input register
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      stray_r <= 1'b0;
    end else begin
      r_valid <= r_valid_in & beat_known & ~drop_r;
      stray_r <= r_valid_in & ~beat_known;
    end
  end

  // The beat itself is taken every cycle and used only behind r_valid.
  always_ff @(posedge clk) begin
    r_id <= r_id_in;
    r_data <= r_data_in;
    r_resp <= r_resp_in;
  end

  assign idle = ~|pending & ~ar_valid & ~|outstanding;

endmodule
