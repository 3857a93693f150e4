# RXLL cell counts and areas

read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core area
set core [$block getCoreArea]
puts [format "measure: core_area_um2 %.3f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

# Count and sum the cells by class and threshold
# Taps, fillers and decaps carry no logic, so they are counted apart.
set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[regexp {^TAPCELL} $name]} {
    set class tap
  } elseif {[regexp {^(FILLER|DECAP)} $name] || [$master isFiller]} {
    set class filler
  } else {
    set class logic
  }
  set vt none
  regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt
  dict incr count $class,$vt
  if {![dict exists $area $class,$vt]} { dict set area $class,$vt 0.0 }
  dict set area $class,$vt [expr {[dict get $area $class,$vt] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach key [lsort [dict keys $count]] {
  puts [format "measure: cells %s %d %.3f" $key [dict get $count $key] [dict get $area $key]]
}
