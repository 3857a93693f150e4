# RXLL forwarded-clock trees

set block [ord::get_db_block]
set core_ly [[$block getCoreArea] yMin]
set spine_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set lane_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# The storage branch (root, clock gates and leaves) is SLVT: with LVT it clocked the storage flops
# 65 ps after the capture flops at SS and 35 ps at FF in run13, and the capture-to-storage writes
# took 294 hold delay cells. In SLVT the gap at the tree step fell from 29.5 to 21.3 ps at FF and
# the delay cells there from 236 to 20 (runs/run14.rst). The capture tree keeps its LVT cells, so
# its insertion is unchanged.
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

# Create a placed clock buffer and its output net
# The net must not share the buffer's name, or a SPEF reader takes its nodes for the buffer's pins.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Split clock pins into columns of at most size pins, each on a leaf buffer at its centre
proc clock_leaves {prefix master input pins size} {
  set sorted {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend sorted [list $x $y $pin]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set count [expr {([llength $sorted] + $size - 1) / $size}]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * [llength $sorted] / $count}]
    set last [expr {($group + 1) * [llength $sorted] / $count - 1}]
    set members [lrange $sorted $first $last]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set net [clock_buffer ${prefix}_$group $master $input \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach member $members {
      [lindex $member 2] disconnect
      [lindex $member 2] connect $net
    }
  }
  return $count
}

# Split clock pins into clusters of at most size pins within reach um of the cluster's first
# pin, taken in order of x, each on a leaf buffer at its centre
proc clock_clusters {prefix master input pins size reach} {
  set reach [expr {int($reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sorted {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend sorted [list $x $y $pin]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set clusters {}
  while {[llength $sorted]} {
    set first [lindex $sorted 0]
    set members {}
    set rest {}
    foreach member $sorted {
      set distance [expr {abs([lindex $member 0] - [lindex $first 0]) + abs([lindex $member 1] - [lindex $first 1])}]
      if {[llength $members] < $size && $distance <= $reach} {
        lappend members $member
      } else {
        lappend rest $member
      }
    }
    lappend clusters $members
    set sorted $rest
  }
  set group 0
  foreach members $clusters {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set net [clock_buffer ${prefix}_$group $master $input \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach member $members {
      [lindex $member 2] disconnect
      [lindex $member 2] connect $net
    }
    incr group
  }
  return $group
}

foreach half {a b} {
  set port [$block findBTerm rx_fclk_$half]
  set root [$port getNet]
  set held [$block findNet rx_fclk_${half}_held]

  # Sort the held loads into capture flops, clock gates and other registers
  set lanes [dict create]
  set gates {}
  set others {}
  foreach iterm [$held getITerms] {
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_capture_${half}\\.lane\\\[(\\d+)\\\]\\.data_q" $name -> lane]} {
      dict lappend lanes $lane $iterm
    } elseif {[regexp "^u_capture_${half}\\.valid_q" $name]} {
      set valid $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[dict size $lanes] != 10 || ![info exists valid]} {
    error "forwarded tree: half [string toupper $half] has [dict size $lanes] capture lanes and no valid flop"
  }

  # Place the spine driver over the clock pin
  set pin_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
  set spine [clock_buffer capture_${half}_spine $spine_master $root $pin_x $core_ly]

  # Place one buffer at each lane's flops
  set nearest ""
  foreach lane [lsort -integer [dict keys $lanes]] {
    set pins [dict get $lanes $lane]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set net [clock_buffer capture_${half}_lane_$lane $lane_master $spine $x [expr {$sum_y / [llength $pins]}]]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    if {$nearest eq "" || abs($x - $pin_x) < $nearest_distance} {
      set nearest $net
      set nearest_distance [expr {abs($x - $pin_x)}]
    }
  }

  # Hang the valid flop on the lane nearest the clock pin
  $valid disconnect
  $valid connect $nearest

  # Move each elastic-buffer gate to the middle of its flops and size it up
  # An ICGx1 far from its 162 flops gave clock slews of over 500 ps at the slow corner.
  set gate_x 0
  set gate_y 0
  foreach gate $gates {
    set inst [$gate getInst]
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $inst setLocation $x $y
    $inst swapMaster $gate_master
    incr gate_x $x
    incr gate_y $y
  }

  # Drive the gates and the other registers from one buffer at the gates' centre
  set storage [clock_buffer storage_${half}_root $root_master $root \
    [expr {$gate_x / [llength $gates]}] [expr {$gate_y / [llength $gates]}]]
  foreach gate $gates {
    $gate disconnect
    $gate connect $storage
  }

  # Give each gated net one level of leaves
  set leaves 0
  foreach gate $gates {
    set inst [$gate getInst]
    set gated [[$inst findITerm GCLK] getNet]
    set name [string map {\\ "" . _ \[ _ \] ""} [$inst getName]]
    regsub {_u_clock_gate_u_icg$} $name "" name
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    incr leaves [clock_leaves ${name}_leaf $leaf_master $gated $loads 32]
  }

  # Give the other registers leaves of their own
  # They are scattered from the pins to the storage, so a leaf takes at most four of them that lie
  # within 20 um of each other. Columns of four in x alone put a leaf between the reset synchronizer
  # at the pins and registers up at the storage, with 165 ps of clock slew at TT in run2.
  # They hang from a branch of their own, which the balance after the tree delays to the storage
  # flops' arrival: the one ICG stage that the storage flops see put them 50 ps ahead in run3.
  set other [clock_buffer storage_${half}_other $spine_master $storage \
    [expr {$gate_x / [llength $gates]}] [expr {$gate_y / [llength $gates]}]]
  set other_leaves [clock_clusters storage_${half}_leaf $leaf_master $other $others 4 20.0]
  odb::dbNet_destroy $held
  puts "Built the rx_fclk_$half tree: 10 lane buffers (valid on [$nearest getName]),\
    [llength $gates] gates with $leaves leaves, [llength $others] other registers on $other_leaves leaves"
}
