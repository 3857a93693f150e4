// PHY half capture

module rxll_capture (
  input  logic         fclk,
  input  logic         rst_n,
  input  logic [159:0] data_in,
  input  logic         valid_in,
  output logic [159:0] data_q,
  output logic         valid_q
);

  // Group the flops by lane
  for (genvar l = 0; l < 10; l++) begin : lane
    logic [15:0] data_q;

    always_ff @(posedge fclk) begin
      data_q <= data_in[16*l +: 16];
    end
  end

  // Gather the lanes
  for (genvar l = 0; l < 10; l++) begin : lane_out
    assign data_q[16*l +: 16] = lane[l].data_q;
  end

  // Reset the valid flop high, because a low reset value would end the
  // elastic buffer's hunt as if a null flit had been received
  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      valid_q <= 1'b1;
    end else begin
      valid_q <= valid_in;
    end
  end

endmodule
