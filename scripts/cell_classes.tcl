# RXLL cell and hold-buffer classes

read_db $::env(CLASS_ODB)
set block [ord::get_db_block]
set stage $::env(CLASS_STAGE)
set out $::env(CLASS_OUT)

# Follow a hold buffer's output through combinational cells to the register and macro pins it reaches
proc final_sinks {inst {depth 0}} {
  set sinks {}
  if {$depth > 12} { return {} }
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$load getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        lappend sinks {*}[final_sinks $load [expr {$depth + 1}]]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend sinks $bterm
    }
  }
  return [lsort -unique $sinks]
}

proc is_hold {name} {
  return [regexp {^(hold\d+|scan_hold\d*)$} $name]
}

# Name the class of the endpoints a hold buffer delays
# A buffer that reaches several classes is counted once, in the first class of this order.
proc hold_class {inst} {
  set classes {}
  foreach sink [final_sinks $inst] {
    if {[string match "*dbBTerm*" $sink]} {
      lappend classes port
      continue
    }
    set load [$sink getInst]
    set pin [[$sink getMTerm] getName]
    set name [string map {\\ ""} [$load getName]]
    if {[[$load getMaster] isBlock]} {
      lappend classes sram
    } elseif {$pin eq "SI"} {
      lappend classes scan
    } elseif {[regexp {^u_eb_[ab]\.entry} $name] && $pin eq "D"} {
      lappend classes storage
    } else {
      lappend classes other
    }
  }
  foreach class {scan storage sram port other} {
    if {$class in $classes} { return $class }
  }
  return unloaded
}

# Count every placed cell by class
set counts [dict create]
foreach class {sequential combinational clock hold eco physical macro} { dict set counts $class 0 }
set holds [dict create]
foreach class {scan storage sram port other unloaded} { dict set holds $class 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    dict incr counts physical
  } elseif {[is_hold $name]} {
    dict incr counts hold
    dict incr holds [hold_class $inst]
  } elseif {[string match eco_* $name]} {
    dict incr counts eco
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    dict incr counts sequential
  } else {
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [string match ICG* $master_name]} {
      dict incr counts clock
    } else {
      dict incr counts combinational
    }
  }
}

# Write both tables
set logic 0
foreach class {sequential combinational clock hold eco} { incr logic [dict get $counts $class] }
set file [open $out w]
puts $file "stage,table,class,count"
foreach class {sequential combinational clock hold eco} {
  puts $file "$stage,cells,$class,[dict get $counts $class]"
}
puts $file "$stage,cells,logic,$logic"
foreach class {physical macro} {
  puts $file "$stage,cells,$class,[dict get $counts $class]"
}
foreach class {scan storage sram port other unloaded} {
  puts $file "$stage,hold,$class,[dict get $holds $class]"
}
close $file
puts "cell classes at $stage: [join [lmap {class count} $counts {list $class $count}] {, }]"
puts "hold buffers at $stage: [join [lmap {class count} $holds {list $class $count}] {, }]"
if {[dict get $holds unloaded] > 0} {
  error "cell classes: [dict get $holds unloaded] hold buffers drive nothing"
}
