// RXLL top-level testbench

`timescale 1ns/1ps

module rxll_tb;
  import rxll_tb_pkg::*;

  localparam int HIST = 512;
  localparam int TXN_RING = 8192;
  localparam int CREDIT_INIT = 32;
  localparam int LINK_CASE_WORDS = 8;
  localparam int LINK_CASES = 5;
  localparam int SETTLE_CYCLES = 24;
  localparam real LATENCY_LIMIT_X20 = 17.0;
  localparam real LATENCY_LIMIT_X10 = 19.0;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_ERROR   = 12'h010;
  localparam logic [11:0] ADDR_FAIL    = 12'h020;
  localparam logic [11:0] ADDR_CORR    = 12'h028;
  localparam logic [11:0] ADDR_REPLAY  = 12'h030;
  localparam logic [11:0] ADDR_DUP     = 12'h038;

  localparam int ERR_NONE = -1;
  localparam int ERR_SINGLE = 0;
  localparam int ERR_BURST = 1;
  localparam int ERR_FAIL = 2;
  localparam int ERR_EACH = 3;
  localparam int ERR_CHECK = 4;
  localparam int ERR_TYPE = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_ONCE = 3;

  localparam int DROP_NONE = 0;
  localparam int DROP_TO_NULL = 1;
  localparam int DROP_ALL = 2;

  // DUT ports
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         rx_fclk_a = 0;
  logic         rx_rst_a_n = 0;
  logic [159:0] phy_a_data = '0;
  logic         phy_a_valid = 0;
  logic         rx_fclk_b = 0;
  logic         rx_rst_b_n = 0;
  logic [159:0] phy_b_data = '0;
  logic         phy_b_valid = 0;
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
  logic         tl_crd_ready = 0;
  logic         tl_crd_port;
  logic         tl_crd_vn;
  logic [2:0]   tl_crd_class;
  logic [3:0]   tl_crd_count;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  rxll dut (.*);

  // Run state
  string test_name = "";
  real   core_period = 0.8889;
  real   fclk_period [2];
  real   fclk_phase [2];
  real   fclk_delay [2];
  bit    fclk_ready = 0;
  real   last_rise [2];
  real   last_served [2];
  int    errors = 0;
  int    core_cycle = 0;
  bit    x20 = 1;
  bit    port_live [2];
  bit    quiet_required = 0;
  int    core_live_edge = 1 << 30;
  int    core_quiet_from = 1 << 30;
  bit    counters_exact = 1;
  bit    ack_end_check = 1;

  // Data files
  flit_t        kat_flit [0:31];
  beat_word_t   kat_beat [0:31];
  logic [647:0] err_mask [0:218];
  logic [7:0]   link_case [0:LINK_CASES*LINK_CASE_WORDS-1];
  // Arrays of queues keep power-of-two sizes. Verilator drops the contents
  // of a queue pushed through an index it cannot prove in range.
  int           mask_index [4][2][$];
  int           kat_flit_count;
  int           kat_beat_count;

  // Beats on the way to the pins
  typedef struct {
    logic       valid;
    beat_word_t data;
    int         txn;
    int         beat;
  } beat_t;

  beat_t half_queue [2][$];
  beat_t on_pins [2];
  bit    window_on [2];
  bit    released [2];
  int    edges_since_release [2];
  // A valid-low beat counts as a half's first null after its release when
  // edges_since_release has reached this value at its capture, 1 at the
  // second edge after the pin rises. The capture flops leave reset only on
  // the third edge, so the write side does not see a null captured on the
  // second. Only the pairing test waits for the third.
  int    first_null_edge = 1;
  bit    release_request [2];
  bit    release_aligned [2];
  real   release_not_before [2];
  real   release_time [2];

  // Transmitter, one per port
  bit         tx_live [2];
  bit         tx_on [2];
  int         tx_new_left [2];
  int         next_serial [2];
  int         ack_serial [2];
  logic [7:0] rmt_ack_now [2];
  bit         ack_step_one [2];
  bit         ack_hold [2];
  bit         copy_each [2];
  int         copy_serial [2];
  int         gap_plan [2][$];
  bit         watch_next = 0;
  int         watch_txn = -1;
  int         watch_cycle [2];
  bit         watch_pending [2];
  int         since_null [2];
  int         null_gap_min [2];
  int         null_gap_max [2];
  int         null_permille [2];
  int         start_nulls [2];
  int         force_data [2];
  bit         hold_replays [2];
  int         replay_queue [2][$];
  int         new_error_queue [2][$];
  int         replay_error_queue [2][$];
  int         random_error_permille [2];
  bit         random_error_fail [2];
  int         slot_permille [2];
  bit         all_slots [2];
  bit         allow_empty [2];
  int         header_credit_permille = 500;
  int         credit_pool [2][2][6];
  int         pool_extra [2][2][6];
  bit         one_half_null = 0;
  int         half_null_side = 0;
  int         half_null_data = 5;
  int         half_null_txn = -1;
  int         slip_beats = 0;
  bit         misaligned [2];
  bit         align_grace = 0;
  bit         optional_flits [2];
  bit         pairing_open = 0;
  // first copies of new flits below this number may be lost
  int         open_serials = 0;
  // -1 idle, 0 in a retrain, 1 after its first null, 2 after the next, 3 flit after that noted
  int         retrain_stage [2];
  int         retrain_must_txn [2];
  bit         beat_valid_before [2];
  bit         late_step_on = 0;
  int         late_step_flits [2];
  int         late_step_txn [2];
  int         late_steps = 0;
  logic [1:0] cut_halves = 2'b00;
  bit         valid_error_armed = 0;
  logic [1:0] valid_error_low [2];
  int         valid_error_slot = -1;
  int         valid_error_gap = 1;
  int         valid_error_null_permille = 0;
  int         valid_error_txn = -1;
  bit         window_full [2];
  int         drop_mode [2];
  int         nulls_sent [2];
  int         null_runs [2];
  int         null_run_txn [2][64];
  int         null_marks [2][$];
  int         null_txns [2][$];
  int         flits_sent [2];
  bit         ack_sent [2][256];
  logic [7:0] last_good_ack [2];
  bit         any_good_ack [2];
  int         exp_fail [2];
  int         exp_corr [2];
  int         copies_total [2];
  int         discards_total [2];

  // History by serial number
  int           hist_serial [2][HIST];
  logic [19:0]  hist_desc [2][HIST];
  logic [511:0] hist_slots [2][HIST];
  logic [7:0]   hist_credit [2][HIST];
  bit           hist_credited [2][HIST];
  int           hist_copies [2][HIST];
  int           hist_discards [2][HIST];
  int           hist_first_txn [2][HIST];
  bit           hist_good_seen [2][HIST];
  real          hist_settled_at [2][HIST];
  real          hist_done_at [2][HIST];

  // Transmissions
  int         txn_count = 0;
  int         txn_port [TXN_RING];
  int         txn_serial [TXN_RING];
  int         txn_error [TXN_RING];
  logic [7:0] txn_ack [TXN_RING];
  real        txn_capture [TXN_RING];
  bit         txn_discard [TXN_RING];
  bit         txn_optional [TXN_RING];
  int         txn_halves [TXN_RING];

  // Receive side
  int         bus_serial [2];
  int         phase_first_serial [2];
  int         second_pending = -1;
  int         second_serial = 0;
  logic [7:0] last_rmt_ack [2];
  bit         ack_forwarded [2][256];
  int         replay_seen [2];
  int         replay_log_seq [2][$];
  int         replay_log_cycle [2][$];
  int         replay_timeout_cycles = 256;
  logic [7:0] ack_seq_before [2];
  int         head_moved_cycle [2];
  bit         request_open [2];
  logic [7:0] request_seq [2];
  int         request_cycle [2];
  bit         stall_reported [2];
  int         last_delivery_cycle [2];
  bit         down_reported [2];
  int         deliveries [2];
  bit         latency_on = 0;
  real        latency_max = 0.0;
  int         latency_count = 0;

  // Protocol layer and credit model
  int  pl_buffer [2][2][6];
  int  pl_fifo [$];
  int  pl_return_permille = 1000;
  int  credit_model [2][2][6];
  int  ready_mode = READY_ALWAYS;
  int  ready_once_cycle = -1;
  bit  offer_held = 0;
  logic [8:0] offer_last;
  int  credit_at_load [2][2][6];
  bit  offer_loading = 0;
  int  return_pending_lane [2];
  bit  return_pending_valid [2];
  bit  return_pending_counted [2];
  int  return_staged_lane [2];
  bit  return_staged_counted [2];
  bit  waited_past [24][24];
  bit  garbage_returns = 0;

  typedef struct {
    int cycle;
    int lane;
    int port;
    int vn;
    int cls;
  } directed_return_t;

  directed_return_t directed_returns [$];

  // Start from known values, since gate-level runs fill the rest at random
  function automatic void clear_state();
    for (int i = 0; i < 2; i++) begin
      port_live[i] = 0;
      on_pins[i].valid = 0;
      on_pins[i].txn = -1;
      window_on[i] = 0;
      released[i] = 0;
      edges_since_release[i] = 0;
      release_request[i] = 0;
      release_aligned[i] = 0;
      release_not_before[i] = 0.0;
      release_time[i] = 0.0;
      tx_live[i] = 0;
      nulls_sent[i] = 0;
      null_runs[i] = 0;
      flits_sent[i] = 0;
      discards_total[i] = 0;
      deliveries[i] = 0;
      last_delivery_cycle[i] = 0;
      down_reported[i] = 0;
      return_pending_lane[i] = -1;
      return_pending_valid[i] = 0;
      return_pending_counted[i] = 0;
      return_staged_lane[i] = -1;
      return_staged_counted[i] = 0;
      misaligned[i] = 0;
      valid_error_low[i] = 2'b00;
      optional_flits[i] = 0;
      retrain_stage[i] = -1;
      retrain_must_txn[i] = -1;
      beat_valid_before[i] = 0;
      late_step_flits[i] = 0;
      late_step_txn[i] = -1;
      drop_mode[i] = DROP_NONE;
      last_good_ack[i] = 8'd255;
      reset_port_state(i);
    end
    for (int i = 0; i < TXN_RING; i++) begin
      txn_port[i] = 0;
      txn_serial[i] = -1;
      txn_error[i] = ERR_NONE;
      txn_capture[i] = 0.0;
      txn_discard[i] = 0;
      txn_optional[i] = 0;
      txn_halves[i] = 0;
    end
    clear_credit_model();
  endfunction

  // Report and stop
  // Stay quiet once stopped, because the simulator finishes the time step
  // after $finish
  bit stopped = 0;

  function automatic void stop_run(string verdict);
    if (stopped)
      return;
    stopped = 1;
    $display("%s", verdict);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (stopped)
      return;
    errors++;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (errors >= 25) begin
      $display("stopping after %0d errors", errors);
      stop_run("BENCH FAIL");
    end
  endfunction

  function automatic void progress(string message);
    if (!stopped)
      $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic int window_size();
    return x20 ? 128 : 64;
  endfunction

  function automatic int beats_per_flit();
    return x20 ? 2 : 4;
  endfunction

  function automatic int port_count();
    return x20 ? 1 : 2;
  endfunction

  function automatic int half_count();
    return x20 ? 2 : 1;
  endfunction

  function automatic int port_of_half(int half);
    return x20 ? 0 : half;
  endfunction

  // Clocks
  initial begin : core_clock
    real next_edge;
    void'($value$plusargs("period_ns=%f", core_period));
    next_edge = 0.0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        cfg_clk = ~cfg_clk;
    end
  end

  task automatic forwarded_clock(input int half);
    real next_edge;
    #0.001;
    next_edge = fclk_phase[half];
    forever begin
      next_edge += fclk_period[half] / 2.0 + fclk_delay[half];
      fclk_delay[half] = 0.0;
      #(next_edge - $realtime);
      if (half == 0)
        rx_fclk_a = ~rx_fclk_a;
      else
        rx_fclk_b = ~rx_fclk_b;
      if ((half == 0) ? rx_fclk_a : rx_fclk_b)
        last_rise[half] = $realtime;
    end
  endtask

  initial begin
    fclk_period[0] = 0.8889;
    fclk_period[1] = 0.8889;
    fclk_phase[0] = 0.1 + 0.001 * $urandom_range(700);
    fclk_phase[1] = 0.1 + 0.001 * $urandom_range(700);
    fclk_delay[0] = 0.0;
    fclk_delay[1] = 0.0;
    last_rise[0] = 0.0;
    last_rise[1] = 0.0;
    last_served[0] = 0.0;
    last_served[1] = 0.0;
    #0.0005;
    fclk_period[0] = core_period;
    fclk_period[1] = core_period;
    fclk_ready = 1;
    fork
      forwarded_clock(0);
      forwarded_clock(1);
    join_none
  end

  task automatic set_ppm(input int half, input real ppm);
    fclk_period[half] = core_period / (1.0 + ppm * 1.0e-6);
  endtask

  // Watchdog
  real watchdog_ns = 100000.0;

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    stop_run("BENCH FAIL");
  end

  // Error masks
  function automatic flit_t pick_mask(int kind);
    int mode_index = x20 ? 0 : 1;
    int count;
    int row;
    if (kind == ERR_EACH || kind == ERR_CHECK)
      return spread_mask(kind);
    count = mask_index[kind][mode_index].size();
    row = mask_index[kind][mode_index][$urandom_range(count - 1)];
    return err_mask[row][639:0];
  endfunction

  // One byte in each interleave, or one FEC check byte
  function automatic flit_t spread_mask(int kind);
    flit_t mask = '0;
    int index;
    if (kind == ERR_CHECK) begin
      index = 74 + $urandom_range(5);
      mask[8*index +: 8] = 8'($urandom_range(255, 1));
      return mask;
    end
    for (int k = 0; k < 3; k++) begin
      index = 3 * $urandom_range(interleave_length(k) - 1) + k;
      mask[8*index +: 8] = 8'($urandom_range(255, 1));
    end
    return mask;
  endfunction

  // Transmitter
  function automatic int serial_of_seq(int port, int seq);
    int serial = ack_serial[port] + 1 + ((seq - (ack_serial[port] + 1)) & 255);
    if (serial >= next_serial[port])
      return -1;
    return serial;
  endfunction

  function automatic bit take_credit(int port, output int vn, output int cls);
    int start = $urandom_range(11);
    for (int i = 0; i < 12; i++) begin
      int pick = (start + i) % 12;
      if (credit_pool[port][pick / 6][pick % 6] > 0) begin
        vn = pick / 6;
        cls = pick % 6;
        credit_pool[port][vn][cls]--;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int new_flit(int port);
    int serial = next_serial[port];
    int index = serial % HIST;
    logic [19:0] descriptors = '0;
    logic [511:0] slots;
    logic [7:0] credit = '0;
    int vn;
    int cls;
    int taken = 0;

    // window of the remote replay buffer
    if (serial - (ack_serial[port] + 1) >= window_size()) begin
      window_full[port] = 1;
      return -1;
    end

    // slot descriptors within the credits held
    for (int slot = 0; slot < 4; slot++) begin
      bit want = all_slots[port] || ($urandom_range(999) < slot_permille[port]);
      if (want && take_credit(port, vn, cls)) begin
        descriptors[5*slot +: 5] = {vn[0], cls[2:0], 1'b1};
        taken++;
      end else if (all_slots[port]) begin
        for (int undo = 0; undo < slot; undo++)
          credit_pool[port][descriptors[5*undo+4]][descriptors[5*undo+1 +: 3]]++;
        return -1;
      end
    end
    if (taken == 0 && !allow_empty[port])
      return -1;

    // payload tagged with its serial number
    for (int slot = 0; slot < 4; slot++)
      slots[128*slot +: 128] = {serial, 7'd0, port[0], 6'd0, slot[1:0], $urandom, $urandom, 16'hA5C3};

    if ($urandom_range(999) < header_credit_permille)
      credit = {1'($urandom_range(1)), 3'($urandom_range(5)), 4'($urandom_range(15, 1))};

    hist_serial[port][index] = serial;
    hist_desc[port][index] = descriptors;
    hist_slots[port][index] = slots;
    hist_credit[port][index] = credit;
    hist_credited[port][index] = 0;
    hist_copies[port][index] = 0;
    hist_discards[port][index] = 0;
    hist_first_txn[port][index] = -1;
    hist_good_seen[port][index] = 0;
    hist_settled_at[port][index] = -1.0;
    hist_done_at[port][index] = -1.0;
    next_serial[port]++;
    if (tx_new_left[port] > 0)
      tx_new_left[port]--;
    return serial;
  endfunction

  function automatic void push_null(int port);
    beat_t item;
    item.valid = 0;
    item.txn = -1;
    for (int beat = 0; beat < beats_per_flit(); beat++) begin
      item.beat = beat;
      item.data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      if (x20) begin
        half_queue[0].push_back(item);
        half_queue[1].push_back(item);
      end else begin
        half_queue[port].push_back(item);
      end
    end

    // extra valid-low beats, asked for only while the halves are in reset
    item.beat = 0;
    for (int extra = 0; extra < slip_beats; extra++) begin
      if (x20) begin
        half_queue[0].push_back(item);
        half_queue[1].push_back(item);
      end else begin
        half_queue[port].push_back(item);
      end
    end
    slip_beats = 0;

    // Nulls back to back give the read side one mark, so only the first of
    // a run counts toward pairing.
    nulls_sent[port]++;
    if (null_txns[port].size() == 0 || null_txns[port][$] != txn_count) begin
      optional_flits[port] = align_grace && misaligned[port];
      misaligned[port] = 0;
      null_run_txn[port][null_runs[port] % 64] = txn_count;
      null_runs[port]++;
    end
    if (drop_mode[port] == DROP_TO_NULL)
      drop_mode[port] = DROP_NONE;
    null_marks[port].push_back(next_serial[port]);
    if (null_marks[port].size() > 64)
      void'(null_marks[port].pop_front());
    null_txns[port].push_back(txn_count);
    if (null_txns[port].size() > 64)
      void'(null_txns[port].pop_front());
  endfunction

  function automatic void transmit(int port, int serial, bit is_replay, bit same_ack);
    int index = serial % HIST;
    int error_kind = ERR_NONE;
    int txn = txn_count % TXN_RING;
    flit_t flit;
    beat_t item;
    logic [1:0] cut;
    bit valid_error = x20 && valid_error_armed &&
                      (valid_error_slot < 0 || since_null[port] == valid_error_slot);

    // current acknowledge, written on every send
    if (!ack_hold[port] && !same_ack) begin
      if (ack_step_one[port])
        rmt_ack_now[port] += 1;
      else
        rmt_ack_now[port] += 8'($urandom_range(2));
    end

    // error for this copy
    if (is_replay && replay_error_queue[port].size() > 0)
      error_kind = replay_error_queue[port].pop_front();
    else if (!is_replay && new_error_queue[port].size() > 0)
      error_kind = new_error_queue[port].pop_front();
    else if ($urandom_range(999) < random_error_permille[port])
      error_kind = random_error_fail[port] ? ERR_FAIL : $urandom_range(1);

    flit = '0;
    flit[47:0] = pack_header(serial[7:0], rmt_ack_now[port], hist_desc[port][index], hist_credit[port][index]);
    flit[48 +: 512] = hist_slots[port][index];
    if (error_kind == ERR_TYPE)
      flit[3:0] = 4'd2;
    flit = encode(flit);
    if (error_kind == ERR_TYPE)
      flit ^= spread_mask(ERR_EACH);
    else if (error_kind != ERR_NONE)
      flit ^= pick_mask(error_kind);

    txn_port[txn] = port;
    txn_serial[txn] = serial;
    txn_error[txn] = error_kind;
    txn_ack[txn] = rmt_ack_now[port];
    txn_capture[txn] = 0.0;
    txn_discard[txn] = 0;
    txn_optional[txn] = 0;
    txn_halves[txn] = 0;
    txn_count++;
    if (watch_next) begin
      watch_next = 0;
      watch_txn = txn;
      watch_cycle[0] = -1;
      watch_cycle[1] = -1;
      watch_pending[0] = 0;
      watch_pending[1] = 0;
    end
    if (hist_first_txn[port][index] < 0)
      hist_first_txn[port][index] = txn;
    hist_copies[port][index]++;
    copies_total[port]++;
    ack_sent[port][rmt_ack_now[port]] = 1;
    if (error_kind == ERR_FAIL)
      exp_fail[port]++;
    else if (error_kind != ERR_NONE && error_kind != ERR_TYPE)
      exp_corr[port]++;

    // map onto the lanes, a cut flit with valid low after beat 0
    item.txn = txn;
    cut = x20 ? cut_halves : {1'b0, cut_halves[port]};
    for (int beat = 0; beat < beats_per_flit(); beat++) begin
      for (int half = 0; half < half_count(); half++) begin
        item.beat = beat;
        item.valid = !(one_half_null && half == half_null_side) && !(beat > 0 && cut[half]) &&
                     !(valid_error && valid_error_low[half][beat]);
        item.data = flit_beat(flit, x20, half, beat);
        half_queue[x20 ? half : port].push_back(item);
      end
    end

    // Mark the flits that the read side drops. After a flit that only one
    // half of x20 carries whole it hunts for a first flit on both halves, so
    // every flit up to the next null is lost as well.
    if (one_half_null || valid_error || misaligned[port] || cut != 2'b00 || drop_mode[port] != DROP_NONE) begin
      txn_discard[txn] = 1;
      hist_discards[port][index]++;
    end else if (optional_flits[port] || pairing_open || (!is_replay && serial < open_serials)) begin
      txn_optional[txn] = 1;
    end
    if (one_half_null || (x20 && cut != 2'b00 && cut != 2'b11)) begin
      misaligned[port] = 1;
      since_null[port] = null_gap_max[port] - 1 - half_null_data;
    end
    if (one_half_null)
      half_null_txn = txn_count - 1;

    // switch to the null spacing that follows a valid error
    if (valid_error) begin
      misaligned[port] = (valid_error_low[0] != valid_error_low[1]);
      valid_error_txn = txn_count - 1;
      valid_error_armed = 0;
      null_gap_max[port] = valid_error_gap;
      null_permille[port] = valid_error_null_permille;
    end
    one_half_null = 0;
    if (x20)
      cut_halves = 2'b00;
    else
      cut_halves[port] = 1'b0;
    flits_sent[port]++;
  endfunction

  // Decide one flit time of a port
  function automatic void produce(int port);
    int serial = -1;
    bit is_replay = 0;
    bit same_ack = 0;
    bit want_null = 1;

    if (tx_live[port]) begin
      if (start_nulls[port] > 0) begin
        start_nulls[port]--;
        want_null = 1;
      end else if (since_null[port] >= null_gap_max[port]) begin
        want_null = 1;
      end else if (force_data[port] > 0 || since_null[port] < null_gap_min[port]) begin
        want_null = 0;
      end else begin
        want_null = ($urandom_range(999) < null_permille[port]);
      end
    end

    // second copy of the last new flit, with its acknowledge unchanged
    if (!want_null && copy_serial[port] >= 0) begin
      serial = copy_serial[port];
      copy_serial[port] = -1;
      is_replay = 1;
      same_ack = 1;
    end

    if (!want_null && serial < 0) begin
      while (!hold_replays[port] && replay_queue[port].size() > 0 && serial < 0) begin
        serial = serial_of_seq(port, replay_queue[port].pop_front());
        is_replay = (serial >= 0);
      end
      if (serial < 0 && tx_on[port] && tx_new_left[port] != 0) begin
        serial = new_flit(port);
        if (serial >= 0 && copy_each[port])
          copy_serial[port] = serial;
      end
    end
    if (force_data[port] > 0)
      force_data[port]--;

    // a null after data takes the next spacing of the plan
    if (serial < 0) begin
      if (since_null[port] > 0 && gap_plan[port].size() > 0) begin
        null_gap_min[port] = gap_plan[port][0];
        null_gap_max[port] = gap_plan[port].pop_front();
      end
      push_null(port);
      since_null[port] = 0;
    end else begin
      transmit(port, serial, is_replay, same_ack);
      since_null[port]++;
    end
  endfunction

  // Beat capture bookkeeping at a forwarded edge
  function automatic void note_capture(int half);
    beat_t item = on_pins[half];
    int txn;
    int port;
    int index;
    int other = 1 - half;
    bit in_reset = (half == 0) ? !rx_rst_a_n : !rx_rst_b_n;
    bit lost;
    real core_phase;
    real late_rise;

    // first null after a release, then the null after it
    if (window_on[half] && released[half] && !in_reset && !item.valid && edges_since_release[half] >= first_null_edge) begin
      window_on[half] = 0;
      if (retrain_stage[half] == 0)
        retrain_stage[half] = 1;
    end else if (retrain_stage[half] == 1 && !item.valid && beat_valid_before[half]) begin
      retrain_stage[half] = 2;
    end
    beat_valid_before[half] = item.valid;

    // Step both forwarded clocks once this edge has written beat 0 of a
    // marked flit. Beat 1 then reaches the elastic buffer 0.15 ns after the
    // second core edge from here, one cycle later than the clock alone would
    // bring it. Both clocks move, so the skew stays.
    if (item.valid && item.beat == 1 && item.txn >= 0 && item.txn == late_step_txn[half]) begin
      late_step_txn[half] = -1;
      core_phase = $realtime - core_period / 2.0;
      core_phase = core_phase - core_period * $floor(core_phase / core_period);
      late_rise = $realtime - core_phase + 2.0 * core_period + 0.15;
      fclk_delay[0] = late_rise - $realtime - fclk_period[half];
      fclk_delay[1] = fclk_delay[0];
      late_steps++;
    end
    if (!item.valid || item.txn < 0 || item.beat != 0)
      return;

    txn = item.txn;
    port = txn_port[txn];
    index = txn_serial[txn] % HIST;
    if (retrain_stage[half] == 2) begin
      retrain_must_txn[half] = txn;
      retrain_stage[half] = 3;
    end

    // mark the first flit after each of the first two nulls of a release
    if (late_step_on && late_step_flits[half] < 2 &&
        (retrain_stage[half] == 1 || (retrain_stage[half] == 3 && txn == retrain_must_txn[half]))) begin
      late_step_txn[half] = txn;
      late_step_flits[half]++;
    end
    if ($realtime > txn_capture[txn])
      txn_capture[txn] = $realtime;

    // Each x20 half judges its own copy of the beat, because the halves may
    // be up to two beats apart and a release ends only its own hunt.
    lost = x20 ? (window_on[half] || (window_on[other] && !released[other])) : window_on[port];
    if (lost && !txn_discard[txn]) begin
      txn_discard[txn] = 1;
      discards_total[port]++;
      if (hist_serial[port][index] == txn_serial[txn])
        hist_discards[port][index]++;
    end
    if (retrain_stage[half] == 1 && !txn_discard[txn])
      txn_optional[txn] = 1;
    txn_halves[txn]++;
    if (txn_halves[txn] < half_count())
      return;

    if (!txn_discard[txn] && !txn_optional[txn] && txn_error[txn] != ERR_FAIL && txn_error[txn] != ERR_TYPE) begin
      last_good_ack[port] = txn_ack[txn];
      any_good_ack[port] = 1;
    end

    // note good copies, and when one must have reached the port state
    if (!txn_discard[txn] && !txn_optional[txn] && txn_error[txn] != ERR_FAIL && txn_error[txn] != ERR_TYPE &&
        hist_serial[port][index] == txn_serial[txn]) begin
      hist_good_seen[port][index] = 1;
      if (hist_settled_at[port][index] < 0.0)
        hist_settled_at[port][index] = $realtime + SETTLE_CYCLES * core_period;
    end
  endfunction

  function automatic void drive_pins(int half, beat_t item);
    if (half == 0) begin
      phy_a_valid = item.valid;
      phy_a_data = item.data;
    end else begin
      phy_b_valid = item.valid;
      phy_b_data = item.data;
    end
    on_pins[half] = item;
  endfunction

  // PHY half driver, data 160 to 470 ps after the forwarded edge
  task automatic drive_half(input int half);
    beat_t item;
    real skew;
    forever begin
      if (half == 0)
        @(posedge rx_fclk_a);
      else
        @(posedge rx_fclk_b);
      note_capture(half);
      edges_since_release[half]++;
      last_served[half] = $realtime;

      if (half_queue[half].size() > 0) begin
        item = half_queue[half].pop_front();
      end else begin
        item.valid = 0;
        item.txn = -1;
        item.beat = 0;
        item.data = '0;
        if (tx_live[port_of_half(half)])
          fail($sformatf("bench: half %0d ran out of beats", half));
      end

      skew = 0.160 + 0.001 * $urandom_range(310);
      #(skew);
      drive_pins(half, item);

      // release a reset so that a flit starts on the third edge after it
      if (release_request[half] && $realtime >= release_not_before[half] &&
          (!release_aligned[half] || (item.valid && item.beat == beats_per_flit() - 2))) begin
        if (half == 0)
          rx_rst_a_n = 1;
        else
          rx_rst_b_n = 1;
        release_request[half] = 0;
        released[half] = 1;
        release_time[half] = $realtime;
        edges_since_release[half] = 0;
      end
    end
  endtask

  // Keep both queues ahead of their drivers. The feeder may run after a
  // driver on the same edge, so it keeps at least two flit times queued.
  // Half B is also watched in x20, for when its clock runs earlier than half
  // A's by up to two beats and its queue is that much shorter.
  always @(posedge rx_fclk_a or posedge rx_fclk_b) begin
    int port;
    port = 0;
    while (port < port_count()) begin
      while (half_queue[x20 ? 0 : port].size() < 2 * beats_per_flit() + 2 ||
             (x20 && half_queue[1].size() < 2 * beats_per_flit()))
        produce(port);
      port++;
    end
  end

  initial begin
    on_pins[0].valid = 0;
    on_pins[0].txn = -1;
    on_pins[1].valid = 0;
    on_pins[1].txn = -1;
    #0.002;
    fork
      drive_half(0);
      drive_half(1);
    join_none
  end

  // Note the core cycle at the forwarded edge after the capture of the
  // watched flit's beat 0, the edge that writes it into the elastic buffer.
  // The beat is visible to the read side two core edges later.
  function automatic void watch_write(int half);
    if (watch_pending[half]) begin
      watch_cycle[half] = core_cycle;
      watch_pending[half] = 0;
    end
    if (watch_txn >= 0 && on_pins[half].valid && on_pins[half].beat == 0 && on_pins[half].txn == watch_txn)
      watch_pending[half] = 1;
  endfunction

  always @(posedge rx_fclk_a)
    watch_write(0);

  always @(posedge rx_fclk_b)
    watch_write(1);

  // Message bus
  function automatic void compare_slots(int port, int serial, int upper);
    int index = serial % HIST;
    logic [19:0] descriptors = hist_desc[port][index];
    for (int i = 0; i < 2; i++) begin
      int slot = 2 * upper + i;
      logic [4:0] descriptor = descriptors[5*slot +: 5];
      if (pl_msg_slot_valid[i] !== descriptor[0])
        fail($sformatf("port %0d seq %0d slot %0d: slot valid expected %0d, seen %0d",
                       port, serial & 255, slot, descriptor[0], pl_msg_slot_valid[i]));
      else if (descriptor[0]) begin
        if (pl_msg_class[3*i +: 3] !== descriptor[3:1] || pl_msg_vn[i] !== descriptor[4])
          fail($sformatf("port %0d seq %0d slot %0d: class/vn expected %0d/%0d, seen %0d/%0d",
                         port, serial & 255, slot, descriptor[3:1], descriptor[4],
                         pl_msg_class[3*i +: 3], pl_msg_vn[i]));
        if (pl_msg_data[128*i +: 128] !== hist_slots[port][index][128*slot +: 128])
          fail($sformatf("port %0d seq %0d slot %0d: data expected %h, seen %h",
                         port, serial & 255, slot, hist_slots[port][index][128*slot +: 128],
                         pl_msg_data[128*i +: 128]));
      end
    end
  endfunction

  function automatic void complete_flit(int port, int serial, bit upper_seen);
    int index = serial % HIST;
    logic [19:0] descriptors = hist_desc[port][index];
    int txn;
    real latency;

    if (hist_copies[port][index] == hist_discards[port][index])
      fail($sformatf("port %0d seq %0d delivered, but each of its %0d copies was sent while the half was in reset or before the next null",
                     port, serial & 255, hist_copies[port][index]));

    // pin-to-bus latency of flits sent once
    if (latency_on && upper_seen && hist_copies[port][index] == 1) begin
      txn = hist_first_txn[port][index];
      latency = ($realtime - core_period - txn_capture[txn]) / core_period;
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
    end

    // hand the messages to the protocol layer
    for (int slot = 0; slot < 4; slot++) begin
      logic [4:0] descriptor = descriptors[5*slot +: 5];
      if (descriptor[0]) begin
        int vn = descriptor[4];
        int cls = descriptor[3:1];
        pl_buffer[port][vn][cls]++;
        if (pl_buffer[port][vn][cls] > CREDIT_INIT)
          fail($sformatf("port %0d vn %0d class %0d: protocol-layer buffer overflow", port, vn, cls));
        pl_fifo.push_back(port * 12 + vn * 6 + cls);
      end
    end
    hist_done_at[port][index] = $realtime;
    bus_serial[port]++;
    deliveries[port]++;
    last_delivery_cycle[port] = core_cycle;
  endfunction

  function automatic void monitor_bus();
    int port;
    int serial;
    int index;
    bit lower;
    bit upper;

    if (core_cycle < 3)
      return;
    if (core_cycle >= core_quiet_from) begin
      second_pending = -1;
      if (pl_msg_valid)
        fail($sformatf("message on port %0d while core_rst_n is in reset or the link is down", pl_msg_port));
      return;
    end
    if (!pl_msg_valid) begin
      if (second_pending >= 0)
        fail($sformatf("port %0d seq %0d: second bus cycle missing", second_pending, second_serial & 255));
      second_pending = -1;
      return;
    end

    port = pl_msg_port;
    if (quiet_required || core_cycle >= core_quiet_from) begin
      fail($sformatf("message on port %0d while the link is down", port));
      return;
    end
    if (x20 && port != 0)
      fail("pl_msg_port is 1 in x20 mode");
    if (pl_msg_slot_valid == 2'b00)
      fail("pl_msg_valid high with no slot valid");
    if (!port_live[port]) begin
      fail($sformatf("message on port %0d, which is not running", port));
      return;
    end

    // second cycle of a flit
    if (second_pending >= 0) begin
      if (second_pending != port) begin
        fail($sformatf("port %0d seq %0d: second bus cycle missing", second_pending, second_serial & 255));
        second_pending = -1;
      end else begin
        compare_slots(port, second_serial, 1);
        complete_flit(port, second_serial, 1);
        second_pending = -1;
        return;
      end
    end

    // first visible cycle, skipping flits with no valid slot
    forever begin
      serial = bus_serial[port];
      if (serial >= next_serial[port]) begin
        fail($sformatf("port %0d: message seen, but every flit sent (up to seq %0d) was delivered",
                       port, (serial - 1) & 255));
        return;
      end
      index = serial % HIST;
      lower = hist_desc[port][index][0] || hist_desc[port][index][5];
      upper = hist_desc[port][index][10] || hist_desc[port][index][15];
      if (lower || upper)
        break;
      complete_flit(port, serial, 0);
    end

    if (lower) begin
      compare_slots(port, serial, 0);
      if (upper) begin
        second_pending = port;
        second_serial = serial;
      end else begin
        complete_flit(port, serial, 0);
      end
    end else begin
      compare_slots(port, serial, 1);
      complete_flit(port, serial, 1);
    end
  endfunction

  // A copy that passed and arrived SETTLE_CYCLES ago has been parked or delivered
  function automatic bit has_settled(int port, int serial);
    int index = serial % HIST;
    return hist_serial[port][index] == serial && hist_settled_at[port][index] >= 0.0 &&
           $realtime >= hist_settled_at[port][index];
  endfunction

  // Require a request for a hole at E below a parked flit
  function automatic void check_hole(int port);
    int head = ack_serial[port] + 1;
    if (head >= next_serial[port] || hist_good_seen[port][head % HIST])
      return;
    for (int serial = head + 1; serial < next_serial[port]; serial++) begin
      if (has_settled(port, serial)) begin
        fail($sformatf("port %0d: no replay request for seq %0d although seq %0d is parked",
                       port, head & 255, serial & 255));
        stall_reported[port] = 1;
        return;
      end
    end
  endfunction

  // Acknowledge, replay and forwarded remote fields
  function automatic void monitor_link_outputs();
    if (core_cycle < 3)
      return;
    for (int port = 0; port < 2; port++) begin
      bit down = quiet_required || core_cycle >= core_quiet_from || (x20 && port == 1);
      logic [7:0] seq;
      logic [7:0] ack_before = ack_seq_before[port];
      int head_before = ack_serial[port] + 1;
      int serial;
      int delta;

      ack_seq_before[port] = tl_ack_seq[8*port +: 8];

      if (down && (tl_ack_valid[port] || tl_replay_valid[port] || tl_rmt_ack_valid[port] || tl_rmt_crd_valid[port])) begin
        if (!down_reported[port])
          fail($sformatf("port %0d: tl_ack/tl_replay/tl_rmt_ack/tl_rmt_crd valid %b%b%b%b while the port is down (reported once)",
                         port, tl_ack_valid[port], tl_replay_valid[port], tl_rmt_ack_valid[port], tl_rmt_crd_valid[port]));
        down_reported[port] = 1;
        continue;
      end
      if (!port_live[port])
        continue;

      // acknowledge E - 1
      if (tl_ack_valid[port]) begin
        seq = tl_ack_seq[8*port +: 8];
        delta = (seq - ack_serial[port]) & 255;
        if (delta >= 128)
          fail($sformatf("port %0d: acknowledge moved back from %0d to %0d", port, ack_serial[port] & 255, seq));
        else if (ack_serial[port] + delta >= next_serial[port])
          fail($sformatf("port %0d: acknowledge %0d of a flit not yet sent", port, seq));
        else
          ack_serial[port] += delta;

        // flits with no valid slot show only through the acknowledge
        while (bus_serial[port] <= ack_serial[port] && second_pending != port &&
               hist_desc[port][bus_serial[port] % HIST][0] == 0 && hist_desc[port][bus_serial[port] % HIST][5] == 0 &&
               hist_desc[port][bus_serial[port] % HIST][10] == 0 && hist_desc[port][bus_serial[port] % HIST][15] == 0)
          complete_flit(port, bus_serial[port], 0);
        if (ack_serial[port] + 1 - bus_serial[port] > 4)
          fail($sformatf("port %0d: acknowledge %0d runs ahead of the bus at seq %0d", port, seq, bus_serial[port] & 255));
        if (bus_serial[port] > ack_serial[port] + 1)
          fail($sformatf("port %0d: seq %0d delivered before it was acknowledged (ack %0d)",
                         port, (bus_serial[port] - 1) & 255, seq));
      end

      // replay request for E as it stood before this edge
      if (tl_replay_valid[port]) begin
        seq = tl_replay_seq[8*port +: 8];
        replay_seen[port]++;
        replay_log_seq[port].push_back(seq);
        replay_log_cycle[port].push_back(core_cycle);
        if (seq != 8'(ack_before + 1))
          fail($sformatf("port %0d: replay request for seq %0d, but E was %0d", port, seq, 8'(ack_before + 1)));
        else if (has_settled(port, head_before))
          fail($sformatf("port %0d: replay request for seq %0d, which arrived good more than %0d cycles ago",
                         port, seq, SETTLE_CYCLES));
        if (request_open[port] && request_seq[port] == seq && core_cycle - request_cycle[port] != replay_timeout_cycles)
          fail($sformatf("port %0d: request for seq %0d repeated after %0d cycles, REPLAY_TIMEOUT is %0d",
                         port, seq, core_cycle - request_cycle[port], replay_timeout_cycles));
        request_open[port] = 1;
        request_seq[port] = seq;
        request_cycle[port] = core_cycle;
        replay_queue[port].push_back(seq);
      end

      // close the request when E advances
      if (tl_ack_seq[8*port +: 8] != ack_before) begin
        request_open[port] = 0;
        head_moved_cycle[port] = core_cycle;
        stall_reported[port] = 0;
      end

      // repeat of an open request
      if (request_open[port] && core_cycle - request_cycle[port] > replay_timeout_cycles) begin
        fail($sformatf("port %0d: request for seq %0d not repeated within %0d cycles",
                       port, request_seq[port], replay_timeout_cycles));
        request_cycle[port] = core_cycle;
      end

      // request for a hole at E
      if (!request_open[port] && !stall_reported[port] && core_cycle - head_moved_cycle[port] > SETTLE_CYCLES)
        check_hole(port);

      // newer remote acknowledge only
      if (tl_rmt_ack_valid[port]) begin
        seq = tl_rmt_ack_seq[8*port +: 8];
        ack_forwarded[port][seq] = 1;
        delta = (seq - last_rmt_ack[port]) & 255;
        if (delta < 1 || delta > 128)
          fail($sformatf("port %0d: remote acknowledge %0d forwarded after %0d, not newer", port, seq, last_rmt_ack[port]));
        if (!ack_sent[port][seq])
          fail($sformatf("port %0d: remote acknowledge %0d was never sent", port, seq));
        else if (((rmt_ack_now[port] - seq) & 255) >= 128)
          fail($sformatf("port %0d: remote acknowledge %0d is ahead of the transmitter", port, seq));
        last_rmt_ack[port] = seq;
      end

      // header credit, once for each accepted flit
      if (tl_rmt_crd_valid[port]) begin
        logic [7:0] credit = {tl_rmt_crd_vn[port], tl_rmt_crd_class[3*port +: 3], tl_rmt_crd_count[4*port +: 4]};
        bit found = 0;
        if (credit[3:0] == 0)
          fail($sformatf("port %0d: header credit forwarded with count 0", port));
        for (serial = bus_serial[port] - 8; serial < next_serial[port] && !found; serial++) begin
          int index = (serial + HIST) % HIST;
          if (serial >= phase_first_serial[port] && hist_serial[port][index] == serial &&
              !hist_credited[port][index] && hist_credit[port][index] == credit) begin
            hist_credited[port][index] = 1;
            found = 1;
          end
        end
        if (!found)
          fail($sformatf("port %0d: header credit vn %0d class %0d count %0d matches no accepted flit still owed one",
                         port, credit[7], credit[6:4], credit[3:0]));
      end
    end
  endfunction

  // Local credit return, the transmit link layer side
  function automatic void credit_side();
    int take_port = 0;
    int take_vn = 0;
    int take_cls = 0;
    int take_count = 0;
    int returns [2][2][6];
    logic [8:0] offer = {tl_crd_port, tl_crd_vn, tl_crd_class, tl_crd_count};
    bit dut_live = core_cycle >= core_live_edge;

    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++)
          returns[port][vn][cls] = 0;

    if (!dut_live && core_cycle >= core_quiet_from + 1 && tl_crd_valid)
      fail("tl_crd_valid high while core_rst_n is in reset");

    if (dut_live && tl_crd_valid) begin
      if (tl_crd_count == 0 || tl_crd_class > 5)
        fail($sformatf("credit offer with class %0d count %0d", tl_crd_class, tl_crd_count));

      // a new offer carries its counter as it stood at the loading edge
      if (offer_loading && tl_crd_class <= 5) begin
        int held = credit_at_load[tl_crd_port][tl_crd_vn][tl_crd_class];
        if (held == 0 || tl_crd_count != ((held > 15) ? 15 : held))
          fail($sformatf("new credit offer port %0d vn %0d class %0d count %0d, but the counter held %0d",
                         tl_crd_port, tl_crd_vn, tl_crd_class, tl_crd_count, held));
        check_round_robin(tl_crd_port * 12 + tl_crd_vn * 6 + tl_crd_class);
      end
      if (offer_held && offer !== offer_last)
        fail($sformatf("credit offer changed before ready: %h to %h", offer_last, offer));
      if (tl_crd_ready && tl_crd_class <= 5) begin
        take_port = tl_crd_port;
        take_vn = tl_crd_vn;
        take_cls = tl_crd_class;
        take_count = tl_crd_count;
        if (take_count > credit_model[take_port][take_vn][take_cls])
          fail($sformatf("credit offer port %0d vn %0d class %0d count %0d, but only %0d were returned",
                         take_port, take_vn, take_cls, take_count, credit_model[take_port][take_vn][take_cls]));
        credit_pool[take_port][take_vn][take_cls] += take_count;
      end
      offer_held = !tl_crd_ready;
      offer_last = offer;
    end else begin
      if (dut_live && offer_held)
        fail("credit offer withdrawn before ready");
      offer_held = 0;
    end

    // returns registered at the last edge reach their counters at this one
    for (int lane = 0; lane < 2; lane++) begin
      if (return_staged_counted[lane] && dut_live) begin
        int code = return_staged_lane[lane];
        returns[code / 12][(code / 6) % 2][code % 6]++;
      end
      return_staged_counted[lane] = return_pending_valid[lane] && return_pending_counted[lane] && dut_live;
      return_staged_lane[lane] = return_pending_lane[lane];
    end

    // keep the counters that a load at this edge sees
    offer_loading = dut_live && (!tl_crd_valid || tl_crd_ready);
    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++)
          credit_at_load[port][vn][cls] = credit_model[port][vn][cls];
    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++) begin
          int value = credit_model[port][vn][cls] + returns[port][vn][cls];
          if (take_count > 0 && port == take_port && vn == take_vn && cls == take_cls)
            value -= take_count;
          if (value > 255) begin
            pool_extra[port][vn][cls] -= value - 255;
            value = 255;
          end
          credit_model[port][vn][cls] = value;
        end

    // ready for the next edge
    case (ready_mode)
      READY_ALWAYS: tl_crd_ready <= 1;
      READY_RANDOM: tl_crd_ready <= ($urandom_range(3) != 0);
      READY_ONCE:   tl_crd_ready <= (core_cycle + 1 == ready_once_cycle);
      default:      tl_crd_ready <= 0;
    endcase
  endfunction

  // Round robin, so no counter gets a second offer while another waits
  function automatic void check_round_robin(int chosen);
    for (int code = 0; code < 24; code++) begin
      if (code == chosen || credit_at_load[code / 12][(code / 6) % 2][code % 6] == 0) begin
        for (int other = 0; other < 24; other++)
          waited_past[code][other] = 0;
      end else if (waited_past[code][chosen]) begin
        fail($sformatf("credit counter %0d offered twice while counter %0d held %0d", chosen, code,
                       credit_at_load[code / 12][(code / 6) % 2][code % 6]));
        waited_past[code][chosen] = 0;
      end else begin
        waited_past[code][chosen] = 1;
      end
    end
  endfunction

  // Credit returns of the protocol layer, two lanes
  function automatic void return_side();
    logic [1:0] valid = '0;
    logic [1:0] port = '0;
    logic [1:0] vn = '0;
    logic [5:0] cls = '0;

    for (int lane = 0; lane < 2; lane++) begin
      int code = -1;
      bit counted = 1;

      // directed returns take the lane
      foreach (directed_returns[i]) begin
        if (directed_returns[i].cycle == core_cycle + 1 && directed_returns[i].lane == lane) begin
          code = directed_returns[i].port * 12 + directed_returns[i].vn * 6 + (directed_returns[i].cls % 6);
          cls[3*lane +: 3] = directed_returns[i].cls[2:0];
          counted = (directed_returns[i].cls <= 5) && (core_cycle + 1 >= core_live_edge);
          if (counted)
            pool_extra[directed_returns[i].port][directed_returns[i].vn][directed_returns[i].cls]++;
          valid[lane] = 1;
          port[lane] = directed_returns[i].port[0];
          vn[lane] = directed_returns[i].vn[0];
        end
      end

      if (code < 0 && garbage_returns) begin
        code = $urandom_range(23);
        counted = 0;
        valid[lane] = 1;
        port[lane] = code / 12;
        vn[lane] = (code / 6) % 2;
        cls[3*lane +: 3] = 3'(code % 6);
      end

      if (code < 0 && pl_fifo.size() > 0 && $urandom_range(999) < pl_return_permille) begin
        code = pl_fifo.pop_front();
        pl_buffer[code / 12][(code / 6) % 2][code % 6]--;
        valid[lane] = 1;
        port[lane] = code / 12;
        vn[lane] = (code / 6) % 2;
        cls[3*lane +: 3] = 3'(code % 6);
      end

      return_pending_valid[lane] = valid[lane];
      return_pending_lane[lane] = code;
      return_pending_counted[lane] = counted;
    end

    while (directed_returns.size() > 0 && directed_returns[0].cycle <= core_cycle + 1)
      void'(directed_returns.pop_front());

    pl_crd_valid <= valid;
    pl_crd_port <= port;
    pl_crd_vn <= vn;
    pl_crd_class <= cls;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    monitor_bus();
    monitor_link_outputs();
    credit_side();
    return_side();
  end

  // AXI4-Lite master, one engine on cfg_clk fed by a request queue
  typedef struct {
    bit          write;
    bit          read;
    logic [11:0] write_address;
    logic [11:0] read_address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t axi_requests [$];
  axi_request_t axi_current;
  int          axi_issued = 0;
  int          axi_completed = 0;
  int          axi_state = 0;
  int          axi_wait = 0;
  int          cfg_edge_count = 0;
  bit          axi_write_taken;
  bit          axi_read_taken;
  bit          axi_write_answered;
  bit          axi_read_answered;
  int          axi_write_edge;
  int          axi_read_edge;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [1:0]  axi_bresp;
  bit          axi_ready_forbidden = 0;

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
    if (axi_ready_forbidden && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI ready high while cfg_rst_n is in reset");

    case (axi_state)
      0: if (axi_requests.size() > 0) begin
        axi_current = axi_requests.pop_front();
        axi_write_taken = !axi_current.write;
        axi_read_taken = !axi_current.read;
        axi_write_answered = !axi_current.write;
        axi_read_answered = !axi_current.read;
        axi_write_edge = -1;
        axi_read_edge = -1;
        axi_wait = 0;
        s_axi_awvalid <= axi_current.write;
        s_axi_wvalid <= axi_current.write;
        s_axi_awaddr <= axi_current.write_address;
        s_axi_wdata <= axi_current.data;
        s_axi_wstrb <= axi_current.strobe;
        s_axi_arvalid <= axi_current.read;
        s_axi_araddr <= axi_current.read_address;
        axi_state = 1;
      end
      default: begin
        // address phase
        if (!axi_write_taken && s_axi_awvalid && s_axi_awready && s_axi_wready) begin
          axi_write_taken = 1;
          axi_write_edge = cfg_edge_count;
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
        end
        if (!axi_read_taken && s_axi_arvalid && s_axi_arready) begin
          axi_read_taken = 1;
          axi_read_edge = cfg_edge_count;
          s_axi_arvalid <= 0;
        end

        // responses, ready always high
        if (axi_state == 2 && !axi_write_answered && s_axi_bvalid) begin
          axi_write_answered = 1;
          axi_bresp = s_axi_bresp;
        end
        if (axi_state == 2 && !axi_read_answered && s_axi_rvalid) begin
          axi_read_answered = 1;
          axi_rdata = s_axi_rdata;
          axi_rresp = s_axi_rresp;
        end
        if (axi_write_taken && axi_read_taken)
          axi_state = 2;
        if (axi_write_answered && axi_read_answered) begin
          axi_completed++;
          axi_state = 0;
        end

        axi_wait++;
        if (axi_wait == 200 + (axi_ready_forbidden ? 100 : 0)) begin
          fail($sformatf("AXI transfer (write %03h taken %0d, read %03h taken %0d) not completed",
                         axi_current.write_address, axi_write_taken, axi_current.read_address, axi_read_taken));
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
          s_axi_arvalid <= 0;
          axi_bresp = 2'b11;
          axi_rresp = 2'b11;
          axi_rdata = '0;
          axi_completed++;
          axi_state = 0;
        end
      end
    endcase
  end

  function automatic void axi_post(bit write, bit read, logic [11:0] write_address, logic [11:0] read_address,
                                   logic [31:0] data, logic [3:0] strobe);
    axi_request_t request;
    request.write = write;
    request.read = read;
    request.write_address = write_address;
    request.read_address = read_address;
    request.data = data;
    request.strobe = strobe;
    axi_requests.push_back(request);
    axi_issued++;
  endfunction

  task automatic axi_transfer(input bit write, input bit read, input logic [11:0] write_address,
                              input logic [11:0] read_address, input logic [31:0] data, input logic [3:0] strobe);
    axi_post(write, read, write_address, read_address, data, strobe);
    wait (axi_completed == axi_issued);
    #0.01;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    axi_transfer(1, 0, address, 0, data, strobe);
    response = axi_bresp;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_transfer(0, 1, 0, address, 0, 0);
    data = axi_rdata;
    response = axi_rresp;
  endtask

  function automatic void expect_okay(string what, logic [11:0] address, logic [1:0] response);
    if (response != 2'b00)
      fail($sformatf("%s: AXI access of %03h gave response %0d, expected OKAY", what, address, response));
  endfunction

  function automatic void expect_value(string what, logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    expect_okay(what, address, axi_rresp);
    if (axi_rresp == 2'b00 && (axi_rdata & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, axi_rdata, expected, mask));
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    axi_transfer(1, 0, address, 0, data, 4'hF);
    expect_okay("write", address, axi_bresp);
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    axi_transfer(0, 1, 0, address, 0, 0);
    expect_value(what, address, expected, mask);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    axi_transfer(0, 1, 0, address, 0, 0);
    expect_okay("read", address, axi_rresp);
    data = axi_rdata;
  endtask

  // Step the sequencer just past core edges, so it never races the monitors
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.01;
  endtask

  // Skew between the x20 halves. Each half pops one queued beat at every
  // rising edge of its clock, and both queues end in the same beat. The skew
  // is timed from the edge that the driver last served, not from last_rise,
  // because it can be read in the time step of an edge before the pop.
  bit  skew_wanted = 0;
  real wanted_skew = 0.0;

  function automatic real half_skew();
    return (last_served[1] + half_queue[1].size() * fclk_period[1]) -
           (last_served[0] + half_queue[0].size() * fclk_period[0]);
  endfunction

  // Delay one forwarded clock once, so that a beat reaches half B skew_ns after half A
  task automatic set_half_skew(input real skew_ns);
    real change = skew_ns - half_skew();
    real error;
    if (change > 0.0)
      fclk_delay[1] = change;
    else
      fclk_delay[0] = -change;
    core_cycles(8);
    error = half_skew() - skew_ns;
    if (error > 0.005 || error < -0.005)
      fail($sformatf("bench: half B skew %0.3f ns, wanted %0.3f ns", half_skew(), skew_ns));
  endtask

  // Link bring-up and teardown
  function automatic void reset_port_state(int port);
    down_reported[port] = 0;
    tx_on[port] = 0;
    tx_new_left[port] = -1;
    next_serial[port] = 0;
    ack_serial[port] = -1;
    rmt_ack_now[port] = 8'd255;
    since_null[port] = 0;
    start_nulls[port] = 4;
    force_data[port] = 0;
    hold_replays[port] = 0;
    replay_queue[port].delete();
    new_error_queue[port].delete();
    replay_error_queue[port].delete();
    random_error_permille[port] = 0;
    exp_fail[port] = 0;
    exp_corr[port] = 0;
    copies_total[port] = 0;
    discards_total[port] = 0;
    any_good_ack[port] = 0;
    bus_serial[port] = 0;
    phase_first_serial[port] = 0;
    last_rmt_ack[port] = 8'd255;
    replay_seen[port] = 0;
    replay_log_seq[port].delete();
    replay_log_cycle[port].delete();
    ack_seq_before[port] = 8'd255;
    copy_each[port] = 0;
    copy_serial[port] = -1;
    gap_plan[port].delete();
    head_moved_cycle[port] = core_cycle;
    request_open[port] = 0;
    stall_reported[port] = 0;
    misaligned[port] = 0;
    window_full[port] = 0;
    drop_mode[port] = DROP_NONE;
    for (int v = 0; v < 256; v++) begin
      ack_sent[port][v] = 0;
      ack_forwarded[port][v] = 0;
    end
    for (int i = 0; i < HIST; i++) begin
      hist_serial[port][i] = -1;
      hist_desc[port][i] = '0;
      hist_credit[port][i] = '0;
      hist_credited[port][i] = 0;
      hist_copies[port][i] = 0;
      hist_discards[port][i] = 0;
      hist_first_txn[port][i] = -1;
      hist_good_seen[port][i] = 0;
      hist_settled_at[port][i] = -1.0;
      hist_done_at[port][i] = -1.0;
    end
    for (int vn = 0; vn < 2; vn++)
      for (int cls = 0; cls < 6; cls++) begin
        credit_pool[port][vn][cls] = CREDIT_INIT;
        pool_extra[port][vn][cls] = 0;
        pl_buffer[port][vn][cls] = 0;
      end
  endfunction

  function automatic void clear_credit_model();
    pl_fifo.delete();
    offer_loading = 0;
    for (int lane = 0; lane < 2; lane++)
      return_staged_counted[lane] = 0;
    for (int code = 0; code < 24; code++)
      for (int other = 0; other < 24; other++)
        waited_past[code][other] = 0;
    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++) begin
          credit_model[port][vn][cls] = 0;
          pl_buffer[port][vn][cls] = 0;
        end
  endfunction

  task automatic assert_half_reset(input int half);
    int port = port_of_half(half);
    if (half == 0)
      rx_rst_a_n = 0;
    else
      rx_rst_b_n = 0;
    window_on[half] = 1;
    released[half] = 0;
    release_request[half] = 0;

    // forget copies that may still be in flight, because the flush drops them
    for (int i = 0; i < HIST; i++)
      if (hist_settled_at[port][i] > $realtime)
        hist_settled_at[port][i] = -1.0;
  endtask

  task automatic release_half(input int half, input bit aligned, input real not_before);
    release_aligned[half] = aligned;
    release_not_before[half] = not_before;
    release_request[half] = 1;
  endtask

  task automatic wait_released(input int half);
    int cycles = 0;
    while (!released[half] && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    if (!released[half])
      fail($sformatf("bench: half %0d release never found a flit boundary", half));
  endtask

  task automatic assert_core_reset();
    #(core_period * 0.3);
    core_rst_n = 0;
    core_live_edge = 1 << 30;
    core_quiet_from = core_cycle + 2;
    clear_credit_model();
  endtask

  // Release just after an edge, so the logic runs from the third edge on
  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period * 0.25);
    if (directed_returns.size() > 0 && directed_returns[0].cycle <= core_cycle)
      fail("bench: directed credit return planned too late");
    core_rst_n = 1;
    core_live_edge = core_cycle + 3;
  endtask

  task automatic link_start_body(input bit mode_x20, input int timeout, input bit full_reset);
    progress($sformatf("link start in %s, replay repeat every %0d cycles", mode_x20 ? "x20" : "x10", timeout));
    port_live[0] = 0;
    port_live[1] = 0;
    tx_live[0] = 0;
    tx_live[1] = 0;
    latency_on = 0;
    ready_mode = READY_ALWAYS;
    second_pending = -1;

    if (full_reset) begin
      core_rst_n = 0;
      cfg_rst_n = 0;
      rx_rst_a_n = 0;
      rx_rst_b_n = 0;
      core_quiet_from = core_cycle + 3;
      core_live_edge = 1 << 30;
      clear_credit_model();
      core_cycles(16);
      cfg_rst_n = 1;
      release_core_reset();
      core_cycles(8);
    end else begin
      write_reg(ADDR_CTRL, 0);
      assert_core_reset();
      core_cycles(12);
      release_core_reset();
      core_cycles(8);
    end

    // configure, then start
    write_reg(ADDR_TIMEOUT, timeout);
    replay_timeout_cycles = (timeout == 0) ? 1 : timeout;
    write_reg(ADDR_CTRL, {30'd0, mode_x20, 1'b1});
    core_cycles(8);
    restart_ports_body(mode_x20);
  endtask

  // All resets, released without a link start
  task automatic power_up();
    quiet_required = 1;
    core_rst_n = 0;
    cfg_rst_n = 0;
    rx_rst_a_n = 0;
    rx_rst_b_n = 0;
    core_quiet_from = core_cycle + 3;
    core_live_edge = 1 << 30;
    clear_credit_model();
    core_cycles(16);
    cfg_rst_n = 1;
    release_core_reset();
    core_cycles(5);
    rx_rst_a_n = 1;
    rx_rst_b_n = 1;
    core_cycles(16);
  endtask

  // Both halves in and out of reset, the transmitter from sequence 0
  task automatic restart_ports_body(input bit mode_x20);
    quiet_required = 1;
    port_live[0] = 0;
    port_live[1] = 0;
    tx_live[0] = 0;
    tx_live[1] = 0;
    assert_half_reset(0);
    assert_half_reset(1);
    core_cycles(4);
    x20 = mode_x20;
    half_queue[0].delete();
    half_queue[1].delete();
    reset_port_state(0);
    reset_port_state(1);
    second_pending = -1;
    core_cycles(24);
    if (skew_wanted && mode_x20)
      set_half_skew(wanted_skew);
    release_half(0, 0, 0.0);
    release_half(1, 0, 0.0);
    wait_released(0);
    wait_released(1);
    quiet_required = 0;
    core_quiet_from = 1 << 30;
    for (int port = 0; port < (mode_x20 ? 1 : 2); port++) begin
      port_live[port] = 1;
      tx_live[port] = 1;
      last_delivery_cycle[port] = core_cycle;
    end
    core_cycles(16);
  endtask

  // Traffic knobs of a port
  task automatic traffic(input int port, input bit on, input int slots_permille, input bit full,
                         input int null_rate, input int error_rate, input bit error_fail);
    tx_on[port] = on;
    slot_permille[port] = slots_permille;
    all_slots[port] = full;
    allow_empty[port] = 0;
    null_permille[port] = null_rate;
    null_gap_min[port] = 0;
    null_gap_max[port] = 511;
    random_error_permille[port] = error_rate;
    random_error_fail[port] = error_fail;
    ack_step_one[port] = 0;
    ack_hold[port] = 0;
  endtask

  task automatic wait_sent_body(input int port, input int serial, input int limit);
    int cycles = 0;
    while (next_serial[port] < serial && cycles < limit) begin
      core_cycles(1);
      cycles++;
    end
    if (next_serial[port] < serial)
      fail($sformatf("port %0d: transmitter stuck at seq %0d (window or credits), acknowledge %0d",
                     port, next_serial[port] & 255, ack_serial[port] & 255));
  endtask

  task automatic wait_delivered_body(input int port, input int limit);
    int cycles = 0;
    while (bus_serial[port] < next_serial[port] && cycles < limit) begin
      core_cycles(1);
      cycles++;
    end
    if (bus_serial[port] < next_serial[port])
      fail($sformatf("port %0d: stalled, seq %0d never reached the bus (sent up to %0d, acknowledge %0d, %0d replay requests)",
                     port, bus_serial[port] & 255, (next_serial[port] - 1) & 255,
                     ack_serial[port] & 255, replay_seen[port]));
  endtask

  // Stop new flits, drain everything and check the totals
  task automatic finish_phase_body(input string name);
    int cycles;
    bit settled;
    logic [31:0] value;
    int read_start;
    int seen_before;
    int ports = x20 ? 1 : 2;

    for (int port = 0; port < ports; port++)
      tx_on[port] = 0;
    for (int port = 0; port < ports; port++)
      wait_delivered_body(port, 4000);

    // let the protocol layer return every credit
    pl_return_permille = 1000;
    ready_mode = READY_ALWAYS;
    cycles = 0;
    settled = 0;
    while (!settled && cycles < 2000) begin
      int quiet = 0;
      while (pl_fifo.size() == 0 && !tl_crd_valid && quiet < 24) begin
        core_cycles(1);
        quiet++;
      end
      settled = (quiet >= 24);
      core_cycles(1);
      cycles += quiet + 1;
    end
    if (!settled)
      fail($sformatf("%s: credit returns never settled", name));

    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++) begin
          if (credit_model[port][vn][cls] != 0)
            fail($sformatf("%s: port %0d vn %0d class %0d: %0d credits returned but never offered",
                           name, port, vn, cls, credit_model[port][vn][cls]));
          if (port < ports && credit_pool[port][vn][cls] != CREDIT_INIT + pool_extra[port][vn][cls])
            fail($sformatf("%s: port %0d vn %0d class %0d: transmitter holds %0d credits, expected %0d",
                           name, port, vn, cls, credit_pool[port][vn][cls], CREDIT_INIT + pool_extra[port][vn][cls]));
        end

    for (int port = 0; port < ports; port++) begin
      // acknowledge and forwarded fields at rest
      if (!tl_ack_valid[port] || tl_ack_seq[8*port +: 8] != ((next_serial[port] - 1) & 255))
        fail($sformatf("%s: port %0d acknowledge valid %0d seq %0d, expected %0d",
                       name, port, tl_ack_valid[port], tl_ack_seq[8*port +: 8], (next_serial[port] - 1) & 255));
      for (int serial = phase_first_serial[port]; serial < next_serial[port]; serial++) begin
        int index = serial % HIST;
        if (serial >= next_serial[port] - HIST && hist_credit[port][index] != 0 && !hist_credited[port][index])
          fail($sformatf("%s: port %0d seq %0d: header credit never forwarded", name, port, serial & 255));
      end
      if (ack_end_check && any_good_ack[port] && last_rmt_ack[port] != last_good_ack[port])
        fail($sformatf("%s: port %0d last remote acknowledge forwarded %0d, last received %0d",
                       name, port, last_rmt_ack[port], last_good_ack[port]));

      // event counters
      if (counters_exact) begin
        read_reg(ADDR_FAIL + 4 * port, value);
        if (value != exp_fail[port])
          fail($sformatf("%s: FAIL_%s is %0d, expected %0d", name, port ? "B" : "A", value, exp_fail[port]));
        read_reg(ADDR_CORR + 4 * port, value);
        if (value != exp_corr[port])
          fail($sformatf("%s: CORR_%s is %0d, expected %0d", name, port ? "B" : "A", value, exp_corr[port]));
        // An open request can repeat during the read, so then either count is right
        read_start = core_cycle;
        seen_before = replay_seen[port];
        read_reg(ADDR_REPLAY + 4 * port, value);
        if (replay_log_cycle[port].size() > 0 && replay_log_cycle[port][$] >= read_start - 2) begin
          if (value + 1 < seen_before || value > replay_seen[port])
            fail($sformatf("%s: REPLAY_%s is %0d, but %0d to %0d requests were seen", name, port ? "B" : "A",
                           value, seen_before, replay_seen[port]));
        end else if (value != replay_seen[port]) begin
          fail($sformatf("%s: REPLAY_%s is %0d, but %0d requests were seen", name, port ? "B" : "A", value, replay_seen[port]));
        end
        read_reg(ADDR_DUP + 4 * port, value);
        if (value > copies_total[port] - next_serial[port])
          fail($sformatf("%s: DUP_%s is %0d, but only %0d copies were resent", name, port ? "B" : "A",
                         value, copies_total[port] - next_serial[port]));
      end
      progress($sformatf("%s: port %0d delivered %0d flits; since link start %0d copies sent, %0d discarded in reset, %0d replay requests",
                         name, port, bus_serial[port] - phase_first_serial[port],
                         copies_total[port], discards_total[port], replay_seen[port]));
      phase_first_serial[port] = next_serial[port];
    end
  endtask

  // Sequencing service. Verilator expands a task at every call, so the long
  // ones run in this one process and callers only post a request.
  localparam int SVC_LINK_START = 1;
  localparam int SVC_RESTART = 2;
  localparam int SVC_WAIT_SENT = 3;
  localparam int SVC_WAIT_DELIVERED = 4;
  localparam int SVC_FINISH = 5;

  int    service_kind;
  int    service_posted = 0;
  int    service_done = 0;
  bit    service_mode;
  int    service_value;
  bit    service_flag;
  int    service_port;
  int    service_limit;
  string service_name;

  initial begin : service
    forever begin
      wait (service_posted != service_done);
      case (service_kind)
        SVC_LINK_START:     link_start_body(service_mode, service_value, service_flag);
        SVC_RESTART:        restart_ports_body(service_mode);
        SVC_WAIT_SENT:      wait_sent_body(service_port, service_value, service_limit);
        SVC_WAIT_DELIVERED: wait_delivered_body(service_port, service_limit);
        SVC_FINISH:         finish_phase_body(service_name);
        default: ;
      endcase
      service_done = service_posted;
    end
  end

  task automatic service_call(input int kind);
    service_kind = kind;
    service_posted++;
    wait (service_done == service_posted);
    #0.01;
  endtask

  task automatic link_start(input bit mode_x20, input int timeout, input bit full_reset);
    service_mode = mode_x20;
    service_value = timeout;
    service_flag = full_reset;
    service_call(SVC_LINK_START);
  endtask

  task automatic restart_ports(input bit mode_x20);
    service_mode = mode_x20;
    service_call(SVC_RESTART);
  endtask

  task automatic wait_sent(input int port, input int serial, input int limit);
    service_port = port;
    service_value = serial;
    service_limit = limit;
    service_call(SVC_WAIT_SENT);
  endtask

  task automatic wait_delivered(input int port, input int limit);
    service_port = port;
    service_limit = limit;
    service_call(SVC_WAIT_DELIVERED);
  endtask

  task automatic finish_phase(input string name);
    service_name = name;
    service_call(SVC_FINISH);
  endtask

  function automatic void report_latency(string figure, real limit);
    if (latency_count == 0) begin
      fail($sformatf("no in-order flit was measured for %s", figure));
      return;
    end
    progress($sformatf("pin-to-bus latency over %0d flits: max %0.2f cycles, limit %0.0f", latency_count, latency_max, limit));
    $display("FIGURE %s %0.2f", figure, latency_max);
    if (latency_max > limit)
      fail($sformatf("pin-to-bus latency %0.2f cycles over the limit of %0.0f", latency_max, limit));
  endfunction

  // Check the bench's own coding against the model
  task automatic self_check();
    int bad = 0;

    // loop bounds come from variables to keep the encoder from being unrolled
    for (int i = 0; i < kat_flit_count; i++) begin
      if (encode(kat_flit[2*i]) !== kat_flit[2*i+1]) begin
        fail($sformatf("bench encoder differs from the model on known-answer flit %0d", i));
        bad++;
      end
    end
    for (int j = 0; j < kat_beat_count; j++) begin
      int row = j % 8;
      bit mode_x20 = (row < 4);
      int half = (row >= 2 && row < 4);
      int beat = mode_x20 ? row % 2 : row - 4;
      if (flit_beat(kat_flit[2*(j/8)+1], mode_x20, half, beat) !== kat_beat[j])
        bad++;
    end
    if (bad != 0)
      fail($sformatf("bench lane mapping or encoder: %0d mismatches against the model", bad));

    // index the error masks by kind and mode
    for (int row = 0; row < 219; row++) begin
      int kind = err_mask[row][647:644];
      int modes = err_mask[row][643:640];
      if (^err_mask[row] === 1'bx)
        continue;
      if (modes[0])
        mask_index[kind][0].push_back(row);
      if (modes[1])
        mask_index[kind][1].push_back(row);
    end
    for (int kind = 0; kind < 3; kind++)
      for (int mode = 0; mode < 2; mode++)
        if (mask_index[kind][mode].size() == 0)
          fail($sformatf("no error masks of kind %0d for mode %0d in tests/cases/err_mask.hex", kind, mode));
    progress($sformatf("bench coding matches the model; masks: %0d single byte, %0d x20 burst, %0d x10 burst, %0d uncorrectable",
                       mask_index[0][0].size(), mask_index[1][0].size(), mask_index[1][1].size(), mask_index[2][0].size()));
  endtask

  // Tests

  // x20 back-to-back, all slots valid, credit-limited
  task automatic test_workload();
    int window_start_serial;
    int window_start_cycle;
    int window_nulls;
    int delivered;
    real rate;
    real threshold;
    int nulls_before;
    int null_serial;

    link_start(1, 256, 1);
    traffic(0, 1, 1000, 1, 0, 0, 0);
    header_credit_permille = 500;
    pl_return_permille = 1000;
    ready_mode = READY_ALWAYS;
    latency_on = 1;
    progress("workload: x20 line rate, four valid slots per flit");

    // settle, then start the window on the bus just after a null
    wait_sent(0, 300, 4000);
    nulls_before = nulls_sent[0];
    while (nulls_sent[0] == nulls_before)
      core_cycles(1);
    null_serial = null_marks[0][$];
    while (bus_serial[0] < null_serial + 2)
      core_cycles(1);

    // count flits delivered over 1000 core cycles
    window_start_cycle = core_cycle;
    window_start_serial = bus_serial[0];
    core_cycles(1000);
    delivered = bus_serial[0] - window_start_serial;
    window_nulls = 0;
    foreach (null_marks[0][i])
      if (null_marks[0][i] > window_start_serial && null_marks[0][i] < bus_serial[0])
        window_nulls++;
    rate = delivered * 1000.0 / (core_cycle - window_start_cycle);
    threshold = 500.0 - 1000.0 * window_nulls / (core_cycle - window_start_cycle);
    progress($sformatf("workload: %0d flits in %0d cycles, %0d nulls sent in the window",
                       delivered, core_cycle - window_start_cycle, window_nulls));
    $display("FIGURE flits_per_kcycle %0d", delivered * 1000 / (core_cycle - window_start_cycle));
    if (rate < threshold - 1.0)
      fail($sformatf("throughput %0.1f flits per 1000 cycles, below %0.1f", rate, threshold));

    // a longer stretch with the null cadence included
    window_start_cycle = core_cycle;
    window_start_serial = bus_serial[0];
    core_cycles(2100);
    progress($sformatf("workload: %0.1f flits per 1000 cycles over 2100 cycles with nulls every 512 flits",
                       (bus_serial[0] - window_start_serial) * 1000.0 / (core_cycle - window_start_cycle)));
    finish_phase("workload");
    report_latency("latency_x20_cycles", LATENCY_LIMIT_X20);
  endtask

  // x10 on both ports, random slots and credit pacing
  task automatic test_x10();
    link_start(0, 256, 1);
    traffic(0, 1, 1000, 1, 0, 0, 0);
    traffic(1, 1, 1000, 1, 0, 0, 0);
    latency_on = 1;
    progress("x10: both ports at line rate");
    wait_sent(0, 700, 6000);
    wait_sent(1, 700, 200);
    if (deliveries[0] == 0 || deliveries[1] == 0)
      fail("x10: a port delivered nothing");
    finish_phase("x10 line rate");
    report_latency("latency_x10_cycles", LATENCY_LIMIT_X10);

    // random descriptors, empty flits, slow protocol layer and ready
    latency_on = 0;
    progress("x10: random slots, nulls, credit pacing");
    traffic(0, 1, 600, 0, 60, 0, 0);
    traffic(1, 1, 600, 0, 60, 0, 0);
    allow_empty[0] = 1;
    allow_empty[1] = 1;
    pl_return_permille = 400;
    ready_mode = READY_RANDOM;
    wait_sent(0, next_serial[0] + 500, 8000);
    wait_sent(1, next_serial[1] + 300, 4000);
    finish_phase("x10 random");

    // flits cut after their first beat, on each half in turn
    progress("x10: flits cut short after their first beat");
    traffic(0, 1, 1000, 0, 10, 0, 0);
    traffic(1, 1, 1000, 0, 10, 0, 0);
    for (int i = 0; i < 6; i++) begin
      core_cycles(40);
      cut_halves[i % 2] = 1'b1;
    end
    wait_sent(0, next_serial[0] + 100, 4000);
    finish_phase("x10 cut flits");

    power_up_order_x10();
  endtask

  // Halves released before link start, with flits already on the pins.
  // Everything up to the first null after START is dropped and replayed.
  task automatic power_up_order_x10();
    logic [31:0] status;

    progress("x10: halves released before link start, traffic already running");
    write_reg(ADDR_CTRL, 0);
    assert_core_reset();
    core_cycles(12);
    release_core_reset();
    core_cycles(8);
    restart_ports(0);
    for (int port = 0; port < 2; port++) begin
      drop_mode[port] = DROP_ALL;
      traffic(port, 1, 1000, 0, 0, 0, 0);
      force_data[port] = 1000;
    end
    core_cycles(40);
    read_reg(ADDR_STATUS, status);
    if ((status & 32'h43) != 0)
      fail($sformatf("x10 before START: STATUS %02h shows a port running or the link started", status[7:0]));

    // start, then keep flits coming past the moment the core sees START
    write_reg(ADDR_CTRL, 32'h1);
    core_cycles(8);
    for (int port = 0; port < 2; port++) begin
      drop_mode[port] = DROP_TO_NULL;
      force_data[port] = 12;
      since_null[port] = null_gap_max[port] - 12;
    end
    check_reg(ADDR_STATUS, 32'h43, 32'hC3, "STATUS after START in power-up order");
    wait_sent(0, next_serial[0] + 200, 6000);
    wait_sent(1, next_serial[1] + 100, 2000);
    finish_phase("x10 power-up order");
  endtask

  // Correctable errors in both modes, then uncorrectable ones
  task automatic fec_phase(input bit mode_x20, input bit full_reset);
    string mode_name = mode_x20 ? "x20" : "x10";
    int ports = mode_x20 ? 1 : 2;
    int replays_before [2];

    link_start(mode_x20, 256, full_reset);
    for (int port = 0; port < ports; port++)
      traffic(port, 1, 900, 0, 20, 0, 0);
    progress($sformatf("fec %s: single-byte corruption", mode_name));
    for (int port = 0; port < ports; port++)
      for (int i = 0; i < 60; i++) begin
        new_error_queue[port].push_back(ERR_SINGLE);
        new_error_queue[port].push_back(ERR_NONE);
      end
    wait_sent(0, 150, 4000);
    progress($sformatf("fec %s: three-byte lane bursts", mode_name));
    for (int port = 0; port < ports; port++)
      for (int i = 0; i < 60; i++) begin
        new_error_queue[port].push_back(ERR_BURST);
        new_error_queue[port].push_back(ERR_NONE);
        new_error_queue[port].push_back(ERR_BURST);
      end
    wait_sent(0, 350, 4000);
    finish_phase($sformatf("fec %s corrected", mode_name));
    for (int port = 0; port < ports; port++) begin
      if (replay_seen[port] != 0)
        fail($sformatf("fec %s: port %0d raised %0d replay requests for correctable errors",
                       mode_name, port, replay_seen[port]));
      if (exp_corr[port] < 100)
        fail($sformatf("bench: only %0d corrected flits sent on port %0d", exp_corr[port], port));
      replays_before[port] = replay_seen[port];
    end

    // uncorrectable flits with reorder behind them
    progress($sformatf("fec %s: uncorrectable flits and replay", mode_name));
    for (int port = 0; port < ports; port++)
      traffic(port, 1, 900, 0, 20, 40, 1);
    wait_sent(0, next_serial[0] + 300, 8000);
    finish_phase($sformatf("fec %s uncorrectable", mode_name));
    for (int port = 0; port < ports; port++)
      if (replay_seen[port] == replays_before[port])
        fail($sformatf("fec %s: port %0d raised no replay request", mode_name, port));
  endtask

  task automatic test_fec();
    fec_phase(1, 1);
    fec_phase(0, 0);
  endtask

  // Directed replay case, checked against the model's request list
  function automatic int case_gate(int case_index);
    return link_case[LINK_CASE_WORDS*case_index];
  endfunction

  task automatic check_requests(input int port, input int case_index, input int first_serial, input string name);
    int expected [$];
    int seen = replay_log_seq[port].size();
    for (int i = 1; i < LINK_CASE_WORDS; i++)
      if (link_case[LINK_CASE_WORDS*case_index + i] != 8'hFF)
        expected.push_back((first_serial + link_case[LINK_CASE_WORDS*case_index + i]) & 255);
    if (seen != expected.size()) begin
      fail($sformatf("%s: %0d replay requests, the model expects %0d", name, seen, expected.size()));
      foreach (replay_log_seq[port][i])
        $display("  request %0d: seq %0d at core cycle %0d", i, replay_log_seq[port][i], replay_log_cycle[port][i]);
    end
    for (int i = 0; i < seen && i < expected.size(); i++)
      if (replay_log_seq[port][i] != expected[i])
        fail($sformatf("%s: request %0d for seq %0d, the model expects %0d", name, i, replay_log_seq[port][i], expected[i]));
  endtask

  task automatic clear_request_log(input int port);
    replay_log_seq[port].delete();
    replay_log_cycle[port].delete();
  endtask

  task automatic wait_requests(input int port, input int count, input int limit);
    int cycles = 0;
    while (replay_log_seq[port].size() < count && cycles < limit) begin
      core_cycles(1);
      cycles++;
    end
    if (replay_log_seq[port].size() < count)
      fail($sformatf("port %0d: %0d replay requests after %0d cycles, waiting for %0d",
                     port, replay_log_seq[port].size(), limit, count));
  endtask

  // Replay at line rate and during drains in x20, then in x10
  task automatic test_replay();
    int first;

    link_start(1, 256, 1);

    // replay at line rate, drains ending as new flits arrive
    progress("replay: x20 line rate with uncorrectable flits (R1)");
    traffic(0, 1, 1000, 0, 8, 35, 1);
    wait_sent(0, 2500, 30000);
    finish_phase("replay R1");

    // Restart the link first, because failed duplicates of R1 can leave a
    // count that asks for flits not yet sent.
    progress("replay: older acknowledge in the corrupted flit (R7)");
    link_start(1, 256, 0);
    traffic(0, 1, 1000, 0, 0, 0, 0);
    core_cycles(40);
    clear_request_log(0);
    first = next_serial[0];
    ack_step_one[0] = 1;
    force_data[0] = 12;
    new_error_queue[0] = '{ERR_FAIL, ERR_NONE, ERR_NONE, ERR_NONE, ERR_NONE, ERR_NONE};
    tx_new_left[0] = 6;
    wait_sent(0, first + 6, 400);
    tx_on[0] = 0;
    wait_delivered(0, 1500);
    core_cycles(40);
    check_requests(0, 4, first, "R7");
    finish_phase("replay R7");

    // the last flit fails while the drain runs
    progress("replay: last flit corrupted during a drain");
    link_start(1, 16'hFFFF, 0);
    traffic(0, 1, 1000, 0, 0, 0, 0);
    core_cycles(40);
    clear_request_log(0);
    first = next_serial[0];
    force_data[0] = 20;
    for (int i = 0; i < 9; i++)
      new_error_queue[0].push_back(i == 0 ? ERR_FAIL : ERR_NONE);
    tx_new_left[0] = 9;
    wait_sent(0, first + 9, 400);
    tx_on[0] = 0;
    for (int cycles = 0; hist_copies[0][first % HIST] < 2 && cycles < 400; cycles++)
      core_cycles(1);
    if (hist_copies[0][first % HIST] < 2)
      fail("failure during a drain: the first flit was never replayed");
    new_error_queue[0].push_back(ERR_FAIL);
    tx_new_left[0] = 1;
    tx_on[0] = 1;
    wait_sent(0, first + 10, 100);
    tx_on[0] = 0;
    wait_delivered(0, 1500);
    check_requests(0, 1, first, "failure during a drain");
    finish_phase("replay corrupted during drain");

    // bypass against a drain commit on the other port
    progress("replay: x10 both ports with uncorrectable flits");
    link_start(0, 256, 0);
    traffic(0, 1, 1000, 0, 10, 40, 1);
    traffic(1, 1, 1000, 0, 10, 40, 1);
    wait_sent(0, 1200, 30000);
    finish_phase("replay x10");
  endtask

  // Two failures then idle, and the timer repeat
  task automatic test_r2();
    int first;

    link_start(1, 16'hFFFF, 1);
    traffic(0, 1, 1000, 0, 0, 0, 0);
    wait_sent(0, 40, 1000);
    tx_on[0] = 0;
    wait_delivered(0, 500);

    // two failures, then idle
    progress("r2: corrupt flits at E and E+5, replies held, then idle");
    clear_request_log(0);
    first = next_serial[0];
    hold_replays[0] = 1;
    force_data[0] = 8;
    new_error_queue[0] = '{ERR_FAIL, ERR_NONE, ERR_NONE, ERR_NONE, ERR_NONE, ERR_FAIL};
    tx_new_left[0] = 6;
    tx_on[0] = 1;
    wait_sent(0, first + 6, 200);
    tx_on[0] = 0;
    core_cycles(60);
    hold_replays[0] = 0;
    wait_delivered(0, 1500);
    check_requests(0, 0, first, "R2");
    finish_phase("r2");

    // a failed replay leaves the timer to repeat, and the failure is then
    // requested at the next number, which is sent only after two repeats
    progress("r2: replay corrupted, timer repeat every 100 cycles");
    link_start(1, 100, 0);
    traffic(0, 1, 1000, 0, 0, 0, 0);
    wait_sent(0, 20, 1000);
    tx_on[0] = 0;
    wait_delivered(0, 500);
    clear_request_log(0);
    first = next_serial[0];
    force_data[0] = 4;
    new_error_queue[0] = '{ERR_FAIL, ERR_NONE, ERR_NONE};
    replay_error_queue[0] = '{ERR_FAIL};
    tx_new_left[0] = 3;
    tx_on[0] = 1;
    wait_sent(0, first + 3, 200);
    tx_on[0] = 0;
    wait_requests(0, case_gate(2), 1000);
    progress($sformatf("r2: %0d requests, the last for seq %0d, which is sent now",
                       replay_log_seq[0].size(), replay_log_seq[0][$]));
    force_data[0] = 1;
    tx_new_left[0] = 1;
    tx_on[0] = 1;
    wait_sent(0, first + 4, 200);
    tx_on[0] = 0;
    wait_delivered(0, 1500);
    core_cycles(replay_timeout_cycles + 20);
    check_requests(0, 2, first, "timer repeat");
    for (int i = 1; i < replay_log_cycle[0].size(); i++)
      progress($sformatf("r2: request %0d for seq %0d came %0d cycles after the one before", i,
                         replay_log_seq[0][i], replay_log_cycle[0][i] - replay_log_cycle[0][i-1]));
    finish_phase("r2 timer");

    // a second failure while the request is open, and a repeat before any answer
    progress("r2: two failures, replies held until the repeat");
    clear_request_log(0);
    first = next_serial[0];
    hold_replays[0] = 1;
    force_data[0] = 3;
    new_error_queue[0] = '{ERR_FAIL, ERR_FAIL};
    tx_new_left[0] = 2;
    tx_on[0] = 1;
    wait_sent(0, first + 2, 200);
    tx_on[0] = 0;
    wait_requests(0, case_gate(3), 1000);
    hold_replays[0] = 0;
    wait_delivered(0, 1500);
    core_cycles(replay_timeout_cycles + 20);
    check_requests(0, 3, first, "repeat keeps the failure");
    finish_phase("r2 repeat");

    // a timeout of 0 acts as 1, so the request repeats every cycle
    progress("r2: REPLAY_TIMEOUT 0, the request repeats every cycle");
    link_start(1, 0, 0);
    traffic(0, 1, 1000, 0, 0, 0, 0);
    wait_sent(0, 10, 1000);
    tx_on[0] = 0;
    wait_delivered(0, 500);
    clear_request_log(0);
    first = next_serial[0];
    force_data[0] = 3;
    new_error_queue[0] = '{ERR_FAIL, ERR_NONE};
    tx_new_left[0] = 2;
    tx_on[0] = 1;
    wait_sent(0, first + 2, 200);
    tx_on[0] = 0;
    wait_delivered(0, 500);
    core_cycles(20);
    progress($sformatf("r2: %0d requests for seq %0d", replay_log_seq[0].size(), first & 255));
    if (replay_log_seq[0].size() < 4)
      fail($sformatf("timeout 0: %0d requests, the request was not repeated every cycle", replay_log_seq[0].size()));
    foreach (replay_log_seq[0][i])
      if (replay_log_seq[0][i] != (first & 255))
        fail($sformatf("timeout 0: request %0d for seq %0d, expected %0d", i, replay_log_seq[0][i], first & 255));
    finish_phase("r2 timeout 0");

    fail_at_take();
  endtask

  task automatic wait_acknowledged(input int serial, input int limit);
    int cycles = 0;
    while (ack_serial[0] < serial && cycles < limit) begin
      core_cycles(1);
      cycles++;
    end
    if (ack_serial[0] < serial)
      fail($sformatf("acknowledge stuck at seq %0d, waiting for %0d", ack_serial[0] & 255, serial & 255));
  endtask

  // Retrain both halves with one extra beat on the pins during a long drain.
  // Every later flit then reaches stage K between two drain commits, so a
  // failed flit can arrive in the cycle in which the drain has stopped at a
  // hole and the new request takes an earlier failure. Every failed flit here
  // is a hole of its own and no copy fails twice, so each must be requested
  // exactly once, with no request left over for a number not yet sent.
  task automatic fail_at_take();
    localparam int PARKED = 100;
    localparam int TAIL = 12;
    localparam int LEAD = 13;
    int first;
    int hole;
    int tail_first;
    int expected [$];

    progress("r2: a failure in the cycle a request takes one, after a retrain that moves the flits by one beat");
    link_start(1, 16'hFFFF, 0);
    traffic(0, 1, 200, 0, 0, 0, 0);
    allow_empty[0] = 1;
    wait_sent(0, 10, 1000);
    tx_on[0] = 0;
    wait_delivered(0, 500);
    clear_request_log(0);

    // fail the first and the one after the parked run, replies held
    first = next_serial[0];
    hole = first + PARKED + 1;
    hold_replays[0] = 1;
    for (int i = 0; i < PARKED + 4; i++)
      new_error_queue[0].push_back((i == 0 || i == PARKED + 1) ? ERR_FAIL : ERR_NONE);
    force_data[0] = PARKED + 6;
    tx_new_left[0] = PARKED + 4;
    tx_on[0] = 1;
    wait_sent(0, first + PARKED + 4, 1000);
    tx_on[0] = 0;
    core_cycles(40);

    // answer the first request, and retrain both halves once it has bypassed
    hold_replays[0] = 0;
    wait_acknowledged(first, 200);
    assert_half_reset(0);
    assert_half_reset(1);
    slip_beats = 1;
    core_cycles(30);
    release_half(0, 0, 0.0);
    release_half(1, 0, 0.0);
    wait_released(0);
    wait_released(1);

    // send failing flits across the end of the drain at the hole
    wait_acknowledged(hole - 1 - LEAD, 400);
    progress($sformatf("r2: drain at seq %0d, %0d failing flits follow", ack_serial[0] & 255, TAIL));
    tail_first = next_serial[0];
    for (int i = 0; i < TAIL; i++)
      new_error_queue[0].push_back(ERR_FAIL);
    force_data[0] = TAIL + 2;
    tx_new_left[0] = TAIL;
    tx_on[0] = 1;
    wait_sent(0, tail_first + TAIL, 200);
    tx_on[0] = 0;
    wait_delivered(0, 3000);
    core_cycles(100);

    // one request for each failed flit, in order
    expected.push_back(first & 255);
    expected.push_back(hole & 255);
    for (int i = 0; i < TAIL; i++)
      expected.push_back((tail_first + i) & 255);
    if (replay_log_seq[0].size() != expected.size())
      fail($sformatf("failure at a take: %0d replay requests for %0d failed flits",
                     replay_log_seq[0].size(), expected.size()));
    foreach (replay_log_seq[0][i]) begin
      if (i >= expected.size())
        fail($sformatf("failure at a take: request %0d for seq %0d, after every failed flit was requested",
                       i, replay_log_seq[0][i]));
      else if (replay_log_seq[0][i] != expected[i])
        fail($sformatf("failure at a take: request %0d for seq %0d, expected %0d", i, replay_log_seq[0][i], expected[i]));
    end
    finish_phase("r2 failure at a take");
  endtask

  // Forwarded clocks off frequency, nulls at the widest spacing, the given
  // offset and then its opposite
  task automatic test_ppm(input real ppm);
    for (int sign = 1; sign >= -1; sign -= 2) begin
      set_ppm(0, sign * ppm);
      set_ppm(1, sign * ppm);
      link_start(1, 256, sign == 1);
      traffic(0, 1, 1000, 0, 0, 0, 0);
      progress($sformatf("ppm %0.0f: x20 for 1600 flits, forwarded period %0.5f ns", sign * ppm, fclk_period[0]));
      wait_sent(0, 1600, 8000);
      finish_phase($sformatf("ppm %0.0f x20", sign * ppm));

      // x10 halves off in opposite directions
      set_ppm(1, -sign * ppm);
      link_start(0, 256, 0);
      traffic(0, 1, 1000, 0, 0, 0, 0);
      traffic(1, 1, 1000, 0, 0, 0, 0);
      progress($sformatf("ppm: x10 for 1300 flits per port, half A period %0.5f ns, half B %0.5f ns",
                         fclk_period[0], fclk_period[1]));
      wait_sent(0, 1300, 12000);
      finish_phase("ppm x10");
    end
  endtask

  // Half reset in mid-traffic
  task automatic half_reset_case(input int half, input string name);
    int other_before;
    logic [31:0] status;
    int port = port_of_half(half);

    force_data[port] = 1000;
    core_cycles(100 + $urandom_range(40));
    other_before = deliveries[1 - half];
    progress($sformatf("%s: reset of half %s", name, half ? "B" : "A"));
    assert_half_reset(half);
    core_cycles(10);
    read_reg(ADDR_STATUS, status);
    if (!status[4 + half])
      fail($sformatf("%s: STATUS %02h does not show half %s in reset", name, status[7:0], half ? "B" : "A"));
    core_cycles(20);
    release_half(half, 1, 0.0);
    wait_released(half);
    progress($sformatf("%s: released, a flit starts on the third forwarded edge", name));
    force_data[port] = 24;
    since_null[port] = null_gap_max[port] - 30;
    core_cycles(300);
    if (!x20 && deliveries[1 - half] - other_before < 20)
      fail($sformatf("%s: port %s delivered only %0d flits while the other half was in reset",
                     name, half ? "A" : "B", deliveries[1 - half] - other_before));
  endtask

  task automatic test_reset_half();
    counters_exact = 0;
    ack_end_check = 0;

    // x10, half A alone, port B keeps running
    link_start(0, 256, 1);
    traffic(0, 1, 1000, 0, 0, 0, 0);
    traffic(1, 1, 1000, 0, 0, 0, 0);
    half_reset_case(0, "x10 rx_rst_a_n");
    finish_phase("x10 rx_rst_a_n");

    // x20, half B alone
    link_start(1, 256, 0);
    traffic(0, 1, 1000, 0, 0, 0, 0);
    half_reset_case(1, "x20 rx_rst_b_n");
    finish_phase("x20 rx_rst_b_n");

    // x20, both halves, released a cycle apart
    progress("x20: both halves reset, released one cycle apart");
    traffic(0, 1, 1000, 0, 0, 0, 0);
    force_data[0] = 1000;
    core_cycles(120);
    assert_half_reset(0);
    assert_half_reset(1);
    core_cycles(30);
    release_half(0, 1, 0.0);
    wait_released(0);
    release_half(1, 0, release_time[0] + 0.5 * core_period);
    wait_released(1);
    progress($sformatf("x20: halves released %0.3f ns apart", release_time[1] - release_time[0]));
    force_data[0] = 24;
    since_null[0] = null_gap_max[0] - 30;
    core_cycles(300);
    finish_phase("x20 staggered release");
  endtask

  // x20 pairing after a one-half null or a retrain. After the event the
  // port must pair the halves at the first null that both carry, or at the
  // latest at the null after it, so flits between those two nulls may go
  // either way, and those after the second must be taken. The lost flits
  // come back only through replay requests, since this transmitter has no
  // resend timer of its own.
  localparam int EVENT_HALF_NULL = 0;
  localparam int EVENT_HALF_NULL_DATA = 1;
  localparam int EVENT_RETRAIN = 2;
  localparam int REALIGN_MISSES_TO_STOP = 3;

  int realign_events = 0;
  int realign_missed = 0;

  // Number of the first transmission after the second null run that follows another
  function automatic int second_null_txn(int after_txn);
    int runs = 0;
    int last_mark = -1;
    foreach (null_txns[0][i]) begin
      if (null_txns[0][i] > after_txn && null_txns[0][i] != last_mark) begin
        runs++;
        last_mark = null_txns[0][i];
        if (runs == 2)
          return last_mark;
      end
    end
    return -1;
  endfunction

  task automatic realign_event(input int kind, input int half, input string scenario);
    string what;
    int event_cycle = core_cycle;
    int requests_before = replay_log_seq[0].size();
    int lowest = ack_serial[0] + 1;
    int must = -1;
    int must_count = -1;
    int must_serial;
    int cycles = 0;
    bit requested = 0;
    bit missed = 0;
    real deadline;

    // make the event
    if (kind == EVENT_RETRAIN) begin
      what = $sformatf("retrain of half %s", half ? "B" : "A");
      retrain_stage[half] = 0;
      retrain_must_txn[half] = -1;
      assert_half_reset(half);
      core_cycles(16 + $urandom_range(24));
      release_half(half, 0, 0.0);
      wait_released(half);
      while (retrain_stage[half] != 3 && cycles < 1000) begin
        core_cycles(1);
        cycles++;
      end
      must = retrain_must_txn[half];
      retrain_stage[half] = -1;
    end else begin
      half_null_side = half;
      half_null_data = (kind == EVENT_HALF_NULL) ? 0 : $urandom_range(1, 12);
      what = $sformatf("half %s valid low for one flit, then %0d flits and a null",
                       half ? "B" : "A", half_null_data);
      one_half_null = 1;
      while (one_half_null && cycles < 200) begin
        core_cycles(1);
        cycles++;
      end
      cycles = 0;
      while (!one_half_null && second_null_txn(half_null_txn) < 0 && cycles < 1000) begin
        core_cycles(1);
        cycles++;
      end
      if (!one_half_null)
        must_count = second_null_txn(half_null_txn);
      cycles = 0;
      while (must_count >= 0 && txn_count <= must_count && cycles < 200) begin
        core_cycles(1);
        cycles++;
      end
      if (must_count >= 0 && txn_count > must_count)
        must = must_count % TXN_RING;
    end
    if (must < 0) begin
      fail($sformatf("bench: %s, %s: no flit sent after the second null", scenario, what));
      return;
    end

    // wait for that flit on both halves
    cycles = 0;
    while (txn_halves[must] < 2) begin
      core_cycles(1);
      if (++cycles > 1000) begin
        fail($sformatf("bench: %s, %s: the flit after the second null never reached both halves", scenario, what));
        return;
      end
    end
    must_serial = txn_serial[must];
    realign_events++;

    // a request for a lost flit shows that the port took a later one
    deadline = txn_capture[must] + (SETTLE_CYCLES + 8) * core_period;
    while (!requested && $realtime < deadline) begin
      for (int i = requests_before; i < replay_log_seq[0].size(); i++)
        if (((replay_log_seq[0][i] - lowest) & 255) < ((must_serial - lowest) & 255))
          requested = 1;
      if (!requested)
        core_cycles(1);
    end
    if (!requested) begin
      fail($sformatf("%s, %s (core cycle %0d): no replay request for seq %0d to %0d within %0d cycles of seq %0d, the first flit after the second null, reaching the pins, so the halves were not paired again",
                     scenario, what, event_cycle, lowest & 255, (must_serial - 1) & 255, SETTLE_CYCLES + 8, must_serial & 255));
      missed = 1;
    end

    // receiving again, and ALIGN set by the misalignment
    while ($realtime < deadline)
      core_cycles(1);
    axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
    if (axi_rresp != 2'b00 || !axi_rdata[2]) begin
      fail($sformatf("%s, %s: STATUS reads %02h after the second null, port A not receiving",
                     scenario, what, axi_rdata[7:0]));
      missed = 1;
    end
    if (kind != EVENT_RETRAIN)
      check_reg(ADDR_ERROR, 32'h4, 32'h4, $sformatf("%s, %s: ERROR.ALIGN", scenario, what));
    write_reg(ADDR_ERROR, 32'h4);

    // every lost flit requested and delivered in order
    cycles = 0;
    while (!missed && ack_serial[0] < must_serial && cycles < 4000) begin
      core_cycles(1);
      cycles++;
    end
    if (!missed && ack_serial[0] < must_serial) begin
      fail($sformatf("%s, %s: acknowledge at seq %0d, 4000 cycles after the event, short of seq %0d; the lost flits were not all requested",
                     scenario, what, ack_serial[0] & 255, must_serial & 255));
      missed = 1;
    end

    // A copy that passed after the second null must be kept, so a later
    // request for its number means that the port dropped it.
    for (int i = requests_before; i < replay_log_seq[0].size() && !missed; i++) begin
      if (replay_log_seq[0][i] == (must_serial & 255) &&
          replay_log_cycle[0][i] * core_period > txn_capture[must] + SETTLE_CYCLES * core_period) begin
        fail($sformatf("%s, %s: seq %0d, the first flit after the second null, was requested again at core cycle %0d after it passed, so the halves were not paired at that null",
                       scenario, what, must_serial & 255, replay_log_cycle[0][i]));
        missed = 1;
      end
    end

    // start afresh after a miss, since the remote would only resend on its own timer
    if (missed) begin
      realign_missed++;
      tx_on[0] = 0;
      hold_replays[0] = 1;
      core_cycles(200);
      link_start(1, 256, 0);
      realign_traffic();
    end
  endtask

  task automatic realign_traffic();
    traffic(0, 1, 1000, 0, 0, 0, 0);
    null_gap_max[0] = 30;
    core_cycles(60);
  endtask

  // Hold new flits until the port has taken every one sent, then run for a
  // while. With edge_half set, both forwarded clocks are moved, skew kept, so
  // that this half's rising edge crosses a core_clk rising edge the given
  // number of cycles after the run resumes. With the forwarded clocks fast
  // that edge makes one more beat of the half visible a cycle early, and
  // after a one-half null this locked the hunt of both halves.
  task automatic realign_catch_up(input int edge_half, input int crossing, input int lead);
    real drift = core_period - fclk_period[0];
    real phase;
    real shift;
    int cycles = 0;

    tx_on[0] = 0;
    while (ack_serial[0] + 1 < next_serial[0] && cycles < 4000) begin
      core_cycles(1);
      cycles++;
    end
    if (ack_serial[0] + 1 < next_serial[0])
      fail($sformatf("realign: acknowledge stuck at seq %0d with seq %0d sent", ack_serial[0] & 255, (next_serial[0] - 1) & 255));

    // place the edge while only nulls flow
    if (edge_half >= 0) begin
      phase = last_rise[edge_half] - core_period / 2.0;
      phase = phase - core_period * $floor(phase / core_period);
      shift = (lead + crossing) * drift - phase;
      shift = shift - core_period * $floor(shift / core_period);
      fclk_delay[0] = shift;
      fclk_delay[1] = shift;
      core_cycles(4);
    end
    tx_on[0] = 1;
    core_cycles(lead - 4);
  endtask

  // x20 valid errors on one half. The flit hit is the third of a group of
  // three, or any of a group under mixed spacing, and the nulls then follow
  // that spacing. The halves must pair again by the second null after the
  // error, so every flit sent after that null is taken on its first copy, and
  // the flits lost before it come back only through replay requests.
  localparam int VALID_ERROR_FLITS = 4;
  localparam int VALID_ERROR_LIMIT = 500;

  int valid_error_events = 0;
  int valid_error_missed = 0;

  function automatic string low_beats(logic [1:0] low);
    case (low)
      2'b01: return "beat 0";
      2'b10: return "beat 1";
      2'b11: return "both beats";
      default: return "no beat";
    endcase
  endfunction

  // First new sequence number after the second null run that follows a transmission
  function automatic int second_null_mark(int after_txn);
    int runs = 0;
    int last_mark = -1;
    foreach (null_txns[0][i]) begin
      if (null_txns[0][i] > after_txn && null_txns[0][i] != last_mark) begin
        runs++;
        last_mark = null_txns[0][i];
        if (runs == 2)
          return null_marks[0][i];
      end
    end
    return -1;
  endfunction

  // E holds a good copy that has settled, and has not moved for as long
  function automatic bit head_dropped();
    return has_settled(0, ack_serial[0] + 1) && core_cycle - head_moved_cycle[0] > SETTLE_CYCLES;
  endfunction

  // First request since the given one for a flit whose good copy had settled, or -1
  function automatic int good_copy_requested(int first_request, int lowest);
    int serial;
    int index;
    for (int i = first_request; i < replay_log_seq[0].size(); i++) begin
      serial = lowest + ((replay_log_seq[0][i] - lowest) & 255);
      index = serial % HIST;
      if (hist_serial[0][index] == serial && hist_settled_at[0][index] >= 0.0 &&
          replay_log_cycle[0][i] * core_period > hist_settled_at[0][index])
        return i;
    end
    return -1;
  endfunction

  task automatic valid_error_event(input logic [1:0] low_a, input logic [1:0] low_b, input bit mixed,
                                   input string scenario);
    string what = $sformatf("valid low on %s of half A and %s of half B", low_beats(low_a), low_beats(low_b));
    string problems = "";
    int requests_before;
    int lowest;
    int event_cycle;
    int mark = -1;
    int last_serial;
    int request;
    int quiet;
    int cycles = 0;

    // settle, then run the spacing of the scenario
    null_gap_max[0] = mixed ? 4 : 3;
    null_permille[0] = mixed ? 350 : 0;
    realign_catch_up(-1, 0, 30);
    requests_before = replay_log_seq[0].size();
    lowest = ack_serial[0] + 1;
    window_full[0] = 0;

    // hit the next flit in its place
    valid_error_low[0] = low_a;
    valid_error_low[1] = low_b;
    valid_error_slot = mixed ? $urandom_range(2) : 2;
    valid_error_gap = mixed ? 4 : 1;
    valid_error_null_permille = mixed ? 350 : 0;
    valid_error_armed = 1;
    while (valid_error_armed && cycles < 200) begin
      core_cycles(1);
      cycles++;
    end
    if (valid_error_armed) begin
      valid_error_armed = 0;
      fail($sformatf("bench: %s, %s: no flit in place %0d of a group", scenario, what, valid_error_slot));
      return;
    end
    event_cycle = core_cycle;

    // find the second null after it, and send the first flits after that null
    cycles = 0;
    while (mark < 0 && cycles < 400) begin
      mark = second_null_mark(valid_error_txn);
      if (mark < 0)
        core_cycles(1);
      cycles++;
    end
    if (mark < 0) begin
      fail($sformatf("bench: %s, %s: no second null sent", scenario, what));
      return;
    end
    last_serial = mark + VALID_ERROR_FLITS - 1;
    cycles = 0;
    while (next_serial[0] <= last_serial && cycles < 400) begin
      core_cycles(1);
      cycles++;
    end

    // wait for the lost flits to be replayed and the later ones taken
    cycles = 0;
    while (ack_serial[0] < last_serial && cycles < VALID_ERROR_LIMIT && !window_full[0] && !head_dropped() &&
           good_copy_requested(requests_before, lowest) < 0) begin
      core_cycles(1);
      cycles++;
    end
    valid_error_events++;
    request = good_copy_requested(requests_before, lowest);
    if (head_dropped())
      problems = $sformatf("seq %0d reached both halves intact after the second null and was not taken within %0d cycles",
                           (ack_serial[0] + 1) & 255, SETTLE_CYCLES);
    else if (request >= 0)
      problems = $sformatf("seq %0d requested at core cycle %0d after a good copy of it had passed",
                           replay_log_seq[0][request], replay_log_cycle[0][request]);
    else if (window_full[0])
      problems = $sformatf("the transmitter's window of %0d flits filled", window_size());
    else if (ack_serial[0] < last_serial)
      problems = $sformatf("acknowledge stuck %0d cycles after seq %0d to %0d, the first new flits after the second null, were sent",
                           VALID_ERROR_LIMIT, mark & 255, last_serial & 255);
    if (problems != "")
      problems = {problems, $sformatf(" (seq %0d hit, acknowledge at %0d, %0d replay requests)",
                                      txn_serial[valid_error_txn % TXN_RING] & 255, ack_serial[0] & 255,
                                      replay_log_seq[0].size() - requests_before)};

    // check that the port is framed again
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    if (problems == "") begin
      progress($sformatf("%s, %s: paired by the second null, seq %0d on taken, %0d replay requests, recovered in %0d cycles",
                         scenario, what, mark & 255, replay_log_seq[0].size() - requests_before, core_cycle - event_cycle));
      return;
    end

    // Report, let the bus go quiet and start afresh. The wait stays well
    // short of REPLAY_TIMEOUT, so that the port's repeat of a request for the
    // dropped flit does not report the same miss again.
    fail($sformatf("%s, %s (core cycle %0d): %s", scenario, what, event_cycle, problems));
    valid_error_missed++;
    tx_on[0] = 0;
    hold_replays[0] = 1;
    quiet = 0;
    cycles = 0;
    while (quiet < SETTLE_CYCLES && cycles < 150) begin
      core_cycles(1);
      cycles++;
      quiet = pl_msg_valid ? 0 : quiet + 1;
    end
    link_start(1, replay_timeout_cycles, 0);
    realign_traffic();
  endtask

  // Every valid error pattern at three skews and two null spacings
  task automatic valid_error_phase();
    logic [1:0] low_a [8] = '{2'b01, 2'b00, 2'b11, 2'b01, 2'b10, 2'b00, 2'b11, 2'b00};
    logic [1:0] low_b [8] = '{2'b00, 2'b01, 2'b01, 2'b11, 2'b00, 2'b10, 2'b00, 2'b11};
    real skews [2][3] = '{'{0.0, 1.0, 1.97}, '{0.0, -1.0, -1.97}};
    real skew;
    string spacing;
    string scenario;

    for (int s = 0; s < 3; s++)
      for (int mixed = 0; mixed < 2; mixed++) begin
        set_ppm(0, mixed ? -200.0 : 200.0);
        set_ppm(1, mixed ? -200.0 : 200.0);
        skew = skews[mixed][s];
        wanted_skew = skew * core_period;
        if (mixed)
          spacing = "mixed null spacing";
        else
          spacing = "one flit between nulls";
        scenario = $sformatf("valid error, %s, half %s %0.2f beats behind", spacing, skew < 0.0 ? "A" : "B",
                             skew < 0.0 ? -skew : skew);
        link_start(1, 256, 0);
        progress($sformatf("%s: eight valid-error patterns", scenario));
        realign_traffic();
        for (int p = 0; p < 8; p++)
          valid_error_event(low_a[p], low_b[p], mixed, scenario);
        finish_phase(scenario);
      end
    progress($sformatf("realign: %0d valid errors, %0d without pairing by the second null",
                       valid_error_events, valid_error_missed));
  endtask

  // x20 retrains at one flit between nulls. The marks of adjacent nulls are
  // then four beats apart, and the first pairing after a retrain must still
  // take the marks of one null at any skew up to two beats. A pairing across
  // adjacent nulls fails every flit until the spacing changes and the offset
  // is learned again, so it is reported, and the recovery after the change is
  // still judged. Flits stay optional until SPACED_NULLS nulls have followed
  // the change, and every flit sent after that must be taken.
  localparam int SPACED_FLITS = 96;
  localparam int SPACED_NULLS = 16;
  localparam int SPACED_LIMIT = 6000;

  int spaced_paired [5];
  int spaced_adjacent [5];

  function automatic string pattern_name(int position);
    case (position)
      0: return "null beat 0";
      1: return "null beat 1";
      2: return "flit beat 0";
      default: return "flit beat 1";
    endcase
  endfunction

  // Place of a beat in the repeating null and flit, 0 to 3
  function automatic int pattern_position(beat_t item);
    return item.valid ? 2 + item.beat : item.beat;
  endfunction

  // Fill few slots and allow empty flits, so that credits never hold a flit
  // back and break the spacing while the port fails every flit.
  task automatic spaced_traffic();
    traffic(0, 1, 300, 0, 0, 0, 0);
    allow_empty[0] = 1;
    ack_step_one[0] = 1;
    null_gap_min[0] = 1;
    null_gap_max[0] = 1;
    core_cycles(60);
  endtask

  task automatic spaced_retrain(input int half, input int retrain, input int position, input int skew_index,
                                input real skew_beats, input string scenario);
    string what = $sformatf("retrain %0d of half %s, released as %s reaches its pins", retrain, half ? "B" : "A",
                            pattern_name(position));
    string problems = "";
    logic [31:0] value;
    real shift;
    int fails_before;
    int fails;
    int requests_before;
    int delivered_before;
    int release_txn;
    int release_serial;
    int first_txn;
    int end_txn;
    int change_txn;
    int change_runs;
    int change_cycle;
    logic [7:0] change_ack;
    int distance;
    int paired_txn = -1;
    int paired_nulls = 0;
    int limit_txn;
    int mark;
    int last_serial;
    int lowest;
    int requests_from;
    int request;
    int edges = 0;
    int cycles = 0;
    bit received;
    bit adjacent;

    // settle at one flit between nulls
    null_gap_max[0] = 1;
    null_permille[0] = 0;
    realign_catch_up(-1, 0, 30);
    read_reg(ADDR_FAIL, value);
    fails_before = value;
    requests_before = replay_seen[0];
    pairing_open = 1;

    // Hold the remote acknowledge until the change, then step it by one at
    // each send. The value forwarded then names the send that passed, and
    // stays within the 128 that the port takes as newer.
    ack_hold[0] = 1;

    // Move both forwarded clocks by one random delay while the half is in
    // reset, so that each release meets core_clk at a new phase.
    retrain_stage[half] = 0;
    retrain_must_txn[half] = -1;
    assert_half_reset(half);
    core_cycles(4);
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(12 + $urandom_range(24));

    // release as the chosen beat is driven
    forever begin
      if (half == 0)
        @(posedge rx_fclk_a);
      else
        @(posedge rx_fclk_b);
      edges++;
      if (pattern_position(on_pins[half]) == (position + 3) % 4 || edges > 16)
        break;
    end
    if (edges > 16)
      fail($sformatf("bench: %s, %s: no %s on the pins", scenario, what, pattern_name((position + 3) % 4)));
    release_half(half, 0, 0.0);
    wait_released(half);
    release_txn = txn_count;
    release_serial = next_serial[0];
    delivered_before = deliveries[0];

    // find the flit after the second null of the retrained half
    while (retrain_stage[half] != 3 && cycles < 1000) begin
      core_cycles(1);
      cycles++;
    end
    retrain_stage[half] = -1;
    if (retrain_must_txn[half] < 0) begin
      fail($sformatf("bench: %s, %s: no flit sent after the second null", scenario, what));
      ack_hold[0] = 0;
      pairing_open = 0;
      return;
    end
    first_txn = txn_count - ((txn_count - retrain_must_txn[half]) % TXN_RING + TXN_RING) % TXN_RING;

    // hold the spacing, then judge the pairing
    while (txn_count - release_txn < SPACED_FLITS)
      core_cycles(1);
    end_txn = txn_count;
    core_cycles(SETTLE_CYCLES + 8);
    read_reg(ADDR_FAIL, value);
    fails = value - fails_before;
    received = fails == 0 && ack_serial[0] >= release_serial;
    adjacent = deliveries[0] == delivered_before && fails >= end_txn - first_txn;
    if (received) begin
      spaced_paired[skew_index]++;
      progress($sformatf("%s, %s: paired at one null, %0d flits delivered, %0d replay requests",
                         scenario, what, deliveries[0] - delivered_before, replay_seen[0] - requests_before));
    end else if (adjacent) begin
      spaced_adjacent[skew_index]++;
      progress($sformatf("%s, %s: paired across adjacent nulls, FAIL_A up %0d for %0d flits sent after the second null, none delivered, %0d replay requests",
                         scenario, what, fails, end_txn - first_txn, replay_seen[0] - requests_before));
      if (skew_beats <= 2.0 && skew_beats >= -2.0)
        fail($sformatf("%s, %s: the first pairing took adjacent nulls with the halves %0.2f beats apart, not more than two beats",
                       scenario, what, skew_beats < 0.0 ? -skew_beats : skew_beats));
    end else begin
      problems = $sformatf("at one flit between nulls the port neither took the flits nor failed them all: FAIL_A up %0d for %0d flits sent after the second null, %0d delivered, acknowledge at seq %0d with seq %0d sent first after the release",
                           fails, end_txn - first_txn, deliveries[0] - delivered_before,
                           ack_serial[0] & 255, release_serial & 255);
    end

    // change to 1 to 4 flits between nulls
    change_txn = txn_count;
    change_runs = null_runs[0];
    change_cycle = core_cycle;
    change_ack = rmt_ack_now[0] + 8'd1;
    ack_hold[0] = 0;
    null_gap_max[0] = 4;
    null_permille[0] = 350;

    // find the first send after the change that passes, up to the last null allowed
    cycles = 0;
    while (problems == "" && cycles < SPACED_LIMIT) begin
      distance = (last_rmt_ack[0] - change_ack) & 255;
      if (paired_txn < 0 && distance < txn_count - change_txn)
        paired_txn = change_txn + distance;
      if (pairing_open && null_runs[0] - change_runs >= SPACED_NULLS) begin
        pairing_open = 0;
        limit_txn = null_run_txn[0][(change_runs + SPACED_NULLS - 1) % 64];
        mark = next_serial[0];
        requests_from = replay_log_seq[0].size();
        lowest = ack_serial[0] + 1;
      end
      if (!pairing_open && paired_txn >= 0)
        break;
      if (!pairing_open && txn_count > limit_txn && txn_halves[limit_txn % TXN_RING] >= 2 &&
          $realtime > txn_capture[limit_txn % TXN_RING] + SETTLE_CYCLES * core_period)
        break;
      core_cycles(1);
      cycles++;
    end
    if (problems == "" && pairing_open)
      problems = $sformatf("only %0d nulls sent in %0d cycles after the change", null_runs[0] - change_runs, SPACED_LIMIT);
    else if (problems == "" && (paired_txn < 0 || paired_txn > limit_txn))
      problems = $sformatf("no flit sent by null %0d after the change passed", SPACED_NULLS);
    pairing_open = 0;
    for (int run = 0; run < SPACED_NULLS && problems == ""; run++)
      if (null_run_txn[0][(change_runs + run) % 64] <= paired_txn)
        paired_nulls = run + 1;

    // then every flit sent after that null taken, the lost ones replayed
    last_serial = mark + VALID_ERROR_FLITS - 1;
    cycles = 0;
    while (problems == "" && next_serial[0] <= last_serial && cycles < SPACED_LIMIT) begin
      core_cycles(1);
      cycles++;
    end
    cycles = 0;
    while (problems == "" && ack_serial[0] < last_serial && cycles < SPACED_LIMIT && !head_dropped() &&
           good_copy_requested(requests_from, lowest) < 0) begin
      core_cycles(1);
      cycles++;
    end
    if (problems == "") begin
      request = good_copy_requested(requests_from, lowest);
      if (head_dropped())
        problems = $sformatf("seq %0d reached both halves intact and was not taken within %0d cycles",
                             (ack_serial[0] + 1) & 255, SETTLE_CYCLES);
      else if (request >= 0)
        problems = $sformatf("seq %0d requested at core cycle %0d after a good copy of it had passed",
                             replay_log_seq[0][request], replay_log_cycle[0][request]);
      else if (ack_serial[0] < last_serial)
        problems = $sformatf("acknowledge stuck at seq %0d, short of seq %0d, %0d cycles after the change",
                             ack_serial[0] & 255, last_serial & 255, core_cycle - change_cycle);
    end
    null_gap_max[0] = 1;
    null_permille[0] = 0;
    if (problems == "") begin
      progress($sformatf("%s, %s: after the change paired by null %0d, seq %0d on taken, acknowledge caught up in %0d cycles",
                         scenario, what, paired_nulls, mark & 255, core_cycle - change_cycle));
      return;
    end

    // report, then start afresh
    fail($sformatf("%s, %s: %s (acknowledge at seq %0d, %0d replay requests since the retrain)",
                   scenario, what, problems, ack_serial[0] & 255, replay_seen[0] - requests_before));
    ack_hold[0] = 0;
    tx_on[0] = 0;
    hold_replays[0] = 1;
    core_cycles(200);
    link_start(1, 256, 0);
    spaced_traffic();
  endtask

  // Two retrains of each half at five skews. The release beat turns with the
  // skew, so each half is released at every beat at either sign of a skew.
  task automatic spaced_retrain_phase();
    real skews [5] = '{0.0, 0.97, -0.97, 1.97, -1.97};
    real ppms [5] = '{200.0, -150.0, 250.0, -250.0, 150.0};
    real skew_beats;
    string scenario;

    for (int s = 0; s < 5; s++) begin
      set_ppm(0, ppms[s]);
      set_ppm(1, ppms[s]);
      wanted_skew = skews[s] * core_period;
      link_start(1, 256, 0);
      skew_beats = half_skew() / fclk_period[0];
      scenario = $sformatf("one flit between nulls, half B %0.2f beats after A", skew_beats);
      progress($sformatf("%s: two retrains of each half", scenario));
      spaced_traffic();
      for (int half = 0; half < 2; half++)
        for (int retrain = 0; retrain < 2; retrain++)
          spaced_retrain(half, retrain + 1, (2 * retrain + half + s) % 4, s, skew_beats, scenario);
      finish_phase(scenario);
      progress($sformatf("%s: %0d retrains paired at one null, %0d across adjacent nulls",
                         scenario, spaced_paired[s], spaced_adjacent[s]));
    end

    // outcome counts by skew
    progress("realign: retrains at one flit between nulls, by skew of half B after A");
    for (int s = 0; s < 5; s++)
      progress($sformatf("  %5.2f beats: %0d paired at one null, %0d across adjacent nulls",
                         skews[s], spaced_paired[s], spaced_adjacent[s]));
  endtask

  // x20 valid errors in a long series on one link, at one flit between nulls
  // and a skew near two beats. Each error drops up to three first marks, and
  // more than four nulls pair between errors, so the port must keep the
  // stamp offset that it learned at link start. A pairing by time alone here
  // could take adjacent nulls, and every later flit would then fail.
  localparam int SERIES_ERRORS = 16;
  localparam int SERIES_NULLS = 10;
  localparam int SERIES_MISSES_TO_STOP = 2;

  int series_events = 0;
  int series_missed = 0;
  int series_fails = 0;
  int series_lost = 0;

  task automatic series_error(input logic [1:0] low_a, input logic [1:0] low_b, input int number, input int probes,
                              input string scenario, inout logic [31:0] fails_base);
    string what;
    string problems = "";
    logic [31:0] value;
    real ppm;
    int requests_before;
    int lowest;
    int event_cycle;
    int runs_before;
    int mark = -1;
    int lost;
    int fails;
    int last_serial;
    int request;
    int cycles = 0;

    // move both halves to a new frequency, skew kept
    ppm = 40.0 * $urandom_range(15) - 300.0;
    set_ppm(0, ppm);
    set_ppm(1, ppm);
    what = $sformatf("error %0d at %0.0f ppm, valid low on %s of half A and %s of half B",
                     number, ppm, low_beats(low_a), low_beats(low_b));

    // let more than four nulls pair since the last error
    runs_before = null_runs[0];
    while (null_runs[0] - runs_before < SERIES_NULLS && cycles < 1000) begin
      core_cycles(1);
      cycles++;
    end
    requests_before = replay_log_seq[0].size();
    lowest = ack_serial[0] + 1;
    window_full[0] = 0;

    // Queue type 2 for the new flits after the second null. The hit flit is
    // the next new one, since every earlier flit has been taken.
    if (probes > 0) begin
      new_error_queue[0].delete();
      new_error_queue[0].push_back(ERR_NONE);
      new_error_queue[0].push_back(ERR_NONE);
      repeat (probes)
        new_error_queue[0].push_back(ERR_TYPE);
    end

    // hit the next flit
    valid_error_low[0] = low_a;
    valid_error_low[1] = low_b;
    valid_error_slot = -1;
    valid_error_gap = 1;
    valid_error_null_permille = 0;
    valid_error_armed = 1;
    cycles = 0;
    while (valid_error_armed && cycles < 200) begin
      core_cycles(1);
      cycles++;
    end
    if (valid_error_armed) begin
      valid_error_armed = 0;
      fail($sformatf("bench: %s, %s: no flit sent", scenario, what));
      return;
    end
    event_cycle = core_cycle;

    // find the second null after it, and send the first new flits after that null
    cycles = 0;
    while (mark < 0 && cycles < 400) begin
      mark = second_null_mark(valid_error_txn);
      if (mark < 0)
        core_cycles(1);
      cycles++;
    end
    if (mark < 0) begin
      fail($sformatf("bench: %s, %s: no second null sent", scenario, what));
      return;
    end
    lost = second_null_txn(valid_error_txn) - valid_error_txn;
    last_serial = mark + VALID_ERROR_FLITS - 1;
    cycles = 0;
    while (next_serial[0] <= last_serial && cycles < 400) begin
      core_cycles(1);
      cycles++;
    end
    for (int serial = mark; serial < mark + probes; serial++)
      if (txn_error[hist_first_txn[0][serial % HIST]] != ERR_TYPE) begin
        fail($sformatf("bench: %s, %s: seq %0d after the second null was not sent as type 2", scenario, what,
                       serial & 255));
        return;
      end

    // wait for the lost flits to be replayed and the later ones taken
    cycles = 0;
    while (ack_serial[0] < last_serial && cycles < VALID_ERROR_LIMIT && !window_full[0] && !head_dropped() &&
           good_copy_requested(requests_before, lowest) < 0) begin
      core_cycles(1);
      cycles++;
    end
    series_events++;
    request = good_copy_requested(requests_before, lowest);
    if (head_dropped())
      problems = $sformatf("seq %0d reached both halves intact after the second null and was not taken within %0d cycles",
                           (ack_serial[0] + 1) & 255, SETTLE_CYCLES);
    else if (request >= 0)
      problems = $sformatf("seq %0d requested at core cycle %0d after a good copy of it had passed",
                           replay_log_seq[0][request], replay_log_cycle[0][request]);
    else if (window_full[0])
      problems = $sformatf("the transmitter's window of %0d flits filled", window_size());
    else if (ack_serial[0] < last_serial)
      problems = $sformatf("acknowledge stuck %0d cycles after seq %0d to %0d, the first new flits after the second null, were sent",
                           VALID_ERROR_LIMIT, mark & 255, last_serial & 255);

    // Only the flits sent from the hit one up to the second null may fail.
    // Every flit after that null is paired on its own beats and passes.
    read_reg(ADDR_FAIL, value);
    fails = value - fails_base;
    fails_base = value;
    series_fails += fails;
    series_lost += lost;
    if (problems == "" && fails > lost + probes)
      problems = $sformatf("FAIL_A up %0d since the last error, but only %0d flits were sent from the hit one to the second null and %0d of type 2 after it",
                           fails, lost, probes);
    else if (problems == "" && fails < probes)
      problems = $sformatf("FAIL_A up %0d since the last error, short of the %0d flits of type 2 after the second null, so a pair was checked although the offset was known",
                           fails, probes);
    if (problems != "")
      problems = {problems, $sformatf(" (seq %0d hit, acknowledge at %0d, %0d replay requests, FAIL_A up %0d)",
                                      txn_serial[valid_error_txn % TXN_RING] & 255, ack_serial[0] & 255,
                                      replay_log_seq[0].size() - requests_before, fails)};

    // check that the port is framed again
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    if (problems == "") begin
      progress($sformatf("%s, %s: paired by the second null, seq %0d on taken, %0d replay requests, FAIL_A up %0d of %0d flits lost, recovered in %0d cycles",
                         scenario, what, mark & 255, replay_log_seq[0].size() - requests_before, fails, lost,
                         core_cycle - event_cycle));
      return;
    end

    // report, then start afresh
    fail($sformatf("%s, %s (core cycle %0d): %s", scenario, what, event_cycle, problems));
    series_missed++;
    tx_on[0] = 0;
    hold_replays[0] = 1;
    core_cycles(200);
    link_start(1, 256, 0);
    spaced_traffic();
    read_reg(ADDR_FAIL, value);
    fails_base = value;
  endtask

  // Sixteen errors at each sign of the skew. Both beats low on the later
  // half cost three dropped marks (two flushes, then a discard), so they
  // come in a run. A count of drops that never cleared would then reach
  // eight at the second flush, which keeps only the later half's mark.
  task automatic error_series_phase();
    logic [1:0] low_early [SERIES_ERRORS] = '{2'b01, 2'b00, 2'b10, 2'b00, 2'b11, 2'b00, 2'b00, 2'b00,
                                              2'b00, 2'b00, 2'b01, 2'b00, 2'b00, 2'b10, 2'b00, 2'b00};
    logic [1:0] low_late [SERIES_ERRORS] = '{2'b00, 2'b01, 2'b00, 2'b10, 2'b00, 2'b11, 2'b11, 2'b11,
                                             2'b11, 2'b11, 2'b00, 2'b11, 2'b01, 2'b00, 2'b11, 2'b11};
    real skews [2] = '{1.97, -1.97};
    logic [31:0] fails_base;
    int events_before;
    int missed_before;
    int fails_before;
    int lost_before;
    string scenario;

    for (int s = 0; s < 2; s++) begin
      events_before = series_events;
      missed_before = series_missed;
      fails_before = series_fails;
      lost_before = series_lost;
      set_ppm(0, 200.0);
      set_ppm(1, 200.0);
      wanted_skew = skews[s] * core_period;
      link_start(1, 256, 0);
      scenario = $sformatf("valid error series, half B %0.2f beats after A", half_skew() / fclk_period[0]);
      progress($sformatf("%s: %0d valid errors at one flit between nulls, %0d nulls apart, no restart",
                         scenario, SERIES_ERRORS, SERIES_NULLS));
      spaced_traffic();
      read_reg(ADDR_FAIL, fails_base);
      for (int e = 0; e < SERIES_ERRORS && series_missed - missed_before < SERIES_MISSES_TO_STOP; e++)
        series_error(s ? low_late[e] : low_early[e], s ? low_early[e] : low_late[e], e + 1, 0, scenario, fails_base);
      finish_phase(scenario);
      progress($sformatf("%s: %0d errors, %0d problems, FAIL_A up %0d in all for %0d flits lost",
                         scenario, series_events - events_before, series_missed - missed_before,
                         series_fails - fails_before, series_lost - lost_before));
    end
    progress($sformatf("realign: %0d valid errors in series, %0d problems", series_events, series_missed));
    if (series_events == 0)
      fail("realign: no error of the series was judged");
  endtask

  // x20 retrains of the leading half at one flit between nulls, with the
  // halves 1.5 to 2 beats apart. The first flit that the read side starts
  // after the release must pair the marks of one null, so FAIL_A must not
  // move at all. A flit cut by the reset never completes in the flit
  // register, so it is lost, not failed. Every flit sent after the second
  // null must be taken on its first copy, and the flits lost before it come
  // back only through replay requests.
  localparam int LEADING_SKEWS = 6;
  localparam int LEADING_RETRAINS = 8;
  localparam int LEADING_MISSES_TO_STOP = 2;
  localparam int LATE_SKEWS = 2;
  localparam int LATE_RETRAINS = 6;
  localparam int RUN_SKEWS = 2;
  localparam int RUN_RETRAINS = 3;
  localparam int RUN_GAP = 4;
  localparam int LEADING_CASES = LEADING_SKEWS + LATE_SKEWS + RUN_SKEWS;

  int leading_paired [LEADING_CASES];
  int leading_missed [LEADING_CASES];
  int leading_fails [LEADING_CASES];
  int leading_slowest [LEADING_CASES];

  // First new sequence number sent after the null that precedes a transmission
  function automatic int mark_before(int txn);
    foreach (null_txns[0][i])
      if (null_txns[0][i] == txn)
        return null_marks[0][i];
    return -1;
  endfunction

  task automatic leading_retrain(input int half, input int retrain, input int position, input int skew_index,
                                 input int gap, input string scenario);
    string what;
    string problems = "";
    logic [31:0] value;
    real shift;
    int fails_before;
    int fails;
    int requests_before;
    int delivered_before;
    int lowest;
    int event_cycle;
    int reset_cycles;
    int first_txn;
    int mark;
    int last_serial;
    int sent_cycle;
    int request;
    int quiet;
    int limit;
    int edges = 0;
    int cycles = 0;

    // settle at the null spacing of the phase
    null_gap_min[0] = gap;
    null_gap_max[0] = gap;
    null_permille[0] = 0;
    realign_catch_up(-1, 0, 30);
    read_reg(ADDR_FAIL, value);
    fails_before = value;
    requests_before = replay_log_seq[0].size();
    lowest = ack_serial[0] + 1;
    window_full[0] = 0;

    // Move both forwarded clocks by one random delay while the half is in
    // reset, so that each release meets core_clk at a new phase.
    event_cycle = core_cycle;
    retrain_stage[half] = 0;
    retrain_must_txn[half] = -1;
    late_step_flits[half] = 0;
    late_step_txn[half] = -1;
    assert_half_reset(half);
    core_cycles(4);
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(12 + $urandom_range(36));

    // release as the chosen beat is driven, or anywhere for a negative position
    while (position >= 0) begin
      if (half == 0)
        @(posedge rx_fclk_a);
      else
        @(posedge rx_fclk_b);
      edges++;
      if (pattern_position(on_pins[half]) == (position + 3) % 4 || edges > 16)
        break;
    end
    if (edges > 16)
      fail($sformatf("bench: %s, retrain %0d: no %s on the pins", scenario, retrain, pattern_name((position + 3) % 4)));
    release_half(half, 0, 0.0);
    wait_released(half);
    reset_cycles = core_cycle - event_cycle;
    delivered_before = deliveries[0];
    what = $sformatf("retrain %0d of half %s, %0d cycles, released %s", retrain, half ? "B" : "A", reset_cycles,
                     position >= 0 ? $sformatf("as %s reaches its pins", pattern_name(position)) : "at a random beat");

    // find the first flit after the second null
    while (retrain_stage[half] != 3 && cycles < 1000) begin
      core_cycles(1);
      cycles++;
    end
    retrain_stage[half] = -1;
    if (retrain_must_txn[half] < 0) begin
      fail($sformatf("bench: %s, %s: no flit sent after the second null", scenario, what));
      return;
    end
    first_txn = txn_count - ((txn_count - retrain_must_txn[half]) % TXN_RING + TXN_RING) % TXN_RING;
    mark = mark_before(first_txn);
    if (mark < 0) begin
      fail($sformatf("bench: %s, %s: no null recorded before the flit after the second null", scenario, what));
      return;
    end

    // send the first new flits after that null
    last_serial = mark + VALID_ERROR_FLITS - 1;
    cycles = 0;
    while (next_serial[0] <= last_serial && cycles < 400) begin
      core_cycles(1);
      cycles++;
    end
    sent_cycle = core_cycle;

    // Hold new flits while the lost ones are replayed. With more than one
    // flit between nulls the new flits would otherwise fill the
    // transmitter's window before the replays catch up.
    if (gap > 1)
      tx_on[0] = 0;

    // Wait for the lost flits to be replayed and the later ones taken. More
    // flits are lost at a wider spacing, and each replay is a round trip, so
    // the limit is doubled.
    limit = gap > 1 ? 2 * VALID_ERROR_LIMIT : VALID_ERROR_LIMIT;
    cycles = 0;
    while (ack_serial[0] < last_serial && cycles < limit && !window_full[0] && !head_dropped() &&
           good_copy_requested(requests_before, lowest) < 0) begin
      core_cycles(1);
      cycles++;
    end
    tx_on[0] = 1;

    // judge the pairing by the failure count first
    read_reg(ADDR_FAIL, value);
    fails = value - fails_before;
    leading_fails[skew_index] += fails;
    request = good_copy_requested(requests_before, lowest);
    if (fails != 0 && gap == 1)
      problems = $sformatf("FAIL_A up %0d after the release, so a flit was read from the marks of two different nulls",
                           fails);
    else if (fails != 0)
      problems = $sformatf("FAIL_A up %0d after the release with %0d flits between nulls, so a flit that arrived intact reached stage A changed, as when the next flit is read over a held one",
                           fails, gap);
    else if (head_dropped())
      problems = $sformatf("seq %0d reached both halves intact after the second null and was not taken within %0d cycles",
                           (ack_serial[0] + 1) & 255, SETTLE_CYCLES);
    else if (request >= 0)
      problems = $sformatf("seq %0d requested at core cycle %0d after a good copy of it had passed",
                           replay_log_seq[0][request], replay_log_cycle[0][request]);
    else if (window_full[0])
      problems = $sformatf("the transmitter's window of %0d flits filled", window_size());
    else if (ack_serial[0] < last_serial)
      problems = $sformatf("acknowledge stuck %0d cycles after seq %0d to %0d, the first new flits after the second null, were sent",
                           limit, mark & 255, last_serial & 255);

    // check that the port is receiving
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    if (problems == "") begin
      leading_paired[skew_index]++;
      if (core_cycle - sent_cycle > leading_slowest[skew_index])
        leading_slowest[skew_index] = core_cycle - sent_cycle;
      progress($sformatf("%s, %s: paired at one null, seq %0d on taken, %0d replay requests, caught up %0d cycles after seq %0d was sent",
                         scenario, what, mark & 255, replay_log_seq[0].size() - requests_before,
                         core_cycle - sent_cycle, last_serial & 255));
      return;
    end

    // Report, let the bus go quiet and start afresh, well short of
    // REPLAY_TIMEOUT so that a repeated request does not report the miss again.
    fail($sformatf("%s, %s (core cycle %0d): %s (seq %0d first new after the second null, acknowledge at %0d, %0d flits delivered since the release, %0d replay requests)",
                   scenario, what, event_cycle, problems, mark & 255, ack_serial[0] & 255,
                   deliveries[0] - delivered_before, replay_log_seq[0].size() - requests_before));
    leading_missed[skew_index]++;
    tx_on[0] = 0;
    hold_replays[0] = 1;
    quiet = 0;
    cycles = 0;
    while (quiet < SETTLE_CYCLES && cycles < 150) begin
      core_cycles(1);
      cycles++;
      quiet = pl_msg_valid ? 0 : quiet + 1;
    end
    link_start(1, replay_timeout_cycles, 0);
    spaced_traffic();
  endtask

  // Eight retrains at each skew, two on each beat of the null and flit. A
  // skew stops after LEADING_MISSES_TO_STOP misses, so that the bench's stop
  // at 25 errors still leaves room for the summary.
  task automatic leading_retrain_phase();
    real skews [LEADING_SKEWS] = '{1.5, -1.5, 1.75, -1.75, 1.97, -1.97};
    real ppms [LEADING_SKEWS] = '{150.0, -200.0, 250.0, -100.0, -250.0, 200.0};
    real measured [LEADING_SKEWS];
    real magnitude;
    int judged [LEADING_SKEWS];
    int total_judged = 0;
    int total_missed = 0;
    int half;
    string scenario;

    for (int s = 0; s < LEADING_SKEWS; s++) begin
      leading_paired[s] = 0;
      leading_missed[s] = 0;
      leading_fails[s] = 0;
      leading_slowest[s] = 0;
      set_ppm(0, ppms[s]);
      set_ppm(1, ppms[s]);
      wanted_skew = skews[s] * core_period;
      link_start(1, 256, 0);
      measured[s] = half_skew() / fclk_period[0];
      half = (measured[s] > 0.0) ? 0 : 1;
      scenario = $sformatf("leading half retrain, half B %0.2f beats after A", measured[s]);
      progress($sformatf("%s: %0d retrains of half %s at one flit between nulls, %0.0f ppm",
                         scenario, LEADING_RETRAINS, half ? "B" : "A", ppms[s]));
      spaced_traffic();

      // judge nothing at a skew that the setter missed
      magnitude = (measured[s] < 0.0) ? -measured[s] : measured[s];
      if (magnitude < 1.45 || magnitude > 2.0) begin
        fail($sformatf("bench: %s, skew outside 1.5 to 2 beats, retrains skipped", scenario));
        judged[s] = 0;
        finish_phase(scenario);
        continue;
      end
      for (int r = 0; r < LEADING_RETRAINS && leading_missed[s] < LEADING_MISSES_TO_STOP; r++)
        leading_retrain(half, r + 1, (r + s) % 4, s, 1, scenario);
      finish_phase(scenario);
      judged[s] = leading_paired[s] + leading_missed[s];
      total_judged += judged[s];
      total_missed += leading_missed[s];
      progress($sformatf("%s: %0d of %0d retrains paired at one null, %0d wrong", scenario, leading_paired[s],
                         judged[s], leading_missed[s]));
    end

    // outcome by skew
    progress("realign: leading half retrains at one flit between nulls, by skew of half B after A");
    for (int s = 0; s < LEADING_SKEWS; s++)
      progress($sformatf("  %5.2f beats, half %s: %0d judged, %0d paired at one null, %0d wrong, FAIL_A up %0d%s",
                         measured[s], measured[s] > 0.0 ? "A" : "B", judged[s], leading_paired[s],
                         leading_missed[s], leading_fails[s],
                         leading_paired[s] > 0 ? $sformatf(", slowest catch-up %0d cycles", leading_slowest[s]) : ""));
    progress($sformatf("realign: %0d leading half retrains, %0d wrong", total_judged, total_missed));
    if (total_judged == 0)
      fail("realign: no leading half retrain was judged");
  endtask

  // Leading half retrains at 1.75 beats, with beat 1 of the retrained half's
  // first flits made visible a cycle late by a step of both forwarded clocks.
  // A first pairing across two nulls is checked, and its flit must wait for
  // that beat and be rejected, so FAIL_A must still not move.
  task automatic late_beat_phase();
    real skews [LATE_SKEWS] = '{1.75, -1.75};
    real ppms [LATE_SKEWS] = '{-200.0, 150.0};
    real measured;
    real magnitude;
    int index;
    int half;
    int steps_before;
    string scenario;

    late_step_on = 1;
    for (int s = 0; s < LATE_SKEWS; s++) begin
      index = LEADING_SKEWS + s;
      leading_paired[index] = 0;
      leading_missed[index] = 0;
      leading_fails[index] = 0;
      leading_slowest[index] = 0;
      set_ppm(0, ppms[s]);
      set_ppm(1, ppms[s]);
      wanted_skew = skews[s] * core_period;
      link_start(1, 256, 0);
      measured = half_skew() / fclk_period[0];
      half = (measured > 0.0) ? 0 : 1;
      scenario = $sformatf("late beat 1, half B %0.2f beats after A", measured);
      progress($sformatf("%s: %0d retrains of half %s, its first flits with beat 1 a cycle late, %0.0f ppm",
                         scenario, LATE_RETRAINS, half ? "B" : "A", ppms[s]));
      spaced_traffic();

      magnitude = (measured < 0.0) ? -measured : measured;
      if (magnitude < 1.45 || magnitude > 2.0) begin
        fail($sformatf("bench: %s, skew outside 1.5 to 2 beats, retrains skipped", scenario));
        finish_phase(scenario);
        continue;
      end
      steps_before = late_steps;
      for (int r = 0; r < LATE_RETRAINS && leading_missed[index] < LEADING_MISSES_TO_STOP; r++)
        leading_retrain(half, r + 1, (r + s) % 4, index, 1, scenario);
      finish_phase(scenario);
      progress($sformatf("%s: %0d of %0d retrains paired at one null, %0d wrong, FAIL_A up %0d, %0d clock steps",
                         scenario, leading_paired[index], leading_paired[index] + leading_missed[index],
                         leading_missed[index], leading_fails[index], late_steps - steps_before));
    end
    late_step_on = 0;
    if (late_steps == 0)
      fail("realign: no beat was made late");
  endtask

  // Leading half retrains at 1.9 beats with four flits between nulls. The
  // first mark after the release mostly waits two cycles, so its pairing is
  // checked, and the next flit is already visible while the checked flit is
  // held back. Reading it then would overwrite the held flit, so FAIL_A must
  // not move and no flit that arrived intact may be requested.
  task automatic leading_run_phase();
    real skews [RUN_SKEWS] = '{1.9, -1.9};
    real ppms [RUN_SKEWS] = '{-150.0, 100.0};
    real measured;
    real magnitude;
    int index;
    int half;
    string scenario;

    for (int s = 0; s < RUN_SKEWS; s++) begin
      index = LEADING_SKEWS + LATE_SKEWS + s;
      leading_paired[index] = 0;
      leading_missed[index] = 0;
      leading_fails[index] = 0;
      leading_slowest[index] = 0;
      set_ppm(0, ppms[s]);
      set_ppm(1, ppms[s]);
      wanted_skew = skews[s] * core_period;
      link_start(1, 256, 0);
      measured = half_skew() / fclk_period[0];
      half = (measured > 0.0) ? 0 : 1;
      scenario = $sformatf("leading half retrain, %0d flits between nulls, half B %0.2f beats after A", RUN_GAP,
                           measured);
      progress($sformatf("%s: %0d retrains of half %s, %0.0f ppm", scenario, RUN_RETRAINS, half ? "B" : "A",
                         ppms[s]));
      spaced_traffic();

      // judge nothing at a skew that the setter missed
      magnitude = (measured < 0.0) ? -measured : measured;
      if (magnitude < 1.75 || magnitude > 2.0) begin
        fail($sformatf("bench: %s, skew outside 1.75 to 2 beats, retrains skipped", scenario));
        finish_phase(scenario);
        continue;
      end
      for (int r = 0; r < RUN_RETRAINS && leading_missed[index] < LEADING_MISSES_TO_STOP; r++)
        leading_retrain(half, r + 1, -1, index, RUN_GAP, scenario);
      finish_phase(scenario);
      progress($sformatf("%s: %0d of %0d retrains paired and delivered, %0d wrong, FAIL_A up %0d", scenario,
                         leading_paired[index], leading_paired[index] + leading_missed[index],
                         leading_missed[index], leading_fails[index]));
    end
  endtask

  // The valid error series again, with a correctable error in every copy.
  // More than four nulls pair between errors, so the port keeps its offset,
  // checks no pair and corrects every flit. Were the count of dropped marks
  // never cleared, the offset would be learned again, and every checked pair
  // would then fail on its line error.
  localparam int CORRECTED_ERRORS = 4;

  task automatic corrected_series_phase();
    logic [31:0] fails_base;
    int events_before = series_events;
    int missed_before = series_missed;
    string scenario;

    set_ppm(0, 200.0);
    set_ppm(1, 200.0);
    wanted_skew = 1.97 * core_period;
    link_start(1, 256, 0);
    scenario = $sformatf("valid error series, every copy corrected, half B %0.2f beats after A",
                         half_skew() / fclk_period[0]);
    progress($sformatf("%s: %0d errors on both beats of half B, %0d nulls apart", scenario, CORRECTED_ERRORS,
                       SERIES_NULLS));
    spaced_traffic();
    read_reg(ADDR_FAIL, fails_base);
    for (int e = 0; e < CORRECTED_ERRORS && series_missed - missed_before < SERIES_MISSES_TO_STOP; e++) begin
      random_error_permille[0] = 1000;
      random_error_fail[0] = 0;
      series_error(2'b00, 2'b11, e + 1, 0, scenario, fails_base);
    end
    random_error_permille[0] = 0;
    finish_phase(scenario);
    progress($sformatf("%s: %0d errors, %0d problems", scenario, series_events - events_before,
                       series_missed - missed_before));
  endtask

  // x20 with no skew and three flits between nulls. Five valid errors on
  // both beats of half B, each on the first flit after a null and two nulls
  // apart, drop two first marks each with fewer than four matching nulls
  // between, so the offset is learned again and every pair is checked until
  // it is. Every copy carries a correctable error until
  // a few nulls after the last valid error, so each checked pair fails. Its
  // two marks reach their heads in one cycle, after the rest of the last
  // group was discarded, and neither waited, so the read side hunts afresh
  // and pairs at the next null. Every flit sent after the line errors stop
  // must be taken on its first copy. At one flit between nulls a flush of a
  // lone mark would come right before the next pair instead.
  localparam int RELEARN_ERRORS = 5;
  localparam int RELEARN_LIMIT = 1500;

  int relearn_events = 0;
  int relearn_missed = 0;

  task automatic relearn_event(input int extra_nulls, input string scenario);
    string what = $sformatf("line errors up to %0d nulls after the last valid error", extra_nulls);
    string problems = "";
    logic [31:0] value;
    int fails_before;
    int fails;
    int requests_before;
    int lowest;
    int event_cycle;
    int runs_before;
    int mark;
    int last_serial;
    int request;
    int quiet;
    int cycles;

    // settle at three flits between nulls
    null_gap_max[0] = 3;
    null_permille[0] = 0;
    realign_catch_up(-1, 0, 30);
    read_reg(ADDR_FAIL, value);
    fails_before = value;
    requests_before = replay_log_seq[0].size();
    lowest = ack_serial[0] + 1;
    window_full[0] = 0;
    event_cycle = core_cycle;

    // drop marks every second null, with a line error in every copy
    pairing_open = 1;
    random_error_permille[0] = 1000;
    random_error_fail[0] = 0;
    for (int e = 0; e < RELEARN_ERRORS; e++) begin
      valid_error_low[0] = 2'b00;
      valid_error_low[1] = 2'b11;
      valid_error_slot = 0;
      valid_error_gap = 3;
      valid_error_null_permille = 0;
      valid_error_armed = 1;
      cycles = 0;
      while (valid_error_armed && cycles < 200) begin
        core_cycles(1);
        cycles++;
      end
      if (valid_error_armed) begin
        valid_error_armed = 0;
        fail($sformatf("bench: %s, %s: no flit sent for valid error %0d", scenario, what, e + 1));
        break;
      end
      runs_before = null_runs[0];
      cycles = 0;
      while (null_runs[0] - runs_before < ((e == RELEARN_ERRORS - 1) ? extra_nulls : 2) && cycles < 200) begin
        core_cycles(1);
        cycles++;
      end
    end

    // stop the line errors, then send the first clean flits
    random_error_permille[0] = 0;
    pairing_open = 0;
    mark = next_serial[0];
    last_serial = mark + VALID_ERROR_FLITS - 1;
    cycles = 0;
    while (next_serial[0] <= last_serial && cycles < 400) begin
      core_cycles(1);
      cycles++;
    end

    // Hold new flits while the lost ones are replayed. Each replay of a
    // checked and failed pair is asked for again only at the timeout, so the
    // transmitter's window would fill first.
    tx_on[0] = 0;
    cycles = 0;
    while (ack_serial[0] < last_serial && cycles < RELEARN_LIMIT && !window_full[0] && !head_dropped() &&
           good_copy_requested(requests_before, lowest) < 0) begin
      core_cycles(1);
      cycles++;
    end
    relearn_events++;
    read_reg(ADDR_FAIL, value);
    fails = value - fails_before;
    request = good_copy_requested(requests_before, lowest);
    if (fails != 0)
      problems = $sformatf("FAIL_A up %0d, so a flit read from the marks of two nulls reached stage A", fails);
    else if (head_dropped())
      problems = $sformatf("seq %0d reached both halves intact after the line errors stopped and was not taken within %0d cycles",
                           (ack_serial[0] + 1) & 255, SETTLE_CYCLES);
    else if (request >= 0)
      problems = $sformatf("seq %0d requested at core cycle %0d after a good copy of it had passed",
                           replay_log_seq[0][request], replay_log_cycle[0][request]);
    else if (window_full[0])
      problems = $sformatf("the transmitter's window of %0d flits filled", window_size());
    else if (ack_serial[0] < last_serial)
      problems = $sformatf("acknowledge stuck %0d cycles after seq %0d to %0d, the first new flits after the line errors, were sent",
                           RELEARN_LIMIT, mark & 255, last_serial & 255);

    // check that the port is receiving
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    tx_on[0] = 1;
    if (problems == "") begin
      progress($sformatf("%s, %s: seq %0d on taken, %0d replay requests, caught up in %0d cycles",
                         scenario, what, mark & 255, replay_log_seq[0].size() - requests_before,
                         core_cycle - event_cycle));
      return;
    end

    // report, let the bus go quiet and start afresh
    fail($sformatf("%s, %s (core cycle %0d): %s (acknowledge at %0d, %0d replay requests)", scenario, what,
                   event_cycle, problems, ack_serial[0] & 255, replay_log_seq[0].size() - requests_before));
    relearn_missed++;
    tx_on[0] = 0;
    hold_replays[0] = 1;
    quiet = 0;
    cycles = 0;
    while (quiet < SETTLE_CYCLES && cycles < 150) begin
      core_cycles(1);
      cycles++;
      quiet = pl_msg_valid ? 0 : quiet + 1;
    end
    link_start(1, replay_timeout_cycles, 0);
    spaced_traffic();
  endtask

  // Three clusters, the line errors ending one null later each time, so that
  // the last failed check falls on either parity of the nulls
  task automatic relearn_phase();
    string scenario;

    set_ppm(0, -100.0);
    set_ppm(1, -100.0);
    wanted_skew = 0.0;
    link_start(1, 64, 0);
    scenario = $sformatf("offset learned again, half B %0.2f beats after A", half_skew() / fclk_period[0]);
    progress($sformatf("%s: %0d valid errors on both beats of half B, two nulls apart, three times, replay repeat every 64 cycles",
                       scenario, RELEARN_ERRORS));
    spaced_traffic();
    for (int extra = 3; extra < 6 && relearn_missed < 2; extra++)
      relearn_event(extra, scenario);
    finish_phase(scenario);
    progress($sformatf("realign: %0d clusters with the offset learned again, %0d problems", relearn_events,
                       relearn_missed));
  endtask

  task automatic test_realign();
    real skews [5] = '{0.0, 1.97, -1.97, 1.0, -1.0};
    real ppms [4] = '{-300.0, 150.0, -120.0, 300.0};
    string scenario;

    counters_exact = 0;
    ack_end_check = 0;
    align_grace = 1;
    skew_wanted = 1;

    // each event with an edge crossing during the hunt
    set_ppm(0, 250.0);
    set_ppm(1, 250.0);
    for (int s = 0; s < 5 && realign_missed < REALIGN_MISSES_TO_STOP; s++) begin
      wanted_skew = skews[s] * core_period;
      scenario = $sformatf("realign 250 ppm, half B %0.3f ns after A", wanted_skew);
      link_start(1, 256, s == 0);
      progress($sformatf("%s: each event on each half, an edge crossing 30 cycles after it", scenario));
      realign_traffic();
      for (int half = 0; half < 2; half++)
        for (int kind = 0; kind < 3 && realign_missed < REALIGN_MISSES_TO_STOP; kind++) begin
          realign_catch_up(half, 30, 40);
          realign_event(kind, half, scenario);
        end
      finish_phase(scenario);
    end

    // random events, phases and skews
    for (int s = 0; s < 4 && realign_missed < REALIGN_MISSES_TO_STOP; s++) begin
      set_ppm(0, ppms[s]);
      set_ppm(1, ppms[s]);
      wanted_skew = 0.001 * $urandom_range(3500) - 1.75;
      scenario = $sformatf("realign %0.0f ppm, half B %0.3f ns after A", ppms[s], wanted_skew);
      link_start(1, 256, 0);
      progress($sformatf("%s: random events", scenario));
      realign_traffic();
      for (int e = 0; e < 8 && realign_missed < REALIGN_MISSES_TO_STOP; e++) begin
        realign_catch_up(-1, 0, $urandom_range(20, 120));
        realign_event($urandom_range(2), $urandom_range(1), scenario);
      end
      finish_phase(scenario);
    end
    progress($sformatf("realign: %0d events, %0d without pairing by the second null", realign_events, realign_missed));
    if (realign_events == 0)
      fail("realign: no event was judged");

    // valid errors on one half, one flit between nulls or mixed spacing
    valid_error_phase();

    // retrains at one flit between nulls, then mixed spacing
    spaced_retrain_phase();

    // valid errors in series at one flit between nulls
    error_series_phase();

    // retrains of the leading half at 1.5 to 2 beats
    leading_retrain_phase();

    // the same with beat 1 of the first flits a cycle late
    late_beat_phase();

    // leading half retrains with data right after the checked flit
    leading_run_phase();

    // the valid error series with every copy corrected
    corrected_series_phase();

    // the offset learned again, the checked pairs failing on line errors
    relearn_phase();
  endtask

  // x20 first pairing after a reset, where the bytes of the flit cannot
  // settle it. Two copies of one flit sent with the acknowledge held are the
  // same 80 bytes, so a flit read from the marks of adjacent nulls is a valid
  // codeword. A flit with a correctable line error is not a valid codeword,
  // although its marks come from one null.

  // Watch the next transmission from its first beat on
  function automatic void arm_watch();
    watch_txn = -1;
    watch_cycle[0] = -1;
    watch_cycle[1] = -1;
    watch_pending[0] = 0;
    watch_pending[1] = 0;
    watch_next = 1;
  endfunction

  // Count the core cycles from half A's mark of the watched flit to half B's.
  // Both cross the same two-flop synchronizer, so they become visible as far apart.
  task automatic watched_gap(output int gap);
    int cycles = 0;
    while ((watch_cycle[0] < 0 || watch_cycle[1] < 0) && cycles < 300) begin
      core_cycles(1);
      cycles++;
    end
    if (watch_cycle[0] < 0 || watch_cycle[1] < 0)
      gap = -99;
    else
      gap = watch_cycle[1] - watch_cycle[0];
  endtask

  function automatic string gap_name(int gap);
    if (gap == -99)
      return "marks never written";
    if (gap == 2)
      return "half A's mark waited two cycles";
    if (gap == -2)
      return "half B's mark waited two cycles";
    if (gap == 1 || gap == -1)
      return "marks one cycle apart";
    return $sformatf("marks %0d cycles apart", gap < 0 ? -gap : gap);
  endfunction

  // Checked first pairing with line errors. Each start after a core reset
  // sends flit 0 with one corrupted byte in each interleave, a null, and
  // flits 1 to 22 with no null between, which carry no first mark and are
  // lost with flit 0 if its pairing fails. A retrain of one half then sends a
  // lone flit between nulls with one corrupted check byte, which the port
  // sees at E as it would a replay. A run whose earlier mark waits two cycles
  // goes through the checked pairing, and the sweep must reach some.
  localparam int CHECKED_SKEWS = 4;
  localparam int CHECKED_STARTS = 3;
  localparam int BURST_FLITS = 22;
  localparam int CHECKED_LIMIT = 400;
  localparam int KIND_START = 0;
  localparam int KIND_RETRAIN = 1;

  int checked_runs [CHECKED_SKEWS][2];
  int checked_waited [CHECKED_SKEWS][2];
  int checked_missed [CHECKED_SKEWS][2];

  task automatic checked_start(output int gap, output string problems);
    logic [31:0] value;
    logic [7:0] first_ack;
    real shift;
    int cycles = 0;

    // move the forwarded clocks to a new phase, then restart the link
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(4);
    link_start(1, 256, 0);

    // send flit 0 with three line errors, a null, then flits 1 to 22 back to back
    traffic(0, 0, 300, 0, 0, 0, 0);
    allow_empty[0] = 1;
    ack_step_one[0] = 1;
    null_gap_min[0] = 1;
    null_gap_max[0] = 1;
    gap_plan[0].push_back(BURST_FLITS);
    gap_plan[0].push_back(1);
    new_error_queue[0].push_back(ERR_EACH);
    tx_new_left[0] = BURST_FLITS + 1;
    arm_watch();
    tx_on[0] = 1;
    watched_gap(gap);

    // wait for all 23 to be taken
    while (ack_serial[0] < BURST_FLITS && cycles < CHECKED_LIMIT) begin
      core_cycles(1);
      cycles++;
    end
    problems = "";
    if (watch_txn < 0) begin
      problems = "bench: flit 0 was never sent";
      return;
    end
    first_ack = txn_ack[watch_txn];
    if (ack_serial[0] < 0) begin
      read_reg(ADDR_FAIL, value);
      problems = $sformatf("flit 0, one corrupted byte in each interleave, not taken within %0d cycles, so flits 1 to 22 were lost with it (FAIL_A %0d, %0d replay requests)",
                           CHECKED_LIMIT, value, replay_seen[0]);
    end else if (!ack_forwarded[0][first_ack]) begin
      problems = $sformatf("flit 0 taken, but its acknowledge %0d never forwarded on tl_rmt_ack", first_ack);
    end else if (ack_serial[0] < BURST_FLITS) begin
      problems = $sformatf("acknowledge stuck at seq %0d, seq %0d of flits 1 to 22 not taken", ack_serial[0] & 255,
                           (ack_serial[0] + 1) & 255);
    end else if (replay_seen[0] != 0) begin
      problems = $sformatf("%0d replay requests, the first for seq %0d", replay_seen[0], replay_log_seq[0][0]);
    end

    // check that the port is receiving
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h after flit 22, port A not receiving", axi_rdata[7:0]);
    end
  endtask

  task automatic checked_retrain(input int half, output int gap, output string problems);
    logic [31:0] value;
    logic [7:0] lone_ack;
    real shift;
    int requests_before;
    int serial;
    int cycles = 0;

    // let every flit be taken, then send nulls only
    traffic(0, 0, 300, 0, 0, 0, 0);
    allow_empty[0] = 1;
    ack_step_one[0] = 1;
    null_gap_min[0] = 1;
    null_gap_max[0] = 1;
    while (ack_serial[0] + 1 < next_serial[0] && cycles < 1000) begin
      core_cycles(1);
      cycles++;
    end
    requests_before = replay_seen[0];

    // retrain the half, the forwarded clocks moved meanwhile
    assert_half_reset(half);
    core_cycles(4);
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(16 + $urandom_range(24));
    release_half(half, 0, 0.0);
    wait_released(half);
    core_cycles(24);

    // send one flit between nulls with a corrupted check byte
    serial = next_serial[0];
    for (int v = 0; v < 256; v++)
      ack_forwarded[0][v] = 0;
    new_error_queue[0].push_back(ERR_CHECK);
    tx_new_left[0] = 1;
    arm_watch();
    tx_on[0] = 1;
    watched_gap(gap);
    cycles = 0;
    while (ack_serial[0] < serial && cycles < CHECKED_LIMIT) begin
      core_cycles(1);
      cycles++;
    end
    problems = "";
    if (watch_txn < 0) begin
      problems = "bench: the lone flit was never sent";
      tx_on[0] = 0;
      tx_new_left[0] = -1;
      return;
    end
    lone_ack = txn_ack[watch_txn];
    if (ack_serial[0] < serial) begin
      read_reg(ADDR_FAIL, value);
      problems = $sformatf("seq %0d, the lone flit with a corrupted check byte, not taken within %0d cycles (its acknowledge %0d, FAIL_A %0d, %0d replay requests)",
                           serial & 255, CHECKED_LIMIT, lone_ack, value, replay_seen[0] - requests_before);
    end else if (!ack_forwarded[0][lone_ack]) begin
      problems = $sformatf("seq %0d taken, but its acknowledge %0d never forwarded on tl_rmt_ack", serial & 255, lone_ack);
    end else if (replay_seen[0] != requests_before) begin
      problems = $sformatf("%0d replay requests, the last for seq %0d", replay_seen[0] - requests_before,
                           replay_log_seq[0][$]);
    end
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h after seq %0d, port A not receiving", axi_rdata[7:0], serial & 255);
    end
    tx_on[0] = 0;
    tx_new_left[0] = -1;
  endtask

  // Count a run and report it, failing once for each skew and kind of run
  function automatic void note_checked(int skew_index, int kind, int gap, string scenario, string what,
                                       string problems);
    checked_runs[skew_index][kind]++;
    if (gap == 2 || gap == -2)
      checked_waited[skew_index][kind]++;
    if (problems == "") begin
      progress($sformatf("%s, %s, %s: taken, acknowledge forwarded", scenario, what, gap_name(gap)));
      return;
    end
    checked_missed[skew_index][kind]++;
    if (checked_missed[skew_index][kind] == 1)
      fail($sformatf("%s, %s, %s: %s", scenario, what, gap_name(gap), problems));
    else
      progress($sformatf("%s, %s, %s: also missed, %s", scenario, what, gap_name(gap), problems));
  endfunction

  task automatic checked_phase();
    real skews [CHECKED_SKEWS] = '{1.75, 1.9, 1.97, -1.9};
    real ppms [CHECKED_SKEWS] = '{100.0, -150.0, 200.0, -100.0};
    real measured [CHECKED_SKEWS];
    int total [2] = '{0, 0};
    int gap;
    string problems;
    string scenario;
    string what;

    for (int s = 0; s < CHECKED_SKEWS; s++) begin
      for (int kind = 0; kind < 2; kind++) begin
        checked_runs[s][kind] = 0;
        checked_waited[s][kind] = 0;
        checked_missed[s][kind] = 0;
      end
      set_ppm(0, ppms[s]);
      set_ppm(1, ppms[s]);
      wanted_skew = skews[s] * core_period;
      link_start(1, 256, 0);
      measured[s] = half_skew() / fclk_period[0];
      scenario = $sformatf("line errors in the first pairing, half B %0.2f beats after A", measured[s]);
      progress($sformatf("%s: %0d starts after a core reset, each followed by a retrain, %0.0f ppm", scenario,
                         CHECKED_STARTS, ppms[s]));

      for (int run = 0; run < CHECKED_STARTS; run++) begin
        // start after a core reset
        checked_start(gap, problems);
        what = $sformatf("start %0d, flit 0 with a byte corrupted in each interleave", run + 1);
        note_checked(s, KIND_START, gap, scenario, what, problems);
        if (problems != "") begin
          tx_on[0] = 0;
          hold_replays[0] = 1;
          link_start(1, 256, 0);
        end

        // retrain either half
        checked_retrain(run % 2, gap, problems);
        what = $sformatf("retrain %0d of half %s, lone flit with a check byte corrupted", run + 1, (run % 2) ? "B" : "A");
        note_checked(s, KIND_RETRAIN, gap, scenario, what, problems);
        if (problems == "")
          finish_phase($sformatf("%s, run %0d", scenario, run + 1));
      end
    end

    // outcome by skew
    progress("pairing: first pairings with line errors, by skew of half B after A");
    for (int s = 0; s < CHECKED_SKEWS; s++) begin
      progress($sformatf("  %5.2f beats: core reset %0d runs, %0d through the checked pairing, %0d missed; half retrain %0d runs, %0d through the checked pairing, %0d missed",
                         measured[s], checked_runs[s][0], checked_waited[s][0], checked_missed[s][0],
                         checked_runs[s][1], checked_waited[s][1], checked_missed[s][1]));
      for (int kind = 0; kind < 2; kind++)
        total[kind] += checked_waited[s][kind];
    end
    if (total[KIND_START] == 0)
      fail("pairing: no start after a core reset went through the checked pairing");
    if (total[KIND_RETRAIN] == 0)
      fail("pairing: no half retrain went through the checked pairing");
  endtask

  // Retrains of the leading half while every flit is sent twice, with a null
  // after each copy and the acknowledge held, at 1.5 to 2 beats of skew. The
  // copies go on for COPY_CYCLES after the release, then every flit is sent
  // once. From the first flit after the second null of half A on, a flit
  // that reaches both halves intact must be taken, and FAIL_A must not rise
  // once single flits begin. A skew stops after COPY_MISSES_TO_STOP misses,
  // to stay below the bench's stop at 25 errors.
  localparam int COPY_SKEWS = 5;
  localparam int COPY_RETRAINS = 6;
  localparam int COPY_MISSES_TO_STOP = 2;
  localparam int COPY_RESET_CYCLES = 300;
  localparam int COPY_CYCLES = 200;
  localparam int SINGLE_FLITS = 24;
  localparam int COPY_LIMIT = 4000;

  int copy_paired [COPY_SKEWS];
  int copy_missed [COPY_SKEWS];

  task automatic copies_traffic();
    copy_each[0] = 1;
    spaced_traffic();
  endtask

  // Name a dropped flit while flits are still coming
  function automatic string copies_problem(int first_request, int lowest);
    int request = good_copy_requested(first_request, lowest);
    if (head_dropped())
      return $sformatf("seq %0d reached both halves intact after the second null and was not taken within %0d cycles",
                       (ack_serial[0] + 1) & 255, SETTLE_CYCLES);
    if (request >= 0)
      return $sformatf("seq %0d requested at core cycle %0d after a good copy of it had passed",
                       replay_log_seq[0][request], replay_log_cycle[0][request]);
    return "";
  endfunction

  task automatic copies_retrain(input int retrain, input int position, input int skew_index, input string scenario);
    string what;
    string problems = "";
    logic [31:0] value;
    real shift;
    int fails_release;
    int fails_single = -1;
    int requests_before;
    int lowest;
    int event_cycle;
    int release_cycle;
    int must_txn;
    int must_serial;
    int optional_count = 0;
    int last_serial = -1;
    int request;
    int quiet;
    int edges = 0;
    int cycles = 0;

    // settle with the copies running
    realign_catch_up(-1, 0, 30);
    requests_before = replay_log_seq[0].size();
    lowest = ack_serial[0] + 1;
    event_cycle = core_cycle;

    // Hold half A in reset for a few hundred cycles, and move both forwarded
    // clocks by one random delay meanwhile, so that each release meets
    // core_clk at a new phase.
    retrain_stage[0] = 0;
    retrain_must_txn[0] = -1;
    assert_half_reset(0);
    core_cycles(4);
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(COPY_RESET_CYCLES + $urandom_range(100));

    // release as the chosen beat is driven
    forever begin
      @(posedge rx_fclk_a);
      edges++;
      if (pattern_position(on_pins[0]) == (position + 3) % 4 || edges > 16)
        break;
    end
    if (edges > 16)
      fail($sformatf("bench: %s, retrain %0d: no %s on the pins", scenario, retrain, pattern_name((position + 3) % 4)));
    release_half(0, 0, 0.0);
    wait_released(0);
    release_cycle = core_cycle;
    what = $sformatf("retrain %0d of half A, %0d cycles, released as %s reaches its pins", retrain,
                     release_cycle - event_cycle, pattern_name(position));
    read_reg(ADDR_FAIL, value);
    fails_release = value;

    // find the first flit after the second null of half A
    while (retrain_stage[0] != 3 && cycles < 1000) begin
      core_cycles(1);
      cycles++;
    end
    retrain_stage[0] = -1;
    if (retrain_must_txn[0] < 0) begin
      fail($sformatf("bench: %s, %s: no flit sent after the second null", scenario, what));
      return;
    end
    must_txn = txn_count - ((txn_count - retrain_must_txn[0]) % TXN_RING + TXN_RING) % TXN_RING;
    must_serial = txn_serial[retrain_must_txn[0]];

    // flits before it that reached the pins after the release may fail
    for (int txn = must_txn - 16; txn < must_txn; txn++)
      if (txn >= 0 && txn_capture[txn % TXN_RING] > release_time[0])
        optional_count++;

    // the copies go on
    while (core_cycle - release_cycle < COPY_CYCLES && problems == "") begin
      problems = copies_problem(requests_before, lowest);
      core_cycles(1);
    end

    // then every flit once, each taken
    if (problems == "") begin
      read_reg(ADDR_FAIL, value);
      fails_single = value;
      copy_each[0] = 0;
      last_serial = next_serial[0] + SINGLE_FLITS - 1;
      tx_new_left[0] = SINGLE_FLITS;
      cycles = 0;
      while (ack_serial[0] < last_serial && cycles < COPY_LIMIT && problems == "") begin
        problems = copies_problem(requests_before, lowest);
        core_cycles(1);
        cycles++;
      end
    end

    // judge FAIL_A over both stretches
    read_reg(ADDR_FAIL, value);
    if (problems == "" && fails_single >= 0 && value != fails_single)
      problems = $sformatf("FAIL_A up %0d after single flits began, acknowledge at seq %0d", value - fails_single,
                           ack_serial[0] & 255);
    else if (problems == "" && fails_single - fails_release > optional_count)
      problems = $sformatf("FAIL_A up %0d while the copies went on, but only %0d flits reached the pins before the second null ended",
                           fails_single - fails_release, optional_count);
    else if (problems == "" && ack_serial[0] < last_serial)
      problems = $sformatf("acknowledge stuck at seq %0d, short of seq %0d, %0d cycles after single flits began",
                           ack_serial[0] & 255, last_serial & 255, COPY_LIMIT);

    // check that the port is receiving
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    tx_new_left[0] = -1;
    copy_each[0] = 1;
    if (problems == "") begin
      copy_paired[skew_index]++;
      progress($sformatf("%s, %s: paired right, seq %0d on taken, %0d replay requests, caught up %0d cycles after the release",
                         scenario, what, must_serial & 255, replay_log_seq[0].size() - requests_before,
                         core_cycle - release_cycle));
      return;
    end

    // Report, let the bus go quiet and start afresh, well short of
    // REPLAY_TIMEOUT so that a repeated request does not report the miss again.
    request = good_copy_requested(requests_before, lowest);
    fail($sformatf("%s, %s (core cycle %0d): %s (first flit not taken seq %0d, seq %0d first after the second null, FAIL_A up %0d since the release, %0d replay requests)",
                   scenario, what, event_cycle, problems,
                   request >= 0 ? replay_log_seq[0][request] : (ack_serial[0] + 1) & 255, must_serial & 255,
                   value - fails_release, replay_log_seq[0].size() - requests_before));
    copy_missed[skew_index]++;
    tx_on[0] = 0;
    hold_replays[0] = 1;
    quiet = 0;
    cycles = 0;
    while (quiet < SETTLE_CYCLES && cycles < 150) begin
      core_cycles(1);
      cycles++;
      quiet = pl_msg_valid ? 0 : quiet + 1;
    end
    link_start(1, replay_timeout_cycles, 0);
    copies_traffic();
  endtask

  task automatic copies_phase();
    real skews [COPY_SKEWS] = '{1.5, 1.6, 1.75, 1.9, 1.97};
    real ppms [COPY_SKEWS] = '{150.0, -100.0, 200.0, -200.0, 100.0};
    real measured [COPY_SKEWS];
    real magnitude;
    int judged [COPY_SKEWS];
    int total_judged = 0;
    int total_missed = 0;
    string scenario;

    for (int s = 0; s < COPY_SKEWS; s++) begin
      copy_paired[s] = 0;
      copy_missed[s] = 0;
      set_ppm(0, ppms[s]);
      set_ppm(1, ppms[s]);
      wanted_skew = skews[s] * core_period;
      link_start(1, 256, 0);
      measured[s] = half_skew() / fclk_period[0];
      scenario = $sformatf("copies, half B %0.2f beats after A", measured[s]);
      progress($sformatf("%s: %0d retrains of half A, every flit twice with a null after each copy, %0.0f ppm",
                         scenario, COPY_RETRAINS, ppms[s]));
      copies_traffic();

      // judge nothing at a skew that the setter missed
      magnitude = (measured[s] < 0.0) ? -measured[s] : measured[s];
      if (magnitude < 1.45 || magnitude > 2.0) begin
        fail($sformatf("bench: %s, skew outside 1.5 to 2 beats, retrains skipped", scenario));
        judged[s] = 0;
        copy_each[0] = 0;
        finish_phase(scenario);
        continue;
      end
      for (int r = 0; r < COPY_RETRAINS && copy_missed[s] < COPY_MISSES_TO_STOP; r++)
        copies_retrain(r + 1, (r + s) % 4, s, scenario);
      copy_each[0] = 0;
      finish_phase(scenario);
      judged[s] = copy_paired[s] + copy_missed[s];
      total_judged += judged[s];
      total_missed += copy_missed[s];
      progress($sformatf("%s: %0d of %0d retrains paired right", scenario, copy_paired[s], judged[s]));
    end

    // outcome by skew
    progress("pairing: leading half retrains with every flit sent twice, by skew of half B after A");
    for (int s = 0; s < COPY_SKEWS; s++)
      progress($sformatf("  %5.2f beats: %0d judged, %0d paired right, %0d wrong", measured[s], judged[s],
                         copy_paired[s], copy_missed[s]));
    progress($sformatf("pairing: %0d retrains with copies, %0d wrong", total_judged, total_missed));
    if (total_judged == 0)
      fail("pairing: no retrain with copies was judged");
  endtask

  // A held flit of type 2. Flit 0 after a core reset has type 2, a valid
  // CRC and one corrupted byte in each interleave, and a null follows every
  // flit. A checked pairing must reject it after the corrected CRC, so it
  // never reaches stage A and FAIL_A stays 0. A pairing by time sends it on,
  // and stage K counts it. The repair after a rejection reads flit 1 of the
  // waiting half, and the halves then pair at the next null or the one after,
  // so flits 1 and 2 may be lost. Every later flit, and the replays, must be
  // taken.
  localparam int TYPED_SKEWS = 2;
  localparam int TYPED_STARTS = 2;
  localparam int TYPED_FLITS = 12;
  localparam int TYPED_LIMIT = 1500;

  int typed_checked = 0;
  int typed_missed = 0;

  task automatic typed_start(input string scenario, input int run);
    string problems = "";
    logic [31:0] value;
    real shift;
    int gap;
    int expected;
    int cycles = 0;

    // move the forwarded clocks to a new phase, then restart the link
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(4);
    link_start(1, 64, 0);

    // send flit 0 as type 2, then the rest, a null after each
    traffic(0, 0, 300, 0, 0, 0, 0);
    allow_empty[0] = 1;
    ack_step_one[0] = 1;
    null_gap_min[0] = 1;
    null_gap_max[0] = 1;
    new_error_queue[0].push_back(ERR_TYPE);
    open_serials = 3;
    tx_new_left[0] = TYPED_FLITS;
    arm_watch();
    tx_on[0] = 1;
    watched_gap(gap);
    while (ack_serial[0] < TYPED_FLITS - 1 && cycles < TYPED_LIMIT) begin
      core_cycles(1);
      cycles++;
    end

    open_serials = 0;

    // judge FAIL_A on how the pair was settled
    expected = (gap == 2 || gap == -2) ? 0 : 1;
    if (expected == 0)
      typed_checked++;
    read_reg(ADDR_FAIL, value);
    if (value != expected && expected == 0)
      problems = $sformatf("FAIL_A is %0d, so flit 0 of type 2, held at a checked pairing, went on to stage A", value);
    else if (value != expected)
      problems = $sformatf("FAIL_A is %0d, expected 1 for flit 0 of type 2 paired by time", value);
    else if (ack_serial[0] < TYPED_FLITS - 1)
      problems = $sformatf("acknowledge at seq %0d, short of seq %0d, %0d cycles after the start (%0d replay requests)",
                           ack_serial[0] & 255, TYPED_FLITS - 1, TYPED_LIMIT, replay_seen[0]);
    exp_fail[0] = expected;

    // check that the port is receiving
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    if (problems == "") begin
      progress($sformatf("%s, start %0d, %s: FAIL_A %0d, seq 0 to %0d taken, %0d replay requests", scenario, run,
                         gap_name(gap), value, TYPED_FLITS - 1, replay_seen[0]));
      finish_phase($sformatf("%s, start %0d", scenario, run));
      return;
    end
    fail($sformatf("%s, start %0d, %s: %s", scenario, run, gap_name(gap), problems));
    typed_missed++;
    tx_on[0] = 0;
    hold_replays[0] = 1;
  endtask

  task automatic typed_phase();
    real skews [TYPED_SKEWS] = '{1.97, -1.9};
    string scenario;

    for (int s = 0; s < TYPED_SKEWS; s++) begin
      set_ppm(0, 150.0);
      set_ppm(1, 150.0);
      wanted_skew = skews[s] * core_period;
      link_start(1, 64, 0);
      scenario = $sformatf("type 2 in the first pairing, half B %0.2f beats after A", half_skew() / fclk_period[0]);
      progress($sformatf("%s: %0d starts after a core reset", scenario, TYPED_STARTS));
      for (int run = 0; run < TYPED_STARTS; run++)
        typed_start(scenario, run + 1);
    end
    progress($sformatf("pairing: %0d starts with flit 0 of type 2, %0d through the checked pairing, %0d missed",
                       TYPED_SKEWS * TYPED_STARTS, typed_checked, typed_missed));
    if (typed_checked == 0)
      fail("pairing: no start with flit 0 of type 2 went through the checked pairing");
  endtask

  // Pin-to-bus latency after a pairing by time. At half a beat of skew the
  // marks reach their heads within a cycle, so the first pairing after a
  // core reset is not checked and the offset is not on trial. No later flit
  // is then held, and with the clocks at one frequency every flit of the
  // run takes the same time from pin to bus, to within a cycle.
  localparam int TIMED_STARTS = 3;
  localparam int TIMED_FLITS = 10;
  localparam int TIMED_LIMIT = 600;

  task automatic timed_phase();
    string scenario;
    string problems;
    real latency [TIMED_FLITS];
    real fastest;
    int slowest;
    int gap;
    int cycles;

    set_ppm(0, 0.0);
    set_ppm(1, 0.0);
    wanted_skew = 0.5 * core_period;
    for (int run = 0; run < TIMED_STARTS; run++) begin
      fclk_delay[0] = 0.001 * $urandom_range(880);
      fclk_delay[1] = fclk_delay[0];
      core_cycles(4);
      link_start(1, 256, 0);
      scenario = $sformatf("pairing by time, half B %0.2f beats after A, start %0d", half_skew() / fclk_period[0],
                           run + 1);

      // send full flits, a null after each
      traffic(0, 0, 1000, 1, 0, 0, 0);
      null_gap_min[0] = 1;
      null_gap_max[0] = 1;
      tx_new_left[0] = TIMED_FLITS;
      arm_watch();
      tx_on[0] = 1;
      watched_gap(gap);
      cycles = 0;
      while (bus_serial[0] < TIMED_FLITS && cycles < TIMED_LIMIT) begin
        core_cycles(1);
        cycles++;
      end

      // compare each flit with the fastest
      problems = "";
      fastest = 1.0e9;
      slowest = 0;
      if (bus_serial[0] < TIMED_FLITS)
        problems = $sformatf("seq %0d not delivered within %0d cycles", bus_serial[0] & 255, TIMED_LIMIT);
      else if (gap > 1 || gap < -1)
        problems = $sformatf("bench: %s at half a beat of skew", gap_name(gap));
      for (int serial = 0; serial < TIMED_FLITS && problems == ""; serial++) begin
        int txn = hist_first_txn[0][serial];
        if (hist_copies[0][serial] != 1) begin
          problems = $sformatf("seq %0d sent %0d times", serial, hist_copies[0][serial]);
          break;
        end
        latency[serial] = (hist_done_at[0][serial] - core_period - txn_capture[txn]) / core_period;
        if (latency[serial] < fastest)
          fastest = latency[serial];
        if (latency[serial] > latency[slowest])
          slowest = serial;
      end
      if (problems == "" && latency[slowest] - fastest > 1.5)
        problems = $sformatf("seq %0d took %0.2f cycles from pin to bus, %0.2f more than the fastest flit, so a flit was held after the pairing by time",
                             slowest, latency[slowest], latency[slowest] - fastest);
      if (problems != "") begin
        fail($sformatf("%s, %s: %s", scenario, gap_name(gap), problems));
        continue;
      end
      progress($sformatf("%s, %s: %0d flits, pin to bus %0.2f to %0.2f cycles", scenario, gap_name(gap),
                         TIMED_FLITS, fastest, latency[slowest]));
      finish_phase(scenario);
    end
  endtask

  // A burst behind a held flit. Flit 0 after a core reset carries one
  // corrupted byte in each interleave and is followed by flits 1 to
  // RELEASE_BURST - 1 with no null between, then a null after every flit.
  // At a skew near two beats the earlier mark waits two cycles, so the burst
  // fills that half to about EB_DEPTH - 4 beats while flit 0 is held for its
  // corrected CRC. A half that fills during the hold may cost the burst a
  // flush, so the burst may come back by replay. Flit 0 of type 2 must never
  // be counted in FAIL_A at a checked pairing, a correct flit 0 must be
  // counted in CORR_A whenever its first copy is taken, and every flit after
  // the burst must be taken.
  localparam int RELEASE_SKEWS = 2;
  localparam int RELEASE_BURST = 8;
  localparam int RELEASE_FLITS = 16;
  localparam int RELEASE_LIMIT = 2000;

  int release_checked = 0;

  task automatic release_start(input int kind, input string scenario, input int run);
    string problems = "";
    string what;
    logic [31:0] fails;
    logic [31:0] corrected;
    real shift;
    int gap;
    int expected_fails;
    int expected_corrected;
    int cycles = 0;

    // move the forwarded clocks to a new phase, then restart the link
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(4);
    link_start(1, 64, 0);

    // send the burst with flit 0 corrupted, then a null after every flit
    traffic(0, 0, 300, 0, 0, 0, 0);
    allow_empty[0] = 1;
    ack_step_one[0] = 1;
    null_gap_min[0] = RELEASE_BURST;
    null_gap_max[0] = RELEASE_BURST;
    gap_plan[0].push_back(1);
    new_error_queue[0].push_back(kind);
    open_serials = RELEASE_BURST;
    tx_new_left[0] = RELEASE_FLITS;
    arm_watch();
    tx_on[0] = 1;
    watched_gap(gap);
    while (ack_serial[0] < RELEASE_FLITS - 1 && cycles < RELEASE_LIMIT) begin
      core_cycles(1);
      cycles++;
    end
    open_serials = 0;
    what = (kind == ERR_TYPE) ? "flit 0 of type 2 with a byte corrupted in each interleave" :
                                "flit 0 with a byte corrupted in each interleave";

    // judge the counters
    if (gap == 2 || gap == -2)
      release_checked++;
    expected_fails = (kind == ERR_TYPE && gap != 2 && gap != -2) ? 1 : 0;
    expected_corrected = (kind == ERR_EACH && hist_copies[0][0] == 1) ? 1 : 0;
    read_reg(ADDR_FAIL, fails);
    read_reg(ADDR_CORR, corrected);
    if (fails != expected_fails)
      problems = $sformatf("FAIL_A is %0d, expected %0d", fails, expected_fails);
    else if (corrected != expected_corrected)
      problems = $sformatf("CORR_A is %0d, expected %0d, flit 0 sent %0d times", corrected, expected_corrected,
                           hist_copies[0][0]);
    else if (ack_serial[0] < RELEASE_FLITS - 1)
      problems = $sformatf("acknowledge at seq %0d, short of seq %0d, %0d cycles after the start (%0d replay requests)",
                           ack_serial[0] & 255, RELEASE_FLITS - 1, RELEASE_LIMIT, replay_seen[0]);
    exp_fail[0] = expected_fails;
    exp_corr[0] = expected_corrected;

    // check that the port is receiving
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    if (problems == "") begin
      progress($sformatf("%s, start %0d, %s, %s: FAIL_A %0d, CORR_A %0d, seq 0 to %0d taken, %0d replay requests",
                         scenario, run, what, gap_name(gap), fails, corrected, RELEASE_FLITS - 1, replay_seen[0]));
      finish_phase($sformatf("%s, start %0d", scenario, run));
      return;
    end
    fail($sformatf("%s, start %0d, %s, %s: %s", scenario, run, what, gap_name(gap), problems));
    tx_on[0] = 0;
    hold_replays[0] = 1;
  endtask

  task automatic release_phase();
    real skews [RELEASE_SKEWS] = '{1.97, -1.9};
    string scenario;

    for (int s = 0; s < RELEASE_SKEWS; s++) begin
      set_ppm(0, -150.0);
      set_ppm(1, -150.0);
      wanted_skew = skews[s] * core_period;
      link_start(1, 64, 0);
      scenario = $sformatf("burst after a checked flit, half B %0.2f beats after A", half_skew() / fclk_period[0]);
      progress($sformatf("%s: starts after a core reset, %0d flits with no null between", scenario, RELEASE_BURST));
      release_start(ERR_EACH, scenario, 1);
      release_start(ERR_TYPE, scenario, 2);
    end
    progress($sformatf("pairing: %0d bursts after a corrupted flit 0, %0d through the checked pairing",
                       2 * RELEASE_SKEWS, release_checked));
    if (release_checked == 0)
      fail("pairing: no burst after a corrupted flit 0 went through the checked pairing");
  endtask

  // A checked pair on trial. Flit 0 after a core reset carries one
  // corrupted byte in each interleave, and its pairing is checked at a skew
  // near two beats. Once it has passed, the offset is on trial, so the pair
  // after the next null is checked as well, and that flit carries the errors
  // of the given kind. With a burst after flit 0, flit 0 is passed on before
  // its corrected CRC is in. With flit 0 alone before the null, its full hold
  // leaves three beats behind the next pair, and the burst after that flit
  // brings the leading half to EB_DEPTH - 5 beats by its S0 verdict. A flit
  // of type 2 must be taken out before stage K, so FAIL_A stays 0, and a
  // correct one must be taken and counted in CORR_A, on its first copy when
  // flit 0 stood alone. Every later flit must be taken.
  localparam int TRIAL_FLITS = 20;
  localparam int TRIAL_LIMIT = 2000;
  localparam int OFFSET_FLITS = 12;
  localparam int OFFSET_LIMIT = 1500;

  int trial_checked = 0;

  task automatic trial_start(input int kind, input int lead, input string scenario, input int run);
    string problems = "";
    string what;
    logic [31:0] fails;
    logic [31:0] corrected;
    real shift;
    int gap;
    int expected_fails;
    int expected_corrected;
    int cycles = 0;

    // move the forwarded clocks to a new phase, then restart the link
    shift = 0.001 * $urandom_range(880);
    fclk_delay[0] = shift;
    fclk_delay[1] = shift;
    core_cycles(4);
    link_start(1, 64, 0);

    // send flit 0 corrupted, then the flit of the given kind after the next null
    traffic(0, 0, 300, 0, 0, 0, 0);
    allow_empty[0] = 1;
    ack_step_one[0] = 1;
    null_gap_min[0] = lead;
    null_gap_max[0] = lead;
    if (lead < RELEASE_BURST)
      gap_plan[0].push_back(RELEASE_BURST - lead);
    gap_plan[0].push_back(1);
    new_error_queue[0].push_back(ERR_EACH);
    repeat (lead - 1)
      new_error_queue[0].push_back(ERR_NONE);
    new_error_queue[0].push_back(kind);
    open_serials = (kind == ERR_TYPE) ? RELEASE_BURST + 3 : RELEASE_BURST;
    tx_new_left[0] = TRIAL_FLITS;
    arm_watch();
    tx_on[0] = 1;
    watched_gap(gap);
    while (ack_serial[0] < TRIAL_FLITS - 1 && cycles < TRIAL_LIMIT) begin
      core_cycles(1);
      cycles++;
    end
    open_serials = 0;
    what = (kind == ERR_TYPE) ? $sformatf("flit %0d of type 2", lead) :
                                $sformatf("flit %0d with a byte corrupted in each interleave", lead);

    // judge the counters
    if (gap == 2 || gap == -2)
      trial_checked++;
    expected_fails = (kind == ERR_TYPE && gap != 2 && gap != -2) ? 1 : 0;
    expected_corrected = (hist_copies[0][0] == 1) ? 1 : 0;
    if (kind == ERR_EACH && hist_copies[0][lead] == 1)
      expected_corrected++;
    read_reg(ADDR_FAIL, fails);
    read_reg(ADDR_CORR, corrected);
    if (fails != expected_fails)
      problems = $sformatf("FAIL_A is %0d, expected %0d, so %s went on to stage K", fails, expected_fails, what);
    else if (corrected != expected_corrected)
      problems = $sformatf("CORR_A is %0d, expected %0d, flits 0 and %0d sent %0d and %0d times", corrected,
                           expected_corrected, lead, hist_copies[0][0], hist_copies[0][lead]);
    else if (kind == ERR_EACH && lead == 1 && hist_copies[0][lead] != 1)
      problems = $sformatf("%s sent %0d times, so its first copy was lost although its pair came from one null",
                           what, hist_copies[0][lead]);
    else if (ack_serial[0] < TRIAL_FLITS - 1)
      problems = $sformatf("acknowledge at seq %0d, short of seq %0d, %0d cycles after the start (%0d replay requests)",
                           ack_serial[0] & 255, TRIAL_FLITS - 1, TRIAL_LIMIT, replay_seen[0]);
    exp_fail[0] = expected_fails;
    exp_corr[0] = expected_corrected;

    // check that the port is receiving
    if (problems == "") begin
      axi_transfer(0, 1, 0, ADDR_STATUS, 0, 0);
      if (axi_rresp != 2'b00 || !axi_rdata[2])
        problems = $sformatf("STATUS reads %02h, port A not receiving", axi_rdata[7:0]);
    end
    if (problems != "") begin
      fail($sformatf("%s, start %0d, %s, %s: %s", scenario, run, what, gap_name(gap), problems));
      tx_on[0] = 0;
      hold_replays[0] = 1;
      return;
    end
    progress($sformatf("%s, start %0d, %s, %s: FAIL_A %0d, CORR_A %0d, seq 0 to %0d taken, %0d replay requests",
                       scenario, run, what, gap_name(gap), fails, corrected, TRIAL_FLITS - 1, replay_seen[0]));
    finish_phase($sformatf("%s, start %0d", scenario, run));
    if (kind == ERR_EACH && lead == RELEASE_BURST && (gap == 2 || gap == -2))
      offset_event(scenario, run);
  endtask

  // A mark one beat late on one half, once the offset is confirmed. The
  // leading half loses beat 0 of a flit right after a null, so its first mark
  // sits on beat 1 and reaches its head about when the other half's mark
  // does. The stamps then differ from the offset by one beat, so the read
  // side must drop the older mark and set ERROR.ALIGN, and no flit may fail.
  task automatic offset_event(input string scenario, input int run);
    string problems = "";
    logic [31:0] value;
    int leading = (half_skew() >= 0.0) ? 0 : 1;
    int last_serial;
    int cycles = 0;

    // clear ALIGN, then send a null after every flit
    write_reg(ADDR_ERROR, 32'h4);
    check_reg(ADDR_ERROR, 32'h0, 32'h4, $sformatf("%s, start %0d: ERROR.ALIGN before the late mark", scenario, run));
    align_grace = 1;
    traffic(0, 0, 300, 0, 0, 0, 0);
    allow_empty[0] = 1;
    ack_step_one[0] = 1;
    null_gap_min[0] = 1;
    null_gap_max[0] = 1;
    valid_error_low[leading] = 2'b01;
    valid_error_low[1 - leading] = 2'b00;
    valid_error_slot = 0;
    valid_error_gap = 1;
    valid_error_null_permille = 0;
    tx_new_left[0] = OFFSET_FLITS;
    tx_on[0] = 1;
    core_cycles(20);
    valid_error_armed = 1;
    while (valid_error_armed && cycles < 200) begin
      core_cycles(1);
      cycles++;
    end
    if (valid_error_armed) begin
      valid_error_armed = 0;
      fail($sformatf("bench: %s, start %0d: no flit after a null to hit", scenario, run));
      return;
    end

    // wait for every flit, then judge ALIGN and the counters
    last_serial = next_serial[0] - 1 + tx_new_left[0];
    cycles = 0;
    while (ack_serial[0] < last_serial && cycles < OFFSET_LIMIT) begin
      core_cycles(1);
      cycles++;
    end
    read_reg(ADDR_ERROR, value);
    if (!value[2])
      problems = "ERROR.ALIGN reads 0, so two first marks one beat apart against the offset were paired";
    else if (ack_serial[0] < last_serial)
      problems = $sformatf("acknowledge at seq %0d, short of seq %0d (%0d replay requests)", ack_serial[0] & 255,
                           last_serial & 255, replay_seen[0]);
    write_reg(ADDR_ERROR, 32'h4);
    if (problems == "") begin
      progress($sformatf("%s, start %0d, beat 0 of half %s low after a null: ERROR.ALIGN set, seq %0d taken, %0d replay requests",
                         scenario, run, leading ? "B" : "A", last_serial & 255, replay_seen[0]));
      finish_phase($sformatf("%s, start %0d, late mark", scenario, run));
    end else begin
      fail($sformatf("%s, start %0d, beat 0 of half %s low after a null: %s", scenario, run, leading ? "B" : "A",
                     problems));
      tx_on[0] = 0;
      hold_replays[0] = 1;
    end
    align_grace = 0;
  endtask

  task automatic trial_phase();
    real skews [RELEASE_SKEWS] = '{1.97, -1.9};
    string scenario;

    for (int s = 0; s < RELEASE_SKEWS; s++) begin
      set_ppm(0, -150.0);
      set_ppm(1, -150.0);
      wanted_skew = skews[s] * core_period;
      link_start(1, 64, 0);
      scenario = $sformatf("checked pair on trial, half B %0.2f beats after A", half_skew() / fclk_period[0]);
      progress($sformatf("%s: starts after a core reset, flit 0 and the flit after the next null corrected", scenario));
      trial_start(ERR_EACH, RELEASE_BURST, scenario, 1);
      trial_start(ERR_TYPE, RELEASE_BURST, scenario, 2);
      trial_start(ERR_EACH, 1, scenario, 3);
      trial_start(ERR_TYPE, 1, scenario, 4);
    end
    progress($sformatf("pairing: %0d starts with a checked pair on trial, %0d through the checked pairing",
                       4 * RELEASE_SKEWS, trial_checked));
    if (trial_checked == 0)
      fail("pairing: no start with a checked pair on trial went through the checked pairing");
  endtask

  // The valid error series with two flits of type 2 after each second null.
  // Both beats low on half B drop three first marks, and ten nulls pair
  // between errors, so the port keeps the offset that it learned at link
  // start and checks no pair. Each flit of type 2 then reaches stage K and is
  // counted in FAIL_A. Were the count of dropped marks never cleared, the
  // third error would make the read side learn the offset again, and its
  // checked pairs would reject a flit of type 2 before stage A.
  localparam int PROBED_ERRORS = 4;
  localparam int PROBED_FLITS = 2;

  task automatic probed_series_phase();
    logic [31:0] fails_base;
    int events_before = series_events;
    int missed_before = series_missed;
    string scenario;

    align_grace = 1;
    set_ppm(0, 200.0);
    set_ppm(1, 200.0);
    wanted_skew = 1.97 * core_period;
    link_start(1, 256, 0);
    scenario = $sformatf("valid error series with type 2 after each, half B %0.2f beats after A",
                         half_skew() / fclk_period[0]);
    progress($sformatf("%s: %0d errors on both beats of half B, %0d nulls apart, %0d flits of type 2 after each second null",
                       scenario, PROBED_ERRORS, SERIES_NULLS, PROBED_FLITS));
    spaced_traffic();
    read_reg(ADDR_FAIL, fails_base);
    for (int e = 0; e < PROBED_ERRORS && series_missed - missed_before < SERIES_MISSES_TO_STOP; e++)
      series_error(2'b00, 2'b11, e + 1, PROBED_FLITS, scenario, fails_base);
    finish_phase(scenario);
    align_grace = 0;
    progress($sformatf("%s: %0d errors, %0d problems", scenario, series_events - events_before,
                       series_missed - missed_before));
  endtask

  task automatic test_pairing();
    skew_wanted = 1;
    first_null_edge = 2;
    link_start(1, 256, 1);

    // line errors in a checked first pairing, counters exact
    checked_phase();

    // a checked flit of type 2, and the latency after a pairing by time
    typed_phase();
    release_phase();
    timed_phase();

    // pairs checked on trial, and a late mark once the offset is confirmed
    trial_phase();

    // copies of one flit around a retrain of the leading half
    counters_exact = 0;
    ack_end_check = 0;
    copies_phase();

    // marks dropped in a series, flits of type 2 after each
    probed_series_phase();
  endtask

  // Core reset alone: link restart at sequence 0
  task automatic core_reset_case(input bit next_x20);
    int cycles;
    logic [31:0] status;

    core_cycles(150 + $urandom_range(50));
    progress($sformatf("core reset in mid-traffic at seq %0d", next_serial[0] & 255));
    latency_on = 0;
    ready_mode = READY_LOW;
    assert_core_reset();
    core_cycles(2);
    port_live[0] = 0;
    port_live[1] = 0;
    garbage_returns = 1;
    core_cycles(4);
    if (next_x20 != x20)
      write_reg(ADDR_CTRL, {30'd0, next_x20, 1'b1});
    core_cycles(10);
    garbage_returns = 0;
    core_cycles(1);

    // returns sampled at the first two edges are in reset, the third is counted
    directed_returns.push_back('{core_cycle + 2, 0, 0, 1, 4});
    directed_returns.push_back('{core_cycle + 3, 1, 0, 1, 4});
    directed_returns.push_back('{core_cycle + 4, 0, 0, 0, 2});
    release_core_reset();
    ready_mode = READY_RANDOM;

    // the old stream goes on and must not appear
    core_cycles(120);
    read_reg(ADDR_STATUS, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("after core reset: STATUS %02h shows a port running before its halves were reset", status[7:0]));
    if (!status[6])
      fail($sformatf("after core reset: STATUS %02h, link not started although CTRL.START is high", status[7:0]));
    progress("core reset: halves reset, transmitter back to sequence 0");
    restart_ports(next_x20);
    traffic(0, 1, 1000, 0, 10, 0, 0);
    traffic(1, 1, 1000, 0, 10, 0, 0);
    wait_sent(0, 300, 6000);
    finish_phase("after core reset");
  endtask

  task automatic test_reset_core();
    counters_exact = 0;
    link_start(1, 256, 1);
    traffic(0, 1, 1000, 0, 10, 0, 0);
    core_reset_case(1);
    traffic(0, 1, 1000, 0, 10, 0, 0);
    core_reset_case(0);

    // With test_mode high the raw pin resets the core, so it runs from the
    // first edge after the release and returns sampled there are counted.
    progress("core reset with test_mode high, returns at the first edge after release");
    ready_mode = READY_LOW;
    test_mode = 1;
    assert_core_reset();
    port_live[0] = 0;
    port_live[1] = 0;
    core_cycles(8);
    directed_returns.push_back('{core_cycle + 2, 0, 0, 1, 4});
    directed_returns.push_back('{core_cycle + 2, 1, 0, 1, 4});
    core_live_edge = core_cycle + 2;
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = 1;
    core_cycles(10);
    expect_offer(0, 1, 4, 2, "returns at the first edge after a release in test_mode");
    ready_mode = READY_ALWAYS;
    core_cycles(10);
    core_reset_at_take();
    test_mode = 0;
  endtask

  // The raw pin in test_mode allows a core reset of a single edge. Put that
  // edge on the take of an offer, so the counter still holds credits beyond
  // the count taken, and check that it comes out of the reset empty.
  task automatic core_reset_at_take();
    int take_edge;

    progress("core reset of one edge in test_mode, at the edge of a take");
    ready_mode = READY_LOW;

    // hold an offer of 2 while 18 more credits arrive behind it
    for (int i = 0; i < 10; i++) begin
      directed_returns.push_back('{core_cycle + 2 + i, 0, 1, 0, 3});
      directed_returns.push_back('{core_cycle + 2 + i, 1, 1, 0, 3});
    end
    core_cycles(16);
    expect_offer(1, 0, 3, 2, "two returns in one cycle, more held behind the offer");
    if (credit_model[1][0][3] != 20)
      fail($sformatf("bench: counter 15 model at %0d, not 20", credit_model[1][0][3]));

    // take the offer at the only edge that samples the reset
    take_edge = core_cycle + 2;
    ready_once_cycle = take_edge;
    ready_mode = READY_ONCE;
    core_cycles(1);
    assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = 1;
    core_live_edge = take_edge + 1;
    ready_mode = READY_LOW;

    // check that only a new return is offered
    core_cycles(12);
    if (tl_crd_valid)
      fail($sformatf("credit offer port %0d vn %0d class %0d count %0d after a one-edge core reset at a take",
                     tl_crd_port, tl_crd_vn, tl_crd_class, tl_crd_count));
    directed_returns.push_back('{core_cycle + 2, 0, 1, 0, 3});
    core_cycles(8);
    expect_offer(1, 0, 3, 1, "one return after a one-edge core reset at a take");

    // drop the 20 cleared credits from the bench's account
    pool_extra[1][0][3] -= 20;
    ready_mode = READY_ALWAYS;
    core_cycles(10);
  endtask

  // AXI4-Lite during a core reset. STATUS, ERROR and the counters live on
  // core_clk, so a transfer to them must not be taken while core_rst_n is
  // low, or must be refused with SLVERR. The release is swept across the
  // handshake one core cycle at a time. A refused write changes nothing, a
  // write answered OKAY holds when read back, and a read answered OKAY
  // returns the live value.
  localparam int CORE_RESET_CFG_CYCLES = 12;

  // Core reset in mid-traffic, with a transfer offered offset cfg cycles from
  // the release. The pin rises a quarter core cycle after a core edge, in the
  // first or the second core cycle of the cfg cycle before release_edge.
  task automatic core_reset_with_transfer(input int offset, input int release_phase,
                                          input bit write, input logic [11:0] write_address, input logic [31:0] data,
                                          input bit read, input logic [11:0] read_address,
                                          output int release_edge);
    int reset_edge;
    bit posted = 0;

    // reset, then step cfg edges
    @(posedge cfg_clk);
    #0.05;
    assert_core_reset();
    reset_edge = cfg_edge_count;
    core_cycles(2);
    port_live[0] = 0;
    release_edge = reset_edge + CORE_RESET_CFG_CYCLES;
    while (cfg_edge_count < release_edge + 8) begin
      @(posedge cfg_clk);
      #0.05;
      if (!posted && cfg_edge_count >= release_edge + offset - 1) begin
        axi_post(write, read, write_address, read_address, data, 4'hF);
        posted = 1;
      end
      if (cfg_edge_count == release_edge - 1) begin
        #(core_period * (release_phase + 0.25) - 0.05);
        core_rst_n = 1;
        core_live_edge = core_cycle + 3;
      end
    end

    // the engine gives up after 200 cfg cycles and fails the transfer
    wait (axi_completed == axi_issued);
    #0.01;
    core_cycles(16);
  endtask

  // Bring the port up again after a core reset, and run traffic
  task automatic resume_link();
    restart_ports(1);
    traffic(0, 1, 1000, 0, 10, 0, 0);
    core_cycles(40 + $urandom_range(40));
  endtask

  function automatic string response_name(logic [1:0] response);
    return (response == 2'b00) ? "OKAY" : (response == 2'b10) ? "SLVERR" : $sformatf("response %0d", response);
  endfunction

  // Handshake and response of one transfer, with what is wrong with it
  function automatic string judge_transfer(string what, int edge_taken, int release_edge, logic [1:0] response,
                                           inout string problems);
    if (edge_taken < release_edge && response == 2'b00)
      problems = {problems, $sformatf("; %s taken while core_rst_n was low and answered OKAY", what)};
    return $sformatf("%s taken at %0d %s", what, edge_taken - release_edge, response_name(response));
  endfunction

  // Core reset that falls lead_ns ahead of the cfg edge of a handshake, so
  // that the handshake is taken on the first core edge after the fall. The
  // edge is found from the ready outputs, which are flops: with valid and
  // ready both high after one cfg edge, the next one takes the transfer.
  task automatic core_reset_at_handshake(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input real lead_ns, input string what);
    real edge_time = 0.0;
    string problems = "";
    int handshake_edge = -1;
    int taken_edge;
    int cycles = 0;
    logic [1:0] response;
    logic [31:0] value;

    // offer the transfer and find its edge
    axi_post(write, !write, address, address, data, 4'hF);
    while (handshake_edge < 0 && cycles < 40) begin
      @(posedge cfg_clk);
      edge_time = $realtime;
      #0.05;
      cycles++;
      if (write ? (s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) : (s_axi_arvalid && s_axi_arready))
        handshake_edge = cfg_edge_count + 1;
    end
    if (handshake_edge < 0) begin
      fail($sformatf("bench: %s: ready never rose", what));
      wait (axi_completed == axi_issued);
      return;
    end

    // drop the pin, hold it for four core cycles
    #(edge_time + 2.0 * core_period - lead_ns - $realtime);
    core_rst_n = 0;
    core_live_edge = 1 << 30;
    core_quiet_from = core_cycle + 2;
    clear_credit_model();
    core_cycles(2);
    port_live[0] = 0;
    core_cycles(1);
    release_core_reset();
    wait (axi_completed == axi_issued);
    #0.01;
    core_cycles(16);

    // judge the answer, and the register once the core runs again
    taken_edge = write ? axi_write_edge : axi_read_edge;
    response = write ? axi_bresp : axi_rresp;
    if (taken_edge != handshake_edge)
      fail($sformatf("bench: %s taken at cfg edge %0d, planned for %0d", what, taken_edge, handshake_edge));
    if (response != 2'b10)
      problems = {problems, $sformatf("; answered %s, expected SLVERR", response_name(response))};
    if (write) begin
      read_reg(address, value);
      if (value != 0)
        problems = {problems, $sformatf("; register %03h reads %08h after the reset, expected 0", address, value)};
    end else if (axi_rdata != 0) begin
      problems = {problems, $sformatf("; read data %08h, expected 0", axi_rdata)};
    end
    progress($sformatf("%s: %s, data %08h", what, response_name(response), write ? data : axi_rdata));
    if (problems != "")
      fail($sformatf("AXI %s:%s", what, problems.substr(1, problems.len() - 1)));
  endtask

  // Transfers of core registers on the first core edge of a core reset
  task automatic handshake_at_reset_fall();
    real leads [4] = '{0.2, 0.35, 0.5, 0.8};
    logic [11:0] reads [4] = '{ADDR_DUP + 4, ADDR_STATUS, ADDR_ERROR, ADDR_FAIL};
    string names [4] = '{"DUP_B", "STATUS", "ERROR", "FAIL_A"};
    string what;

    progress("core reset falling 0.2 to 0.8 ns ahead of a handshake on DUP_B, CORR_A, STATUS, ERROR and FAIL_A");
    for (int l = 0; l < 4; l++) begin
      // write a counter that holds a value
      what = $sformatf("write of DUP_B with core_rst_n falling %0.2f ns before the handshake", leads[l]);
      core_reset_at_handshake(1, ADDR_DUP + 4, 32'h0000_B200 + l, leads[l], what);
      resume_link();

      // read each register with a non-zero value
      for (int r = 0; r < 4; r++) begin
        what = $sformatf("read of %s with core_rst_n falling %0.2f ns before the handshake", names[r], leads[l]);
        if (reads[r] == ADDR_DUP + 4 || reads[r] == ADDR_FAIL) begin
          write_reg(reads[r], 32'h0000_C100 + 16 * l + r);
        end else if (reads[r] == ADDR_ERROR) begin
          directed_returns.push_back('{core_cycle + 4, 0, 0, 0, 7});
          core_cycles(12);
          check_reg(ADDR_ERROR, 32'h1, 32'h1, "ERROR.CRD_CLASS before the core reset");
        end else begin
          check_reg(ADDR_STATUS, 32'hC5, 32'hFF, "STATUS before the core reset");
        end
        core_reset_at_handshake(0, reads[r], 0, leads[l], what);
        resume_link();
      end
    end

    // one more counter, at the middle lead
    what = "write of CORR_A with core_rst_n falling 0.50 ns before the handshake";
    core_reset_at_handshake(1, ADDR_CORR, 32'h0000_B301, 0.5, what);
    resume_link();
  endtask

  task automatic test_reset_core_axi();
    int release_edge;
    logic [31:0] written;
    logic [31:0] value;
    string where;
    string problems;
    string seen;

    counters_exact = 0;
    link_start(1, 256, 1);
    traffic(0, 1, 1000, 0, 10, 0, 0);
    core_cycles(100);

    // ID, CTRL and REPLAY_TIMEOUT go on during the core reset
    progress("core reset: ID, CTRL and REPLAY_TIMEOUT while core_rst_n is low");
    core_reset_with_transfer(-CORE_RESET_CFG_CYCLES + 2, 0, 1, ADDR_TIMEOUT, 32'h0000_0140, 1, ADDR_ID, release_edge);
    if (axi_write_edge >= release_edge || axi_bresp != 2'b00)
      fail($sformatf("write of REPLAY_TIMEOUT during a core reset taken at cfg edge %0d of the release, %s",
                     axi_write_edge - release_edge, response_name(axi_bresp)));
    if (axi_read_edge >= release_edge || axi_rresp != 2'b00 || axi_rdata != 32'h52584C4C)
      fail($sformatf("read of ID during a core reset taken at cfg edge %0d of the release, %s, data %08h",
                     axi_read_edge - release_edge, response_name(axi_rresp), axi_rdata));
    replay_timeout_cycles = 32'h140;
    check_reg(ADDR_TIMEOUT, 32'h140, 32'hFFFF, "REPLAY_TIMEOUT written during a core reset");
    resume_link();
    core_reset_with_transfer(-CORE_RESET_CFG_CYCLES + 2, 0, 0, 0, 0, 1, ADDR_CTRL, release_edge);
    if (axi_read_edge >= release_edge || axi_rresp != 2'b00 || axi_rdata[1:0] != 2'b11)
      fail($sformatf("read of CTRL during a core reset taken at cfg edge %0d of the release, %s, data %08h",
                     axi_read_edge - release_edge, response_name(axi_rresp), axi_rdata));
    resume_link();

    // counters, ERROR and STATUS, with the release swept across the handshake
    progress("core reset: DUP_A and ERROR written, FAIL_B and STATUS read, offered from 4 cfg cycles before the release to 4 after");
    for (int release_phase = 0; release_phase < 2; release_phase++)
      for (int offset = -4; offset <= 4; offset++) begin
        where = $sformatf("offered at cfg cycle %0d of a release in core cycle %0d", offset, release_phase);
        problems = "";

        // write a counter, read a counter
        written = 32'h0000_A500 + 2 * (offset + 4) + release_phase;
        core_reset_with_transfer(offset, release_phase, 1, ADDR_DUP, written, 1, ADDR_FAIL + 4, release_edge);
        seen = judge_transfer("DUP_A write", axi_write_edge, release_edge, axi_bresp, problems);
        seen = {seen, ", ", judge_transfer("FAIL_B read", axi_read_edge, release_edge, axi_rresp, problems)};
        if (axi_rresp == 2'b00 && axi_rdata != 0)
          problems = {problems, $sformatf("; FAIL_B read returned %08h, but the counter is 0", axi_rdata)};
        if (axi_bresp == 2'b00 || axi_bresp == 2'b10) begin
          read_reg(ADDR_DUP, value);
          seen = {seen, $sformatf(", DUP_A then %08h", value)};
          if (axi_bresp == 2'b00 && value != written)
            problems = {problems, $sformatf("; DUP_A write answered OKAY, but DUP_A reads %08h, not %08h", value, written)};
          else if (axi_bresp == 2'b10 && value != 0)
            problems = {problems, $sformatf("; DUP_A write refused, but DUP_A reads %08h, not 0", value)};
        end
        resume_link();

        // clear ERROR, read STATUS
        core_reset_with_transfer(offset, release_phase, 1, ADDR_ERROR, 32'h7, 1, ADDR_STATUS, release_edge);
        seen = {seen, "; ", judge_transfer("ERROR write", axi_write_edge, release_edge, axi_bresp, problems)};
        seen = {seen, ", ", judge_transfer("STATUS read", axi_read_edge, release_edge, axi_rresp, problems)};

        // live STATUS after a core reset: ports down, link started in x20 or not yet
        if (axi_rresp == 2'b00 && axi_rdata[7:0] != 8'h00 && axi_rdata[7:0] != 8'hC0)
          problems = {problems, $sformatf("; STATUS read returned %02h, expected 00 or c0", axi_rdata[7:0])};
        read_reg(ADDR_ERROR, value);
        if (value[2:0] != 0)
          problems = {problems, $sformatf("; ERROR reads %0h afterwards", value[2:0])};
        progress($sformatf("core reset: %s: %s", where, seen));
        if (problems != "")
          fail($sformatf("AXI %s%s", where, problems));
        resume_link();
      end

    handshake_at_reset_fall();

    // traffic after the last restart, checked to the end
    wait_sent(0, 200, 2000);
    finish_phase("after the core resets");
  endtask

  // Configuration reset alone: the link runs on
  task automatic test_reset_cfg();
    int delivered_before;
    int release_edge;

    link_start(0, 16'h0123, 1);
    traffic(0, 1, 1000, 0, 10, 0, 0);
    traffic(1, 1, 1000, 0, 10, 0, 0);
    core_cycles(200);
    delivered_before = deliveries[0] + deliveries[1];

    // offer a write and a read through the reset
    progress("cfg reset in mid-traffic, with AXI transfers offered");
    @(posedge cfg_clk);
    #0.05;
    cfg_rst_n = 0;
    axi_ready_forbidden = 1;
    axi_post(1, 1, ADDR_TIMEOUT, ADDR_ID, 32'h0000_0456, 4'hF);
    repeat (20) @(posedge cfg_clk);

    // release just after an edge, so edges 1 to 3 after it must not accept
    #0.05;
    cfg_rst_n = 1;
    release_edge = cfg_edge_count;
    wait (cfg_edge_count == release_edge + 3);
    #0.05;
    axi_ready_forbidden = 0;
    wait (axi_completed == axi_issued);
    #0.01;
    progress($sformatf("cfg reset: write accepted at cfg edge %0d after release, read at %0d",
                       axi_write_edge - release_edge, axi_read_edge - release_edge));
    if (axi_write_edge - release_edge != 4 || axi_read_edge - release_edge != 4)
      fail($sformatf("AXI transfers offered through cfg reset accepted at edges %0d and %0d after release, expected 4, the first after the reset ends",
                     axi_write_edge - release_edge, axi_read_edge - release_edge));
    expect_okay("write after cfg reset", ADDR_TIMEOUT, axi_bresp);
    expect_value("read after cfg reset", ADDR_ID, 32'h52584C4C, 32'hFFFFFFFF);
    core_cycles(16);

    // registers back to defaults, the core keeps what it sampled
    check_reg(ADDR_CTRL, 32'h0, 32'h3, "CTRL after cfg reset");
    check_reg(ADDR_TIMEOUT, 32'h456, 32'hFFFF, "REPLAY_TIMEOUT written after cfg reset");
    check_reg(ADDR_ID, 32'h52584C4C, 32'hFFFFFFFF, "ID after cfg reset");
    check_reg(ADDR_STATUS, 32'h4F, 32'hFF, "STATUS after cfg reset, x10 running");
    if (deliveries[0] + deliveries[1] - delivered_before < 40)
      fail("the link stalled across the cfg reset");
    core_cycles(200);
    finish_phase("cfg reset");
  endtask

  // Register access
  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [6] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h100, 12'hFFC};
    int switch_seen;
    int result [$];

    // reset values, before link start
    power_up();
    progress("regs: reset values");
    check_reg(ADDR_ID, 32'h52584C4C, 32'hFFFFFFFF, "ID reset");
    check_reg(ADDR_CTRL, 0, 32'h3, "CTRL reset");
    check_reg(ADDR_TIMEOUT, 32'h100, 32'hFFFF, "REPLAY_TIMEOUT reset");
    check_reg(ADDR_STATUS, 0, 32'hFF, "STATUS reset");
    check_reg(ADDR_ERROR, 0, 32'h7, "ERROR reset");
    for (int i = 0; i < 8; i++)
      check_reg(ADDR_FAIL + 4 * i, 0, 32'hFFFFFFFF, "counter reset");

    // unmapped addresses
    progress("regs: SLVERR on unmapped addresses");
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response != 2'b10 || data != 0)
        fail($sformatf("read of unmapped %03h: response %0d data %08h, expected SLVERR and 0", unmapped[i], response, data));
      axi_write(unmapped[i], 32'hFFFFFFFF, 4'hF, response);
      if (response != 2'b10)
        fail($sformatf("write of unmapped %03h: response %0d, expected SLVERR", unmapped[i], response));
    end
    check_reg(ADDR_TIMEOUT, 32'h100, 32'hFFFF, "REPLAY_TIMEOUT after unmapped writes");

    // read-write fields and byte strobes
    progress("regs: RW, byte strobes, RO");
    write_reg(ADDR_TIMEOUT, 32'h0000ABCD);
    check_reg(ADDR_TIMEOUT, 32'hABCD, 32'hFFFF, "REPLAY_TIMEOUT RW");
    axi_write(ADDR_TIMEOUT, 32'hFFFF1234, 4'b0001, response);
    check_reg(ADDR_TIMEOUT, 32'hAB34, 32'hFFFF, "REPLAY_TIMEOUT byte 0 strobe");
    write_reg(ADDR_CTRL, 32'h2);
    check_reg(ADDR_CTRL, 32'h2, 32'h3, "CTRL RW");
    write_reg(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 8; i++) begin
      write_reg(ADDR_FAIL + 4 * i, 32'hDEADBEEF ^ i);
      check_reg(ADDR_FAIL + 4 * i, 32'hDEADBEEF ^ i, 32'hFFFFFFFF, "counter RW");
      axi_write(ADDR_FAIL + 4 * i, 32'h00550000, 4'b0100, response);
      check_reg(ADDR_FAIL + 4 * i, (32'hDEADBEEF ^ i) & 32'hFF00FFFF | 32'h00550000, 32'hFFFFFFFF, "counter byte 2 strobe");
      write_reg(ADDR_FAIL + 4 * i, 0);
    end
    write_reg(ADDR_ID, 0);
    check_reg(ADDR_ID, 32'h52584C4C, 32'hFFFFFFFF, "ID after write");
    write_reg(ADDR_STATUS, 32'hFF);
    check_reg(ADDR_STATUS, 0, 32'hFF, "STATUS after write");

    // write and read of one register accepted in one cycle
    progress("regs: write and read of register 0x008 in one cycle");
    write_and_read_together();

    // a second transfer waits for the response of the first
    progress("regs: second write and read offered while the first response is held");
    axi_outstanding();

    // start the link and check status
    restart_link_regs();

    // RW1C on ERROR
    progress("regs: RW1C bits CRD_CLASS, CRD_OVF and ALIGN");
    error_bits();

    // software write against a hardware increment
    progress("regs: CORR_A write against an increment");
    traffic(0, 1, 1000, 0, 0, 0, 0);
    tx_new_left[0] = 0;
    for (int offset = 0; offset < 24; offset++) begin
      write_reg(ADDR_CORR, 32'd5);
      new_error_queue[0].push_back(ERR_SINGLE);
      tx_new_left[0] = 1;
      core_cycles(offset);
      write_reg(ADDR_CORR, 32'd1000);
      core_cycles(40);
      read_reg(ADDR_CORR, data);
      result.push_back(data);
      if (data != 1000 && data != 1001)
        fail($sformatf("CORR_A reads %0d after a write of 1000 near an increment, expected 1000 or 1001", data));
    end
    switch_seen = 0;
    foreach (result[i]) begin
      if (i > 0 && result[i] == 1001 && result[i-1] == 1000)
        fail("CORR_A: a later write kept the increment while an earlier one lost it");
      if (i > 0 && result[i] != result[i-1])
        switch_seen++;
    end
    if (switch_seen == 0)
      fail("bench: the write never crossed the increment, the sweep is too short");
    finish_phase_quiet();

    // credit counter cases
    credit_cases();
  endtask

  task automatic finish_phase_quiet();
    counters_exact = 0;
    finish_phase("regs");
    counters_exact = 1;
  endtask

  task automatic write_and_read_together();
    logic [31:0] old_value;

    read_reg(ADDR_TIMEOUT, old_value);
    axi_transfer(1, 1, ADDR_TIMEOUT, ADDR_TIMEOUT, 32'h0000_0777, 4'hF);
    if (axi_write_edge != axi_read_edge)
      fail($sformatf("write and read of REPLAY_TIMEOUT offered together were accepted %0d cfg cycles apart, not in one cycle",
                     axi_read_edge - axi_write_edge));
    else if (axi_rdata[15:0] != old_value[15:0])
      fail($sformatf("read accepted with a write returns %04h, expected the old value %04h", axi_rdata[15:0], old_value[15:0]));
    check_reg(ADDR_TIMEOUT, 32'h777, 32'hFFFF, "REPLAY_TIMEOUT after the joint write");
  endtask

  // Drive the pins directly, with B and R ready held low, while the engine
  // idles. Each step looks just after a cfg edge, so a handshake seen there
  // is taken at the next edge.
  task automatic axi_outstanding();
    logic [1:0] responses [$];
    logic [31:0] data [$];
    logic [1:0] response_next;
    logic [31:0] data_next;
    bit fire_next;
    bit answer_next;
    int accepted [2];
    int answered;
    int cycle;

    // two writes, the second to an unmapped address
    accepted = '{-1, -1};
    answered = -1;
    fire_next = 0;
    answer_next = 0;
    cycle = 0;
    @(posedge cfg_clk);
    #0.05;
    s_axi_bready = 0;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_awaddr = ADDR_TIMEOUT;
    s_axi_wdata = 32'h0000_0321;
    s_axi_wstrb = 4'hF;
    while (responses.size() < 2 && cycle < 60) begin
      @(posedge cfg_clk);
      #0.05;
      cycle++;
      if (answer_next) begin
        responses.push_back(response_next);
        if (answered < 0)
          answered = cycle;
      end
      if (fire_next && accepted[0] < 0) begin
        accepted[0] = cycle;
        s_axi_awaddr = 12'h014;
        s_axi_wdata = 32'hFFFF_FFFF;
      end else if (fire_next) begin
        accepted[1] = cycle;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      if (accepted[0] >= 0 && cycle >= accepted[0] + 4)
        s_axi_bready = 1;
      fire_next = s_axi_awvalid && s_axi_awready && s_axi_wready;
      answer_next = s_axi_bvalid && s_axi_bready;
      response_next = s_axi_bresp;
    end
    if (responses.size() != 2 || responses[0] != 2'b00 || responses[1] != 2'b10)
      fail($sformatf("writes offered back to back: %0d responses (%p), expected OKAY then SLVERR", responses.size(), responses));
    else if (accepted[1] <= answered)
      fail($sformatf("second write accepted at cfg cycle %0d, before the first response was taken at %0d", accepted[1], answered));

    // two reads, the second to an unmapped address
    responses.delete();
    accepted = '{-1, -1};
    answered = -1;
    fire_next = 0;
    answer_next = 0;
    cycle = 0;
    s_axi_rready = 0;
    s_axi_arvalid = 1;
    s_axi_araddr = ADDR_TIMEOUT;
    while (data.size() < 2 && cycle < 60) begin
      @(posedge cfg_clk);
      #0.05;
      cycle++;
      if (answer_next) begin
        data.push_back(data_next);
        responses.push_back(response_next);
        if (answered < 0)
          answered = cycle;
      end
      if (fire_next && accepted[0] < 0) begin
        accepted[0] = cycle;
        s_axi_araddr = 12'h018;
      end else if (fire_next) begin
        accepted[1] = cycle;
        s_axi_arvalid = 0;
      end
      if (accepted[0] >= 0 && cycle >= accepted[0] + 4)
        s_axi_rready = 1;
      fire_next = s_axi_arvalid && s_axi_arready;
      answer_next = s_axi_rvalid && s_axi_rready;
      response_next = s_axi_rresp;
      data_next = s_axi_rdata;
    end
    if (data.size() != 2 || data[0] != 32'h321 || responses[0] != 2'b00 || data[1] != 0 || responses[1] != 2'b10)
      fail($sformatf("reads offered back to back: data %p responses %p, expected 321 OKAY then 0 SLVERR", data, responses));
    else if (accepted[1] <= answered)
      fail($sformatf("second read accepted at cfg cycle %0d, before the first response was taken at %0d", accepted[1], answered));
    s_axi_bready = 1;
    s_axi_rready = 1;
    #0.01;
  endtask

  task automatic restart_link_regs();
    logic [31:0] data;
    // the halves were reset before START here, so the port may run at once
    restart_ports(1);
    read_reg(ADDR_TIMEOUT, data);
    replay_timeout_cycles = (data[15:0] == 0) ? 1 : data[15:0];
    write_reg(ADDR_CTRL, 32'h3);
    core_cycles(8);
    traffic(0, 1, 1000, 0, 10, 30, 0);
    wait_sent(0, 200, 3000);
    check_reg(ADDR_STATUS, 32'hC5, 32'hFF, "STATUS x20 running");
    random_error_fail[0] = 1;
    wait_sent(0, 400, 4000);
    finish_phase("regs traffic");
  endtask

  task automatic error_bits();
    logic [31:0] data;

    // class above 5 is ignored and flags CRD_CLASS
    directed_returns.push_back('{core_cycle + 4, 0, 0, 0, 7});
    core_cycles(12);
    check_reg(ADDR_ERROR, 32'h1, 32'h7, "ERROR.CRD_CLASS set");
    write_reg(ADDR_ERROR, 32'h1);
    check_reg(ADDR_ERROR, 32'h0, 32'h7, "ERROR.CRD_CLASS cleared");

    // clearing in the cycle it is set again leaves it set
    for (int i = 0; i < 80; i++)
      directed_returns.push_back('{core_cycle + 4 + i, 1, 0, 1, 6});
    core_cycles(10);
    write_reg(ADDR_ERROR, 32'h1);
    core_cycles(2);
    check_reg(ADDR_ERROR, 32'h1, 32'h1, "ERROR.CRD_CLASS cleared while being set");
    core_cycles(80);
    write_reg(ADDR_ERROR, 32'h1);
    check_reg(ADDR_ERROR, 32'h0, 32'h1, "ERROR.CRD_CLASS cleared after");

    // a counter at 255 holds and flags CRD_OVF
    ready_mode = READY_LOW;
    core_cycles(4);
    for (int i = 0; i < 150; i++) begin
      directed_returns.push_back('{core_cycle + 4 + i, 0, 0, 1, 5});
      directed_returns.push_back('{core_cycle + 4 + i, 1, 0, 1, 5});
    end
    core_cycles(170);
    check_reg(ADDR_ERROR, 32'h2, 32'h2, "ERROR.CRD_OVF set");
    if (credit_model[0][1][5] != 255)
      fail("bench: credit model not at 255");
    ready_mode = READY_ALWAYS;
    core_cycles(60);
    write_reg(ADDR_ERROR, 32'h2);
    check_reg(ADDR_ERROR, 32'h0, 32'h2, "ERROR.CRD_OVF cleared");

    // x20 halves out of step flag ALIGN
    ack_end_check = 0;
    counters_exact = 0;
    traffic(0, 1, 1000, 0, 0, 0, 0);
    force_data[0] = 100;
    core_cycles(60);
    one_half_null = 1;
    core_cycles(200);
    check_reg(ADDR_ERROR, 32'h4, 32'h4, "ERROR.ALIGN set");
    write_reg(ADDR_ERROR, 32'h4);
    check_reg(ADDR_ERROR, 32'h0, 32'h4, "ERROR.ALIGN cleared");

    // flits cut after beat 0, on both halves and then on half A alone
    progress("regs: flits cut short on both halves, then on half A alone");
    force_data[0] = 100;
    core_cycles(20);
    cut_halves = 2'b11;
    core_cycles(100);
    check_reg(ADDR_ERROR, 32'h0, 32'h4, "ERROR.ALIGN after a flit cut on both halves");
    force_data[0] = 100;
    cut_halves = 2'b01;
    core_cycles(200);
    finish_phase("regs align");
    ack_end_check = 1;
    counters_exact = 1;
  endtask

  // Credit counters meeting returns and takes
  task automatic expect_offer(input int port, input int vn, input int cls, input int count, input string what);
    int cycles = 0;
    while (!tl_crd_valid && cycles < 20) begin
      core_cycles(1);
      cycles++;
    end
    if (!tl_crd_valid)
      fail($sformatf("%s: no credit offer", what));
    else if (tl_crd_port != port || tl_crd_vn != vn || tl_crd_class != cls || tl_crd_count != count)
      fail($sformatf("%s: offer port %0d vn %0d class %0d count %0d, expected %0d %0d %0d %0d",
                     what, tl_crd_port, tl_crd_vn, tl_crd_class, tl_crd_count, port, vn, cls, count));
  endtask

  // Fill one counter past 255 behind an offer of 1, take that offer as two
  // returns land, then drain it
  task automatic saturate_counter(input int code);
    int port = code / 12;
    int vn = (code / 6) % 2;
    int cls = code % 6;
    int take_cycle;

    ready_mode = READY_LOW;
    directed_returns.push_back('{core_cycle + 2, 0, port, vn, cls});
    for (int i = 0; i < 130; i++) begin
      directed_returns.push_back('{core_cycle + 6 + i, 0, port, vn, cls});
      directed_returns.push_back('{core_cycle + 6 + i, 1, port, vn, cls});
    end
    take_cycle = core_cycle + 6 + 130;
    ready_once_cycle = take_cycle;
    ready_mode = READY_ONCE;
    core_cycles(140);
    ready_mode = READY_LOW;
    expect_offer(port, vn, cls, 15, "after a take of 1 from a full counter as two returns land");
    if (credit_model[port][vn][cls] != 255)
      fail($sformatf("bench: counter %0d model at %0d, not 255", code, credit_model[port][vn][cls]));
    ready_mode = READY_ALWAYS;
    core_cycles(45);
  endtask

  // Fill counter 22 to a value behind a held offer of counter 1, then let
  // both drain. The monitor checks every offer against the counter, capped
  // at 15, both for the first offer of counter 22 and for those after takes.
  task automatic offer_value(input int value);
    ready_mode = READY_LOW;
    directed_returns.push_back('{core_cycle + 2, 0, 0, 0, 1});
    for (int i = 0; i < (value + 1) / 2; i++) begin
      directed_returns.push_back('{core_cycle + 4 + i, 0, 1, 1, 4});
      if (2 * i + 1 < value)
        directed_returns.push_back('{core_cycle + 4 + i, 1, 1, 1, 4});
    end
    core_cycles(8 + (value + 1) / 2);
    expect_offer(0, 0, 1, 1, $sformatf("held offer while counter 22 fills to %0d", value));
    if (credit_model[1][1][4] != value)
      fail($sformatf("bench: counter 22 model at %0d, not %0d", credit_model[1][1][4], value));

    // drain both counters
    ready_mode = READY_ALWAYS;
    core_cycles(16);
  endtask

  task automatic credit_cases();
    int take_cycle;
    progress("credits: a return and a take on one counter in one cycle, two returns in one cycle");
    ready_mode = READY_LOW;
    core_cycles(8);

    // make two returns in one cycle, then a third while the offer holds
    directed_returns.push_back('{core_cycle + 2, 0, 0, 0, 3});
    directed_returns.push_back('{core_cycle + 2, 1, 0, 0, 3});
    directed_returns.push_back('{core_cycle + 6, 0, 0, 0, 3});
    core_cycles(12);
    expect_offer(0, 0, 3, 2, "two returns in one cycle");

    // Sample two returns one edge before the take, because the port register
    // delays them by a cycle and they then reach the counter with the take.
    take_cycle = core_cycle + 3;
    directed_returns.push_back('{take_cycle - 1, 0, 0, 0, 3});
    directed_returns.push_back('{take_cycle - 1, 1, 0, 0, 3});
    ready_once_cycle = take_cycle;
    ready_mode = READY_ONCE;
    core_cycles(8);
    ready_mode = READY_LOW;
    core_cycles(6);
    expect_offer(0, 0, 3, 3, "after a take of 2 as two returns reach the counter");

    // take 3 with two returns sampled at the take edge, after one more return
    directed_returns.push_back('{core_cycle + 2, 0, 0, 0, 3});
    core_cycles(6);
    take_cycle = core_cycle + 3;
    directed_returns.push_back('{take_cycle, 0, 0, 0, 3});
    directed_returns.push_back('{take_cycle, 1, 0, 0, 3});
    ready_once_cycle = take_cycle;
    ready_mode = READY_ONCE;
    core_cycles(8);
    ready_mode = READY_LOW;
    core_cycles(6);
    expect_offer(0, 0, 3, 1, "after a take of 3 with two returns sampled at the take edge");
    ready_mode = READY_ALWAYS;

    // two returns on one counter, other port and network
    core_cycles(4);
    directed_returns.push_back('{core_cycle + 2, 0, 1, 1, 2});
    directed_returns.push_back('{core_cycle + 2, 1, 1, 1, 2});
    ready_mode = READY_LOW;
    core_cycles(8);
    expect_offer(1, 1, 2, 2, "two returns in one cycle");
    ready_mode = READY_ALWAYS;
    core_cycles(8);
    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++)
          if (credit_model[port][vn][cls] != 0)
            fail($sformatf("credits: port %0d vn %0d class %0d left at %0d", port, vn, cls, credit_model[port][vn][cls]));

    // offer every value from 1 to 31, and what is left after each take
    progress("credits: counts offered for counter values 1 to 31");
    for (int value = 1; value <= 31; value++)
      offer_value(value);
    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++)
          if (credit_model[port][vn][cls] != 0)
            fail($sformatf("credits: port %0d vn %0d class %0d left at %0d after the count sweep", port, vn, cls, credit_model[port][vn][cls]));

    // every counter to 255 and back
    progress("credits: each counter saturates at 255 and drains");
    for (int code = 0; code < 24; code++)
      saturate_counter(code);
    check_reg(ADDR_ERROR, 32'h2, 32'h2, "ERROR.CRD_OVF after the saturation sweep");
    write_reg(ADDR_ERROR, 32'h2);
    for (int port = 0; port < 2; port++)
      for (int vn = 0; vn < 2; vn++)
        for (int cls = 0; cls < 6; cls++)
          if (credit_model[port][vn][cls] != 0)
            fail($sformatf("credits: port %0d vn %0d class %0d left at %0d after the sweep", port, vn, cls, credit_model[port][vn][cls]));

    for (int vn = 0; vn < 2; vn++)
      for (int cls = 0; cls < 6; cls++) begin
        pool_extra[1][vn][cls] = 0;
        credit_pool[1][vn][cls] = CREDIT_INIT;
      end
  endtask

  // Main sequence

  initial begin : main
    real ppm = 0.0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ppm=%f", ppm));
    $readmemh("tests/cases/kat_flit.hex", kat_flit);
    $readmemh("tests/cases/kat_beat.hex", kat_beat);
    $readmemh("tests/cases/err_mask.hex", err_mask);
    $readmemh("tests/cases/link_case.hex", link_case);
    kat_flit_count = 16;
    kat_beat_count = 32;
    clear_state();
    for (int port = 0; port < 2; port++)
      traffic(port, 0, 1000, 0, 0, 0, 0);

    case (test_name)
      "workload":   watchdog_ns = 12000.0;
      "x10":        watchdog_ns = 25000.0;
      "fec":        watchdog_ns = 30000.0;
      "replay":     watchdog_ns = 60000.0;
      "r2":         watchdog_ns = 15000.0;
      "ppm":        watchdog_ns = 50000.0;
      "reset_half": watchdog_ns = 20000.0;
      "reset_core": watchdog_ns = 60000.0;
      "reset_cfg":  watchdog_ns = 10000.0;
      "regs":       watchdog_ns = 30000.0;
      "realign":    watchdog_ns = 150000.0;
      "pairing":    watchdog_ns = 100000.0;
      default: begin
        $display("unknown test '%s'", test_name);
        stop_run("BENCH FAIL");
      end
    endcase
    progress($sformatf("test %s, core period %0.4f ns", test_name, core_period));
    init_tables();
    self_check();

    // start once the forwarded clocks hold their nominal period, which a test may then change
    wait (fclk_ready);

    case (test_name)
      "workload":   test_workload();
      "x10":        test_x10();
      "fec":        test_fec();
      "replay":     test_replay();
      "r2":         test_r2();
      "ppm":        test_ppm(ppm);
      "reset_half": test_reset_half();
      // The bench may have twelve runs, so the core reset tests share one
      "reset_core": begin
        test_reset_core();
        test_reset_core_axi();
      end
      "reset_cfg":  test_reset_cfg();
      "regs":       test_regs();
      "realign":    test_realign();
      "pairing":    test_pairing();
      default: ;
    endcase

    core_cycles(20);
    progress($sformatf("test %s done, %0d problems", test_name, errors));
    stop_run(errors == 0 ? "BENCH PASS" : "BENCH FAIL");
  end

endmodule
