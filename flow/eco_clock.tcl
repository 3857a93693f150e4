# RXLL core_clk balance by threshold voltage on a routed database
#
# Sourced by eco.tcl once the routed wires are extracted and read for both corners. Each clock
# buffer of the core tree, from the root down, moves to the next faster Vt when every register and
# SRAM below it lies more than window ps after the mean at the slow corner, and to the next slower
# Vt when every one lies more than window ps before it. A Vt swap keeps the outline and the pins, so
# the routed wires stay as they are. The latencies are taken again after each level. A swap that
# lowers the worst setup slack at the slow corner is taken back: balance can take away skew that a
# setup path needs, such as the CRC residue cone's, which Vt swaps on the data path cannot give back.

namespace eval eco_clock {
  variable clock core_clk
  variable corner slow
  variable window 5.0
  variable passes 3
  # A swap may lower the worst setup slack at the slow corner by no more than this many ps
  variable setup_loss 0.5
  variable faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  variable slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

  # Slow-corner latency in ps of each clock pin the clock reaches, by instance/pin name
  proc latencies {} {
    variable clock
    variable corner
    set all [::clock_arrival::latencies {}]
    if {![dict exists $all $clock]} { error "ECO clock: $clock reaches no register" }
    set found {}
    dict for {pin corners} [dict get $all $clock] {
      dict set found [string map {\\ ""} [sta::get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
    }
    return $found
  }

  # The tree's buffers by depth, each with the clock pins below it: {depth {buffer {pins}}}
  proc tree {} {
    set block [ord::get_db_block]
    set levels {}
    set queue [list [list [[$block findBTerm core_clk] getNet] 0 {}]]
    set below {}
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth above
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [expr {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")}]
        if {$through} {
          set output ""
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
          }
          if {$output eq ""} continue
          set chain $above
          if {[string match BUF* $master]} {
            dict lappend levels $depth $inst
            lappend chain $inst
          }
          lappend queue [list $output [expr {$depth + 1}] $chain]
        } else {
          set name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
          foreach buffer $above { dict lappend below $buffer $name }
        }
      }
    }
    return [list $levels $below]
  }

  proc run {} {
    variable window
    variable passes
    variable faster
    variable slower
    variable setup_loss
    lassign [tree] levels below
    set swapped 0
    set kept_back 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set times [latencies]
      set values [dict values $times]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "ECO clock, pass %d: %d clock pins, %.1f to %.1f ps, skew %.1f ps" \
        $pass [llength $values] $low $high [expr {$high - $low}]]
      foreach depth [lsort -integer [dict keys $levels]] {
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set changed 0
        foreach inst [dict get $levels $depth] {
          if {![dict exists $below $inst]} continue
          set errors {}
          foreach name [dict get $below $inst] {
            if {[dict exists $times $name]} { lappend errors [expr {[dict get $times $name] - $mean}] }
          }
          if {![llength $errors]} continue
          set master [[$inst getMaster] getName]
          if {[tcl::mathfunc::min {*}$errors] > $window} {
            set next [string map $faster $master]
          } elseif {[tcl::mathfunc::max {*}$errors] < -$window} {
            set next [string map $slower $master]
          } else {
            continue
          }
          if {$next eq $master || [get_lib_cells -quiet */$next] eq ""} continue
          set setup [sta::worst_slack -max -corner slow]
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$next] 0]
          set after [sta::worst_slack -max -corner slow]
          if {$after < $setup - $setup_loss} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
            puts [format "ECO clock: %s kept as %s, since %s takes the worst slow setup from %.1f to %.1f ps" \
              [$inst getName] $master $next $setup $after]
            incr kept_back
            continue
          }
          puts [format "ECO clock: %s %s to %s, %d pins %.1f to %.1f ps from the mean" [$inst getName] \
            $master $next [llength $errors] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
          incr changed
          incr swapped
        }
        if {$changed} { set times [latencies] }
      }
    }
    set times [latencies]
    set values [dict values $times]
    # The extremes, with the buffer that drives each
    set sorted [lsort -real -stride 2 -index 1 $times]
    foreach {name time} [concat [lrange $sorted 0 5] [lrange $sorted end-5 end]] {
      set driver ""
      catch {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
      }
      puts [format "ECO clock: %.1f ps at %s, driven by %s" $time $name $driver]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "ECO clock: %d buffers swapped, %d kept for setup, %.1f to %.1f ps, skew %.1f ps at the slow corner" \
      $swapped $kept_back $low $high [expr {$high - $low}]]
  }
}
