# RXLL clock tree repair on the routed database
#
# The first session of the ECO, ahead of the timing swaps, since their clock balance must see
# the tree as it is finally routed. It mends two faults that only the routed wires show:
#
# 1. A clock net that the router takes round a macro. Run9's u_window.hold_clk branch buffer
#    stood at u_pay2's west edge and fed ten buffers in the u_pay2-u_pay3 pin channel. M6 over
#    u_pay2 had room (36 wires crossed x = 160 um between y = 80 and 90 um, of about 156
#    tracks), but the global router took the net 170 um round the macro's south side, also when
#    asked again alone,
#    and the branch came 60 ps late at FF with 280 ps of slew; two of its registers broke the
#    port-register window by up to 20 ps. A trunk net whose wire delay to a load passes
#    trunk_wire_ps at the slow corner has its driver, and the driver's dummy loads, moved to the
#    place its loads give (see target below), so that the long wire carries one pin instead of
#    thirteen. The place is chosen so that the driver's own feed crosses no macro either (see
#    target below): in run14 the moved drivers' feeds were routed round u_pay2 in their turn.
#    Only the core_clk tree is searched: the forwarded-clock trees are built by hand
#    along their bands and balanced lane by lane, and cfg_clk's is balanced against core_clk.
# 2. A register clock pin whose slew at the typical corner passes pin_slew_ps. Run9's leaf net
#    of elastic buffer A entry 6 spread 27 flops over 20 um from one buffer at its north-east
#    corner and read 65.7 ps at its far pins, against the specification's 60. Such a leaf gets a
#    second driver of the same cell beside its far loads, fed by the same net, which takes those
#    loads over; both halves are then clocked no later than before.
#
# This session finds the faults on the extracted wires and writes the edits to
# results/.../5_3_eco_tree_edits.txt and reports/.../5_3_eco_tree.txt. A second session
# (flow/eco_tree_apply.tcl) makes them on a database that was never extracted, since extraction
# rewrites the wires it reads and the router then saw 1.28 million markers (run12's first try).
# There, only the moved and new cells are legalized, and only the wires of their nets are routed
# again. It writes 5_3_eco_tree.odb, which the rest of the ECO reads; a tree without either fault
# passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
# Clock-pin slew is judged at the typical corner, so it is loaded beside the flow's two.
set ::env(CORNERS) "slow fast typ"
set ::env(TYP_LIB_FILES) [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
if {$::env(TYP_LIB_FILES) eq $::env(SLOW_LIB_FILES)} {
  error "ECO tree: no slow-corner library name holds _SS_, so no typical library was found"
}
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(RXLL_FLOW_SDC)
set_propagated_clock [all_clocks]

namespace eval eco_tree {
  # A trunk wire this slow at the slow corner is a detour (run9: 94 ps).
  variable trunk_wire_ps 30.0
  variable trunk_clocks {core_clk}
  # The specification holds register clock pins to 60 ps at typical; 5 ps are kept in hand.
  variable pin_slew_ps 55.0
  # A way crosses a macro when it passes more than this far inside the macro's edge, and a moved
  # driver stands this far out from a macro's edge, past the 1.5 um keep-out of its rows
  variable reach_um 5.0
  variable edge_clear_um 3.0
  variable edits {}
  variable edits_out {}

  proc ps {value} { return [expr {$value * 1e12}] }

  proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  # Late arrival in ps of the rising clock at a pin, at one corner ("" where no clock reaches it)
  proc arrival {name corner} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set late ""
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock at edge
      if {$at eq $corner && $edge eq "rise"} {
        set late [expr {$late eq "" ? [ps $time] : max($late, [ps $time])}]
      }
    }
    return $late
  }

  # Slew in ps of a rising edge at a pin, late, at one corner
  proc slew {name corner} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set text [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 4]
    if {![string is double -strict $text]} { error "ECO tree: slew at $name reads '$text'" }
    return $text
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  proc is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match CLKBUF* $master] || [string match ICG* $master]}]
  }

  # A dummy load hangs on a net with no output connected (the tree builder's clkload cells)
  proc is_dummy {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
  }

  proc note {line} {
    variable edits
    lappend edits $line
    puts "ECO tree: $line"
  }

  # The clock nets from the named clocks' ports down through buffers and clock gates, root first
  proc clock_nets {clocks} {
    set block [ord::get_db_block]
    set nets {}
    set queue {}
    foreach clock [get_clocks $clocks] {
      foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net in $nets} continue
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && !([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} continue
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
        }
      }
    }
    return $nets
  }

  # Loads of a net that pass the clock on (buffers and clock gates), as instance terms
  proc trunk_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_dummy $inst]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  # Record a move of a cell's centre to (x, y) in microns
  proc place_at {inst x y} {
    variable edits_out
    lappend edits_out [list move [$inst getName] [format %.3f $x] [format %.3f $y]]
  }

  proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
  }

  # 1. Trunk nets with a detour: move the driver, and its dummy loads, to its loads
  proc mend_detours {} {
    variable trunk_wire_ps
    variable trunk_clocks
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    # The arrivals are read off the timing graph, which a search must fill first
    sta::worst_slack_cmd max
    foreach net [clock_nets $trunk_clocks] {
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set loads [trunk_loads $net]
      if {![llength $loads]} continue
      set start [arrival [pin_name $driver] slow]
      if {$start eq ""} continue
      set worst 0.0
      set worst_pin ""
      foreach load $loads {
        set at [arrival [pin_name $load] slow]
        if {$at ne "" && $at - $start > $worst} { set worst [expr {$at - $start}]; set worst_pin [pin_name $load] }
      }
      if {$worst <= $trunk_wire_ps} continue
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
      }
      lassign [target $net $xs $ys] x y why
      lassign [$driver getAvgXY] found old_x old_y
      place_at $inst $x $y
      set step [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_dummy $load]} continue
        set step [expr {$step + [[$load getMaster] getWidth] / double($dbu)}]
        place_at $load [expr {$x + $step}] $y
      }
      incr count
      note [format "%s: %.1f ps of wire to %s at the slow corner; driver %s moved from (%.1f, %.1f) to (%.1f, %.1f) among its %d loads (%s)" \
        [$net getName] $worst $worst_pin [$inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] $x $y [llength $loads] $why]
    }
    return $count
  }

  # Whether a way between two points (um) must cross a macro: both L-shaped ways between them pass
  # through a macro shrunk by reach_um on every side, so that a way along a macro's edge is free
  proc macro_across {x0 y0 x1 y1} {
    variable reach_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) + $reach_um}] [expr {[$box yMin] / double($dbu) + $reach_um}] \
        [expr {[$box xMax] / double($dbu) - $reach_um}] [expr {[$box yMax] / double($dbu) - $reach_um}]]
    }
    # The two ways: across then up, and up then across, each as two segments
    foreach way [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]] {
      lassign $way ax ay bx by cx cy
      set hit 0
      foreach segment [list [list $ax $ay $bx $by] [list $bx $by $cx $cy]] {
        lassign $segment sx0 sy0 sx1 sy1
        set lx [expr {min($sx0, $sx1)}]
        set hx [expr {max($sx0, $sx1)}]
        set ly [expr {min($sy0, $sy1)}]
        set hy [expr {max($sy0, $sy1)}]
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 >= $bx1 || $by0 >= $by1} continue
          if {$hx > $bx0 && $lx < $bx1 && $hy > $by0 && $ly < $by1} { set hit 1; break }
        }
        if {$hit} break
      }
      if {!$hit} { return 0 }
    }
    return 1
  }

  # Whether a point (um) lies on a macro or within edge_clear_um of it
  proc inside_macro {x y} {
    variable edge_clear_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x > [$box xMin] / double($dbu) - $edge_clear_um + 0.01 && $x < [$box xMax] / double($dbu) + $edge_clear_um - 0.01 &&
          $y > [$box yMin] / double($dbu) - $edge_clear_um + 0.01 && $y < [$box yMax] / double($dbu) + $edge_clear_um - 0.01} {
        return 1
      }
    }
    return 0
  }

  # Where a moved trunk driver goes: the median of its loads in x and in y, unless the net that
  # feeds the driver would then cross a macro. Run14's session moved three drivers from u_pay2's
  # west edge into the u_pay2-u_pay3 channel; the router then took two of their feeds round
  # u_pay2 (clknet_0_u_msg_out.bypass_clk: 212 um routed against 59 estimated), which made the
  # u_msg_out.bypass_slots clock late and left those writes 1.5 ps of hold at FF. The channels
  # between the SRAMs open to the south, so a driver at a channel's mouth is fed under no macro
  # and reaches its loads up the channel. Where the median's feed or its way to a load crosses a
  # macro, the candidates are the median with x or y moved just past the edges of each macro; of
  # those whose feed and whose ways to every load cross no macro, the one with the least feed
  # length plus farthest load wins. Without one, the median stands and the note says so.
  proc target {net xs ys} {
    variable edge_clear_um
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set mx [median $xs]
    set my [median $ys]
    set driver [driver_of $net]
    set feed_at {}
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set feed_driver [driver_of [$iterm getNet]]
      if {$feed_driver ne "NULL"} {
        lassign [$feed_driver getAvgXY] found fx fy
        set feed_at [list [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
      }
    }
    if {![llength $feed_at]} { return [list $mx $my "no feed driver found; median"] }
    lassign $feed_at fx fy
    set cand_x [list $mx]
    set cand_y [list $my]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend cand_x [expr {[$box xMin] / double($dbu) - $edge_clear_um}] [expr {[$box xMax] / double($dbu) + $edge_clear_um}]
      lappend cand_y [expr {[$box yMin] / double($dbu) - $edge_clear_um}] [expr {[$box yMax] / double($dbu) + $edge_clear_um}]
    }
    set core [[ord::get_db_block] getCoreArea]
    # The median stands wherever its feed and its ways to the loads are clear
    set clear [expr {![macro_across $fx $fy $mx $my]}]
    foreach x $xs y $ys {
      if {!$clear} break
      if {[macro_across $mx $my $x $y]} { set clear 0 }
    }
    if {$clear} {
      return [list $mx $my [format "median, fed from (%.1f, %.1f) clear of the macros" $fx $fy]]
    }
    set best {}
    set best_cost ""
    foreach cx $cand_x {
      foreach cy $cand_y {
        # Only the median and points that differ from it in one coordinate
        if {$cx != $mx && $cy != $my} continue
        if {$cx * $dbu < [$core xMin] || $cx * $dbu > [$core xMax] || $cy * $dbu < [$core yMin] || $cy * $dbu > [$core yMax]} continue
        if {[macro_across $fx $fy $cx $cy] || [inside_macro $cx $cy]} continue
        set far 0.0
        set clear 1
        foreach x $xs y $ys {
          if {[macro_across $cx $cy $x $y]} { set clear 0; break }
          set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
        }
        if {!$clear} continue
        set cost [expr {abs($fx - $cx) + abs($fy - $cy) + $far}]
        if {$best_cost eq "" || $cost < $best_cost} { set best_cost $cost; set best [list $cx $cy] }
      }
    }
    if {![llength $best]} {
      return [list $mx $my [format "no place clear of the macros for feed at (%.1f, %.1f); median" $fx $fy]]
    }
    lassign $best bx by
    return [list $bx $by [format "the median (%.1f, %.1f) is fed from (%.1f, %.1f) or reaches a load across a macro" $mx $my $fx $fy]]
  }

  # 2. Register clock pins over the slew limit at typical: a second driver for the far loads
  proc mend_slews {} {
    variable pin_slew_ps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach pin [sta::all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {![llength [get_property $pin clocks]]} continue
      set value [slew $name typ]
      if {$value <= $pin_slew_ps} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict lappend nets $net [list $name $value]
    }
    set count 0
    dict for {net pins} $nets {
      set driver [driver_of $net]
      if {$driver eq "NULL"} { error "ECO tree: [$net getName] has no driver" }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        error "ECO tree: [$net getName] is driven by [[$inst getMaster] getName], which this session does not split"
      }
      set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
      # Split the loads in two by k-means on their places, seeded by the two loads farthest apart
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      if {[llength $loads] < 4} { error "ECO tree: [$net getName] has [llength $loads] loads, too few to split" }
      set far 0.0
      foreach a $loads {
        foreach b $loads {
          set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
          if {$d > $far} { set far $d; set seeds [list [lrange $a 1 2] [lrange $b 1 2]] }
        }
      }
      for {set round 0} {$round < 20} {incr round} {
        set groups [list {} {}]
        foreach load $loads {
          lassign $load iterm x y
          set best 0
          set best_d ""
          foreach k {0 1} {
            lassign [lindex $seeds $k] sx sy
            set d [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$best_d eq "" || $d < $best_d} { set best $k; set best_d $d }
          }
          lset groups $best [concat [lindex $groups $best] [list $load]]
        }
        set seeds {}
        foreach group $groups {
          set xs {}
          set ys {}
          foreach load $group { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
          lappend seeds [list [median $xs] [median $ys]]
        }
      }
      # The group nearer the present driver keeps it; the other gets the new one at its median
      lassign [$driver getAvgXY] found dx dy
      set dx [expr {double($dx) / $dbu}]
      set dy [expr {double($dy) / $dbu}]
      set near {}
      foreach k {0 1} {
        lassign [lindex $seeds $k] sx sy
        lappend near [expr {abs($dx - $sx) + abs($dy - $sy)}]
      }
      set other [expr {[lindex $near 0] <= [lindex $near 1] ? 1 : 0}]
      set moving [lindex $groups $other]
      lassign [lindex $seeds $other] x y
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          set input $iterm
        }
      }
      if {$input eq "NULL"} { error "ECO tree: [$inst getName] has no input net" }
      incr count
      set moved_pins {}
      foreach load $moving {
        set iterm [lindex $load 0]
        lappend moved_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      variable edits_out
      lappend edits_out [list split [$inst getName] eco_leaf_$count eco_leaf_net_$count \
        [format %.3f $x] [format %.3f $y] $moved_pins]
      note [format "%s: %d register clock pins over %.0f ps at typical, worst %s at %.1f ps; %d of %d loads moved to eco_leaf_%d (%s) at (%.1f, %.1f), fed from %s" \
        [$net getName] [llength $pins] $pin_slew_ps {*}$worst [llength $moving] [llength $loads] $count [$master getName] $x $y [[$input getNet] getName]]
    }
    return $count
  }
}

# Extract the routed wires for the three corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_3_eco_tree_in.spef
write_spef $spef
foreach corner {slow fast typ} { read_spef -corner $corner $spef }
file delete $spef

# Find the faults
set detours [eco_tree::mend_detours]
set slews [eco_tree::mend_slews]
puts "ECO tree: $detours trunk drivers to move, $slews leaf drivers to add"

set report [open $::env(REPORTS_DIR)/5_3_eco_tree.txt w]
puts $report "# ECO tree edits (flow/eco_tree.tcl): $detours trunk drivers moved, $slews leaf drivers added"
foreach line $eco_tree::edits { puts $report $line }
close $report
set out [open $::env(RESULTS_DIR)/5_3_eco_tree_edits.txt w]
puts $out "# Generated by flow/eco_tree.tcl; applied by flow/eco_tree_apply.tcl"
foreach edit $eco_tree::edits_out { puts $out $edit }
close $out
