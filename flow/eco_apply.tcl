# RXLL ECO swaps on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_tree.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Apply the listed swaps
set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $master_name"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth] || ![$inst swapMaster $master]} {
    error "ECO: $name does not take $master_name"
  }
  incr count
}
close $file
puts "ECO: applied $count swaps"

# Check that every signal net is still routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "ECO: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO: $unrouted nets lost their wires"
}

# Write the database ahead of extraction
# Extraction rewrites the wires it reads, and a database written after it showed 36,747 spacing
# markers in one 24 x 11 um window of M2 to M6 where the routed one had 20.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Report timing on the extracted wires
set ::clock_tree_built 1
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_out.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_out.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_eco_out.spef
foreach corner {slow fast} {
  puts [format "ECO applied: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
