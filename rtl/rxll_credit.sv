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
  logic [7:0]          credit [COUNTERS];
  logic [3:0]          capped [COUNTERS];
  logic [COUNTERS-1:0] offered;
  logic [COUNTERS-1:0] later;
  logic [COUNTERS-1:0] request;
  logic [COUNTERS-1:0] overflow;
  logic [COUNTERS-1:0] masked;
  logic [COUNTERS-1:0] grant_masked;
  logic [COUNTERS-1:0] grant_any;
  logic [COUNTERS-1:0] grant;
  logic                handshake;
  logic                load;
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

  assign handshake = tl_crd_valid && tl_crd_ready;
  assign load = !tl_crd_valid || tl_crd_ready;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    localparam logic       PORT = 1'(k / 12);
    localparam logic       VN = 1'((k / 6) % 2);
    localparam logic [2:0] MSG_CLASS = 3'(k % 6);

    logic [1:0] gain;
    logic [7:0] plus_one;
    logic [7:0] plus_two;
    logic [7:0] left;
    logic [7:0] left_plus_one;
    logic [7:0] left_plus_two;
    logic       overflow_kept;
    logic       overflow_taken;
    logic       taken;
    logic [7:0] kept_value;
    logic [7:0] taken_value;

    // Count returns on both lanes
    always_comb begin
      gain = 2'd0;
      for (int lane = 0; lane < 2; lane++) begin
        if (return_valid[lane] && return_port[lane] == PORT && return_vn[lane] == VN && return_class[3*lane +: 3] == MSG_CLASS) begin
          gain = gain + 2'd1;
        end
      end
    end

    // Decode the offer held on the port
    assign offered[k] = tl_crd_port == PORT && tl_crd_vn == VN && tl_crd_class == MSG_CLASS;
    assign taken = handshake && offered[k];

    // Mark the counters after the last offer
    if (k == 0) begin : g_first
      assign later[k] = 1'b0;
    end else begin : g_rest
      assign later[k] = {tl_crd_port, tl_crd_vn, tl_crd_class} < {PORT, VN, MSG_CLASS};
    end

    // Add from flops ahead of time, so the late returns and ready only select
    assign plus_one = credit[k] + 8'd1;
    assign plus_two = credit[k] + 8'd2;
    assign left = credit[k] - (offered[k] ? 8'(tl_crd_count) : 8'd0);
    assign left_plus_one = left + 8'd1;
    assign left_plus_two = left + 8'd2;

    // Detect overflow from the value alone, to keep the carry out of the select
    assign overflow_kept = (credit[k] == 8'hff && gain != 2'd0) || (credit[k] == 8'hfe && gain[1]);

    // A take removes at least one credit, so only 254 plus two can overflow after it
    assign overflow_taken = left == 8'hfe && gain[1];
    assign overflow[k] = taken ? overflow_taken : overflow_kept;

    // Select by the number of returns
    always_comb begin
      case (gain)
        2'd1: kept_value = plus_one;
        2'd2: kept_value = plus_two;
        default: kept_value = credit[k];
      endcase
      case (gain)
        2'd1: taken_value = left_plus_one;
        2'd2: taken_value = left_plus_two;
        default: taken_value = left;
      endcase
    end

    // Update the counter, holding at 255
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        credit[k] <= 8'd0;
      end else if (taken) begin
        credit[k] <= overflow_taken ? 8'hff : taken_value;
      end else begin
        credit[k] <= overflow_kept ? 8'hff : kept_value;
      end
    end

    // Skip the counter being taken, because its value is stale until the next cycle
    assign request[k] = credit[k] != 8'd0 && !(tl_crd_valid && offered[k]);
    assign capped[k] = credit[k] > 8'd15 ? 4'd15 : credit[k][3:0];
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
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tl_crd_valid <= 1'b0;
      tl_crd_port <= 1'b0;
      tl_crd_vn <= 1'b0;
      tl_crd_class <= 3'd0;
      tl_crd_count <= 4'd0;
    end else if (load) begin
      tl_crd_valid <= |request;
      if (|request) begin
        tl_crd_port <= next_port;
        tl_crd_vn <= next_vn;
        tl_crd_class <= next_class;
        tl_crd_count <= next_count;
      end
    end
  end

  // Flag returns with a class above 5
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign bad_class[lane] = return_valid[lane] && return_class[3*lane +: 3] > 3'd5;
  end

  // Collect overflows by port and network first, to keep the wide OR off the return path
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_group <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        overflow_group[g] <= |overflow[6*g +: 6];
      end
    end
  end

  // Register the error pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_crd_class <= 1'b0;
      err_crd_ovf <= 1'b0;
    end else begin
      err_crd_class <= |bad_class;
      err_crd_ovf <= |overflow_group;
    end
  end

endmodule
