// Extended Hamming SEC-DED check bits
module secded_encode #(
  parameter int DATA_W = 64
) (
  data,
  check
);

  function automatic int check_width(int data_w);
    int r;
    r = 1;
    while ((1 << r) < data_w + r + 1) r++;
    return r + 1;
  endfunction

  localparam int CHECK_W = check_width(DATA_W);
  localparam int HAMMING_W = CHECK_W - 1;

  input  logic [DATA_W-1:0]  data;
  output logic [CHECK_W-1:0] check;

  // Data bit i sits at the i-th codeword position that is not a power of two.
  function automatic int data_position(int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) count++;
    end
    return position;
  endfunction

  function automatic logic [DATA_W-1:0] parity_mask(int check_bit);
    logic [DATA_W-1:0] mask;
    for (int i = 0; i < DATA_W; i++) mask[i] = ((data_position(i) >> check_bit) & 1) == 1;
    return mask;
  endfunction

  // XOR of the masked bits as a balanced tree of two-input gates
  function automatic logic tree_parity(logic [DATA_W-1:0] bits, logic [DATA_W-1:0] mask);
    logic [DATA_W-1:0] level;
    int count;
    count = 0;
    level = '0;
    for (int i = 0; i < DATA_W; i++) begin
      if (mask[i]) begin
        level[count] = bits[i];
        count++;
      end
    end
    while (count > 1) begin
      for (int i = 0; i < count / 2; i++) level[i] = level[2 * i] ^ level[2 * i + 1];
      if (count % 2 == 1) level[count / 2] = level[count - 1];
      count = (count + 1) / 2;
    end
    return level[0];
  endfunction

  // Hamming bits
  for (genvar j = 0; j < HAMMING_W; j++) begin : g_hamming
    localparam logic [DATA_W-1:0] MASK = parity_mask(j);
    assign check[j] = tree_parity(data, MASK);
  end

  // Overall parity, taken over the data bits that an even number of Hamming bits cover,
  // which equals the parity of the data and the Hamming bits.
  function automatic logic [DATA_W-1:0] even_mask();
    logic [DATA_W-1:0] mask;
    for (int i = 0; i < DATA_W; i++) mask[i] = ($countones(data_position(i)) % 2) == 0;
    return mask;
  endfunction

  localparam logic [DATA_W-1:0] EVEN_MASK = even_mask();

  assign check[HAMMING_W] = tree_parity(data, EVEN_MASK);

endmodule
