  // Never raise both hold-back cycles at once
  logic past_valid = 1'b0;
  always_ff @(posedge core_clk) past_valid <= 1'b1;
  always_comb if (past_valid) assert (!(verdict_wait && verdict_due));
