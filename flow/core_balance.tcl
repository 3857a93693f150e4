# RXLL core_clk tree balance
#
# The tree builder balances its H-tree levels, but not the nets that fan out from them: run3 had one
# level-5 net of 11 leaf buffers spread over 45 um around an SRAM corner, whose far leaves came 86 ps
# after the mean, and a leaf that served registers on both sides of an SRAM. The SRAM buffers that
# post_cts.tcl hangs on the tree load it as well. This pass measures every leaf's registers at the
# slow corner and, in rounds:
# - hangs each late leaf, with others near it that chose the same net, on a new buffer driven from
#   the ancestor net whose arrival brings it closest to the mean;
# - puts a delay buffer ahead of each early leaf.
# SRAM clock buffers are leaves like any other, so the SRAMs end within the same window. It needs
# the SDC read with propagated clocks, and /opt/signoff/sdc.tcl sourced for the latency walk.

namespace eval core_balance {
  variable clock core_clk
  variable corner slow
  # Leaves within this many ps of the mean are left as they are
  variable window 18.0
  # Two rounds and a review: in the probes the third and fourth rounds brought no more than 6 ps
  variable rounds 2
  variable tree_master BUFx12_ASAP7_75t_L
  variable delay_master BUFx4_ASAP7_75t_L
  # Leaves hung together lie within this many um of the group's first leaf
  variable reach 25.0
  variable group_size 8
  variable created 0

  # Slow-corner latency in ps of every clock pin that the clock reaches, SRAMs included
  proc sink_latencies {} {
    variable clock
    variable corner
    set all [::clock_arrival::latencies {}]
    if {![dict exists $all $clock]} { error "core_clk balance: $clock reaches no register" }
    set found {}
    dict for {pin corners} [dict get $all $clock] {
      if {![dict exists $corners $corner]} { error "core_clk balance: no $corner latency at [sta::get_full_name $pin]" }
      dict set found $pin [expr {[sta::time_sta_ui [dict get $corners $corner]]}]
    }
    return $found
  }

