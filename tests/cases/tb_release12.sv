// Release 1.2 bench: reset and the error pair's alternation with idle ports
module tb_release12;

  localparam int CHECKED_EDGES = 200;

  // clocks and resets
  real clk_period = 1.25;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // The SRAM models' check reads the block's test_mode port (define SRAM_TEST_MODE)
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.17;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.31;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    #1.73;
    forever #20.0 tck = ~tck;
  end

  // design under test, every port idle
  wire ireq_ready;
  wire iresp_valid;
  wire [39:0] iresp_pa;
  wire [9:0] iresp_attr;
  wire [3:0] iresp_fault;
  wire dreq_ready;
  wire dresp_valid;
  wire [39:0] dresp_pa;
  wire [9:0] dresp_attr;
  wire [3:0] dresp_fault;
  wire axi_arvalid;
  wire [39:0] axi_araddr;
  wire [1:0] axi_arid;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  wire axi_rready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire tdo;
  wire [1:0] err_pair;
  wire [19:0] scan_out;

  chalkline_mmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ireq_valid(1'b0),
    .ireq_ready(ireq_ready),
    .ireq_va(48'h0),
    .ireq_asid(16'h0),
    .ireq_vmid(8'h0),
    .iresp_valid(iresp_valid),
    .iresp_ready(1'b1),
    .iresp_pa(iresp_pa),
    .iresp_attr(iresp_attr),
    .iresp_fault(iresp_fault),
    .dreq_valid(1'b0),
    .dreq_ready(dreq_ready),
    .dreq_va(48'h0),
    .dreq_asid(16'h0),
    .dreq_vmid(8'h0),
    .dresp_valid(dresp_valid),
    .dresp_ready(1'b1),
    .dresp_pa(dresp_pa),
    .dresp_attr(dresp_attr),
    .dresp_fault(dresp_fault),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(64'h0),
    .axi_rid(2'h0),
    .axi_rresp(2'h0),
    .axi_rlast(1'b0),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'h0),
    .cfg_wdata(32'h0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(trst_n),
    .tdo(tdo),
    .err_pair(err_pair),
    .scan_in(20'h0),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  int misses = 0;

  task automatic miss(string text);
    misses++;
    if (misses <= 10) $display("MISS %0t %s", $realtime, text);
  endtask

  // watchdog
  initial begin
    #20000.0;
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  logic [1:0] previous;

  initial begin
    // reset
    repeat (8) @(posedge clk);
    if (err_pair !== 2'b00) miss($sformatf("err_pair is %b in reset", err_pair));
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;

    // The clk reset synchronizer releases at the second edge, and err_pair takes 01 at the third
    repeat (3) @(posedge clk);
    #0.05;
    if (err_pair !== 2'b01) miss($sformatf("err_pair is %b three edges after the reset, expected 01", err_pair));

    // alternation
    previous = err_pair;
    repeat (CHECKED_EDGES) begin
      @(posedge clk);
      #0.05;
      if (err_pair !== 2'b01 && err_pair !== 2'b10) miss($sformatf("err_pair is %b, not a code word", err_pair));
      else if (err_pair === previous) miss($sformatf("err_pair stayed at %b for two edges", err_pair));
      previous = err_pair;
    end

    if (iresp_valid !== 1'b0 || dresp_valid !== 1'b0 || axi_arvalid !== 1'b0)
      miss("a response or read started with every port idle");

    if (misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d misses", misses);
    $finish;
  end

endmodule
