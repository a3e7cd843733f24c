// 256x128 single-port SRAM with MBIST access and compare
module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // function side
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // MBIST side
  input  logic         mbist_active,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_compare,
  input  logic         mbist_expect,
  input  logic         mbist_clear,
  output logic         mbist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // port select
  // The test modes never enable the macro, from either side, because the
  // enables come from scan flops that shift at random.
  assign macro_ce    = ~test_mode & (mbist_active ? mbist_ce : ce);
  assign macro_we    = ~test_mode & (mbist_active ? mbist_we : we);
  assign macro_addr  = mbist_active ? mbist_addr : addr;
  assign macro_wdata = mbist_active ? {128{mbist_data}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // enable source
  // The arrays raise ce only for a lookup read or a write, and MBIST has its own enable. An
  // extra read changes no output, so this check is the only one that sees it.
  a_macro_enable: assert property (@(posedge clk) disable iff (rst)
    macro_ce |-> (mbist_active ? mbist_ce : ce));

  // MBIST compare
  always_ff @(posedge clk) begin
    if (rst || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mbist_compare && !test_mode && rdata != {128{mbist_expect}}) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
