// Reorder window memories

module rxll_window (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // stage D control from the sequence check
  input  logic         park_valid,
  input  logic [6:0]   park_index,
  input  logic         drain_valid,
  input  logic [6:0]   drain_index,

  // flit still held in stage C during stage D
  input  logic [639:0] c_flit,

  // read data, bank 0 then bank 1
  output logic [255:0] pay0_rdata,
  output logic [255:0] pay1_rdata,
  output logic [255:0] pay2_rdata,
  output logic [255:0] pay3_rdata,
  output logic [27:0]  tag0_rdata,
  output logic [27:0]  tag1_rdata
);

  // park data, slots and tag
  logic [511:0] park_slots;
  logic [27:0]  park_tag;
  assign park_slots = c_flit[559:48];
  assign park_tag = {c_flit[11:4], c_flit[39:20]};

  // holding register for a write that meets a read
  logic         hold_valid;
  logic         hold_bank;
  logic [5:0]   hold_addr;
  logic [511:0] hold_slots;
  logic [27:0]  hold_tag;
  logic         hold_load;
  logic         hold_clk;
  assign hold_load = park_valid && drain_valid && park_index[6] == drain_index[6];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  rxll_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_bank <= park_index[6];
    hold_addr <= park_index[5:0];
    hold_slots <= park_slots;
    hold_tag <= park_tag;
  end

  // bank access, a drain read first, then the held write, then a new park
  logic [1:0]   bank_read;
  logic [1:0]   bank_hold;
  logic [1:0]   bank_park;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr [2];
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = drain_valid && drain_index[6] == b[0];
      bank_hold[b] = hold_valid && hold_bank == b[0];
      bank_park[b] = park_valid && park_index[6] == b[0];
      bank_ce[b] = bank_read[b] || bank_hold[b] || bank_park[b];
      bank_we[b] = !bank_read[b];
      if (bank_read[b]) begin
        bank_addr[b] = drain_index[5:0];
      end else if (bank_hold[b]) begin
        bank_addr[b] = hold_addr;
      end else begin
        bank_addr[b] = park_index[5:0];
      end
    end
  end

  // Both banks share the write data, because a held write and a new park
  // never fall in one cycle.
  logic [511:0] write_slots;
  logic [27:0]  write_tag;
  assign write_slots = hold_valid ? hold_slots : park_slots;
  assign write_tag = hold_valid ? hold_tag : park_tag;

  // bank 0: entries 0 to 63 in x20, port A in x10
  rxll_sram_64x256 u_pay0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_slots[255:0]),
    .rdata (pay0_rdata)
  );

  rxll_sram_64x256 u_pay1 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_slots[511:256]),
    .rdata (pay1_rdata)
  );

  rxll_sram_64x28 u_tag0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_tag),
    .rdata (tag0_rdata)
  );

  // bank 1: entries 64 to 127 in x20, port B in x10
  rxll_sram_64x256 u_pay2 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_slots[255:0]),
    .rdata (pay2_rdata)
  );

  rxll_sram_64x256 u_pay3 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_slots[511:256]),
    .rdata (pay3_rdata)
  );

  rxll_sram_64x28 u_tag1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_tag),
    .rdata (tag1_rdata)
  );

endmodule
