# RXLL global route check

# Mend the hold misses that repair leaves on scan inputs
# repair_timing stalls where a flop's QN drives a critical data path as well as the next scan
# input, so each such scan input gets delay buffers of its own, one per 10 ps of miss. The names
# are all gathered first, because the timing paths are invalid once the netlist changes.
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend misses [list [get_full_name $pin] [get_property $path slack]]
  }
}
if {[llength $misses]} {
  global_route -start_incremental
  set count 0
  foreach miss $misses {
    lassign $miss name slack
    set stages [expr {int(ceil(-$slack / 10.0))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name scan_hold -net_name scan_hold_net
      incr count
    }
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
  puts "Global route: $count delay buffers on [llength $misses] scan inputs"
}

# Repair setup once more where the stock pass leaves it missed
# The stock repair is followed by hold repair, legalization and an incremental route, and these
# can leave a long net slower than the repair saw it (run34: -13.2 ps at the end of the repair,
# -86.5 ps after it, on one buffer driving an inverter 94 um away). A database that meets setup
# here is not touched, so earlier runs repeat.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < 0.0} {
  puts [format "Global route: setup %.1f ps after the stock repair, repairing again" $setup]
  repair_timing -setup -setup_margin 10 -skip_gate_cloning -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

# Stop ahead of detailed routing unless timing is nearly met
# Detailed routing takes most of an hour here, so a database that misses setup by more than
# 50 ps or hold by more than 5 ps is turned back at this point.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < -50.0 || $hold < -5.0} {
  error "global route: timing too far from met for detailed routing"
}
