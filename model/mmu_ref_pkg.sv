// Reference translation of chalkline-MMU, a page-table walk over a word memory with the context lookup
package mmu_ref_pkg;

  typedef struct packed {
    logic [39:0] pa;
    logic [9:0] attr;
    logic [3:0] fault;
  } result_t;

  typedef struct packed {
    logic valid;
    logic [7:0] vmid;
    logic [15:0] asid;
    logic [27:0] root;
  } context_t;

  // fault codes
  localparam logic [3:0] FAULT_NONE = 4'h0;
  localparam logic [3:0] FAULT_TRANSLATION = 4'h4;
  localparam logic [3:0] FAULT_EXTERNAL = 4'h8;
  localparam logic [3:0] FAULT_CONTEXT = 4'hC;
  localparam logic [3:0] FAULT_QUEUE_ECC = 4'hD;

  // AXI read responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // descriptor builders
  function automatic logic [63:0] table_descriptor(logic [27:0] next_table);
    return {24'h0, next_table, 10'h0, 2'b11};
  endfunction

  function automatic logic [63:0] page_descriptor(logic [27:0] page, logic [9:0] attr);
    return {24'h0, page, attr, 2'b11};
  endfunction

  // A block keeps only the output bits above its size, so the low page bits are cleared here.
  function automatic logic [63:0] block_descriptor(int level, logic [27:0] page, logic [9:0] attr);
    logic [27:0] output_page;
    output_page = page;
    if (level == 1) output_page[17:0] = '0;
    if (level == 2) output_page[8:0] = '0;
    return {24'h0, output_page, attr, 2'b01};
  endfunction

  function automatic logic [8:0] level_index(logic [47:0] va, int level);
    case (level)
      0: return va[47:39];
      1: return va[38:30];
      2: return va[29:21];
      default: return va[20:12];
    endcase
  endfunction

  function automatic logic [39:0] descriptor_address(logic [27:0] table_page, logic [47:0] va, int level);
    return {table_page, level_index(va, level), 3'b000};
  endfunction

  class mmu_ref;

    // memory by 8-byte word (pa[39:3]), zero where never written
    logic [63:0] memory[logic [36:0]];
    logic [1:0] read_error[logic [36:0]];
    context_t contexts[8];

    // Values before the last change, kept while a change may not yet be seen by the unit
    logic [63:0] memory_before[logic [36:0]];
    context_t contexts_before[8];
    bit change_open;

    // Table pages are spread over the whole page number, so that every address bit is used.
    int tables_allocated;
    bit table_pages[logic [27:0]];

    function new(int first_table = 0);
      tables_allocated = first_table;
      foreach (contexts[i]) contexts[i] = '0;
      contexts_before = contexts;
      change_open = 0;
    endfunction

    // memory access
    function logic [63:0] read_word(logic [39:0] address);
      if (memory.exists(address[39:3])) return memory[address[39:3]];
      return 64'h0;
    endfunction

    function logic [63:0] read_word_before(logic [39:0] address);
      if (memory_before.exists(address[39:3])) return memory_before[address[39:3]];
      return read_word(address);
    endfunction

    function logic [1:0] read_response(logic [39:0] address);
      if (read_error.exists(address[39:3])) return read_error[address[39:3]];
      return RESP_OKAY;
    endfunction

    function void write_word(logic [39:0] address, logic [63:0] data);
      if (change_open && !memory_before.exists(address[39:3])) memory_before[address[39:3]] = read_word(address);
      memory[address[39:3]] = data;
    endfunction

    function void set_read_error(logic [39:0] address, logic [1:0] response);
      read_error[address[39:3]] = response;
    endfunction

    function void set_context(int index, context_t entry);
      contexts[index] = entry;
    endfunction

    // change window
    function void open_change();
      memory_before.delete();
      contexts_before = contexts;
      change_open = 1;
    endfunction

    function void close_change();
      memory_before.delete();
      contexts_before = contexts;
      change_open = 0;
    endfunction

    // table allocation
    // An odd multiplier modulo 2**28 never repeats a page.
    function logic [27:0] allocate_table();
      tables_allocated++;
      allocate_table = 28'(tables_allocated * 32'h09E3_779B) ^ 28'h5A5_A5A5;
      table_pages[allocate_table] = 1'b1;
    endfunction

    function bit is_table(logic [27:0] page);
      return table_pages.exists(page);
    endfunction

    // Walks down from the root to the table of the given level, creating missing tables.
    function logic [27:0] table_at(logic [27:0] root, logic [47:0] va, int level);
      logic [27:0] table_page;
      logic [39:0] address;
      logic [63:0] descriptor;
      table_page = root;
      for (int l = 0; l < level; l++) begin
        address = descriptor_address(table_page, va, l);
        descriptor = read_word(address);
        if (descriptor[1:0] != 2'b11) begin
          descriptor = table_descriptor(allocate_table());
          write_word(address, descriptor);
        end
        table_page = descriptor[39:12];
      end
      return table_page;
    endfunction

    function void map_page(logic [27:0] root, logic [47:0] va, logic [27:0] page, logic [9:0] attr);
      write_word(descriptor_address(table_at(root, va, 3), va, 3), page_descriptor(page, attr));
    endfunction

    function void map_block(logic [27:0] root, logic [47:0] va, int level, logic [27:0] page, logic [9:0] attr);
      write_word(descriptor_address(table_at(root, va, level), va, level), block_descriptor(level, page, attr));
    endfunction

    function void write_leaf(logic [27:0] root, logic [47:0] va, int level, logic [63:0] descriptor);
      write_word(descriptor_address(table_at(root, va, level), va, level), descriptor);
    endfunction

    function logic [39:0] leaf_address(logic [27:0] root, logic [47:0] va, int level);
      return descriptor_address(table_at(root, va, level), va, level);
    endfunction

    // lowest valid context with equal vmid and asid
    function int find_context(logic [15:0] asid, logic [7:0] vmid, bit prior);
      context_t entry;
      for (int i = 0; i < 8; i++) begin
        entry = prior ? contexts_before[i] : contexts[i];
        if (entry.valid && entry.vmid == vmid && entry.asid == asid) return i;
      end
      return -1;
    endfunction

    // The walk, which lists every descriptor address it reads in reads.
    function result_t translate(logic [47:0] va, logic [15:0] asid, logic [7:0] vmid, bit prior,
                                ref logic [39:0] reads[$]);
      result_t result;
      int index;
      logic [27:0] table_page;
      logic [39:0] address;
      logic [63:0] descriptor;
      logic [1:0] response;

      result = '0;
      reads.delete();
      index = find_context(asid, vmid, prior);
      if (index < 0) begin
        result.fault = FAULT_CONTEXT;
        return result;
      end
      table_page = prior ? contexts_before[index].root : contexts[index].root;

      for (int level = 0; level < 4; level++) begin
        address = descriptor_address(table_page, va, level);
        reads.push_back(address);
        response = read_response(address);
        if (response != RESP_OKAY) begin
          result.fault = FAULT_EXTERNAL + 4'(level);
          return result;
        end
        descriptor = prior ? read_word_before(address) : read_word(address);

        // invalid, block at level 0, reserved type at level 3
        if (!descriptor[0] || (level == 0 && !descriptor[1]) || (level == 3 && !descriptor[1])) begin
          result.fault = FAULT_TRANSLATION + 4'(level);
          return result;
        end

        if (level == 3 || !descriptor[1]) begin
          case (level)
            1: result.pa = {descriptor[39:30], va[29:12], va[11:0]};
            2: result.pa = {descriptor[39:21], va[20:12], va[11:0]};
            default: result.pa = {descriptor[39:12], va[11:0]};
          endcase
          result.attr = descriptor[11:2];
          return result;
        end
        table_page = descriptor[39:12];
      end
      return result;
    endfunction

    function result_t lookup(logic [47:0] va, logic [15:0] asid, logic [7:0] vmid, bit prior);
      logic [39:0] reads[$];
      return translate(va, asid, vmid, prior, reads);
    endfunction

  endclass

  function automatic string result_text(result_t r);
    return $sformatf("pa=%010h attr=%03h fault=%h", r.pa, r.attr, r.fault);
  endfunction

endpackage
