# RXLL placement congestion

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
puts "Reading $odb"
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Route the placed design globally, with the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
write_guides $::env(REPORTS_DIR)/3_place.guide

# Write outlines for the layout picture
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/3_place_boxes.tsv w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out "$kind\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^fakeram} { set kind macro }
    {^(SDF|DFF)} { set kind flop }
    {^ICG} { set kind gate }
    {^(BUF|INV|HB)} { set kind buffer }
    {^TAPCELL} { set kind tap }
    default { set kind logic }
  }
  set box [$inst getBBox]
  puts $out "$kind\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$bterm getName]"
  }
}
close $out
puts "Wrote guides and outlines to $::env(REPORTS_DIR)"