  # Slow-corner arrival in ps at a buffer or gate output
  proc output_arrival {inst} {
    variable clock
    variable corner
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"] }
    }
    if {![info exists pin] || $pin eq ""} { error "core_clk balance: no output pin on $name" }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock $corner]} { error "core_clk balance: no $corner arrival of $clock at $name" }
    return [sta::time_sta_ui [dict get $found $clock $corner]]
  }

  proc is_buffer {inst} { return [string match BUF* [[$inst getMaster] getName]] }

  # The net that drives a buffer's input
  proc input_net {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    return $net
  }

  # The instance that drives a net, or "" for a port
  proc driver {net} {
    if {$net eq "" || $net eq "NULL"} { return "" }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { return "" }
    return [$iterm getInst]
  }

  # A new placed clock instance between net and a new output net
  proc add_buffer {prefix master net x y {before ""}} {
    variable created
    set block [ord::get_db_block]
    incr created
    # A number freed by a buffer taken back may still name another prefix's buffer; skip any taken
    while {[$block findInst ${prefix}_$created] ne "NULL" || [$block findNet clknet_${prefix}_$created] ne "NULL"} {
      incr created
    }
    set name ${prefix}_$created
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    variable journal
    lappend journal [list $inst {} $output $before]
    return $output
  }

  # Move a pin onto the net of the last added buffer, noting the net it leaves
  proc move_load {iterm output} {
    variable journal
    set entry [lindex $journal end]
    lset entry 1 [concat [lindex $entry 1] [list $iterm [$iterm getNet]]]
    lset journal end $entry
    $iterm disconnect
    $iterm connect $output
  }

  # Take back one added buffer: its loads go back to the nets they had
  proc remove_buffer {inst origins output} {
    variable created
    foreach {iterm net} $origins {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr created -1
  }

  # Buffers added in the last round, each with its leaves' mean error before: {inst input output before}
  variable journal {}
  # Leaves whose change was taken back, which no later round touches
  variable frozen {}
  # Skew at the start of the last round, before its changes
  variable last_skew ""

  proc stats {latencies} {
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }

  # One round: returns the number of leaves changed
  proc round {number {review_only 0}} {
    variable window
    variable tree_master
    variable delay_master
    variable reach
    variable group_size
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    estimate_parasitics -placement
    set latencies [sink_latencies]
    lassign [stats $latencies] low mean high
    puts [format "core_clk balance, round %d: %d sinks, %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $number [dict size $latencies] $low $high $mean [expr {$high - $low}]]
    # Group the sinks by the buffer that drives them
    set leaves {}
    dict for {pin latency} $latencies {
      set iterm [sta::sta_to_db_pin $pin]
      set leaf [driver [$iterm getNet]]
      if {$leaf eq "" || ![is_buffer $leaf]} continue
      dict lappend leaves $leaf $latency
    }

    # Take back the whole last round when the skew rose
    # A buffer hung from a trunk net also loads that net, which can delay every register below it;
    # the review of each buffer's own leaves does not see that.
    variable journal
    variable frozen
    variable last_skew
    set skew [expr {$high - $low}]
    set worse [expr {[llength $journal] && $last_skew ne "" && $skew > $last_skew}]
    set reverted 0
    foreach entry [lreverse $journal] {
      lassign $entry inst origins output before
      if {$before eq ""} continue
      set values {}
      set served {}
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        lappend served $load
        if {[dict exists $leaves $load]} { lappend values {*}[dict get $leaves $load] }
        # A delayed leaf's sinks hang from the leaf itself
      }
      if {![llength $values] && !$worse} continue
      if {$worse} {
        remove_buffer $inst $origins $output
        lappend frozen {*}$served
        incr reverted
        continue
      }
      set after [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {abs($after) > abs($before) - 2.0} {
        remove_buffer $inst $origins $output
        lappend frozen {*}$served
        incr reverted
      }
    }
    set journal {}
    if {$worse} {
      puts [format "core_clk balance, round %d: skew rose from %.1f to %.1f ps, every change of the last round taken back" \
        $number $last_skew $skew]
    }
    if {$reverted} {
      puts "core_clk balance, round $number: $reverted changes of the last round taken back"
      estimate_parasitics -placement
      set latencies [sink_latencies]
      lassign [stats $latencies] low mean high
      set leaves {}
      dict for {pin latency} $latencies {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [driver [$iterm getNet]]
        if {$leaf eq "" || ![is_buffer $leaf]} continue
        dict lappend leaves $leaf $latency
      }
      puts [format "core_clk balance, round %d: then %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $number $low $high $mean [expr {$high - $low}]]
    }

    if {$review_only || $worse} { return 0 }
    set last_skew [expr {$high - $low}]

    # Typical stage delay: from a leaf's parent output to its own
    set stages {}
    dict for {leaf values} $leaves {
      set parent [driver [input_net $leaf]]
      if {$parent eq "" || ![is_buffer $parent]} continue
      lappend stages [expr {[output_arrival $leaf] - [output_arrival $parent]}]
    }
    set stage [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]

    # Late leaves choose an ancestor net; early ones get a delay buffer
    set moves {}
    set delays {}
    dict for {leaf values} $leaves {
      set latency [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set error [expr {$latency - $mean}]
      if {abs($error) <= $window || $leaf in $frozen} continue
      if {$error < 0} {
        lappend delays [list $leaf $error]
        continue
      }
      # Walk up through buffers: hanging the leaf on a new buffer from the net above its parent
      # replaces the parent stage by one of typical delay.
      set parent [driver [input_net $leaf]]
      if {$parent eq "" || ![is_buffer $parent]} continue
      set below [expr {$latency - [output_arrival $parent]}]
      set best ""
      set best_error [expr {abs($error)}]
      set node $parent
      while {1} {
        set net [input_net $node]
        set above [driver $net]
        # Hang nothing on a clock gate's output: a far buffer there delays the gate's whole subtree
        if {$above eq "" || ![is_buffer $above]} break
        set predicted [expr {[output_arrival $above] + $stage + $below - $mean}]
        if {abs($predicted) < $best_error - 5.0} {
          set best $net
          set best_error [expr {abs($predicted)}]
        }
        set node $above
      }
      if {$best ne ""} { dict lappend moves $best [list $leaf $error] }
    }

    # Hang each group of nearby late leaves on a new buffer at their centre
    set moved 0
    dict for {net group} $moves {
      set sorted {}
      foreach item $group {
        lassign $item leaf error
        lassign [$leaf getLocation] x y
        lappend sorted [list $x $y $leaf $error]
      }
      set sorted [lsort -integer -index 0 $sorted]
      while {[llength $sorted]} {
        set first [lindex $sorted 0]
        set members {}
        set rest {}
        foreach member $sorted {
          set distance [expr {abs([lindex $member 0] - [lindex $first 0]) + abs([lindex $member 1] - [lindex $first 1])}]
          if {[llength $members] < $group_size && $distance <= $reach * $dbu} {
            lappend members $member
          } else {
            lappend rest $member
          }
        }
        set sorted $rest
        set sum_x 0
        set sum_y 0
        set sum_error 0.0
        foreach member $members {
          incr sum_x [lindex $member 0]
          incr sum_y [lindex $member 1]
          set sum_error [expr {$sum_error + [lindex $member 3]}]
        }
        set output [add_buffer clkbal $tree_master $net \
          [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
          [expr {$sum_error / [llength $members]}]]
        foreach member $members {
          move_load [[lindex $member 2] findITerm A] $output
          incr moved
        }
      }
    }

    # Delay each early leaf by one stage
    foreach item $delays {
      lassign $item leaf error
      lassign [$leaf getLocation] x y
      set pin [$leaf findITerm A]
      set net [$pin getNet]
      if {$net eq "NULL"} { error "core_clk balance: [$leaf getName] has no input net" }
      set output [add_buffer clkdly $delay_master $net $x $y $error]
      move_load $pin $output
    }
    puts [format "core_clk balance, round %d: stage %.1f ps, %d late leaves rehung, %d early leaves delayed" \
      $number $stage $moved [llength $delays]]
    return [expr {$moved + [llength $delays]}]
  }

  # Split each leaf whose registers spread over more than span um in x and y together, the far
  # group on a new leaf beside it. run3's one leaf across an SRAM had 73 ps of clock slew at TT.
  variable span 40.0
  proc split {} {
    variable span
    variable tree_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set leaves {}
    dict for {pin latency} [sink_latencies] {
      set iterm [sta::sta_to_db_pin $pin]
      set leaf [driver [$iterm getNet]]
      if {$leaf eq "" || ![is_buffer $leaf]} continue
      dict lappend leaves $leaf $iterm
    }
    set count 0
    dict for {leaf pins} $leaves {
      set sorted {}
      foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend sorted [list $x $y $pin]
      }
      set xs [lmap member $sorted {lindex $member 0}]
      set ys [lmap member $sorted {lindex $member 1}]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$extent <= $span * $dbu || [llength $sorted] < 2} continue
      # Cut at the widest gap between registers, in x or in y: run4 cut at the median in x, which
      # left registers on both sides of an SRAM on one leaf, 50 ps apart on the routed wires.
      set cut 1
      set gap -1
      foreach index {0 1} {
        set order [lsort -integer -index $index $sorted]
        for {set i 1} {$i < [llength $order]} {incr i} {
          set width [expr {[lindex $order $i $index] - [lindex $order [expr {$i - 1}] $index]}]
          if {$width > $gap} {
            set gap $width
            set cut $i
            set best_order $order
          }
        }
      }
      set sorted $best_order
      set far [lrange $sorted $cut end]
      set near [lrange $sorted 0 [expr {$cut - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $far {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set output [add_buffer clksplit [[$leaf getMaster] getName] [input_net $leaf] \
        [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
      foreach member $far {
        move_load [lindex $member 2] $output
      }
      # The leaf moves to the centre of the registers it keeps
      set sum_x 0
      set sum_y 0
      foreach member $near {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      $leaf setLocation [expr {$sum_x / [llength $near]}] [expr {$sum_y / [llength $near]}]
      puts [format "core_clk balance: split %s, %d registers over %.1f um" [$leaf getName] [llength $sorted] \
        [expr {double($extent) / $dbu}]]
      incr count
    }
    return $count
  }

  proc run {} {
    variable rounds
    split
    for {set number 1} {$number <= $rounds} {incr number} {
      if {[round $number] == 0} break
    }
    # The last round's changes are reviewed too
    round [expr {min($number, $rounds + 1)}] 1
    estimate_parasitics -placement
    lassign [stats [sink_latencies]] low mean high
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^clk(bal|dly|split)_\d+$} [$inst getName]]} { incr count }
    }
    puts [format "core_clk balance: %d buffers added, %.1f to %.1f ps, mean %.1f, skew %.1f ps at the slow corner" \
      $count $low $high $mean [expr {$high - $low}]]
  }
}
