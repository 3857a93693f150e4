# RXLL SRAM clock lead

# Clock each SRAM ahead of the registers at the fast corner, where its 50 ps input hold binds.
# After the balance the SRAMs sat 20 ps after the core mean at FF on estimated wires, because their
# branch carries more wire than a register leaf, so every SRAM input needed two delay cells. Each
# SRAM buffer moves up the tree to the ancestor net that brings it nearest the lead, as long as it
# stays within the 30 ps that the clock plan allows ahead of the mean at either corner.
namespace eval sram_lead {
  variable clock core_clk
  variable lead 15.0
  variable early_limit 30.0
  variable guard 5.0

  # Mean latency in ps of the clock's sinks at each corner, and each SRAM clock pin's latency
  proc measure {} {
    variable clock
    set all [dict get [::clock_arrival::latencies {}] $clock]
    set sums {slow 0.0 fast 0.0}
    set srams {}
    dict for {pin corners} $all {
      foreach corner {slow fast} {
        dict set sums $corner [expr {[dict get $sums $corner] + [sta::time_sta_ui [dict get $corners $corner]]}]
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set srams $iterm [list [sta::time_sta_ui [dict get $corners slow]] \
          [sta::time_sta_ui [dict get $corners fast]]]
      }
    }
    set count [dict size $all]
    return [list [expr {[dict get $sums slow] / $count}] [expr {[dict get $sums fast] / $count}] $srams]
  }

  # Output arrival of a clock buffer or gate at each corner
  proc output_arrival {inst} {
    variable clock
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"] }
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [list [sta::time_sta_ui [dict get $found $clock slow]] [sta::time_sta_ui [dict get $found $clock fast]]]
  }

  proc run {} {
    variable lead
    variable early_limit
    variable guard
    estimate_parasitics -placement
    lassign [measure] mean_slow mean_fast srams
    dict for {iterm times} $srams {
      lassign $times slow fast
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      set parent [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      lassign [output_arrival $parent] parent_slow parent_fast
      set below_slow [expr {$slow - $parent_slow}]
      set below_fast [expr {$fast - $parent_fast}]
      set target [expr {$mean_fast - $lead}]
      set best ""
      set best_error [expr {abs($fast - $target)}]
      set node $parent
      while {1} {
        set net [[$node findITerm A] getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set above [$driver getInst]
        lassign [output_arrival $above] above_slow above_fast
        set predicted_slow [expr {$above_slow + $below_slow}]
        set predicted_fast [expr {$above_fast + $below_fast}]
        if {$predicted_slow < $mean_slow - $early_limit + $guard || $predicted_fast < $mean_fast - $early_limit + $guard} break
        if {abs($predicted_fast - $target) < $best_error - 3.0} {
          set best $net
          set best_error [expr {abs($predicted_fast - $target)}]
        }
        if {![string match BUF* [[$above getMaster] getName]]} break
        set node $above
      }
      set name [$buffer getName]
      if {$best eq ""} {
        puts [format "SRAM lead: %s stays, %.1f ps from the mean at SS and %.1f at FF" $name \
          [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
        continue
      }
      set input [$buffer findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $best
      estimate_parasitics -placement
      lassign [measure] new_mean_slow new_mean_fast new_srams
      lassign [dict get $new_srams $iterm] new_slow new_fast
      if {$new_slow < $new_mean_slow - $early_limit || $new_fast < $new_mean_fast - $early_limit || \
          abs($new_fast - $new_mean_fast + $lead) >= abs($fast - $mean_fast + $lead)} {
        $input disconnect
        $input connect $old
        estimate_parasitics -placement
        puts [format "SRAM lead: %s taken back, it read %.1f ps from the mean at SS and %.1f at FF on %s" \
          $name [expr {$new_slow - $new_mean_slow}] [expr {$new_fast - $new_mean_fast}] [$best getName]]
        continue
      }
      puts [format "SRAM lead: %s moved to %s, from %.1f to %.1f ps off the mean at SS and from %.1f to %.1f at FF" \
        $name [$best getName] [expr {$slow - $mean_slow}] [expr {$new_slow - $new_mean_slow}] \
        [expr {$fast - $mean_fast}] [expr {$new_fast - $new_mean_fast}]]
    }
  }
}
