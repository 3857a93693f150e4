# RXLL scan chain reorder by clock leaf, after the clock trees are built
#
# Chains are stitched by location after global placement, before any tree
# exists. A hop from one clock leaf to another in shift has the two leaves'
# skew against it, and hold repair then puts buffers on the scan input. Here
# each chain keeps its flops, but they are regrouped so that flops on one leaf
# net follow each other: the chain changes leaf only between groups. The walk
# starts at the stitched chain's first flop, goes on to the nearest flop of a
# group not yet visited, and takes each group's flops nearest first.
#
# A flop fed from another clock domain (a synchronizer's first stage) stays
# just ahead of the flop that follows it in the stitched chain, as it was
# stitched. The chain's last flop stays last, since repair can buffer its
# output for scan_out and for functional loads on one net; the first version
# moved that path to another flop and broke the function (run7). The script
# fails unless every pin other than SI keeps its net.

namespace eval scan_reorder {
  variable block
  variable related {core_clk core cfg_clk core rx_fclk_a rx_fclk_a rx_fclk_b rx_fclk_b}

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

  # The driver of a net behind buffers and inverters: a port or an instance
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

  # The clock port of a flop, through the tree's buffers and clock gates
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

  # A flop fed from a clock domain unrelated to its own within three gates
  proc fed_from_async {inst port} {
    variable related
    foreach source [cone_flops [[$inst findITerm D] getNet] 3] {
      set source_port [clock_port $source]
      if {![dict exists $related $source_port] || [dict get $related $source_port] ne [dict get $related $port]} {
        return 1
      }
    }
    return 0
  }

