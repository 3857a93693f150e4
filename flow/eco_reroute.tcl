# RXLL router marker repair

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RXLL_ROOT)/flow/eco_route.tcl
load_design 5_route.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the markers of the last detailed route
# The ECO's buffer and setup sessions route again only when they change a cell, and then each
# writes a report of its own.
proc read_markers {report} {
  set markers {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $sources $x1 $y1 $x2 $y2 $layer]
    } elseif {[string trim $line] ne ""} {
      close $file
      error "ECO reroute: unread line in $report: $line"
    }
  }
  close $file
  return $markers
}

# The tree session (flow/eco_tree.tcl), which starts the ECO and deletes both ECO reports of an
# earlier run, also routes again when it edits the tree; the newest report holds the markers left.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} { error "ECO reroute: no router report $report" }
foreach eco_report [list $::env(REPORTS_DIR)/5_3_eco_tree_drc.rpt $::env(REPORTS_DIR)/5_6_eco_drc.rpt \
                      $::env(REPORTS_DIR)/5_6_eco_setup_drc.rpt] {
  if {[file exists $eco_report] && [file mtime $eco_report] >= [file mtime $report]} { set report $eco_report }
}
set markers [read_markers $report]
puts "ECO reroute: [llength $markers] markers in $report"
if {![llength $markers]} {
  puts "ECO reroute: no marker, the database is left as it is"
  exit
}

# Fence each marker off on its layer and take up the wires of its signal nets
# In run9 one M3 line end of a net under u_pay2 stayed 13 nm from the macro's obstruction through
# 60 router iterations. A small obstruction over the marker makes the router take another way, and
# it is removed again once the nets are routed.
global_route -start_incremental
set fences {}
set nets {}
foreach marker $markers {
  lassign $marker type sources x1 y1 x2 y2 layer_name
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "ECO reroute: no layer $layer_name" }
  set grow 0.05
  lappend fences [odb::dbObstruction_create $block $layer \
    [expr {int(round(($x1 - $grow) * $dbu))}] [expr {int(round(($y1 - $grow) * $dbu))}] \
    [expr {int(round(($x2 + $grow) * $dbu))}] [expr {int(round(($y2 + $grow) * $dbu))}]]
  set signal 0
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    # The report escapes brackets, which the list reading may already have removed
    set net NULL
    foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
      if {$net eq "NULL"} { set net [$block findNet $candidate] }
    }
    if {$net eq "NULL"} { error "ECO reroute: no net $name" }
    if {[$net isSpecial]} continue
    incr signal
    if {$net ni $nets} { lappend nets $net }
  }
  if {!$signal} { error "ECO reroute: marker $type on $layer_name at ($x1, $y1) has no signal net" }
  puts "ECO reroute: $type on $layer_name at ($x1, $y1) between $sources"
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "ECO reroute: wire of [$net getName] taken up"
}
global_route -end_incremental
eco_detailed_route $::env(REPORTS_DIR)/5_7_eco_drc.rpt
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# Fail unless the router left no marker and every signal net has a wire
set left [read_markers $::env(REPORTS_DIR)/5_7_eco_drc.rpt]
if {[llength $left]} { error "ECO reroute: [llength $left] markers left after rerouting" }
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "ECO reroute: net [$net getName] has no wire"
    incr unrouted
  }
}
if {$unrouted} { error "ECO reroute: $unrouted nets have no wire" }
puts "ECO reroute: [llength $nets] nets routed again, no marker left"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
