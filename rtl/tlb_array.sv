// Main-TLB storage: four ways in eight 256x128 SRAMs with SEC-DED (128,120).
// Way w keeps set[8] = b in macro 2*w+b, so one read enables the four macros of a bank and
// each way's codeword is corrected on its own after the macro output. The macro drives X in
// a cycle after no read, so read data and flags are forced to zero unless a read was sampled
// at the last edge. An injection request flips codeword bits of the next write (one bit for
// single, two for double), for every way that write touches.
module tlb_array (
  input  logic               clk,
  input  logic               rst,

  // lookup and refill
  input  logic               rd_en,
  input  logic [8:0]         rd_set,
  input  logic               wr_en,
  input  logic [8:0]         wr_set,
  input  logic [3:0]         wr_ways,
  input  logic [119:0]       wr_data,
  input  logic [7:0]         wr_check,
  output logic               rd_valid,
  output logic [3:0][119:0]  rd_data,
  output logic [3:0]         rd_ce,
  output logic [3:0]         rd_ue,

  // error injection
  input  logic               inj_single,
  input  logic               inj_double,
  output logic               inj_taken,

  // MBIST
  input  logic               mbist_active,
  input  logic               mbist_ce,
  input  logic               mbist_we,
  input  logic [7:0]         mbist_addr,
  input  logic               mbist_data,
  input  logic               mbist_compare,
  input  logic               mbist_expect,
  input  logic               mbist_clear,
  output logic [7:0]         mbist_fail
);

  logic               read_issue;
  logic               read_sampled;
  logic               read_bank;
  logic [127:0]       write_code;
  logic [127:0]       flip_mask;
  logic [7:0][127:0]  macro_rdata;

  // Write wins over read when both arrive in one cycle.
  assign read_issue = rd_en & ~wr_en & ~mbist_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_sampled <= read_issue;
      read_bank <= rd_set[8];
    end
  end

  // injection
  assign inj_taken = wr_en & ~mbist_active & (inj_single | inj_double);
  assign flip_mask = inj_double ? 128'h3 : inj_single ? 128'h1 : '0;
  assign write_code = {wr_check, wr_data} ^ (inj_taken ? flip_mask : '0);

  // macros
  for (genvar way = 0; way < 4; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int INDEX = 2 * way + bank;

      logic write_here;
      logic read_here;

      assign write_here = wr_en & wr_ways[way] & (wr_set[8] == bank[0]);
      assign read_here = read_issue & (rd_set[8] == bank[0]);

      sram_256x128 u_sram (
        .clk           (clk),
        .rst           (rst),
        .ce            (write_here | read_here),
        .we            (write_here),
        .addr          (write_here ? wr_set[7:0] : rd_set[7:0]),
        .wdata         (write_code),
        .rdata         (macro_rdata[INDEX]),
        .mbist_active  (mbist_active),
        .mbist_ce      (mbist_ce),
        .mbist_we      (mbist_we),
        .mbist_addr    (mbist_addr),
        .mbist_data    (mbist_data),
        .mbist_compare (mbist_compare),
        .mbist_expect  (mbist_expect),
        .mbist_clear   (mbist_clear),
        .mbist_fail    (mbist_fail[INDEX])
      );
    end

    // correction
    logic [127:0] way_code;
    logic [119:0] corrected;
    logic         single_error;
    logic         double_error;

    assign way_code = read_bank ? macro_rdata[2 * way + 1] : macro_rdata[2 * way];

    secded_decode #(.DATA_W(120)) u_decode (
      .data         (way_code[119:0]),
      .check        (way_code[127:120]),
      .corrected    (corrected),
      .single_error (single_error),
      .double_error (double_error)
    );

    assign rd_data[way] = read_sampled ? corrected : '0;
    assign rd_ce[way] = read_sampled & single_error;
    assign rd_ue[way] = read_sampled & double_error;
  end

  assign rd_valid = read_sampled;

endmodule
