# RXLL flow settings

export RXLL_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = rxll
export DESIGN_NICKNAME = rxll
export VERILOG_FILES = $(sort $(wildcard $(RXLL_ROOT)/rtl/*.sv))
export SDC_FILE = $(RXLL_ROOT)/flow/rxll_flow.sdc
export RXLL_FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export DIE_AREA = 0 0 230.256 116.64
export CORE_AREA = 2.16 2.16 228.096 114.48
export MACRO_PLACEMENT_TCL = $(RXLL_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.512
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(RXLL_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(RXLL_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(RXLL_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(RXLL_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(RXLL_ROOT)/flow/detail_place.tcl
# Margins over what repair would otherwise stop at. run2 came out 48 ps short of setup and 9 ps
# short of hold at sign-off against its global-route figures, and 119 pins over the slew limit.
# The hold margin covers the difference between estimated and routed hold at FF. On run5's
# databases, 99% of the endpoints within 30 ps of a hold miss lost at most 10.4 ps from the
# placement estimate to the routed parasitics, away from the nets that the router detoured.
export HOLD_SLACK_MARGIN = 11
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(RXLL_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(RXLL_ROOT)/flow/post_cts.tcl
# Timing is repaired in the hook instead, once the port budgets can count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(RXLL_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RXLL_ROOT)/flow/global_route.tcl
