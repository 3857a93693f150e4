# RXLL final stage: delay cells on the hold misses that a threshold voltage cannot mend
#
# On the final stage's copy of the routed database (6_1_fill.odb) and its extraction
# (flow/final_extract.tcl), this session puts one HB1xp67 delay cell (about 15 ps at FF and 30 ps
# at SS) ahead of each register or SRAM data pin under the 6 ps hand-off margin of FF hold that
# keeps setup_room ps of setup at SS. It legalizes only the new cells, routes only their
# nets, and rewrites 6_1_fill.odb when it added a cell. The final stage runs it twice, with an
# extraction between, because a buffered pin takes load off a net that it shares with unbuffered
# pins, which then come earlier. Other endpoints are left to the Vt pass (flow/final_hold.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RXLL_ROOT)/flow/eco_route.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_1_hold_in.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_1_hold_in.spef
# Port budgets count from the register nearest the mean clock arrival, which sign-off chooses with
# its extracted wires read: source the SDC again once they are, to time the ports as it does.
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]

# Take the 6 ps margin, and half a picosecond for the difference from sign-off, as in final_hold.tcl
set hold_target 6.5
# Delay every register and SRAM data pin under the margin itself
# The ECO's Vt pass stops at 6 ps, so many endpoints stand just above it. Those between 6 ps and
# hold_target are left to the final Vt pass.
set buffer_below 6.0
set setup_room 45.0
set delay_cell HB1xp67_ASAP7_75t_R

foreach corner {slow fast} {
  puts [format "Final hold buffer before: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Gather the misses first, since an edit, or a query that searches again, frees the paths found
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20000 \
                -endpoint_path_count 1 -slack_max $buffer_below] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set ends {}
foreach miss $misses {
  lassign $miss name slack
  set pin [get_pins $name]
  set port [get_property $pin lib_pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set macro [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
  set data_pin [expr {$port in {D SI} || ($macro && ![string match clk* $port])}]
  if {[get_property $pin direction] ne "input" || !$data_pin} {
    puts [format "Final hold buffer: %s at %.1f ps is not a register or SRAM data pin, left to the Vt pass" $name $slack]
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < $setup_room} {
    puts [format "Final hold buffer: %s at %.1f ps keeps only %s ps of setup, left to the Vt pass" $name $slack $setup]
    continue
  }
  lappend ends [list $name $slack]
}
puts "Final hold buffer: [llength $ends] register and SRAM data pins to delay"

if {[llength $ends]} {
  if {[get_lib_cells -quiet */$delay_cell] eq ""} { error "Final hold buffer: no cell $delay_cell" }
  unset_dont_use [get_lib_cells */$delay_cell]
  remove_fillers
  set status {}
  foreach inst [$block getInsts] {
    dict set status $inst [list [$inst getPlacementStatus] [$inst getLocation]]
  }
  global_route -start_incremental
  set touched {}
  set count 0
  foreach end $ends {
    lassign $end name slack
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "Final hold buffer: $name has no net" }
    set old [$iterm getNet]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr count
    set new [$iterm getNet]
    if {$new eq "NULL" || $new eq $old} { error "Final hold buffer: no new net at $name after the insertion" }
    foreach net [list $old $new] {
      if {$net ni $touched} { lappend touched $net }
    }
    puts [format "Final hold buffer: %s at %.1f ps, a delay cell on %s" $name $slack [$new getName]]
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $status $inst]} { lappend added $inst }
  }
  if {[llength $added] != $count} { error "Final hold buffer: [llength $added] new cells for $count insertions" }

  # Legalize the new cells only
  dict for {inst state} $status {
    set placement [lindex $state 0]
    if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  set shifted 0
  dict for {inst state} $status {
    lassign $state placement location
    if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus $placement }
    if {[$inst getLocation] ne $location} { incr shifted }
  }
  if {$shifted} { error "Final hold buffer: $shifted other cells moved in legalization" }
  foreach inst $added {
    puts [format "Final hold buffer: %s legalized at (%.2f, %.2f)" [$inst getName] \
      [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
  }
  # A dry run (FINAL_HOLD_BUFFER_DRY=1, outside the flow) stops here and writes nothing
  if {[info exists ::env(FINAL_HOLD_BUFFER_DRY)] && $::env(FINAL_HOLD_BUFFER_DRY)} {
    puts "Final hold buffer: dry run, nothing routed or written"
    exit 0
  }

  # Route the touched nets again
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Final hold buffer: [llength $touched] nets to route again"
  global_route -end_incremental
  eco_detailed_route $::env(REPORTS_DIR)/6_1_hold_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Check that every signal net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "Final hold buffer: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} { error "Final hold buffer: $unrouted nets have no wire" }
if {[llength $ends]} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
# The extraction belongs to the wires before this session; the final stage extracts again
file delete $::env(RESULTS_DIR)/6_1_hold_in.spef
puts "Final hold buffer: [llength $ends] delay cells added"
