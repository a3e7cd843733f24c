// Main-TLB storage: four ways in eight 256x128 SRAMs with SEC-DED (128,120).
// Way w keeps set[8] = b in macro 2*w+b, so one read enables the four macros of a bank. Each
// way's data and syndrome are registered right after the macro and corrected from that
// register, so read data reaches the copies two edges after the SRAM samples the set. An
// injection request flips codeword bits of the next write (one bit for single, two for double).
module tlb_array (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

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
  logic [127:0]       write_code;
  logic [127:0]       flip_mask;
  logic [7:0][127:0]  macro_rdata;
  logic               read_valid;

  // Data bit i sits at the i-th codeword position that is not a power of two.
  function automatic int data_position(int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return position;
  endfunction

  // Write wins over read when both arrive in one cycle.
  assign read_issue = rd_en & ~wr_en & ~mbist_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_sampled <= read_issue;
      read_valid <= read_sampled;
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
      .test_mode     (test_mode),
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

    // syndrome
    // The check bits are replaced by the syndrome before the register, which keeps the
    // register at 128 bits and leaves only the correction for the long wire to the copies.
    logic         read_bank;
    logic [127:0] way_code;
    logic [7:0]   expected_check;
    logic [119:0] read_data;
    logic [7:0]   read_syndrome;

    // Each way keeps its own copy of the bank bit, which selects 128 bits of macro output.
    always_ff @(posedge clk) begin
      read_bank <= rd_set[8];
    end

    assign way_code = read_bank ? macro_rdata[2 * way + 1] : macro_rdata[2 * way];

    secded_encode #(.DATA_W(120)) u_encode (
      .data  (way_code[119:0]),
      .check (expected_check)
    );

    // read register
    // No reset and no enable: the macro drives X after a cycle without a read, and read_valid
    // masks everything behind this register. In the test modes the register loads zeros, since
    // the macros are never read there and their outputs would be captured as unknown.
    always_ff @(posedge clk) begin
      if (test_mode) begin
        read_data <= '0;
        read_syndrome <= '0;
      end else begin
        read_data <= way_code[119:0];
        read_syndrome <= expected_check ^ way_code[127:120];
      end
    end

    // correction
    // Seven Hamming bits reach every position up to 127, so a nonzero syndrome with even
    // parity is always a double error.
    logic parity_error;
    logic [119:0] corrected;

    assign parity_error = ^read_syndrome;

    for (genvar i = 0; i < 120; i++) begin : g_correct
      localparam logic [6:0] POSITION = 7'(data_position(i));
      assign corrected[i] = read_data[i] ^ (parity_error & (read_syndrome[6:0] == POSITION));
    end

    assign rd_data[way] = read_valid ? corrected : '0;
    assign rd_ce[way] = read_valid & parity_error;
    assign rd_ue[way] = read_valid & ~parity_error & (read_syndrome[6:0] != '0);
  end

  assign rd_valid = read_valid;

endmodule
