# RXLL hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
set views $::env(RXLL_VIEWS)
file mkdir $views

# Read the functional constraints against the built trees
set ::clock_tree_built 1
source $::env(RXLL_ROOT)/constraints/rxll_func.sdc
set_propagated_clock [all_clocks]

# Drop the port drivers
# A driving cell on the clock ports is counted into every arc of the model, so an integrator
# would read hold 20 ps or more better than flat timing gives.
set_drive 0 [all_inputs]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/rxll_$corner.spef
read_spef $views/rxll_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner alone
write_timing_model -library_name rxll_$corner -cell_name rxll $views/rxll_$corner.lib
puts "Views: wrote rxll_$corner.lib and rxll_$corner.spef"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rxll.lef
  write_verilog $views/rxll.v -remove_cells [find_physical_only_masters]
  puts "Views: wrote rxll.lef and rxll.v"
}
