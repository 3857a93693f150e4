# RXLL receive link layer, sign-off configuration
include = "signoff/rxll.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two and phase aligned at the pins
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rxll/results/asap7/rxll/base/1_2_yosys.v"
odb = "build/rxll/results/asap7/rxll/base/6_final.odb"
gds = "build/rxll/results/asap7/rxll/base/6_final.gds"

# SRAMs, with models of their own because the kit ships empty stubs
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/model/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxll_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

# Scan ports: a 400 ps budget on the chain's clock in func, where the tester does not use them,
# and 1 ns of the 5 ns shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The capture flops of each half sit on a short tree of their own, one leaf buffer per lane, so
# that the PHY pins are timed against them. The elastic-buffer storage of the same clock hangs on a
# second, deeper branch behind its clock gates, which sets the clock's mean arrival.
[[timing.offset]]
name = ["u_capture_a.*", "u_capture_b.*"]
reason = "capture flops clocked apart from the storage branch for the PHY pin timing, on the designed capture tree"

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Constant outputs
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb_a.wr_code", "u_eb_b.wr_code"]
reason = "Gray-coded write pointer of each elastic buffer, two flops on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_eb_a.entry*", "u_eb_b.entry*"]
reason = "elastic-buffer entries, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a_rst_sync.sync_stage", "u_rx_b_rst_sync.sync_stage"]
reason = "a PHY half's synchronized reset, brought to core_clk as the half-in-reset status bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.x20"]
reason = "mode sampled at link start, quasi-static, synchronized on each forwarded clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_a_n", "rx_rst_b_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

# In shift the reset pins are held inactive by case analysis, so they cross into no domain there.

# Hand-off views, written by make views and committed by make update-views
[[rebuilt]]
committed = "views/rxll.lef"
built = "build/rxll/views/rxll.lef"

[[rebuilt]]
committed = "views/rxll_slow.lib"
built = "build/rxll/views/rxll_slow.lib"

[[rebuilt]]
committed = "views/rxll_fast.lib"
built = "build/rxll/views/rxll_fast.lib"

[[rebuilt]]
committed = "views/rxll_func.sdc"
built = "build/rxll/views/rxll_func.sdc"

[[rebuilt]]
committed = "views/rxll_shift.sdc"
built = "build/rxll/views/rxll_shift.sdc"

[[rebuilt]]
committed = "views/rxll_pins.csv"
built = "build/rxll/views/rxll_pins.csv"
