// Extended Hamming SEC-DED correction
module secded_decode #(
  parameter int DATA_W = 64
) (
  data,
  check,
  corrected,
  single_error,
  double_error
);

  function automatic int check_width(int data_w);
    int r;
    r = 1;
    while ((1 << r) < data_w + r + 1) r++;
    return r + 1;
  endfunction

  localparam int CHECK_W = check_width(DATA_W);
  localparam int HAMMING_W = CHECK_W - 1;
  localparam int CODE_W = DATA_W + HAMMING_W;

  input  logic [DATA_W-1:0]  data;
  input  logic [CHECK_W-1:0] check;
  output logic [DATA_W-1:0]  corrected;
  output logic               single_error;
  output logic               double_error;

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

  logic [HAMMING_W-1:0] syndrome;
  logic                 parity_error;
  logic                 in_range;

  // syndrome
  for (genvar j = 0; j < HAMMING_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK = parity_mask(j);
    assign syndrome[j] = check[j] ^ ^(data & MASK);
  end

  assign parity_error = ^data ^ ^check;

  // A syndrome beyond the last codeword position can only come from three or more
  // flipped bits, so it is reported as uncorrectable rather than corrected.
  assign in_range = int'(syndrome) <= CODE_W;

  assign single_error = parity_error & in_range;
  assign double_error = (syndrome != '0) & (~parity_error | ~in_range);

  // correction
  for (genvar i = 0; i < DATA_W; i++) begin : g_correct
    localparam logic [HAMMING_W-1:0] POSITION = HAMMING_W'(data_position(i));
    assign corrected[i] = data[i] ^ (parity_error & (syndrome == POSITION));
  end

endmodule
