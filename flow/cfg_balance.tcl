# RXLL cfg_clk balance

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port [$block findBTerm cfg_clk]
set port_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
set stage_x [expr {[[$block getCoreArea] xMin] + 2 * [$block getDbUnitsPerMicron]}]

# Measure both trees at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set cfg_mean [mean_clock_arrival cfg_clk slow]
puts [format "cfg_clk balance: core_clk mean %.1f ps, cfg_clk mean %.1f ps" $core_mean $cfg_mean]

# Add delay stages at the cfg_clk root until the means meet
# Each stage goes between the pin and the tree, so every cfg_clk register moves alike. The stages
# are legalized afterwards, since the estimate needs only their rough place.
set stage 0
set stage_delay 0.0
set batch 1
while {$core_mean - $cfg_mean > $stage_delay / 2} {
  if {$stage + $batch > 24} {
    error "cfg_clk balance: [format %.1f [expr {$core_mean - $cfg_mean}]] ps short, over 24 stages needed"
  }
  for {set count 0} {$count < $batch} {incr count} {
    incr stage
    set root [$port getNet]
    set net [odb::dbNet_create $block clknet_cfg_clk_delay_$stage]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    set inst [odb::dbInst_create $block $stage_master cfg_clk_delay_$stage]
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    $inst setLocation $stage_x [expr {int($port_y)}]
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  set before $cfg_mean
  set cfg_mean [mean_clock_arrival cfg_clk slow]
  set stage_delay [expr {($cfg_mean - $before) / $batch}]
  puts [format "cfg_clk balance: %d stages, %.1f ps each, cfg_clk mean %.1f ps" $stage $stage_delay $cfg_mean]
  if {$stage_delay < 1.0} {
    error "cfg_clk balance: a stage adds [format %.1f $stage_delay] ps"
  }

  # Size the next batch from the measured stage, one short so that it never overshoots
  set batch [expr {max(1, int(($core_mean - $cfg_mean) / $stage_delay - 0.5))}]
}
puts [format "cfg_clk balance: %d stages, cfg_clk mean less core_clk mean %.1f ps" $stage [expr {$cfg_mean - $core_mean}]]
