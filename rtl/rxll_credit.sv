// Credit counters and return arbiter

module rxll_credit (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // returns from the protocol layer, two lanes
  input  logic [1:0] pl_crd_valid,
  input  logic [1:0] pl_crd_port,
  input  logic [1:0] pl_crd_vn,
  input  logic [5:0] pl_crd_class,

  // offer to the transmit link layer
  output logic       tl_crd_valid,
  input  logic       tl_crd_ready,
  output logic       tl_crd_port,
  output logic       tl_crd_vn,
  output logic [2:0] tl_crd_class,
  output logic [3:0] tl_crd_count,

  // error pulses
  output logic       err_crd_class,
  output logic       err_crd_ovf
);

  // Counter k belongs to port k / 12, virtual network (k / 6) mod 2 and class k mod 6
  localparam int COUNTERS = 24;

  // Mark every bit at or above the lowest set bit, in a log-depth tree
  function automatic logic [COUNTERS-1:0] first_set(input logic [COUNTERS-1:0] bits);
    logic [COUNTERS-1:0] prefix;
    prefix = bits;
    for (int shift = 1; shift < COUNTERS; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
    return prefix;
  endfunction

  logic [1:0]          return_valid;
  logic [1:0]          return_port;
  logic [1:0]          return_vn;
  logic [5:0]          return_class;
  logic [COUNTERS-1:0][7:0] credit;
  logic [3:0]          capped [COUNTERS];
  logic [COUNTERS-1:0] offered;
  logic [COUNTERS-1:0] later;
  logic [COUNTERS-1:0] request;
  logic [COUNTERS-1:0] full;
  logic [COUNTERS-1:0] overflow;
  logic [COUNTERS-1:0] masked;
  logic [COUNTERS-1:0] grant_masked;
  logic [COUNTERS-1:0] grant_any;
  logic [COUNTERS-1:0] grant;
  logic                load;
  logic [7:0]          offer_credit;
  logic [1:0]          offer_gain;
  logic [8:0]          offer_left;
  logic [8:0]          offer_left_one;
  logic [8:0]          offer_left_two;
  logic [8:0]          offer_remain;
  logic                take;
  logic [COUNTERS-1:0] taken_by;
  logic [7:0]          take_remain;
  logic [8:0]          take_remain_one;
  logic [8:0]          take_remain_two;
  logic [7:0]          offer_kept;
  logic                take_nonzero;
  logic [3:0]          take_capped;
  logic                take_overflow;
  logic                hold_overflow;
  logic                offer_overflow;
  logic [1:0]          bad_class;
  logic [3:0]          overflow_group;
  logic                next_port;
  logic                next_vn;
  logic [2:0]          next_class;
  logic [3:0]          next_count;

  // Register the returns at the port
  // The protocol layer's 400 ps leaves too little of the cycle for the counter update, so each return
  // reaches its counter one cycle after it arrives. A counter still takes an update in every cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= pl_crd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_port <= pl_crd_port;
    return_vn <= pl_crd_vn;
    return_class <= pl_crd_class;
  end

  assign load = !tl_crd_valid || tl_crd_ready;

  // Select the counter on offer and its returns
  always_comb begin
    offer_credit = 8'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      offer_credit = offer_credit | (offered[k] ? credit[k] : 8'd0);
    end
  end

  always_comb begin
    offer_gain = 2'd0;
    for (int lane = 0; lane < 2; lane++) begin
      if (return_valid[lane] && return_port[lane] == tl_crd_port && return_vn[lane] == tl_crd_vn && return_class[3*lane +: 3] == tl_crd_class) begin
        offer_gain = offer_gain + 2'd1;
      end
    end
  end

  // Work out what the counter on offer keeps if this cycle takes it
  assign offer_left = 9'(offer_credit) - 9'(tl_crd_count);
  assign offer_left_one = offer_left + 9'd1;
  assign offer_left_two = offer_left + 9'd2;

  always_comb begin
    case (offer_gain)
      2'd1: offer_remain = offer_left_one;
      2'd2: offer_remain = offer_left_two;
      default: offer_remain = offer_left;
    endcase
  end

  assign offer_kept = offer_remain[8] ? 8'hff : offer_remain[7:0];

  // Register the handshake with that value
  // tl_crd_ready arrives too late for the counter update, so the take is applied at the edge after
  // the handshake. Until then the arbiter reads the counter from this copy.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      take <= 1'b0;
      hold_overflow <= 1'b0;
    end else begin
      take <= tl_crd_valid && tl_crd_ready;
      hold_overflow <= tl_crd_valid && |(offered & full);
    end
  end

  always_ff @(posedge core_clk) begin
    taken_by <= offered;
    take_remain <= offer_kept;
    take_nonzero <= offer_kept != 8'd0;
    take_capped <= offer_kept > 8'd15 ? 4'd15 : offer_kept[3:0];
    take_overflow <= offer_remain[8];
  end

  assign take_remain_one = 9'(take_remain) + 9'd1;
  assign take_remain_two = 9'(take_remain) + 9'd2;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    localparam logic       PORT = 1'(k / 12);
    localparam logic       VN = 1'((k / 6) % 2);
    localparam logic [2:0] MSG_CLASS = 3'(k % 6);

    logic [1:0] gain;
    logic       held;
    logic       taken;
    logic [8:0] plus_one;
    logic [8:0] plus_two;
    logic [8:0] kept_value;
    logic [8:0] taken_value;
    logic [8:0] sum;

    // Count returns on both lanes
    always_comb begin
      gain = 2'd0;
      for (int lane = 0; lane < 2; lane++) begin
        if (return_valid[lane] && return_port[lane] == PORT && return_vn[lane] == VN && return_class[3*lane +: 3] == MSG_CLASS) begin
          gain = gain + 2'd1;
        end
      end
    end

    // Find the offer held on the port and the take of the last cycle
    assign held = tl_crd_valid && offered[k];
    assign taken = take && taken_by[k];

    // Mark the counters after the last offer
    if (k == 0) begin : g_first
      assign later[k] = 1'b0;
    end else begin : g_rest
      assign later[k] = {tl_crd_port, tl_crd_vn, tl_crd_class} < {PORT, VN, MSG_CLASS};
    end

    // Add ahead of the select by the returns
    assign plus_one = 9'(credit[k]) + 9'd1;
    assign plus_two = 9'(credit[k]) + 9'd2;

    always_comb begin
      case (gain)
        2'd1: kept_value = plus_one;
        2'd2: kept_value = plus_two;
        default: kept_value = 9'(credit[k]);
      endcase
      case (gain)
        2'd1: taken_value = take_remain_one;
        2'd2: taken_value = take_remain_two;
        default: taken_value = 9'(take_remain);
      endcase
    end

    assign sum = taken ? taken_value : kept_value;

    // Update the counter, holding at 255
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        credit[k] <= 8'd0;
      end else if (sum[8]) begin
        credit[k] <= 8'hff;
      end else begin
        credit[k] <= sum[7:0];
      end
    end

    // Leave the overflow of the counter on offer until the take is known
    assign full[k] = sum[8];
    assign overflow[k] = full[k] && !held;

    // Offer the counter, or the copy while a take is pending
    always_comb begin
      if (taken) begin
        request[k] = take_nonzero;
        capped[k] = take_capped;
      end else begin
        request[k] = credit[k] != 8'd0 && !held;
        capped[k] = credit[k] > 8'd15 ? 4'd15 : credit[k][3:0];
      end
    end
  end

  // Pick the first request after the last offer, else the first one
  assign masked = request & later;
  assign grant_masked = masked & ~(first_set(masked) << 1);
  assign grant_any = request & ~(first_set(request) << 1);
  assign grant = (|masked) ? grant_masked : grant_any;

  // Select the granted counter
  always_comb begin
    next_port = 1'b0;
    next_vn = 1'b0;
    next_class = 3'd0;
    next_count = 4'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (grant[k]) begin
        next_port = next_port | 1'(k / 12);
        next_vn = next_vn | 1'((k / 6) % 2);
        next_class = next_class | 3'(k % 6);
        next_count = next_count | capped[k];
      end
    end
  end

  // Load a new offer when none is held or the held one is taken
  // The grant is also kept one-hot in offered, to save the decode on the arbitration path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tl_crd_valid <= 1'b0;
      tl_crd_port <= 1'b0;
      tl_crd_vn <= 1'b0;
      tl_crd_class <= 3'd0;
      tl_crd_count <= 4'd0;
      offered <= '0;
    end else if (load) begin
      tl_crd_valid <= |request;
      if (|request) begin
        tl_crd_port <= next_port;
        tl_crd_vn <= next_vn;
        tl_crd_class <= next_class;
        tl_crd_count <= next_count;
        offered <= grant;
      end
    end
  end

  // Flag returns with a class above 5
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign bad_class[lane] = return_valid[lane] && return_class[3*lane +: 3] > 3'd5;
  end

  // Collect overflows by port and network, and the one left from the offer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_group <= 4'd0;
      offer_overflow <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        overflow_group[g] <= |overflow[6*g +: 6];
      end
      offer_overflow <= take ? take_overflow : hold_overflow;
    end
  end

  // Register the error pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_crd_class <= 1'b0;
      err_crd_ovf <= 1'b0;
    end else begin
      err_crd_class <= |bad_class;
      err_crd_ovf <= |overflow_group || offer_overflow;
    end
  end

endmodule
