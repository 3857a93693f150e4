# RXLL slew repair by threshold voltage on a routed database
#
# Sourced by eco.tcl on the extracted wires. Each pin over its slew limit has its net's driver
# moved to the next faster Vt, which keeps the outline and pins; a swap that takes the worst hold
# slack at the fast corner or the worst setup slack at the slow corner below zero, or lower where
# it is below zero already, is taken back. The misses are read from
# report_check_types, and a line of its list that does not parse stops the ECO.

namespace eval eco_slew {
  variable faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  variable passes 3

  # Pins over their slew limit, from the report's violator list
  proc misses {} {
    sta::with_output_to_variable report { report_check_types -max_slew -violators }
    set pins {}
    set listing 0
    foreach line [split $report "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]} continue
      if {[string match -* $line]} { set listing 1; continue }
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
        lappend pins $pin
      } elseif {$listing} {
        error "ECO slew: unparsed line in the slew report: $line"
      }
    }
    return $pins
  }

  proc run {} {
    variable faster
    variable passes
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set pins [misses]
      puts "ECO slew, pass $pass: [llength $pins] pins over their slew limit"
      if {![llength $pins]} break
      set changed 0
      foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          puts "ECO slew: $name is a port or not found, left as it is"
          continue
        }
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$drivers eq ""} continue
        set inst [get_cells -of_objects $drivers]
        set cell [get_property $inst ref_name]
        set next [string map $faster $cell]
        if {$next eq $cell || [get_lib_cells -quiet */$next] eq ""} continue
        set hold [sta::worst_slack -min -corner fast]
        set setup [sta::worst_slack -max -corner slow]
        replace_cell $inst [lindex [get_lib_cells */$next] 0]
        if {[sta::worst_slack -min -corner fast] < min($hold, 0.0) || [sta::worst_slack -max -corner slow] < min($setup, 0.0)} {
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
          puts "ECO slew: [get_full_name $inst] kept as $cell, since $next breaks hold or setup"
          continue
        }
        puts "ECO slew: [get_full_name $inst] $cell to $next for slew at $name"
        incr changed
        incr swapped
      }
      if {!$changed} break
    }
    puts "ECO slew: $swapped drivers swapped, [llength [misses]] pins left over their slew limit"
  }
}
