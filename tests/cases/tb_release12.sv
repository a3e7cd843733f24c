// Release 1.2 bench: reset, the error pair, the register copy and the start of the memory test
module tb_release12;

  localparam int CHECKED_EDGES = 200;
  localparam int CFG_TIMEOUT = 2000;
  localparam int PORT_TIMEOUT = 2000;
  localparam int STATUS_POLLS = 20;
  localparam int SWEEP_TIMEOUT = 5000;

  // registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_INV_ID = 8'h03;
  localparam logic [7:0] REG_CTX_BASE = 8'h08;
  localparam logic [7:0] REG_ERR_INJ = 8'h18;
  localparam logic [7:0] REG_CNT_FAULT = 8'h1C;
  localparam logic [7:0] REG_CNT_RECOVERY = 8'h1D;
  localparam logic [7:0] REG_CNT_CE = 8'h1E;
  localparam logic [7:0] REG_CNT_UE = 8'h1F;
  localparam logic [7:0] REG_ID = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h0C1A_0001;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_03FF;
  localparam logic [31:0] STATUS_INTERNAL_ERR = 32'h0000_0100;
  localparam logic [31:0] STATUS_COPY_CE = 32'h0000_0200;
  localparam logic [31:0] INJECT_COPY_SINGLE = 32'h0000_0400;
  localparam logic [31:0] INJECT_COPY_DOUBLE = 32'h0000_0800;

  localparam logic [3:0] FAULT_EXTERNAL_LEVEL0 = 4'h8;
  localparam logic [3:0] FAULT_CONTEXT = 4'hC;

  // Reads drive this pattern on cfg_wdata instead of zeros. A read that wrongly writes a word
  // would then leave a valid bit, a changed root or a CTRL of 2 for a later read to find.
  localparam logic [31:0] READ_FILLER = 32'hA5A5_5A5A;

  // contexts under test
  localparam logic [7:0] VMID_SINGLE = 8'h33;
  localparam logic [15:0] ASID_SINGLE = 16'h0303;
  localparam logic [27:0] ROOT_SINGLE_FIRST = 28'h012_3450;
  localparam logic [27:0] ROOT_SINGLE_SECOND = 28'h054_3218;
  localparam logic [7:0] VMID_DOUBLE = 8'h22;
  localparam logic [15:0] ASID_DOUBLE = 16'h0202;
  localparam logic [27:0] ROOT_DOUBLE_FIRST = 28'h0AB_CDE0;
  localparam logic [27:0] ROOT_DOUBLE_SECOND = 28'h0FE_DCB4;
  localparam logic [47:0] PROBE_VA = 48'h5A7F_1234_5000;

  // page tables of the invalidation test: four tables in a row from TABLE_ROOT, and one page
  localparam logic [7:0] REG_INV_CMD = 8'h02;
  localparam logic [7:0] VMID_TABLES = 8'h44;
  localparam logic [15:0] ASID_HIGH = 16'h0411;
  localparam logic [15:0] ASID_LOW = 16'h0011;
  localparam logic [27:0] TABLE_ROOT = 28'h0C0_0100;
  localparam logic [27:0] PAGE_OUT = 28'h0D0_0F37;
  localparam logic [9:0] PAGE_ATTR = 10'h2A5;

  // TAP instructions and values
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1A_0001;
  localparam logic [11:0] MBIST_IDLE = 12'h000;
  localparam logic [11:0] MBIST_DONE = 12'h001;
  localparam logic [1:0] MBIST_START = 2'b01;
  localparam logic [1:0] MBIST_CLEAR = 2'b10;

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

  // design under test, with the instruction port idle
  logic dreq_valid = 1'b0;
  logic [47:0] dreq_va = '0;
  logic [15:0] dreq_asid = '0;
  logic [7:0] dreq_vmid = '0;
  logic axi_rvalid = 1'b0;
  logic [1:0] axi_rid = '0;
  logic [63:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 2'b10;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = READ_FILLER;
  logic tms = 1'b1;
  logic tdi = 1'b0;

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
    .dreq_valid(dreq_valid),
    .dreq_ready(dreq_ready),
    .dreq_va(dreq_va),
    .dreq_asid(dreq_asid),
    .dreq_vmid(dreq_vmid),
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
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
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
    if (misses <= 10) $error("MISS %0t %s", $realtime, text);
  endtask

  // watchdog
  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  // error pair, checked on every edge once it has started
  bit pair_watch = 1'b0;
  int pair_edges = 0;
  logic [1:0] previous;

  always @(posedge clk) begin
    #0.05;
    if (pair_watch) begin
      if (err_pair !== 2'b01 && err_pair !== 2'b10) miss($sformatf("err_pair is %b, not a code word", err_pair));
      else if (err_pair === previous) miss($sformatf("err_pair stayed at %b for two edges", err_pair));
      pair_edges++;
    end
    previous = err_pair;
  end

  // AXI slave. It answers every descriptor read with SLVERR, but while tables_on is set it serves the
  // four tables from TABLE_ROOT, each pointing to the next, and a page at the last.
  bit tables_on = 1'b0;
  int reads_seen = 0;
  logic [39:0] last_read_address = '0;
  logic [1:0] reply_ids[$];
  logic [39:0] reply_addresses[$];

  always @(posedge clk) begin
    if (rst_n && axi_arvalid === 1'b1) begin
      reads_seen++;
      last_read_address = axi_araddr;
      reply_ids.push_back(axi_arid);
      reply_addresses.push_back(axi_araddr);
    end
  end

  function automatic logic [63:0] table_descriptor(logic [39:0] address);
    logic [27:0] level;
    level = address[39:12] - TABLE_ROOT;
    if (level < 3) return {24'h0, TABLE_ROOT + level + 28'd1, 10'h0, 2'b11};
    return {24'h0, PAGE_OUT, PAGE_ATTR, 2'b11};
  endfunction

  initial begin
    logic [39:0] address;
    forever begin
      @(negedge clk);
      axi_rvalid = 1'b0;
      if (reply_ids.size() > 0) begin
        repeat (3) @(negedge clk);
        axi_rid = reply_ids.pop_front();
        address = reply_addresses.pop_front();
        if (tables_on && address[39:12] >= TABLE_ROOT && address[39:12] <= TABLE_ROOT + 28'd3) begin
          axi_rresp = 2'b00;
          axi_rdata = table_descriptor(address);
        end else begin
          axi_rresp = 2'b10;
          axi_rdata = '0;
        end
        axi_rvalid = 1'b1;
        do @(posedge clk); while (axi_rready !== 1'b1);
      end
    end
  end

  // register port
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : READ_FILLER;
    @(negedge cfg_clk);
    cfg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < CFG_TIMEOUT);
    if (cycles >= CFG_TIMEOUT) miss($sformatf("no cfg_ack for %s of register %02h", write ? "write" : "read", address));
    read_data = cfg_rdata;
    cfg_req = 1'b0;

    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < CFG_TIMEOUT);
    if (cycles >= CFG_TIMEOUT) miss("cfg_ack did not fall");
    cfg_wdata = READ_FILLER;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    access(1'b0, address, 32'h0, data);
    if ((data & mask) !== (value & mask))
      miss($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic expect_copy_flags(logic [31:0] sticky, int corrected, int uncorrectable, string what);
    expect_register(REG_STATUS, STATUS_STICKY, sticky, {"STATUS ", what});
    expect_register(REG_CNT_CE, 32'hFFFF_FFFF, corrected, {"CNT_CE ", what});
    expect_register(REG_CNT_UE, 32'hFFFF_FFFF, uncorrectable, {"CNT_UE ", what});
  endtask

  task automatic clear_copy_flags();
    write_register(REG_STATUS, STATUS_STICKY);
    write_register(REG_CNT_CE, 32'h0);
    write_register(REG_CNT_UE, 32'h0);
  endtask

  function automatic logic [7:0] ctx_id_address(int index);
    return REG_CTX_BASE + 8'(2 * index);
  endfunction

  function automatic logic [7:0] ctx_root_address(int index);
    return REG_CTX_BASE + 8'(2 * index + 1);
  endfunction

  function automatic logic [31:0] ctx_id_value(logic [7:0] vmid, logic [15:0] asid);
    return {1'b1, 7'h0, vmid, asid};
  endfunction

  // context registers as written, all 0 after reset
  logic [31:0] written_id[8] = '{default: 32'h0};
  logic [31:0] written_root[8] = '{default: 32'h0};

  task automatic write_context(int index, bit root, logic [31:0] data);
    if (root) written_root[index] = data;
    else written_id[index] = data;
    write_register(root ? ctx_root_address(index) : ctx_id_address(index), data);
  endtask

  // Reads every word of the copy once, the CTRL word through CTRL and ID
  task automatic read_every_word(string what);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {"ID ", what});
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h3, {"CTRL ", what});
    for (int i = 0; i < 8; i++) begin
      expect_register(ctx_id_address(i), 32'hFFFF_FFFF, written_id[i], $sformatf("CTX_ID(%0d) %s", i, what));
      expect_register(ctx_root_address(i), 32'hFFFF_FFFF, written_root[i], $sformatf("CTX_ROOT(%0d) %s", i, what));
    end
  endtask

  // One data-port translation. Every walk ends at its level-0 read, which the slave answers with SLVERR.
  task automatic expect_translation(logic [7:0] vmid, logic [15:0] asid, logic [3:0] fault, bit reads,
                                    logic [27:0] root, string what);
    int reads_before;
    int cycles;
    reads_before = reads_seen;
    @(negedge clk);
    dreq_va = PROBE_VA;
    dreq_asid = asid;
    dreq_vmid = vmid;
    dreq_valid = 1'b1;
    cycles = 0;
    while (dreq_ready !== 1'b1 && cycles < PORT_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= PORT_TIMEOUT) miss($sformatf("%s: dreq_ready stayed low", what));
    @(negedge clk);
    dreq_valid = 1'b0;

    cycles = 0;
    while (dresp_valid !== 1'b1 && cycles < PORT_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= PORT_TIMEOUT) begin
      miss($sformatf("%s: no response", what));
      return;
    end
    if (dresp_fault !== fault || dresp_pa !== 40'h0 || dresp_attr !== 10'h0)
      miss($sformatf("%s: response fault %h pa %h attr %h, expected fault %h", what, dresp_fault, dresp_pa,
                     dresp_attr, fault));
    if (reads_seen - reads_before != (reads ? 1 : 0))
      miss($sformatf("%s: %0d descriptor reads, expected %0d", what, reads_seen - reads_before, reads ? 1 : 0));
    else if (reads && last_read_address !== {root, PROBE_VA[47:39], 3'b000})
      miss($sformatf("%s: level-0 read at %h, expected root %h", what, last_read_address, root));
    @(negedge clk);
  endtask

  // One data-port translation of PROBE_VA that must find the page, with the descriptor reads it takes
  task automatic expect_page(logic [15:0] asid, bit reads, string what);
    int reads_before;
    int cycles;
    reads_before = reads_seen;
    @(negedge clk);
    dreq_va = PROBE_VA;
    dreq_asid = asid;
    dreq_vmid = VMID_TABLES;
    dreq_valid = 1'b1;
    cycles = 0;
    while (dreq_ready !== 1'b1 && cycles < PORT_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= PORT_TIMEOUT) miss($sformatf("%s: dreq_ready stayed low", what));
    @(negedge clk);
    dreq_valid = 1'b0;

    cycles = 0;
    while (dresp_valid !== 1'b1 && cycles < PORT_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= PORT_TIMEOUT) begin
      miss($sformatf("%s: no response", what));
      return;
    end
    if (dresp_fault !== 4'h0 || dresp_pa !== {PAGE_OUT, PROBE_VA[11:0]} || dresp_attr !== PAGE_ATTR)
      miss($sformatf("%s: response fault %h pa %h attr %h, expected the page", what, dresp_fault, dresp_pa,
                     dresp_attr));
    if (reads && reads_seen == reads_before) miss($sformatf("%s: no descriptor read, expected a walk", what));
    if (!reads && reads_seen != reads_before)
      miss($sformatf("%s: %0d descriptor reads, expected a hit", what, reads_seen - reads_before));
    @(negedge clk);
  endtask

  // Invalidation by an ASID with bit 10 set. Two contexts differ only in that bit, and both copies must
  // remove the entry of the named ASID alone, or the compare of their held writes fails.
  task automatic test_invalidate_high_asid();
    tables_on = 1'b1;
    write_context(4, 1'b1, {4'h0, TABLE_ROOT});
    write_context(4, 1'b0, ctx_id_value(VMID_TABLES, ASID_HIGH));
    write_context(5, 1'b1, {4'h0, TABLE_ROOT});
    write_context(5, 1'b0, ctx_id_value(VMID_TABLES, ASID_LOW));
    expect_page(ASID_HIGH, 1'b1, "first access under the high ASID");
    expect_page(ASID_LOW, 1'b1, "first access under the low ASID");
    expect_page(ASID_HIGH, 1'b0, "second access under the high ASID");
    expect_page(ASID_LOW, 1'b0, "second access under the low ASID");

    write_register(REG_INV_ID, {8'h0, VMID_TABLES, ASID_HIGH});
    write_register(REG_INV_CMD, 32'h1);
    expect_page(ASID_LOW, 1'b0, "low ASID after the invalidation of the high one");
    expect_page(ASID_HIGH, 1'b1, "high ASID after its invalidation");
    tables_on = 1'b0;
  endtask

  // A single-bit request waits through reads of every word and writes of other registers, and the
  // next context write takes it. A read of that word then corrects it, and the write-back leaves it clean.
  task automatic test_single_error_waits();
    write_context(3, 1'b0, ctx_id_value(VMID_SINGLE, ASID_SINGLE));
    write_context(3, 1'b1, {4'h0, ROOT_SINGLE_FIRST});
    clear_copy_flags();

    write_register(REG_ERR_INJ, INJECT_COPY_SINGLE);
    read_every_word("with a single error waiting");
    write_register(REG_INV_ID, 32'h0012_3456);
    expect_copy_flags(32'h0, 0, 0, "while a single error waits for a copy write");
    read_every_word("after the flags, with a single error waiting");
    expect_copy_flags(32'h0, 0, 0, "after a second read of every word");

    write_context(3, 1'b1, {4'h0, ROOT_SINGLE_SECOND});
    expect_copy_flags(32'h0, 0, 0, "after the CTX_ROOT(3) write took the single error");
    expect_register(ctx_root_address(3), 32'hFFFF_FFFF, {4'h0, ROOT_SINGLE_SECOND}, "CTX_ROOT(3) with a single error");
    expect_copy_flags(STATUS_COPY_CE, 1, 0, "after a read of a context word with a single error");
    read_every_word("after the write-back");
    expect_copy_flags(STATUS_COPY_CE, 1, 0, "after reads of a written-back context word");
    expect_translation(VMID_SINGLE, ASID_SINGLE, FAULT_EXTERNAL_LEVEL0, 1'b1, ROOT_SINGLE_SECOND, "walk under context 3");
  endtask

  // A double-bit request waits in the same way. The word that takes it stays uncorrectable through
  // reads, the shadows keep the written root, and the refused CTX_ID write leaves the entry invalid.
  task automatic test_double_error_stays();
    write_context(2, 1'b1, {4'h0, ROOT_DOUBLE_FIRST});
    write_context(2, 1'b0, ctx_id_value(VMID_DOUBLE, ASID_DOUBLE));
    clear_copy_flags();

    write_register(REG_ERR_INJ, INJECT_COPY_DOUBLE);
    read_every_word("with a double error waiting");
    write_register(REG_CNT_FAULT, 32'h0);
    expect_copy_flags(32'h0, 0, 0, "while a double error waits for a copy write");

    // root bits 0 and 1 flipped in the copy only
    write_context(2, 1'b1, {4'h0, ROOT_DOUBLE_SECOND});
    expect_copy_flags(32'h0, 0, 0, "after the CTX_ROOT(2) write took the double error");
    expect_register(ctx_root_address(2), 32'hFFFF_FFFF, {4'h0, ROOT_DOUBLE_SECOND ^ 28'h3}, "CTX_ROOT(2) read uncorrected");
    expect_register(ctx_root_address(2), 32'hFFFF_FFFF, {4'h0, ROOT_DOUBLE_SECOND ^ 28'h3}, "CTX_ROOT(2) read again");
    expect_register(ctx_id_address(2), 32'hFFFF_FFFF, ctx_id_value(VMID_DOUBLE, ASID_DOUBLE), "CTX_ID(2) read uncorrected");
    expect_copy_flags(STATUS_INTERNAL_ERR, 0, 3, "after three reads of a context word with a double error");
    expect_translation(VMID_DOUBLE, ASID_DOUBLE, FAULT_EXTERNAL_LEVEL0, 1'b1, ROOT_DOUBLE_SECOND,
                       "walk under context 2 with a double error in the copy");

    // the refused write leaves the invalid entry
    write_register(ctx_id_address(2), ctx_id_value(VMID_DOUBLE, ASID_DOUBLE));
    written_id[2] = 32'h0;
    written_root[2] = 32'h0;
    expect_copy_flags(STATUS_INTERNAL_ERR, 0, 4, "after the refused CTX_ID(2) write");
    write_register(REG_STATUS, STATUS_INTERNAL_ERR);
    read_every_word("after the refused write");
    read_every_word("after the refused write, read again");
    expect_copy_flags(32'h0, 0, 4, "after reads of the invalid entry");
    expect_translation(VMID_DOUBLE, ASID_DOUBLE, FAULT_CONTEXT, 1'b0, '0, "walk under the invalid context 2");
  endtask

  // ready edges seen low while the ports must stay open
  bit ready_watch = 1'b0;
  int ready_low_edges = 0;

  always @(posedge clk) begin
    if (ready_watch && (ireq_ready !== 1'b1 || dreq_ready !== 1'b1)) ready_low_edges++;
  end

  // TAP, driven on falling tck and sampled on rising tck
  task automatic tap_step(bit mode, bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // One scan from Run-Test/Idle back to it. A length of 0 goes from Capture to Exit1 without a shift.
  task automatic tap_scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (length == 0) begin
      tap_step(1'b1, 1'b0, unused);
    end else begin
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_select(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'h0, code}, captured);
    if (captured[3:0] !== 4'b0001) miss($sformatf("Capture-IR loaded %b before instruction %b", captured[3:0], code));
  endtask

  task automatic read_mbist_status(output logic [11:0] status);
    logic [31:0] shifted;
    tap_select(IR_MBIST_STATUS);
    tap_scan(1'b0, 12, 32'h0, shifted);
    status = shifted[11:0];
  endtask

  task automatic expect_mbist_status(logic [11:0] expected, string what);
    logic [11:0] status;
    read_mbist_status(status);
    if (status !== expected) miss($sformatf("MBIST_STATUS %s reads %03h, expected %03h", what, status, expected));
  endtask

  // An Update-DR with ones shifted in, under an instruction other than MBIST_CTRL. The ports must
  // stay ready, a walk is still answered, and MBIST_STATUS must not change.
  task automatic tap_update_elsewhere(logic [3:0] code, int length, logic [31:0] expected, logic [11:0] status,
                                      string what);
    logic [31:0] shifted;
    logic [31:0] mask;
    mask = length == 32 ? 32'hFFFF_FFFF : (32'h1 << length) - 1;
    ready_low_edges = 0;
    tap_select(code);
    tap_scan(1'b0, length, 32'hFFFF_FFFF, shifted);
    if ((shifted & mask) !== (expected & mask))
      miss($sformatf("%s: shifted out %08h, expected %08h", what, shifted & mask, expected & mask));

    expect_translation(VMID_SINGLE, ASID_SINGLE, FAULT_EXTERNAL_LEVEL0, 1'b1, ROOT_SINGLE_SECOND,
                       {"walk after ", what});
    expect_mbist_status(status, {"after ", what});
    if (ready_low_edges != 0) miss($sformatf("%s: ready low on %0d clk edges", what, ready_low_edges));
  endtask

  task automatic updates_elsewhere(logic [11:0] status, string when);
    tap_update_elsewhere(IR_IDCODE, 0, 32'h0, status, {"IDCODE capture and update ", when});
    tap_update_elsewhere(IR_IDCODE, 32, IDCODE_VALUE, status, {"IDCODE shift of ones ", when});
    tap_update_elsewhere(IR_BYPASS, 4, 32'hE, status, {"BYPASS shift of ones ", when});
    tap_update_elsewhere(IR_UNUSED, 4, 32'hE, status, {"unused code 0101 shift of ones ", when});
    tap_update_elsewhere(IR_MBIST_STATUS, 12, {20'h0, status}, status, {"MBIST_STATUS shift of ones ", when});
  endtask

  task automatic write_mbist_ctrl(logic [1:0] value);
    logic [31:0] shifted;
    tap_select(IR_MBIST_CTRL);
    tap_scan(1'b0, 2, {30'h0, value}, shifted);
    if (shifted[1:0] !== 2'b00) miss($sformatf("Capture-DR of MBIST_CTRL loaded %b", shifted[1:0]));
  endtask

  task automatic wait_ports_ready(string what);
    int cycles;
    cycles = 0;
    while ((ireq_ready !== 1'b1 || dreq_ready !== 1'b1) && cycles < SWEEP_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= SWEEP_TIMEOUT) miss($sformatf("ports not ready %s", what));
  endtask

  // Only MBIST_CTRL starts the test. Other Update-DRs, before and after a pass, must not start one.
  task automatic test_memory_test_start();
    logic [11:0] status;
    int polls;

    // From some power-up states a pass runs after the first reset, so wait for its end and clear it
    tap_reset();
    read_mbist_status(status);
    polls = 0;
    while (status[1] !== 1'b0 && polls < STATUS_POLLS) begin
      read_mbist_status(status);
      polls++;
    end
    write_mbist_ctrl(MBIST_CLEAR);
    expect_mbist_status(MBIST_IDLE, "after a clear");
    wait_ports_ready("after the clear");
    ready_watch = 1'b1;
    updates_elsewhere(MBIST_IDLE, "before any start");

    // a real pass, which also shows that the watch sees ready fall
    ready_low_edges = 0;
    write_mbist_ctrl(MBIST_START);
    read_mbist_status(status);
    if (status[1:0] !== 2'b10) miss($sformatf("MBIST_STATUS reads %03h just after the start", status));
    polls = 0;
    while (status[1] === 1'b1 && polls < STATUS_POLLS) begin
      read_mbist_status(status);
      polls++;
    end
    if (status !== MBIST_DONE) miss($sformatf("MBIST_STATUS reads %03h after the pass", status));
    wait_ports_ready("after the pass");
    if (ready_low_edges == 0) miss("ready never fell during the pass");
    updates_elsewhere(MBIST_DONE, "after a pass");

    write_mbist_ctrl(MBIST_CLEAR);
    expect_mbist_status(MBIST_IDLE, "after a clear");
    updates_elsewhere(MBIST_IDLE, "after a clear");
    ready_watch = 1'b0;
  endtask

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
    @(negedge clk);
    pair_watch = 1'b1;

    // alternation with idle ports
    repeat (CHECKED_EDGES) @(posedge clk);
    #0.05;
    if (iresp_valid !== 1'b0 || dresp_valid !== 1'b0 || axi_arvalid !== 1'b0)
      miss("a response or read started with every port idle");

    // register copy
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after reset");
    expect_copy_flags(32'h0, 0, 0, "after reset");
    test_single_error_waits();
    test_double_error_stays();
    test_invalidate_high_asid();
    test_memory_test_start();

    // Copy errors never start recovery, and the alternation ran throughout
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL at the end");
    expect_register(REG_STATUS, 32'h1, 32'h0, "STATUS.LOCKSTEP_ERR at the end");
    expect_register(REG_CNT_RECOVERY, 32'hFFFF_FFFF, 32'h0, "CNT_RECOVERY at the end");
    if (pair_edges < CHECKED_EDGES) miss($sformatf("err_pair checked on only %0d edges", pair_edges));

    if (misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d misses", misses);
    $finish;
  end

endmodule
