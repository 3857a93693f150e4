# RXLL final stage: extraction of the routed database for the hold pass (flow/final_hold.tcl)
#
# Extraction rewrites the wires it reads, so it runs in a session of its own, which writes only
# the parasitics; the hold pass reads them with the database as routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_hold_in.spef
puts "Final extract: wrote 6_1_hold_in.spef"
