// Simulation model of the 256x128 SRAM macro (plain overwrite on write)
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input       [7:0]   addr_in;
  input               we_in;
  input       [127:0] wd_in;
  input               clk;
  input               ce_in;

  reg [127:0] memory [0:255];

  // stuck bit for the memory test
  reg         fault_on;
  reg  [7:0]  fault_word;
  integer     fault_bit;
  reg         fault_value;
  integer     fault_first;
  integer     fault_last;
  integer     clk_edges;

  // The bench names faulty words in +sram_fault=PATH,WORD,BIT,VALUE,FIRST,LAST, several joined by
  // ':'. Reads of WORD in the macro at or below the instance PATH (u_tlb.g_way[1].g_bank[0], say)
  // then return BIT as VALUE from rising clk edge FIRST up to, not including, edge LAST, counted
  // from time 0. Only the read data is forced, so the word is whole again after the window.
  function automatic bit names_instance(input string name, input string path);
    int last;
    last = name.len() - path.len();
    for (int i = 0; i <= last; i++)
      if ((i == 0 || name[i - 1] == "." || name[i - 1] == "_") && (i == last || name[i + path.len()] == ".")
          && name.substr(i, i + path.len() - 1) == path) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_fault(input string spec, input string own_name);
    string path;
    integer word;
    integer bit_index;
    integer value;
    integer first;
    integer last;
    for (int i = 0; i < spec.len(); i++) if (spec[i] == ",") spec[i] = " ";
    if ($sscanf(spec, "%s %d %d %d %d %d", path, word, bit_index, value, first, last) == 6 && path.len() > 0 && names_instance(own_name, path)) begin
      fault_on = 1'b1;
      fault_word = word;
      fault_bit = bit_index;
      fault_value = value != 0;
      fault_first = first;
      fault_last = last;
    end
  endfunction

  // Netlists escape the flattened instance names, so backslashes and spaces are dropped. A
  // netlist flattened once more carries a prefix such as u_ on the whole name, so a path may
  // also start after an underscore.
  function automatic void select_faults(input string instance_name);
    string own_name;
    string list;
    int start;
    own_name = "";
    for (int i = 0; i < instance_name.len(); i++)
      if (instance_name[i] != "\\" && instance_name[i] != " ") own_name = {own_name, instance_name.substr(i, i)};
    if (!$value$plusargs("sram_fault=%s", list)) return;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ":") begin
        take_fault(list.substr(start, i - 1), own_name);
        start = i + 1;
      end
    end
  endfunction

  initial begin
    fault_on = 1'b0;
    clk_edges = 0;
    select_faults($sformatf("%m"));
    if (fault_on) $display("%m: word %0d bit %0d stuck at %0d from clk edge %0d to %0d", fault_word, fault_bit,
                           fault_value, fault_first, fault_last);
  end

  // A read returns the word held before this edge, also when it is written.
  always @(posedge clk) begin
    if (fault_on) begin
      clk_edges = clk_edges + 1;
    end
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (fault_on && addr_in == fault_word && clk_edges >= fault_first && clk_edges < fault_last) begin
        rd_out[fault_bit] <= fault_value;
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // enables in test mode
  // The macro has no test_mode pin. A run that checks it names the block's test_mode net with
  // +define+SRAM_TEST_MODE=PATH, and every other run compiles the model without this block.
  // An unknown enable counts as an enable.
`ifdef SRAM_TEST_MODE
  integer test_mode_enables;
  integer test_mode_unknown;

  initial begin
    test_mode_enables = 0;
    test_mode_unknown = 0;
  end

  always @(posedge clk) begin
    if (`SRAM_TEST_MODE === 1'b1 && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      test_mode_enables = test_mode_enables + 1;
      if ($isunknown({ce_in, we_in})) test_mode_unknown = test_mode_unknown + 1;
      if (test_mode_enables <= 3) $error("%m: ce_in %b, we_in %b at a clk edge with test_mode 1", ce_in, we_in);
    end
  end

  final begin
    if (test_mode_enables > 0)
      $display("%m: %0d clk edges in test mode with an enable, %0d of them unknown", test_mode_enables,
               test_mode_unknown);
  end
`endif

endmodule
