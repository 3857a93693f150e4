# RXLL routed timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Read the constraints against the built trees
set ::clock_tree_built 1
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires for both corners
# The kit has one set of extraction rules, so both corners read the same file, as sign-off does.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Report the worst slack of each corner
proc report_eco_slack {label} {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
  }
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

extract_routed 5_4_eco_in
lassign [report_eco_slack before] setup hold
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Keep the routed database when it already meets timing and slew
set slew_misses [sta::max_slew_violation_count]
if {$setup >= 0.0 && $hold >= 0.0 && $slew_misses == 0} {
  puts "ECO: timing met, the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Remember every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted wires
# The margins cover the 5 to 10 ps by which the new wires differ from their estimates.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 8 -allow_setup_violations

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute the nets whose pins changed or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result on new parasitics
extract_routed 5_4_eco_out
report_eco_slack after
report_check_types -max_slew -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
