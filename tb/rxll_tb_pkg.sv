// RXLL testbench flit coding

`timescale 1ns/1ps

package rxll_tb_pkg;

  localparam int FLIT_BITS = 640;

  typedef logic [FLIT_BITS-1:0] flit_t;
  typedef logic [159:0] beat_word_t;

  logic [31:0] crc_table [256];
  logic [7:0]  alpha_table [32];
  logic [7:0]  check_divisor_inv [3];
  bit          tables_ready = 0;

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    logic [7:0] result = 8'h01;
    for (int i = 0; i < 254; i++)
      result = gf_mul(result, a);
    return result;
  endfunction

  function automatic int interleave_length(int k);
    return (k == 2) ? 26 : 27;
  endfunction

  function automatic void init_tables();
    logic [31:0] value;
    int length;
    if (tables_ready)
      return;

    // reflected CRC-32 byte table
    for (int byte_value = 0; byte_value < 256; byte_value++) begin
      value = byte_value;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      crc_table[byte_value] = value;
    end

    // powers of alpha
    alpha_table[0] = 8'h01;
    for (int p = 1; p < 32; p++)
      alpha_table[p] = gf_mul(alpha_table[p-1], 8'h02);

    // divisor a^(n-2) * (1 + a) of each interleave
    for (int k = 0; k < 3; k++) begin
      length = interleave_length(k);
      check_divisor_inv[k] = gf_inv(gf_mul(alpha_table[length-2], 8'h03));
    end
    tables_ready = 1;
  endfunction

  function automatic logic [7:0] flit_byte(flit_t flit, int index);
    return flit[8*index +: 8];
  endfunction

  function automatic logic [31:0] crc32(flit_t flit);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int index = 0; index < 70; index++)
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ flit[8*index +: 8])];
    return ~crc;
  endfunction

  // Fill bytes 70 to 79 of a flit whose header and slots are set
  function automatic flit_t encode(flit_t raw);
    flit_t flit = raw;
    logic [7:0] sum0;
    logic [7:0] sum1;
    logic [7:0] check_low;
    logic [7:0] check_high;
    int length;
    init_tables();
    flit[70*8 +: 32] = crc32(flit);

    for (int k = 0; k < 3; k++) begin
      length = interleave_length(k);
      sum0 = 8'h00;
      sum1 = 8'h00;
      for (int p = 0; p < length - 2; p++) begin
        sum0 ^= flit[8*(3*p+k) +: 8];
        sum1 ^= gf_mul(flit[8*(3*p+k) +: 8], alpha_table[p]);
      end

      // solve both syndromes to zero for the last two positions
      check_high = gf_mul(sum1 ^ gf_mul(sum0, alpha_table[length-2]), check_divisor_inv[k]);
      check_low = sum0 ^ check_high;
      flit[8*(3*(length-2)+k) +: 8] = check_low;
      flit[8*(3*(length-1)+k) +: 8] = check_high;
    end
    return flit;
  endfunction

  function automatic logic [47:0] pack_header(logic [7:0] seq, logic [7:0] ack,
                                              logic [19:0] descriptors, logic [7:0] credit);
    return {credit, descriptors, ack, seq, 4'd1};
  endfunction

  // Beat of one half; x10 uses half 0 numbering for either half
  function automatic beat_word_t flit_beat(flit_t flit, bit x20, int half, int beat);
    beat_word_t word;
    int lane;
    int first_byte;
    for (int l = 0; l < 10; l++) begin
      if (x20) begin
        lane = l + 10 * half;
        first_byte = 4 * lane + 2 * beat;
      end else begin
        first_byte = 8 * l + 2 * beat;
      end
      word[16*l +: 16] = flit[8*first_byte +: 16];
    end
    return word;
  endfunction

endpackage
