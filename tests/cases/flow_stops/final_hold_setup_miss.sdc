# Bad input for flow/final_hold.tcl: the flow's constraints with 300 ps of setup
# uncertainty on every clock, so that setup is missed at the slow corner
source $::env(RXLL_ROOT)/flow/rxll_flow.sdc
set_clock_uncertainty -setup 300 [all_clocks]
