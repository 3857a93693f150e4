# RXLL clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire (51 ohm/um) stands for M2 and M3, and the trees are routed from M5 up.
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# The builder would give the macros a tree of their own and clock them far ahead of the registers,
# so they are hung on the register tree after it is built.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      puts "Detached [$inst getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName]"
      $iterm disconnect
    }
  }
}

# Place the capture flops
# Each lane's 16 flops go in a block of four rows by four just above the lane's pins, and the valid
# flop above its own pin.
set core_ly [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach half {a b} {
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_capture_${half}\\.lane\\\[(\\d+)\\\]\\.data_q\\\[(\\d+)\\\]" $name -> lane bit]} {
      set first [$block findBTerm "phy_${half}_data\[[expr {16 * $lane}]\]"]
      set last [$block findBTerm "phy_${half}_data\[[expr {16 * $lane + 15}]\]"]
      set center [expr {([[$first getBBox] xMin] + [[$last getBBox] xMax]) / 2}]
      set width [[$inst getMaster] getWidth]
      set x [expr {$center + ($bit % 4 - 2) * $width}]
      set y [expr {$core_ly + (1 + $bit / 4) * $row_height}]
    } elseif {[regexp "^u_capture_${half}\\.valid_q" $name]} {
      set pin [$block findBTerm "phy_${half}_valid"]
      set x [expr {[[$pin getBBox] xMin] - [[$inst getMaster] getWidth] / 2}]
      set y [expr {$core_ly + 5 * $row_height}]
    } else {
      continue
    }
    $inst setLocation [expr {$x - $x % $site_width}] $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "Placed $count capture flops of half [string toupper $half]"
}

# Legalize the moved flops
detailed_placement

# Hold the forwarded-clock loads apart
# The forwarded trees are built by hand after the core tree, so every load of each forwarded clock
# pin waits on a net that no clock reaches while the builder runs.
foreach half {a b} {
  set root [[$block findBTerm rx_fclk_$half] getNet]
  set held [odb::dbNet_create $block rx_fclk_${half}_held]
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $held
  }
  puts "Held [llength [$held getITerms]] loads of rx_fclk_$half"
}
