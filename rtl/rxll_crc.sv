// Flit CRC-32

module rxll_crc (
  input  logic         clk,
  input  logic [559:0] a_data,
  input  logic [31:0]  s_check,
  input  logic [73:0]  l_err_pos,
  input  logic [23:0]  l_err_val,
  output logic [31:0]  c_residue
);

  localparam int DATA_BITS = 560;
  localparam logic [31:0] POLY = 32'hEDB88320;

  // Build the CRC rows over the data bits, in zlib bit order
  function automatic logic [32*DATA_BITS-1:0] crc_matrix();
    logic [32*DATA_BITS-1:0] state;
    logic [DATA_BITS-1:0]    feedback;
    for (int i = 0; i < 32; i++) begin
      state[DATA_BITS*i +: DATA_BITS] = '0;
    end
    for (int n = 0; n < DATA_BITS; n++) begin
      feedback = state[0 +: DATA_BITS];
      feedback[n] = !feedback[n];
      for (int i = 0; i < 31; i++) begin
        state[DATA_BITS*i +: DATA_BITS] = state[DATA_BITS*(i+1) +: DATA_BITS];
        if (POLY[i]) begin
          state[DATA_BITS*i +: DATA_BITS] = state[DATA_BITS*i +: DATA_BITS] ^ feedback;
        end
      end
      state[DATA_BITS*31 +: DATA_BITS] = POLY[31] ? feedback : '0;
    end
    return state;
  endfunction

  // Find the CRC of all-zero data
  function automatic logic [31:0] crc_constant();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int n = 0; n < DATA_BITS; n++) begin
      state = state[0] ? (state >> 1) ^ POLY : state >> 1;
    end
    return ~state;
  endfunction

  localparam logic [32*DATA_BITS-1:0] MATRIX = crc_matrix();
  localparam logic [31:0] CONSTANT = crc_constant();

  logic [591:0] error;
  logic [31:0]  raw_crc;
  logic [31:0]  correction;
  logic [31:0]  s_crc;
  logic [31:0]  l_residue;

  // Spread each interleave's error value over its bytes, CRC field included
  for (genvar j = 0; j < 74; j++) begin : error_byte
    assign error[8*j +: 8] = {8{l_err_pos[j]}} & l_err_val[8*(j%3) +: 8];
  end

  // Apply the matrix
  for (genvar i = 0; i < 32; i++) begin : crc_bit
    localparam logic [DATA_BITS-1:0] ROW = MATRIX[DATA_BITS*i +: DATA_BITS];

    assign raw_crc[i] = ^(a_data & ROW) ^ CONSTANT[i];
    assign correction[i] = ^(error[DATA_BITS-1:0] & ROW);
  end

  // Fold the received check field into the raw CRC
  // The CRC is linear, so the corrected flit passes when the residue is zero after the CRC of
  // the error bytes and the error in the check field are added in stage C.
  always_ff @(posedge clk) begin
    s_crc <= raw_crc;
    l_residue <= s_crc ^ s_check;
  end

  // Register the residue without an enable, to keep a mux off the correction tree
  always_ff @(posedge clk) begin
    c_residue <= l_residue ^ correction ^ error[591:560];
  end

endmodule
