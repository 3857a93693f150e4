# RXLL functional mode

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name rx_fclk_a -period 888.6 [get_ports rx_fclk_a]
create_clock -name rx_fclk_b -period 888.6 [get_ports rx_fclk_b]
create_clock -name cfg_clk -period 1777.8 -waveform {0 888.9} [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk rx_fclk_a rx_fclk_b}]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get 10 % instead of 5 %.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# Test inputs
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit in functional use.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set arrival(core_clk) [at_mean_arrival core_clk]
set arrival(cfg_clk) [at_mean_arrival cfg_clk]
set arrival(rx_fclk_a) [at_mean_arrival rx_fclk_a]
set arrival(rx_fclk_b) [at_mean_arrival rx_fclk_b]

# Protocol layer
set_input_delay {*}$arrival(core_clk) -max 400 [get_ports pl_crd_*]
set_input_delay {*}$arrival(core_clk) -min 0 [get_ports pl_crd_*]
set_output_delay {*}$arrival(core_clk) -max 400 [get_ports pl_msg_*]
set_output_delay {*}$arrival(core_clk) -min 0 [get_ports pl_msg_*]

# Transmit link layer
set_input_delay {*}$arrival(core_clk) -max 445 [get_ports -filter "direction == input" tl_*]
set_input_delay {*}$arrival(core_clk) -min 0 [get_ports -filter "direction == input" tl_*]
set_output_delay {*}$arrival(core_clk) -max 445 [get_ports -filter "direction == output" tl_*]
set_output_delay {*}$arrival(core_clk) -min 0 [get_ports -filter "direction == output" tl_*]

# AXI4-Lite
set_input_delay {*}$arrival(cfg_clk) -max 800 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$arrival(cfg_clk) -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$arrival(cfg_clk) -max 800 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$arrival(cfg_clk) -min 0 [get_ports -filter "direction == output" s_axi_*]

# PHY halves, against the forwarded clock pin
set_input_delay -clock rx_fclk_a -max 470 [get_ports {phy_a_data[*] phy_a_valid}]
set_input_delay -clock rx_fclk_a -min 160 [get_ports {phy_a_data[*] phy_a_valid}]
set_input_delay -clock rx_fclk_b -max 470 [get_ports {phy_b_data[*] phy_b_valid}]
set_input_delay -clock rx_fclk_b -min 160 [get_ports {phy_b_data[*] phy_b_valid}]

# Scan chains
# Scan ports are timed for shift only, and nothing reads scan_out in functional use. The SDFH
# scan-input checks do not depend on scan_en, though, so the ports keep a budget in this mode too,
# the protocol layer's 0 and 400 ps against the chain's clock.
set chain_clocks [concat [lrepeat 16 core_clk] rx_fclk_a rx_fclk_a rx_fclk_b rx_fclk_b cfg_clk]
for {set chain 0} {$chain < 21} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set_input_delay {*}$arrival($clock) -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival($clock) -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# Forwarded clocks and core_clk
# The halves reach core_clk only through synchronizers and through buffer words that a
# synchronized Gray pointer qualifies, so these paths are bounded to one forwarded period
# and not checked for hold.
set_max_delay -ignore_clock_latency 888.6 -from [get_clocks {rx_fclk_a rx_fclk_b}] -to [get_clocks core_clk]
# The crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_clocks {rx_fclk_a rx_fclk_b}] -to [get_clocks core_clk]
# The read pointer and the mode bit cross back through synchronizers, bounded alike.
set_max_delay -ignore_clock_latency 888.6 -from [get_clocks core_clk] -to [get_clocks {rx_fclk_a rx_fclk_b}]
# The crossing is asynchronous, so it has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_fclk_a rx_fclk_b}]

# Resets
# The resets are asserted asynchronously and released through two-flop synchronizers,
# so the raw pins are bounded to one forwarded period instead of a clocked budget.
set_max_delay -ignore_clock_latency 888.6 -from [get_ports {core_rst_n rx_rst_a_n rx_rst_b_n cfg_rst_n}]
# Asynchronous reset inputs carry no hold requirement
set_false_path -hold -from [get_ports {core_rst_n rx_rst_a_n rx_rst_b_n cfg_rst_n}]
