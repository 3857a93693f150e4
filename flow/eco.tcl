# RXLL routed timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_tree.odb 5_1_grt.sdc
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

# Start the global router, then estimate from placement before extraction
# A cell swap calls back into the global router, which crashes on a database read from disk until
# the router has started. Repair then re-estimates only a swapped cell's nets, from placement, and
# times the rest on the extracted wires. The router's own estimate put the CRC residue cone at
# -11.5 ps where extraction gave -31.8 ps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
estimate_parasitics -placement
extract_routed 5_4_eco_in
lassign [report_eco_slack before] setup hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Remember every cell's master, width, place and pin connections
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$inst getLocation] [pin_nets $inst]]
}

# Balance the core tree by threshold voltage on the extracted wires
# The tree is balanced after it is built on estimated wires, and the routed wires differ most near
# the SRAM pin channels (run3: up to 41 ps later than the estimate there, 30 ps earlier elsewhere).
# A clock buffer whose every register lies late moves to a faster Vt, one whose every register
# lies early to a slower one, from the root down, so that a subtree moves as a whole.
source $::env(RXLL_ROOT)/flow/eco_clock.tcl
eco_clock::run
# The swaps leave the parasitics of the swapped cells' nets marked stale, and repair then stops
# with EST-0104 (run4), so the extracted wires are read again: a swap changes no wire.
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_in.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_in.spef
lassign [report_eco_slack "after the clock swaps"] setup hold

# Swap threshold voltages on the extracted wires
# A cell of another Vt has the same outline and pins, so the routed wires stay as they are and
# timing is repaired on the extracted parasitics themselves. Routing again after a repair with new
# buffers rerouted every net of the block here, with a million markers in its first pass.
set swaps $::env(RESULTS_DIR)/5_4_eco_swaps.txt
# Mend hold up to the 6 ps hand-off margin at the fast corner
# Flat timing at a top reads a block's hold 4 to 6 ps worse than the block alone.
set hold_target 6.0
if {$setup >= 0.0 && $hold >= $hold_target} {
  puts "ECO: timing met, no data-path cell is swapped"
} else {
repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 5

# Repair can still size a cell up (run5: 1 of 87 resized), which would overlap its neighbours, so
# such a cell takes back its own outline at the fastest Vt of it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master width
  if {[[$inst getMaster] getWidth] == $width} continue
  set fast [string map {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL} $master]
  if {[get_lib_cells -quiet */$fast] eq ""} { set fast $master }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { set cell [get_cells [string map {\\ ""} $name]] }
  replace_cell $cell [lindex [get_lib_cells */$fast] 0]
  puts "ECO: $name resized by repair, kept at its outline as $fast"
}

# Slow down the cells of each hold miss
# Each cell on the path, the launching register included, moves to the next slower Vt while the
# fast corner's hold slack is under the target and the slow corner keeps its setup. The misses are
# gathered first, because a swap invalidates the paths found.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_target] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lappend misses [list [get_full_name [get_property $path endpoint]] $cells]
}
puts "ECO: [llength $misses] endpoints with hold slack under $hold_target ps"
foreach miss $misses {
  lassign $miss endpoint cells
  foreach name $cells {
    if {[get_property [get_pins $endpoint] slack_min] >= $hold_target} break
    set inst [get_cells $name]
    set cell [get_property $inst ref_name]
    set next [string map $slower $cell]
    if {$next eq $cell || [get_lib_cells */$next] eq ""} continue
    replace_cell $inst [lindex [get_lib_cells */$next] 0]
    if {[sta::worst_slack -max -corner slow] < 0.0} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      continue
    }
    puts "ECO: $name $cell to $next for hold at $endpoint"
  }
}
}

# Mend slew misses by a faster Vt at the driver
# The flow repairs slew on estimated wires, and run4's extracted wires left 14 pins over the SDC's
# 320 ps at SS. A faster Vt drives harder with the same outline; each swap stays only while hold
# at the fast corner and setup at the slow corner stay met.
source $::env(RXLL_ROOT)/flow/eco_slew.tcl
eco_slew::run

# Check that only masters of the same outline changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: new cell $name"
  }
  lassign [dict get $before $name] master width location pins
  if {[$inst getLocation] ne $location || [[$inst getMaster] getWidth] != $width} {
    error "ECO: $name moved or changed its outline"
  }
  if {[pin_nets $inst] ne $pins} {
    error "ECO: $name changed its pin connections"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: cells were removed"
}
puts "ECO: $swapped cells swapped to another threshold voltage"

# Report the result and list the swaps
# The swaps are applied again to the routed database in a session without the global router,
# which here took the wires of every swapped cell's nets with it (63 nets open in run3).
report_eco_slack after
report_checks -path_delay max -group_path_count 5 -format end
set file [open $swaps w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $file "[$inst getName] $master"
  }
}
close $file