  # What a net reaches through buffers and inverters: the scan inputs it feeds,
  # each as {flop net}, and the scan output port, as {port net}
  proc reach {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $net]
      } elseif {$depth > 0 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [[output_pin $inst] getNet]
        if {$out ne "NULL"} { lappend found {*}[reach $out [expr {$depth - 1}]] }
      }
    }
    return $found
  }

  # The flops of a chain in order, with the net that the first flop's SI pin is on
  proc trace {chain} {
    variable block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set entry ""
    set seen {}
    while {1} {
      set found [reach $net 16]
      if {[llength $found] != 1} {
        error "chain $chain: net [$net getName] reaches [llength $found] scan inputs or outputs, after [llength $flops] flops"
      }
      lassign [lindex $found 0] flop si_net
      if {$flop eq "port"} {
        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        if {$si_net ne $port_net} { error "chain $chain ends on [$si_net getName], not on scan_out\[$chain\]" }
        break
      }
      if {$entry eq ""} { set entry $si_net }
      if {[dict exists $seen [$flop getName]]} { error "chain $chain loops at [$flop getName]" }
      dict set seen [$flop getName] 1
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {![llength $flops]} { error "chain $chain holds no flop" }
    return [list $entry $flops]
  }

  # Remove a buffer or inverter left without loads, and any left so before it
  proc sweep {net} {
    variable block
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
      if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} return
      set input [input_net $driver]
      puts "Scan reorder: removed [$driver getName], which drove nothing"
      variable swept
      lappend swept [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }

  # The leaf that clocks a flop: its clock net, which one tree buffer or clock gate drives
  proc leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock net" }
    return [$net getName]
  }

  # Leaf changes along a list of flops
  proc hops {flops} {
    set count 0
    set previous ""
    foreach flop $flops {
      set current [leaf $flop]
      if {$previous ne "" && $current ne $previous} { incr count }
      set previous $current
    }
    return $count
  }

  # Summed distance of the hops from each flop to the next, in um
  proc length {flops} {
    variable block
    set total 0
    set previous ""
    foreach flop $flops {
      lassign [$flop getLocation] x y
      if {$previous ne ""} {
        lassign $previous px py
        incr total [expr {abs($x - $px) + abs($y - $py)}]
      }
      set previous [list $x $y]
    }
    return [expr {$total / double([$block getDbUnitsPerMicron])}]
  }

  # Every signal pin's net, but for scan inputs: {instance {pin net ...} ...}
  proc connections {} {
    variable block
    set result {}
    foreach inst [$block getInsts] {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getName] eq "SI"} continue
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      dict set result [$inst getName] $pins
    }
    return $result
  }

  # Fail unless only scan inputs changed, and only the swept buffers are gone
  proc check_connections {before} {
    variable swept
    set after [connections]
    set changed 0
    dict for {name pins} $before {
      if {![dict exists $after $name]} {
        if {$name ni $swept} {
          puts "Scan reorder: $name is gone"
          incr changed
        }
        continue
      }
      if {[dict get $after $name] ne $pins} {
        puts "Scan reorder: $name changed a pin other than SI: $pins -> [dict get $after $name]"
        incr changed
      }
    }
    if {[dict size $after] != [dict size $before] - [llength $swept]} {
      puts "Scan reorder: [dict size $after] instances for [dict size $before] less [llength $swept] swept"
      incr changed
    }
    if {$changed} { error "scan reorder changed the design beyond its scan inputs ($changed cells)" }
    puts "Scan reorder: every pin but SI kept its net on [dict size $after] instances"
  }

  proc run {chains} {
    variable block
    variable swept
    set block [ord::get_db_block]
    set swept {}
    set connected [connections]
    set total_before 0
    set total_after 0
    set total_length_before 0.0
    set total_length_after 0.0
    foreach {chain port} $chains {
      lassign [trace $chain] head flops

      # Units: single flops, and a synchronizer first stage with the flop after it
      set units {}
      set bound 0
      for {set i 0} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        if {[clock_port $flop] ne $port} {
          error "chain $chain: [$flop getName] is not on $port"
        }
        if {$i + 1 < [llength $flops] && [fed_from_async $flop $port]} {
          lappend units [list $flop [lindex $flops [expr {$i + 1}]]]
          incr i
          incr bound
        } else {
          lappend units [list $flop]
        }
      }

      # The last unit stays last: the path from its flop to scan_out can share
      # buffers with functional loads (repair buffers one net for both), so that
      # path is never moved to another flop.
      set last_unit [lindex $units end]
      set units [lrange $units 0 end-1]

      # Group by leaf, then walk: from where the chain stands, on to the nearest
      # flop of a group not yet visited, and through that group nearest first
      set groups {}
      foreach unit $units {
        dict lappend groups [leaf [lindex $unit end]] $unit
      }
      set ordered {}
      lassign [[lindex $flops 0] getLocation] at_x at_y
      set left [dict keys $groups]
      while {[llength $left]} {
        set best ""
        set best_distance 0
        foreach name $left {
          foreach unit [dict get $groups $name] {
            lassign [[lindex $unit 0] getLocation] x y
            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $name
              set best_distance $distance
            }
          }
        }
        set left [lsearch -all -inline -not -exact $left $best]
        set members [dict get $groups $best]
        while {[llength $members]} {
          set pick 0
          set pick_distance -1
          for {set i 0} {$i < [llength $members]} {incr i} {
            lassign [[lindex $members $i 0] getLocation] x y
            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
            if {$pick_distance < 0 || $distance < $pick_distance} {
              set pick $i
              set pick_distance $distance
            }
          }
          set unit [lindex $members $pick]
          set members [lreplace $members $pick $pick]
          lappend ordered {*}$unit
          lassign [[lindex $unit end] getLocation] at_x at_y
        }
      }
      lappend ordered {*}$last_unit
      if {[llength $ordered] != [llength $flops]} {
        error "chain $chain: reorder gave [llength $ordered] flops for [llength $flops]"
      }

      # Restitch: the first flop takes the old first flop's scan-in net, each later
      # flop the output of the one before, and the path to scan_out follows the last.
      set before [hops $flops]
      set after [hops $ordered]
      if {[lindex $ordered end] ne [lindex $flops end]} {
        error "chain $chain: the last flop moved"
      }
      set old_nets {}
      foreach flop $ordered {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
      }
      set net $head
      foreach flop $ordered {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }
      foreach old $old_nets { sweep $old }
      lassign [trace $chain] check_head check_flops
      if {$check_flops ne $ordered} { error "chain $chain: restitched chain does not trace as ordered" }
      set length_before [length $flops]
      set length_after [length $ordered]
      puts [format "Scan reorder: chain %2d on %-9s %4d flops, %3d leaves, %2d held pairs, leaf changes %4d -> %4d, hops %6.0f -> %6.0f um" \
        $chain $port [llength $flops] [dict size $groups] $bound $before $after $length_before $length_after]
      incr total_before $before
      incr total_after $after
      set total_length_before [expr {$total_length_before + $length_before}]
      set total_length_after [expr {$total_length_after + $length_after}]
    }
    puts [format "Scan reorder: leaf changes along all chains %d -> %d, hop length %.0f -> %.0f um" \
      $total_before $total_after $total_length_before $total_length_after]
    check_connections $connected
  }
}
