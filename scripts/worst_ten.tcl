# Worst setup paths at SS or hold paths at FF of the final netlist, one corner a session
# (the kit's Liberty is in ps, so slacks are read in ps)
#
# Reads the hand-off netlist and SDC of one mode (make views) and the parasitics of one corner,
# and writes the COUNT worst endpoints as start,end,slack_ps. One corner is loaded per session,
# as sign-off does. Used for the run records; it stops on a missing file, an unlinked netlist,
# unannotated nets or fewer paths than asked.

foreach key {WORST_NETLIST WORST_SDC WORST_SPEF WORST_CORNER WORST_COUNT WORST_OUT PLATFORM_DIR} {
  if {![info exists ::env($key)]} { puts "worst_ten: $key is not set"; exit 1 }
}
set corner $::env(WORST_CORNER)
set count $::env(WORST_COUNT)
switch $corner {
  SS { set delay max }
  FF { set delay min }
  default { puts "worst_ten: corner $corner is neither SS nor FF"; exit 1 }
}
foreach file [list $::env(WORST_NETLIST) $::env(WORST_SDC) $::env(WORST_SPEF)] {
  if {![file readable $file]} { puts "worst_ten: cannot read $file"; exit 1 }
}

suppress_msg 1212
set nldm $::env(PLATFORM_DIR)/lib/NLDM
# The platform's dated files (config.mk's *_NLDM_LIB_FILES_T); the kit holds a later SIMPLE too
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries {*}[glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
if {[llength $libraries] != 15} {
  puts "worst_ten: found [llength $libraries] of the 15 $corner libraries in $nldm"
  exit 1
}
foreach library [concat $libraries $nldm/fakeram7_64x256.lib $nldm/fakeram7_64x28.lib] {
  read_liberty $library
}
read_verilog $::env(WORST_NETLIST)
link_design rxll
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(WORST_SPEF)
puts "worst_ten: $corner, [llength [get_cells *]] instances"
# Drivers without parasitics count unless they drive nothing (the tree's dummy loads, unread
# SRAM outputs)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "worst_ten: the parasitic annotation report was not read"
  exit 1
}
set dangling 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    puts "worst_ten: unannotated driver $name is not a pin or port"
    exit 1
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} { incr dangling } else { lappend missing $name }
}
puts "worst_ten: $unannotated drivers without parasitics, $dangling of them driving nothing"
if {$dangling + [llength $missing] != $unannotated} {
  puts "worst_ten: read [expr {$dangling + [llength $missing]}] of the $unannotated unannotated drivers"
  exit 1
}
if {[llength $missing]} {
  puts "worst_ten: [llength $missing] drivers with loads have no parasitics, first [lindex $missing 0]"
  exit 1
}

set rows {}
foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend rows [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
set rows [lsort -real -index 2 $rows]
if {[llength $rows] < $count} {
  puts "worst_ten: found [llength $rows] paths, fewer than $count"
  exit 1
}
set out [open $::env(WORST_OUT) w]
puts $out "corner,start,end,slack_ps"
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row start end slack
  puts $out [format "%s,%s,%s,%.1f" $corner $start $end $slack]
}
close $out
puts "worst_ten: wrote [file tail $::env(WORST_OUT)]"
