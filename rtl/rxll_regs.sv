// Configuration and status registers

module rxll_regs (
  // configuration clock and its synchronized reset
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // AXI4-Lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core clock and its synchronized reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // events and errors, one-cycle pulses
  input  logic [1:0]  ev_fail,
  input  logic [1:0]  ev_corr,
  input  logic [1:0]  ev_replay,
  input  logic [1:0]  ev_dup,
  input  logic        err_crd_class,
  input  logic        err_crd_ovf,
  input  logic        err_align,

  // status levels
  input  logic [1:0]  port_running,
  input  logic [1:0]  port_receiving,
  input  logic [1:0]  half_in_reset,

  // values sampled at link start
  output logic        link_started,
  output logic        x20,
  output logic [15:0] replay_timeout
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_COUNTER = 12'h020;
  localparam logic [31:0] BLOCK_ID = 32'h52584c4c;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0100;
  localparam logic [1:0]  RESP_OKAY = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;

  // Counters 0 to 7 are FAIL_A, FAIL_B, CORR_A, CORR_B, REPLAY_A, REPLAY_B, DUP_A, DUP_B
  localparam int COUNTERS = 8;

  function automatic logic is_counter(input logic [11:0] address);
    return (address & 12'hfe3) == ADDR_COUNTER;
  endfunction

  function automatic logic is_core(input logic [11:0] address);
    return address == ADDR_STATUS || address == ADDR_ERROR || is_counter(address);
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    return address == ADDR_ID || address == ADDR_CTRL || address == ADDR_REPLAY_TIMEOUT || address == ADDR_STATUS || address == ADDR_ERROR || is_counter(address);
  endfunction

  // Configuration side state
  logic        write_ready;
  logic        write_fire;
  logic        read_fire;
  logic        ctrl_start;
  logic        ctrl_x20;
  logic [15:0] timeout;
  logic        write_toggle;
  logic        write_error;
  logic [COUNTERS-1:0] write_counter;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // Core side state
  logic        core_ready;
  logic        core_open;
  logic        write_okay;
  logic        read_okay;
  logic        toggle_seen;
  logic        core_write;
  logic [5:0]  status;
  logic [2:0]  error;
  logic [2:0]  error_clear;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0] count_event;
  logic [31:0] read_value;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign write_fire = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_fire = s_axi_arready && s_axi_arvalid;

  // Refuse core registers from the edge on which the core reset falls
  // The synchronized reset asserts at once but core_ready clears only on the next core edge, so
  // a handshake on that edge would otherwise be answered OKAY and its write lost.
  assign core_open = core_ready && core_rst_n;
  assign write_okay = is_mapped(s_axi_awaddr) && (core_open || !is_core(s_axi_awaddr));
  assign read_okay = is_mapped(s_axi_araddr) && (core_open || !is_core(s_axi_araddr));

  // Raise the write ready one cycle after AW and W are both valid
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid;
    end
  end

  // Answer the write
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_okay ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Write CTRL and REPLAY_TIMEOUT
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_start <= 1'b0;
      ctrl_x20 <= 1'b0;
      timeout <= TIMEOUT_RESET;
    end else if (write_fire) begin
      if (s_axi_awaddr == ADDR_CTRL && s_axi_wstrb[0]) begin
        ctrl_start <= s_axi_wdata[0];
        ctrl_x20 <= s_axi_wdata[1];
      end
      if (s_axi_awaddr == ADDR_REPLAY_TIMEOUT && s_axi_wstrb[0]) begin
        timeout[7:0] <= s_axi_wdata[7:0];
      end
      if (s_axi_awaddr == ADDR_REPLAY_TIMEOUT && s_axi_wstrb[1]) begin
        timeout[15:8] <= s_axi_wdata[15:8];
      end
    end
  end

  // Hand writes of core registers over with a toggle
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_toggle <= 1'b0;
      write_error <= 1'b0;
      write_counter <= '0;
    end else if (write_fire) begin
      write_toggle <= !write_toggle;
      write_error <= core_open && s_axi_awaddr == ADDR_ERROR;
      for (int i = 0; i < COUNTERS; i++) begin
        write_counter[i] <= core_open && is_counter(s_axi_awaddr) && s_axi_awaddr[4:2] == 3'(i);
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_fire) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Raise the read ready one cycle after AR is valid
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= !s_axi_arready && !s_axi_rvalid && s_axi_arvalid;
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    case (s_axi_araddr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {30'd0, ctrl_x20, ctrl_start};
      ADDR_REPLAY_TIMEOUT: read_value = {16'd0, timeout};
      ADDR_STATUS: read_value = {24'd0, x20, link_started, status};
      ADDR_ERROR: read_value = {29'd0, error};
      default: begin
        if (is_counter(s_axi_araddr)) begin
          read_value = counter[s_axi_araddr[4:2]];
        end
      end
    endcase
  end

  // Answer the read
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_fire) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_okay ? RESP_OKAY : RESP_SLVERR;
      s_axi_rdata <= read_okay ? read_value : 32'd0;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // Mark the core registers out of reset
  // A transfer to a core register is refused with SLVERR until the first core edge after the
  // synchronized release, because the core reset would win over a handed-over write.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Detect a handed-over write, one core cycle long
  always_ff @(posedge core_clk) begin
    toggle_seen <= write_toggle;
  end

  // Qualify with bvalid, because a configuration reset clears the toggle and would otherwise look like a write
  assign core_write = write_toggle != toggle_seen && s_axi_bvalid;

  // Sample the mode and timeout at link start
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_started <= 1'b0;
      x20 <= 1'b0;
      replay_timeout <= TIMEOUT_RESET;
    end else if (!link_started && ctrl_start) begin
      link_started <= 1'b1;
      x20 <= ctrl_x20;
      replay_timeout <= timeout == 16'd0 ? 16'd1 : timeout;
    end
  end

  // Register the status levels
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status <= 6'd0;
    end else begin
      status <= {half_in_reset, port_receiving, port_running};
    end
  end

  // Update ERROR, a new error winning over its clear
  assign error_clear = core_write && write_error && write_strobe[0] ? write_data[2:0] : 3'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error <= 3'd0;
    end else begin
      error <= (error & ~error_clear) | {err_align, err_crd_ovf, err_crd_class};
    end
  end

  // Count events, a software write winning over a same-cycle increment
  assign count_event = {ev_dup, ev_replay, ev_corr, ev_fail};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter[i] <= 32'd0;
      end else if (core_write && write_counter[i]) begin
        for (int b = 0; b < 4; b++) begin
          if (write_strobe[b]) begin
            counter[i][8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end else if (count_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
