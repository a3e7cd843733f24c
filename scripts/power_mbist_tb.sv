// One March C- pass through the TAP on the routed netlist, dumped for power analysis
`timescale 1ns/1ps

module power_mbist_tb;

  localparam real CLK_PERIOD = 1.25;
  parameter int WINDOW_DELAY = 100;
  parameter int WINDOW_CYCLES = 2000;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire ireq_ready;
  wire dreq_ready;
  wire [1:0] err_pair;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;
  always #20 tck = ~tck;

  // Translation and register ports idle, responses always taken
  chalkline_mmu dut (
    .clk (clk), .rst_n (rst_n),
    .ireq_valid (1'b0), .ireq_ready (ireq_ready), .ireq_va ('0), .ireq_asid ('0), .ireq_vmid ('0),
    .iresp_valid (), .iresp_ready (1'b1), .iresp_pa (), .iresp_attr (), .iresp_fault (),
    .dreq_valid (1'b0), .dreq_ready (dreq_ready), .dreq_va ('0), .dreq_asid ('0), .dreq_vmid ('0),
    .dresp_valid (), .dresp_ready (1'b1), .dresp_pa (), .dresp_attr (), .dresp_fault (),
    .axi_arvalid (), .axi_arready (1'b1), .axi_araddr (), .axi_arid (), .axi_arlen (), .axi_arsize (),
    .axi_arburst (), .axi_arcache (), .axi_arprot (),
    .axi_rvalid (1'b0), .axi_rready (), .axi_rdata ('0), .axi_rid ('0), .axi_rresp ('0), .axi_rlast (1'b0),
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n), .cfg_req (1'b0), .cfg_write (1'b0), .cfg_addr ('0),
    .cfg_wdata ('0), .cfg_ack (), .cfg_rdata (),
    .tck (tck), .tms (tms), .tdi (tdi), .trst_n (trst_n), .tdo (tdo),
    .err_pair (err_pair),
    .scan_in ('0), .scan_en (1'b0), .test_mode (1'b0), .scan_out ()
  );

  // TAP steps: tms and tdi change on falling tck, tdo is taken on rising tck
  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Shift-IR or Shift-DR through Exit1 and Update back to Run-Test/Idle
  task automatic shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic ignored;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
    step(1, 0, ignored);
    step(0, 0, ignored);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic ignored;
    logic [31:0] captured;
    step(1, 0, ignored);
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    shift(4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) $fatal(1, "Capture-IR loaded %b", captured[3:0]);
  endtask

  task automatic scan_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic ignored;
    step(1, 0, ignored);
    step(0, 0, ignored);
    step(0, 0, ignored);
    shift(length, data_in, data_out);
  endtask

  initial begin
    logic ignored;
    logic [31:0] status;
    int cycles;
    realtime window_start;
    realtime window_end;

    // Resets, then the sweep after rst_n
    repeat (20) @(posedge clk);
    @(negedge clk);
    trst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    cycles = 0;
    while (ireq_ready !== 1'b1 && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (ireq_ready !== 1'b1) $fatal(1, "the ports never became ready after reset");
    $display("ports ready %0d clk cycles after rst_n", cycles);

    // Test-Logic-Reset, then one pass started by Update-DR
    repeat (5) step(1, 0, ignored);
    step(0, 0, ignored);
    load_instruction(IR_MBIST_CTRL);
    scan_data(2, 32'h1, status);
    $display("MBIST started at %0.3f ns", $realtime);

    // Status instruction loaded while the pass runs, then idle in Run-Test/Idle
    fork
      load_instruction(IR_MBIST_STATUS);
      begin
        repeat (WINDOW_DELAY) @(posedge clk);
        window_start = $realtime;
        $dumpfile("mbist.vcd");
        $dumpvars(0, dut);
        repeat (WINDOW_CYCLES) @(posedge clk);
        window_end = $realtime;
        $dumpoff;
      end
    join

    // The pass must still run at the end of the window, and then pass
    scan_data(12, 32'h0, status);
    if (status[1:0] !== 2'b10) $fatal(1, "MBIST_STATUS reads %03h just after the window, so the pass did not fill it", status[11:0]);
    for (int poll = 0; poll < 40 && status[0] !== 1'b1; poll++) begin
      scan_data(12, 32'h0, status);
    end
    if (status[11:0] !== 12'h001) $fatal(1, "MBIST_STATUS reads %03h after the pass", status[11:0]);
    $display("MBIST_STATUS %03h at %0.3f ns", status[11:0], $realtime);
    $display("WINDOW %0d %0d ps", longint'(window_start * 1000), longint'(window_end * 1000));
    $display("PASS power mbist: %0d clk cycles dumped from %0d cycles after the start", WINDOW_CYCLES, WINDOW_DELAY);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "watchdog: the run took longer than 200 us");
  end

endmodule
