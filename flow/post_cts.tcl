# RXLL clock tree completion and timing repair

set block [ord::get_db_block]

# Build the forwarded-clock trees
source $::env(RXLL_ROOT)/flow/capture_tree.tcl

# Find the register leaves of the core tree
# The walk follows buffers only, so no SRAM lands behind a clock gate. The builder's dummy loads
# are buffers without an output net.
set leaves {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend nets $output
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
puts "Found [llength $leaves] register leaves on the core_clk tree"

# Hang each SRAM on a buffer of its own beside the nearest leaf
# The new buffer is driven from the net one level above that leaf and has the leaf's master, so the
# SRAM is clocked a little ahead of the registers, which gives its inputs hold margin. It starts
# 2.5 um out from the pin, past the macro's keep-out, and is legalized from there.
# A leaf counts only when the driver of that net reaches the new buffer without a macro across the
# way: u_pay3's clock pin faces the u_pay2-u_pay3 channel, whose leaves are fed from u_pay2's west
# edge, and the router took that feed round u_pay2's south side, about 170 um, which delayed the
# SRAM's clock by about 90 ps at FF and left its inputs 13.4 ps short of hold at global route (a
# probe of run14's first global route). Without such a leaf the nearest leaf serves.
set offset [expr {int(2.5 * [$block getDbUnitsPerMicron])}]
set reach [expr {int(5.0 * [$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
# The net that feeds a leaf's SRAM buffer
proc sram_feed {leaf} {
  set input [[$leaf findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
  }
  return $input
}
# Whether a macro lies across the box between two points, by more than reach both ways
proc macro_across {x0 y0 x1 y1 boxes reach} {
  set lx [expr {min($x0, $x1)}]
  set hx [expr {max($x0, $x1)}]
  set ly [expr {min($y0, $y1)}]
  set hy [expr {max($y0, $y1)}]
  foreach box $boxes {
    set ox [expr {min($hx, [$box xMax]) - max($lx, [$box xMin])}]
    set oy [expr {min($hy, [$box yMax]) - max($ly, [$box yMin])}]
    if {$ox > $reach && $oy > $reach} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] ne "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set site_x [expr {$pin_x + $side * $offset}]
    set site_y [expr {$pin_y - $offset}]
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
      set feed [[sram_feed $leaf] getFirstOutput]
      if {$feed eq "NULL"} continue
      lassign [[$feed getInst] getLocation] feed_x feed_y
      if {[macro_across $feed_x $feed_y $site_x $site_y $macro_boxes $reach]} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $nearest
      set best_distance $nearest_distance
    }
    set name [string map {\\ ""} [$inst getName]]
    regsub {\.u_ram$} $name "" name
    set net [odb::dbNet_create $block clknet_sram_clock_[lindex [split $name .] end]]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_[lindex [split $name .] end]]
    set input [sram_feed $best]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $site_x $site_y
    $buffer setPlacementStatus PLACED
    puts [format "Hung %s on %s beside %s, %.1f um away, fed from %s%s" [$inst getName] [$net getName] \
      [$best getName] [expr {$best_distance / 1000.0}] [[[$input getFirstOutput] getInst] getName] \
      [expr {$best ne $nearest ? " (the nearest leaf, [$nearest getName], is fed across a macro)" : ""}]]
  }
}

# Legalize the new clock buffers
detailed_placement

# Balance the core tree's leaves and the forwarded trees' other registers, then cfg_clk to the core
# tree, each against latencies that propagate through the built trees
# From here the clock wires are estimated at the platform's figure again: in run3 the tree builder's
# M5 estimate (cts.tcl) put the tree's skew at 54 ps, the platform's at 89 ps and the routed tree
# read 113 ps, with the same late branch.
source $::env(PLATFORM_DIR)/setRC.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(RXLL_ROOT)/flow/core_balance.tcl
if {[catch {core_balance::run} message]} {
  puts $::errorInfo
  error "core_clk balance: $message"
}
source $::env(RXLL_ROOT)/flow/fclk_balance.tcl
detailed_placement
source $::env(RXLL_ROOT)/flow/cfg_balance.tcl
detailed_placement

# Regroup each scan chain by clock leaf, now that the leaves are final, so that shift
# hops between leaves, and the hold buffers they need, are few
source $::env(RXLL_ROOT)/flow/scan_reorder.tcl
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} { lappend scan_chains $chain core_clk }
lappend scan_chains 16 rx_fclk_a 17 rx_fclk_a 18 rx_fclk_b 19 rx_fclk_b 20 cfg_clk
if {[catch {scan_reorder::run $scan_chains} message]} {
  puts $::errorInfo
  error "scan reorder: $message"
}

# Read the constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {core_clk cfg_clk rx_fclk_a rx_fclk_b} {
  puts [format "Clock %s: mean arrival %.1f ps slow, %.1f ps fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Repair hold with margin, then setup
# Hold is mended with the kit's delay cells, which the platform bars with its other fractional-drive
# cells. One HB4xp67 gives about 35 ps at FF, where a BUFx2 gives 13, and the SRAM inputs need 50 ps
# of hold, so a chain of three buffers becomes one cell. They are barred again for the setup repair,
# which must not take buffers out: in a probe it removed a delay cell from a scan input for 20 ps.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
repair_timing_helper -setup -skip_buffer_removal
detailed_placement
global_connect

# Report the repaired timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
