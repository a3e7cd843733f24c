// Top-level testbench of chalkline_mmu against the reference translation
module tb_chalkline_mmu;

  import mmu_ref_pkg::*;

  typedef struct {
    logic [47:0] va;
    logic [15:0] asid;
    logic [7:0] vmid;
  } request_t;

  typedef struct {
    request_t request;
    int gap;
  } stimulus_t;

  typedef struct {
    request_t request;
    result_t allowed[4];
    int allowed_count;
    longint accept_edge;
  } expectation_t;

  typedef struct {
    string path;
    int macro;
    int word;
    int bit_index;
    int value;
    longint first;
    longint last;
  } sram_fault_t;

  typedef struct {
    logic [1:0] id;
    logic [39:0] address;
    logic [63:0] data;
    logic [1:0] response;
    longint due_edge;
    longint request_edge;
  } axi_read_t;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_INV_CMD = 8'h02;
  localparam logic [7:0] REG_INV_ID = 8'h03;
  localparam logic [7:0] REG_INV_VA_LO = 8'h04;
  localparam logic [7:0] REG_INV_VA_HI = 8'h05;
  localparam logic [7:0] REG_CTX_BASE = 8'h08;
  localparam logic [7:0] REG_ERR_INJ = 8'h18;
  localparam logic [7:0] REG_CNT_UTLB_HIT = 8'h19;
  localparam logic [7:0] REG_CNT_TLB_HIT = 8'h1A;
  localparam logic [7:0] REG_CNT_WALK = 8'h1B;
  localparam logic [7:0] REG_CNT_FAULT = 8'h1C;
  localparam logic [7:0] REG_CNT_RECOVERY = 8'h1D;
  localparam logic [7:0] REG_CNT_CE = 8'h1E;
  localparam logic [7:0] REG_CNT_UE = 8'h1F;
  localparam logic [7:0] REG_ID = 8'h20;

  // STATUS bits
  localparam int ST_LOCKSTEP_ERR = 0;
  localparam int ST_TLB_CE = 1;
  localparam int ST_TLB_UE = 2;
  localparam int ST_WC_CE = 3;
  localparam int ST_WC_UE = 4;
  localparam int ST_PQ_CE = 5;
  localparam int ST_PQ_UE = 6;
  localparam int ST_STRAY_R = 7;
  localparam int ST_INTERNAL_ERR = 8;
  localparam int ST_COPY_CE = 9;
  localparam int ST_RECOVERY_ACTIVE = 16;
  localparam int ST_SWEEP_ACTIVE = 17;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_03FF;
  localparam logic [31:0] STATUS_LIVE = 32'h0007_0000;

  // ERR_INJ requests for the register copy
  localparam logic [31:0] INJ_COPY_SINGLE = 32'h400;
  localparam logic [31:0] INJ_COPY_DOUBLE = 32'h800;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [31:0] EXPECTED_ID = 32'h0C1A_0001;
  localparam logic [31:0] EXPECTED_IDCODE = 32'h1C1A_0001;

  // contexts of every test
  localparam logic [7:0] VMID_A = 8'h01;
  localparam logic [7:0] VMID_B = 8'h02;
  localparam logic [15:0] ASID_A = 16'h0011;
  localparam logic [15:0] ASID_B = 16'h0022;
  localparam logic [15:0] ASID_NONE = 16'h0033;

  // micro-TLB entries a port in this design
  localparam int UTLB_ENTRIES = 6;

  localparam int CFG_TIMEOUT = 6000;
  localparam int CFG_ACK_LIMIT = 9;

  // clocks and resets
  real clk_period = 1.25;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1'b0;
  bit tck_by_hand = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // The SRAM models check their enables against this signal by its full name, given in the
  // bench's define SRAM_TEST_MODE, because the macros have no test_mode pin.
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.17;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Phase offsets keep cfg_clk and tck edges away from clk edges for any clk period near 1.25 ns.
  initial begin
    #0.31;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  initial begin
    #1.73;
    forever begin
      #20.0;
      if (!tck_by_hand && (tck_running || tck)) tck = ~tck;
    end
  end

  // design under test
  logic req_valid[2];
  logic [47:0] req_va[2];
  logic [15:0] req_asid[2];
  logic [7:0] req_vmid[2];
  logic resp_ready[2];
  wire req_ready[2];
  wire resp_valid[2];
  wire [39:0] resp_pa[2];
  wire [9:0] resp_attr[2];
  wire [3:0] resp_fault[2];

  wire axi_arvalid;
  logic axi_arready;
  wire [39:0] axi_araddr;
  wire [1:0] axi_arid;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [3:0] axi_arcache;
  wire [2:0] axi_arprot;
  logic axi_rvalid;
  wire axi_rready;
  logic [63:0] axi_rdata;
  logic [1:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [1:0] err_pair;
  wire [19:0] scan_out;

  chalkline_mmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ireq_valid(req_valid[0]),
    .ireq_ready(req_ready[0]),
    .ireq_va(req_va[0]),
    .ireq_asid(req_asid[0]),
    .ireq_vmid(req_vmid[0]),
    .iresp_valid(resp_valid[0]),
    .iresp_ready(resp_ready[0]),
    .iresp_pa(resp_pa[0]),
    .iresp_attr(resp_attr[0]),
    .iresp_fault(resp_fault[0]),
    .dreq_valid(req_valid[1]),
    .dreq_ready(req_ready[1]),
    .dreq_va(req_va[1]),
    .dreq_asid(req_asid[1]),
    .dreq_vmid(req_vmid[1]),
    .dresp_valid(resp_valid[1]),
    .dresp_ready(resp_ready[1]),
    .dresp_pa(resp_pa[1]),
    .dresp_attr(resp_attr[1]),
    .dresp_fault(resp_fault[1]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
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
    .axi_rlast(axi_rlast),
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

  // run state
  mmu_ref model;
  string test_name = "workload";
  int seed = 1;
  int misses = 0;
  longint edge_count = 0;
  real watchdog_ns = 60000.0;

  bit reset_acted = 1'b0;
  int edges_since_release = 0;
  logic err_check_enable = 1'b0;
  logic recovery_allowed = 1'b0;
  int err_violations;
  int err_noncode_cycles;
  bit cfg_relaxed = 1'b0;

  tb_err_pair_monitor u_err_monitor (
    .clk(clk),
    .check_enable(err_check_enable),
    .recovery_allowed(recovery_allowed),
    .err_pair(err_pair),
    .violations(err_violations),
    .noncode_cycles(err_noncode_cycles)
  );

  string current_test = "";
  int misses_at_test_start = 0;
  longint test_start_edge = 0;

  task automatic miss(string text);
    misses++;
    if (misses <= 40) $display("MISS %0t test=%s%s: %s", $realtime, test_name,
                               current_test == "" ? "" : {"/", current_test}, text);
    if (misses == 40) $display("further misses are counted but not printed");
  endtask

  // named tests, each of which reports itself
  task automatic begin_test(string name);
    current_test = name;
    misses_at_test_start = misses + err_violations;
    test_start_edge = edge_count;
  endtask

  task automatic end_test();
    int found;
    found = misses + err_violations - misses_at_test_start;
    if (found == 0) $display("TEST %s passed in %0d cycles", current_test, edge_count - test_start_edge);
    else $display("TEST %s failed with %0d misses", current_test, found);
    current_test = "";
  endtask

  function automatic string request_text(request_t r);
    return $sformatf("va=%012h asid=%04h vmid=%02h", r.va, r.asid, r.vmid);
  endfunction

  // translation ports
  stimulus_t stimulus[2][$];
  expectation_t expected[2][$];
  bit accepted_last_edge[2];
  int resp_ready_percent[2];
  int fault_d_allowed = 0;
  int fault_d_seen = 0;
  int fault_responses = 0;
  int responses_total[2];

  longint head_valid_edge[2];
  bit head_valid_seen[2];
  int latency_max[2];
  int latency_last[2];
  longint release_first[2];
  longint release_last[2];
  int release_count[2];

  logic previous_resp_valid[2];
  logic [53:0] previous_response[2];
  logic previous_resp_ready[2];
  logic previous_req_valid[2];
  logic [71:0] previous_request[2];
  logic previous_req_ready[2];

  initial begin
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      req_va[p] = '0;
      req_asid[p] = '0;
      req_vmid[p] = '0;
      resp_ready[p] = 1'b1;
      resp_ready_percent[p] = 100;
      accepted_last_edge[p] = 1'b0;
      head_valid_seen[p] = 1'b0;
      latency_max[p] = 0;
      latency_last[p] = 0;
      release_count[p] = 0;
      responses_total[p] = 0;
      previous_resp_valid[p] = 1'b0;
      previous_req_valid[p] = 1'b0;
    end
  end

  function automatic expectation_t expect_for(request_t r);
    expectation_t e;
    e.request = r;
    e.allowed[0] = model.lookup(r.va, r.asid, r.vmid, 1'b0);
    e.allowed_count = 1;
    if (model.change_open) e = allow_result(e, model.lookup(r.va, r.asid, r.vmid, 1'b1));
    e.accept_edge = edge_count;
    return e;
  endfunction

  function automatic expectation_t allow_result(expectation_t e, result_t r);
    for (int i = 0; i < e.allowed_count; i++) if (e.allowed[i] === r) return e;
    if (e.allowed_count < 4) begin
      e.allowed[e.allowed_count] = r;
      e.allowed_count++;
    end
    return e;
  endfunction

  function automatic string allowed_text(expectation_t e);
    string text;
    text = result_text(e.allowed[0]);
    for (int i = 1; i < e.allowed_count; i++) text = {text, " or ", result_text(e.allowed[i])};
    return text;
  endfunction

  task automatic check_response(int p);
    expectation_t e;
    result_t seen;
    bit ok;
    int latency;

    seen.pa = resp_pa[p];
    seen.attr = resp_attr[p];
    seen.fault = resp_fault[p];
    responses_total[p]++;
    if (seen.fault != 4'h0) fault_responses++;

    if (expected[p].size() == 0) begin
      miss($sformatf("port %0d response %s with no request outstanding", p, result_text(seen)));
      return;
    end
    e = expected[p].pop_front();
    ok = 1'b0;
    for (int i = 0; i < e.allowed_count; i++) if (seen === e.allowed[i]) ok = 1'b1;
    if (!ok && fault_d_allowed > 0 && seen.fault == FAULT_QUEUE_ECC && seen.pa == '0 && seen.attr == '0) begin
      fault_d_allowed--;
      fault_d_seen++;
      ok = 1'b1;
    end
    if (!ok)
      miss($sformatf("port %0d %s accepted at edge %0d: expected %s, seen %s", p, request_text(e.request),
                     e.accept_edge, allowed_text(e), result_text(seen)));

    // latency counts from the accepting edge to the edge that loaded the response
    latency = int'(head_valid_edge[p] - e.accept_edge);
    latency_last[p] = latency;
    if (latency > latency_max[p]) latency_max[p] = latency;

    if (release_count[p] == 0) release_first[p] = edge_count;
    release_last[p] = edge_count;
    release_count[p]++;
  endtask

  // handshakes, sampled before the edge takes effect
  always @(posedge clk) begin
    edge_count++;
    for (int p = 0; p < 2; p++) begin
      accepted_last_edge[p] = 1'b0;

      if (reset_acted && rst_n && (req_ready[p] === 1'bx || resp_valid[p] === 1'bx))
        miss($sformatf("port %0d ready or response valid is unknown", p));

      if (!rst_n) begin
        if (reset_acted && (req_ready[p] !== 1'b0 || resp_valid[p] !== 1'b0))
          miss($sformatf("port %0d ready or response valid high while rst_n is low", p));
        head_valid_seen[p] = 1'b0;
        previous_resp_valid[p] = 1'b0;
        previous_req_valid[p] = 1'b0;
        continue;
      end

      // A port holds at most 12 requests, from accept until its response is taken.
      if (req_ready[p] === 1'b1 && expected[p].size() >= 12)
        miss($sformatf("port %0d ready with %0d requests held", p, expected[p].size()));

      // request side
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        accepted_last_edge[p] = 1'b1;
        expected[p].push_back(expect_for('{req_va[p], req_asid[p], req_vmid[p]}));
      end

      // response must hold until taken
      if (previous_resp_valid[p] && !previous_resp_ready[p]) begin
        if (resp_valid[p] !== 1'b1)
          miss($sformatf("port %0d dropped a response before it was taken", p));
        else if ({resp_pa[p], resp_attr[p], resp_fault[p]} !== previous_response[p])
          miss($sformatf("port %0d changed a response before it was taken", p));
      end
      previous_resp_valid[p] = resp_valid[p];
      previous_response[p] = {resp_pa[p], resp_attr[p], resp_fault[p]};
      previous_resp_ready[p] = resp_ready[p];

      if (resp_valid[p] === 1'b1 && !head_valid_seen[p]) begin
        head_valid_seen[p] = 1'b1;
        head_valid_edge[p] = edge_count - 1;
      end
      if (resp_valid[p] === 1'b1 && resp_ready[p]) begin
        check_response(p);
        head_valid_seen[p] = 1'b0;
      end
    end
  end

  // drive requests and response ready between edges
  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      resp_ready[p] <= ($urandom_range(99) < resp_ready_percent[p]);
      if (!rst_n) begin
        req_valid[p] <= 1'b0;
        continue;
      end
      if (req_valid[p] && !accepted_last_edge[p]) continue;
      if (stimulus[p].size() == 0) begin
        req_valid[p] <= 1'b0;
      end else if (stimulus[p][0].gap > 0) begin
        stimulus[p][0].gap--;
        req_valid[p] <= 1'b0;
      end else begin
        stimulus_t s;
        s = stimulus[p].pop_front();
        req_valid[p] <= 1'b1;
        req_va[p] <= s.request.va;
        req_asid[p] <= s.request.asid;
        req_vmid[p] <= s.request.vmid;
      end
    end
  end

  task automatic send(int p, request_t r, int gap = 0);
    stimulus[p].push_back('{r, gap});
  endtask

  function automatic bit port_idle(int p);
    return stimulus[p].size() == 0 && expected[p].size() == 0 && !req_valid[p];
  endfunction

  task automatic drain(int limit_edges = 40000);
    int edges;
    edges = 0;
    while (!(port_idle(0) && port_idle(1)) && edges < limit_edges) begin
      @(posedge clk);
      edges++;
    end
    if (edges >= limit_edges)
      miss($sformatf("ports did not drain: %0d and %0d responses outstanding, %0d and %0d requests waiting",
                     expected[0].size(), expected[1].size(), stimulus[0].size(), stimulus[1].size()));
    repeat (2) @(posedge clk);
  endtask

  task automatic wait_port_idle(int p, int limit_edges);
    int edges;
    edges = 0;
    while (!port_idle(p) && edges < limit_edges) begin
      @(posedge clk);
      edges++;
    end
  endtask

  task automatic wait_ports_ready(int limit_edges = 20000);
    int edges;
    edges = 0;
    while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1) && edges < limit_edges) begin
      @(posedge clk);
      edges++;
    end
    if (edges >= limit_edges) miss("translation ports never became ready");
  endtask

  task automatic start_measure();
    for (int p = 0; p < 2; p++) begin
      latency_max[p] = 0;
      release_count[p] = 0;
    end
  endtask

  function automatic real releases_per_cycle(int p);
    if (release_count[p] == 0) return 0.0;
    return real'(release_count[p]) / real'(release_last[p] - release_first[p] + 1);
  endfunction

  // AXI memory, which reads the model's words when it accepts AR
  axi_read_t axi_outstanding[$];
  axi_read_t axi_beat;
  bit axi_beat_valid = 1'b0;
  int axi_read_count[logic [39:0]];
  int axi_latency_min = 4;
  int axi_latency_max = 24;
  int axi_arready_percent = 100;
  int axi_rvalid_percent = 100;
  bit axi_reorder = 1'b0;
  bit axi_hold_r = 1'b0;
  int axi_slow_address[logic [39:0]];
  int axi_max_outstanding = 0;
  int axi_reads_total = 0;
  bit axi_stray_request = 1'b0;
  logic [1:0] axi_stray_id;
  logic previous_arvalid = 1'b0;
  logic [61:0] previous_ar;
  logic previous_arready = 1'b0;
  int axi_okay_variant_percent = 0;
  bit axi_held[logic [39:0]];
  int axi_returns_total = 0;
  longint axi_last_return_edge = 0;
  bit ar_waiting = 1'b0;
  longint ar_request_edge = 0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b1;
  end

  function automatic bit axi_id_busy(logic [1:0] id);
    foreach (axi_outstanding[i]) if (axi_outstanding[i].id == id) return 1'b1;
    return axi_beat_valid && axi_beat.id == id;
  endfunction

  always @(posedge clk) begin
    if (reset_acted && rst_n && (axi_arvalid === 1'bx || axi_rready === 1'bx)) miss("AXI arvalid or rready is unknown");
    if (!rst_n) begin
      if (reset_acted && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)) miss("AXI arvalid or rready high while rst_n is low");
      previous_arvalid = 1'b0;
      ar_waiting = 1'b0;
    end else begin

      // AR must hold until accepted
      if (previous_arvalid && !previous_arready &&
          (axi_arvalid !== 1'b1 || {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot} !== previous_ar))
        miss("AXI read request dropped or changed before arready");
      previous_arvalid = axi_arvalid;
      previous_ar = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot};
      previous_arready = axi_arready;

      // R beat taken
      if (axi_rvalid && axi_rready === 1'b1) begin
        axi_beat_valid = 1'b0;
        axi_returns_total++;
        axi_last_return_edge = edge_count;
      end

      // first edge at which each read request was offered
      if (axi_arvalid === 1'b1 && !ar_waiting) begin
        ar_waiting = 1'b1;
        ar_request_edge = edge_count;
      end

      // AR taken
      if (axi_arvalid === 1'b1 && axi_arready) begin
        axi_read_t read;
        int latency;
        ar_waiting = 1'b0;
        if (axi_arlen !== 8'd0 || axi_arsize !== 3'd3 || axi_arburst !== 2'b01 || axi_arcache !== 4'b0010 ||
            axi_arprot !== 3'b001 || axi_araddr[2:0] !== 3'b000)
          miss($sformatf("AXI read request fields len=%0d size=%0d burst=%b cache=%b prot=%b addr=%010h", axi_arlen,
                         axi_arsize, axi_arburst, axi_arcache, axi_arprot, axi_araddr));
        if (axi_id_busy(axi_arid)) miss($sformatf("AXI id %0d reused before its R beat", axi_arid));
        if (!model.is_table(axi_araddr[39:12]))
          miss($sformatf("AXI read of %010h, which is in no page table", axi_araddr));
        latency = $urandom_range(axi_latency_max, axi_latency_min);
        if (axi_slow_address.exists(axi_araddr)) latency = axi_slow_address[axi_araddr];
        read.id = axi_arid;
        read.address = axi_araddr;
        read.data = model.read_word(axi_araddr);
        read.response = model.read_response(axi_araddr);
        read.due_edge = edge_count + latency;
        read.request_edge = ar_request_edge;

        // A held address keeps only its next read back, until release_read.
        if (axi_held.exists(axi_araddr)) begin
          read.due_edge = 64'h7FFF_FFFF_FFFF_FFFF;
          axi_held.delete(axi_araddr);
        end
        axi_outstanding.push_back(read);
        if (axi_read_count.exists(axi_araddr)) axi_read_count[axi_araddr]++;
        else axi_read_count[axi_araddr] = 1;
        axi_reads_total++;
        if (axi_outstanding.size() + int'(axi_beat_valid) > axi_max_outstanding)
          axi_max_outstanding = axi_outstanding.size() + int'(axi_beat_valid);
        if (axi_outstanding.size() + int'(axi_beat_valid) > 4) miss("more than four AXI reads outstanding");
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      axi_arready <= ($urandom_range(99) < axi_arready_percent);

      if (!axi_beat_valid && axi_stray_request) begin
        axi_stray_request = 1'b0;
        axi_beat = '{axi_stray_id, 40'h0, 64'h0123_4567_89AB_CDEF, RESP_OKAY, edge_count, edge_count};
        axi_beat_valid = 1'b1;
      end else if (!axi_beat_valid && !axi_hold_r && $urandom_range(99) < axi_rvalid_percent) begin
        int pick;
        pick = -1;
        foreach (axi_outstanding[i]) begin
          if (axi_outstanding[i].due_edge <= edge_count) begin
            if (pick < 0) pick = i;
            else if (axi_reorder && $urandom_range(1) == 1) pick = i;
          end
        end
        if (pick >= 0) begin
          axi_beat = axi_outstanding[pick];
          axi_outstanding.delete(pick);
          axi_beat_valid = 1'b1;
        end
      end

      axi_rvalid <= axi_beat_valid;
      axi_rid <= axi_beat_valid ? axi_beat.id : 2'b00;
      axi_rdata <= axi_beat_valid ? axi_beat.data : 64'h0;
      if (axi_beat_valid && axi_beat.response == RESP_OKAY && $urandom_range(99) < axi_okay_variant_percent)
        axi_rresp <= 2'b01;
      else
        axi_rresp <= axi_beat_valid ? axi_beat.response : 2'b00;
      axi_rlast <= 1'b1;
    end
  end

  // rst_n is also ARESETn, so the memory forgets its reads at once
  always @(negedge rst_n) begin
    axi_outstanding.delete();
    axi_beat_valid = 1'b0;
    axi_rvalid = 1'b0;
    axi_arready = 1'b0;
  end

  function automatic int reads_of(logic [39:0] address);
    return axi_read_count.exists(address) ? axi_read_count[address] : 0;
  endfunction

  function automatic bit read_in_flight(logic [39:0] address);
    foreach (axi_outstanding[i]) if (axi_outstanding[i].address == address) return 1'b1;
    return axi_beat_valid && axi_beat.address == address;
  endfunction

  task automatic release_read(logic [39:0] address);
    foreach (axi_outstanding[i])
      if (axi_outstanding[i].address == address && axi_outstanding[i].due_edge > edge_count)
        axi_outstanding[i].due_edge = edge_count;
  endtask

  task automatic wait_returned(logic [39:0] address);
    int edges;
    edges = 0;
    while (read_in_flight(address) && edges < 5000) begin
      @(posedge clk);
      edges++;
    end
    if (read_in_flight(address)) miss($sformatf("the read of %010h never returned", address));
  endtask

  task automatic wait_reads(logic [39:0] address, int count, string what);
    int edges;
    edges = 0;
    while (reads_of(address) < count && edges < 5000) begin
      @(posedge clk);
      edges++;
    end
    if (reads_of(address) < count) miss($sformatf("%s: descriptor %010h was read %0d times, expected %0d", what, address, reads_of(address), count));
  endtask

  // ready outputs drop at once in reset
  always @(negedge rst_n) begin
    #0.05;
    if (reset_acted && (req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0 || resp_valid[0] !== 1'b0 ||
                        resp_valid[1] !== 1'b0 || cfg_ack !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
      miss("a ready, valid, acknowledge or AXI output is still high 50 ps after rst_n fell");
  end

  always @(negedge cfg_rst_n) begin
    #0.05;
    if (reset_acted && cfg_ack !== 1'b0) miss("cfg_ack is still high 50 ps after cfg_rst_n fell");
  end

  logic previous_cfg_ack = 1'b0;
  logic previous_cfg_req = 1'b0;

  always @(posedge cfg_clk) begin
    if (reset_acted && !cfg_rst_n && cfg_ack !== 1'b0) miss("cfg_ack high while cfg_rst_n is low");
    if (reset_acted && cfg_ack === 1'b1 && previous_cfg_ack !== 1'b1 && !previous_cfg_req) miss("cfg_ack rose with no request");
    previous_cfg_ack = cfg_ack;
    previous_cfg_req = cfg_req;
    if (reset_acted && cfg_rst_n && rst_n && cfg_ack === 1'bx) miss("cfg_ack is unknown");
    if (reset_acted && cfg_ack === 1'b0 && cfg_rdata !== 32'h0) miss($sformatf("cfg_rdata is %08h with cfg_ack low", cfg_rdata));
  end

  // err_pair is 00 in reset and alternates from the first edge after the internal release
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_check_enable <= 1'b0;
      edges_since_release = 0;
    end else begin
      if (edges_since_release < 100) edges_since_release++;
      err_check_enable <= (edges_since_release >= 4);
    end
  end

  // The synchronizer releases the reset at the second edge after rst_n rises, and err_pair takes
  // 01 at the third. Sampled before each edge, err_pair is 00 at the first two and 01 at the fourth.
  // The value between the release and the third edge is left open. In test mode the bypass
  // releases the reset with rst_n, two edges earlier, so err_pair is 01 before the second edge.
  int edges_after_rst_rise = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_after_rst_rise = 0;
    end else if (edges_after_rst_rise >= 0 && edges_after_rst_rise < 4) begin
      edges_after_rst_rise++;
      if (test_mode) begin
        if (reset_acted && edges_after_rst_rise == 2 && err_pair !== 2'b01)
          miss($sformatf("err_pair is %b before edge 2 after rst_n rose in test mode, expected 01", err_pair));
      end else begin
        if (reset_acted && edges_after_rst_rise <= 2 && err_pair !== 2'b00)
          miss($sformatf("err_pair is %b before edge %0d after rst_n rose, inside the reset", err_pair, edges_after_rst_rise));
        if (reset_acted && edges_after_rst_rise == 4 && err_pair !== 2'b01)
          miss($sformatf("err_pair is %b before edge 4 after rst_n rose, expected 01", err_pair));
      end
    end
  end

  bit noncode_during_command = 1'b0;
  longint release_edge = 0;
  longint first_noncode_edge = 0;

  always @(posedge clk) begin
    if (reset_acted && !rst_n && err_pair !== 2'b00) miss($sformatf("err_pair is %b while rst_n is low", err_pair));
    if (err_check_enable && err_pair !== 2'b01 && err_pair !== 2'b10) begin
      if (cfg_req && cfg_addr == REG_INV_CMD) noncode_during_command = 1'b1;
      if (first_noncode_edge == 0) first_noncode_edge = edge_count;
    end
    if (rst_n && edges_since_release == 1) release_edge = edge_count;
  end

  // Every read offered before an error must have returned when err_pair alternates again.
  bit in_noncode = 1'b0;
  longint noncode_start_edge = 0;
  longint code_return_edge = 0;
  bit check_reads_at_recovery_end = 1'b0;
  int recovery_ends_checked = 0;

  always @(posedge clk) begin
    if (!err_check_enable) begin
      in_noncode = 1'b0;
    end else if (err_pair !== 2'b01 && err_pair !== 2'b10) begin
      if (!in_noncode) noncode_start_edge = edge_count;
      in_noncode = 1'b1;
    end else if (in_noncode) begin
      in_noncode = 1'b0;
      code_return_edge = edge_count;
      if (check_reads_at_recovery_end) begin
        recovery_ends_checked++;
        foreach (axi_outstanding[i])
          if (axi_outstanding[i].request_edge < noncode_start_edge)
            miss($sformatf("recovery ended at edge %0d with the read of %010h (id %0d, offered at edge %0d) outstanding",
                           edge_count, axi_outstanding[i].address, axi_outstanding[i].id, axi_outstanding[i].request_edge));
        if (axi_beat_valid && axi_beat.request_edge < noncode_start_edge)
          miss($sformatf("recovery ended at edge %0d before the R beat of %010h was taken", edge_count, axi_beat.address));
        if (ar_waiting && ar_request_edge < noncode_start_edge)
          miss($sformatf("recovery ended at edge %0d with a read request offered at edge %0d not yet accepted",
                         edge_count, ar_request_edge));
      end
    end
  end

  // The cfg_req rise and cfg_ack rise, in clk edges
  logic cfg_req_seen = 1'b0;
  logic cfg_ack_seen = 1'b0;
  longint cfg_req_edge = 0;
  longint cfg_ack_edge = 0;

  always @(posedge clk) begin
    if (cfg_req === 1'b1 && !cfg_req_seen) cfg_req_edge = edge_count;
    if (cfg_ack === 1'b1 && !cfg_ack_seen) cfg_ack_edge = edge_count;
    cfg_req_seen = (cfg_req === 1'b1);
    cfg_ack_seen = (cfg_ack === 1'b1);
  end

  // The last rise and fall of each port's ready, in clk edges, and the rises while counted
  bit ready_counting = 1'b0;
  int ready_rises[2];
  longint ready_rise_edge[2];
  longint ready_fall_edge[2];
  logic ready_before[2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (req_ready[p] === 1'b1 && ready_before[p] === 1'b0) begin
        ready_rise_edge[p] = edge_count;
        if (ready_counting) ready_rises[p]++;
      end
      if (req_ready[p] === 1'b0 && ready_before[p] === 1'b1) ready_fall_edge[p] = edge_count;
      ready_before[p] = req_ready[p];
    end
  end

  // Returns at a falling clk edge, once the watcher above has taken the fall
  task automatic wait_ports_dropped(string what);
    int edges;
    edges = 0;
    while ((req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0) && edges < 64) begin
      @(posedge clk);
      edges++;
    end
    if (edges >= 64) miss($sformatf("a translation port is still ready 64 clk edges after %s", what));
    @(negedge clk);
  endtask

  // Both ports ready for 16 edges in a row
  task automatic wait_ports_settled(int limit_edges = 20000);
    int steady;
    int edges;
    steady = 0;
    edges = 0;
    while (steady < 16 && edges < limit_edges) begin
      @(posedge clk);
      edges++;
      steady = (req_ready[0] === 1'b1 && req_ready[1] === 1'b1) ? steady + 1 : 0;
    end
    if (steady < 16) miss("translation ports never settled ready");
  endtask

  context_t contexts_saved[8];

  task automatic assert_rst_n(int edges);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      stimulus[p].delete();
      expected[p].delete();
    end

    // the register file returns to its reset values
    contexts_saved = model.contexts;
    for (int i = 0; i < 8; i++) model.set_context(i, '0);
    repeat (edges) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
  endtask

  // register port
  bit cfg_busy = 1'b0;

  // With cfg_skewed set, all four inputs are launched at a rising cfg_clk edge and reach the pins
  // cfg_req_delay and cfg_data_delay after it, as the port's input budget allows.
  bit cfg_skewed = 1'b0;
  real cfg_req_delay = 0.0;
  real cfg_data_delay = 0.0;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int ack_limit, input bit immediate = 1'b0);
    int cycles;
    while (cfg_busy) @(negedge cfg_clk);
    cfg_busy = 1'b1;
    if (cfg_skewed) begin
      @(posedge cfg_clk);
      fork
        #(cfg_req_delay) cfg_req = 1'b1;
        begin
          #(cfg_data_delay);
          cfg_write = write;
          cfg_addr = address;
          cfg_wdata = data;
        end
      join
    end else begin
      @(negedge cfg_clk);
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = data;
      if (!immediate) @(negedge cfg_clk);
      cfg_req = 1'b1;
    end
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < CFG_TIMEOUT);
    if (cycles >= CFG_TIMEOUT) miss($sformatf("no cfg_ack for %s of register %02h", write ? "write" : "read", address));
    else if (ack_limit > 0 && !cfg_relaxed && cycles > ack_limit)
      miss($sformatf("cfg_ack for register %02h came after %0d cfg_clk cycles", address, cycles));
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < CFG_TIMEOUT);
    if (cycles >= CFG_TIMEOUT) miss("cfg_ack did not fall");
    cfg_busy = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit command;
    command = (address == REG_INV_CMD) || (address >= REG_CTX_BASE && address < REG_ERR_INJ);
    cfg_access(1'b1, address, data, unused, command ? 0 : CFG_ACK_LIMIT);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data, CFG_ACK_LIMIT);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      miss($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic program_context(int index);
    context_t entry;
    entry = model.contexts[index];
    reg_write(REG_CTX_BASE + 8'(2 * index + 1), {4'h0, entry.root});
    reg_write(REG_CTX_BASE + 8'(2 * index), {entry.valid, 7'h0, entry.vmid, entry.asid});
  endtask

  task automatic invalidate(logic [1:0] kind, logic [15:0] asid, logic [7:0] vmid, logic [47:0] va);
    reg_write(REG_INV_ID, {8'h0, vmid, asid});
    reg_write(REG_INV_VA_LO, {va[31:12], 12'h0});
    reg_write(REG_INV_VA_HI, {16'h0, va[47:32]});
    reg_write(REG_INV_CMD, {30'h0, kind});
  endtask

  task automatic wait_recovery_end();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[ST_RECOVERY_ACTIVE] && polls < 200);
    if (polls >= 200) miss("recovery did not end");
  endtask

  // TAP driver, changing tms and tdi on falling tck and taking tdo on rising tck
  realtime tap_first_edge;
  realtime tap_last_edge;

  // By hand, tck rises 0.4 clk periods after a clk edge, never before clk edge tap_rise_after,
  // and tap_rise_edge keeps the count of that clk edge.
  longint tap_rise_after = 0;
  longint tap_rise_edge = 0;

  task automatic tap_cycle(bit tms_value, bit tdi_value, output logic tdo_value);
    if (tck_by_hand) begin
      tms = tms_value;
      tdi = tdi_value;
      #20.0;
      do begin
        @(posedge clk);
        #(clk_period * 0.4);
      end while (edge_count < tap_rise_after);
      tck = 1'b1;
      tdo_value = tdo;
      tap_rise_edge = edge_count;
      tap_last_edge = $realtime;
      #20.0;
      tck = 1'b0;
    end else begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
      tap_last_edge = $realtime;
    end
  endtask

  // Hands tck between the free-running clock and the bench, always while it is low
  task automatic tap_by_hand(bit on);
    if (on) begin
      if (tck) @(negedge tck);
      tck_by_hand = 1'b1;
    end else begin
      #20.0;
      tck_by_hand = 1'b0;
    end
  endtask

  task automatic tap_reset();
    logic out;
    for (int i = 0; i < 6; i++) begin
      tap_cycle(i == 5 ? 1'b0 : 1'b1, 1'b0, out);
      if (i > 0 && out !== 1'b0) miss($sformatf("tdo is %b outside the shift states", out));
    end
  endtask

  // Shifts from Shift-IR or Shift-DR, leaving through Pause after bit pause_at - 1 when pause_at is set.
  task automatic tap_shift(int length, logic [31:0] data_in, output logic [31:0] data_out, input int pause_at);
    logic unused;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1 || i == pause_at - 1, data_in[i], data_out[i]);
      if (i == pause_at - 1 && i != length - 1) begin
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
      end
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(logic [3:0] instruction, output logic [3:0] captured, input int pause_at = 0);
    logic unused;
    logic [31:0] shifted;
    tap_cycle(1'b1, 1'b0, unused);
    tap_first_edge = tap_last_edge;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift(4, {28'h0, instruction}, shifted, pause_at);
    captured = shifted[3:0];
  endtask

  task automatic tap_shift_dr(int length, logic [31:0] data_in, output logic [31:0] data_out, input int pause_at = 0);
    logic unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift(length, data_in, data_out, pause_at);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001) miss($sformatf("Capture-IR loaded %b, expected 0001", captured));
  endtask

  task automatic start_tck();
    tck_running = 1'b1;
    repeat (2) @(posedge tck);
  endtask

  // page tables and requests
  function automatic logic [47:0] make_va(int l0, int l1, int l2, int l3);
    return {9'(l0), 9'(l1), 9'(l2), 9'(l3), 12'($urandom_range(4095))};
  endfunction

  function automatic logic [27:0] random_page();
    return 28'({$urandom_range(255), $urandom_range(65535), $urandom_range(15)});
  endfunction

  function automatic request_t context_request(int index, logic [47:0] va);
    return '{va, model.contexts[index].asid, model.contexts[index].vmid};
  endfunction

  function automatic request_t new_page(int index, int l0, int l1, int l2, int l3);
    request_t r;
    r = context_request(index, make_va(l0, l1, l2, l3));
    model.map_page(model.contexts[index].root, r.va, random_page(), 10'($urandom_range(1023)));
    return r;
  endfunction

  function automatic request_t same_page(request_t r);
    request_t other;
    other = r;
    other.va[11:0] = 12'($urandom_range(4095));
    return other;
  endfunction

  function automatic logic [39:0] leaf_of(request_t r);
    int index;
    index = model.find_context(r.asid, r.vmid, 1'b0);
    return model.leaf_address(model.contexts[index].root, r.va, 3);
  endfunction

  function automatic void remap(request_t r);
    int index;
    index = model.find_context(r.asid, r.vmid, 1'b0);
    model.map_page(model.contexts[index].root, r.va, random_page(), 10'($urandom_range(1023)));
  endfunction

  task automatic standard_contexts();
    model.set_context(0, '{1'b1, VMID_A, ASID_A, model.allocate_table()});
    model.set_context(1, '{1'b1, VMID_A, ASID_B, model.allocate_table()});
    model.set_context(2, '{1'b1, VMID_B, ASID_A, model.allocate_table()});
    for (int i = 0; i < 3; i++) program_context(i);
  endtask

  task automatic restore_contexts();
    for (int i = 0; i < 8; i++) begin
      model.set_context(i, contexts_saved[i]);
      if (contexts_saved[i].valid) program_context(i);
    end
  endtask

  // Requests already accepted when the tables change may see either mapping.
  task automatic apply_change();
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < expected[p].size(); i++)
        expected[p][i] = allow_result(expected[p][i], model.lookup(expected[p][i].request.va,
                                                                   expected[p][i].request.asid,
                                                                   expected[p][i].request.vmid, 1'b0));
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[bit_index] !== value) miss($sformatf("%s: STATUS[%0d] is %b, STATUS=%08h", what, bit_index, status[bit_index], status));
  endtask

  task automatic read_counter(logic [7:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  task automatic clear_counters();
    for (logic [7:0] a = REG_CNT_UTLB_HIT; a <= REG_CNT_UE; a++) reg_write(a, 32'h0);
  endtask

  // workload run
  task automatic test_workload();
    request_t hot[2][$];
    request_t storm[2][$];
    int walks;
    int storm_reads;
    real slower;

    standard_contexts();

    // micro-TLB hit stream
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 4; i++) hot[p].push_back(new_page(p, 1, 0, 0, 4 * p + i));
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 4; i++) send(p, hot[p][i]);
    drain();

    start_measure();
    for (int n = 0; n < 400; n++)
      for (int p = 0; p < 2; p++) send(p, same_page(hot[p][n % 4]));
    drain();
    slower = releases_per_cycle(0) < releases_per_cycle(1) ? releases_per_cycle(0) : releases_per_cycle(1);
    $display("FIGURE hit_translations_per_cycle %0.3f", slower);
    if (slower < 1.0) miss($sformatf("micro-TLB hit stream gave %0.3f translations per cycle", slower));

    // translation storm, every request a new page
    for (int n = 0; n < 160; n++) begin
      storm[0].push_back(new_page(0, 2, n / 32, n % 4, n));
      storm[1].push_back(new_page(1, 3, n / 32, n % 4, 160 + n));
    end
    axi_latency_min = 20;
    axi_latency_max = 40;
    clear_counters();
    axi_max_outstanding = 0;
    storm_reads = axi_reads_total;
    $display("FIGURE storm_start_ns %0d", longint'($realtime));
    for (int n = 0; n < 160; n++)
      for (int p = 0; p < 2; p++) send(p, storm[p][n]);
    drain();
    $display("FIGURE storm_end_ns %0d", longint'($realtime));
    if (axi_max_outstanding != 4) miss($sformatf("storm reached %0d walks in flight, not 4", axi_max_outstanding));
    read_counter(REG_CNT_WALK, walks);
    if (walks != 320) miss($sformatf("storm of 320 new pages counted %0d walks", walks));
    if (axi_reads_total - storm_reads > 800)
      miss($sformatf("storm of 320 walks in 40 leaf tables made %0d reads, the walk cache saved few", axi_reads_total - storm_reads));
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < storm[p].size(); n++)
        if (reads_of(leaf_of(storm[p][n])) != 1)
          miss($sformatf("storm page %s has %0d leaf reads", request_text(storm[p][n]), reads_of(leaf_of(storm[p][n]))));
  endtask

  // latency and register run
  task automatic test_latency();
    request_t pages[$];
    int worst;
    int hits;
    real rate;
    int reads_before;
    logic [31:0] data;

    standard_contexts();
    for (int i = 0; i < UTLB_ENTRIES; i++) pages.push_back(new_page(i % 3, 1, 1, 0, 32 + i));
    foreach (pages[i]) send(i % 2, pages[i]);
    drain();
    foreach (pages[i]) send(1 - i % 2, pages[i]);
    drain();

    // micro-TLB hits, one at a time
    clear_counters();
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      send(i % 2, same_page(pages[i % UTLB_ENTRIES]));
      drain();
      if (latency_last[i % 2] > worst) worst = latency_last[i % 2];
    end
    $display("FIGURE utlb_hit_latency_cycles %0d", worst);
    if (worst > 7) miss($sformatf("micro-TLB hit latency %0d above 7", worst));
    read_counter(REG_CNT_UTLB_HIT, hits);
    if (hits != 16) miss($sformatf("CNT_UTLB_HIT is %0d after 16 requests to pages filled into both micro-TLBs", hits));
    read_counter(REG_CNT_WALK, hits);
    if (hits != 0) miss($sformatf("CNT_WALK is %0d after micro-TLB hits only", hits));

    // main-TLB hits with the micro-TLBs off
    reg_write(REG_CTRL, 32'h2);
    clear_counters();
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      send(i % 2, same_page(pages[i % UTLB_ENTRIES]));
      drain();
      if (latency_last[i % 2] > worst) worst = latency_last[i % 2];
    end
    $display("FIGURE tlb_hit_latency_cycles %0d", worst);
    if (worst > 9) miss($sformatf("main-TLB hit latency %0d above 9", worst));
    read_counter(REG_CNT_TLB_HIT, hits);
    if (hits != 16) miss($sformatf("CNT_TLB_HIT is %0d after 16 main-TLB hits", hits));
    read_counter(REG_CNT_UTLB_HIT, hits);
    if (hits != 0) miss($sformatf("CNT_UTLB_HIT is %0d with the micro-TLBs off", hits));

    // main-TLB hit stream on one port
    reg_write(REG_CNT_TLB_HIT, 32'h0);
    start_measure();
    for (int n = 0; n < 96; n++) send(0, same_page(pages[n % UTLB_ENTRIES]));
    drain();
    rate = releases_per_cycle(0);
    $display("FIGURE tlb_hit_translations_per_cycle %0.3f", rate);
    if (rate < 1.0) miss($sformatf("main-TLB hit stream gave %0.3f translations per cycle", rate));
    reg_write(REG_CTRL, 32'h3);


    // register map
    reg_expect(REG_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL");
    reg_write(8'h30, 32'hFFFF_FFFF);
    reg_expect(8'h30, 32'hFFFF_FFFF, 32'h0, "unlisted address");
    reg_write(REG_INV_ID, 32'hFFAB_CDEF);
    reg_expect(REG_INV_ID, 32'hFFFF_FFFF, 32'h00AB_CDEF, "INV_ID");
    reg_write(REG_INV_VA_LO, 32'h1234_5678);
    reg_expect(REG_INV_VA_LO, 32'hFFFF_F000, 32'h1234_5000, "INV_VA_LO");
    reg_write(REG_INV_VA_HI, 32'h8765_4321);
    reg_expect(REG_INV_VA_HI, 32'hFFFF_FFFF, 32'h0000_4321, "INV_VA_HI");
    reg_expect(REG_CTX_BASE + 8'd2, 32'hFFFF_FFFF, {1'b1, 7'h0, VMID_A, ASID_B}, "CTX_ID(1)");
    reg_expect(REG_CTX_BASE + 8'd5, 32'hFFFF_FFFF, {4'h0, model.contexts[2].root}, "CTX_ROOT(2)");
    reg_expect(REG_STATUS, 32'h0007_01FF, 32'h0, "STATUS after clean traffic");
    reg_expect(REG_CNT_RECOVERY, 32'hFFFF_FFFF, 32'h0, "CNT_RECOVERY");
    reg_expect(REG_CNT_TLB_HIT, 32'hFFFF_FFFF, 32'd96, "CNT_TLB_HIT after the stream");
    reg_write(REG_CNT_TLB_HIT, 32'h5);
    reg_expect(REG_CNT_TLB_HIT, 32'hFFFF_FFFF, 32'h0, "CNT_TLB_HIT after a clearing write");
    reads_before = axi_reads_total;
    cfg_access(1'b1, REG_INV_CMD, 32'h3, data, CFG_ACK_LIMIT);
    foreach (pages[i]) send(i % 2, same_page(pages[i]));
    drain();
    if (axi_reads_total != reads_before) miss("INV_CMD kind 3 removed translations");

    test_port_order_mixed_hits(pages);
    test_two_port_tlb_hits(pages);
    test_cfg_skewed_inputs();
  endtask

  // random run with faults and AXI errors
  request_t pool[$];
  request_t good_pages[$];

  task automatic build_random_pool();
    request_t r;
    logic [47:0] va;

    // pages, at most four to a main-TLB set so that nothing is evicted
    for (int i = 0; i < 24; i++) begin
      r = new_page(i % 3, 4, i % 2, i / 8, 100 + i);
      pool.push_back(r);
      good_pages.push_back(r);
    end

    // the bottom of the address space, where every walk-cache set index is zero
    for (int i = 0; i < 6; i++) begin
      r = new_page(i % 3, 0, 0, i / 3, 130 + i);
      pool.push_back(r);
      good_pages.push_back(r);
    end

    // blocks at levels 1 and 2, two pages of each
    for (int i = 0; i < 2; i++) begin
      va = make_va(5, 10 + i, 0, 0);
      model.map_block(model.contexts[0].root, va, 1, random_page(), 10'($urandom_range(1023)));
      pool.push_back(context_request(0, va));
      pool.push_back(context_request(0, {va[47:30], 9'(3 + i), 9'(140 + i), 12'h010}));
      va = make_va(5, 20, 4 + i, 0);
      model.map_block(model.contexts[1].root, va, 2, random_page(), 10'($urandom_range(1023)));
      pool.push_back(context_request(1, {va[47:21], 9'(150 + i), 12'h020}));
      pool.push_back(context_request(1, {va[47:21], 9'(160 + i), 12'h030}));
    end

    // translation faults at every level
    pool.push_back(context_request(0, make_va(200, 0, 0, 0)));
    va = make_va(6, 1, 0, 0);
    void'(model.table_at(model.contexts[0].root, va, 1));
    pool.push_back(context_request(0, va));
    va = make_va(6, 2, 3, 0);
    void'(model.table_at(model.contexts[0].root, va, 2));
    pool.push_back(context_request(0, va));
    va = make_va(6, 3, 1, 170);
    void'(model.table_at(model.contexts[0].root, va, 3));
    pool.push_back(context_request(0, va));
    va = make_va(6, 3, 1, 171);
    model.write_leaf(model.contexts[0].root, va, 3, page_descriptor(random_page(), 10'h155) & ~64'h2);
    pool.push_back(context_request(0, va));
    va = make_va(7, 0, 0, 0);
    model.write_word(descriptor_address(model.contexts[1].root, va, 0), block_descriptor(0, random_page(), 10'h0AA));
    pool.push_back(context_request(1, va));

    // no context
    pool.push_back('{make_va(4, 0, 0, 100), ASID_NONE, VMID_A});
    pool.push_back('{make_va(4, 0, 0, 101), ASID_B, VMID_B});

    // external aborts at every level
    va = make_va(8, 0, 0, 0);
    model.set_read_error(descriptor_address(model.contexts[2].root, va, 0), RESP_SLVERR);
    pool.push_back(context_request(2, va));
    va = make_va(9, 5, 0, 0);
    model.set_read_error(model.leaf_address(model.contexts[2].root, va, 1), RESP_DECERR);
    pool.push_back(context_request(2, va));
    va = make_va(9, 6, 7, 0);
    model.set_read_error(model.leaf_address(model.contexts[2].root, va, 2), RESP_SLVERR);
    pool.push_back(context_request(2, va));
    r = new_page(2, 9, 7, 0, 180);
    model.set_read_error(leaf_of(r), RESP_DECERR);
    pool.push_back(r);
  endtask

  task automatic test_random();
    request_t first;
    request_t second;
    int faults_counted;

    standard_contexts();
    build_random_pool();

    // one walk per page, on one port and on both
    axi_latency_min = 30;
    axi_latency_max = 60;
    first = new_page(0, 10, 0, 0, 200);
    second = new_page(1, 10, 0, 1, 201);
    for (int i = 0; i < 4; i++) send(0, same_page(first));
    for (int i = 0; i < 2; i++) begin
      send(0, same_page(second));
      send(1, same_page(second));
    end
    drain();
    if (reads_of(leaf_of(first)) != 1) miss($sformatf("four misses to one page on one port made %0d leaf reads", reads_of(leaf_of(first))));
    if (reads_of(leaf_of(second)) != 1) miss($sformatf("misses to one page on both ports made %0d leaf reads", reads_of(leaf_of(second))));

    // random traffic with backpressure everywhere
    reg_write(REG_CNT_FAULT, 32'h0);
    fault_responses = 0;
    axi_latency_min = 2;
    axi_latency_max = 50;
    axi_arready_percent = 60;
    axi_rvalid_percent = 80;
    axi_reorder = 1'b1;
    axi_okay_variant_percent = 10;
    resp_ready_percent[0] = 70;
    resp_ready_percent[1] = 55;
    random_requests(800);
    drain();
    read_counter(REG_CNT_FAULT, faults_counted);
    if (faults_counted != fault_responses)
      miss($sformatf("CNT_FAULT is %0d, %0d fault responses were seen", faults_counted, fault_responses));
    foreach (good_pages[i])
      if (reads_of(leaf_of(good_pages[i])) > 1)
        miss($sformatf("page %s was walked %0d times", request_text(good_pages[i]), reads_of(leaf_of(good_pages[i]))));
    reg_expect(REG_STATUS, 32'h0007_01FF, 32'h0, "STATUS after random traffic");

    // the same with page-table changes, invalidations and CTRL writes in between
    reg_write(REG_CNT_FAULT, 32'h0);
    fault_responses = 0;
    axi_latency_max = 20;
    random_requests(350);
    while (!(port_idle(0) && port_idle(1))) begin
      repeat ($urandom_range(300, 60)) @(posedge clk);
      random_change();
    end
    drain();
    reg_write(REG_CTRL, 32'h3);
    read_counter(REG_CNT_FAULT, faults_counted);
    if (faults_counted != fault_responses)
      miss($sformatf("CNT_FAULT is %0d after the changes, %0d fault responses were seen", faults_counted, fault_responses));
    resp_ready_percent[0] = 100;
    resp_ready_percent[1] = 100;
    axi_arready_percent = 100;
  endtask

  task automatic random_requests(int count);
    int pick;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(pool.size() - 1);
      send(0, same_page(pool[pick]), $urandom_range(3) == 0 ? $urandom_range(3) : 0);
      if ($urandom_range(3) != 0) pick = $urandom_range(pool.size() - 1);
      send(1, same_page(pool[pick]), $urandom_range(3) == 0 ? $urandom_range(3) : 0);
    end
  endtask

  // A page is moved or unmapped and then invalidated by VA, by its ASID and VMID, or entirely.
  task automatic random_change();
    request_t r;
    int index;
    logic [1:0] kind;

    if ($urandom_range(3) == 0) begin
      reg_write(REG_CTRL, 32'($urandom_range(3)));
      return;
    end
    kind = 2'($urandom_range(2));
    r = good_pages[$urandom_range(good_pages.size() - 1)];
    model.open_change();
    foreach (good_pages[i]) begin
      if (kind == 2'd2 && good_pages[i].va != r.va) continue;
      if (kind == 2'd1 && (good_pages[i].asid != r.asid || good_pages[i].vmid != r.vmid)) continue;
      if (good_pages[i].va != r.va && $urandom_range(2) != 0) continue;
      index = model.find_context(good_pages[i].asid, good_pages[i].vmid, 1'b0);
      if ($urandom_range(3) == 0) model.write_leaf(model.contexts[index].root, good_pages[i].va, 3, 64'h0);
      else model.map_page(model.contexts[index].root, good_pages[i].va, random_page(), 10'($urandom_range(1023)));
    end
    apply_change();
    invalidate(kind, r.asid, r.vmid, r.va);
    model.close_change();
  endtask

  // invalidation run
  bit background_on = 1'b0;
  request_t background_pool[$];

  task automatic background_traffic();
    while (background_on) begin
      for (int p = 0; p < 2; p++)
        if (stimulus[p].size() < 4)
          send(p, same_page(background_pool[$urandom_range(background_pool.size() - 1)]), $urandom_range(2));
      @(posedge clk);
    end
  endtask

  task automatic start_background();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    drain();
  endtask

  bit stream_on = 1'b0;

  task automatic eviction_stream(request_t hot, request_t others[$], int round);
    int n;
    n = 0;
    while (stream_on) begin
      if (stimulus[0].size() < 2) begin
        if (n % 5 == 0) send(0, same_page(hot));
        else send(0, same_page(others[(n + round) % 16]));
        if (n % 7 == 0) send(1, same_page(hot));
        n++;
      end
      @(posedge clk);
    end
  endtask

  task automatic test_invalidate();
    request_t pages_a[$];
    request_t pages_b[$];
    request_t slow_pages[$];
    request_t shared_va;
    logic [27:0] root_old;
    logic [27:0] root_new;
    logic [39:0] level0;
    request_t hot;
    request_t others[$];
    int reads_before;

    standard_contexts();
    for (int i = 0; i < 8; i++) begin
      pages_a.push_back(new_page(0, 11, 0, 0, i));
      pages_b.push_back(new_page(1, 11, 0, 0, 8 + i));
      pages_a.push_back(new_page(2, 11, 0, 1, 16 + i));
    end
    foreach (pages_a[i]) background_pool.push_back(pages_a[i]);
    foreach (pages_b[i]) background_pool.push_back(pages_b[i]);
    resp_ready_percent[0] = 80;
    resp_ready_percent[1] = 90;
    start_background();
    repeat (300) @(posedge clk);

    // each kind twice, the second time with every lookup in the main TLB
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) reg_write(REG_CTRL, 32'h2);

      // by VA
      model.open_change();
      remap(pages_a[pass]);
      apply_change();
      invalidate(2'd2, pages_a[pass].asid, pages_a[pass].vmid, pages_a[pass].va);
      model.close_change();
      repeat (200) @(posedge clk);

      // by ASID and VMID
      model.open_change();
      foreach (pages_b[i]) if (i % 2 == pass) remap(pages_b[i]);
      apply_change();
      invalidate(2'd1, ASID_B, VMID_A, 48'h0);
      model.close_change();
      repeat (200) @(posedge clk);

      // all
      model.open_change();
      foreach (pages_a[i]) if (i % 3 == 1 + pass) remap(pages_a[i]);
      remap(pages_b[1 + pass]);
      apply_change();
      invalidate(2'd0, 16'h0, 8'h0, 48'h0);
      model.close_change();
      repeat (200) @(posedge clk);
    end
    reg_write(REG_CTRL, 32'h3);
    stop_background();

    // invalidations remove only what they match
    foreach (pages_a[i]) send(i % 2, same_page(pages_a[i]));
    foreach (pages_b[i]) send(1 - i % 2, same_page(pages_b[i]));
    drain();
    reads_before = axi_reads_total;
    invalidate(2'd2, pages_a[5].asid, pages_a[5].vmid, pages_a[5].va);
    foreach (pages_a[i]) if (i != 5) send(i % 2, same_page(pages_a[i]));
    foreach (pages_b[i]) send(1 - i % 2, same_page(pages_b[i]));
    drain();
    if (axi_reads_total != reads_before) miss("an invalidation by VA made other pages walk again");
    invalidate(2'd1, ASID_B, VMID_A, 48'h0);
    foreach (pages_a[i]) if (i != 5) send(i % 2, same_page(pages_a[i]));
    drain();
    if (axi_reads_total != reads_before) miss("an invalidation by ASID and VMID made pages of other contexts walk again");

    // One page mixed into a stream that evicts it from the micro-TLB every few uses, so that some
    // of its main-TLB lookups are in flight when an invalidation of it arrives.
    hot = new_page(0, 21, 0, 0, 0);
    for (int i = 0; i < 16; i++) others.push_back(new_page(i % 3, 21, 1, 0, 1 + i));
    for (int round = 0; round < 10; round++) begin
      stream_on = 1'b1;
      fork
        eviction_stream(hot, others, round);
      join_none
      repeat ($urandom_range(60, 10)) @(posedge clk);
      model.open_change();
      remap(hot);
      apply_change();
      invalidate(2'd2, hot.asid, hot.vmid, hot.va);
      model.close_change();
      repeat (30) @(posedge clk);
      stream_on = 1'b0;
      for (int n = 0; n < 6; n++) send(n % 2, same_page(hot), 1);
      drain();
    end

    // walks in flight during an invalidation by ASID
    axi_latency_min = 150;
    axi_latency_max = 250;
    for (int i = 0; i < 6; i++) slow_pages.push_back(new_page(0, 12, 0, 0, i));
    foreach (slow_pages[i]) send(i % 2, slow_pages[i]);
    repeat (60) @(posedge clk);
    model.open_change();
    foreach (slow_pages[i]) remap(slow_pages[i]);
    apply_change();
    invalidate(2'd1, ASID_A, VMID_A, 48'h0);
    model.close_change();
    foreach (slow_pages[i]) send(1 - i % 2, same_page(slow_pages[i]));
    drain();
    foreach (slow_pages[i]) send(i % 2, same_page(slow_pages[i]));
    drain();
    axi_latency_min = 4;
    axi_latency_max = 24;

    test_inv_joins_old_walk();

    // context rewrite between two walks of one VA
    root_old = model.allocate_table();
    root_new = model.allocate_table();
    model.set_context(3, '{1'b1, 8'h03, 16'h0005, root_old});
    program_context(3);
    shared_va = context_request(3, make_va(13, 1, 2, 3));
    model.map_page(root_old, shared_va.va, random_page(), 10'h111);
    model.map_page(root_new, shared_va.va, random_page(), 10'h222);
    send(0, shared_va);
    drain();
    model.set_context(3, '{1'b1, 8'h03, 16'h0009, root_new});
    program_context(3);
    shared_va.asid = 16'h0009;
    reads_before = reads_of(descriptor_address(root_new, shared_va.va, 0));
    send(1, shared_va);
    drain();
    if (reads_of(descriptor_address(root_new, shared_va.va, 0)) != reads_before + 1)
      miss("the walk after a context rewrite did not read level 0 of the new root");
    invalidate(2'd1, 16'h0005, 8'h03, 48'h0);
    shared_va.asid = 16'h0005;
    send(0, shared_va);
    drain();

    // walks from level 0 after an invalidation and with the walk cache off
    send(0, new_page(0, 20, 1, 1, 1));
    drain();
    level0 = descriptor_address(model.contexts[0].root, make_va(20, 1, 1, 2), 0);
    reads_before = reads_of(level0);
    invalidate(2'd0, 16'h0, 8'h0, 48'h0);
    send(1, new_page(0, 20, 1, 1, 2));
    drain();
    if (reads_of(level0) != reads_before + 1) miss("the first walk after an invalidation did not start at level 0");
    reg_write(REG_CTRL, 32'h1);
    reads_before = reads_of(level0);
    send(0, new_page(0, 20, 1, 1, 3));
    drain();
    send(1, new_page(0, 20, 1, 1, 4));
    drain();
    if (reads_of(level0) != reads_before + 2) miss("walks with the walk cache off did not each start at level 0");
    reg_write(REG_CTRL, 32'h3);

    // tests from the protocol models
    test_ctx_write_walk_in_flight();
    test_ctx_write_walk_cache_race();
    test_inv_va_beside_held_refill();
    test_micro_fill_during_invalidation();
  endtask

  // A request accepted after an invalidation never joins a walk that started before it.
  task automatic test_inv_joins_old_walk();
    request_t late;
    request_t early;
    logic [39:0] level0;
    int edges;

    begin_test("inv_joins_old_walk");

    // old walk waiting for its leaf, then INV_VA
    late = new_page(0, 12, 0, 1, 9);
    axi_held[leaf_of(late)] = 1'b1;
    send(0, late);
    wait_reads(leaf_of(late), 1, "walk before the invalidation");
    model.open_change();
    remap(late);
    apply_change();
    invalidate(2'd2, late.asid, late.vmid, late.va);
    model.close_change();
    send(1, same_page(late));
    send(0, same_page(late));
    wait_port_idle(1, 3000);
    if (!port_idle(1)) miss("a request after INV_VA waited for the walk that started before it");
    if (reads_of(leaf_of(late)) != 2)
      miss($sformatf("the page read its leaf %0d times, expected one walk before and one after the invalidation", reads_of(leaf_of(late))));
    release_read(leaf_of(late));
    drain();
    send(1, same_page(late));
    drain();
    if (reads_of(leaf_of(late)) != 2) miss("the page walked again after both walks had ended");

    // old walk waiting for level 0, then INV_ALL, and a new request answered while it waits
    early = new_page(1, 22, 0, 0, 110);
    level0 = descriptor_address(model.contexts[1].root, early.va, 0);
    axi_held[level0] = 1'b1;
    send(0, early);
    wait_reads(level0, 1, "walk held at level 0");
    model.open_change();
    remap(early);
    apply_change();
    invalidate(2'd0, 16'h0, 8'h0, 48'h0);
    model.close_change();
    send(1, same_page(early));
    wait_port_idle(1, 3000);
    if (!port_idle(1)) miss("a request after INV_ALL waited for the walk held at level 0");
    if (reads_of(level0) != 2) miss($sformatf("level 0 of the page was read %0d times, expected 2", reads_of(level0)));
    if (!read_in_flight(level0)) miss("the walk held at level 0 ended before the new request was answered");
    release_read(level0);
    drain();
    send(0, same_page(early));
    send(1, same_page(early));
    drain();

    end_test();
  endtask

  // Walks across a context rewrite: no reuse of the old root or of walk-cache entries filled under it.
  task automatic test_ctx_write_walk_in_flight();
    logic [27:0] root_first;
    logic [27:0] root_second;
    logic [47:0] va;
    logic [39:0] held;
    logic [39:0] level0;
    request_t r;
    request_t renamed;
    int level_reads[4];
    int edges;

    begin_test("ctx_write_walk_in_flight");
    root_first = model.allocate_table();
    root_second = model.allocate_table();
    model.set_context(5, '{1'b1, 8'h05, 16'h0055, root_first});
    program_context(5);
    va = make_va(23, 1, 2, 120);
    model.map_page(root_first, va, random_page(), 10'h0F0);
    model.map_page(root_second, va, random_page(), 10'h30F);
    r = context_request(5, va);

    // CTX_ROOT(5) rewritten while a walk under the first root waits for its leaf
    held = model.leaf_address(root_first, va, 3);
    axi_held[held] = 1'b1;
    send(0, r);
    wait_reads(held, 1, "walk under the first root");
    model.open_change();
    model.set_context(5, '{1'b1, 8'h05, 16'h0055, root_second});
    apply_change();
    reg_write(REG_CTX_BASE + 8'd11, {4'h0, root_second});
    model.close_change();
    for (int l = 0; l < 4; l++) level_reads[l] = reads_of(model.leaf_address(root_second, va, l));
    send(1, same_page(r));
    wait_port_idle(1, 3000);
    if (!port_idle(1)) miss("a request after CTX_ROOT(5) waited for the walk under the first root");
    for (int l = 0; l < 4; l++)
      if (reads_of(model.leaf_address(root_second, va, l)) != level_reads[l] + 1)
        miss($sformatf("the walk after CTX_ROOT(5) read level %0d of the new root %0d times", l,
                       reads_of(model.leaf_address(root_second, va, l)) - level_reads[l]));
    if (!read_in_flight(held)) miss("the walk under the first root ended before the second walk");

    // the old walk answers its own request and installs nothing
    release_read(held);
    drain();
    send(0, same_page(r));
    send(1, same_page(r));
    drain();
    if (reads_of(model.leaf_address(root_second, va, 3)) != level_reads[3] + 1)
      miss("the page walked again after both walks had ended");

    // CTX_ID(5) moved to another ASID while a walk of the old ASID waits for its leaf
    va = make_va(23, 1, 2, 121);
    model.map_page(root_second, va, random_page(), 10'h0CC);
    r = context_request(5, va);
    held = model.leaf_address(root_second, va, 3);
    level0 = model.leaf_address(root_second, va, 0);
    axi_held[held] = 1'b1;
    send(0, r);
    wait_reads(held, 1, "walk of the old ASID");
    model.open_change();
    model.set_context(5, '{1'b1, 8'h05, 16'h0056, root_second});
    apply_change();
    reg_write(REG_CTX_BASE + 8'd10, {1'b1, 7'h0, 8'h05, 16'h0056});
    model.close_change();
    level_reads[0] = reads_of(level0);
    renamed = '{same_page(r).va, 16'h0056, 8'h05};
    send(1, renamed);
    wait_port_idle(1, 3000);
    if (!port_idle(1)) miss("a request of the new ASID waited for the walk of the old ASID");
    if (reads_of(level0) != level_reads[0] + 1)
      miss("the walk of the new ASID did not read level 0, so it used walk-cache entries filled before CTX_ID(5)");
    release_read(held);
    drain();

    // The old ASID now has no context, and its walk in flight must not have installed the page.
    send(0, same_page(r));
    send(1, same_page(renamed));
    drain();
    if (reads_of(held) != 2) miss($sformatf("the leaf was read %0d times, expected one walk for each ASID", reads_of(held)));
    end_test();
  endtask

  // Misses of a newly mapped ASID in the first cycles of its CTX_ID write, after the tables
  // under the walk-cache entries of that context index were replaced.
  task automatic test_ctx_write_walk_cache_race();
    logic [27:0] root;
    logic [27:0] replacement;
    logic [47:0] vas[$];
    logic [47:0] va;
    int first_level0;

    begin_test("ctx_write_walk_cache_race");
    root = model.allocate_table();
    model.set_context(6, '{1'b1, 8'h06, 16'h0066, root});
    program_context(6);
    for (int i = 0; i < 48; i++) begin
      va = make_va(24, 3, 5, 130 + i);
      vas.push_back(va);
      model.map_page(root, va, random_page(), 10'($urandom_range(1023)));
    end

    // walk cache filled along the path of those pages
    va = make_va(24, 3, 5, 178);
    model.map_page(root, va, random_page(), 10'h1A5);
    send(0, context_request(6, va));
    drain();

    // a second table tree hung into the root in place of the first
    replacement = model.allocate_table();
    foreach (vas[i]) model.map_page(replacement, vas[i], random_page(), 10'($urandom_range(1023)));
    model.write_word(descriptor_address(root, vas[0], 0), model.read_word(descriptor_address(replacement, vas[0], 0)));
    first_level0 = reads_of(descriptor_address(root, vas[0], 0));

    // The old ASID loses the entry, so requests before the write see no context.
    model.open_change();
    model.set_context(6, '{1'b1, 8'h06, 16'h0067, root});
    @(negedge cfg_clk);
    fork
      reg_write(REG_CTX_BASE + 8'd12, {1'b1, 7'h0, 8'h06, 16'h0067});
      foreach (vas[i]) send(i % 2, '{vas[i], 16'h0067, 8'h06}, 1);
    join
    model.close_change();
    drain();
    if (reads_of(descriptor_address(root, vas[0], 0)) == first_level0)
      miss("no walk of the new ASID read level 0 after the context write");

    foreach (vas[i]) send(1 - i % 2, '{vas[i], 16'h0067, 8'h06});
    drain();
    end_test();
  endtask

  // INV_VA arrives while a refill of the same page may be decided but not yet written.
  task automatic test_inv_va_beside_held_refill();
    request_t r;
    logic [39:0] leaf;
    int offset;

    begin_test("inv_va_beside_held_refill");
    r = new_page(0, 25, 0, 0, 199);
    reg_write(REG_INV_ID, {8'h0, r.vmid, r.asid});
    reg_write(REG_INV_VA_HI, {16'h0, r.va[47:32]});
    for (int trial = 0; trial < 7; trial++) begin
      offset = trial - 1;
      r = new_page(0, 25, 0, 0, 200 + trial);
      leaf = leaf_of(r);
      axi_held[leaf] = 1'b1;
      send(trial % 2, r);
      wait_reads(leaf, 1, "walk beside INV_VA");
      reg_write(REG_INV_VA_LO, {r.va[31:12], 12'h0});
      model.open_change();
      remap(r);
      apply_change();

      // cfg_req rises two cfg_clk periods, 16 clk edges, after this negedge
      @(negedge cfg_clk);
      fork
        reg_write(REG_INV_CMD, 32'h2);
        begin
          repeat (16 + offset) @(posedge clk);
          release_read(leaf);
        end
      join
      model.close_change();
      drain();

      send(0, same_page(r));
      send(1, same_page(r));
      drain();
      if (reads_of(leaf) != 2)
        miss($sformatf("R beat %0d edges after the INV_CMD request: the page read its leaf %0d times, expected 2",
                       offset, reads_of(leaf)));
    end
    end_test();
  endtask

  // Main-TLB hits of a page on the port whose micro-TLB lacks it, while an INV_VA of that page runs.
  task automatic test_micro_fill_during_invalidation();
    request_t r;
    int offset;

    begin_test("micro_fill_during_invalidation");
    r = new_page(1, 26, 0, 0, 229);
    reg_write(REG_INV_ID, {8'h0, r.vmid, r.asid});
    reg_write(REG_INV_VA_HI, {16'h0, r.va[47:32]});
    for (int trial = 0; trial < 9; trial++) begin
      offset = trial;
      r = new_page(1, 26, 0, 0, 230 + trial);
      send(1, r);
      drain();
      reg_write(REG_INV_VA_LO, {r.va[31:12], 12'h0});
      model.open_change();
      remap(r);
      apply_change();
      @(negedge cfg_clk);
      fork
        reg_write(REG_INV_CMD, 32'h2);
        begin
          repeat (16 + offset) @(posedge clk);
          for (int n = 0; n < 3; n++) send(0, same_page(r));
        end
      join
      model.close_change();
      drain();

      for (int n = 0; n < 3; n++) begin
        send(0, same_page(r));
        send(1, same_page(r));
      end
      drain();
      if (reads_of(leaf_of(r)) != 2)
        miss($sformatf("hits %0d edges after the INV_CMD request: the page read its leaf %0d times, expected 2",
                       offset, reads_of(leaf_of(r))));
    end
    end_test();
  endtask

  // error injection run
  int next_region = 40;

  function automatic request_t fresh_region_page(int index);
    next_region++;
    return new_page(index, next_region, 0, 0, 0);
  endfunction

  task automatic walk_beside(int index, int p);
    send(p, new_page(index, next_region, 1, 0, 0));
    drain();
    send(p, new_page(index, next_region, 0, 1, 0));
    drain();
    send(p, new_page(index, next_region, 0, 0, 1));
    drain();
  endtask

  task automatic expect_counter(logic [7:0] address, int minimum, int maximum, string what);
    int value;
    read_counter(address, value);
    if (value < minimum || value > maximum)
      miss($sformatf("%s counter %02h is %0d, expected %0d to %0d", what, address, value, minimum, maximum));
  endtask

  task automatic recovery_window_open();
    cfg_relaxed = 1'b1;
    recovery_allowed = 1'b1;
  endtask

  task automatic recovery_window_close(int noncode_before, string what);
    int edges;
    edges = 0;
    while (err_noncode_cycles == noncode_before && edges < 4000) begin
      @(posedge clk);
      edges++;
    end
    if (err_noncode_cycles == noncode_before) miss($sformatf("%s: err_pair never left the alternating code", what));
    wait_recovery_end();
    repeat (8) @(posedge clk);
    recovery_allowed = 1'b0;
    cfg_relaxed = 1'b0;
  endtask

  task automatic test_errors();
    request_t pages[$];
    request_t r;
    int noncode_before;
    longint sweep_edges;

    standard_contexts();
    for (int i = 0; i < 12; i++) pages.push_back(new_page(i % 3, 14, 0, 0, i));
    foreach (pages[i]) background_pool.push_back(pages[i]);

    // mismatch in mid-traffic
    clear_counters();
    resp_ready_percent[0] = 75;
    resp_ready_percent[1] = 85;
    axi_arready_percent = 70;
    start_background();
    repeat (200) @(posedge clk);
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    for (int i = 0; i < 4; i++) send(i % 2, fresh_region_page(i % 3));
    reg_write(REG_ERR_INJ, 32'h01);
    recovery_window_close(noncode_before, "injected mismatch");
    repeat (200) @(posedge clk);
    stop_background();
    expect_status(ST_LOCKSTEP_ERR, 1'b1, "after an injected mismatch");
    expect_counter(REG_CNT_RECOVERY, 1, 1, "recoveries after one mismatch");
    expect_status(ST_STRAY_R, 1'b0, "after a recovery with walks in flight");
    reg_write(REG_STATUS, 32'h1);
    expect_status(ST_LOCKSTEP_ERR, 1'b0, "after clearing LOCKSTEP_ERR");

    // mismatches at random moments, with walks starting around them
    reg_write(REG_CNT_RECOVERY, 32'h0);
    start_background();
    for (int k = 0; k < 4; k++) begin
      repeat ($urandom_range(200, 20)) @(posedge clk);
      for (int i = 0; i < 3; i++) send(i % 2, fresh_region_page(i % 3));
      repeat ($urandom_range(40)) @(posedge clk);
      noncode_before = err_noncode_cycles;
      recovery_window_open();
      reg_write(REG_ERR_INJ, 32'h01);
      recovery_window_close(noncode_before, "mismatch at a random moment");
    end
    stop_background();
    expect_counter(REG_CNT_RECOVERY, 4, 4, "recoveries after four mismatches");
    reg_write(REG_STATUS, 32'h1FF);
    axi_arready_percent = 100;
    resp_ready_percent[0] = 100;
    resp_ready_percent[1] = 100;

    // port-queue single error
    clear_counters();
    reg_write(REG_ERR_INJ, 32'h20);
    send(0, same_page(pages[0]));
    drain();
    expect_status(ST_PQ_CE, 1'b1, "after a port-queue single error");
    expect_counter(REG_CNT_CE, 1, 1, "corrected errors after a port-queue single error");
    clear_counters();
    reg_write(REG_ERR_INJ, 32'h20);
    reg_write(REG_ERR_INJ, 32'h20);
    send(1, same_page(pages[2]));
    drain();
    send(0, same_page(pages[4]));
    drain();
    expect_counter(REG_CNT_CE, 1, 1, "corrected errors after two writes of one injection");

    // port-queue double error, answered with fault 4'hD and no recovery
    clear_counters();
    reg_write(REG_ERR_INJ, 32'h40);
    r = same_page(pages[1]);
    send(1, r);
    fault_d_allowed = 1;
    fault_d_seen = 0;
    drain();
    if (fault_d_seen != 1) miss("a port-queue double error was not answered with fault 4'hD");
    fault_d_allowed = 0;
    expect_status(ST_PQ_UE, 1'b1, "after a port-queue double error");
    expect_status(ST_LOCKSTEP_ERR, 1'b0, "after a port-queue double error");
    expect_counter(REG_CNT_UE, 1, 1, "uncorrectable errors after a port-queue double error");
    expect_counter(REG_CNT_RECOVERY, 0, 0, "recoveries after a port-queue double error");

    // one fault 4'hD in mid-traffic, order kept
    start_background();
    repeat (100) @(posedge clk);
    fault_d_seen = 0;
    fault_d_allowed = 1;
    reg_write(REG_ERR_INJ, 32'h40);
    repeat (300) @(posedge clk);
    stop_background();
    if (fault_d_seen != 1) miss($sformatf("port-queue double error in traffic gave %0d fault 4'hD responses", fault_d_seen));

    // fault 4'hD while main-TLB results of the same port are leaving
    reg_write(REG_CTRL, 32'h2);
    for (int k = 0; k < 3; k++) begin
      fault_d_seen = 0;
      fault_d_allowed = 1;
      for (int n = 0; n < 150; n++) send(k % 2, same_page(pages[n % 12]));
      repeat (20 + 7 * k) @(posedge clk);
      reg_write(REG_ERR_INJ, 32'h40);
      drain();
      if (fault_d_seen != 1) miss($sformatf("port-queue double error in a main-TLB stream gave %0d fault 4'hD responses", fault_d_seen));
    end
    reg_write(REG_CTRL, 32'h3);
    fault_d_allowed = 0;

    // main-TLB single and double errors, looked up with the micro-TLBs off
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_STATUS, 32'h1FF);
    clear_counters();
    reg_write(REG_ERR_INJ, 32'h02);
    r = fresh_region_page(0);
    send(0, r);
    drain();
    send(1, same_page(r));
    send(0, same_page(r));
    drain();
    expect_status(ST_TLB_CE, 1'b1, "after a main-TLB single error");
    expect_counter(REG_CNT_CE, 2, 2, "corrected errors after two lookups of a single-error entry");
    reg_write(REG_ERR_INJ, 32'h04);
    r = fresh_region_page(1);
    send(1, r);
    drain();
    send(0, same_page(r));
    drain();
    send(1, same_page(r));
    drain();
    expect_status(ST_TLB_UE, 1'b1, "after a main-TLB double error");
    expect_counter(REG_CNT_UE, 1, 1, "uncorrectable errors after a main-TLB double error");
    expect_status(ST_LOCKSTEP_ERR, 1'b0, "after main-TLB errors");
    reg_write(REG_CTRL, 32'h3);

    // walk-cache single and double errors
    reg_write(REG_STATUS, 32'h1FF);
    reg_write(REG_ERR_INJ, 32'h08);
    r = fresh_region_page(2);
    send(0, r);
    drain();
    walk_beside(2, 0);
    expect_status(ST_WC_CE, 1'b1, "after a walk-cache single error");
    reg_write(REG_ERR_INJ, 32'h10);
    r = fresh_region_page(0);
    send(1, r);
    drain();
    walk_beside(0, 1);
    expect_status(ST_WC_UE, 1'b1, "after a walk-cache double error");
    expect_status(ST_LOCKSTEP_ERR, 1'b0, "after walk-cache errors");

    // The two seeds share these two tests to keep the run short.
    if (seed % 2 == 1) test_tlb_errors_every_way();
    else test_counter_clear_each(pages);

    // tests from the protocol models
    test_held_response_upset(pages);
    test_status_read_at_recovery(pages);
    test_held_control_upset(pages);
    test_recovery_shadow_upset(pages);
    test_recovery_reads_outstanding(pages);
    test_recovery_register_write();
    test_mismatch_during_invalidation(pages);
    foreach (pages[i]) send(i % 2, same_page(pages[i]));
    drain();

    // register copy, split between the seeds like the tests above
    if (seed % 2 == 1) begin
      test_copy_double_error();
      test_copy_error_reload();
    end else begin
      test_copy_single_error();
      test_copy_error_meets_write();
    end
  endtask

  // register copy errors
  function automatic logic [7:0] ctx_id_address(int index);
    return REG_CTX_BASE + 8'(2 * index);
  endfunction

  function automatic logic [7:0] ctx_root_address(int index);
    return REG_CTX_BASE + 8'(2 * index + 1);
  endfunction

  task automatic expect_context(int index, string what);
    context_t entry;
    entry = model.contexts[index];
    reg_expect(ctx_id_address(index), 32'hFFFF_FFFF, {entry.valid, 7'h0, entry.vmid, entry.asid},
               $sformatf("CTX_ID(%0d) %s", index, what));
    reg_expect(ctx_root_address(index), 32'hFFFF_FFFF, {4'h0, entry.root}, $sformatf("CTX_ROOT(%0d) %s", index, what));
  endtask

  // The counters are compared in four states, since an unknown count would convert to 0.
  task automatic expect_copy_flags(logic [31:0] sticky, int corrected, int uncorrectable, string what);
    reg_expect(REG_STATUS, STATUS_STICKY, sticky, what);
    reg_expect(REG_CNT_CE, 32'hFFFF_FFFF, corrected, {"CNT_CE ", what});
    reg_expect(REG_CNT_UE, 32'hFFFF_FFFF, uncorrectable, {"CNT_UE ", what});
  endtask

  task automatic clear_copy_flags();
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_write(REG_CNT_CE, 32'h0);
    reg_write(REG_CNT_UE, 32'h0);
  endtask

  // Words that the start-up of the register copy reads are never reported, even from unknown flops.
  task automatic expect_clean_reset(string what);
    reg_expect(REG_STATUS, ~STATUS_LIVE, 32'h0, {"STATUS ", what});
    reg_expect(REG_CNT_CE, 32'hFFFF_FFFF, 32'h0, {"CNT_CE ", what});
    reg_expect(REG_CNT_UE, 32'hFFFF_FFFF, 32'h0, {"CNT_UE ", what});
  endtask

  // A walk under the context shows the word that both shadows hold.
  task automatic walk_under(int index, int p);
    send(p, fresh_region_page(index));
    drain();
  endtask

  // A CTX_ID or CTX_ROOT write that finds a double error is refused and leaves the invalid entry.
  task automatic test_copy_double_error();
    logic [27:0] root;
    request_t probe;

    begin_test("copy_double_error");
    clear_copy_flags();

    // the CTX_ROOT(2) write takes the error, the CTX_ID(2) write finds it
    root = model.allocate_table();
    model.set_context(2, '{1'b1, VMID_B, ASID_A, root});
    probe = fresh_region_page(2);
    reg_write(REG_ERR_INJ, INJ_COPY_DOUBLE);
    reg_write(ctx_root_address(2), {4'h0, root});
    reg_write(ctx_id_address(2), {1'b1, 7'h0, VMID_B, ASID_A});
    model.set_context(2, '0);
    send(1, probe);
    drain();
    expect_context(2, "after a CTX_ID write found a double error");
    expect_copy_flags(32'h100, 0, 1, "after a CTX_ID write found a double error");

    // the same through a CTX_ROOT write, after a CTX_ID write made the entry valid with root 0
    reg_write(REG_ERR_INJ, INJ_COPY_DOUBLE);
    reg_write(ctx_id_address(2), {1'b1, 7'h0, VMID_B, ASID_A});
    reg_write(ctx_root_address(2), {4'h0, root});
    send(0, same_page(probe));
    drain();
    expect_context(2, "after a CTX_ROOT write found a double error");
    expect_copy_flags(32'h100, 0, 2, "after a CTX_ROOT write found a double error");
    end_test();
  endtask

  // The reload after a mismatch corrects a single error and drops an entry with a double error.
  task automatic test_copy_error_reload();
    request_t dropped;
    int noncode_before;

    begin_test("copy_error_reload");
    clear_copy_flags();
    reg_write(REG_CNT_RECOVERY, 32'h0);
    for (int i = 5; i < 7; i++) begin
      model.set_context(i, '{1'b1, 8'h10 + 8'(i), 16'h0100 + 16'(i), model.allocate_table()});
      reg_write(ctx_root_address(i), {4'h0, model.contexts[i].root});
      reg_write(REG_ERR_INJ, i == 5 ? INJ_COPY_DOUBLE : INJ_COPY_SINGLE);
      reg_write(ctx_id_address(i), {1'b1, 7'h0, model.contexts[i].vmid, model.contexts[i].asid});
    end
    dropped = fresh_region_page(5);
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    reg_write(REG_ERR_INJ, 32'h01);
    recovery_window_close(noncode_before, "mismatch with errors in the register copy");
    model.set_context(5, '0);
    expect_copy_flags(32'h301, 1, 1, "after a reload of words with a single and a double error");
    expect_counter(REG_CNT_RECOVERY, 1, 1, "recoveries after one mismatch");

    // the reload wrote both words back clean
    reg_write(REG_STATUS, STATUS_STICKY);
    expect_context(6, "after the reload corrected it");
    expect_context(5, "after the reload found a double error");
    expect_copy_flags(32'h0, 1, 1, "after reads of the words that the reload wrote back");
    walk_under(6, 0);
    send(1, dropped);
    drain();
    end_test();
  endtask

  task automatic test_copy_single_error();
    begin_test("copy_single_error");
    clear_copy_flags();

    // The CTX_ID(4) write takes the error, so the copy holds root bit 12 inverted.
    model.set_context(4, '{1'b1, 8'h14, 16'h0144, model.allocate_table()});
    reg_write(ctx_root_address(4), {4'h0, model.contexts[4].root});
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
    reg_write(ctx_id_address(4), {1'b1, 7'h0, 8'h14, 16'h0144});
    reg_expect(ctx_root_address(4), 32'hFFFF_FFFF, {4'h0, model.contexts[4].root}, "CTX_ROOT(4) with a single error");
    expect_copy_flags(32'h200, 1, 0, "after a read of a context word with a single error");

    // The first read wrote the word back, so no read after it finds the error.
    reg_write(REG_STATUS, 32'h200);
    expect_context(4, "after the write-back");
    expect_copy_flags(32'h0, 1, 0, "after reads of a written-back context word");
    walk_under(4, 0);

    // CTRL is read by every access outside the context registers. A STATUS write whose own read
    // finds the error leaves COPY_CE set, and a CNT_CE write clears the count without that error.
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_STATUS, 32'h200);
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_CNT_CE, 32'h0);
    expect_copy_flags(32'h200, 0, 0, "after STATUS and CNT_CE writes found single errors in CTRL");

    // The second ERR_INJ write finds the single error and writes it back, and its requests must
    // wait for the next CTRL write.
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE | INJ_COPY_DOUBLE);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after the write-back of a single error");
    expect_copy_flags(32'h200, 1, 0, "after the write-back of a single error in CTRL");

    // Both requests make one double error, which is never corrected. Each access counts it until
    // a CTRL write replaces the word.
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with a double error, read uncorrected");
    reg_write(REG_CTRL, 32'h3);
    expect_copy_flags(32'h300, 1, 2, "after a read and a write of CTRL with a double error");
    reg_write(REG_STATUS, 32'h300);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after a write replaced a double error");
    expect_copy_flags(32'h0, 1, 2, "after a write replaced a double error in CTRL");
    end_test();
  endtask

  // A single error meets a CTX_ID write, whose merged word takes the corrected root.
  task automatic test_copy_error_meets_write();
    begin_test("copy_error_meets_write");
    clear_copy_flags();
    model.set_context(5, '{1'b1, 8'h15, 16'h0155, model.allocate_table()});
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
    reg_write(ctx_root_address(5), {4'h0, model.contexts[5].root});
    reg_write(ctx_id_address(5), {1'b1, 7'h0, 8'h15, 16'h0155});
    expect_copy_flags(32'h200, 1, 0, "after a CTX_ID write found a single error");
    reg_write(REG_STATUS, 32'h200);
    expect_context(5, "after a CTX_ID write merged a corrected word");
    expect_copy_flags(32'h0, 1, 0, "after reads of a merged word");
    walk_under(5, 0);
    end_test();
  endtask

  // A mismatch lands within a few edges of a CTX_ROOT write reaching the copies. The upset of
  // context 0 sets the moment: it shows at the level-0 read of a walk under that context.
  task automatic test_recovery_register_write();
    request_t probe;
    logic [27:0] root;
    int trials;
    int noncode_before;
    longint nearest;
    longint farthest;
    longint distance;
    longint request_edge;

    begin_test("recovery_register_write");
    model.set_context(7, '{1'b1, 8'h07, 16'h0077, model.allocate_table()});
    program_context(7);
    reg_write(REG_CNT_RECOVERY, 32'h0);
    nearest = 1000;
    farthest = -1000;
    // The two error seeds share the sweep, one taking the even offsets and the other the odd.
    trials = 0;
    for (int offset = -24 + seed % 2; offset <= -8; offset += 2) begin
      trials++;
      root = model.allocate_table();
      probe = fresh_region_page(0);
      reg_write(REG_ERR_INJ, 32'h80);
      noncode_before = err_noncode_cycles;
      recovery_window_open();
      model.set_context(7, '{1'b1, 8'h07, 16'h0077, root});

      // cfg_req rises four cfg_clk periods, 32 clk edges, after this negedge
      @(negedge cfg_clk);
      fork
        begin
          repeat (2) @(negedge cfg_clk);
          reg_write(REG_CTX_BASE + 8'd15, {4'h0, root});
        end
        begin
          repeat (32 + offset) @(posedge clk);
          send(trials % 2, probe);
        end
      join
      request_edge = cfg_req_edge;
      recovery_window_close(noncode_before, "mismatch beside a CTX_ROOT write");
      distance = noncode_start_edge - request_edge;
      if (distance < nearest) nearest = distance;
      if (distance > farthest) farthest = distance;
      drain();

      // both copies must now walk under the new root
      send(1 - trials % 2, new_page(7, 27, 0, 0, trials));
      drain();
    end
    expect_counter(REG_CNT_RECOVERY, trials, trials, "recoveries after upsets beside a CTX_ROOT write");
    $display("recovery_register_write: mismatches from %0d to %0d edges after the CTX_ROOT request rose", nearest, farthest);
    end_test();
  endtask

  task automatic test_recovery_shadow_upset(request_t resident[$]);
    request_t r;
    int noncode_before;

    begin_test("recovery_shadow_upset");
    foreach (resident[i]) send(i % 2, same_page(resident[i]));
    drain();
    clear_counters();
    reg_write(REG_STATUS, 32'h1FF);
    reg_write(REG_ERR_INJ, 32'h80);

    // hits under context 0 and walks under the others leave the upset unseen
    foreach (resident[i]) send(1 - i % 2, same_page(resident[i]));
    send(0, fresh_region_page(1));
    send(1, fresh_region_page(2));
    drain();
    expect_counter(REG_CNT_RECOVERY, 0, 0, "recoveries before a walk under context 0");
    expect_status(ST_LOCKSTEP_ERR, 1'b0, "before a walk under context 0");

    // the next walk under context 0 finds it
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    r = fresh_region_page(0);
    send(0, r);
    send(1, same_page(resident[1]));
    drain();
    recovery_window_close(noncode_before, "shadow upset");
    expect_counter(REG_CNT_RECOVERY, 1, 1, "recoveries after a shadow upset");
    expect_status(ST_LOCKSTEP_ERR, 1'b1, "after a shadow upset");

    // the reload repaired the shadow
    send(1, fresh_region_page(0));
    send(0, same_page(r));
    drain();
    expect_counter(REG_CNT_RECOVERY, 1, 1, "recoveries after the reload of the shadow");
    end_test();
  endtask

  // Four walks wait on a slow L2 when a mismatch arrives. The err_pair monitor checks the reads at the end.
  task automatic test_recovery_reads_outstanding(request_t resident[$]);
    int noncode_before;
    int edges;

    begin_test("recovery_reads_outstanding");
    reg_write(REG_STATUS, 32'h1FF);
    for (int round = 0; round < 2; round++) begin
      axi_latency_min = 300;
      axi_latency_max = 400;
      axi_reorder = (round == 1);
      axi_arready_percent = round == 0 ? 100 : 40;

      // Two walks and ten hits fill each port's queue, so that the replay reads every entry.
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < 12; n++) begin
          if (n % 6 == 0) send(p, fresh_region_page((n + p) % 3));
          else send(p, same_page(resident[n % resident.size()]));
        end
      end
      edges = 0;
      while (axi_outstanding.size() < 4 && edges < 2000) begin
        @(posedge clk);
        edges++;
      end
      if (axi_outstanding.size() < 4) miss("four walks were not waiting on the L2");
      check_reads_at_recovery_end = 1'b1;
      recovery_ends_checked = 0;
      noncode_before = err_noncode_cycles;
      recovery_window_open();
      reg_write(REG_ERR_INJ, 32'h01);
      axi_latency_min = 4;
      axi_latency_max = 24;
      recovery_window_close(noncode_before, "mismatch with four reads outstanding");
      check_reads_at_recovery_end = 1'b0;
      if (recovery_ends_checked != 1) miss($sformatf("%0d ends of recovery were seen, expected 1", recovery_ends_checked));
      drain();
    end
    axi_reorder = 1'b0;
    axi_arready_percent = 100;
    expect_status(ST_STRAY_R, 1'b0, "after recoveries with reads outstanding");
    expect_status(ST_PQ_CE, 1'b0, "after replays of full port queues");
    expect_status(ST_PQ_UE, 1'b0, "after replays of full port queues");
    end_test();
  endtask

  // An upset found in the middle of INV_VA, INV_ALL and the reset sweep.
  task automatic test_mismatch_during_invalidation(request_t targets[$]);
    request_t target;
    request_t probe;
    request_t r;
    int trials;
    int noncode_before;
    int overlapped;
    int reads_before;
    longint request_edge;
    longint ack_edge;
    longint sweep_edges;

    begin_test("mismatch_during_invalidation");
    overlapped = 0;
    trials = 0;
    reg_write(REG_INV_ID, {8'h0, targets[1].vmid, targets[1].asid});
    reg_write(REG_INV_VA_HI, {16'h0, targets[1].va[47:32]});
    for (int offset = -19 + seed % 2; offset <= -3; offset += 2) begin
      target = targets[1 + 3 * (trials % 4)];
      trials++;
      send(0, same_page(target));
      send(1, same_page(target));
      drain();
      reg_write(REG_INV_VA_LO, {target.va[31:12], 12'h0});
      reg_write(REG_ERR_INJ, 32'h80);
      probe = fresh_region_page(0);
      model.open_change();
      remap(target);
      apply_change();
      noncode_before = err_noncode_cycles;
      recovery_window_open();
      @(negedge cfg_clk);
      fork
        begin
          repeat (2) @(negedge cfg_clk);
          reg_write(REG_INV_CMD, 32'h2);
        end
        begin
          repeat (32 + offset) @(posedge clk);
          send(trials % 2, probe);
        end
      join
      request_edge = cfg_req_edge;
      ack_edge = cfg_ack_edge;
      model.close_change();
      recovery_window_close(noncode_before, "mismatch beside INV_VA");
      drain();
      if (noncode_start_edge > request_edge && noncode_start_edge < ack_edge) overlapped++;

      reads_before = reads_of(leaf_of(target));
      send(0, same_page(target));
      send(1, same_page(target));
      drain();
      if (reads_of(leaf_of(target)) != reads_before + 1)
        miss($sformatf("mismatch %0d edges after the INV_CMD request: the page walked %0d times after the acknowledge",
                       noncode_start_edge - request_edge, reads_of(leaf_of(target)) - reads_before));
    end
    $display("mismatch_during_invalidation: %0d of %0d mismatches fell between the INV_CMD request and its acknowledge",
             overlapped, trials);
    if (overlapped == 0) miss("no mismatch fell between the INV_CMD request and its acknowledge");

    // INV_ALL, with a walk under context 0 started while it runs
    reg_write(REG_STATUS, 32'h1FF);
    reg_write(REG_ERR_INJ, 32'h80);
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    r = fresh_region_page(0);
    noncode_during_command = 1'b0;
    model.open_change();
    remap(targets[0]);
    remap(targets[1]);
    apply_change();
    fork
      invalidate(2'd0, 16'h0, 8'h0, 48'h0);
      begin
        while (!(cfg_req && cfg_addr == REG_INV_CMD)) @(posedge clk);
        repeat (40) @(posedge clk);
        send(0, r);
      end
    join
    model.close_change();
    drain();
    recovery_window_close(noncode_before, "mismatch during an invalidation");
    if (!noncode_during_command) miss("the shadow upset was not found while the invalidation command was pending");
    send(1, same_page(targets[0]));
    send(0, same_page(targets[1]));
    drain();

    // the reset sweep, timed against a clean sweep
    assert_rst_n(6);
    wait_ports_ready();
    sweep_edges = edge_count - release_edge;
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    assert_rst_n(6);
    first_noncode_edge = 0;
    send(0, targets[0]);
    reg_write(REG_ERR_INJ, 32'h01);
    wait_ports_ready();
    recovery_window_close(noncode_before, "mismatch during the reset sweep");
    if (first_noncode_edge == 0 || first_noncode_edge - release_edge >= sweep_edges)
      miss($sformatf("the injected mismatch came %0d edges after the reset, the sweep takes %0d",
                     first_noncode_edge - release_edge, sweep_edges));
    restore_contexts();
    end_test();
  endtask

  // A single and a double error in an entry of each main-TLB way. A set with k valid pages takes
  // its next refill into way k, so the injected write lands in a known way.
  task automatic test_tlb_errors_every_way();
    request_t filled[$];
    request_t target;
    int errors_before;

    begin_test("tlb_errors_every_way");
    reg_write(REG_CTRL, 32'h2);
    for (int way = 0; way < 4; way++) begin
      for (int kind = 0; kind < 2; kind++) begin
        filled.delete();
        for (int w = 0; w < way; w++) filled.push_back(new_page(w % 3, 32, way, w, 380 + 8 * kind + way));
        foreach (filled[i]) send(0, filled[i]);
        drain();
        reg_write(REG_STATUS, 32'h1FF);
        read_counter(kind == 0 ? REG_CNT_CE : REG_CNT_UE, errors_before);
        reg_write(REG_ERR_INJ, kind == 0 ? 32'h02 : 32'h04);
        target = new_page(way % 3, 32, way, 3, 380 + 8 * kind + way);
        send(1, target);
        drain();
        send(0, same_page(target));
        drain();
        send(1, same_page(target));
        drain();
        if (kind == 0) begin
          expect_status(ST_TLB_CE, 1'b1, $sformatf("after a single error in way %0d", way));
          expect_counter(REG_CNT_CE, errors_before + 2, errors_before + 2,
                         $sformatf("corrected errors after two lookups of way %0d", way));
          if (reads_of(leaf_of(target)) != 1)
            miss($sformatf("a page with a single error in way %0d walked %0d times", way, reads_of(leaf_of(target))));
        end else begin
          expect_status(ST_TLB_UE, 1'b1, $sformatf("after a double error in way %0d", way));
          expect_counter(REG_CNT_UE, errors_before + 1, errors_before + 1,
                         $sformatf("uncorrectable errors after a double error in way %0d", way));
          if (reads_of(leaf_of(target)) != 2)
            miss($sformatf("a page with a double error in way %0d walked %0d times, expected 2", way, reads_of(leaf_of(target))));
        end
        foreach (filled[i]) send(1, same_page(filled[i]));
        drain();
        foreach (filled[i])
          if (reads_of(leaf_of(filled[i])) != 1) miss($sformatf("a page beside way %0d walked again", way));
      end
    end
    expect_status(ST_LOCKSTEP_ERR, 1'b0, "after errors in every way");
    reg_write(REG_CTRL, 32'h3);
    end_test();
  endtask

  // A write to one counter clears that counter alone.
  task automatic test_counter_clear_each(request_t resident[$]);
    request_t r;
    int values[7];
    int seen;
    int noncode_before;

    begin_test("counter_clear_each");
    clear_counters();
    foreach (resident[i]) send(i % 2, same_page(resident[i]));
    send(0, fresh_region_page(1));
    send(1, '{make_va(4, 0, 0, 103), ASID_NONE, VMID_B});
    drain();
    reg_write(REG_CTRL, 32'h2);
    foreach (resident[i]) send(1 - i % 2, same_page(resident[i]));
    drain();
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_ERR_INJ, 32'h20);
    send(0, same_page(resident[0]));
    drain();
    fault_d_seen = 0;
    fault_d_allowed = 1;
    reg_write(REG_ERR_INJ, 32'h40);
    send(1, same_page(resident[1]));
    drain();
    fault_d_allowed = 0;
    if (fault_d_seen != 1) miss("the port-queue double error was not answered with fault 4'hD");
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    reg_write(REG_ERR_INJ, 32'h01);
    recovery_window_close(noncode_before, "mismatch before the counter writes");

    for (int k = 0; k < 7; k++) begin
      read_counter(REG_CNT_UTLB_HIT + 8'(k), values[k]);
      if (values[k] == 0) miss($sformatf("counter %02h did not count", REG_CNT_UTLB_HIT + 8'(k)));
    end
    for (int k = 0; k < 7; k++) begin
      reg_write(REG_CNT_UTLB_HIT + 8'(k), 32'h1234_5678);
      values[k] = 0;
      for (int j = 0; j < 7; j++) begin
        read_counter(REG_CNT_UTLB_HIT + 8'(j), seen);
        if (seen != values[j])
          miss($sformatf("after a write to counter %02h, counter %02h reads %0d, expected %0d", REG_CNT_UTLB_HIT + 8'(k),
                         REG_CNT_UTLB_HIT + 8'(j), seen, values[j]));
      end
    end
    end_test();
  endtask

  // ERR_INJ bit 8 flips PA bit 12 of the next response after its check bits were computed. The
  // check before the port must catch it, so the bench never sees the flipped value.
  task automatic test_held_response_upset(request_t resident[$]);
    int recoveries;
    int noncode_before;

    begin_test("held_response_upset");
    for (int walk = 0; walk < 2; walk++) begin
      reg_write(REG_STATUS, 32'h1FF);
      read_counter(REG_CNT_RECOVERY, recoveries);
      reg_write(REG_ERR_INJ, 32'h100);
      noncode_before = err_noncode_cycles;
      recovery_window_open();
      if (walk == 0) send(walk, same_page(resident[0]));
      else send(walk, fresh_region_page(2));
      drain();
      recovery_window_close(noncode_before, "response upset in hold stage 3");
      expect_status(ST_INTERNAL_ERR, 1'b1, "after a response upset in hold stage 3");
      expect_status(ST_LOCKSTEP_ERR, 1'b0, "after a response upset in hold stage 3");
      expect_counter(REG_CNT_RECOVERY, recoveries + 1, recoveries + 1, "recoveries after a response upset");
    end
    end_test();
  endtask

  // A STATUS read meets a recovery started by an upset response, at a distance d in clk edges
  // from the read request to the first non-code err_pair. An access starts only while no recovery
  // runs and then completes, returning RECOVERY_ACTIVE as it is two edges after its start. The
  // bench cannot see the start edge, but a read that had to wait is acknowledged later than a
  // plain one, so the largest d that still waits marks it. We look for that d first and then
  // place trials on both sides of it.
  bit status_waited[int];
  bit status_after_recovery[int];
  logic [31:0] status_value[int];
  string status_results;

  task automatic test_status_read_at_recovery(request_t resident[$]);
    logic [31:0] status;
    int plain_latency;
    int offset;
    int distance;
    int wanted;
    int last_wait;
    int trials;
    int targets[$];
    bit found;

    begin_test("status_read_at_recovery");
    status_waited.delete();
    status_after_recovery.delete();
    status_value.delete();
    status_results = "";
    reg_read(REG_STATUS, status);
    plain_latency = int'(cfg_ack_edge - cfg_req_edge);

    // Step from a first guess until one distance waits and the next does not, then try a request
    // that rises while recovery runs and the three distances after the last wait.
    offset = -4;
    wanted = 0;
    last_wait = 0;
    found = 1'b0;
    trials = 0;
    do begin
      status_read_trial(resident[trials % resident.size()], trials % 2, offset, plain_latency, distance);
      trials++;
      if (!found) begin
        if (distance == wanted || trials == 1) wanted = status_waited[distance] ? distance + 1 : distance - 1;
        if (status_waited.exists(wanted) && status_waited[wanted] != status_waited[distance]) begin
          found = 1'b1;
          last_wait = status_waited[distance] ? distance : wanted;
          targets = '{-1, last_wait + 1, last_wait + 2, last_wait + 3};
        end
      end
      if (found) begin
        while (targets.size() > 0 && status_waited.exists(targets[0])) void'(targets.pop_front());
        if (targets.size() > 0) wanted = targets[0];
      end
      offset += wanted - distance;
    end while (trials < 16 && !(found && targets.size() == 0));
    if (!found) begin
      miss($sformatf("no distance found at which a STATUS read stops waiting for recovery, %0d trials", trials));
      end_test();
      return;
    end

    // every trial against the rule
    foreach (status_waited[d]) begin
      if (status_waited[d] != (d <= last_wait))
        miss($sformatf("a STATUS read %s at d = %0d, while reads up to d = %0d wait",
                       status_waited[d] ? "waits" : "runs at once", d, last_wait));
      if (status_waited[d] && !status_after_recovery[d])
        miss($sformatf("a STATUS read that waited at d = %0d is acknowledged before recovery ends", d));
      if (status_waited[d] && status_value[d][ST_RECOVERY_ACTIVE] !== 1'b0)
        miss($sformatf("a STATUS read that waited for recovery at d = %0d reads %08h", d, status_value[d]));
      if (!status_waited[d] && d <= last_wait + 2 && status_value[d][ST_RECOVERY_ACTIVE] !== 1'b1)
        miss($sformatf("a STATUS read executing in recovery (d = %0d, last wait at %0d) reads %08h", d, last_wait,
                       status_value[d]));
      if (!status_waited[d] && d > last_wait + 2 && status_value[d][ST_RECOVERY_ACTIVE] !== 1'b0)
        miss($sformatf("a STATUS read executing before recovery (d = %0d, last wait at %0d) reads %08h", d, last_wait,
                       status_value[d]));
    end
    $display("status_read_at_recovery: %0d trials, reads wait up to d = %0d, d:result in trial order%s", trials, last_wait,
             status_results);

    // each case hit
    if (!status_waited.exists(-1)) miss("no STATUS read was requested while recovery ran");
    if (!status_waited.exists(last_wait + 2)) miss("no STATUS read executed in the first cycle of recovery");
    if (!status_waited.exists(last_wait + 3)) miss("no STATUS read executed just before recovery started");
    end_test();
  endtask

  // One STATUS read with an upset micro-TLB hit sent offset clk edges after the read request rises
  task automatic status_read_trial(request_t resident_page, int port, int offset, int plain_latency, output int distance);
    request_t hit;
    logic [31:0] status;
    int noncode_before;
    longint request_edge;
    longint ack_edge;

    hit = same_page(resident_page);
    send(port, hit);
    drain();
    reg_write(REG_ERR_INJ, 32'h100);
    noncode_before = err_noncode_cycles;
    recovery_window_open();

    // cfg_req rises four cfg_clk periods, 32 clk edges, after this negedge
    @(negedge cfg_clk);
    fork
      begin
        repeat (2) @(negedge cfg_clk);
        reg_read(REG_STATUS, status);
      end
      begin
        repeat (32 + offset) @(posedge clk);
        send(port, same_page(hit));
      end
    join
    request_edge = cfg_req_edge;
    ack_edge = cfg_ack_edge;
    recovery_window_close(noncode_before, "response upset during a STATUS read");
    distance = int'(noncode_start_edge - request_edge);
    status_waited[distance] = int'(ack_edge - request_edge) > plain_latency;
    status_after_recovery[distance] = ack_edge > code_return_edge;
    status_value[distance] = status;
    if (status_waited[distance]) status_results = {status_results, $sformatf(" %0d:wait", distance)};
    else status_results = {status_results, $sformatf(" %0d:%0d", distance, status[ST_RECOVERY_ACTIVE])};
    drain();
  endtask

  // ERR_INJ bit 9 flips set bit 0 of the next main-TLB write after its parity was taken. The target
  // page lies in set 0 and its neighbour in set 1, with the same tag, so a write let through into
  // the wrong set would hand the target's translation to the neighbour.
  task automatic test_held_control_upset(request_t resident[$]);
    request_t target;
    request_t neighbour;
    int recoveries;
    int noncode_before;
    int noncode_seen;
    int target_reads;

    begin_test("held_control_upset");
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_STATUS, 32'h1FF);
    read_counter(REG_CNT_RECOVERY, recoveries);
    target = fresh_region_page(1);
    neighbour = new_page(1, next_region, 0, 0, 1);

    // the target's refill is the only array write in flight, with hits queued on both ports
    reg_write(REG_ERR_INJ, 32'h200);
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    send(0, target);
    for (int i = 1; i < 7; i++) send(i % 2, same_page(resident[i]));
    drain();
    recovery_window_close(noncode_before, "TLB write upset in hold stage 3");
    noncode_seen = err_noncode_cycles - noncode_before;
    if (noncode_seen != code_return_edge - noncode_start_edge)
      miss($sformatf("err_pair left the code for %0d cycles in a window of %0d", noncode_seen,
                     code_return_edge - noncode_start_edge));
    expect_status(ST_INTERNAL_ERR, 1'b1, "after a TLB write upset in hold stage 3");
    expect_status(ST_LOCKSTEP_ERR, 1'b0, "after a TLB write upset in hold stage 3");
    expect_counter(REG_CNT_RECOVERY, recoveries + 1, recoveries + 1, "recoveries after a TLB write upset");

    // nothing in set 1 answers for the target, and the target settles in set 0
    send(1, neighbour);
    send(0, same_page(target));
    drain();
    target_reads = reads_of(leaf_of(target));
    send(1, same_page(target));
    send(0, same_page(neighbour));
    drain();
    if (reads_of(leaf_of(target)) != target_reads)
      miss($sformatf("the target walked again after its refill, %0d leaf reads", reads_of(leaf_of(target))));
    if (reads_of(leaf_of(neighbour)) != 1)
      miss($sformatf("the neighbour page walked %0d times, expected 1", reads_of(leaf_of(neighbour))));
    reg_write(REG_CTRL, 32'h3);
    end_test();
  endtask

  // resets of one domain
  task automatic test_resets();
    request_t pages[$];
    logic [31:0] data;
    logic [31:0] idcode;
    logic unused;
    request_t ones_page;
    int edges;

    standard_contexts();
    for (int i = 0; i < 12; i++) pages.push_back(new_page(i % 3, 15, 0, 0, i));
    foreach (pages[i]) background_pool.push_back(pages[i]);

    // Errors in the register copy, which the reset must leave unreported. CTRL is written last,
    // because every other access would find its error and write it back.
    reg_write(REG_ERR_INJ, INJ_COPY_DOUBLE);
    reg_write(ctx_root_address(4), {4'h0, model.allocate_table()});
    reg_write(REG_ERR_INJ, INJ_COPY_SINGLE);
    reg_write(REG_CTRL, 32'h3);

    // rst_n with four walks outstanding and reads slower than the sweep
    axi_latency_min = 700;
    axi_latency_max = 800;
    for (int i = 0; i < 8; i++) send(i % 2, new_page(0, 16, 0, 0, i));
    edges = 0;
    while (axi_outstanding.size() < 4 && edges < 2000) begin
      @(posedge clk);
      edges++;
    end
    if (axi_outstanding.size() < 4) miss("four walks were not outstanding before rst_n");
    assert_rst_n(10);

    // A request in the first cycle after the reset finds the context table cleared.
    send(0, pages[0]);
    send(1, pages[1]);
    expect_clean_reset("after rst_n");
    wait_ports_ready();
    drain();
    axi_latency_min = 4;
    axi_latency_max = 24;
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL after rst_n");
    reg_expect(REG_CTX_BASE, 32'hFFFF_FFFF, 32'h0, "CTX_ID(0) after rst_n");
    expect_context(4, "after rst_n");
    expect_clean_reset("after reads of copy words that held errors before rst_n");
    restore_contexts();
    foreach (pages[i]) send(i % 2, same_page(pages[i]));
    drain();

    // stray R beat
    expect_status(ST_STRAY_R, 1'b0, "before a stray R beat");
    axi_stray_id = 2'd2;
    axi_stray_request = 1'b1;
    repeat (20) @(posedge clk);
    expect_status(ST_STRAY_R, 1'b1, "after a stray R beat");
    foreach (pages[i]) send(1 - i % 2, same_page(pages[i]));
    drain();

    // cfg_rst_n alone in mid-traffic, then a register read in the first cfg_clk cycle after it
    start_background();
    repeat (100) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    #4.1;
    cfg_rst_n = 1'b1;
    cfg_access(1'b0, REG_CTX_BASE + 8'd1, 32'h0, data, CFG_ACK_LIMIT, 1'b1);
    if (data !== {4'h0, model.contexts[0].root}) miss($sformatf("CTX_ROOT(0) reads %08h after cfg_rst_n", data));
    repeat (100) @(posedge clk);
    stop_background();
    reg_expect(REG_STATUS, 32'h0000_017F, 32'h0, "STATUS after cfg_rst_n");

    // cfg_rst_n with an acknowledge high, and with a read on its way
    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr = REG_INV_ID;
    cfg_wdata = 32'h0055_1234;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) @(negedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_req = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_expect(REG_INV_ID, 32'hFFFF_FFFF, 32'h0055_1234, "INV_ID written before cfg_rst_n");
    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = REG_ID;
    cfg_req = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_expect(REG_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID after cfg_rst_n during a read");

    // trst_n alone during the memory test, then traffic. The all-ones page matches the tag of an
    // all-ones word, which an aborted March C- leaves behind unless the sweep follows.
    model.set_context(3, '{1'b1, 8'hFF, 16'hFFFF, model.allocate_table()});
    program_context(3);
    ones_page = context_request(3, 48'hFFFF_FFFF_F123);
    model.map_page(model.contexts[3].root, ones_page.va, random_page(), 10'h2AA);
    start_tck();
    tap_reset();
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, 32'h1, data);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(12, 32'h0, data);
    if (data[1:0] !== 2'b10) miss($sformatf("MBIST_STATUS reads %03h just after the start", data[11:0]));
    #3.3;
    trst_n = 1'b0;
    repeat (3) @(posedge tck);
    #7.1;
    trst_n = 1'b1;
    tap_cycle(1'b0, 1'b0, unused);
    tap_shift_dr(32, 32'h0, idcode);
    if (idcode !== EXPECTED_IDCODE) miss($sformatf("IDCODE after trst_n reads %08h", idcode));
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(12, 32'h0, data);
    if (data[1] !== 1'b0) miss("the memory test still runs after trst_n");
    wait_ports_ready();
    send(0, same_page(ones_page));
    send(1, same_page(ones_page));
    foreach (pages[i]) send(i % 2, same_page(pages[i]));
    drain();
    reg_expect(REG_STATUS, 32'h0000_017F, 32'h0000_0080, "STATUS after trst_n");

    // rst_n during the memory test
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, 32'h1, data);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(12, 32'h0, data);
    if (data[1:0] !== 2'b10) miss($sformatf("MBIST_STATUS reads %03h just after the second start", data[11:0]));
    assert_rst_n(8);
    expect_clean_reset("after rst_n during the memory test");
    wait_ports_ready();
    tap_shift_dr(12, 32'h0, data);
    if (data[1:0] !== 2'b00) miss($sformatf("MBIST_STATUS reads %03h after rst_n stopped the test", data[11:0]));
    restore_contexts();
    foreach (pages[i]) send(1 - i % 2, same_page(pages[i]));
    drain();

    // rst_n in test mode with scan_en low
    // The bypass releases the clk domain with rst_n, and the sweep that follows must leave every
    // SRAM idle, which the SRAM models check. A second reset out of test mode clears the arrays.
    #(clk_period * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    #(clk_period * 0.3);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_ports_ready();

    // back to the functional mode inside a second reset
    #(clk_period * 0.3);
    rst_n = 1'b0;
    @(posedge clk);
    #(clk_period * 0.3);
    test_mode = 1'b0;
    assert_rst_n(8);
    send(0, pages[0]);
    send(1, pages[1]);
    expect_clean_reset("after rst_n in test mode");
    wait_ports_ready();
    drain();

    test_cfg_reset_cuts_command();
    test_mbist_abort_all_ones();
    test_trst_waiting_start();
    test_cfg_reset_held_write();
  endtask

  // cfg_rst_n cuts an INV_CMD that the clk side has already taken. The command completes there and
  // its acknowledge is lost, so the INV_ID write in the first cfg_clk cycle after the reset must
  // be performed and acknowledged on its own.
  task automatic test_cfg_reset_cuts_command();
    logic [31:0] data;
    logic ack_before;
    int rises;
    int cut_edges[2] = '{70, 350};
    logic [31:0] written[2] = '{32'h00C5_3A7E, 32'h003C_A5E1};

    begin_test("cfg_reset_cuts_command");
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(REG_INV_ID, 32'h0011_2233);
      cfg_busy = 1'b1;
      @(negedge cfg_clk);
      cfg_write = 1'b1;
      cfg_addr = REG_INV_CMD;
      cfg_wdata = 32'h0;
      cfg_req = 1'b1;
      repeat (cut_edges[trial]) @(posedge clk);

      // under one cfg_clk cycle with no edge inside it, then four cycles
      @(negedge cfg_clk);
      #1.0;
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      if (trial == 1) repeat (4) @(negedge cfg_clk);
      #3.1;
      cfg_rst_n = 1'b1;
      cfg_busy = 1'b0;
      cfg_access(1'b1, REG_INV_ID, written[trial], data, 0, 1'b1);
      reg_expect(REG_INV_ID, 32'hFFFF_FFFF, written[trial],
                 $sformatf("INV_ID written in the first cfg_clk cycle after cfg_rst_n cut an INV_CMD %0d clk edges in",
                           cut_edges[trial]));
    end

    // No access follows the reset. The clocks are asynchronous, so the command can end at any clk
    // edge of a cfg_clk cycle. Raising cfg_req up to three clk periods after the falling edge moves
    // the command by whole clk cycles.
    for (int shift = 0; shift < 4; shift++) begin
      reg_write(REG_INV_ID, {8'h0, VMID_A, ASID_B});
      cfg_busy = 1'b1;
      @(negedge cfg_clk);
      cfg_write = 1'b1;
      cfg_addr = REG_INV_CMD;
      cfg_wdata = 32'h1;
      #(clk_period * shift);
      cfg_req = 1'b1;
      repeat (10) @(negedge cfg_clk);
      #1.0;
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      repeat (2) @(negedge cfg_clk);
      #3.1;
      cfg_rst_n = 1'b1;
      rises = 0;
      ack_before = cfg_ack;
      repeat (640) begin
        @(posedge clk);
        if (cfg_ack === 1'b1 && ack_before !== 1'b1) rises++;
        ack_before = cfg_ack;
      end
      if (rises != 0)
        miss($sformatf("cfg_ack rose %0d times with cfg_req low after cfg_rst_n cut an INV_CMD raised %0d clk periods after the falling cfg_clk edge",
                       rises, shift));
      cfg_busy = 1'b0;
    end
    reg_expect(REG_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID after cfg_rst_n cut an INV_CMD");
    end_test();
  endtask

  // cfg_rst_n meets a CTX_ROOT(5) write that waits for recovery to end. Recovery waits for a walk
  // read held at the AXI port, so its end follows the release of that read by a fixed number of
  // edges, which a first trial without cfg_rst_n measures. The reset is then swept across that
  // end in steps of 0.75 clk periods. Each time, CTX_ROOT(5) must read its old or its new value,
  // and CTRL and STATUS, which the write bits cleared by the reset could address, must keep theirs.
  task automatic test_cfg_reset_held_write();
    request_t probe;
    logic [31:0] data;
    logic [31:0] old_root;
    logic [31:0] new_root;
    logic [31:0] inv_id;
    realtime released_time;
    realtime target;
    longint released;
    int settle;
    int edges;
    int performed;
    int dropped;
    real offset;

    begin_test("cfg_reset_held_write");
    standard_contexts();
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_read(REG_INV_ID, inv_id);
    recovery_allowed = 1'b1;
    cfg_relaxed = 1'b1;
    settle = 0;
    performed = 0;
    dropped = 0;
    for (int trial = -1; trial < 13; trial++) begin
      offset = -5.9 + 0.75 * trial;
      old_root = {4'h0, model.contexts[5].root};
      new_root = {4'h0, model.allocate_table()};

      // a walk read held, then a mismatch
      axi_hold_r = 1'b1;
      probe = new_page(0, 40 + trial, 0, 0, 0);
      send(trial % 2 == 0 ? 0 : 1, probe);
      edges = 0;
      while (axi_outstanding.size() == 0 && edges < 500) begin
        @(posedge clk);
        edges++;
      end
      if (axi_outstanding.size() == 0) miss("no walk read was outstanding before the mismatch");
      reg_write(REG_ERR_INJ, 32'h01);

      // the write waits for recovery
      cfg_busy = 1'b1;
      @(negedge cfg_clk);
      cfg_write = 1'b1;
      cfg_addr = ctx_root_address(5);
      cfg_wdata = new_root;
      cfg_req = 1'b1;
      repeat (4) @(negedge cfg_clk);
      if (cfg_ack === 1'b1) miss("the CTX_ROOT(5) write was acknowledged during recovery");
      @(posedge clk);
      released = edge_count;
      released_time = $realtime;
      axi_hold_r = 1'b0;

      if (trial < 0) begin
        edges = 0;
        while (cfg_ack !== 1'b1 && edges < 2000) begin
          @(posedge clk);
          edges++;
        end
        if (cfg_ack !== 1'b1) miss("the CTX_ROOT(5) write held during recovery was never acknowledged");
        settle = int'(code_return_edge - released);
        if (settle <= 0) miss("recovery did not wait for the held walk read");
        $display("cfg_reset_held_write: recovery ends %0d clk edges after the walk read is released", settle);
        @(negedge cfg_clk);
        cfg_req = 1'b0;
        while (cfg_ack !== 1'b0) @(negedge cfg_clk);
      end else begin
        target = released_time + (settle + offset) * clk_period;
        if (target > $realtime) #(target - $realtime);
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        repeat (2) @(negedge cfg_clk);
        #3.1;
        cfg_rst_n = 1'b1;
      end
      cfg_busy = 1'b0;
      wait_recovery_end();
      drain();

      // whole or nothing
      reg_read(ctx_root_address(5), data);
      if (data === new_root) begin
        model.contexts[5].root = new_root[27:0];
        if (trial >= 0) performed++;
      end else if (data === old_root && trial >= 0) begin
        dropped++;
      end else begin
        miss($sformatf("CTX_ROOT(5) reads %08h after cfg_rst_n %0.2f clk periods from the end of recovery, written %08h over %08h",
                       data, settle + offset, new_root, old_root));
        reg_write(ctx_root_address(5), old_root);
      end
      reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, $sformatf("CTRL after cfg_rst_n cut a held write at %0.2f", offset));
      reg_expect(REG_STATUS, STATUS_STICKY, 32'h1, $sformatf("STATUS after cfg_rst_n cut a held write at %0.2f", offset));
    end
    recovery_allowed = 1'b0;
    cfg_relaxed = 1'b0;
    $display("cfg_reset_held_write: the write was performed in %0d trials and dropped in %0d", performed, dropped);
    if (performed == 0 || dropped == 0) miss("the cfg_rst_n sweep did not cross the start of the held write");
    expect_context(4, "after cfg_rst_n cut held writes");
    expect_context(5, "after cfg_rst_n cut held writes");
    reg_expect(REG_INV_ID, 32'hFFFF_FFFF, inv_id, "INV_ID after cfg_rst_n cut held writes");
    reg_write(REG_STATUS, 32'h1);
    end_test();
  endtask

  // trst_n aborts the memory test while word 255 of every macro holds all ones, the tag of the
  // all-ones page, which waits at the instruction port. The ports must stay not ready until the
  // sweep has cleared those words, so the page is walked.
  task automatic test_mbist_abort_all_ones();
    request_t probe;
    logic [31:0] data;
    logic unused;
    logic [47:0] vas[2] = '{48'hFFFF_FFFF_F0EC, 48'hFFFF_FFEF_F0EC};
    int waits[2] = '{900, 1550};
    int pulses[2] = '{2, 37};

    begin_test("mbist_abort_all_ones");
    model.set_context(3, '{1'b1, 8'hFF, 16'hFFFF, model.allocate_table()});
    program_context(3);
    for (int trial = 0; trial < 2; trial++) begin
      wait_ports_settled();
      probe = context_request(3, vas[trial]);
      model.map_page(model.contexts[3].root, probe.va, random_page(), 10'h0F0);
      tap_instruction(IR_MBIST_CTRL);
      tap_shift_dr(2, 32'h1, data);
      wait_ports_dropped("the memory-test start");
      repeat (waits[trial]) @(posedge clk);

      ready_rises = '{0, 0};
      ready_counting = 1'b1;
      send(0, probe);
      @(negedge clk);
      #(clk_period * 0.2);
      trst_n = 1'b0;
      repeat (pulses[trial]) @(posedge clk);
      #(clk_period * 0.3);
      trst_n = 1'b1;
      drain();
      wait_ports_settled();
      ready_counting = 1'b0;
      for (int p = 0; p < 2; p++)
        if (ready_rises[p] != 1)
          miss($sformatf("port %0d ready rose %0d times after trst_n aborted the memory test %0d edges in, so it was ready before the sweep ended",
                         p, ready_rises[p], waits[trial]));
      tap_cycle(1'b0, 1'b0, unused);
    end
    end_test();
  endtask

  // trst_n meets a memory-test start that waits for a response held at the port. The start must be
  // dropped, and the sweep brings the ports back in far less than a pass would take. The first
  // trial pulses trst_n for 100 ns before the response is taken, the second holds it until after.
  localparam int ABORTED_START_READY_LIMIT = 1500;

  task automatic test_trst_waiting_start();
    logic [31:0] data;
    logic unused;
    longint released;
    int edges;

    begin_test("trst_waiting_start");
    for (int trial = 0; trial < 2; trial++) begin
      resp_ready_percent[0] = 0;
      send(0, '{make_va(4, 0, 0, 105), ASID_NONE, VMID_A});
      edges = 0;
      while (resp_valid[0] !== 1'b1 && edges < 500) begin
        @(posedge clk);
        edges++;
      end
      if (resp_valid[0] !== 1'b1) miss("no response was held before the memory-test start");
      tap_instruction(IR_MBIST_CTRL);
      tap_shift_dr(2, 32'h1, data);
      if (trial == 1) begin
        tap_instruction(IR_MBIST_STATUS);
        tap_shift_dr(12, 32'h0, data);
        if (data[1] !== 1'b1)
          miss($sformatf("MBIST_STATUS reads %03h, not running, while the start waits for the drain", data[11:0]));
      end
      wait_ports_dropped("a memory-test start behind a held response");

      #3.3;
      trst_n = 1'b0;
      if (trial == 0) begin
        #100.0;
        trst_n = 1'b1;
        released = edge_count;
        repeat (100) @(posedge clk);
        resp_ready_percent[0] = 100;
      end else begin
        repeat (100) @(posedge clk);
        resp_ready_percent[0] = 100;
        repeat (200) @(posedge clk);
        trst_n = 1'b1;
        released = edge_count;
      end

      while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1) && edge_count - released < 4 * ABORTED_START_READY_LIMIT)
        @(posedge clk);
      edges = int'(edge_count - released);
      tap_cycle(1'b0, 1'b0, unused);

      // A hung start is cleared by a reset of the clk domain, so that the run goes on.
      if (edges >= 4 * ABORTED_START_READY_LIMIT) begin
        miss($sformatf("the ports were not ready %0d clk cycles after trst_n rose over a waiting memory-test start", edges));
        assert_rst_n(8);
        wait_ports_ready();
        restore_contexts();
        continue;
      end
      if (edges > ABORTED_START_READY_LIMIT)
        miss($sformatf("the ports came back %0d clk cycles after trst_n rose over a waiting memory-test start", edges));
      tap_instruction(IR_MBIST_STATUS);
      tap_shift_dr(12, 32'h0, data);
      if (data[1:0] !== 2'b00)
        miss($sformatf("MBIST_STATUS reads %03h after trst_n met a waiting start, expected done 0 and running 0",
                       data[11:0]));
      drain();
    end
    end_test();
  endtask

  // memory test through the TAP
  task automatic test_mbist();
    request_t pages[$];
    logic [31:0] data;
    logic [3:0] captured;
    realtime start_time;
    int polls;
    sram_fault_t faults[$];
    sram_fault_t pass_faults[$];
    sram_fault_t last_read_faults[$];

    read_sram_faults(faults);
    foreach (faults[i]) begin
      if (faults[i].last - faults[i].first < MBIST_PASS_EDGES) last_read_faults.push_back(faults[i]);
      else pass_faults.push_back(faults[i]);
    end
    test_mbist_faults(pass_faults);
    foreach (last_read_faults[i]) test_mbist_last_read(last_read_faults[i]);
    standard_contexts();
    for (int i = 0; i < 8; i++) pages.push_back(new_page(i % 3, 17, 0, 0, i));
    foreach (pages[i]) send(i % 2, pages[i]);
    drain();

    // IDCODE after reset, then BYPASS
    start_tck();
    tap_reset();
    tap_shift_dr(32, 32'h0, data);
    if (data !== EXPECTED_IDCODE) miss($sformatf("IDCODE reads %08h", data));
    tap_instruction(IR_BYPASS);
    tap_shift_dr(8, 32'hA5, data);
    if (data[7:0] !== 8'h4A) miss($sformatf("BYPASS shifted A5 out as %02h", data[7:0]));
    tap_shift_ir(4'b0101, captured, 2);
    if (captured !== 4'b0001) miss($sformatf("Capture-IR loaded %b through a pause", captured));
    tap_shift_dr(8, 32'h3C, data, 3);
    if (data[7:0] !== 8'h78) miss($sformatf("unused code 0101 shifted 3C out as %02h, expected BYPASS", data[7:0]));
    tap_instruction(IR_IDCODE);
    tap_shift_dr(32, 32'h0, data, 13);
    if (data !== EXPECTED_IDCODE) miss($sformatf("IDCODE read through a pause is %08h", data));

    // start with traffic queued, then poll until done
    foreach (pages[i]) send(i % 2, same_page(pages[i]));
    tap_shift_ir(IR_MBIST_CTRL, captured);
    start_time = tap_first_edge;
    tap_shift_dr(2, 32'h1, data);
    reg_expect(REG_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID during the memory test");
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_shift_dr(12, 32'h0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 60);
    $display("FIGURE mbist_clk_cycles %0d", int'((tap_last_edge - start_time) / clk_period + 0.999));
    if (data[0] !== 1'b1) miss($sformatf("the memory test never reported done, MBIST_STATUS reads %03h", data[11:0]));
    if (data[1] !== 1'b0) miss("the memory test reports done and running");
    if (data[11:2] !== 10'h0) miss($sformatf("the memory test failed macros %b", data[11:2]));

    // clear, then traffic after the sweep
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, 32'h2, data);
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(12, 32'h0, data);
    if (data[11:0] !== 12'h0) miss($sformatf("MBIST_STATUS reads %03h after clear", data[11:0]));
    wait_ports_ready();
    reg_expect(REG_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID after the memory test");
    for (int n = 0; n < 64; n++) send(n % 2, same_page(pages[n % 8]));
    drain();

    // a start that must wait for walks in flight
    axi_latency_min = 300;
    axi_latency_max = 400;
    for (int i = 0; i < 8; i++) send(i % 2, new_page(i % 3, 17, 1, 0, i));
    while (axi_outstanding.size() < 2) @(posedge clk);
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, 32'h1, data);
    for (int i = 0; i < 8; i++) send(i % 2, same_page(pages[i]));
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_shift_dr(12, 32'h0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 60);
    if (data[11:0] !== 12'h001) miss($sformatf("MBIST_STATUS reads %03h after a start behind walks in flight", data[11:0]));
    axi_latency_min = 4;
    axi_latency_max = 24;
    drain();

    test_mbist_command_waits();
    test_mbist_restart_behind_command();
    test_mbist_end_status();
  endtask

  // The SRAM models take +sram_fault=PATH,WORD,BIT,VALUE,FIRST,LAST, several joined by ':'. Reads
  // of WORD in the macro at or below the instance PATH return BIT as VALUE from clk edge FIRST up
  // to edge LAST. The bench reads the same list and runs one pass inside each window of a pass or
  // longer, which must fail that macro alone, with a clear between passes. The last fail bit must
  // stay after its window has closed, and the next pass, the first of test_mbist, has no fault
  // and must report none. A shorter window is meant for the last March element alone, and the
  // bench places a pass over it as test_mbist_last_read describes.
  localparam int MACROS = 10;

  // A pass takes about 2,600 clk edges from its start, which the IR and DR scans reach in 17 tck
  // cycles of 32 clk edges each.
  localparam int MBIST_PASS_EDGES = 2600;
  localparam int MBIST_START_EDGES = 17 * 32;

  function automatic string macro_path(int macro);
    if (macro < 8) return $sformatf("u_tlb.g_way[%0d].g_bank[%0d].u_sram.u_macro", macro / 2, macro % 2);
    return $sformatf("u_wcache.g_way[%0d].u_sram.u_macro", macro - 8);
  endfunction

  function automatic bit names_instance(string name, string path);
    int last;
    last = name.len() - path.len();
    for (int i = 0; i <= last; i++)
      if ((i == 0 || name[i - 1] == ".") && (i == last || name[i + path.len()] == ".")
          && name.substr(i, i + path.len() - 1) == path) return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_sram_faults(output sram_fault_t faults[$]);
    string list;
    string text;
    string spec;
    sram_fault_t fault;
    int start;
    int fields;
    int named;

    faults.delete();
    if (!$value$plusargs("sram_fault=%s", list)) return;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ":") continue;
      text = list.substr(start, i - 1);
      spec = text;
      start = i + 1;
      for (int k = 0; k < spec.len(); k++) if (spec[k] == ",") spec[k] = " ";
      fields = $sscanf(spec, "%s %d %d %d %d %d", fault.path, fault.word, fault.bit_index, fault.value, fault.first,
                       fault.last);
      named = 0;
      for (int m = 0; m < MACROS; m++) begin
        if (fault.path.len() > 0 && names_instance({"dut.", macro_path(m)}, fault.path)) begin
          fault.macro = m;
          named++;
        end
      end
      if (fields != 6) miss($sformatf("SRAM fault %s does not have six fields", text));
      else if (named != 1) miss($sformatf("SRAM fault %s names %0d macros", text, named));
      else if (fault.word > 255 || fault.bit_index >= (fault.macro < 8 ? 128 : 64) || fault.first >= fault.last)
        miss($sformatf("SRAM fault %s has a word, bit or window outside the macro or the run", text));
      else faults.push_back(fault);
    end
    faults.sort(f) with (f.first);
  endtask

  task automatic test_mbist_faults(sram_fault_t faults[$]);
    logic [31:0] data;
    longint start_edge;
    longint closing;
    int polls;

    if (faults.size() == 0) return;
    closing = 0;
    foreach (faults[i]) if (faults[i].last > closing) closing = faults[i].last;
    begin_test("mbist_faults");
    start_tck();
    tap_reset();
    foreach (faults[i]) begin
      while (edge_count < faults[i].first) @(posedge clk);
      tap_instruction(IR_MBIST_CTRL);
      tap_shift_dr(2, 32'h1, data);
      start_edge = edge_count;
      tap_instruction(IR_MBIST_STATUS);
      polls = 0;
      do begin
        tap_shift_dr(12, 32'h0, data);
        polls++;
      end while (data[0] !== 1'b1 && polls < 60);
      $display("mbist_faults: macro %0d (%s) word %0d bit %0d stuck at %0d, pass from clk edge %0d to %0d %s",
               faults[i].macro, faults[i].path, faults[i].word, faults[i].bit_index, faults[i].value, start_edge,
               edge_count, $sformatf("in a window from %0d to %0d, MBIST_STATUS %03h", faults[i].first, faults[i].last,
               data[11:0]));
      if (edge_count >= faults[i].last)
        miss($sformatf("the pass with a fault in macro %0d ended at clk edge %0d, after its window closed", faults[i].macro,
                       edge_count));
      if (data[11:0] !== {10'(1 << faults[i].macro), 2'b01})
        miss($sformatf("a pass with a fault in macro %0d reads MBIST_STATUS %03h, expected %03h", faults[i].macro,
                       data[11:0], {10'(1 << faults[i].macro), 2'b01}));
      wait_ports_ready();
      if (i == faults.size() - 1) break;

      tap_instruction(IR_MBIST_CTRL);
      tap_shift_dr(2, 32'h2, data);
      tap_instruction(IR_MBIST_STATUS);
      tap_shift_dr(12, 32'h0, data);
      if (data[11:0] !== 12'h0) miss($sformatf("MBIST_STATUS reads %03h after a clear that followed a failed pass", data[11:0]));
    end

    // the fail bit outlives the fault
    while (edge_count < closing) @(posedge clk);
    tap_shift_dr(12, 32'h0, data);
    if (data[11:0] !== {10'(1 << faults[$].macro), 2'b01})
      miss($sformatf("MBIST_STATUS reads %03h after the fault window closed", data[11:0]));
    end_test();
  endtask

  // A stuck bit that shows only in the last March element, so that the last read of the pass fails
  // at its end. The pass is started to end about 300 clk edges into the window, which then opens
  // after the last read of 0 in word 255 before that element and closes long before the readback.
  // Every readback that shows done must show the macro's fail bit.
  task automatic test_mbist_last_read(sram_fault_t fault);
    logic [31:0] data;
    logic [11:0] wanted;
    longint target;
    longint start_edge;
    longint dropped;
    int polls;

    begin_test("mbist_last_read");
    wanted = {10'(1 << fault.macro), 2'b01};
    target = fault.first + 300 - MBIST_PASS_EDGES;
    if (!tck_running) begin
      start_tck();
      tap_reset();
    end
    wait_ports_ready();
    if (edge_count > target - MBIST_START_EDGES)
      miss($sformatf("the pass for a fault from clk edge %0d must start at edge %0d, too soon after edge %0d",
                     fault.first, target, edge_count));
    while (edge_count < target - MBIST_START_EDGES) @(posedge clk);
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, 32'h1, data);
    start_edge = edge_count;
    wait_ports_dropped("the memory-test start");
    dropped = ready_fall_edge[0];
    if (start_edge > target + 64)
      miss($sformatf("the pass for a fault from clk edge %0d started at edge %0d, wanted %0d", fault.first, start_edge,
                     target));
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_shift_dr(12, 32'h0, data);
      polls++;
      if (data[1:0] === 2'b00)
        miss($sformatf("MBIST_STATUS reads %03h after the start, neither done nor running", data[11:0]));
      if (data[0] === 1'b1 && data[11:0] !== wanted)
        miss($sformatf("MBIST_STATUS reads %03h after a pass whose last read failed in macro %0d, expected %03h",
                       data[11:0], fault.macro, wanted));
    end while (data[0] !== 1'b1 && polls < 60);
    if (data[0] !== 1'b1) miss($sformatf("the pass with a fault in its last element never reported done, %03h", data[11:0]));
    $display("mbist_last_read: macro %0d word %0d bit %0d stuck at %0d from clk edge %0d to %0d, pass from edge %0d, MBIST_STATUS %03h",
             fault.macro, fault.word, fault.bit_index, fault.value, fault.first, fault.last, start_edge, data[11:0]);
    wait_ports_settled();
    plain_pass_edges = ready_rise_edge[0] - dropped;
    end_test();
  endtask

  // A command written during the memory test must wait for the sweep after it, so the ports come
  // back as after a pass with no command and the command is acknowledged later. The pass of
  // test_mbist_last_read serves as the pass with no command when it has run.
  localparam int MBIST_READY_SLACK = 16;
  longint plain_pass_edges = 0;

  task automatic test_mbist_command_waits();
    logic [31:0] data;
    longint dropped;
    longint span;
    string what[3] = '{"no command", "INV_CMD 0", "a CTX_ROOT(0) write"};

    begin_test("mbist_command_waits");
    for (int kind = plain_pass_edges > 0 ? 1 : 0; kind < 3; kind++) begin
      wait_ports_settled();
      tap_instruction(IR_MBIST_CTRL);
      tap_shift_dr(2, 32'h1, data);
      wait_ports_dropped("the memory-test start");
      dropped = ready_fall_edge[0];
      repeat (1000) @(posedge clk);
      if (kind == 1) reg_write(REG_INV_CMD, 32'h0);
      if (kind == 2) reg_write(ctx_root_address(0), {4'h0, model.contexts[0].root});
      wait_ports_settled();
      span = ready_rise_edge[0] - dropped;
      if (kind == 0) begin
        plain_pass_edges = span;
        continue;
      end
      if (span > plain_pass_edges + MBIST_READY_SLACK)
        miss($sformatf("the ports came back %0d clk edges after they dropped for the memory test with %s written during it, %0d with none",
                       span, what[kind], plain_pass_edges));
      if (cfg_ack_edge <= ready_rise_edge[0])
        miss($sformatf("%s written during the memory test was acknowledged %0d clk edges before the ports came back after the sweep",
                       what[kind], ready_rise_edge[0] - cfg_ack_edge));
    end
    end_test();
  endtask

  // A memory-test start waits behind INV_CMD 0, trst_n drops it, and the tester repeats the start
  // while the command still runs. The command, the sweep, the test and the sweep after it must all
  // follow. A start that is stuck is cleared by a reset of the clk domain, so that the run goes on.
  task automatic test_mbist_restart_behind_command();
    logic [31:0] data;
    logic unused;
    int edges;
    int polls;

    begin_test("mbist_restart_behind_command");
    wait_ports_settled();
    tap_instruction(IR_MBIST_CTRL);

    // INV_CMD 0 taken about 70 clk edges before the start
    cfg_busy = 1'b1;
    @(negedge tck);
    fork
      tap_shift_dr(2, 32'h1, data);
      begin
        repeat (5) @(posedge tck);
        @(negedge cfg_clk);
        cfg_write = 1'b1;
        cfg_addr = REG_INV_CMD;
        cfg_wdata = 32'h0;
        cfg_req = 1'b1;
      end
    join
    wait_ports_dropped("a memory-test start behind INV_CMD 0");

    // trst_n, then the start again
    #3.3;
    trst_n = 1'b0;
    #100.0;
    trst_n = 1'b1;
    tap_cycle(1'b0, 1'b0, unused);
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, 32'h1, data);
    if (cfg_ack === 1'b1) miss("INV_CMD 0 had ended before the start was repeated");

    edges = 0;
    while (cfg_ack !== 1'b1 && edges < 2000) begin
      @(posedge clk);
      edges++;
    end
    if (cfg_ack !== 1'b1) miss("INV_CMD 0 was not acknowledged after a repeated memory-test start");
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    edges = 0;
    while (cfg_ack !== 1'b0 && edges < 100) begin
      @(negedge cfg_clk);
      edges++;
    end
    cfg_busy = 1'b0;

    // the test runs and ends, then the sweep
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_shift_dr(12, 32'h0, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 12);
    edges = 0;
    while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1) && edges < 2000) begin
      @(posedge clk);
      edges++;
    end
    if (data[11:0] !== 12'h001 || edges >= 2000) begin
      miss($sformatf("the block hung after a start repeated behind INV_CMD 0: MBIST_STATUS reads %03h and the ports are %0sready",
                     data[11:0], edges >= 2000 ? "not " : ""));
      assert_rst_n(8);
      wait_ports_ready();
      restore_contexts();
    end
    reg_expect(REG_STATUS, STATUS_LIVE, 32'h0, "STATUS after a start repeated behind INV_CMD 0");
    for (int i = 0; i < 4; i++) send(i % 2, new_page(i % 3, 30, 0, 0, i));
    drain();
    end_test();
  endtask

  // Running stays high until done rises, so no sample of MBIST_STATUS after a start reads neither.
  // The moment that done rises is found to one clk edge by bisection over whole passes, which all
  // take the same number of clk edges from their Update-DR when tck is driven by hand.
  task automatic test_mbist_end_status();
    longint lower;
    longint upper;
    longint offset;
    longint last_before;
    longint first_after;
    int passes;

    begin_test("mbist_end_status");
    wait_ports_ready();
    tap_by_hand(1'b1);
    mbist_pass_sampled(0, lower, upper);
    passes = 1;
    while (upper - lower > 2 && passes < 16) begin
      offset = (lower + upper) / 2;
      mbist_pass_sampled(offset, last_before, first_after);
      if (first_after == offset) upper = offset;
      else lower = offset;
      passes++;
    end
    tap_by_hand(1'b0);
    $display("mbist_end_status: done rises between %0d and %0d clk edges after the start, %0d passes", lower, upper, passes);
    end_test();
  endtask

  // One pass, with MBIST_STATUS sampled first at clk edge start + offset (or at once for offset 0)
  // and then as often as the TAP allows until done. The sample is taken by the rising edge that
  // leaves Run-Test/Idle, two edges before Capture-DR loads it through the synchronizer.
  task automatic mbist_pass_sampled(input longint offset, output longint last_before, output longint first_after);
    logic [31:0] data;
    logic unused;
    longint start_edge;
    longint sampled;
    int polls;

    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(2, 32'h1, data);
    start_edge = tap_rise_edge;
    tap_instruction(IR_MBIST_STATUS);
    tap_rise_after = offset > 0 ? start_edge + offset : 0;
    last_before = 0;
    first_after = 0;
    polls = 0;
    do begin
      tap_cycle(1'b1, 1'b0, unused);
      sampled = tap_rise_edge - start_edge;
      tap_rise_after = 0;
      if (polls == 0 && offset > 0 && sampled != offset)
        miss($sformatf("MBIST_STATUS sampled at clk edge %0d of the pass, wanted %0d", sampled, offset));
      tap_cycle(1'b0, 1'b0, unused);
      tap_cycle(1'b0, 1'b0, unused);
      tap_shift(2, 32'h0, data, 0);
      if (data[1:0] === 2'b00)
        miss($sformatf("MBIST_STATUS sampled %0d clk edges after the start reads neither done nor running", sampled));
      if (data[0] === 1'b1) first_after = sampled;
      else last_before = sampled;
      polls++;
    end while (data[0] !== 1'b1 && polls < 40);
    if (data[0] !== 1'b1) miss("a pass sampled by hand never reported done");
    wait_ports_ready();
  endtask

  // refill hazards and stale entries
  task automatic test_hazards();
    request_t set_pages[$];
    request_t incoming;
    request_t stale;
    int noncode_before;

    standard_contexts();
    reg_write(REG_CTRL, 32'h2);
    axi_latency_min = 12;
    axi_latency_max = 12;

    // refill of a set with lookups of that set around the held write
    for (int trial = 0; trial < 8; trial++) begin
      set_pages.delete();
      for (int w = 0; w < 3; w++) set_pages.push_back(new_page(0, 18, trial, w, 300 + trial));
      foreach (set_pages[i]) send(0, set_pages[i]);
      drain();
      incoming = new_page(1, 18, trial, 3, 300 + trial);
      send(0, incoming);
      for (int n = 0; n < 120; n++) send(1, same_page(set_pages[n % 3]), n == 0 ? trial : 0);
      for (int n = 0; n < 8; n++) send(0, same_page(incoming), 2);
      drain();
      if (reads_of(leaf_of(incoming)) != 1)
        miss($sformatf("refill trial %0d walked its page %0d times", trial, reads_of(leaf_of(incoming))));
      for (int n = 0; n < 4; n++) send(n % 2, same_page(incoming));
      foreach (set_pages[i]) send(1, same_page(set_pages[i]));
      drain();
      foreach (set_pages[i])
        if (reads_of(leaf_of(set_pages[i])) != 1)
          miss($sformatf("refill trial %0d evicted a page from a set with a free way", trial));
    end

    // stale entry, changed descriptor, mismatch during a walk of another page of the set
    stale = new_page(0, 19, 0, 0, 400);
    send(0, stale);
    drain();
    model.open_change();
    remap(stale);
    apply_change();
    incoming = new_page(0, 19, 0, 1, 400);
    axi_slow_address[leaf_of(incoming)] = 200;
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    send(1, incoming);
    wait_reads(leaf_of(incoming), 1, "walk beside the stale entry");
    reg_write(REG_ERR_INJ, 32'h01);
    for (int n = 0; n < 6; n++) send(n % 2, same_page(stale), 3);
    drain();
    recovery_window_close(noncode_before, "mismatch during a walk beside a stale entry");
    for (int n = 0; n < 6; n++) send(n % 2, same_page(stale));
    drain();
    invalidate(2'd2, stale.asid, stale.vmid, stale.va);
    model.close_change();
    send(0, same_page(stale));
    send(1, same_page(stale));
    drain();

    // uncorrectable entry, changed descriptor, mismatch during the walk that replaces it
    reg_write(REG_ERR_INJ, 32'h04);
    stale = new_page(1, 19, 0, 2, 401);
    send(0, stale);
    drain();
    model.open_change();
    remap(stale);
    apply_change();
    axi_slow_address[leaf_of(stale)] = 200;
    noncode_before = err_noncode_cycles;
    recovery_window_open();
    send(1, same_page(stale));
    wait_reads(leaf_of(stale), 2, "walk over the uncorrectable entry");
    reg_write(REG_ERR_INJ, 32'h01);
    for (int n = 0; n < 6; n++) send(n % 2, same_page(stale), 3);
    drain();
    recovery_window_close(noncode_before, "mismatch during the walk over an uncorrectable entry");
    for (int n = 0; n < 6; n++) send(n % 2, same_page(stale));
    drain();
    axi_slow_address.delete();
    invalidate(2'd2, stale.asid, stale.vmid, stale.va);
    model.close_change();
    send(0, same_page(stale));
    send(1, same_page(stale));
    drain();

    // tests from the protocol models
    axi_latency_min = 4;
    axi_latency_max = 24;
    test_replay_after_refill();
    test_refill_same_set_offsets();
    test_refill_after_stale_walk();
    test_walk_slot_refill_pending();
    reg_write(REG_CTRL, 32'h3);
  endtask

  // A response waits behind a stalled one after its refill is written, and a mismatch replays it.
  task automatic test_replay_after_refill();
    request_t residents[$];
    request_t incoming;
    logic [39:0] leaf;
    int noncode_before;

    begin_test("replay_after_refill");
    for (int trial = 0; trial < 4; trial++) begin
      residents.delete();
      for (int w = 0; w < 3; w++) residents.push_back(new_page(w, 28, trial, w, 220 + trial));
      foreach (residents[i]) send(0, residents[i]);
      drain();

      // the first response stays at the port while the second is released behind it
      resp_ready_percent[1] = 0;
      repeat (2) @(posedge clk);
      send(1, same_page(residents[0]));
      incoming = new_page(trial % 3, 28, trial, 3, 220 + trial);
      leaf = leaf_of(incoming);
      send(1, incoming);
      wait_reads(leaf, 1, "refill behind a stalled response");
      wait_returned(leaf);
      repeat (40) @(posedge clk);
      if (resp_valid[1] !== 1'b1) miss("the first response is not waiting at the port");

      noncode_before = err_noncode_cycles;
      recovery_window_open();
      reg_write(REG_ERR_INJ, 32'h01);
      recovery_window_close(noncode_before, "mismatch after a refill with its response held");
      resp_ready_percent[1] = 100;
      drain();

      // the page is in one way only, so the set still holds all four pages
      for (int n = 0; n < 2; n++) begin
        foreach (residents[i]) send(n, same_page(residents[i]));
        send(1 - n, same_page(incoming));
      end
      drain();
      foreach (residents[i])
        if (reads_of(leaf_of(residents[i])) != 1)
          miss($sformatf("trial %0d: a page of the set walked %0d times after the replay", trial, reads_of(leaf_of(residents[i]))));
      if (reads_of(leaf) > 2) miss($sformatf("trial %0d: the replayed page walked %0d times", trial, reads_of(leaf)));
    end
    end_test();
  endtask

  // Lookups of a set on every edge around its refill, with the refilled page itself at one offset
  // from the R beat in each trial.
  task automatic test_refill_same_set_offsets();
    request_t residents[$];
    request_t incoming;
    logic [39:0] leaf;
    int offset;

    begin_test("refill_same_set_offsets");
    for (int trial = 0; trial < 19; trial++) begin
      offset = trial - 2;
      residents.delete();
      for (int w = 0; w < 3; w++) residents.push_back(new_page(w, 27, trial, w, 260 + trial));
      foreach (residents[i]) send(0, residents[i]);
      drain();
      incoming = new_page(trial % 3, 27, trial, 3, 260 + trial);
      leaf = leaf_of(incoming);
      axi_held[leaf] = 1'b1;
      send(0, incoming);
      wait_reads(leaf, 1, "refill walk");
      for (int n = 0; n < 40; n++) send(1, same_page(residents[n % 3]));
      repeat (12) @(posedge clk);
      if (offset < 0) begin
        send(0, same_page(incoming));
        repeat (-offset) @(posedge clk);
        release_read(leaf);
      end else begin
        release_read(leaf);
        repeat (offset) @(posedge clk);
        send(0, same_page(incoming));
      end
      drain();

      for (int n = 0; n < 2; n++) begin
        send(n, same_page(incoming));
        foreach (residents[i]) send(1 - n, same_page(residents[i]));
      end
      drain();
      if (reads_of(leaf) != 1)
        miss($sformatf("request %0d edges from the R beat: the refilled page read its leaf %0d times", offset, reads_of(leaf)));
      foreach (residents[i])
        if (reads_of(leaf_of(residents[i])) != 1)
          miss($sformatf("request %0d edges from the R beat: a page of the set walked %0d times", offset,
                         reads_of(leaf_of(residents[i]))));
    end
    end_test();
  endtask

  // A context write makes the walk of a page stale just after its refill, while lookups of the page
  // that read the set before the write are still in the pipeline. Those lookups start a second walk,
  // whose refill finds the page in the set and must write over its way. CTX_ID(7) is unused here.
  task automatic test_refill_after_stale_walk();
    request_t incoming;
    request_t residents[$];
    logic [39:0] leaf;
    int offset;
    int raced;

    begin_test("refill_after_stale_walk");
    raced = 0;
    for (int trial = 0; trial < 9; trial++) begin
      offset = trial - 7;
      incoming = new_page(trial % 3, 30, trial, 0, 340 + trial);
      leaf = leaf_of(incoming);
      axi_held[leaf] = 1'b1;
      send(0, incoming);
      wait_reads(leaf, 1, "walk ahead of a context write");

      // a second walk keeps its leaf read until the command has ended, so that its refill is written
      axi_held[leaf] = 1'b1;

      // cfg_req rises two cfg_clk periods, 16 clk edges, after this negedge
      @(negedge cfg_clk);
      fork
        reg_write(REG_CTX_BASE + 8'd14, 32'h0);
        begin
          repeat (14 + offset) @(posedge clk);
          for (int n = 0; n < 8; n++) send(1, same_page(incoming));
          repeat (2) @(posedge clk);
          release_read(leaf);
        end
      join

      // The trial raced when the page answers from the main TLB while its second walk still waits.
      if (read_in_flight(leaf)) begin
        send(0, same_page(incoming));
        wait_port_idle(0, 200);
        if (port_idle(0)) raced++;
      end
      axi_held.delete(leaf);
      release_read(leaf);
      drain();
      if (reads_of(leaf) < 2) continue;

      // the page holds one way, so three more pages fill the set and none is evicted
      residents.delete();
      for (int w = 1; w < 4; w++) residents.push_back(new_page(w - 1, 30, trial, w, 340 + trial));
      foreach (residents[i]) send(i % 2, residents[i]);
      drain();
      for (int n = 0; n < 2; n++) begin
        foreach (residents[i]) send(n, same_page(residents[i]));
        send(1 - n, same_page(incoming));
      end
      drain();
      if (reads_of(leaf) != 2) miss($sformatf("R beat %0d edges after the CTX_ID request: the page walked %0d times", offset, reads_of(leaf)));
      foreach (residents[i])
        if (reads_of(leaf_of(residents[i])) != 1)
          miss($sformatf("R beat %0d edges after the CTX_ID request: a page of the set walked %0d times", offset,
                         reads_of(leaf_of(residents[i]))));
    end
    $display("refill_after_stale_walk: %0d of 9 trials installed the page while a second walk of it ran", raced);
    if (raced == 0) miss("no trial installed the page while a second walk of it ran");
    end_test();
  endtask

  // Four walks of different contexts end together and queue for the refill, while a fifth page
  // waits for a slot. A slot is free only after its refill has been written and its answer has
  // lingered, so each page reads its leaf once and later lookups of all five hit the main TLB.
  task automatic test_walk_slot_refill_pending();
    request_t pages[$];
    request_t waiting;
    int offset;

    begin_test("walk_slot_refill_pending");
    for (int trial = 0; trial < 24; trial++) begin
      offset = trial <= 16 ? trial - 1 : 3 * trial - 33;

      // every slot taken by a walk held at its leaf
      pages.delete();
      for (int i = 0; i < 4; i++) begin
        pages.push_back(new_page(i % 3, 33, trial, 0, 50 * i + trial));
        axi_held[leaf_of(pages[i])] = 1'b1;
        send(1, pages[i]);
      end
      foreach (pages[i]) wait_reads(leaf_of(pages[i]), 1, "walk holding a slot");
      waiting = new_page(trial % 3, 33, trial, 1, 230 + trial);

      // In the first trial the fifth miss waits in the core before the leaves return.
      if (offset < 0) begin
        send(1, waiting);
        repeat (60) @(posedge clk);
        if (reads_of(leaf_of(waiting)) != 0) miss("a fifth walk read its leaf while four walks held every slot");
      end

      // Port 0 looks the four pages up on every edge through their refills and lingering answers.
      foreach (pages[i]) release_read(leaf_of(pages[i]));
      for (int n = 0; n < 48; n++) send(0, same_page(pages[n % 4]));
      if (offset >= 0) begin
        repeat (offset) @(posedge clk);
        send(1, waiting);
      end
      drain();

      // Micro-TLBs are off in this run, so these lookups read the main TLB.
      for (int n = 0; n < 2; n++) begin
        foreach (pages[i]) send(n, same_page(pages[i]));
        send(1 - n, same_page(waiting));
      end
      drain();
      foreach (pages[i])
        if (reads_of(leaf_of(pages[i])) != 1)
          miss($sformatf("fifth miss %0d edges after the leaves were released: page %0d read its leaf %0d times", offset, i,
                         reads_of(leaf_of(pages[i]))));
      if (reads_of(leaf_of(waiting)) != 1)
        miss($sformatf("fifth miss %0d edges after the leaves were released: it read its leaf %0d times", offset,
                       reads_of(leaf_of(waiting))));
    end
    end_test();
  endtask

  // Micro-TLB hits and a fault queued behind a walk leave after it, and the other port is not held up.
  task automatic test_port_order_mixed_hits(request_t hits[$]);
    request_t slow;
    logic [39:0] leaf;
    int answered;

    begin_test("port_order_mixed_hits");
    foreach (hits[i]) begin
      send(0, same_page(hits[i]));
      send(1, same_page(hits[i]));
    end
    drain();

    for (int p = 0; p < 2; p++) begin
      slow = new_page(p, 31, 0, 0, 40 + p);
      leaf = leaf_of(slow);
      axi_held[leaf] = 1'b1;
      answered = responses_total[p];
      send(p, slow);
      for (int n = 0; n < 5; n++) send(p, same_page(hits[n % hits.size()]));
      send(p, '{make_va(4, 0, 0, 102), ASID_NONE, VMID_A});
      for (int n = 5; n < 10; n++) send(p, same_page(hits[n % hits.size()]));
      for (int n = 0; n < 8; n++) send(1 - p, same_page(hits[n % hits.size()]));
      wait_reads(leaf, 1, "walk ahead of hits");
      repeat (60) @(posedge clk);
      if (responses_total[p] != answered) miss($sformatf("port %0d answered %0d requests queued behind a walk before it",
                                                         p, responses_total[p] - answered));
      if (expected[1 - p].size() != 0) miss($sformatf("port %0d waited for a walk of port %0d", 1 - p, p));
      release_read(leaf);
      drain();
    end

    // a full queue behind a walk
    slow = new_page(2, 31, 0, 0, 42);
    leaf = leaf_of(slow);
    axi_held[leaf] = 1'b1;
    send(0, slow);
    for (int n = 0; n < 14; n++) send(0, same_page(hits[n % hits.size()]));
    wait_reads(leaf, 1, "walk ahead of a full queue");
    repeat (60) @(posedge clk);
    if (expected[0].size() != 12) miss($sformatf("port 0 holds %0d requests behind a walk, expected 12", expected[0].size()));
    release_read(leaf);
    drain();
    end_test();
  endtask

  // One lookup a cycle serves both ports, so from the first response on the pair must answer one
  // translation a cycle, less at most one cycle in a hundred lost to arbitration. A port that waits
  // for its oldest lookup stalls for about as long as its queue is deep. The data port starts 0
  // and then 2 cycles after the instruction port, because how much is lost depends on that phase.
  localparam int PAIR_STREAM = 500;
  localparam real PAIR_RATE_MIN = 0.99;
  localparam int PAIR_STALL_LIMIT = 12;

  // Main-TLB hits on both ports on every cycle, with the micro-TLBs off
  task automatic test_two_port_tlb_hits(request_t resident[$]);
    int counted;
    int answered;
    int stall;
    int longest;
    int edges;
    longint first_edge;
    longint last_edge;
    real rate;

    begin_test("two_port_tlb_hits");
    reg_write(REG_CTRL, 32'h2);
    for (int p = 0; p < 2; p++) send(p, same_page(resident[p]));
    drain();

    for (int offset = 0; offset <= 2; offset += 2) begin
      for (int n = 0; n < PAIR_STREAM; n++)
        for (int p = 0; p < 2; p++) send(p, same_page(resident[p]), n == 0 && p == 1 ? offset : 0);
      counted = responses_total[0] + responses_total[1];
      answered = counted;
      first_edge = 0;
      last_edge = 0;
      stall = 0;
      longest = 0;
      edges = 0;
      while (!(port_idle(0) && port_idle(1)) && edges < 20 * PAIR_STREAM) begin
        @(negedge clk);
        edges++;
        if (responses_total[0] + responses_total[1] != answered) begin
          if (first_edge == 0) first_edge = edge_count;
          last_edge = edge_count;
          stall = 0;
        end else if (first_edge != 0 && expected[0].size() > 0 && expected[1].size() > 0) begin
          stall++;
          if (stall > longest) longest = stall;
        end else begin
          stall = 0;
        end
        answered = responses_total[0] + responses_total[1];
      end
      drain();

      rate = real'(answered - counted) / real'(last_edge - first_edge + 1);
      $display("two_port_tlb_hits: data port %0d cycles behind, %0d main-TLB hits at %0.3f translations per cycle, longest stall %0d cycles",
               offset, answered - counted, rate, longest);
      if (rate < PAIR_RATE_MIN)
        miss($sformatf("main-TLB hits on both ports, data port %0d cycles behind, gave %0.3f translations per cycle together, below %0.2f",
                       offset, rate, PAIR_RATE_MIN));
      if (longest >= PAIR_STALL_LIMIT)
        miss($sformatf("no response for %0d cycles while both ports held main-TLB hits, data port %0d cycles behind",
                       longest, offset));
    end
    reg_write(REG_CTRL, 32'h3);
    end_test();
  endtask

  // All four register-port inputs leave the requester at one rising cfg_clk edge. cfg_req reaches
  // the pins early and the others late, both within the port's input budget, so the block must
  // not take the write bit, address or data of the read before.
  task automatic test_cfg_skewed_inputs();
    real req_delays[2] = '{0.05, 0.3};
    real data_delays[2] = '{4.0, 3.8};

    begin_test("cfg_skewed_inputs");
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(REG_INV_ID, 32'h0012_3456);
      reg_expect(REG_ID, 32'hFFFF_FFFF, EXPECTED_ID, "ID before a skewed write");
      cfg_req_delay = req_delays[trial];
      cfg_data_delay = data_delays[trial];
      cfg_skewed = 1'b1;
      reg_write(REG_INV_ID, 32'h00AB_CDEF);
      cfg_skewed = 1'b0;
      reg_expect(REG_INV_ID, 32'hFFFF_FFFF, 32'h00AB_CDEF,
                 $sformatf("INV_ID written with cfg_req at %0.2f ns and the other inputs at %0.2f ns after the cfg_clk edge",
                           cfg_req_delay, cfg_data_delay));
    end
    end_test();
  endtask

  // run control
  task automatic finish_run();
    misses += err_violations;
    $display("FIGURE cycles %0d", edge_count);
    $display("responses: port 0 %0d, port 1 %0d; AXI reads %0d; err_pair non-code cycles %0d",
             responses_total[0], responses_total[1], axi_reads_total, err_noncode_cycles);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d misses in test=%s", misses, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin : watchdog
    #1.0;
    #(watchdog_ns);
    miss($sformatf("watchdog expired after %0.0f ns with %0d and %0d responses due, %0d and %0d requests waiting, %0d AXI reads outstanding",
                   watchdog_ns, expected[0].size(), expected[1].size(), stimulus[0].size(), stimulus[1].size(),
                   axi_outstanding.size() + int'(axi_beat_valid)));
    finish_run();
  end

  int table_start;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    table_start = seed * 7919;
    foreach (test_name[i]) table_start = table_start * 31 + int'(test_name[i]);
    model = new(table_start & 32'hFFFF);
    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "latency": watchdog_ns = 20000.0;
      "random": watchdog_ns = 80000.0;
      "invalidate": watchdog_ns = 250000.0;
      "errors": watchdog_ns = 300000.0;
      "resets": watchdog_ns = 80000.0;
      "mbist": watchdog_ns = 120000.0;
      "hazards": watchdog_ns = 100000.0;
      default: watchdog_ns = 1000.0;
    endcase

    // Power-up with tck stopped. The resets fall shortly after time 0 because an asynchronous
    // clear in simulation needs a falling edge, and the TAP has no clock to clear it otherwise.
    #0.05;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge clk);
    reset_acted = 1'b1;
    #20.0;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    #2.2;
    cfg_rst_n = 1'b1;
    expect_clean_reset("after the power-up reset");
    wait_ports_ready();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "invalidate": test_invalidate();
      "errors": test_errors();
      "resets": test_resets();
      "mbist": test_mbist();
      "hazards": test_hazards();
      default: miss($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
