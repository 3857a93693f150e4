# RXLL receive link layer, the specification's limits
kind = "block"
kit = "asap7"

# Planned size: about 50,000 placed instances, held here as a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# SRAM power assumed for IR analysis
[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_64x28 = 1.0 }

# Functional clocks; the forwarded clocks at their fastest, 300 ppm above 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["rx_fclk_a", "rx_fclk_b"]
modes = ["func"]
period_ns = 0.8886
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.050]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name = ["core_clk", "rx_fclk_a", "rx_fclk_b"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.050]

# PHY halves: data and valid change 160 to 470 ps after the forwarded edge at the pins
[[timing.port]]
name = ["phy_a_*", "phy_b_*"]
modes = ["func", "shift"]
input_ns = [0.160, 0.470]
against = "pin"

# Protocol layer
[[timing.port]]
name = ["pl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Transmit link layer
[[timing.port]]
name = ["tl_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AXI4-Lite configuration, on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Sustained throughput: one flit every two core cycles
[[goal]]
figure = "bench_flits_per_kcycle"
min = 500

# Outline fixed at RTL freeze: a 230.256 x 116.64 um die around a 225.936 x 112.32 um core,
# the 2:1 rectangle of 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 26858
