# RXLL pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Port bits by name pattern
proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly between two points of an edge, each on a routing track
proc place_row {pins edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {($to - $from) * $dbu / double([llength $pins])}]
  if {$step < $pitch} {
    error "[llength $pins] pins do not fit on the $edge edge between $from and $to um"
  }
  set index 0
  foreach pin $pins {
    set position [expr {$from * $dbu + ($index + 0.5) * $step}]
    set position [expr {($first + round(($position - $first) / $pitch) * $pitch) / double($dbu)}]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    set size [expr {$edge eq "north" || $edge eq "south" ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Placed %3d pins on the %s edge from %.2f to %.2f um" [llength $pins] $edge $from $to]
}

# North edge
# The core clock and reset take the middle, with the protocol layer around them
# and the transmit link layer east of that.
set middle_x [expr {($die_lx + $die_ux) / 2.0}]
set pitch 0.144
set protocol [concat [port_bits $block pl_crd_*] [port_bits $block pl_msg_*]]
set half [expr {[llength $protocol] / 2}]
set protocol_lx [expr {$middle_x - ($half + 1) * $pitch}]
set protocol_ux [expr {$middle_x + ([llength $protocol] - $half + 1) * $pitch}]
place_row [lrange $protocol 0 [expr {$half - 1}]] north M5 $protocol_lx [expr {$middle_x - $pitch}]
place_row {core_clk core_rst_n} north M5 [expr {$middle_x - $pitch}] [expr {$middle_x + $pitch}]
place_row [lrange $protocol $half end] north M5 [expr {$middle_x + $pitch}] $protocol_ux

set link [port_bits $block tl_*]
place_row $link north M5 $protocol_ux [expr {$protocol_ux + [llength $link] * $pitch}]

# South edge
# Each PHY half keeps its lanes in order, west to east, with its clock, reset
# and valid between lanes 4 and 5.
foreach side {a b} from [list $die_lx $middle_x] to [list $middle_x $die_ux] {
  set lanes {}
  for {set bit 0} {$bit < 160} {incr bit} {
    lappend lanes "phy_${side}_data\[$bit\]"
  }
  set pins [concat [lrange $lanes 0 79] rx_fclk_$side rx_rst_${side}_n phy_${side}_valid [lrange $lanes 80 159]]
  set margin [expr {($to - $from) / 40.0}]
  place_row $pins south M5 [expr {$from + $margin}] [expr {$to - $margin}]
}

# West and east edges, below the payload row
set payload_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set side_middle [expr {($core_ly + $core_uy - $payload_height) / 2.0}]

# Place AXI4-Lite on the west edge, with its clock and reset in the middle.
set axi [port_bits $block s_axi_*]
set half [expr {[llength $axi] / 2}]
set axi [concat [lrange $axi 0 [expr {$half - 1}]] cfg_clk cfg_rst_n [lrange $axi $half end]]
set span [expr {[llength $axi] * $pitch}]
place_row $axi west M4 [expr {$side_middle - $span / 2.0}] [expr {$side_middle + $span / 2.0}]

# Place the test controls and each chain's scan in and out together on the east edge.
set test {scan_en test_mode}
for {set chain 0} {$chain < 21} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set span [expr {[llength $test] * 2 * $pitch}]
place_row $test east M4 [expr {$side_middle - $span / 2.0}] [expr {$side_middle + $span / 2.0}]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
puts "All [llength [$block getBTerms]] ports placed"
