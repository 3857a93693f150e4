// RXLL receive link layer

module rxll #(
  parameter int EB_DEPTH = 10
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

  // Synchronized resets
  logic         core_rst_sync_n;
  logic         cfg_rst_sync_n;
  logic         rx_rst_a_sync_n;
  logic         rx_rst_b_sync_n;

  // PHY halves to the core
  logic [159:0] capture_a_data;
  logic         capture_a_valid;
  logic [159:0] capture_b_data;
  logic         capture_b_valid;
  logic         rd_a_flush;
  logic         rd_a_en;
  logic         rd_a_visible;
  logic [159:0] rd_a_data;
  logic         rd_a_sof;
  logic         rd_a_first;
  logic [4:0]   rd_a_stamp;
  logic         rd_a_deep;
  logic         rd_a_near_deep;
  logic         rd_b_flush;
  logic         rd_b_en;
  logic         rd_b_visible;
  logic [159:0] rd_b_data;
  logic         rd_b_sof;
  logic         rd_b_first;
  logic [4:0]   rd_b_stamp;
  logic         rd_b_deep;
  logic         rd_b_near_deep;
  logic [1:0]   half_in_reset;

  // Pipeline
  logic         asm_valid;
  logic         asm_port;
  logic [639:0] asm_flit;
  logic         s_clean;
  logic         s_kill;
  logic         s_correctable;
  logic         c_intact;
  logic [31:0]  l_check_field;
  logic         c_valid;
  logic         c_port;
  logic [639:0] c_flit;
  logic         c_pass;
  logic         c_corrected;
  logic         park_valid;
  logic [6:0]   park_index;
  logic         drain_valid;
  logic [6:0]   drain_index;
  logic         bypass_valid;
  logic         commit_port;
  logic [255:0] pay0_rdata;
  logic [255:0] pay1_rdata;
  logic [255:0] pay2_rdata;
  logic [255:0] pay3_rdata;
  logic [27:0]  tag0_rdata;
  logic [27:0]  tag1_rdata;

  // Configuration, status and events
  logic         link_started;
  logic         x20;
  logic [15:0]  replay_timeout;
  logic [1:0]   port_running;
  logic [1:0]   port_receiving;
  logic         err_align;
  logic         err_crd_class;
  logic         err_crd_ovf;
  logic [1:0]   ev_fail;
  logic [1:0]   ev_corr;
  logic [1:0]   ev_replay;
  logic [1:0]   ev_dup;

  // Reset synchronizers
  rxll_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  rxll_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  rxll_reset_sync u_rx_a_rst_sync (
    .clk       (rx_fclk_a),
    .test_mode (test_mode),
    .rst_in_n  (rx_rst_a_n),
    .rst_out_n (rx_rst_a_sync_n)
  );

  rxll_reset_sync u_rx_b_rst_sync (
    .clk       (rx_fclk_b),
    .test_mode (test_mode),
    .rst_in_n  (rx_rst_b_n),
    .rst_out_n (rx_rst_b_sync_n)
  );

  // Capture flops
  rxll_capture u_capture_a (
    .fclk     (rx_fclk_a),
    .rst_n    (rx_rst_a_sync_n),
    .data_in  (phy_a_data),
    .valid_in (phy_a_valid),
    .data_q   (capture_a_data),
    .valid_q  (capture_a_valid)
  );

  rxll_capture u_capture_b (
    .fclk     (rx_fclk_b),
    .rst_n    (rx_rst_b_sync_n),
    .data_in  (phy_b_data),
    .valid_in (phy_b_valid),
    .data_q   (capture_b_data),
    .valid_q  (capture_b_valid)
  );

  // Elastic buffers
  rxll_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_eb_a (
    .wr_clk           (rx_fclk_a),
    .wr_rst_n         (rx_rst_a_sync_n),
    .wr_x20           (x20),
    .wr_data          (capture_a_data),
    .wr_valid         (capture_a_valid),
    .rd_clk           (core_clk),
    .rd_rst_n         (core_rst_sync_n),
    .rd_flush         (rd_a_flush),
    .rd_en            (rd_a_en),
    .rd_visible       (rd_a_visible),
    .rd_data          (rd_a_data),
    .rd_sof           (rd_a_sof),
    .rd_first         (rd_a_first),
    .rd_stamp         (rd_a_stamp),
    .rd_deep          (rd_a_deep),
    .rd_near_deep     (rd_a_near_deep),
    .wr_in_reset_sync (half_in_reset[0]),
    .scan_en          (scan_en)
  );

  rxll_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_eb_b (
    .wr_clk           (rx_fclk_b),
    .wr_rst_n         (rx_rst_b_sync_n),
    .wr_x20           (x20),
    .wr_data          (capture_b_data),
    .wr_valid         (capture_b_valid),
    .rd_clk           (core_clk),
    .rd_rst_n         (core_rst_sync_n),
    .rd_flush         (rd_b_flush),
    .rd_en            (rd_b_en),
    .rd_visible       (rd_b_visible),
    .rd_data          (rd_b_data),
    .rd_sof           (rd_b_sof),
    .rd_first         (rd_b_first),
    .rd_stamp         (rd_b_stamp),
    .rd_deep          (rd_b_deep),
    .rd_near_deep     (rd_b_near_deep),
    .wr_in_reset_sync (half_in_reset[1]),
    .scan_en          (scan_en)
  );

  // Flit assembly
  rxll_flit_assembly u_flit_assembly (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .x20            (x20),
    .link_started   (link_started),
    .rd_a_flush     (rd_a_flush),
    .rd_a_en        (rd_a_en),
    .rd_a_visible   (rd_a_visible),
    .rd_a_data      (rd_a_data),
    .rd_a_sof       (rd_a_sof),
    .rd_a_first     (rd_a_first),
    .rd_a_stamp     (rd_a_stamp),
    .rd_a_deep      (rd_a_deep),
    .rd_a_near_deep (rd_a_near_deep),
    .rd_b_flush     (rd_b_flush),
    .rd_b_en        (rd_b_en),
    .rd_b_visible   (rd_b_visible),
    .rd_b_data      (rd_b_data),
    .rd_b_sof       (rd_b_sof),
    .rd_b_first     (rd_b_first),
    .rd_b_stamp     (rd_b_stamp),
    .rd_b_deep      (rd_b_deep),
    .rd_b_near_deep (rd_b_near_deep),
    .half_in_reset  (half_in_reset),
    .asm_valid      (asm_valid),
    .asm_port       (asm_port),
    .asm_flit       (asm_flit),
    .s_clean        (s_clean),
    .s_kill         (s_kill),
    .s_correctable  (s_correctable),
    .c_intact       (c_intact),
    .l_check_field  (l_check_field),
    .port_running   (port_running),
    .port_receiving (port_receiving),
    .err_align      (err_align)
  );

  // Correction and CRC
  rxll_fec u_fec (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .asm_valid       (asm_valid),
    .asm_port        (asm_port),
    .asm_flit        (asm_flit),
    .s_clean         (s_clean),
    .s_kill          (s_kill),
    .s_correctable   (s_correctable),
    .c_intact        (c_intact),
    .l_check_field   (l_check_field),
    .c_valid         (c_valid),
    .c_port          (c_port),
    .c_flit          (c_flit),
    .c_pass          (c_pass),
    .c_corrected     (c_corrected)
  );

  // Sequence check
  rxll_seq_check u_seq_check (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .x20              (x20),
    .replay_timeout   (replay_timeout),
    .port_running     (port_running),
    .c_valid          (c_valid),
    .c_port           (c_port),
    .c_flit           (c_flit),
    .c_pass           (c_pass),
    .c_corrected      (c_corrected),
    .park_valid       (park_valid),
    .park_index       (park_index),
    .drain_valid      (drain_valid),
    .drain_index      (drain_index),
    .bypass_valid     (bypass_valid),
    .commit_port      (commit_port),
    .tl_ack_valid     (tl_ack_valid),
    .tl_ack_seq       (tl_ack_seq),
    .tl_replay_valid  (tl_replay_valid),
    .tl_replay_seq    (tl_replay_seq),
    .tl_rmt_ack_valid (tl_rmt_ack_valid),
    .tl_rmt_ack_seq   (tl_rmt_ack_seq),
    .tl_rmt_crd_valid (tl_rmt_crd_valid),
    .tl_rmt_crd_vn    (tl_rmt_crd_vn),
    .tl_rmt_crd_class (tl_rmt_crd_class),
    .tl_rmt_crd_count (tl_rmt_crd_count),
    .ev_fail          (ev_fail),
    .ev_corr          (ev_corr),
    .ev_replay        (ev_replay),
    .ev_dup           (ev_dup)
  );

  // Reorder window
  rxll_window u_window (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .park_valid  (park_valid),
    .park_index  (park_index),
    .drain_valid (drain_valid),
    .drain_index (drain_index),
    .c_flit      (c_flit),
    .pay0_rdata  (pay0_rdata),
    .pay1_rdata  (pay1_rdata),
    .pay2_rdata  (pay2_rdata),
    .pay3_rdata  (pay3_rdata),
    .tag0_rdata  (tag0_rdata),
    .tag1_rdata  (tag1_rdata)
  );

  // Message bus
  rxll_msg_out u_msg_out (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .bypass_valid      (bypass_valid),
    .drain_valid       (drain_valid),
    .drain_bank        (drain_index[6]),
    .commit_port       (commit_port),
    .c_flit            (c_flit),
    .pay0_rdata        (pay0_rdata),
    .pay1_rdata        (pay1_rdata),
    .pay2_rdata        (pay2_rdata),
    .pay3_rdata        (pay3_rdata),
    .tag0_rdata        (tag0_rdata),
    .tag1_rdata        (tag1_rdata),
    .pl_msg_valid      (pl_msg_valid),
    .pl_msg_port       (pl_msg_port),
    .pl_msg_slot_valid (pl_msg_slot_valid),
    .pl_msg_class      (pl_msg_class),
    .pl_msg_vn         (pl_msg_vn),
    .pl_msg_data       (pl_msg_data)
  );

  // Local credit return
  rxll_credit u_credit (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .pl_crd_valid  (pl_crd_valid),
    .pl_crd_port   (pl_crd_port),
    .pl_crd_vn     (pl_crd_vn),
    .pl_crd_class  (pl_crd_class),
    .tl_crd_valid  (tl_crd_valid),
    .tl_crd_ready  (tl_crd_ready),
    .tl_crd_port   (tl_crd_port),
    .tl_crd_vn     (tl_crd_vn),
    .tl_crd_class  (tl_crd_class),
    .tl_crd_count  (tl_crd_count),
    .err_crd_class (err_crd_class),
    .err_crd_ovf   (err_crd_ovf)
  );

  // Registers
  rxll_regs u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .ev_fail        (ev_fail),
    .ev_corr        (ev_corr),
    .ev_replay      (ev_replay),
    .ev_dup         (ev_dup),
    .err_crd_class  (err_crd_class),
    .err_crd_ovf    (err_crd_ovf),
    .err_align      (err_align),
    .port_running   (port_running),
    .port_receiving (port_receiving),
    .half_in_reset  (half_in_reset),
    .link_started   (link_started),
    .x20            (x20),
    .replay_timeout (replay_timeout)
  );

  // Tie scan_out low, because the chains are stitched in the layout
  assign scan_out = '0;

endmodule
