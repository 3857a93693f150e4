// Flit CRC-32

module rxll_crc (
  input  logic         clk,
  input  logic         l_valid,
  input  logic [559:0] a_data,
  input  logic [69:0]  l_err_pos,
  input  logic [23:0]  l_err_val,
  output logic [31:0]  c_crc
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

  logic [DATA_BITS-1:0] error;
  logic [31:0]          raw_crc;
  logic [31:0]          correction;
  logic [31:0]          s_crc;
  logic [31:0]          l_crc;

  // Spread each interleave's error value over its bytes
  for (genvar j = 0; j < 70; j++) begin : error_byte
    assign error[8*j +: 8] = {8{l_err_pos[j]}} & l_err_val[8*(j%3) +: 8];
  end

  // Apply the matrix
  for (genvar i = 0; i < 32; i++) begin : crc_bit
    localparam logic [DATA_BITS-1:0] ROW = MATRIX[DATA_BITS*i +: DATA_BITS];

    assign raw_crc[i] = ^(a_data & ROW) ^ CONSTANT[i];
    assign correction[i] = ^(error & ROW);
  end

  // Carry the raw CRC to stage C
  always_ff @(posedge clk) begin
    s_crc <= raw_crc;
    l_crc <= s_crc;
  end

  always_ff @(posedge clk) begin
    if (l_valid) begin
      c_crc <= l_crc ^ correction;
    end
  end

endmodule
