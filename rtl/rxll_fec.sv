// Flit correction

module rxll_fec (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // stage A
  input  logic         asm_valid,
  input  logic         asm_port,
  input  logic [639:0] asm_flit,
  output logic         s_clean,
  input  logic         s_kill,
  output logic         s_correctable,
  output logic         c_intact,
  output logic [31:0]  l_check_field,

  // stage C
  output logic         c_valid,
  output logic         c_port,
  output logic [639:0] c_flit,
  output logic         c_pass,
  output logic         c_corrected
);

  localparam int FLIT_BYTES = 80;

  // Raise alpha to a power in GF(256) over 0x11D
  function automatic logic [7:0] gf_power(int exponent);
    logic [8:0] value;
    value = 9'd1;
    for (int n = 0; n < exponent; n++) begin
      value = value << 1;
      if (value[8]) begin
        value = value ^ 9'h11D;
      end
    end
    return value[7:0];
  endfunction

  // Select the flit bits that feed each bit of S0 or S1 of interleave k
  function automatic logic [8*640-1:0] syndrome_masks(int k, bit weighted);
    logic [8*640-1:0] masks;
    logic [7:0]       weight;
    masks = '0;
    for (int p = 0; 3 * p + k < FLIT_BYTES; p++) begin
      for (int t = 0; t < 8; t++) begin
        weight = weighted ? gf_power(p + t) : 8'(1 << t);
        for (int i = 0; i < 8; i++) begin
          masks[640 * i + 8 * (3 * p + k) + t] = weight[i];
        end
      end
    end
    return masks;
  endfunction

  // Select the bits of x that feed each bit of x * alpha^p
  function automatic logic [63:0] product_masks(int p);
    logic [63:0] masks;
    logic [7:0]  weight;
    for (int t = 0; t < 8; t++) begin
      weight = gf_power(p + t);
      for (int i = 0; i < 8; i++) begin
        masks[8 * i + t] = weight[i];
      end
    end
    return masks;
  endfunction

  logic [2:0][7:0]  syndrome0;
  logic [2:0][7:0]  syndrome1;
  logic             s_valid;
  logic             s_port;
  logic [639:0]     s_flit;
  logic [2:0][7:0]  s_syndrome0;
  logic [2:0][7:0]  s_syndrome1;
  logic [79:0]      error_pos;
  logic [2:0]       uncorrectable;
  logic             l_valid;
  logic             l_port;
  logic [639:0]     l_flit;
  logic [79:0]      l_err_pos;
  logic [2:0][7:0]  l_err_val;
  logic             l_uncorrectable;
  logic [3:0]       flit_type;
  logic             c_header_ok;
  logic [31:0]      c_residue;
  logic             l_correctable;
  logic             c_held_ok;

  // Form the syndromes
  for (genvar k = 0; k < 3; k++) begin : syndrome
    localparam logic [8*640-1:0] MASK0 = syndrome_masks(k, 1'b0);
    localparam logic [8*640-1:0] MASK1 = syndrome_masks(k, 1'b1);

    for (genvar i = 0; i < 8; i++) begin : syndrome_bit
      assign syndrome0[k][i] = ^(asm_flit & MASK0[640*i +: 640]);
      assign syndrome1[k][i] = ^(asm_flit & MASK1[640*i +: 640]);
    end
  end

  // Stage S
  assign s_clean = s_syndrome0 == '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s_valid <= 1'b0;
      s_port <= 1'b0;
    end else begin
      s_valid <= asm_valid && !s_kill;
      s_port <= asm_port;
    end
  end

  always_ff @(posedge core_clk) begin
    s_flit <= asm_flit;
    s_syndrome0 <= syndrome0;
    s_syndrome1 <= syndrome1;
  end

  // Locate the error of each interleave
  for (genvar k = 0; k < 3; k++) begin : locate
    localparam int LENGTH = (FLIT_BYTES - k + 2) / 3;

    logic              nonzero0;
    logic              nonzero1;
    logic [LENGTH-1:0] match;

    assign nonzero0 = s_syndrome0[k] != 8'h00;
    assign nonzero1 = s_syndrome1[k] != 8'h00;

    for (genvar p = 0; p < LENGTH; p++) begin : position
      localparam logic [63:0] MASK = product_masks(p);

      logic [7:0] product;

      for (genvar i = 0; i < 8; i++) begin : product_bit
        assign product[i] = ^(s_syndrome0[k] & MASK[8*i +: 8]);
      end

      assign match[p] = product == s_syndrome1[k];
      assign error_pos[3*p+k] = nonzero0 && match[p];
    end

    assign uncorrectable[k] = nonzero0 ? match == '0 : nonzero1;
  end

  assign s_correctable = uncorrectable == 3'b000;

  // Stage L
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      l_valid <= 1'b0;
      l_port <= 1'b0;
      l_uncorrectable <= 1'b0;
    end else begin
      l_valid <= s_valid && !s_kill;
      l_port <= s_port;
      l_uncorrectable <= s_valid && uncorrectable != 3'b000;
    end
  end

  always_ff @(posedge core_clk) begin
    l_correctable <= uncorrectable == 3'b000;
    l_flit <= s_flit;
    l_err_pos <= error_pos;
    l_err_val <= s_syndrome0;
  end

  // Correct the CRC field of the flit register
  for (genvar j = 70; j < 74; j++) begin : check_byte
    assign l_check_field[8*(j-70) +: 8] = l_flit[8*j +: 8] ^ ({8{l_err_pos[j]}} & l_err_val[j%3]);
  end

  // Check the corrected CRC
  rxll_crc u_crc (
    .clk       (core_clk),
    .a_data    (asm_flit[559:0]),
    .s_check   (s_flit[591:560]),
    .l_err_pos (l_err_pos[73:0]),
    .l_err_val (l_err_val),
    .c_residue (c_residue)
  );

  // Correct the type field
  assign flit_type = l_flit[3:0] ^ ({4{l_err_pos[0]}} & l_err_val[0][3:0]);

  // Stage C
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c_valid <= 1'b0;
      c_port <= 1'b0;
      c_header_ok <= 1'b0;
      c_corrected <= 1'b0;
    end else begin
      c_valid <= l_valid;
      c_port <= l_port;
      c_header_ok <= l_valid && !l_uncorrectable && flit_type == 4'd1;
      c_corrected <= l_valid && l_err_pos != 80'd0;
    end
  end

  // Judge the flit register whether or not it holds a valid flit
  // The read side holds a doubtful flit in the register and reads this verdict four cycles on.
  always_ff @(posedge core_clk) begin
    c_held_ok <= l_correctable && flit_type == 4'd1;
  end

  assign c_intact = c_held_ok && c_residue == 32'd0;

  // Pass the flit when the CRC residue is zero
  // The zero test stays after the stage C flops, because the correction tree fills that stage.
  assign c_pass = c_header_ok && c_residue == 32'd0;

  // Correct the flagged bytes. The flit is held until the next one, because
  // the window and the bypass register take it in stage D.
  for (genvar j = 0; j < FLIT_BYTES; j++) begin : correct
    always_ff @(posedge core_clk) begin
      if (l_valid) begin
        c_flit[8*j +: 8] <= l_flit[8*j +: 8] ^ ({8{l_err_pos[j]}} & l_err_val[j%3]);
      end
    end
  end

endmodule
