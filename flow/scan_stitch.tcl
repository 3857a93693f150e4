# RXLL scan chain stitching

set block [ord::get_db_block]

# Instance pins
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} { return $iterm }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { return [$iterm getNet] }
  }
  return NULL
}

# Find the driver of a net behind buffers and inverters
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return $driver }
    set net [input_net $driver]
  }
  return NULL
}

# Flops a few gates before a net
proc cone_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![$input isSpecial]} {
          lappend found {*}[cone_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Flop data pins a few gates after a net
proc cone_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend sinks $inst }
    } elseif {$depth > 0 && [output_pin $inst] ne "NULL" && [[output_pin $inst] getNet] ne "NULL"} {
      lappend sinks {*}[cone_sinks [[output_pin $inst] getNet] [expr {$depth - 1}]]
    }
  }
  return $sinks
}

# Trace a clock pin to its port through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set source [net_source $net]
    if {$source eq "NULL"} { return "" }
    if {[string match "*dbBTerm*" $source]} { return [$source getName] }
    if {![string match ICG* [[$source getMaster] getName]]} { return "" }
    set net [[$source findITerm CLK] getNet]
  }
}

# Flops by clock domain
set domain_chains {core_clk {0 16} rx_fclk_a {16 2} rx_fclk_b {18 2} cfg_clk {20 1}}
set flops {}
set domain_of {}
set unscanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    set port [clock_port $inst]
    if {![dict exists $domain_chains $port]} {
      error "[$inst getName] is clocked from '$port', which has no scan chain"
    }
    dict lappend flops $port $inst
    dict set domain_of [$inst getName] $port
  } elseif {[regexp {^DFF} $master_name]} {
    incr unscanned
  }
}
puts "Left $unscanned flops without scan (reset synchronizers)"

# Synchronizer first stages
# A flop fed from an asynchronous domain within a few gates, which feeds a flop
# of its own domain, is stitched just ahead of that flop, so no chain ends on a
# synchronizer's first stage. cfg_clk is in phase with core_clk.
set related {core_clk core cfg_clk core rx_fclk_a rx_fclk_a rx_fclk_b rx_fclk_b}
set leader {}
set paired {}
set fed_from_async {}
foreach {port insts} $flops {
  foreach inst $insts {
    if {[dict exists $paired $inst]} continue
    set foreign 0
    foreach source [cone_flops [[$inst findITerm D] getNet] 3] {
      set name [$source getName]
      set source_port [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : [clock_port $source]}]
      if {![dict exists $related $source_port] || [dict get $related $source_port] ne [dict get $related $port]} {
        set foreign 1
      }
    }
    if {!$foreign} continue
    dict set fed_from_async $inst 1
    foreach follower [cone_sinks [[$inst findITerm QN] getNet] 3] {
      set name [$follower getName]
      if {$follower ne $inst && ![dict exists $paired $follower] && [dict exists $domain_of $name]
          && [dict get $domain_of $name] eq $port} {
        dict set leader $name $inst
        dict set paired $inst 1
        dict set paired $follower 1
        break
      }
    }
  }
}
puts "Found [dict size $leader] flops fed from an asynchronous domain, each stitched ahead of the flop it feeds"

# Order units of flops by location
# Units are cut into columns of equal flop count, and each column is walked as
# a serpentine of narrow bands from south to north.
proc order_by_location {units columns} {
  set placed {}
  set total 0
  foreach unit $units {
    lassign [[lindex $unit end] getLocation] x y
    lappend placed [list $unit $x $y]
    incr total [llength $unit]
  }
  set placed [lsort -integer -index 1 $placed]
  set result {}
  set column {}
  set count 0
  set column_index 1
  foreach item $placed {
    lappend column $item
    incr count [llength [lindex $item 0]]
    if {$count >= $column_index * $total / double($columns) && $column_index < $columns} {
      lappend result $column
      set column {}
      incr column_index
    }
  }
  lappend result $column

  set ordered_columns {}
  foreach column $result {
    set column [lsort -integer -index 2 $column]
    set band_size 24
    set ordered {}
    for {set start 0} {$start < [llength $column]} {incr start $band_size} {
      set band [lsort -integer -index 1 [lrange $column $start [expr {$start + $band_size - 1}]]]
      if {($start / $band_size) % 2} { set band [lreverse $band] }
      foreach item $band { lappend ordered {*}[lindex $item 0] }
    }
    lappend ordered_columns $ordered
  }
  return $ordered_columns
}

# Scan port buffer beside its pin
proc port_buffer {block port master} {
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Chain input behind the port buffer
proc scan_in_net {block chain master} {
  set port "scan_in\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[output_pin [$iterm getInst]] getNet]
    }
  }
  set buffer [port_buffer $block $port $master]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Drive a scan output from the last flop, in place of its tie cell
proc drive_scan_out {block chain net master} {
  set port "scan_out\[$chain\]"
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver NULL
  foreach iterm [$old getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set buffer [port_buffer $block $port $master]
    $bterm disconnect
    set buffered [odb::dbNet_create $block "[$buffer getName]_out"]
    $bterm connect $buffered
    [$buffer findITerm Y] connect $buffered
    [$buffer findITerm A] connect $net
  }

  # Remove the tie cell once it drives nothing
  set tie NULL
  foreach iterm [$old getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set tie [$iterm getInst] }
  }
  if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
    if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
      set used 0
      foreach iterm [$tie getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
}

# Stitch the chains
# Port buffers take the threshold of the scan flops.
set vt [lindex [split [[[lindex [dict get $flops core_clk] 0] getMaster] getName] _] end]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {port range} $domain_chains {
  lassign $range first_chain chains
  set leaders [dict values $leader]
  set units {}
  foreach inst [dict get $flops $port] {
    if {$inst in $leaders} continue
    if {[dict exists $leader [$inst getName]]} {
      lappend units [list [dict get $leader [$inst getName]] $inst]
    } else {
      lappend units [list $inst]
    }
  }
  set chain $first_chain
  foreach stitched [order_by_location $units $chains] {
    # Move a last flop fed from an asynchronous domain to the head of the chain
    for {set turn 0} {$turn < [llength $stitched] && [dict exists $fed_from_async [lindex $stitched end]]} {incr turn} {
      set stitched [linsert [lrange $stitched 0 end-1] 0 [lindex $stitched end]]
    }
    set net [scan_in_net $block $chain $buffer_master]
    foreach inst $stitched {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    drive_scan_out $block $chain $net $buffer_master
    puts $report "chain $chain $port [llength $stitched]"
    foreach inst $stitched {
      puts $report "  [$inst getName]"
    }
    puts [format "Stitched chain %2d on %-9s with %5d flops" $chain $port [llength $stitched]]
    incr chain
  }
}
close $report

# Connect the supply pins of the cells added in this stage
global_connect
