// Elastic buffer of one PHY half

module rxll_elastic_buffer #(
  parameter int DEPTH = 10,
  parameter int STAMP_BITS = 5
) (
  // write side
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_x20,
  input  logic [159:0] wr_data,
  input  logic         wr_valid,

  // read side
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_flush,
  input  logic         rd_en,
  output logic         rd_visible,
  output logic [159:0] rd_data,
  output logic         rd_sof,
  output logic         rd_first,
  output logic [STAMP_BITS-1:0] rd_stamp,
  output logic         rd_deep,
  output logic         rd_near_deep,
  output logic         wr_in_reset_sync,

  // test
  input  logic         scan_en
);

  // The pointers count over 2 * DEPTH values in the middle of the binary range,
  // so the Gray codes of the first and last values differ in the top bit only.
  // The code that crosses is that Gray code XOR its reset value, so that the
  // synchronizers reset to the same code as the write side.
  localparam int PTR_BITS = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int OFFSET = (2 ** PTR_BITS - 2 * DEPTH) / 2;
  localparam logic [PTR_BITS-1:0] PTR_FIRST = PTR_BITS'(OFFSET);
  localparam logic [PTR_BITS-1:0] PTR_LAST = PTR_BITS'(OFFSET + 2 * DEPTH - 1);
  localparam logic [PTR_BITS-1:0] GRAY_FIRST = PTR_FIRST ^ (PTR_FIRST >> 1);
  localparam logic [INDEX_BITS-1:0] INDEX_LAST = INDEX_BITS'(DEPTH - 1);

  function automatic logic [PTR_BITS-1:0] to_binary(logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [INDEX_BITS-1:0] to_index(logic [PTR_BITS-1:0] pointer);
    logic [PTR_BITS-1:0] count;
    count = pointer - PTR_FIRST;
    if (count >= PTR_BITS'(DEPTH)) begin
      count = count - PTR_BITS'(DEPTH);
    end
    return count[INDEX_BITS-1:0];
  endfunction

  logic                       x20;
  logic                       hunting;
  logic                       after_null;
  logic [1:0]                 beat;
  logic                       write;
  logic                       sof;
  logic                       first;
  logic [STAMP_BITS-1:0]      stamp;
  logic [PTR_BITS-1:0]        wr_ptr;
  logic [PTR_BITS-1:0]        wr_ptr_next;
  logic [PTR_BITS-1:0]        wr_code;
  logic [INDEX_BITS-1:0]      wr_index;
  logic [DEPTH-1:0][STAMP_BITS+161:0] entry_word;
  logic [PTR_BITS-1:0]        wr_code_sync;
  logic [PTR_BITS-1:0]        rd_ptr;
  logic [PTR_BITS-1:0]        rd_ptr_next;
  logic [PTR_BITS-1:0]        rd_code;
  logic [PTR_BITS-1:0]        flush_ptr;
  logic [PTR_BITS-1:0]        visible_count;
  logic [INDEX_BITS-1:0]      rd_index;
  logic [STAMP_BITS+161:0]    rd_word;

  // Bring the mode over
  rxll_sync u_x20_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_x20),
    .q     (x20)
  );

  assign write = wr_valid && !hunting;
  assign sof = beat == 2'd0;
  assign first = sof && after_null;

  // Hunt for a null, then count beats
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      hunting <= 1'b1;
      after_null <= 1'b0;
      beat <= 2'd0;
    end else if (!wr_valid) begin
      hunting <= 1'b0;
      after_null <= 1'b1;
      beat <= 2'd0;
    end else if (!hunting) begin
      if (sof) begin
        after_null <= 1'b0;
      end
      if (x20 && beat == 2'd1) begin
        beat <= 2'd0;
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  // Count every forwarded-clock cycle
  // Both halves of an x20 port run on one frequency, so the difference of their stamps on the
  // beats of one flit stays fixed until either half is reset.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  assign wr_ptr_next = (wr_ptr == PTR_LAST) ? PTR_FIRST : wr_ptr + 1'b1;

  // Advance the write pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= PTR_FIRST;
      wr_code <= '0;
      wr_index <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_code <= wr_ptr_next ^ (wr_ptr_next >> 1) ^ GRAY_FIRST;
      wr_index <= (wr_index == INDEX_LAST) ? '0 : wr_index + 1'b1;
    end
  end

  // Write each entry on its own gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic         enable;
    logic         gclk;
    logic [159:0] data;
    logic         sof_q;
    logic         first_q;
    logic [STAMP_BITS-1:0] stamp_q;

    // Entries have no reset, so that beats already written survive a write-side
    // reset until the read side sees it. The marks are read only behind the pointer.
    assign enable = write && wr_index == INDEX_BITS'(e);

    rxll_clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= wr_data;
      sof_q <= sof;
      first_q <= first;
      stamp_q <= stamp;
    end

    assign entry_word[e] = {stamp_q, first_q, sof_q, data};
  end

  // Bring the write pointer and reset state over
  rxll_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_code_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_code),
    .q     (wr_code_sync)
  );

  rxll_sync u_wr_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (!wr_rst_n),
    .q     (wr_in_reset_sync)
  );

  assign rd_code = rd_ptr ^ (rd_ptr >> 1) ^ GRAY_FIRST;
  assign rd_visible = rd_code != wr_code_sync;
  assign rd_ptr_next = (rd_ptr == PTR_LAST) ? PTR_FIRST : rd_ptr + 1'b1;
  assign flush_ptr = to_binary(wr_code_sync ^ GRAY_FIRST);

  // Flag a head that can wait no longer
  // Up to four more beats can be written but not yet visible, so a reader that holds its head
  // with DEPTH - 4 beats visible would let the writer overrun it within a cycle.
  assign visible_count = flush_ptr >= rd_ptr ? flush_ptr - rd_ptr : flush_ptr - rd_ptr - PTR_BITS'(2 ** PTR_BITS - 2 * DEPTH);
  assign rd_deep = visible_count >= PTR_BITS'(DEPTH - 4);
  assign rd_near_deep = visible_count >= PTR_BITS'(DEPTH - 5);

  // Advance or flush the read pointer
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= PTR_FIRST;
      rd_index <= '0;
    end else if (rd_flush) begin
      rd_ptr <= flush_ptr;
      rd_index <= to_index(flush_ptr);
    end else if (rd_en) begin
      rd_ptr <= rd_ptr_next;
      rd_index <= (rd_index == INDEX_LAST) ? '0 : rd_index + 1'b1;
    end
  end

  // Select the head entry
  assign rd_word = entry_word[rd_index];
  assign rd_data = rd_word[159:0];
  assign rd_sof = rd_word[160];
  assign rd_first = rd_word[161];
  assign rd_stamp = rd_word[STAMP_BITS+161:162];

endmodule
