// Walk-cache storage: two ways in two 256x64 SRAMs with SEC-DED (64,57).
// Way w lives in macro w and both ways are read together. As in the main TLB, read data and
// flags are forced to zero unless a read was sampled at the last edge, and an injection request
// flips one or two codeword bits of the next write.
module wcache_array (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // lookup and refill
  input  logic              rd_en,
  input  logic [7:0]        rd_set,
  input  logic              wr_en,
  input  logic [7:0]        wr_set,
  input  logic [1:0]        wr_ways,
  input  logic [56:0]       wr_data,
  input  logic [6:0]        wr_check,
  output logic              rd_valid,
  output logic [1:0][56:0]  rd_data,
  output logic [1:0]        rd_ce,
  output logic [1:0]        rd_ue,

  // error injection
  input  logic              inj_single,
  input  logic              inj_double,
  output logic              inj_taken,

  // MBIST
  input  logic              mbist_active,
  input  logic              mbist_ce,
  input  logic              mbist_we,
  input  logic [7:0]        mbist_addr,
  input  logic              mbist_data,
  input  logic              mbist_compare,
  input  logic              mbist_expect,
  input  logic              mbist_clear,
  output logic [1:0]        mbist_fail
);

  logic             read_issue;
  logic             read_sampled;
  logic [63:0]      write_code;
  logic [63:0]      flip_mask;
  logic [1:0][63:0] macro_rdata;

  assign read_issue = rd_en & ~wr_en & ~mbist_active;

  // Read data is zero in the test modes, where the macros are never read and their outputs would
  // reach the walkers' registers as unknown.
  logic             read_shown;
  assign read_shown = read_sampled & ~test_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= read_issue;
    end
  end

  // injection
  assign inj_taken = wr_en & ~mbist_active & (inj_single | inj_double);
  assign flip_mask = inj_double ? 64'h3 : inj_single ? 64'h1 : '0;
  assign write_code = {wr_check, wr_data} ^ (inj_taken ? flip_mask : '0);

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic         write_here;
    logic [56:0]  corrected;
    logic         single_error;
    logic         double_error;

    assign write_here = wr_en & wr_ways[way];

    sram_256x64 u_sram (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .ce            (write_here | read_issue),
      .we            (write_here),
      .addr          (write_here ? wr_set : rd_set),
      .wdata         (write_code),
      .rdata         (macro_rdata[way]),
      .mbist_active  (mbist_active),
      .mbist_ce      (mbist_ce),
      .mbist_we      (mbist_we),
      .mbist_addr    (mbist_addr),
      .mbist_data    (mbist_data),
      .mbist_compare (mbist_compare),
      .mbist_expect  (mbist_expect),
      .mbist_clear   (mbist_clear),
      .mbist_fail    (mbist_fail[way])
    );

    // correction
    secded_decode #(.DATA_W(57)) u_decode (
      .data         (macro_rdata[way][56:0]),
      .check        (macro_rdata[way][63:57]),
      .corrected    (corrected),
      .single_error (single_error),
      .double_error (double_error)
    );

    assign rd_data[way] = read_shown ? corrected : '0;
    assign rd_ce[way] = read_shown & single_error;
    assign rd_ue[way] = read_shown & double_error;
  end

  assign rd_valid = read_sampled;

endmodule
