# RXLL final stage: hold margin pass on the routed database
#
# The ECO mends FF hold up to the 6 ps hand-off margin (flow/eco.tcl), but its later sessions
# and the final delay cells move wires. This pass, on the final stage's copy of the routed
# database (6_1_fill.odb) and its own extraction (flow/final_extract.tcl), moves each cell of a
# path with less than hold_target ps at the fast corner to the next slower threshold voltage,
# the launching register included, while the slow corner keeps its setup; a swap that breaks
# setup is taken back. A swap keeps the outline, pins and wires. It repeats until no path
# gains, and rewrites 6_1_fill.odb only when a cell changed.

source $::env(SCRIPTS_DIR)/load.tcl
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

# Take the 6 ps margin, and half a picosecond for the difference between this timer's reading
# and sign-off's
set hold_target 6.5
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "Final hold %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_slack before
if {[sta::worst_slack -max -corner slow] < 0.0} {
  error "Final hold: setup is already missed at the slow corner"
}

# Remember each cell's master and width
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
}

set total 0
for {set pass 1} {$pass <= 4} {incr pass} {
  # The misses are gathered first, because a swap invalidates the paths found
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $hold_target] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] $cells]
  }
  puts "Final hold, pass $pass: [llength $misses] endpoints with hold slack under $hold_target ps"
  set swapped 0
  foreach miss $misses {
    lassign $miss endpoint cells
    foreach name $cells {
      if {[get_property [get_pins $endpoint] slack_min] >= $hold_target} break
      set inst [get_cells $name]
      set cell [get_property $inst ref_name]
      set next [string map $slower $cell]
      if {$next eq $cell || [get_lib_cells -quiet */$next] eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */$next] 0]
      if {[sta::worst_slack -max -corner slow] < 0.0} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        continue
      }
      incr swapped
      puts "Final hold: $name $cell to $next for hold at $endpoint"
    }
  }
  incr total $swapped
  if {!$swapped} break
}
report_slack after

# Check that only masters of the same outline changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "Final hold: new cell $name" }
  if {[[$inst getMaster] getWidth] != [lindex [dict get $before $name] 1]} {
    error "Final hold: $name changed its outline"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "Final hold: cells were removed" }
puts "Final hold: $total cells swapped to a slower threshold voltage"
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "Final hold: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} { error "Final hold: $unrouted nets lost their wires" }
if {$total} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
file delete $::env(RESULTS_DIR)/6_1_hold_in.spef
