// Fully associative micro-TLB of one port, held in flops.
// The lookup compares the key {vmid, asid, vpn} with every entry in the same cycle, and the
// lowest matching entry gives the page, so a duplicate filled under another translation can
// never blend two entries. Fills replace entries in round-robin order, and invalidations
// clear every entry or those matching an ASID and VMID (and a page, for a VA invalidation).
module utlb
  import chalkline_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,
  input  logic                      scan_en,

  input  logic [VMID_W+ASID_W+VPN_W-1:0] lookup_key,
  output logic                      hit,
  output logic [PPN_W-1:0]          hit_ppn,
  output logic [ATTR_W-1:0]         hit_attr,

  input  logic                      fill_valid,
  input  logic [VMID_W+ASID_W+VPN_W-1:0] fill_key,
  input  logic [PPN_W-1:0]          fill_ppn,
  input  logic [ATTR_W-1:0]         fill_attr,

  input  logic                      inv_valid,
  input  logic                      inv_all,
  input  logic                      inv_by_page,
  input  logic [VMID_W+ASID_W+VPN_W-1:0] inv_key
);

  localparam int KEY_W = VMID_W + ASID_W + VPN_W;
  localparam int POINTER_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0][KEY_W-1:0]   key;
  logic [ENTRIES-1:0][PPN_W-1:0]   ppn;
  logic [ENTRIES-1:0][ATTR_W-1:0]  attr;
  logic [POINTER_W-1:0]            next_fill;

  logic [ENTRIES-1:0]              match;
  logic [ENTRIES-1:0]              first;
  logic [ENTRIES-1:0]              seen_below;
  logic [ENTRIES-1:0]              inv_match;
  logic [ENTRIES-1:0]              inv_clear;
  logic [ENTRIES-1:0]              fill_select;

  // lookup
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] & (key[i] == lookup_key);
    end
  end

  always_comb begin
    logic any_below;
    any_below = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      seen_below[i] = any_below;
      any_below = any_below | match[i];
    end
    first = match & ~seen_below;
  end

  always_comb begin
    hit = |match;
    hit_ppn = '0;
    hit_attr = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_ppn = hit_ppn | (ppn[i] & {PPN_W{first[i]}});
      hit_attr = hit_attr | (attr[i] & {ATTR_W{first[i]}});
    end
  end

  // invalidation match on ASID and VMID, and the page when asked
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      inv_match[i] = inv_all;
      if (key[i][KEY_W-1:VPN_W] == inv_key[KEY_W-1:VPN_W]) begin
        inv_match[i] = inv_match[i] | ~inv_by_page | (key[i][VPN_W-1:0] == inv_key[VPN_W-1:0]);
      end
    end
  end

  // entries; a fill wins over an invalidation of the same entry
  always_comb begin
    fill_select = '0;
    fill_select[next_fill] = fill_valid;
    inv_clear = inv_match & {ENTRIES{inv_valid}};
  end

  // valid and next_fill change only on a fill or an invalidation
  logic state_clk;

  clock_gate u_state_gate (
    .clk     (clk),
    .en      (rst | clear | inv_valid | fill_valid),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst | clear) begin
      valid <= '0;
      next_fill <= '0;
    end else begin
      valid <= (valid & ~inv_clear) | fill_select;
      if (fill_valid) begin
        if (next_fill == POINTER_W'(ENTRIES - 1)) begin
          next_fill <= '0;
        end else begin
          next_fill <= next_fill + 1'b1;
        end
      end
    end
  end

  // Entry payloads sit behind a clock gate each and take no reset, because lookups and
  // invalidations see them only behind valid.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic              entry_clk;
    logic [KEY_W-1:0]  entry_key;
    logic [PPN_W-1:0]  entry_ppn;
    logic [ATTR_W-1:0] entry_attr;

    clock_gate u_gate (
      .clk     (clk),
      .en      (fill_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key <= fill_key;
      entry_ppn <= fill_ppn;
      entry_attr <= fill_attr;
    end

    assign key[i] = entry_key;
    assign ppn[i] = entry_ppn;
    assign attr[i] = entry_attr;
  end

endmodule
