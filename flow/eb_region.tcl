# RXLL elastic-buffer bands

# Keep each half's capture flops and elastic-buffer storage in a band along the south edge, under
# that half's own PHY pins. Left to the placer, half B's storage spread over 131 um and into half
# A, and its clock gates' leaves came up to 37 ps after the capture flops at FF, so the writes from
# capture to storage needed hold buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_density 0.45

foreach half {a b} {
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "^u_capture_${half}\\.|^u_eb_${half}\\.entry" $name]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $members] < 1600} {
    error "elastic-buffer band: half [string toupper $half] has [llength $members] capture and storage cells"
  }

  # Span the half's PHY pins in x
  # The pins are placed after this step, so the span follows pins.tcl: each half of the south
  # edge, less a fortieth of it at either end.
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set from [expr {$half eq "a" ? [$die xMin] : $middle}]
  set to [expr {$half eq "a" ? $middle : [$die xMax]}]
  set margin [expr {($to - $from) / 40}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set lx [expr {max($from + $margin, [$core xMin])}]
  set ux [expr {min($to - $margin, [$core xMax])}]

  # Snap the band to whole sites, or the detailed placer leaves cells across its edges
  set lx [expr {[$core xMin] + (($lx - [$core xMin] + $site - 1) / $site) * $site}]
  set ux [expr {[$core xMin] + (($ux - [$core xMin]) / $site) * $site}]

  # Make the band as tall as its cells need at the band density, in whole rows
  set rows [expr {int(ceil($area / $band_density / ($ux - $lx) / $row_height))}]
  set ly [$core yMin]
  set uy [expr {$ly + $rows * $row_height}]

  set region [odb::dbRegion_create $block eb_band_$half]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region eb_band_$half]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Elastic-buffer band %s: %d cells, %.0f um2, x %.2f to %.2f um, y %.2f to %.2f um (%d rows)" \
    [string toupper $half] [llength $members] [expr {$area / $dbu / $dbu}] [expr {$lx / double($dbu)}] \
    [expr {$ux / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$uy / double($dbu)}] $rows]
}
