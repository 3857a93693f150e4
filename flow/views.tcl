# RXLL hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set views $::env(RXLL_VIEWS)
file mkdir $views

# Load the database with no constraints: 6_final.sdc, which the flow writes, holds the
# port driving cells, and no later command takes a driving cell away.
set none_sdc views_none_$corner.sdc
set none_out [open $::env(RESULTS_DIR)/$none_sdc w]
puts $none_out "# Empty: the views read constraints/rxll_func.sdc without its driving cells"
close $none_out
load_design 6_final.odb $none_sdc
file delete $::env(RESULTS_DIR)/$none_sdc

# Read the functional constraints against the built trees, without the port drivers.
# A driving cell on the clock ports is counted into every arc of the model, so an integrator
# would read hold 20 ps or more better than flat timing gives. set_drive 0 after the SDC
# does not help: OpenSTA keeps the driving cell and ignores the drive resistance
# (seen in a one-flop test, whose model then kept the driving cell's 2.5 ps).
set ::clock_tree_built 1
set sdc_in [open $::env(RXLL_ROOT)/constraints/rxll_func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "Views: no set_driving_cell line found in rxll_func.sdc; the filter no longer matches it"
}
set sdc_views [file join $views rxll_func_views_$corner.sdc]
set sdc_out [open $sdc_views w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
source $sdc_views
file delete $sdc_views
puts "Views: read rxll_func.sdc without its $dropped set_driving_cell line(s)"
set_propagated_clock [all_clocks]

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
