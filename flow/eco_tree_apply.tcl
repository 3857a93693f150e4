# RXLL clock tree repair: the edits that flow/eco_tree.tcl found, made on the routed database
#
# Reads results/.../5_3_eco_tree_edits.txt, one Tcl list a line:
#   move INSTANCE X Y                              the cell's centre to (X, Y) um
#   split DRIVER NEW_DRIVER NEW_NET X Y {PIN ...}   a second driver of DRIVER's cell at (X, Y),
#                                                  fed by DRIVER's input net, takes the PINs over
# Only the moved and new cells are legalized, with every other cell locked, and only the wires of
# their nets are routed again. Writes 5_3_eco_tree.odb, which the rest of the ECO reads.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RXLL_ROOT)/flow/eco_route.tcl
# The typical corner is loaded for the clock-pin slew reported at the end (see flow/eco_tree.tcl)
set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The router reports of an earlier ECO would otherwise be read as this one's (flow/eco_reroute.tcl)
file delete -force $::env(REPORTS_DIR)/5_3_eco_tree_drc.rpt $::env(REPORTS_DIR)/5_6_eco_drc.rpt \
  $::env(REPORTS_DIR)/5_6_eco_setup_drc.rpt

set edits {}
set file [open $::env(RESULTS_DIR)/5_3_eco_tree_edits.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[lindex $line 0] ni {move split}} {
    close $file
    error "ECO tree apply: unread line in the edit list: $line"
  }
  lappend edits $line
}
close $file
puts "ECO tree apply: [llength $edits] edits"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO tree apply: no instance $name" }
  return $inst
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  return $nets
}

# Put a cell's centre at (x, y) um for legalization
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {int(round($x * $dbu - [$master getWidth] / 2.0))}] \
    [expr {int(round($y * $dbu - [$master getHeight] / 2.0))}]
  $inst setPlacementStatus PLACED
}

# Keep every cell where it is while the moved and new ones are legalized
remove_fillers
set status {}
foreach inst [$block getInsts] {
  dict set status $inst [list [$inst getPlacementStatus] [$inst getLocation]]
}
global_route -start_incremental

set moved {}
set touched {}
foreach edit $edits {
  switch [lindex $edit 0] {
    move {
      lassign $edit kind name x y
      set inst [find_inst $name]
      place_at $inst $x $y
      lappend moved $inst
      foreach net [signal_nets $inst] { if {$net ni $touched} { lappend touched $net } }
    }
    split {
      lassign $edit kind name twin_name twin_net_name x y pins
      set inst [find_inst $name]
      set input NULL
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
      }
      if {$input eq "NULL" || $output eq "NULL"} { error "ECO tree apply: $name has no input or output net" }
      set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
      set twin_net [odb::dbNet_create $block $twin_net_name]
      if {$twin eq "NULL" || $twin_net eq "NULL"} { error "ECO tree apply: cannot create $twin_name or $twin_net_name" }
      $twin_net setSigType CLOCK
      [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
      set group NULL
      foreach pin $pins {
        set slash [string last / $pin]
        set load [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$load findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] ne [$output getNet]} { error "ECO tree apply: $pin is not a load of $name" }
        $iterm disconnect
        $iterm connect $twin_net
        if {$group eq "NULL"} { set group [$load getGroup] }
      }
      # The new driver joins the region of the loads it takes (an elastic-buffer band). Outside
      # it, the legalizer put run12's first new driver 5.6 um north of its place, above the band.
      if {$group eq "NULL"} { set group [$inst getGroup] }
      if {$group ne "NULL"} { $group addInst $twin }
      place_at $twin $x $y
      lappend moved $twin
      foreach net [list [$input getNet] [$output getNet] $twin_net] { if {$net ni $touched} { lappend touched $net } }
    }
  }
}

if {[llength $edits]} {
  dict for {inst state} $status {
    if {$inst in $moved} continue
    set placement [lindex $state 0]
    if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  set shifted 0
  dict for {inst state} $status {
    if {$inst in $moved} continue
    lassign $state placement location
    if {$placement ne "NONE" && $placement ne "UNPLACED"} { $inst setPlacementStatus $placement }
    if {[$inst getLocation] ne $location} { incr shifted }
  }
  if {$shifted} { error "ECO tree apply: $shifted other cells moved in legalization" }
  foreach inst $moved {
    puts [format "ECO tree apply: %s legalized at (%.2f, %.2f)" [$inst getName] \
      [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
  }

  # Route the touched nets again, without the tree's non-default rule
  # The tree builder gives its upper nets a rule of double spacing, and the clock nets keep to M5
  # to M7, so M6 is their only horizontal layer. On the routed database the incremental global
  # route found no M6 room for the rule over u_pay2 and took such a feed round the macro: probes
  # on run15's routed database, moving clkbuf_2_3_0_u_msg_out.bypass_clk into the u_pay2-u_pay3
  # channel, gave 279 um of guides for clknet_0_u_msg_out.bypass_clk with the rule and 140 um
  # without it, straight over u_pay2 on M6 (run14 routed that net 212 um against 59 estimated,
  # and its bypass_slots writes kept 1.5 ps of FF hold). Allowing M4 for clocks did not help
  # (282 um). The nets that this session routes again therefore lose the rule.
  foreach net $touched {
    if {[$net getNonDefaultRule] ne "NULL"} {
      puts "ECO tree apply: [$net getName] routed again without its non-default rule [[$net getNonDefaultRule] getName]"
      $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO tree apply: [llength $touched] nets to route again"
  global_route -end_incremental
  eco_detailed_route $::env(REPORTS_DIR)/5_3_eco_tree_drc.rpt
}
filler_placement $::env(FILL_CELLS)
global_connect

# Check that every signal net is routed
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "ECO tree apply: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} { error "ECO tree apply: $unrouted nets have no wire" }
# Written ahead of extraction, which rewrites the wires it reads
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_tree.odb

# The result on the new wires, for the record
if {[llength $edits]} {
  set ::clock_tree_built 1
  source $::env(RXLL_FLOW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_3_eco_tree_out.spef
  write_spef $spef
  foreach corner {slow fast typ} { read_spef -corner $corner $spef }
  file delete $spef
  set worst 0.0
  set typ [sta::find_scene typ]
  foreach pin [sta::all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} continue
    set vertex [lindex [$pin vertices] 0]
    set worst [expr {max($worst, [$vertex slew_scenes_string rise [list $typ] max 0 4])}]
  }
  puts [format "ECO tree apply: worst register clock-pin slew %.1f ps at typical" $worst]
  foreach corner {slow fast} {
    puts [format "ECO tree apply: %s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
