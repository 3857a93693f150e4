# RXLL macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find one macro by its master and the last name in its instance path
proc find_macro {block master_name path_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp "(^|\[./\])${path_name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name under $path_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap down to a grid that starts at origin
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set payload {}
foreach name {u_pay0 u_pay1 u_pay2 u_pay3} {
  lappend payload [find_macro $block fakeram7_64x256 $name]
}
set tag0 [find_macro $block fakeram7_64x28 u_tag0]
set tag1 [find_macro $block fakeram7_64x28 u_tag1]

set payload_master [[lindex $payload 0] getMaster]
set payload_width [expr {[$payload_master getWidth] / double($dbu)}]
set payload_height [expr {[$payload_master getHeight] / double($dbu)}]
set tag_master [$tag0 getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# Macro pins sit on the M4 track pitch, so origins go on that pitch in y and on the site pitch in x.
set site_pitch [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

# Payload row, flush with the north core edge
# u_pay0 and u_pay3 take the outer corners, and each faces a pin channel of its own.
set pin_channel 18.0
set row_y [snap [expr {$core_uy - $payload_height}] 0 $track_pitch]
set pay0_x [snap $core_lx $core_lx $site_pitch]
set pay1_x [snap [expr {$pay0_x + $payload_width + $pin_channel}] $core_lx $site_pitch]
set pay3_x [snap [expr {$core_ux - $payload_width}] $core_lx $site_pitch]
set pay2_x [snap [expr {$pay3_x - $pin_channel - $payload_width}] $core_lx $site_pitch]

# Mirror the west pair so that every pin edge faces a channel or the central gap.
set placements [list \
  [lindex $payload 0] $pay0_x $row_y MY \
  [lindex $payload 1] $pay1_x $row_y MY \
  [lindex $payload 2] $pay2_x $row_y R0 \
  [lindex $payload 3] $pay3_x $row_y R0]

# Tag macros in the central gap
# u_tag0 faces the port A payload to the west, u_tag1 the port B payload to the east.
set gap_west [expr {$pay1_x + $payload_width}]
set gap_east $pay2_x
set tag_x [snap [expr {($gap_west + $gap_east - $tag_width) / 2.0}] $core_lx $site_pitch]
set tag0_y [snap [expr {$core_uy - $tag_height}] 0 $track_pitch]
set tag_spacing [expr {4 * $::env(MACRO_ROWS_HALO_Y)}]
set tag1_y [snap [expr {$tag0_y - $tag_spacing - $tag_height}] 0 $track_pitch]
lappend placements $tag0 $tag_x $tag0_y R0 $tag1 $tag_x $tag1_y MY

# Place and fix
foreach {inst x y orient} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %-28s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "Central gap %.3f um, pin channels %.3f and %.3f um" [expr {$gap_east - $gap_west}] \
  [expr {$pay1_x - $pay0_x - $payload_width}] [expr {$pay3_x - $pay2_x - $payload_width}]]
