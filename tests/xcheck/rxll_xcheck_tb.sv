// RXLL reset X check
`timescale 1ps/1fs

module rxll_xcheck_tb;

  // Clock half periods
  // The forwarded clocks share one period, 225 ppm faster than the core, so
  // the two halves of an x20 link stay in step as they do behind one PHY.
  localparam real CORE_HALF = 444.45;
  localparam real FCLK_HALF = 444.35;
  localparam real PHY_DELAY = 300.0;

  // Traffic and check settings
  localparam int SETTLE_CYCLES = 6;
  localparam int PHASE_CYCLES = 1000;
  localparam int MAX_ERRORS = 20;
  localparam int OUTSTANDING_LIMIT = 40;
  localparam int FLITS_PER_NULL = 8;

  // Register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_REPLAY_TIMEOUT = 12'h008;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_fclk_a = 1'b0;
  logic         rx_rst_a_n = 1'b0;
  logic [159:0] phy_a_data = '0;
  logic         phy_a_valid = 1'b0;
  logic         rx_fclk_b = 1'b0;
  logic         rx_rst_b_n = 1'b0;
  logic [159:0] phy_b_data = '0;
  logic         phy_b_valid = 1'b0;
  logic         pl_msg_valid;
  logic         pl_msg_port;
  logic [1:0]   pl_msg_slot_valid;
  logic [5:0]   pl_msg_class;
  logic [1:0]   pl_msg_vn;
  logic [255:0] pl_msg_data;
  logic [1:0]   pl_crd_valid = '0;
  logic [1:0]   pl_crd_port = '0;
  logic [1:0]   pl_crd_vn = '0;
  logic [5:0]   pl_crd_class = '0;
  logic [1:0]   tl_ack_valid;
  logic [15:0]  tl_ack_seq;
  logic [1:0]   tl_replay_valid;
  logic [15:0]  tl_replay_seq;
  logic [1:0]   tl_rmt_ack_valid;
  logic [15:0]  tl_rmt_ack_seq;
  logic [1:0]   tl_rmt_crd_valid;
  logic [1:0]   tl_rmt_crd_vn;
  logic [5:0]   tl_rmt_crd_class;
  logic [7:0]   tl_rmt_crd_count;
  logic         tl_crd_valid;
  logic         tl_crd_ready = 1'b0;
  logic         tl_crd_port;
  logic         tl_crd_vn;
  logic [2:0]   tl_crd_class;
  logic [3:0]   tl_crd_count;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  rxll dut (.*);

  // Clocks
  // cfg_clk is generated from the same time base as core_clk, not from its
  // edges, so the two rise in the same time step without a race.
  initial forever #(CORE_HALF) core_clk = !core_clk;
  initial forever #(2.0 * CORE_HALF) cfg_clk = !cfg_clk;
  initial begin
    #137.0;
    forever #(FCLK_HALF) rx_fclk_a = !rx_fclk_a;
  end
  initial begin
    #411.0;
    forever #(FCLK_HALF) rx_fclk_b = !rx_fclk_b;
  end

  // Phase bookkeeping
  string phase = "power-up";
  int    phase_index = 0;
  bit    armed = 1'b0;
  int    errors = 0;
  int    checks = 0;
  int    phase_checks = 0;
  int    phase_errors = 0;
  int    phase_delivered [2];
  int    phase_replays = 0;
  int    phase_credits = 0;
  int    phase_reads = 0;
  int    phase_acks = 0;
  int    seed = 1;

  // Flit encoding
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1d) : (shifted << 1);
    end
    return product;
  endfunction

  // Powers of alpha and the inverse of each interleave's check-byte factor
  logic [7:0] alpha_power [27];
  logic [7:0] check_inverse [3];

  initial begin
    alpha_power[0] = 8'd1;
    for (int p = 1; p < 27; p++) alpha_power[p] = gf_mul(alpha_power[p-1], 8'd2);
    for (int k = 0; k < 3; k++) begin
      for (int x = 1; x < 256; x++) begin
        if (gf_mul(8'(x), alpha_power[fec_length(k) - 2] ^ alpha_power[fec_length(k) - 1]) == 8'd1) begin
          check_inverse[k] = 8'(x);
        end
      end
    end
  end

  function automatic int fec_length(input int k);
    return (k == 2) ? 26 : 27;
  endfunction

  function automatic logic [31:0] crc32(input logic [639:0] flit);
    logic [31:0] crc;
    crc = 32'hffffffff;
    for (int j = 0; j < 70; j++) begin
      crc = crc ^ {24'd0, flit[8*j +: 8]};
      for (int i = 0; i < 8; i++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Fill the CRC and the two check bytes of each interleave
  function automatic logic [639:0] seal(input logic [639:0] flit);
    logic [639:0] sealed;
    logic [7:0]   sum;
    logic [7:0]   weighted;
    logic [7:0]   first_check;
    int           length;
    sealed = flit;
    sealed[70*8 +: 32] = crc32(flit);
    for (int k = 0; k < 3; k++) begin
      length = fec_length(k);
      sum = 8'd0;
      weighted = 8'd0;
      for (int p = 0; p < length - 2; p++) begin
        sum = sum ^ sealed[8*(3*p+k) +: 8];
        weighted = weighted ^ gf_mul(sealed[8*(3*p+k) +: 8], alpha_power[p]);
      end
      first_check = gf_mul(weighted ^ gf_mul(sum, alpha_power[length - 1]), check_inverse[k]);
      sealed[8*(3*(length-2)+k) +: 8] = first_check;
      sealed[8*(3*(length-1)+k) +: 8] = sum ^ first_check;
    end
    return sealed;
  endfunction

  // Transmitter, one stream per port
  // Stream 0 feeds both halves in x20, and each half its own port in x10.
  bit           tx_x20 = 1'b1;
  bit           tx_enable = 1'b0;
  logic [7:0]   tx_seq [2];
  logic [7:0]   tx_ack [2];
  logic [7:0]   rx_expected [2];
  bit           tx_sent [2][256];
  logic [639:0] tx_history [2][256];
  logic [7:0]   replay_queue [2][16];
  int           replay_head [2];
  int           replay_tail [2];
  int           flits_since_null [2];
  int           item_index [2][8];
  bit           item_valid [2][8];
  logic [639:0] item_flit [2][8];
  int           beat_count [2];
  bit           beat_restart [2];

  task automatic restart_transmitter();
    for (int s = 0; s < 2; s++) begin
      tx_seq[s] = 8'd0;
      tx_ack[s] = 8'd0;
      rx_expected[s] = 8'd0;
      replay_head[s] = 0;
      replay_tail[s] = 0;
      flits_since_null[s] = 0;
      for (int i = 0; i < 256; i++) tx_sent[s][i] = 1'b0;
      for (int i = 0; i < 8; i++) item_index[s][i] = -1;
    end
  endtask

  function automatic logic [639:0] new_flit(input int stream);
    logic [639:0] flit;
    for (int j = 0; j < 20; j++) flit[32*j +: 32] = $urandom;
    flit[3:0] = 4'd1;
    flit[11:4] = tx_seq[stream];
    flit[19:12] = tx_ack[stream];
    for (int i = 0; i < 4; i++) begin
      flit[20+5*i] = $urandom_range(0, 3) != 0;
      flit[21+5*i +: 3] = 3'($urandom_range(0, 5));
      flit[24+5*i] = $urandom_range(0, 1);
    end
    flit[43:40] = ($urandom_range(0, 3) == 0) ? 4'($urandom_range(1, 15)) : 4'd0;
    flit[46:44] = 3'($urandom_range(0, 5));
    flit[47] = $urandom_range(0, 1);
    return flit;
  endfunction

  // Corrupt a sent copy, one byte (corrected) or two in one interleave (dropped)
  function automatic logic [639:0] corrupt(input logic [639:0] flit);
    logic [639:0] damaged;
    int           position;
    damaged = flit;
    position = $urandom_range(0, 24);
    damaged[8*(3*position) +: 8] = damaged[8*(3*position) +: 8] ^ 8'h5a;
    if ($urandom_range(0, 1) == 1) begin
      damaged[8*(3*position+3) +: 8] = damaged[8*(3*position+3) +: 8] ^ 8'h81;
    end
    return damaged;
  endfunction

  // Choose what a stream sends in flit time index
  task automatic generate_item(input int stream, input int index);
    int           slot;
    logic [7:0]   seq;
    logic [639:0] flit;
    bit           valid;
    int           outstanding;
    slot = index % 8;
    valid = 1'b0;
    flit = '0;
    outstanding = 8'(tx_seq[stream] - rx_expected[stream]);
    tx_ack[stream] = tx_ack[stream] + 8'($urandom_range(0, 1));
    if (!tx_enable || flits_since_null[stream] >= FLITS_PER_NULL) begin
      valid = 1'b0;
    end else if (replay_head[stream] != replay_tail[stream]) begin
      seq = replay_queue[stream][replay_head[stream] % 16];
      replay_head[stream]++;
      flit = tx_history[stream][seq];
      flit[19:12] = tx_ack[stream];
      flit = seal(flit);
      valid = 1'b1;
    end else if ($urandom_range(0, 99) < 45 && outstanding < OUTSTANDING_LIMIT) begin
      flit = seal(new_flit(stream));
      tx_history[stream][tx_seq[stream]] = flit;
      tx_sent[stream][tx_seq[stream]] = 1'b1;
      tx_seq[stream] = tx_seq[stream] + 8'd1;
      if ($urandom_range(0, 15) == 0) flit = corrupt(flit);
      valid = 1'b1;
    end
    flits_since_null[stream] = valid ? flits_since_null[stream] + 1 : 0;
    item_index[stream][slot] = index;
    item_valid[stream][slot] = valid;
    item_flit[stream][slot] = flit;
  endtask

  // Drive one beat of a half, in its flit time order
  task automatic drive_beat(input int half, output logic valid, output logic [159:0] data);
    int beats;
    int beat;
    int index;
    int stream;
    int slot;
    int lane;
    int byte_index;
    if (beat_restart[half]) begin
      beat_count[half] = 0;
      beat_restart[half] = 1'b0;
    end
    beats = tx_x20 ? 2 : 4;
    beat = beat_count[half] % beats;
    index = beat_count[half] / beats;
    stream = tx_x20 ? 0 : half;
    slot = index % 8;
    if (item_index[stream][slot] != index) generate_item(stream, index);
    valid = item_valid[stream][slot];
    for (int l = 0; l < 10; l++) begin
      lane = tx_x20 ? l + 10 * half : l;
      byte_index = tx_x20 ? 4 * lane + 2 * beat : 8 * lane + 2 * beat;
      data[16*l +: 16] = valid ? item_flit[stream][slot][8*byte_index +: 16] : 16'($urandom);
    end
    beat_count[half]++;
  endtask

  // PHY halves
  always @(posedge rx_fclk_a) begin
    logic         valid;
    logic [159:0] data;
    drive_beat(0, valid, data);
    #(PHY_DELAY);
    phy_a_valid = valid;
    phy_a_data = data;
  end

  always @(posedge rx_fclk_b) begin
    logic         valid;
    logic [159:0] data;
    drive_beat(1, valid, data);
    #(PHY_DELAY);
    phy_b_valid = valid;
    phy_b_data = data;
  end

  // Transmit link layer side
  always @(posedge core_clk) begin
    int stream;
    for (int p = 0; p < 2; p++) begin
      stream = tx_x20 ? 0 : p;
      if (tl_ack_valid[p] === 1'b1 && (p == 0 || !tx_x20)) begin
        rx_expected[stream] = tl_ack_seq[8*p +: 8] + 8'd1;
      end
      if (tl_replay_valid[p] === 1'b1 && (p == 0 || !tx_x20)) begin
        phase_replays++;
        if (tx_sent[stream][tl_replay_seq[8*p +: 8]] && replay_tail[stream] - replay_head[stream] < 16) begin
          replay_queue[stream][replay_tail[stream] % 16] = tl_replay_seq[8*p +: 8];
          replay_tail[stream]++;
        end
      end
    end
    if (pl_msg_valid === 1'b1) phase_delivered[pl_msg_port === 1'b1]++;
    if (tl_rmt_ack_valid !== 2'b00) phase_acks++;
    if (tl_crd_valid === 1'b1 && tl_crd_ready === 1'b1) phase_credits++;
    pl_crd_valid <= {$urandom_range(0, 3) == 0, $urandom_range(0, 3) == 0};
    pl_crd_port <= 2'($urandom);
    pl_crd_vn <= 2'($urandom);
    pl_crd_class <= {3'($urandom_range(0, 5)), ($urandom_range(0, 31) == 0) ? 3'd6 : 3'($urandom_range(0, 5))};
    tl_crd_ready <= $urandom_range(0, 1);
  end

  // AXI4-Lite master
  // It drops its own state while cfg_rst_n is low and offers a read again in
  // the first cycle after, so the slave sees an access at its release.
  logic [11:0] read_addresses [6] = '{12'h000, 12'h004, 12'h00c, 12'h010, 12'h020, 12'h034};
  bit          write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_value;
  int          read_pick = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin
      s_axi_rready <= 1'b1;
      s_axi_bready <= 1'b1;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) phase_reads++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        s_axi_arvalid <= 1'b0;
      end else if (!s_axi_arvalid && s_axi_rvalid !== 1'b1) begin
        s_axi_arvalid <= 1'b1;
        s_axi_araddr <= read_addresses[read_pick % 6];
        read_pick++;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        write_request = 1'b0;
      end else if (write_request && !s_axi_awvalid) begin
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        s_axi_awaddr <= write_address;
        s_axi_wdata <= write_value;
        s_axi_wstrb <= 4'hf;
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    write_address = address;
    write_value = value;
    write_request = 1'b1;
    while (write_request) @(posedge cfg_clk);
    repeat (4) @(posedge cfg_clk);
  endtask

  // Output checks
  task automatic expect_known(input string name, input bit unknown, input bit qualified);
    if (!qualified) return;
    checks++;
    phase_checks++;
    if (unknown) begin
      errors++;
      phase_errors++;
      if (errors <= MAX_ERRORS) begin
        $display("XCHECK ERROR: %0.3f ns, phase %s: %s is unknown", $realtime / 1000.0, phase, name);
      end
    end
  endtask

  // Check core_clk outputs
  always @(negedge core_clk) begin
    if (armed) begin
      expect_known("pl_msg_valid", (^pl_msg_valid) === 1'bx, 1'b1);
      expect_known("pl_msg_port", (^pl_msg_port) === 1'bx, pl_msg_valid === 1'b1);
      expect_known("pl_msg_slot_valid", (^pl_msg_slot_valid) === 1'bx, pl_msg_valid === 1'b1);
      for (int i = 0; i < 2; i++) begin
        expect_known($sformatf("pl_msg_class[%0d]", i), (^pl_msg_class[3*i +: 3]) === 1'bx,
                     pl_msg_valid === 1'b1 && pl_msg_slot_valid[i] === 1'b1);
        expect_known($sformatf("pl_msg_vn[%0d]", i), (^pl_msg_vn[i]) === 1'bx,
                     pl_msg_valid === 1'b1 && pl_msg_slot_valid[i] === 1'b1);
      end
      for (int p = 0; p < 2; p++) begin
        expect_known($sformatf("tl_ack_valid[%0d]", p), (^tl_ack_valid[p]) === 1'bx, 1'b1);
        expect_known($sformatf("tl_ack_seq port %0d", p), (^tl_ack_seq[8*p +: 8]) === 1'bx, tl_ack_valid[p] === 1'b1);
        expect_known($sformatf("tl_replay_valid[%0d]", p), (^tl_replay_valid[p]) === 1'bx, 1'b1);
        expect_known($sformatf("tl_replay_seq port %0d", p), (^tl_replay_seq[8*p +: 8]) === 1'bx, tl_replay_valid[p] === 1'b1);
        expect_known($sformatf("tl_rmt_ack_valid[%0d]", p), (^tl_rmt_ack_valid[p]) === 1'bx, 1'b1);
        expect_known($sformatf("tl_rmt_ack_seq port %0d", p), (^tl_rmt_ack_seq[8*p +: 8]) === 1'bx, tl_rmt_ack_valid[p] === 1'b1);
        expect_known($sformatf("tl_rmt_crd_valid[%0d]", p), (^tl_rmt_crd_valid[p]) === 1'bx, 1'b1);
        expect_known($sformatf("tl_rmt_crd fields port %0d", p),
                     (^{tl_rmt_crd_vn[p], tl_rmt_crd_class[3*p +: 3], tl_rmt_crd_count[4*p +: 4]}) === 1'bx,
                     tl_rmt_crd_valid[p] === 1'b1);
      end
      expect_known("tl_crd_valid", (^tl_crd_valid) === 1'bx, 1'b1);
      expect_known("tl_crd offer", (^{tl_crd_port, tl_crd_vn, tl_crd_class, tl_crd_count}) === 1'bx, tl_crd_valid === 1'b1);
      expect_known("scan_out", (^scan_out) === 1'bx, 1'b1);
    end
  end

  // Check cfg_clk outputs
  always @(negedge cfg_clk) begin
    if (armed) begin
      expect_known("s_axi_awready", (^s_axi_awready) === 1'bx, 1'b1);
      expect_known("s_axi_wready", (^s_axi_wready) === 1'bx, 1'b1);
      expect_known("s_axi_bvalid", (^s_axi_bvalid) === 1'bx, 1'b1);
      expect_known("s_axi_bresp", (^s_axi_bresp) === 1'bx, s_axi_bvalid === 1'b1);
      expect_known("s_axi_arready", (^s_axi_arready) === 1'bx, 1'b1);
      expect_known("s_axi_rvalid", (^s_axi_rvalid) === 1'bx, 1'b1);
      expect_known("s_axi_rdata", (^{s_axi_rdata, s_axi_rresp}) === 1'bx, s_axi_rvalid === 1'b1);
    end
  end

  // Phase steps
  task automatic start_phase(input string name);
    phase = name;
    phase_index++;
    phase_checks = 0;
    phase_errors = 0;
    $display("XCHECK phase %0d: %s, at %0.1f ns", phase_index, name, $realtime / 1000.0);
  endtask

  // Count traffic from a reset's release
  task automatic count_traffic();
    phase_delivered[0] = 0;
    phase_delivered[1] = 0;
    phase_replays = 0;
    phase_credits = 0;
    phase_reads = 0;
    phase_acks = 0;
  endtask

  // Close a phase, failing it when the ports that should be up saw no traffic
  task automatic end_phase(input bit [1:0] ports_up);
    $display("XCHECK   %0d checks, %0d unknown", phase_checks, phase_errors);
    $display("XCHECK   after release: bus cycles %0d on port A and %0d on port B, %0d replay requests, %0d remote acks, %0d credit offers taken, %0d AXI reads",
             phase_delivered[0], phase_delivered[1], phase_replays, phase_acks, phase_credits, phase_reads);
    if (phase_checks == 0 || phase_credits == 0 || phase_reads == 0
        || (ports_up[0] && phase_delivered[0] == 0) || (ports_up[1] && phase_delivered[1] == 0)) begin
      errors++;
      $display("XCHECK ERROR: phase %s ran without the traffic expected", phase);
    end
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Assert one reset between clock edges, hold it, release it, and wait
  task automatic pulse_reset(input int which, input int cycles);
    run_cycles(PHASE_CYCLES / 2);
    #($urandom_range(50, 800));
    case (which)
      0: core_rst_n = 1'b0;
      1: rx_rst_a_n = 1'b0;
      2: rx_rst_b_n = 1'b0;
      3: cfg_rst_n = 1'b0;
    endcase
    run_cycles(cycles);
    #($urandom_range(50, 800));
    case (which)
      0: core_rst_n = 1'b1;
      1: rx_rst_a_n = 1'b1;
      2: rx_rst_b_n = 1'b1;
      3: cfg_rst_n = 1'b1;
    endcase
    count_traffic();
  endtask

  // Sequence
  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("XCHECK seed %0d", seed);
    void'($urandom(seed));
    restart_transmitter();
    for (int h = 0; h < 2; h++) begin
      beat_count[h] = 0;
      beat_restart[h] = 1'b0;
    end

    // Power-up, x20
    start_phase("power-up resets, x20");
    run_cycles(20);
    #211 cfg_rst_n = 1'b1;
    run_cycles(3);
    #97 core_rst_n = 1'b1;
    run_cycles(4);
    #305 rx_rst_a_n = 1'b1;
    #173 rx_rst_b_n = 1'b1;
    run_cycles(SETTLE_CYCLES);
    armed = 1'b1;
    $display("XCHECK checks armed at %0.1f ns", $realtime / 1000.0);
    axi_write(ADDR_REPLAY_TIMEOUT, 32'd64);
    axi_write(ADDR_CTRL, 32'd3);
    tx_enable = 1'b1;
    count_traffic();
    run_cycles(PHASE_CYCLES);
    end_phase(2'b01);

    // PHY half A alone
    start_phase("rx_rst_a_n alone, x20");
    pulse_reset(1, 20);
    run_cycles(PHASE_CYCLES);
    end_phase(2'b01);

    // PHY half B alone
    start_phase("rx_rst_b_n alone, x20");
    pulse_reset(2, 20);
    run_cycles(PHASE_CYCLES);
    end_phase(2'b01);

    // Configuration alone
    start_phase("cfg_rst_n alone, x20");
    pulse_reset(3, 10);
    run_cycles(PHASE_CYCLES);
    end_phase(2'b01);

    // Core alone
    // The ports stay down after it, so only credits and AXI move.
    start_phase("core_rst_n alone");
    pulse_reset(0, 10);
    tx_enable = 1'b0;
    run_cycles(PHASE_CYCLES);
    end_phase(2'b00);

    // Restart as two x10 ports
    // Both halves retrain after the new link start, so the ports come up.
    start_phase("link restart, x10");
    axi_write(ADDR_CTRL, 32'd1);
    tx_x20 = 1'b0;
    restart_transmitter();
    beat_restart[0] = 1'b1;
    beat_restart[1] = 1'b1;
    #($urandom_range(50, 800));
    rx_rst_a_n = 1'b0;
    rx_rst_b_n = 1'b0;
    run_cycles(20);
    rx_rst_a_n = 1'b1;
    #($urandom_range(50, 800));
    rx_rst_b_n = 1'b1;
    tx_enable = 1'b1;
    count_traffic();
    run_cycles(PHASE_CYCLES);
    end_phase(2'b11);

    // Verdict
    $display("XCHECK %0d checks in %0d phases, %0d errors", checks, phase_index, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100.0 * PHASE_CYCLES * 2.0 * CORE_HALF);
    $display("XCHECK ERROR: watchdog expired in phase %s", phase);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
