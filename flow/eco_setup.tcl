# RXLL setup repair by sizing and buffering on the routed database
#
# Runs after the ECO's threshold-voltage pass (flow/eco.tcl, flow/eco_apply.tcl) and its slew
# buffers (flow/eco_buffer.tcl), on 5_route.odb and the newest extraction of it. Where SS setup is
# still missed there, a cell of another Vt cannot mend the path, so repair_timing may size cells,
# swap the pins of commutative gates and add buffers, up to setup_margin ps at the slow corner.
# Only new and resized cells are legalized, with every other cell locked, and only the nets of the
# cells that changed are routed again. A database whose SS setup is met passes through unchanged.
# A setup miss that repair leaves is reported here, and the final stage stops on it
# (flow/final_hold.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RXLL_ROOT)/flow/eco_route.tcl
load_design 5_route.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
# The router report of an earlier run would otherwise be read as this one's (flow/eco_reroute.tcl)
file delete -force $::env(REPORTS_DIR)/5_6_eco_setup_drc.rpt

set setup_margin 5.0

set ::clock_tree_built 1
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]

# The newest extraction of this database: eco_buffer.tcl writes one only when it split a net
set spef $::env(RESULTS_DIR)/5_5_eco_out.spef
set buffered $::env(RESULTS_DIR)/5_6_eco_buffer.spef
if {![file exists $spef]} { error "ECO setup: no extraction $spef" }
if {[file exists $buffered] && [file mtime $buffered] >= [file mtime $spef]} { set spef $buffered }
puts "ECO setup: parasitics from [file tail $spef]"

proc read_extracted {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  # Port budgets count from the register nearest the mean clock arrival, which sign-off chooses
  # with its extracted wires read: source the SDC again once they are (as flow/final_hold.tcl).
  source $::env(RXLL_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
proc report_eco_setup {label} {
  foreach corner {slow fast} {
    puts [format "ECO setup %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

read_extracted $spef
report_eco_setup before
set setup [sta::worst_slack -max -corner slow]
if {![string is double -strict $setup]} { error "ECO setup: no setup slack at the slow corner" }
if {$setup >= 0.0} {
  puts "ECO setup: setup met at the slow corner, the database is left as it is"
  exit
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1

# Remember every cell's master, width, place and pin connections
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] \
    [$inst getPlacementStatus] [$inst getLocation] [pin_nets $inst]]
}

# Repair on the extracted wires
# The global router must have started before a cell changes (see flow/eco.tcl). A changed cell's
# nets are then estimated from placement, and every other net keeps its extracted parasitics.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
estimate_parasitics -placement
read_extracted $spef
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
report_eco_setup "after repair"

# Sort the cells: new, resized, re-connected or only of another Vt
set added {}
set resized {}
set touched_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend added $inst
    lappend touched_cells $inst
    puts "ECO setup: new cell [$inst getName] [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $before $inst] master width placement location pins
  set new_master [[$inst getMaster] getName]
  if {[[$inst getMaster] getWidth] != $width} {
    lappend resized $inst
    lappend touched_cells $inst
    puts "ECO setup: [$inst getName] resized $master to $new_master"
  } elseif {[pin_nets $inst] ne $pins} {
    lappend touched_cells $inst
    puts "ECO setup: [$inst getName] $master re-connected as $new_master"
  } elseif {$new_master ne $master} {
    puts "ECO setup: [$inst getName] $master to $new_master"
  }
}
if {[llength [$block getInsts]] != [dict size $before] + [llength $added]} {
  error "ECO setup: repair removed cells"
}
puts "ECO setup: [llength $added] cells added, [llength $resized] resized, [llength $touched_cells] to route again"

if {[llength $touched_cells]} {
  # Legalize the new and resized cells only
  dict for {inst state} $before {
    if {$inst in $resized} {
      $inst setPlacementStatus PLACED
      continue
    }
    set placement [lindex $state 2]
    if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  set shifted 0
  dict for {inst state} $before {
    lassign $state master width placement location
    if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus $placement }
    if {$inst ni $resized && [$inst getLocation] ne $location} { incr shifted }
  }
  if {$shifted} { error "ECO setup: $shifted other cells moved in legalization" }
  foreach inst [concat $added $resized] {
    puts [format "ECO setup: %s legalized at (%.2f, %.2f)" [$inst getName] \
      [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
  }

  # Route the nets of the changed cells again
  set nets {}
  foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {$net ni $nets} { lappend nets $net }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO setup: [llength $nets] nets to route again"
  global_route -end_incremental
  eco_detailed_route $::env(REPORTS_DIR)/5_6_eco_setup_drc.rpt
}
filler_placement $::env(FILL_CELLS)
global_connect

# Check that every signal net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "ECO setup: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} { error "ECO setup: $unrouted nets have no wire" }

# Write the database ahead of extraction, which rewrites the wires it reads
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_setup.spef
read_extracted $::env(RESULTS_DIR)/5_6_eco_setup.spef
report_eco_setup after
report_checks -path_delay max -corner slow -group_path_count 5 -format end
if {[sta::worst_slack -max -corner slow] < 0.0} {
  puts [format "ECO setup: setup still missed at the slow corner, %.1f ps" [sta::worst_slack -max -corner slow]]
}
