# RXLL flow constraints

source $::env(RXLL_ROOT)/constraints/rxll_func.sdc

# Release the test inputs so that repair also sees the scan and reset bypass paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
