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

  // Hamming bits
  for (genvar j = 0; j < HAMMING_W; j++) begin : g_hamming
    localparam logic [DATA_W-1:0] MASK = parity_mask(j);
    assign check[j] = ^(data & MASK);
  end

  // overall parity
  assign check[HAMMING_W] = ^data ^ ^check[HAMMING_W-1:0];

endmodule
