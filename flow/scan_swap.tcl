# RXLL scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en drives nothing in the netlist"
}

# Swap each plain flop for the scan flop of the same drive and threshold.
# ASAP7 has no scan twin for DFFHQx4 or for flops with an asynchronous reset,
# so those are counted and left in place.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^DFF|^SDF} $master_name] && ![string match SDFH* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  # Record the flop's nets, then put a scan flop of the same name in its place.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  $scan setDoNotTouch $dont_touch
  incr swapped
}

puts "Swapped $swapped flops to SDFH"
dict for {master_name count} $kept {
  puts "Kept $count $master_name without scan"
}

# Band the elastic buffers
source $::env(RXLL_ROOT)/flow/eb_region.tcl
