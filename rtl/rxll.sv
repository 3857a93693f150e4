// RXLL receive link layer

module rxll #(
  parameter int EB_DEPTH = 8
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PHY half A
  input  logic         rx_fclk_a,
  input  logic         rx_rst_a_n,
  input  logic [159:0] phy_a_data,
  input  logic         phy_a_valid,

  // PHY half B
  input  logic         rx_fclk_b,
  input  logic         rx_rst_b_n,
  input  logic [159:0] phy_b_data,
  input  logic         phy_b_valid,

  // protocol layer message bus
  output logic         pl_msg_valid,
  output logic         pl_msg_port,
  output logic [1:0]   pl_msg_slot_valid,
  output logic [5:0]   pl_msg_class,
  output logic [1:0]   pl_msg_vn,
  output logic [255:0] pl_msg_data,

  // protocol layer credit return, two lanes
  input  logic [1:0]   pl_crd_valid,
  input  logic [1:0]   pl_crd_port,
  input  logic [1:0]   pl_crd_vn,
  input  logic [5:0]   pl_crd_class,

  // transmit link layer, one field per port
  output logic [1:0]   tl_ack_valid,
  output logic [15:0]  tl_ack_seq,
  output logic [1:0]   tl_replay_valid,
  output logic [15:0]  tl_replay_seq,
  output logic [1:0]   tl_rmt_ack_valid,
  output logic [15:0]  tl_rmt_ack_seq,
  output logic [1:0]   tl_rmt_crd_valid,
  output logic [1:0]   tl_rmt_crd_vn,
  output logic [5:0]   tl_rmt_crd_class,
  output logic [7:0]   tl_rmt_crd_count,

  // transmit link layer, local credit return
  output logic         tl_crd_valid,
  input  logic         tl_crd_ready,
  output logic         tl_crd_port,
  output logic         tl_crd_vn,
  output logic [2:0]   tl_crd_class,
  output logic [3:0]   tl_crd_count,

  // configuration clock and reset
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

endmodule
