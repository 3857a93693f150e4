// Reset synchronizer

module rxll_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] sync_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Bypass the stages in test mode
  assign rst_out_n = test_mode ? rst_in_n : sync_stage[1];

endmodule
