// Request queue of one translation port, with the released responses put back in order.
// An accepted request is stored as a SEC-DED (80,72) codeword and sent to the main copy
// through the issue register in the next cycle. Released responses wait in their entry until
// every older one has gone, and pass a check of their own codeword on the way to the output
// register. After a recovery every entry that has not reached the output register is issued
// again in order.
module port_queue
  import chalkline_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   hold,

  // translation port
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [VA_W-1:0]        req_va,
  input  logic [ASID_W-1:0]      req_asid,
  input  logic [VMID_W-1:0]      req_vmid,
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [PA_W-1:0]        resp_pa,
  output logic [ATTR_W-1:0]      resp_attr,
  output logic [FAULT_W-1:0]     resp_fault,

  // to the main copy
  output logic                   issue_valid,
  output logic [TAG_W-1:0]       issue_tag,
  output logic [REQ_CODE_W-1:0]  issue_code,

  // from the hold line
  input  logic                   rel_valid,
  input  logic [TAG_W-1:0]       rel_tag,
  input  logic [PA_W-1:0]        rel_pa,
  input  logic [ATTR_W-1:0]      rel_attr,
  input  logic [FAULT_W-1:0]     rel_fault,
  input  logic [RESP_CHECK_W-1:0] rel_check,

  // recovery
  input  logic                   flush,
  input  logic                   replay_start,
  output logic                   replay_busy,
  output logic                   empty,

  // error injection and checks
  input  logic                   inj_single,
  input  logic                   inj_double,
  output logic                   inj_taken,
  output logic                   check_err
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [TAG_W-1:0] LAST_TAG = TAG_W'(DEPTH - 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(DEPTH);

  function automatic logic [TAG_W-1:0] next_tag(logic [TAG_W-1:0] tag);
    return (tag == LAST_TAG) ? '0 : tag + 1'b1;
  endfunction

  logic [DEPTH-1:0][REQ_CODE_W-1:0]   request_code;
  logic [DEPTH-1:0][RESP_CODE_W-1:0]  response_code;
  logic [DEPTH-1:0]                   allocated;
  logic [DEPTH-1:0]                   released;
  logic [TAG_W-1:0]                   tail;
  logic [TAG_W-1:0]                   send_ptr;
  logic [TAG_W-1:0]                   replay_ptr;
  logic [COUNT_W-1:0]                 replay_left;
  logic [COUNT_W-1:0]                 count;
  logic [COUNT_W-1:0]                 count_kept;
  logic [COUNT_W-1:0]                 count_next;
  logic                               ready_kept;
  logic                               ready_grown;
  logic                               ready_q;

  logic                               accept;
  logic [REQ_W-1:0]                   request_data;
  logic [REQ_CODE_W-REQ_W-1:0]        request_check;
  logic [REQ_W-1:0]                   flip_mask;
  logic [REQ_CODE_W-1:0]              stored_code;

  logic                               out_valid;
  logic [TAG_W-1:0]                   out_tag;
  logic [RESP_W-1:0]                  out_data;
  logic                               resp_fire;
  logic                               release_hit;
  logic                               candidate;
  logic [RESP_CODE_W-1:0]             candidate_code;
  logic [RESP_CHECK_W-1:0]            candidate_check;
  logic                               candidate_bad;
  logic                               can_load;
  logic                               load;
  logic                               replay_issue;

  // accept and encode
  assign req_ready = ready_q & ~hold;
  assign accept = req_valid & req_ready;
  assign request_data = {req_vmid, req_asid, req_va};

  secded_encode #(.DATA_W(REQ_W)) u_request_encode (
    .data  (request_data),
    .check (request_check)
  );

  // Injected errors land on va[12] and va[13], which select the page, so a miss of the
  // correction would show in the translation.
  always_comb begin
    flip_mask = '0;
    if (inj_single | inj_double) begin
      flip_mask[12] = 1'b1;
    end
    if (inj_double) begin
      flip_mask[13] = 1'b1;
    end
  end

  assign stored_code = {request_check, request_data ^ flip_mask};
  assign inj_taken = accept & (inj_single | inj_double);

  // response candidate for the output register
  assign resp_fire = out_valid & resp_ready;
  assign release_hit = rel_valid & (rel_tag == send_ptr);
  assign candidate = allocated[send_ptr] & (released[send_ptr] | release_hit);
  assign candidate_code = released[send_ptr] ? response_code[send_ptr] : {rel_check, rel_pa, rel_attr, rel_fault};

  secded_encode #(.DATA_W(RESP_W)) u_response_encode (
    .data  (candidate_code[RESP_W-1:0]),
    .check (candidate_check)
  );

  assign candidate_bad = candidate_check != candidate_code[RESP_CODE_W-1:RESP_W];
  assign check_err = candidate & candidate_bad;
  assign can_load = ~out_valid | resp_ready;
  assign load = candidate & ~candidate_bad & can_load;
  assign replay_issue = replay_left != '0;

  // Ready looks at the count after this edge, so an entry freed by a response handshake
  // can be taken at the next edge. A main-TLB hit holds its entry from accept to the
  // handshake at edge 10, so 11 entries carry one hit a cycle and one covers response stalls.
  // The accept arrives late from the port, so both results are ready before it selects one.
  assign count_kept = count - COUNT_W'(resp_fire);
  assign count_next = accept ? count_kept + 1'b1 : count_kept;
  assign ready_kept = count_kept != FULL;
  assign ready_grown = count_kept != FULL - 1'b1;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      released <= '0;
      tail <= '0;
      send_ptr <= '0;
      count <= '0;
      ready_q <= 1'b1;
    end else begin
      if (accept) begin
        allocated[tail] <= 1'b1;
        tail <= next_tag(tail);
      end
      if (resp_fire) begin
        allocated[out_tag] <= 1'b0;
      end
      if (rel_valid) begin
        released[rel_tag] <= 1'b1;
      end
      if (load) begin
        released[send_ptr] <= 1'b0;
        send_ptr <= next_tag(send_ptr);
      end
      if (flush) begin
        released <= '0;
      end
      count <= count_next;
      ready_q <= accept ? ready_grown : ready_kept;
    end
  end

  // entry storage, behind one clock gate for the request and one for the response
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   request_clk;
    logic                   response_clk;
    logic [REQ_CODE_W-1:0]  request_entry;
    logic [RESP_CODE_W-1:0] response_entry;

    clock_gate u_request_gate (
      .clk     (clk),
      .en      (accept & (tail == TAG_W'(i))),
      .test_en (scan_en),
      .gclk    (request_clk)
    );

    clock_gate u_response_gate (
      .clk     (clk),
      .en      (rel_valid & (rel_tag == TAG_W'(i))),
      .test_en (scan_en),
      .gclk    (response_clk)
    );

    always_ff @(posedge request_clk) begin
      request_entry <= stored_code;
    end

    always_ff @(posedge response_clk) begin
      response_entry <= {rel_check, rel_pa, rel_attr, rel_fault};
    end

    assign request_code[i] = request_entry;
    assign response_code[i] = response_entry;
  end

  // issue register
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      issue_valid <= 1'b0;
      issue_tag <= '0;
    end else if (accept) begin
      issue_valid <= 1'b1;
      issue_tag <= tail;
    end else if (replay_issue) begin
      issue_valid <= 1'b1;
      issue_tag <= replay_ptr;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  // The code takes no reset, so the accept behind it stays exactly req_valid & req_ready.
  // With a reset, synthesis would fold the port's reset gate into the accept.
  always_ff @(posedge clk) begin
    issue_code <= accept ? stored_code : request_code[replay_ptr];
  end

  // replay
  logic replay_clk;

  clock_gate u_replay_gate (
    .clk     (clk),
    .en      (rst | flush | replay_start | replay_issue),
    .test_en (scan_en),
    .gclk    (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (rst | flush) begin
      replay_ptr <= '0;
      replay_left <= '0;
    end else if (replay_start) begin
      replay_ptr <= send_ptr;
      replay_left <= count - COUNT_W'(out_valid);
    end else begin
      replay_ptr <= next_tag(replay_ptr);
      replay_left <= replay_left - 1'b1;
    end
  end

  // index bounds
  a_send_index: assert property (@(posedge clk) disable iff (rst)
    send_ptr <= LAST_TAG);

  a_replay_index: assert property (@(posedge clk) disable iff (rst)
    (replay_issue && !accept) |-> replay_ptr <= LAST_TAG);

  assign replay_busy = replay_issue;
  assign empty = count == '0;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (resp_fire) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag <= send_ptr;
    out_data <= candidate_code[RESP_W-1:0];
  end

  assign resp_valid = out_valid;
  assign resp_pa = out_data[RESP_W-1:ATTR_W+FAULT_W];
  assign resp_attr = out_data[ATTR_W+FAULT_W-1:FAULT_W];
  assign resp_fault = out_data[FAULT_W-1:0];

endmodule
