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
#    thirteen. The apply session routes the moved nets again without the tree's non-default
#    rule, which the global router found no room for over the macro on the routed database (see
#    flow/eco_tree_apply.tcl). Only the core_clk tree is searched: the forwarded-clock trees are built by hand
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
      lassign [target $net $xs $ys] x y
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
      note [format "%s: %.1f ps of wire to %s at the slow corner; driver %s moved from (%.1f, %.1f) to (%.1f, %.1f) among its %d loads" \
        [$net getName] $worst $worst_pin [$inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] $x $y [llength $loads]]
    }
    return $count
  }

  # Where a moved trunk driver goes: the median of its loads in x and in y
  proc target {net xs ys} {
    return [list [median $xs] [median $ys]]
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
