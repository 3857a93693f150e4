// Sequence check, stage K

module rxll_seq_check (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         x20,
  input  logic [15:0]  replay_timeout,
  input  logic [1:0]   port_running,

  // corrected flit from stage C
  input  logic         c_valid,
  input  logic         c_port,
  input  logic [639:0] c_flit,
  input  logic         c_pass,
  input  logic         c_corrected,

  // stage D control to the window and the message bus
  output logic         park_valid,
  output logic [6:0]   park_index,
  output logic         drain_valid,
  output logic [6:0]   drain_index,
  output logic         bypass_valid,
  output logic         commit_port,

  // transmit link layer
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

  // event pulses to the counters
  output logic [1:0]   ev_fail,
  output logic [1:0]   ev_corr,
  output logic [1:0]   ev_replay,
  output logic [1:0]   ev_dup
);

  // port state
  logic [1:0][7:0]  expected;
  logic [127:0] present;
  logic [1:0]   head_present_q;
  logic [1:0]   req;
  logic [1:0][15:0] timer;
  logic [1:0][7:0]  fails;
  logic [1:0][7:0]  last_rmt_ack;
  logic         bus_busy;
  logic         drain_turn;
  logic [15:0]  timeout_last;

  // header fields
  logic [7:0] flit_seq;
  logic [7:0] flit_ack;
  assign flit_seq = c_flit[11:4];
  assign flit_ack = c_flit[19:12];

  // active ports, port B only in x10
  logic [1:0] port_on;
  assign port_on[0] = port_running[0];
  assign port_on[1] = port_running[1] && !x20;

  // The bitmap takes last cycle's park and drain one cycle late, from the
  // stage D registers, to keep the wide update off the stage K path. Every
  // lookup sees those pending updates.
  logic [127:0] clear_pending;
  logic [127:0] set_pending;
  logic [127:0] present_view;
  always_comb begin
    clear_pending = '0;
    set_pending = '0;
    clear_pending[drain_index] = drain_valid;
    set_pending[park_index] = park_valid;
  end
  assign present_view = (present & ~clear_pending) | set_pending;

  // window index of E and E + 1
  logic [6:0] head_index [2];
  logic [6:0] head_next_index [2];
  logic [7:0] expected_plus [2];
  logic [1:0] head_present;
  logic [1:0] next_present;
  logic [1:0] any_present;
  assign expected_plus[0] = expected[0] + 8'd1;
  assign expected_plus[1] = expected[1] + 8'd1;
  assign head_index[0] = x20 ? expected[0][6:0] : {1'b0, expected[0][5:0]};
  assign head_index[1] = {1'b1, expected[1][5:0]};
  assign head_next_index[0] = x20 ? expected_plus[0][6:0] : {1'b0, expected_plus[0][5:0]};
  assign head_next_index[1] = {1'b1, expected_plus[1][5:0]};
  assign head_present = head_present_q & port_on;
  assign next_present[0] = present_view[head_next_index[0]];
  assign next_present[1] = present_view[head_next_index[1]];
  assign any_present[0] = x20 ? |present_view : |present_view[63:0];
  assign any_present[1] = |present_view[127:64];

  // distance before and after a drain commit of the same port
  logic       k_valid;
  logic [7:0] k_expected;
  logic [7:0] distance_now;
  logic [7:0] distance_next;
  logic       zero_now;
  logic       zero_next;
  logic       inside_now;
  logic       inside_next;
  assign k_valid = c_valid && port_on[c_port];
  assign k_expected = expected[c_port];
  assign distance_now = flit_seq - k_expected;
  assign distance_next = flit_seq + ~k_expected;
  assign zero_now = distance_now == 8'd0;
  assign zero_next = distance_next == 8'd0;
  assign inside_now = x20 ? !distance_now[7] : distance_now[7:6] == 2'd0;
  assign inside_next = x20 ? !distance_next[7] : distance_next[7:6] == 2'd0;

  // window index of the flit and its presence
  logic [6:0] flit_index;
  logic       flit_cleared;
  logic       flit_set;
  logic       flit_present;
  logic       flit_at_head;
  assign flit_index = x20 ? flit_seq[6:0] : {c_port, flit_seq[5:0]};
  assign flit_cleared = drain_valid && drain_index == flit_index;
  assign flit_set = park_valid && park_index == flit_index;
  assign flit_present = (present[flit_index] && !flit_cleared) || flit_set;
  assign flit_at_head = flit_index == head_index[c_port];

  // drain of the leading port, then its bypass, then the other drain
  logic lead;
  logic lead_drain;
  logic other_drain;
  logic [1:0] drain;
  assign lead = k_valid ? c_port : drain_turn;
  assign lead_drain = head_present[lead] && !bus_busy;

  // judge the flit after the drain commit of its port
  logic zero_after;
  logic inside_after;
  logic present_after;
  logic accept;
  logic bypass;
  logic park;
  logic duplicate;
  logic failed;
  assign zero_after = lead_drain ? zero_next : zero_now;
  assign inside_after = lead_drain ? inside_next : inside_now;
  assign present_after = flit_present && !(lead_drain && flit_at_head);
  assign accept = k_valid && c_pass && inside_after && !present_after;
  assign bypass = accept && zero_after && !bus_busy && !lead_drain;
  assign park = accept && !bypass;
  assign duplicate = k_valid && c_pass && !accept;
  assign failed = k_valid && !c_pass;

  assign other_drain = head_present[!lead] && !bus_busy && !lead_drain && !bypass;
  assign drain[0] = lead ? other_drain : lead_drain;
  assign drain[1] = lead ? lead_drain : other_drain;

  // remote acknowledge newer than the last one, 1 to 128 ahead
  logic [7:0] ack_ahead;
  logic       ack_newer;
  assign ack_ahead = flit_ack - last_rmt_ack[c_port];
  assign ack_newer = (!ack_ahead[7] && ack_ahead[6:0] != 7'd0) || ack_ahead == 8'd128;

  // stage D control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_valid <= 1'b0;
      drain_valid <= 1'b0;
      bypass_valid <= 1'b0;
      bus_busy <= 1'b0;
      drain_turn <= 1'b0;
    end else begin
      park_valid <= park;
      drain_valid <= |drain;
      bypass_valid <= bypass;
      bus_busy <= bypass || |drain;
      if (|drain) begin
        drain_turn <= drain[0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_index <= '0;
      drain_index <= '0;
      commit_port <= 1'b0;
    end else begin
      park_index <= flit_index;
      drain_index <= drain[1] ? head_index[1] : head_index[0];
      commit_port <= drain[1] || (bypass && c_port);
    end
  end

  // presence bitmap, a park wins over a clear of the same entry
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      present <= '0;
    end else begin
      present <= present_view;
    end
  end

  // per-port decisions
  logic [1:0] advance;
  logic [1:0] raise;
  logic [1:0] again;
  logic [1:0] take;
  logic [1:0] fail_here;
  logic [1:0] forward_ack;
  logic [1:0] accept_here;
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      advance[p] = drain[p] || (bypass && c_port == p[0]);
      raise[p] = port_on[p] && !req[p] && !head_present_q[p] && (any_present[p] || fails[p] != 8'd0);
      again[p] = req[p] && timer[p] == timeout_last;
      take[p] = raise[p] && fails[p] != 8'd0;
      fail_here[p] = failed && c_port == p[0];
      forward_ack[p] = k_valid && c_pass && ack_newer && c_port == p[0];
      accept_here[p] = accept && c_port == p[0];
    end
  end

  // presence of E for the next cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_present_q <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (advance[p]) begin
          head_present_q[p] <= next_present[p] || (park && flit_index == head_next_index[p]);
        end else begin
          head_present_q[p] <= head_present_q[p] || (park && flit_index == head_index[p]);
        end
      end
    end
  end

  // repeat interval, 0 acts as 1
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      timeout_last <= '0;
    end else if (replay_timeout == 16'd0) begin
      timeout_last <= '0;
    end else begin
      timeout_last <= replay_timeout - 16'd1;
    end
  end

  // expected number and acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      expected[0] <= 8'd0;
      expected[1] <= 8'd0;
      tl_ack_seq <= 16'hFFFF;
      tl_ack_valid <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (advance[p]) begin
          expected[p] <= expected_plus[p];
          tl_ack_seq[8*p +: 8] <= expected[p];
        end
      end
      tl_ack_valid <= port_on;
    end
  end

  // replay request and its timer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req <= 2'b00;
      timer[0] <= '0;
      timer[1] <= '0;
      tl_replay_valid <= 2'b00;
      tl_replay_seq <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (advance[p]) begin
          req[p] <= 1'b0;
        end else if (raise[p]) begin
          req[p] <= 1'b1;
        end
        if (!req[p] || again[p]) begin
          timer[p] <= '0;
        end else begin
          timer[p] <= timer[p] + 16'd1;
        end
        if (raise[p] || again[p]) begin
          tl_replay_seq[8*p +: 8] <= expected[p];
        end
      end
      tl_replay_valid <= raise | again;
    end
  end

  // A repeat takes nothing from fails, because a failure seen while the
  // request is outstanding must still be requested when the drain stops.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fails[0] <= 8'd0;
      fails[1] <= 8'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (fail_here[p] && !take[p] && fails[p] != 8'd255) begin
          fails[p] <= fails[p] + 8'd1;
        end else if (take[p] && !fail_here[p]) begin
          fails[p] <= fails[p] - 8'd1;
        end
      end
    end
  end

  // remote acknowledge and credit return
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_rmt_ack[0] <= 8'd255;
      last_rmt_ack[1] <= 8'd255;
      tl_rmt_ack_valid <= 2'b00;
      tl_rmt_ack_seq <= 16'hFFFF;
      tl_rmt_crd_valid <= 2'b00;
      tl_rmt_crd_vn <= 2'b00;
      tl_rmt_crd_class <= '0;
      tl_rmt_crd_count <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (forward_ack[p]) begin
          last_rmt_ack[p] <= flit_ack;
          tl_rmt_ack_seq[8*p +: 8] <= flit_ack;
        end
        if (accept_here[p]) begin
          tl_rmt_crd_count[4*p +: 4] <= c_flit[43:40];
          tl_rmt_crd_class[3*p +: 3] <= c_flit[46:44];
          tl_rmt_crd_vn[p] <= c_flit[47];
        end
        tl_rmt_crd_valid[p] <= accept_here[p] && c_flit[43:40] != 4'd0;
      end
      tl_rmt_ack_valid <= forward_ack;
    end
  end

  // event pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ev_fail <= 2'b00;
      ev_corr <= 2'b00;
      ev_replay <= 2'b00;
      ev_dup <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        ev_corr[p] <= k_valid && c_pass && c_corrected && c_port == p[0];
        ev_dup[p] <= duplicate && c_port == p[0];
      end
      ev_fail <= fail_here;
      ev_replay <= raise | again;
    end
  end

endmodule
