# RXLL slew repair by buffer on the routed database
#
# Run after eco_apply.tcl when pins are still over their slew limit on the extracted wires: a Vt
# swap at the driver did not mend run4's two long placement-buffer nets (13 and 12 pins over
# 70 um). Each such net gets one buffer halfway between its driver and its far loads, which takes
# those loads over; a net with one load gets its buffer halfway to that load. Only the new buffers
# move in legalization, the fillers around them are removed and put back, and only the wires of
# the split nets are routed again. A database without
# slew misses passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RXLL_ROOT)/flow/eco_route.tcl
load_design 5_route.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_5_eco_out.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_eco_out.spef

source $::env(RXLL_ROOT)/flow/eco_slew.tcl
set misses [eco_slew::misses]
puts "ECO buffer: [llength $misses] pins over their slew limit"
if {![llength $misses]} {
  puts "ECO buffer: no slew miss, the database is left as it is"
  exit
}

# The nets of the misses, each once
set nets {}
foreach name $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "ECO buffer: $name is not an instance pin" }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ni $nets} { lappend nets $net }
}

# Keep every cell where it is while the new buffers are legalized
remove_fillers
set status {}
foreach inst [$block getInsts] {
  dict set status $inst [list [$inst getPlacementStatus] [$inst getLocation]]
}
global_route -start_incremental

set master BUFx6f_ASAP7_75t_SL
set count 0
set touched {}
foreach net $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "ECO buffer: [$net getName] has no driving cell" }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  if {![llength $loads]} { error "ECO buffer: [$net getName] has no load" }
  set loads [lsort -integer -index 0 $loads]
  # A net with one load gets its buffer halfway along, ahead of that load
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
    set iterm [lindex $load 3]
    lappend pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
  incr count
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count
  # insert_buffer appends a number to the names it is given, so the new net is read off a load
  set new [[lindex $far 0 3] getNet]
  if {$new eq $net} { error "ECO buffer: insert_buffer left the loads of [$net getName] where they were" }
  lappend touched $net $new
  puts [format "ECO buffer: %s split, %d of %d loads on eco_slew_%d at (%.1f, %.1f)" [$net getName] \
    [llength $far] [llength $loads] $count $x $y]
}

# Legalize the new buffers alone
dict for {inst state} $status {
  set placement [lindex $state 0]
  if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
set moved 0
dict for {inst state} $status {
  lassign $state placement location
  if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus $placement }
  if {[$inst getLocation] ne $location} { incr moved }
}
if {$moved} { error "ECO buffer: $moved cells moved in legalization" }

# Route the split nets again
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
eco_detailed_route $::env(REPORTS_DIR)/5_6_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# Check that every signal net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "ECO buffer: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} { error "ECO buffer: $unrouted nets have no wire" }

# Write the database ahead of extraction, which rewrites the wires it reads
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_buffer.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_6_eco_buffer.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_6_eco_buffer.spef
foreach corner {slow fast} {
  puts [format "ECO buffer: %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts "ECO buffer: [llength [eco_slew::misses]] pins left over their slew limit"
