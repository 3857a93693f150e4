// RXLL scan shift testbench
`timescale 1ns/1ps

module rxll_scan_tb;

  `include "chains.svh"

  // Shift at 200 MHz, scan_in set on the falling edge, scan_out sampled before the rising edge
  localparam real PERIOD = 5.0;
  localparam int  SHIFTS = 2 * LONGEST + 8;

  logic [3:0]  clock = '0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;
  logic        pattern [CHAINS][SHIFTS];
  int          compared [CHAINS];
  int          mismatched [CHAINS];
  int          first_mismatch [CHAINS];
  int          errors = 0;

  rxll dut (
    .core_clk          (clock[0]),
    .core_rst_n        (1'b1),
    .rx_fclk_a         (clock[1]),
    .rx_rst_a_n        (1'b1),
    .phy_a_data        (160'd0),
    .phy_a_valid       (1'b0),
    .rx_fclk_b         (clock[2]),
    .rx_rst_b_n        (1'b1),
    .phy_b_data        (160'd0),
    .phy_b_valid       (1'b0),
    .pl_msg_valid      (),
    .pl_msg_port       (),
    .pl_msg_slot_valid (),
    .pl_msg_class      (),
    .pl_msg_vn         (),
    .pl_msg_data       (),
    .pl_crd_valid      (2'd0),
    .pl_crd_port       (2'd0),
    .pl_crd_vn         (2'd0),
    .pl_crd_class      (6'd0),
    .tl_ack_valid      (),
    .tl_ack_seq        (),
    .tl_replay_valid   (),
    .tl_replay_seq     (),
    .tl_rmt_ack_valid  (),
    .tl_rmt_ack_seq    (),
    .tl_rmt_crd_valid  (),
    .tl_rmt_crd_vn     (),
    .tl_rmt_crd_class  (),
    .tl_rmt_crd_count  (),
    .tl_crd_valid      (),
    .tl_crd_ready      (1'b0),
    .tl_crd_port       (),
    .tl_crd_vn         (),
    .tl_crd_class      (),
    .tl_crd_count      (),
    .cfg_clk           (clock[3]),
    .cfg_rst_n         (1'b1),
    .s_axi_awvalid     (1'b0),
    .s_axi_awready     (),
    .s_axi_awaddr      (12'd0),
    .s_axi_wvalid      (1'b0),
    .s_axi_wready      (),
    .s_axi_wdata       (32'd0),
    .s_axi_wstrb       (4'd0),
    .s_axi_bvalid      (),
    .s_axi_bready      (1'b0),
    .s_axi_bresp       (),
    .s_axi_arvalid     (1'b0),
    .s_axi_arready     (),
    .s_axi_araddr      (12'd0),
    .s_axi_rvalid      (),
    .s_axi_rready      (1'b0),
    .s_axi_rdata       (),
    .s_axi_rresp       (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Shift the chains of one domain, with the other clocks held low
  // Before edge e the last flop of a chain of length L holds the bit shifted
  // in at edge e - L, inverted when the chain holds an odd count of inversions.
  task automatic shift_domain(input int domain, input string name);
    int expected;
    int longest;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_domain(c) == domain && chain_length(c) > longest) longest = chain_length(c);
    end
    $display("SCAN shifting %0d cycles on %s", 2 * longest + 8, name);
    for (int e = 0; e < 2 * longest + 8; e++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_domain(c) == domain) scan_in[c] = pattern[c][e];
      end
      #(0.4 * PERIOD);
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_domain(c) == domain && e >= chain_length(c)) begin
          expected = pattern[c][e - chain_length(c)] ^ chain_inverted(c);
          compared[c]++;
          if (scan_out[c] !== expected[0]) begin
            if (mismatched[c] == 0) first_mismatch[c] = e;
            mismatched[c]++;
          end
        end
      end
      #(0.1 * PERIOD);
      clock[domain] = 1'b1;
      #(0.5 * PERIOD);
      clock[domain] = 1'b0;
    end
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      mismatched[c] = 0;
      for (int e = 0; e < SHIFTS; e++) pattern[c][e] = $urandom_range(0, 1);
    end
    #(PERIOD);

    // Flush each domain in turn
    shift_domain(0, "core_clk");
    shift_domain(1, "rx_fclk_a");
    shift_domain(2, "rx_fclk_b");
    shift_domain(3, "cfg_clk");

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatched[c] != 0 || compared[c] < chain_length(c)) begin
        errors++;
        $display("SCAN chain %2d: length %4d, %4d bits compared, %4d wrong from shift %0d: FAIL",
                 c, chain_length(c), compared[c], mismatched[c], first_mismatch[c]);
      end else begin
        $display("SCAN chain %2d: length %4d, %4d bits compared: ok", c, chain_length(c), compared[c]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
