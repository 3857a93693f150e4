// Message bus output

module rxll_msg_out (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // stage D control from the sequence check
  input  logic         bypass_valid,
  input  logic         drain_valid,
  input  logic         drain_bank,
  input  logic         commit_port,

  // flit still held in stage C during stage D
  input  logic [639:0] c_flit,

  // window read data
  input  logic [255:0] pay0_rdata,
  input  logic [255:0] pay1_rdata,
  input  logic [255:0] pay2_rdata,
  input  logic [255:0] pay3_rdata,
  input  logic [27:0]  tag0_rdata,
  input  logic [27:0]  tag1_rdata,

  // message bus
  output logic         pl_msg_valid,
  output logic         pl_msg_port,
  output logic [1:0]   pl_msg_slot_valid,
  output logic [5:0]   pl_msg_class,
  output logic [1:0]   pl_msg_vn,
  output logic [255:0] pl_msg_data
);

  // bypass register, slots 0 to 3 and their descriptors
  logic         bypass_clk;
  logic [511:0] bypass_slots;
  logic [19:0]  bypass_desc;

  rxll_clock_gate u_bypass_gate (
    .clk         (core_clk),
    .enable      (bypass_valid),
    .test_enable (scan_en),
    .gclk        (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_slots <= c_flit[559:48];
    bypass_desc <= c_flit[39:20];
  end

  // bus source of the first and second cycle of a flit
  logic m1_valid;
  logic m1_bypass;
  logic m1_bank;
  logic m1_port;
  logic m2_valid;
  logic m2_bypass;
  logic m2_bank;
  logic m2_port;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      m1_valid <= 1'b0;
      m1_bypass <= 1'b0;
      m1_bank <= 1'b0;
      m1_port <= 1'b0;
      m2_valid <= 1'b0;
      m2_bypass <= 1'b0;
      m2_bank <= 1'b0;
      m2_port <= 1'b0;
    end else begin
      m1_valid <= bypass_valid || drain_valid;
      m1_bypass <= bypass_valid;
      m1_bank <= drain_bank;
      m1_port <= commit_port;
      m2_valid <= m1_valid;
      m2_bypass <= m1_bypass;
      m2_bank <= m1_bank;
      m2_port <= m1_port;
    end
  end

  // Select one beat per cycle. The two bus cycles of a flit never overlap
  // those of the next one, because a commit holds the bus for two cycles.
  logic         beat;
  logic         source_bypass;
  logic         source_bank;
  logic [255:0] bypass_half;
  logic [255:0] bank0_half;
  logic [255:0] bank1_half;
  logic [255:0] beat_data;
  logic [9:0]   bypass_half_desc;
  logic [9:0]   bank0_half_desc;
  logic [9:0]   bank1_half_desc;
  logic [9:0]   beat_desc;
  assign beat = m1_valid || m2_valid;
  assign source_bypass = m1_valid ? m1_bypass : m2_bypass;
  assign source_bank = m1_valid ? m1_bank : m2_bank;
  assign bypass_half = m1_valid ? bypass_slots[255:0] : bypass_slots[511:256];
  assign bank0_half = m1_valid ? pay0_rdata : pay1_rdata;
  assign bank1_half = m1_valid ? pay2_rdata : pay3_rdata;
  assign bypass_half_desc = m1_valid ? bypass_desc[9:0] : bypass_desc[19:10];
  assign bank0_half_desc = m1_valid ? tag0_rdata[9:0] : tag0_rdata[19:10];
  assign bank1_half_desc = m1_valid ? tag1_rdata[9:0] : tag1_rdata[19:10];

  always_comb begin
    if (source_bypass) begin
      beat_data = bypass_half;
      beat_desc = bypass_half_desc;
    end else if (source_bank) begin
      beat_data = bank1_half;
      beat_desc = bank1_half_desc;
    end else begin
      beat_data = bank0_half;
      beat_desc = bank0_half_desc;
    end
  end

  // bus control flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pl_msg_valid <= 1'b0;
      pl_msg_slot_valid <= 2'b00;
      pl_msg_port <= 1'b0;
      pl_msg_class <= '0;
      pl_msg_vn <= 2'b00;
    end else begin
      pl_msg_valid <= beat && (beat_desc[0] || beat_desc[5]);
      pl_msg_slot_valid[0] <= beat && beat_desc[0];
      pl_msg_slot_valid[1] <= beat && beat_desc[5];
      pl_msg_port <= m1_valid ? m1_port : m2_port;
      pl_msg_class <= {beat_desc[8:6], beat_desc[3:1]};
      pl_msg_vn <= {beat_desc[9], beat_desc[4]};
    end
  end

  // bus data flops, loaded only in a beat
  logic data_clk;

  rxll_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pl_msg_data <= beat_data;
  end

endmodule
