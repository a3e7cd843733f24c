// Control outputs known after reset, in a four-state run from unknown flops
`timescale 1ns/1ps

module tb_xcheck;

  localparam int CYCLES_AFTER_RESET = 4000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic        ireq_ready;
  logic        dreq_ready;
  logic        iresp_valid;
  logic        dresp_valid;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        cfg_ack;
  logic [1:0]  err_pair;
  logic        tdo;

  always #0.625 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;
  always #20 tck = ~tck;

  // Every other input idles at 0
  chalkline_mmu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ireq_valid  (1'b0),
    .ireq_ready  (ireq_ready),
    .ireq_va     ('0),
    .ireq_asid   ('0),
    .ireq_vmid   ('0),
    .iresp_valid (iresp_valid),
    .iresp_ready (1'b0),
    .iresp_pa    (),
    .iresp_attr  (),
    .iresp_fault (),
    .dreq_valid  (1'b0),
    .dreq_ready  (dreq_ready),
    .dreq_va     ('0),
    .dreq_asid   ('0),
    .dreq_vmid   ('0),
    .dresp_valid (dresp_valid),
    .dresp_ready (1'b0),
    .dresp_pa    (),
    .dresp_attr  (),
    .dresp_fault (),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b0),
    .axi_araddr  (),
    .axi_arid    (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arcache (),
    .axi_arprot  (),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   ('0),
    .axi_rid     ('0),
    .axi_rresp   ('0),
    .axi_rlast   (1'b0),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (),
    .tck         (tck),
    .tms         (1'b0),
    .tdi         (1'b0),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .err_pair    (err_pair),
    .scan_in     ('0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_out    ()
  );

  int errors = 0;
  int ready_cycle = -1;
  int err_pair_changes = 0;
  logic [1:0] last_err_pair;

  // One-bit outputs arrive zero-extended
  task automatic check(string name, logic [1:0] value, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %s is %b at clk cycle %0d after reset release", name, value, cycle);
      end
    end
  endtask

  initial begin
    // All three resets held over several cycles of the slowest clock
    #200;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES_AFTER_RESET; cycle++) begin
      @(negedge clk);
      check("ireq_ready", ireq_ready, cycle);
      check("dreq_ready", dreq_ready, cycle);
      check("iresp_valid", iresp_valid, cycle);
      check("dresp_valid", dresp_valid, cycle);
      check("axi_arvalid", axi_arvalid, cycle);
      check("axi_rready", axi_rready, cycle);
      check("cfg_ack", cfg_ack, cycle);
      check("err_pair", err_pair, cycle);
      check("tdo", tdo, cycle);
      if (ready_cycle < 0 && ireq_ready === 1'b1 && dreq_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (cycle > 0 && err_pair !== last_err_pair) begin
        err_pair_changes++;
      end
      last_err_pair = err_pair;
    end

    if (errors == 0) begin
      $display("PASS xcheck: 9 control outputs known at each of %0d clk cycles after reset release", CYCLES_AFTER_RESET);
      $display("     both ports ready from cycle %0d, err_pair changed %0d times", ready_cycle, err_pair_changes);
      $finish;
    end
    $fatal(1, "xcheck: %0d unknown control output samples", errors);
  end

endmodule
